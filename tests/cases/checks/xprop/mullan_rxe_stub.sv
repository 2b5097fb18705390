// ============================================================================
// mullan_rxe_stub.sv
// Port stub whose irq flop has no reset
// ============================================================================

module mullan_rxe (
  input  logic         clk,
  input  logic         ctl_phase,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [39:0]  s_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_conn,
  output logic [7:0]   m_axis_pdu_type,
  output logic [31:0]  m_axis_pdu_offset,
  output logic [3:0]   m_axis_digest_status,
  output logic [1:0]   m_axis_tag_status,
  output logic         m_axis_raw,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq
);

  logic ready;
  logic pending;
  logic interrupt;

  // The read port answers on clk, which a master on ctl_clk also sees.
  always_ff @(posedge clk) begin
    if (!rst_n || !ctl_rst_n) begin
      ready <= 1'b0;
      pending <= 1'b0;
      s_axil_rresp <= 2'd0;
    end else begin
      ready <= ~ready & ~pending & s_axil_arvalid;
      if (ready && s_axil_arvalid) begin
        pending <= 1'b1;
        s_axil_rresp <= (s_axil_araddr > 12'h070) ? 2'd2 : 2'd0;
      end else if (pending && s_axil_rready) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    interrupt <= interrupt;
  end

  assign s_axil_arready = ready;
  assign s_axil_rvalid = pending;
  assign s_axil_rdata = '0;
  assign irq = interrupt;

  assign scan_out = '0;
  assign s_axis_tready = rst_n;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tdata = '0;
  assign m_axis_tkeep = '0;
  assign m_axis_tlast = 1'b0;
  assign m_axis_conn = '0;
  assign m_axis_pdu_type = '0;
  assign m_axis_pdu_offset = '0;
  assign m_axis_digest_status = '0;
  assign m_axis_tag_status = '0;
  assign m_axis_raw = 1'b0;
  assign s_axil_awready = 1'b0;
  assign s_axil_wready = 1'b0;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_bresp = '0;

endmodule
