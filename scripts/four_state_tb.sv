module four_state_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS = 5.0;
  // the interface document's minimum low time of both resets
  localparam real RESET_NS = 40.0;
  localparam int BEATS = 64;
  localparam int OUTPUT_TIMEOUT_CYCLES = 3000;
  localparam int APB_TIMEOUT_CYCLES = 40;

  logic        core_clk;
  logic        core_rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        llr_valid;
  logic        llr_ready;
  logic [47:0] llr_data;
  logic [7:0]  llr_tag;
  logic        llr_last;
  logic        ext_valid;
  logic        ext_ready;
  logic [47:0] ext_data;
  logic [7:0]  ext_tag;
  logic [5:0]  ext_index;
  logic        ext_last;
  logic [15:0] scan_out;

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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  // unknown outputs, judged mid-cycle once both resets have been held for
  // their minimum time
  bit   judging;
  int   unknowns;
  real  last_unknown [string];
  int   output_beats;
  int   failures;

  task automatic judge(string name, logic unknown);
    if (unknown) begin
      last_unknown[name] = $realtime;
      if (judging) begin
        if (unknowns < 10)
          $display("%0.3f ns: %s is unknown", $realtime, name);
        unknowns++;
      end
    end else if (!last_unknown.exists(name)) begin
      last_unknown[name] = -1.0;
    end
  endtask

  always @(negedge core_clk) begin
    judge("llr_ready", $isunknown(llr_ready));
    judge("ext_valid", $isunknown(ext_valid));
    judge("ext_last", $isunknown(ext_last));
    if (ext_valid === 1'b1) begin
      judge("ext_index", $isunknown(ext_index));
      judge("ext_tag", $isunknown(ext_tag));
    end
  end

  always @(negedge apb_clk) begin
    judge("apb_ready", $isunknown(apb_ready));
    judge("apb_slverr", $isunknown(apb_slverr));
  end

  always @(posedge core_clk) begin
    if (ext_valid === 1'b1 && ext_ready === 1'b1)
      output_beats++;
  end

  // stimulus
  task automatic send_block(logic [7:0] tag);
    int beat;
    int waited;
    beat = 0;
    waited = 0;
    while (beat < BEATS && waited < OUTPUT_TIMEOUT_CYCLES) begin
      waited++;
      @(negedge core_clk);
      llr_valid = 1'b1;
      llr_data = {16'($urandom), 32'($urandom)};
      llr_tag = tag;
      llr_last = beat == BEATS - 1;
      @(posedge core_clk);
      if (llr_ready === 1'b1)
        beat++;
    end
    if (beat < BEATS) begin
      $display("%0d of %0d input beats were taken in %0d cycles", beat, BEATS, waited);
      failures++;
    end
    @(negedge core_clk);
    llr_valid = 1'b0;
    llr_last = 1'b0;
  endtask

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(negedge apb_clk);
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < APB_TIMEOUT_CYCLES);
    if (apb_ready !== 1'b1) begin
      $display("APB access to 0x%03h got no apb_ready in %0d cycles", address, APB_TIMEOUT_CYCLES);
      failures++;
    end
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  initial begin
    judging = 1'b0;
    unknowns = 0;
    output_beats = 0;
    failures = 0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'h0;
    apb_wdata = 32'h0;
    llr_valid = 1'b0;
    llr_data = 48'h0;
    llr_tag = 8'h0;
    llr_last = 1'b0;
    ext_ready = 1'b1;

    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    judging = 1'b1;

    // one block through the decoder while software reads and errs
    fork
      send_block(8'hA5);
      begin
        apb_access(1'b0, 12'h000, 32'h0);
        apb_access(1'b0, 12'h008, 32'h0);
        apb_access(1'b1, 12'hFFC, 32'h1);
        apb_access(1'b0, 12'h010, 32'h0);
      end
    join

    for (int cycle = 0; cycle < OUTPUT_TIMEOUT_CYCLES && output_beats < BEATS; cycle++)
      @(posedge core_clk);
    repeat (20) @(posedge core_clk);

    foreach (last_unknown[name])
      if (last_unknown[name] < 0.0)
        $display("%s known from the start", name);
      else
        $display("%s last unknown at %0.3f ns", name, last_unknown[name]);
    if (output_beats != BEATS) begin
      $display("%0d of %0d output beats came out", output_beats, BEATS);
      failures++;
    end
    if (unknowns == 0 && failures == 0)
      $display("PASS four-state: no control output unknown from %0.0f ns to %0.0f ns, after both resets of %0.0f ns",
               RESET_NS, $realtime, RESET_NS);
    else
      $display("FAIL four-state: %0d unknown control outputs after both resets of %0.0f ns, %0d other faults",
               unknowns, RESET_NS, failures);
    $finish;
  end

endmodule
