// A second top beside the testbench: it dumps the activity of the window
// that an earlier run of the same test printed and ends the run there, or
// of the whole run without a window.
module power_window;

  string vcd;
  string stimulus;
  real   start_ns;
  real   end_ns;
  int    file;

  wire [125:0] inputs = {
    sed_tb.dut.core_rst_n, sed_tb.dut.apb_rst_n, sed_tb.dut.apb_sel, sed_tb.dut.apb_enable,
    sed_tb.dut.apb_write, sed_tb.dut.apb_addr, sed_tb.dut.apb_wdata, sed_tb.dut.llr_valid,
    sed_tb.dut.llr_data, sed_tb.dut.llr_tag, sed_tb.dut.llr_last, sed_tb.dut.ext_ready,
    sed_tb.dut.scan_en, sed_tb.dut.test_mode, sed_tb.dut.scan_in
  };
  wire [79:0] core_outputs = {
    sed_tb.dut.llr_ready, sed_tb.dut.ext_valid, sed_tb.dut.ext_data, sed_tb.dut.ext_tag,
    sed_tb.dut.ext_index, sed_tb.dut.ext_last, sed_tb.dut.scan_out[14:0]
  };
  wire [34:0] apb_outputs = {sed_tb.dut.apb_rdata, sed_tb.dut.apb_ready, sed_tb.dut.apb_slverr, sed_tb.dut.scan_out[15]};

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  initial begin
    if ($value$plusargs("power_stimulus=%s", stimulus)) begin
      file = $fopen(stimulus, "w");
      if (file == 0) begin
        $display("FAIL power: cannot write %s", stimulus);
        $finish;
      end
    end
    if ($value$plusargs("power_vcd=%s", vcd)) begin
      $dumpfile(vcd);
      if ($value$plusargs("window_start_ns=%f", start_ns)) begin
        if (!$value$plusargs("window_end_ns=%f", end_ns)) begin
          $display("FAIL power: +window_start_ns needs +window_end_ns");
          $finish;
        end
        #(start_ns * 1ns);
        $dumpvars(0, sed_tb.dut);
        #((end_ns - start_ns) * 1ns);
        $dumpflush;
        if (file != 0)
          $fclose(file);
        file = 0;
        $display("power window from %0.3f ns to %0.3f ns dumped", start_ns, end_ns);
        $finish;
      end else begin
        $dumpvars(0, sed_tb.dut);
      end
    end
  end

  // the pins in order of time, in ps, for a replay with delays
  always @(inputs)
    if (file != 0)
      $fwrite(file, "i %0d %h\n", now_ps(), inputs);

  always @(sed_tb.dut.core_clk)
    if (file != 0)
      $fwrite(file, "c %0d %b\n", now_ps(), sed_tb.dut.core_clk);

  always @(sed_tb.dut.apb_clk)
    if (file != 0)
      $fwrite(file, "a %0d %b\n", now_ps(), sed_tb.dut.apb_clk);

  // outputs as each clock's rising edge samples them, before they change
  always @(posedge sed_tb.dut.core_clk)
    if (file != 0)
      $fwrite(file, "o %0d %h\n", now_ps(), core_outputs);

  always @(posedge sed_tb.dut.apb_clk)
    if (file != 0)
      $fwrite(file, "p %0d %h\n", now_ps(), apb_outputs);

  final begin
    if (vcd != "" && start_ns == 0.0 && end_ns == 0.0) begin
      $dumpflush;
      $display("power window from 0.000 ns to %0.3f ns dumped", $realtime);
    end
    if (file != 0)
      $fclose(file);
  end

endmodule
