// ============================================================================
// power_dump.sv
// Activity dump of the testbench's design until a set time
// ============================================================================

module power_dump;

  timeunit 1ns;
  timeprecision 1ps;

  real   stop_ns;
  string file;

  // The dump always starts at time 0 and the run ends at +power_stop_ns.
  // A window is the difference of two such runs.
  initial begin
    if ($value$plusargs("power_saif=%s", file)) begin
      if (!$value$plusargs("power_stop_ns=%f", stop_ns)) begin
        $display("POWER FAIL +power_saif without +power_stop_ns");
        $finish;
      end
      $dumpfile(file);
      $dumpvars(0, mullan_rxe_tb.dut);
      #(stop_ns);
      $display("POWER dump closed at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule

bind mullan_rxe_tb power_dump power_window ();
