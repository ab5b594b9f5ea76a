module port_rules_tb;

  localparam int LANES = 8;
  localparam int MEMORIES = LANES + 1;
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real RESET_NS = 40.0;
  localparam int BEATS = 64;
  localparam int WAIT_LIMIT = 10;
  localparam int RESETS = 16;
  localparam int APB_RESETS = 8;
  localparam int BOTH_RESETS = 4;
  localparam int FIRST_RESET_CYCLE = 4000;
  localparam int MAX_MESSAGES = 10;
  localparam int SPACING = 80;
  localparam int ALIGN_CYCLES = 1400;
  localparam int DRAIN_LIMIT = 20000;
  localparam int LATENCY_LIMIT = 1200;

  localparam int INPUT_FULL = 0;
  localparam int INPUT_GAPS = 1;
  localparam int INPUT_SPACED = 2;

  localparam int INPUT_STREAM = 0;
  localparam int READY_STREAM = 1;
  localparam int TEST_STREAM = 2;

  // A metastable first stage may take one more edge, so every register has
  // reset by the fourth edge after the pin falls. The macros are judged from
  // the fifth edge until the reset ends, two edges after the pin rises.
  localparam int RESET_EDGES = 4;
  localparam int RELEASE_EDGES = 2;

  logic        core_clk;
  logic        core_rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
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
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_addr   (12'h0),
    .apb_wdata  (32'h0),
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

  // probes
  logic [LANES-1:0]    read_request;
  logic [LANES-1:0]    read_grant;
  logic                write_now;
  logic                core_reset;
  logic                gather_busy;
  logic [MEMORIES-1:0] memory_enable;
  logic [MEMORIES-1:0] memory_write;

  assign read_request = dut.u_stager.read_request;
  assign read_grant = dut.u_stager.read_grant;
  assign write_now = dut.u_stager.write_now;
  assign core_reset = dut.u_stager.rst;
  assign gather_busy = dut.u_gather.busy;
  assign memory_enable[LANES] = dut.u_stager.u_sram.u_macro.ce_in;
  assign memory_write[LANES] = dut.u_stager.u_sram.u_macro.we_in;

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    assign memory_enable[l] = dut.u_lane[l].u_metric.u_sram.u_macro.ce_in;
    assign memory_write[l] = dut.u_lane[l].u_metric.u_sram.u_macro.we_in;
  end

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #0.3;
    forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  int breaches;
  int seed;

  // one stream per process, so that a seed repeats the same run
  int unsigned random_state [3];

  function automatic int random_range(int stream, int low, int high);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return low + int'(value % (high - low + 1));
  endfunction

  task automatic breach(string message);
    if (breaches < MAX_MESSAGES)
      $error("%0.3f ns: %s", $realtime, message);
    breaches++;
  endtask

  // Input comes in segments: blocks back to back, with random gaps between
  // and within them, or one block every 80 cycles. Gaps move the lanes'
  // request phases against each other. A lane asks for a word every 40
  // steps and its period of 520 steps is a multiple of 40, so blocks 80
  // cycles apart, with output ready held high, start every lane in the same
  // phase and their requests meet at the port.
  int beat;
  int blocks_sent;
  int gap;
  int block_cycles;
  int input_mode;
  bit ready_steady;
  bit draining;

  always @(posedge core_clk) begin
    block_cycles++;
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      if (beat == 0)
        block_cycles = 0;
      if (beat == BEATS - 1) begin
        beat = 0;
        blocks_sent++;
        if (input_mode == INPUT_SPACED && block_cycles < SPACING)
          gap = SPACING - block_cycles;
        else if (input_mode == INPUT_GAPS && random_range(INPUT_STREAM, 0, 99) < 50)
          gap = random_range(INPUT_STREAM, 0, 120);
      end else begin
        beat++;
      end
    end
    if (gap > 0)
      gap--;
    llr_valid <= gap == 0 && !(draining && beat == 0) && !(input_mode == INPUT_GAPS && random_range(INPUT_STREAM, 0, 99) < 10);
    llr_data <= {16'(random_range(INPUT_STREAM, 0, 65535)), 16'(random_range(INPUT_STREAM, 0, 65535)),
                 16'(random_range(INPUT_STREAM, 0, 65535))};
    llr_tag <= 8'(blocks_sent);
    llr_last <= beat == BEATS - 1;
  end

  task automatic random_segments(int total);
    int length;
    while (total > 0) begin
      length = random_range(TEST_STREAM, 500, 3000);
      input_mode = random_range(TEST_STREAM, INPUT_FULL, INPUT_SPACED);
      ready_steady = random_range(TEST_STREAM, 0, 99) < (input_mode == INPUT_SPACED ? 80 : 20);
      repeat (length) @(posedge core_clk);
      total -= length;
    end
  endtask

  // From idle, blocks 80 cycles apart start all eight lanes in one phase,
  // and blocks back to back then keep every lane busy without a stall.
  task automatic aligned_segment();
    ready_steady = 1'b1;
    input_mode = INPUT_SPACED;
    repeat (ALIGN_CYCLES) @(posedge core_clk);
    input_mode = INPUT_FULL;
    repeat (random_range(TEST_STREAM, 1500, 4000)) @(posedge core_clk);
  endtask

  // Output ready otherwise comes in runs, with now and then a long stop that
  // stalls every lane.
  int ready_run;

  always @(posedge core_clk) begin
    if (ready_steady) begin
      ext_ready <= 1'b1;
      ready_run = 0;
    end else if (ready_run > 0) begin
      ready_run--;
    end else if (random_range(READY_STREAM, 0, 99) < 4) begin
      ext_ready <= 1'b0;
      ready_run = random_range(READY_STREAM, 150, 400);
    end else begin
      ext_ready <= random_range(READY_STREAM, 0, 99) < 85;
      ready_run = random_range(READY_STREAM, 0, 40);
    end
  end

  // round robin and wait at the stager port
  int last_grant;
  int waiting [LANES];
  int grants;
  int contested;
  int contested_won [LANES];
  int longest_wait;
  int most_requests;

  always @(posedge core_clk) begin
    logic [LANES-1:0] expected;
    int winner;
    int requests;

    if (core_reset !== 1'b0) begin
      last_grant = LANES - 1;
      waiting = '{default: 0};
    end else begin
      expected = '0;
      winner = -1;
      if (write_now === 1'b0) begin
        for (int step = 1; step <= LANES; step++) begin
          if (winner < 0 && read_request[(last_grant + step) % LANES] === 1'b1)
            winner = (last_grant + step) % LANES;
        end
      end
      if (winner >= 0)
        expected[winner] = 1'b1;

      if (read_grant !== expected)
        breach($sformatf("grant %b for requests %b, write %b, last grant to lane %0d; lane %0d was due",
                         read_grant, read_request, write_now, last_grant, winner));

      if (winner >= 0) begin
        grants++;
        requests = $countones(read_request);
        if (requests > most_requests)
          most_requests = requests;
        if (requests > 1) begin
          contested++;
          contested_won[winner]++;
        end
        last_grant = winner;
      end

      for (int l = 0; l < LANES; l++) begin
        if (read_request[l] === 1'b1 && !expected[l]) begin
          waiting[l]++;
          if (waiting[l] == WAIT_LIMIT + 1)
            breach($sformatf("lane %0d has waited %0d cycles for the port", l, waiting[l]));
        end else begin
          waiting[l] = 0;
        end
        if (waiting[l] > longest_wait)
          longest_wait = waiting[l];
      end
    end
  end

  // The lanes stay busy until their beats have left the port, so STATUS
  // never shows the gather's own busy term. It must follow ext_valid.
  bit offered;
  int busy_checked;

  always @(posedge core_clk) begin
    if (core_reset !== 1'b0) begin
      offered = 1'b0;
    end else begin
      if (offered) begin
        busy_checked++;
        if (gather_busy !== 1'b1)
          breach("the gather is not busy in the cycle after it offered a beat");
      end
      offered = ext_valid === 1'b1;
    end
  end

  // memories disabled while the core is held in reset
  int edges_since_fall;
  int edges_since_rise;
  bit held;
  int held_edges;
  logic [MEMORIES-1:0] written;
  logic [MEMORIES-1:0] written_before_reset;
  int resets_checked;
  int resets_after_writes;
  int resets_breached;
  bit breached;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      edges_since_fall++;
      edges_since_rise = 0;
      held = edges_since_fall > RESET_EDGES;
    end else begin
      edges_since_rise++;
      if (edges_since_rise > RELEASE_EDGES)
        held = 1'b0;
      if (held)
        edges_since_fall++;
    end

    if (held) begin
      held_edges++;
      if (edges_since_fall == RESET_EDGES + 1) begin
        resets_checked++;
        breached = 1'b0;
        written_before_reset |= written;
        if (written == '1)
          resets_after_writes++;
        written = '0;
      end
      for (int m = 0; m < MEMORIES; m++) begin
        if (memory_enable[m] !== 1'b0 && !breached) begin
          breached = 1'b1;
          resets_breached++;
        end
        if (memory_enable[m] !== 1'b0)
          breach($sformatf("%s memory enabled (ce_in %b) %0d edges after core_rst_n fell",
                           m == LANES ? "stager" : $sformatf("lane %0d metric", m), memory_enable[m],
                           edges_since_fall));
      end
    end else begin
      for (int m = 0; m < MEMORIES; m++) begin
        if (memory_enable[m] === 1'b1 && memory_write[m] === 1'b1)
          written[m] = 1'b1;
      end
    end

    if (core_rst_n === 1'b1 && !held)
      edges_since_fall = 0;
  end

  // The core domain runs on through an APB reset: its own reset ends at the
  // second edge after core_rst_n rises, whatever apb_rst_n does.
  int core_high_edges;
  int apb_reset_edges;
  int apb_reset_beats;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      core_high_edges++;
      if (core_high_edges > RELEASE_EDGES && core_reset !== 1'b0)
        breach($sformatf("core domain in reset (%b) %0d edges after core_rst_n rose, apb_rst_n %b",
                         core_reset, core_high_edges, apb_rst_n));
      if (core_high_edges > RELEASE_EDGES && apb_rst_n === 1'b0) begin
        apb_reset_edges++;
        if (llr_valid === 1'b1 && llr_ready === 1'b1)
          apb_reset_beats++;
        if (ext_valid === 1'b1 && ext_ready === 1'b1)
          apb_reset_beats++;
      end
    end else begin
      core_high_edges = 0;
    end
  end

  // reset pin changes away from the rising edges
  task automatic pulse_core_reset(real low_ns);
    @(negedge core_clk);
    #(random_range(TEST_STREAM, 100, 400) / 1000.0);
    core_rst_n = 1'b0;
    #(low_ns);
    @(negedge core_clk);
    #(random_range(TEST_STREAM, 100, 400) / 1000.0);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real low_ns);
    @(negedge apb_clk);
    #(random_range(TEST_STREAM, 100, 2000) / 1000.0);
    apb_rst_n = 1'b0;
    #(low_ns);
    @(negedge apb_clk);
    #(random_range(TEST_STREAM, 100, 2000) / 1000.0);
    apb_rst_n = 1'b1;
  endtask

  // both pins fall within 10 ns of each other, in either order
  task automatic pulse_both_resets(real low_ns);
    real core_delay;
    real apb_delay;
    core_delay = random_range(TEST_STREAM, 0, 10000) / 1000.0;
    apb_delay = random_range(TEST_STREAM, 0, 10000) / 1000.0;
    fork
      begin
        #(core_delay);
        pulse_core_reset(low_ns);
      end
      begin
        #(apb_delay);
        pulse_apb_reset(low_ns);
      end
    join
  endtask

  int cycles;
  int blocks_out;

  always @(posedge core_clk) begin
    cycles++;
    if (ext_valid === 1'b1 && ext_ready === 1'b1 && ext_last === 1'b1)
      blocks_out++;
  end

  // Input stops at a block boundary and the output is held ready. With no
  // core reset since the start, every block taken must then leave.
  int drained_blocks;

  task automatic drain_after_apb_resets();
    int waited;
    draining = 1'b1;
    ready_steady = 1'b1;
    waited = 0;
    while (waited < DRAIN_LIMIT && !(beat == 0 && blocks_out == blocks_sent)) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (LATENCY_LIMIT) @(posedge core_clk);
    if (beat != 0)
      breach($sformatf("input stopped at beat %0d of a block after the APB resets", beat));
    else if (blocks_out != blocks_sent)
      breach($sformatf("%0d blocks were taken in and %0d left across %0d APB resets",
                       blocks_sent, blocks_out, APB_RESETS));
    drained_blocks = blocks_out;
    draining = 1'b0;
  endtask

  initial begin
    string figures;
    int fewest_won;
    int idle_lanes;
    int shortfalls;
    int blocks_before_both;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int stream = 0; stream < 3; stream++)
      random_state[stream] = (32'(seed + 1) * 32'h9E3779B9 ^ 32'(stream + 1) * 32'h85EBCA6B) | 32'h1;

    breaches = 0;
    beat = 0;
    blocks_sent = 0;
    gap = 0;
    block_cycles = 0;
    input_mode = INPUT_FULL;
    ready_steady = 1'b0;
    ready_run = 0;
    grants = 0;
    contested = 0;
    contested_won = '{default: 0};
    longest_wait = 0;
    most_requests = 0;
    blocks_out = 0;
    last_grant = LANES - 1;
    waiting = '{default: 0};
    edges_since_fall = 0;
    edges_since_rise = 0;
    held = 1'b0;
    held_edges = 0;
    written = '0;
    written_before_reset = '0;
    resets_checked = 0;
    resets_after_writes = 0;
    resets_breached = 0;
    breached = 1'b0;
    cycles = 0;
    offered = 1'b0;
    busy_checked = 0;
    draining = 1'b0;
    drained_blocks = 0;
    core_high_edges = 0;
    apb_reset_edges = 0;
    apb_reset_beats = 0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    llr_valid = 1'b0;
    llr_data = '0;
    llr_tag = '0;
    llr_last = 1'b0;
    ext_ready = 1'b1;

    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // APB resets alone in mid-traffic
    aligned_segment();
    for (int r = 0; r < APB_RESETS; r++) begin
      pulse_apb_reset(RESET_NS + random_range(TEST_STREAM, 0, 20));
      random_segments(random_range(TEST_STREAM, 300, 3000));
    end
    drain_after_apb_resets();

    // core resets in mid-traffic
    aligned_segment();
    random_segments(FIRST_RESET_CYCLE);
    for (int r = 0; r < RESETS; r++) begin
      pulse_core_reset(RESET_NS + random_range(TEST_STREAM, 0, 20));
      if (r % 2 == 0)
        aligned_segment();
      random_segments(random_range(TEST_STREAM, 300, 6000));
    end

    // both resets together in mid-traffic
    for (int r = 0; r < BOTH_RESETS; r++) begin
      aligned_segment();
      pulse_both_resets(RESET_NS + random_range(TEST_STREAM, 0, 20));
      blocks_before_both = blocks_out;
      random_segments(random_range(TEST_STREAM, 1500, 4000));
    end

    // coverage that the rules need to mean anything
    shortfalls = 0;
    idle_lanes = 0;
    fewest_won = contested;
    for (int l = 0; l < LANES; l++) begin
      if (contested_won[l] < fewest_won)
        fewest_won = contested_won[l];
      if (contested_won[l] == 0) begin
        $display("lane %0d never won a contested grant", l);
        idle_lanes++;
      end
    end
    if (idle_lanes > 0)
      shortfalls++;
    if (most_requests < LANES) begin
      $display("at most %0d of %0d lanes requested the port at once", most_requests, LANES);
      shortfalls++;
    end
    if (resets_checked != RESETS + BOTH_RESETS + 1) begin
      $display("%0d of %0d core resets checked", resets_checked, RESETS + BOTH_RESETS + 1);
      shortfalls++;
    end
    if (apb_reset_beats == 0) begin
      $display("no beat moved while apb_rst_n was low");
      shortfalls++;
    end
    if (blocks_out == blocks_before_both) begin
      $display("no block left after the last pair of resets");
      shortfalls++;
    end
    if (busy_checked == 0) begin
      $display("the gather never offered a beat");
      shortfalls++;
    end
    if (resets_after_writes == 0) begin
      $display("no reset came after all %0d memories had been written (written before some reset: %b)",
               MEMORIES, written_before_reset);
      shortfalls++;
    end

    figures = $sformatf("%0d grants checked, %0d contested, at most %0d requests at once, fewest contests won by a lane %0d, longest wait %0d cycles (limit %0d), gather busy after %0d offered beats, %0d core resets checked over %0d held edges, %0d after all %0d memories were written, %0d APB resets alone and %0d with a core reset, %0d core edges out of reset with apb_rst_n low and %0d beats moved in them, %0d blocks in and out across the lone ones, %0d blocks in and %0d out in %0d cycles, seed %0d",
                        grants, contested, most_requests, fewest_won, longest_wait, WAIT_LIMIT,
                        busy_checked, resets_checked, held_edges, resets_after_writes, MEMORIES, APB_RESETS, BOTH_RESETS,
                        apb_reset_edges, apb_reset_beats, drained_blocks, blocks_sent, blocks_out, cycles, seed);
    if (breaches == 0 && shortfalls == 0)
      $display("PASS port-rules: %s", figures);
    else
      $display("FAIL port-rules: %0d breaches (memories enabled in %0d resets), %0d coverage shortfalls; %s",
               breaches, resets_breached, shortfalls, figures);
    $finish;
  end

endmodule
