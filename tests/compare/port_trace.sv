// ============================================================================
// port_trace.sv
// Output ports of mullan_rxe at every clock edge
// ============================================================================

// Bound into mullan_rxe. With +port_trace=FILE, every rising edge of clk
// writes the time and all output ports to FILE, so that two builds of the
// RTL can be compared line by line.
module port_trace (
  input  logic          clk,
  input  logic          ctl_phase,
  input  logic          rst_n,
  input  logic          ctl_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  input  logic [15:0]   scan_out,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tready,
  input  logic [63:0]   s_axis_tdata,
  input  logic [7:0]    s_axis_tkeep,
  input  logic          s_axis_tlast,
  input  logic [39:0]   s_axis_tuser,
  input  logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  input  logic [63:0]   m_axis_tdata,
  input  logic [7:0]    m_axis_tkeep,
  input  logic          m_axis_tlast,
  input  logic [7:0]    m_axis_conn,
  input  logic [7:0]    m_axis_pdu_type,
  input  logic [31:0]   m_axis_pdu_offset,
  input  logic [3:0]    m_axis_digest_status,
  input  logic [1:0]    m_axis_tag_status,
  input  logic          m_axis_raw,
  input  logic          s_axil_awvalid,
  input  logic          s_axil_awready,
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_wvalid,
  input  logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  input  logic          s_axil_arready,
  input  logic [11:0]   s_axil_araddr,
  input  logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  input  logic [31:0]   s_axil_rdata,
  input  logic [1:0]    s_axil_rresp,
  input  logic          irq
);

  timeunit 1ns;
  timeprecision 1ps;

  int    handle;
  string file;

  initial begin
    handle = 0;
    if ($value$plusargs("port_trace=%s", file)) begin
      handle = $fopen(file, "w");
      if (handle == 0) begin
        $display("PORT TRACE FAIL cannot open %s", file);
        $finish;
      end
    end
  end

  always @(posedge clk) begin
    if (handle != 0) begin
      $fdisplay(handle, "%0t %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", $time,
                scan_out,
                s_axis_tready,
                m_axis_tvalid,
                m_axis_tdata,
                m_axis_tkeep,
                m_axis_tlast,
                m_axis_conn,
                m_axis_pdu_type,
                m_axis_pdu_offset,
                m_axis_digest_status,
                m_axis_tag_status,
                m_axis_raw,
                s_axil_awready,
                s_axil_wready,
                s_axil_bvalid,
                s_axil_bresp,
                s_axil_arready,
                s_axil_rvalid,
                s_axil_rdata,
                s_axil_rresp,
                irq);
    end
  end

  final begin
    if (handle != 0) begin
      $fclose(handle);
    end
  end

endmodule

bind mullan_rxe port_trace u_port_trace (.*);
