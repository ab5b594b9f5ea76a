// The testbench cannot run on the netlist with delays, because it drives
// inputs on the clock edge and wants outputs to change exactly on it. This
// top replays the pins that power_window recorded and checks the outputs.
module power_replay;

  string stimulus;
  string vcd;
  real   start_ns;
  real   end_ns;
  real   core_delay_ns;
  real   apb_delay_ns;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic [125:0] core_inputs;
  logic [125:0] apb_inputs;
  wire  [125:0] inputs;
  wire  [79:0]  core_outputs;
  wire  [34:0]  apb_outputs;

  // the APB bus follows its own clock's delay, every other input the core's
  localparam logic [125:0] APB_BUS = {2'b00, {47{1'b1}}, 77'b0};
  assign inputs = (core_inputs & ~APB_BUS) | (apb_inputs & APB_BUS);

  wire        core_rst_n;
  wire        apb_rst_n;
  wire        apb_sel;
  wire        apb_enable;
  wire        apb_write;
  wire [11:0] apb_addr;
  wire [31:0] apb_wdata;
  wire        llr_valid;
  wire [47:0] llr_data;
  wire [7:0]  llr_tag;
  wire        llr_last;
  wire        ext_ready;
  wire        scan_en;
  wire        test_mode;
  wire [15:0] scan_in;
  wire [31:0] apb_rdata;
  wire        apb_ready;
  wire        apb_slverr;
  wire        llr_ready;
  wire        ext_valid;
  wire [47:0] ext_data;
  wire [7:0]  ext_tag;
  wire [5:0]  ext_index;
  wire        ext_last;
  wire [15:0] scan_out;

  assign {core_rst_n, apb_rst_n, apb_sel, apb_enable, apb_write, apb_addr, apb_wdata, llr_valid,
          llr_data, llr_tag, llr_last, ext_ready, scan_en, test_mode, scan_in} = inputs;
  assign core_outputs = {llr_ready, ext_valid, ext_data, ext_tag, ext_index, ext_last, scan_out[14:0]};
  assign apb_outputs = {apb_rdata, apb_ready, apb_slverr, scan_out[15]};

  sed dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .llr_tag    (llr_tag),
    .llr_last   (llr_last),
    .ext_valid  (ext_valid),
    .ext_ready  (ext_ready),
    .ext_data   (ext_data),
    .ext_tag    (ext_tag),
    .ext_index  (ext_index),
    .ext_last   (ext_last),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  longint samples;
  longint compared;
  longint differing;
  bit     out_of_reset;
  longint core_rises;
  longint first_rise_ps;
  longint last_rise_ps;

  // Only the bits that the recording knows are compared, and only while
  // both reset pins are high: in reset the two sets of cell models resolve
  // unknown states apart, for example through a gate with an unknown enable.
  function automatic void compare(string clock, longint time_ps, logic [79:0] expected, logic [79:0] seen);
    bit known;
    bit differs;
    samples++;
    if (!out_of_reset)
      return;
    for (int bit_index = 0; bit_index < 80; bit_index++) begin
      if (!$isunknown(expected[bit_index])) begin
        known = 1'b1;
        if (seen[bit_index] !== expected[bit_index])
          differs = 1'b1;
      end
    end
    if (!known)
      return;
    compared++;
    if (differs) begin
      differing++;
      if (differing <= 5)
        $display("power replay: outputs at the %s edge of %0d ps are %h, the recording has %h", clock, time_ps, seen, expected);
    end
  endfunction

  // Inputs change on the edge in the recording. Here they change one mean
  // clock arrival later, the reference of the constraints' input delays, so
  // that the registers behind the pins see them as the recording did.
  initial begin
    int           file;
    int           count;
    string        kind;
    longint       time_ps;
    logic [127:0] value;
    bit           dumping;

    if (!$value$plusargs("power_stimulus=%s", stimulus) || !$value$plusargs("core_delay_ns=%f", core_delay_ns)
        || !$value$plusargs("apb_delay_ns=%f", apb_delay_ns)) begin
      $display("FAIL power replay: +power_stimulus, +core_delay_ns and +apb_delay_ns are needed");
      $finish;
    end
    void'($value$plusargs("power_vcd=%s", vcd));
    void'($value$plusargs("window_start_ns=%f", start_ns));
    if (!$value$plusargs("window_end_ns=%f", end_ns))
      end_ns = -1.0;
    file = $fopen(stimulus, "r");
    if (file == 0) begin
      $display("FAIL power replay: cannot read %s", stimulus);
      $finish;
    end
    if (vcd != "")
      $dumpfile(vcd);

    while (!$feof(file)) begin
      count = $fscanf(file, "%s %d %h\n", kind, time_ps, value);
      if (count != 3) begin
        if (!$feof(file))
          $display("FAIL power replay: unreadable line after %0d ps in %s", longint'($realtime * 1000.0), stimulus);
        break;
      end
      if (vcd != "" && !dumping && time_ps >= start_ns * 1000.0) begin
        #(start_ns - $realtime);
        $dumpvars(0, power_replay.dut);
        dumping = 1'b1;
      end
      if (end_ns >= 0.0 && time_ps > end_ns * 1000.0)
        break;
      if (time_ps > $realtime * 1000.0 + 0.5)
        #(time_ps / 1000.0 - $realtime);
      case (kind)
        "c": begin
          core_clk = value[0];
          if (value[0] === 1'b1) begin
            if (core_rises == 0)
              first_rise_ps = time_ps;
            last_rise_ps = time_ps;
            core_rises++;
          end
        end
        "a": apb_clk = value[0];
        "i": begin
          out_of_reset = value[125:124] === 2'b11;
          core_inputs <= #(core_delay_ns) value[125:0];
          apb_inputs <= #(apb_delay_ns) value[125:0];
        end
        "o": compare("core", time_ps, value[79:0], core_outputs);
        "p": compare("APB", time_ps, {45'b0, value[34:0]}, {45'b0, apb_outputs});
        default: begin
          $display("FAIL power replay: unknown line kind %s in %s", kind, stimulus);
          $finish;
        end
      endcase
    end
    if (end_ns >= 0.0 && $realtime < end_ns)
      #(end_ns - $realtime);
    if (vcd != "")
      $dumpflush;
    $display("power replay: %0d of %0d output samples compared, %0d differ, to %0.3f ns, core clock %0.3f ns",
             compared, samples, differing, $realtime,
             core_rises > 1 ? real'(last_rise_ps - first_rise_ps) / real'(core_rises - 1) / 1000.0 : 0.0);
    if (differing == 0 && compared > samples / 2)
      $display("PASS power replay");
    else
      $display("FAIL power replay: %0d of %0d compared output samples differ", differing, compared);
    $finish;
  end

endmodule
