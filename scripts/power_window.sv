// A second top beside the testbench: it dumps the activity of the window
// that an earlier run of the same test printed, and ends the run there.
module power_window;

  string vcd;
  real   start_ns;
  real   end_ns;

  initial begin
    if ($value$plusargs("power_vcd=%s", vcd)) begin
      if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_end_ns=%f", end_ns)) begin
        $display("FAIL power: +power_vcd needs +window_start_ns and +window_end_ns");
        $finish;
      end
      $dumpfile(vcd);
      #(start_ns * 1ns);
      $dumpvars(0, sed_tb.dut);
      #((end_ns - start_ns) * 1ns);
      $dumpflush;
      $display("power window from %0.3f ns to %0.3f ns dumped", start_ns, end_ns);
      $finish;
    end
  end

endmodule
