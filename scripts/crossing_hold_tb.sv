module crossing_hold_tb;

  localparam real CORE_HIGH_NS = 0.5;
  localparam real CORE_LOW_NS = 0.5;
  localparam real CORE_PERIOD_NS = CORE_HIGH_NS + CORE_LOW_NS;
  localparam real APB_PERIOD_NS = 5.0;
  // the interface document's minimum low time of both resets
  localparam real RESET_NS = 40.0;
  localparam real EDGE_MARGIN_NS = 0.02;
  localparam real AIM_TIMEOUT_NS = 2000.0;
  localparam int BEATS = 64;
  localparam int ACCESS_LIMIT = 40;
  localparam int MESSAGES_PER_RULE = 3;

  // resets of each kind in a run
  localparam int CORE_RESETS = 60;
  localparam int APB_RESETS = 60;
  localparam int BOTH_RESETS = 60;

  // coverage that the rules need to mean anything
  localparam int MIN_LOADS = 2000;
  localparam int MIN_CAPTURES = 2000;
  localparam int MIN_RESET_CAPTURES = 100;
  localparam int MIN_HANDSHAKE_RESETS = 20;
  localparam int MIN_REFUSED = 100;

  localparam int RESET_STREAM = 0;
  localparam int MASTER_STREAM = 1;
  localparam int DATA_STREAM = 2;

  localparam int MASTER_IDLE = 0;
  localparam int MASTER_SETUP = 1;
  localparam int MASTER_ACCESS = 2;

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

  // probes
  logic        request;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        request_synced;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_reset;
  logic        apb_reset;

  assign request = dut.u_bridge.request;
  assign request_addr = dut.u_bridge.request_addr;
  assign request_write = dut.u_bridge.request_write;
  assign request_wdata = dut.u_bridge.request_wdata;
  assign request_synced = dut.u_regs.request_synced;
  assign acknowledge = dut.u_regs.acknowledge;
  assign response_rdata = dut.u_regs.response_rdata;
  assign response_error = dut.u_regs.response_error;
  assign core_reset = dut.u_regs.rst;
  assign apb_reset = dut.u_bridge.rst;

  int breaches;
  int rule_breaches [5];
  int seed;
  bit master_early;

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

  function automatic logic [31:0] random_word(int stream);
    return {16'(random_range(stream, 0, 65535)), 16'(random_range(stream, 0, 65535))};
  endfunction

  // rules 1 to 3, 4 for the age of a capture's request values, 0 for the bridge
  task automatic breach(int rule, string message);
    if (rule_breaches[rule] < MESSAGES_PER_RULE)
      $error("%s breached at %s", rule == 0 ? "bridge" : rule == 4 ? "capture" : $sformatf("rule %0d", rule), message);
    breaches++;
    rule_breaches[rule]++;
  endtask

  // clocks, each with a phase of its own
  bit   clocks_set;
  real  core_phase;
  real  apb_phase;
  real  last_core_rise;
  real  last_apb_rise;

  initial begin
    core_clk = 1'b0;
    last_core_rise = -10.0;
    wait (clocks_set);
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      last_core_rise = $realtime;
      #(CORE_HIGH_NS);
      core_clk = 1'b0;
      #(CORE_LOW_NS);
    end
  end

  initial begin
    apb_clk = 1'b0;
    last_apb_rise = -10.0;
    wait (clocks_set);
    #(apb_phase);
    forever begin
      apb_clk = 1'b1;
      last_apb_rise = $realtime;
      #(APB_PERIOD_NS / 2);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2);
    end
  end

  // A pin that changes at a rising edge leaves it open whether the bench's
  // own view of the reset agrees with the synchronizer, so pins move off them.
  function automatic bit near_edge();
    real now;
    now = $realtime;
    return now - last_core_rise < EDGE_MARGIN_NS || last_core_rise + CORE_PERIOD_NS - now < EDGE_MARGIN_NS
        || now - last_apb_rise < EDGE_MARGIN_NS || last_apb_rise + APB_PERIOD_NS - now < EDGE_MARGIN_NS;
  endfunction

  task automatic off_edges();
    while (near_edge())
      #0.05;
  endtask

  // input traffic, so that counters and status change under the reads
  int beat;

  always @(posedge core_clk) begin
    if (llr_valid === 1'b1 && llr_ready === 1'b1)
      beat = llr_last === 1'b1 ? 0 : beat + 1;
    if (llr_valid !== 1'b1 || llr_ready === 1'b1) begin
      llr_valid <= random_range(DATA_STREAM, 0, 99) < 60;
      llr_data <= {16'(random_range(DATA_STREAM, 0, 65535)), random_word(DATA_STREAM)};
      llr_tag <= 8'(random_range(DATA_STREAM, 0, 255));
      llr_last <= beat == BEATS - 1 || random_range(DATA_STREAM, 0, 999) < 3;
    end
    ext_ready <= random_range(DATA_STREAM, 0, 99) < 80;
  end

  // APB master
  // Its reset comes from two flip-flops of the pin like the bridge's, or
  // with the pin's fall, and ends with the bridge's. With +master_early it
  // ends as the pin rises, so a transfer can start while the bridge is in reset.
  int  master_state;
  int  master_gap;
  int  access_edges;
  bit  master_sync_first;
  bit  master_sync_second;
  bit  master_pin_reset;
  int  transfers;
  int  refused;
  int  dropped;

  function automatic logic [11:0] random_address();
    if (random_range(MASTER_STREAM, 0, 99) < 85)
      return 12'(random_range(MASTER_STREAM, 0, 9) * 4 + random_range(MASTER_STREAM, 0, 3));
    return 12'(random_range(MASTER_STREAM, 40, 4095));
  endfunction

  function automatic logic [31:0] random_wdata();
    logic [31:0] data;
    data = random_word(MASTER_STREAM);
    data[0] = random_range(MASTER_STREAM, 0, 99) < 70;
    data[1] = random_range(MASTER_STREAM, 0, 99) < 10;
    return data;
  endfunction

  task automatic idle_bus();
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'(random_range(MASTER_STREAM, 0, 1));
    apb_addr <= random_address();
    apb_wdata <= random_wdata();
  endtask

  task automatic setup_transfer();
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= 1'(random_range(MASTER_STREAM, 0, 1));
    apb_addr <= random_address();
    apb_wdata <= random_wdata();
    master_state = MASTER_SETUP;
  endtask

  always @(posedge apb_clk) begin : master
    bit held;
    master_sync_second = master_sync_first;
    master_sync_first = apb_rst_n;
    if (master_early)
      held = apb_rst_n !== 1'b1;
    else
      held = !master_sync_second || (master_pin_reset && apb_rst_n !== 1'b1);

    if (held) begin
      if (master_state != MASTER_IDLE)
        dropped++;
      master_state = MASTER_IDLE;
      master_gap = random_range(MASTER_STREAM, 0, 1) * random_range(MASTER_STREAM, 1, 6);
      idle_bus();
    end else begin
      case (master_state)
        MASTER_SETUP: begin
          apb_enable <= 1'b1;
          access_edges = 0;
          master_state = MASTER_ACCESS;
        end
        MASTER_ACCESS: begin
          access_edges++;
          if (apb_ready === 1'b1) begin
            transfers++;
            if (apb_slverr === 1'b1)
              refused++;
            master_gap = random_range(MASTER_STREAM, 0, 99) < 40 ? 0 : random_range(MASTER_STREAM, 1, 8);
            if (master_gap == 0) begin
              setup_transfer();
            end else begin
              master_state = MASTER_IDLE;
              idle_bus();
            end
          end else if (access_edges > ACCESS_LIMIT) begin
            breach(0, $sformatf("%0.3f ns: a transfer to %h got no apb_ready in %0d cycles", $realtime, apb_addr,
                                ACCESS_LIMIT));
            master_state = MASTER_IDLE;
            idle_bus();
          end
        end
        default: begin
          if (master_gap > 0)
            master_gap--;
          if (master_gap == 0)
            setup_transfer();
          else
            idle_bus();
        end
      endcase
    end
  end

  // a master reset by the pin itself drops its transfer at once
  always @(negedge apb_rst_n) begin
    if (master_pin_reset || master_early) begin
      if (master_state != MASTER_IDLE)
        dropped++;
      master_state = MASTER_IDLE;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_addr = random_address();
      apb_wdata = random_wdata();
    end
  end

  // Judging starts once the power-on reset has made the handshake known,
  // and goes on through every later reset.
  bit judging;

  always @(negedge core_clk) begin
    if (!judging && request === 1'b0 && request_synced === 1'b0 && acknowledge === 1'b0)
      judging = 1'b1;
  end

  // An open handshake runs from the request's rise to the acknowledge's fall,
  // or, where a core reset kept the acknowledge low, until the core domain
  // has seen the request fall.
  bit  window_open;
  bit  window_overlap;
  bit  synced_rose;
  bit  acknowledge_rose;
  real window_start;
  real window_close;
  int  loads;

  always @(posedge request) begin
    if (judging) begin
      loads++;
      window_overlap = window_open;
      window_open = 1'b1;
      window_start = $realtime;
      synced_rose = 1'b0;
      acknowledge_rose = 1'b0;
    end
  end

  always @(posedge request_synced) begin
    if (window_open)
      synced_rose = 1'b1;
  end

  always @(posedge acknowledge) begin
    if (window_open && synced_rose)
      acknowledge_rose = 1'b1;
  end

  always @(negedge acknowledge) begin
    if (window_open && acknowledge_rose) begin
      window_open = 1'b0;
      window_close = $realtime;
    end
  end

  always @(negedge request_synced) begin
    if (window_open && synced_rose && !acknowledge_rose && request === 1'b0) begin
      window_open = 1'b0;
      window_close = $realtime;
    end
  end

  // rules 1 and 2: the request registers change only as a request rises,
  // and never inside an open handshake
  real request_changes [$];
  real request_changed;
  real request_changed_before;

  always @(request_addr or request_write or request_wdata) begin
    if (judging) begin
      request_changes.push_back($realtime);
      if ($realtime != request_changed)
        request_changed_before = request_changed;
      request_changed = $realtime;
    end
  end

  always @(negedge apb_clk) begin
    real time_changed;
    bit rose;
    while (request_changes.size() > 0) begin
      time_changed = request_changes.pop_front();
      rose = window_start == time_changed;
      if (!rose)
        breach(1, $sformatf("%0.3f ns: request_addr %h, request_write %b, request_wdata %h changed without a rise of request (apb_rst_n %b)",
                            time_changed, request_addr, request_write, request_wdata, apb_rst_n));
      if (rose && window_overlap)
        breach(2, $sformatf("%0.3f ns: request rose with new values while the handshake before it was still open",
                            time_changed));
      else if (!rose && window_start < time_changed && (window_open || window_close >= time_changed))
        breach(2, $sformatf("%0.3f ns: request_addr %h, request_write %b, request_wdata %h changed inside the handshake opened at %0.3f ns (apb_rst_n %b)",
                            time_changed, request_addr, request_write, request_wdata, window_start, apb_rst_n));
    end
  end

  // rule 3: the response registers change only at a core edge that is a
  // qualified capture, out of reset, and a capture sees request values one
  // period old
  logic synced_next;
  logic acknowledge_next;
  logic reset_next;
  logic edge_synced;
  logic edge_acknowledge;
  logic edge_reset;
  bit  edge_qualified;
  real core_edge;
  real capture_edge;
  bit  capture_pending;
  int  captures;
  int  reset_captures;
  real response_changes [$];

  always @(negedge core_clk) begin
    real time_changed;
    synced_next = request_synced;
    acknowledge_next = acknowledge;
    reset_next = core_reset;

    while (response_changes.size() > 0) begin
      time_changed = response_changes.pop_front();
      if (time_changed != core_edge || !edge_qualified)
        breach(3, $sformatf("%0.3f ns: response_rdata %h, response_error %b changed outside a capture (at the edge request_synced %b, acknowledge %b, core reset %b)",
                            time_changed, response_rdata, response_error, edge_synced, edge_acknowledge, edge_reset));
    end

    // at most one change can follow the capture before this edge
    if (capture_pending) begin
      time_changed = request_changed > capture_edge ? request_changed_before : request_changed;
      if (time_changed > capture_edge - CORE_PERIOD_NS + 0.0005)
        breach(4, $sformatf("%0.3f ns: the capture took request values that changed at %0.3f ns, less than a core period before",
                            capture_edge, time_changed));
    end
    capture_pending = 1'b0;
  end

  always @(posedge core_clk) begin
    core_edge = $realtime;
    edge_synced = synced_next;
    edge_acknowledge = acknowledge_next;
    edge_reset = reset_next;
    edge_qualified = synced_next === 1'b1 && acknowledge_next === 1'b0 && reset_next === 1'b0;
    if (judging && synced_next === 1'b1 && acknowledge_next === 1'b0 && reset_next === 1'b1)
      reset_captures++;
    if (judging && edge_qualified) begin
      captures++;
      capture_edge = $realtime;
      capture_pending = 1'b1;
    end
    synced_next = 1'bx;
    acknowledge_next = 1'bx;
    reset_next = 1'bx;
  end

  always @(response_rdata or response_error) begin
    if (judging)
      response_changes.push_back($realtime);
  end

  // resets as the two domains see them
  int core_resets_seen;
  int apb_resets_seen;
  int core_handshake_resets;
  int apb_handshake_resets;

  always @(posedge core_reset) begin
    if (judging) begin
      core_resets_seen++;
      if (window_open)
        core_handshake_resets++;
    end
  end

  always @(posedge apb_reset) begin
    if (judging) begin
      apb_resets_seen++;
      if (window_open)
        apb_handshake_resets++;
    end
  end

  // reset pulses
  function automatic real random_low();
    if (random_range(RESET_STREAM, 0, 99) < 30)
      return RESET_NS;
    return RESET_NS + random_range(RESET_STREAM, 0, 20000) / 1000.0;
  endfunction

  task automatic pulse_core(real low_ns);
    off_edges();
    core_rst_n = 1'b0;
    #(low_ns);
    off_edges();
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb(real low_ns);
    master_pin_reset = random_range(RESET_STREAM, 0, 1);
    off_edges();
    apb_rst_n = 1'b0;
    #(low_ns);
    off_edges();
    apb_rst_n = 1'b1;
  endtask

  // both pins fall within 10 ns of each other, in either order
  task automatic pulse_both();
    real core_delay;
    real apb_delay;
    real core_low;
    real apb_low;
    core_delay = random_range(RESET_STREAM, 0, 10000) / 1000.0;
    apb_delay = random_range(RESET_STREAM, 0, 10000) / 1000.0;
    core_low = random_low();
    apb_low = random_low();
    fork
      begin
        #(core_delay);
        pulse_core(core_low);
      end
      begin
        #(apb_delay);
        pulse_apb(apb_low);
      end
    join
  endtask

  // A reset falls at a random moment, or a random time after one step of
  // the handshake, which places it in every phase of a transfer.
  task automatic aim();
    int target;
    target = random_range(RESET_STREAM, 0, 5);
    fork
      begin
        case (target)
          0: @(posedge request);
          1: @(posedge request_synced);
          2: @(posedge acknowledge);
          3: @(negedge request);
          4: @(negedge acknowledge);
          default: ;
        endcase
      end
      #(AIM_TIMEOUT_NS);
    join_any
    disable fork;
    #(random_range(RESET_STREAM, 0, 12000) / 1000.0);
  endtask

  initial begin
    int kinds [$];
    int swap;
    int shortfalls;
    string figures;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    master_early = $test$plusargs("master_early");
    for (int stream = 0; stream < 3; stream++)
      random_state[stream] = (32'(seed + 1) * 32'h9E3779B9 ^ 32'(stream + 1) * 32'h85EBCA6B) | 32'h1;

    breaches = 0;
    rule_breaches = '{default: 0};
    judging = 1'b0;
    window_open = 1'b0;
    window_overlap = 1'b0;
    window_start = -1.0;
    window_close = -1.0;
    request_changed = -100.0;
    request_changed_before = -100.0;
    capture_pending = 1'b0;
    synced_next = 1'bx;
    acknowledge_next = 1'bx;
    edge_qualified = 1'b0;
    core_edge = -1.0;
    master_state = MASTER_IDLE;
    master_gap = 0;
    master_sync_first = 1'b0;
    master_sync_second = 1'b0;
    master_pin_reset = 1'b0;
    beat = 0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'h0;
    apb_wdata = 32'h0;
    llr_valid = 1'b0;
    llr_data = '0;
    llr_tag = '0;
    llr_last = 1'b0;
    ext_ready = 1'b1;

    core_phase = random_range(RESET_STREAM, 0, 1110) / 1000.0;
    apb_phase = random_range(RESET_STREAM, 0, 4999) / 1000.0;
    clocks_set = 1'b1;

    // power-on reset of both domains
    #(RESET_NS + 10.0);
    off_edges();
    core_rst_n = 1'b1;
    #(random_range(RESET_STREAM, 0, 10000) / 1000.0);
    off_edges();
    apb_rst_n = 1'b1;

    // the kinds in a random order
    for (int r = 0; r < CORE_RESETS; r++)
      kinds.push_back(0);
    for (int r = 0; r < APB_RESETS; r++)
      kinds.push_back(1);
    for (int r = 0; r < BOTH_RESETS; r++)
      kinds.push_back(2);
    for (int r = kinds.size() - 1; r > 0; r--) begin
      int other;
      other = random_range(RESET_STREAM, 0, r);
      swap = kinds[r];
      kinds[r] = kinds[other];
      kinds[other] = swap;
    end

    foreach (kinds[r]) begin
      #(random_range(RESET_STREAM, 100, 1500));
      aim();
      case (kinds[r])
        0: pulse_core(random_low());
        1: pulse_apb(random_low());
        default: pulse_both();
      endcase
    end
    #(1000);

    shortfalls = 0;
    if (core_resets_seen != CORE_RESETS + BOTH_RESETS) begin
      $display("%0d of %0d core resets seen", core_resets_seen, CORE_RESETS + BOTH_RESETS);
      shortfalls++;
    end
    if (apb_resets_seen != APB_RESETS + BOTH_RESETS) begin
      $display("%0d of %0d APB resets seen", apb_resets_seen, APB_RESETS + BOTH_RESETS);
      shortfalls++;
    end
    if (loads < MIN_LOADS) begin
      $display("only %0d requests rose (at least %0d)", loads, MIN_LOADS);
      shortfalls++;
    end
    if (captures < MIN_CAPTURES) begin
      $display("only %0d captures (at least %0d)", captures, MIN_CAPTURES);
      shortfalls++;
    end
    if (reset_captures < MIN_RESET_CAPTURES) begin
      $display("only %0d requests held through a core reset (at least %0d)", reset_captures, MIN_RESET_CAPTURES);
      shortfalls++;
    end
    if (core_handshake_resets < MIN_HANDSHAKE_RESETS || apb_handshake_resets < MIN_HANDSHAKE_RESETS) begin
      $display("only %0d core and %0d APB resets took effect in an open handshake (at least %0d each)",
               core_handshake_resets, apb_handshake_resets, MIN_HANDSHAKE_RESETS);
      shortfalls++;
    end
    if (refused < MIN_REFUSED || transfers - refused < MIN_LOADS / 2) begin
      $display("%0d transfers, %0d of them with apb_slverr", transfers, refused);
      shortfalls++;
    end

    figures = $sformatf("%0d requests, %0d captures (%0d more held off by a core reset), %0d core resets (%0d in a handshake) and %0d APB resets (%0d in a handshake) seen, %0d of each together, %0d transfers ended (%0d with apb_slverr) and %0d dropped by a reset, %0.0f us, seed %0d",
                        loads, captures, reset_captures, core_resets_seen, core_handshake_resets, apb_resets_seen,
                        apb_handshake_resets, BOTH_RESETS, transfers, refused, dropped, $realtime / 1000.0, seed);
    if (breaches == 0 && shortfalls == 0)
      $display("PASS crossing-hold: %s", figures);
    else
      $display("FAIL crossing-hold: %0d breaches (rule 1 %0d, rule 2 %0d, rule 3 %0d, capture %0d, bridge %0d), %0d coverage shortfalls; %s",
               breaches, rule_breaches[1], rule_breaches[2], rule_breaches[3], rule_breaches[4], rule_breaches[0], shortfalls, figures);
    $finish;
  end

endmodule
