module sed_tb;

  import sed_reference::*;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] BLOCKS_IN_ADDRESS = 12'h010;
  localparam logic [11:0] BLOCKS_OUT_ADDRESS = 12'h014;
  localparam logic [11:0] FRAME_ERRORS_ADDRESS = 12'h018;
  localparam logic [11:0] INPUT_STALLS_ADDRESS = 12'h01C;
  localparam logic [11:0] OUTPUT_STALLS_ADDRESS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h05ED0802;

  localparam int BLOCKS_IN_COUNT = 0;
  localparam int BLOCKS_OUT_COUNT = 1;
  localparam int FRAME_ERRORS_COUNT = 2;
  localparam int INPUT_STALLS_COUNT = 3;
  localparam int OUTPUT_STALLS_COUNT = 4;

  localparam int BEATS = 64;
  localparam int LATENCY_LIMIT = 1200;
  localparam int PERIOD_STEPS = 520;
  localparam real REQUIRED_THROUGHPUT = 7.8;
  localparam real RESET_NS = 40.0;
  localparam real APB_PERIOD = 5.0;
  localparam real WATCHDOG_NS = 150000.0;
  localparam int STALL_LIMIT = 5000;
  localparam int APB_LIMIT = 60;
  localparam int MAX_FAILURES = 20;
  localparam int CASE_LIMIT = 16;
  localparam int DONE_LIMIT = 4096;
  localparam int BURST_LIMIT = 24;
  localparam int HOLD_WAIT = 400;
  localparam int LANES = int'(ID_VALUE[15:8]);


  // two lane periods with no beat taken, so no lane can still free a slot
  localparam int FULL_WAIT = 2 * PERIOD_STEPS;
  localparam int FILL_LIMIT = 8000;
  localparam int EXTRA_BLOCKS = 16;

  // blocks that follow one another on lane 0, and the gap before the second
  localparam int SWEEP_BLOCKS = 40;
  localparam int SWEEP_GAP = 374;

  // counter reads may trail the ports by a few core cycles
  localparam int COUNT_SLACK = 8;

  localparam int INPUT_FULL = 0;
  localparam int INPUT_RATE = 1;
  localparam int INPUT_RANDOM = 2;
  localparam int INPUT_HOLD = 3;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_HOLD = 3;
  localparam int READY_INPUT = 4;

  localparam int MASTER_IDLE = 0;
  localparam int MASTER_SETUP = 1;
  localparam int MASTER_ACCESS = 2;

  localparam int BURST_VALUE = 0;
  localparam int BURST_COUNT = 1;
  localparam int BURST_COUNT_EXACT = 2;

  localparam int KIND_RANDOM = 0;
  localparam int KIND_HIGH = 1;
  localparam int KIND_LOW = 2;
  localparam int KIND_RUNS = 3;
  localparam int KIND_SPARSE = 4;
  localparam int KIND_SMALL = 5;
  localparam int KIND_ZERO_RUNS = 6;
  localparam int KINDS = 7;

  typedef struct packed {
    logic [47:0] data;
    logic [7:0]  tag;
    logic        last;
    logic        first;
    logic [15:0] gap;
  } beat_t;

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
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name;
  int seed;
  bit trace;
  real core_period;
  real core_high;
  real core_low;
  real last_core_rise;
  real last_apb_rise;
  real last_pin_change;

  // failures
  int failures;

  // random sources, one per process
  int unsigned test_state;
  int unsigned input_state;
  int unsigned ready_state;
  int unsigned apb_state;

  // input stream
  beat_t input_queue[$];
  int queued_first[256];
  int input_mode;
  int input_rate;
  int input_tokens;
  int input_percent;
  bit input_withdraw;
  bit offered;
  int gap_waited;
  bit flush_request;

  // output stream
  int ready_mode;
  int ready_percent;
  int ready_burst;
  int ready_run;
  bit ready_value;
  int hold_index;

  // core side model
  longint core_cycle;
  bit core_sync_first;
  bit core_sync_second;
  bit core_in_reset;
  bit core_judging;
  int core_resets;

  // framing as the interface defines it
  int frame_count;
  bit frame_skip;
  logic [7:0] frame_tag;
  longint frame_first_cycle;
  bit frame_idle_start;
  int frame_llr[BLOCK];
  int decoded[BLOCK];

  // scoreboard keyed by tag
  bit sb_active[256];
  int sb_next[256];
  int sb_expected[256][BLOCK];
  longint sb_first_cycle[256];
  longint sb_done_cycle[256];
  bit sb_latency_check[256];
  int case_of_tag[256];
  int blocks_outstanding;
  int blocks_checked;
  int blocks_dropped;
  int frames_discarded;
  longint beats_checked;
  longint done_cycle[DONE_LIMIT];
  real done_time[DONE_LIMIT];
  int done_count;
  int longest_latency;
  longint last_output_cycle;
  longint last_ready_low_cycle;
  longint last_progress_cycle;
  real last_input_time;
  bit hold_pending;
  logic [62:0] held_beat;
  bit enable_known_zero;

  // the bench's own event counts, as the counters should hold them
  int unsigned count_blocks_in;
  int unsigned count_blocks_out;
  int unsigned count_frame_errors;
  int unsigned count_input_stalls;
  int unsigned count_output_stalls;

  // APB side model and master
  bit apb_sync_first;
  bit apb_sync_second;
  bit apb_in_reset;
  bit apb_judging;
  bit bridge_sync_first;
  bit bridge_sync_second;
  bit bridge_sees_core_reset;
  int apb_quiet_edges;
  int master_state;
  bit apb_lock;
  bit apb_request;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  bit response_valid;
  logic [31:0] response_rdata;
  bit response_slverr;
  bit response_aborted;
  int response_cycles;
  int access_edges;
  bit transfer_clean_start;
  bit transfer_saw_core_reset;
  bit transfer_length_check;
  int apb_transfers;

  // back-to-back transfers, each set up at the edge that ends the one before
  int burst_size;
  bit burst_running;
  int burst_issued;
  int burst_ended;
  int burst_gaps;
  bit burst_write[BURST_LIMIT];
  logic [11:0] burst_address[BURST_LIMIT];
  logic [31:0] burst_wdata[BURST_LIMIT];
  int burst_check[BURST_LIMIT];
  logic [31:0] burst_want[BURST_LIMIT];
  logic [31:0] burst_mask[BURST_LIMIT];
  bit burst_error[BURST_LIMIT];
  int burst_which[BURST_LIMIT];
  logic [31:0] burst_rdata[BURST_LIMIT];
  bit burst_slverr[BURST_LIMIT];
  int burst_cycles[BURST_LIMIT];
  int unsigned burst_lowest[BURST_LIMIT];
  int unsigned burst_highest[BURST_LIMIT];

  // background transfers forked by the tests
  logic [31:0] background_rdata;
  bit background_slverr;
  bit background_aborted;
  bit background_done;

  // directed cases
  logic [7:0] case_llr_code[CASE_LIMIT * BLOCK];
  logic [7:0] case_ext_code[CASE_LIMIT * BLOCK];
  int case_count;

  // generator
  int gen_llr[BLOCK];
  int next_tag;
  bit feeding;
  bit wiggle;
  int longest_input_stall;
  int input_stall_run;

  // messages

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures in test %s", failures, test_name);
      $finish;
    end
  endfunction

  // random numbers

  function automatic int unsigned xorshift(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int unsigned random_test();
    test_state = xorshift(test_state);
    return test_state;
  endfunction

  function automatic int unsigned random_input();
    input_state = xorshift(input_state);
    return input_state;
  endfunction

  function automatic int unsigned random_ready();
    ready_state = xorshift(ready_state);
    return ready_state;
  endfunction

  function automatic int unsigned random_apb();
    apb_state = xorshift(apb_state);
    return apb_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_test() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_test() % 100 < percent;
  endfunction

  // clocks

  task automatic run_core_clock();
    forever begin
      #(core_low);
      core_clk = 1'b1;
      last_core_rise = $realtime;
      #(core_high);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_apb_clock();
    #0.3;
    forever begin
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b1;
      last_apb_rise = $realtime;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
    end
  endtask

  function automatic bit near_edge(real now, real last, real period);
    return (now - last < 0.02) || (last + period - now < 0.02);
  endfunction

  // reset pins never change on a rising edge, where the order would be a race
  task automatic clear_of_edges();
    for (int tries = 0; tries < 20; tries++) begin
      if (!near_edge($realtime, last_core_rise, core_period) && !near_edge($realtime, last_apb_rise, APB_PERIOD))
        break;
      #0.03;
    end
  endtask

  function automatic real fraction(int index);
    case (index % 7)
      0: return 0.05;
      1: return 0.2;
      2: return 0.35;
      3: return 0.5;
      4: return 0.65;
      5: return 0.8;
      default: return 0.95;
    endcase
  endfunction

  // input driver

  always @(posedge core_clk) begin : input_driver
    beat_t head;
    if (llr_valid === 1'b1 && llr_ready === 1'b1 && input_queue.size() > 0) begin
      head = input_queue.pop_front();
      if (head.first)
        queued_first[head.tag]--;
      offered = 1'b0;
      gap_waited = 0;
      if (input_mode == INPUT_RATE)
        input_tokens -= 800;
    end

    // a detector reset with the core drops the rest of its block
    if (flush_request) begin
      offered = 1'b0;
      while (input_queue.size() > 0 && !input_queue[0].first)
        void'(input_queue.pop_front());
      flush_request = 1'b0;
    end

    if (input_mode == INPUT_RATE) begin
      input_tokens += input_rate;
      if (input_tokens > 1600)
        input_tokens = 1600;
    end

    if (input_mode == INPUT_HOLD) begin
      offered = 1'b0;
    end else if (!offered && input_queue.size() > 0) begin
      if (gap_waited < int'(input_queue[0].gap)) begin
        gap_waited++;
      end else begin
        case (input_mode)
          INPUT_FULL: offered = 1'b1;
          INPUT_RATE: offered = input_tokens >= 800;
          default: offered = random_input() % 100 < input_percent;
        endcase
      end
    end else if (offered && input_mode == INPUT_RANDOM && input_withdraw && random_input() % 100 < 8) begin
      offered = 1'b0;
    end
    if (input_queue.size() == 0)
      offered = 1'b0;

    llr_valid <= offered;
    if (offered) begin
      llr_data <= input_queue[0].data;
      llr_tag <= input_queue[0].tag;
      llr_last <= input_queue[0].last;
    end else begin
      llr_data <= {random_input(), random_input()};
      llr_tag <= random_input();
      llr_last <= random_input() % 2;
    end
  end

  // output ready

  always @(posedge core_clk) begin : ready_driver
    case (ready_mode)
      READY_HIGH: ext_ready <= 1'b1;
      READY_LOW: ext_ready <= 1'b0;

      // high only in cycles after an offered LLR beat waited
      READY_INPUT: ext_ready <= llr_valid === 1'b1 && llr_ready !== 1'b1;

      // high until the beat before index hold_index moves, then low
      READY_HOLD: begin
        if (ext_valid === 1'b1 && ext_ready === 1'b1 && ext_index == 6'(hold_index + 1))
          ready_value = 1'b0;
        ext_ready <= ready_value;
      end
      default: begin
        if (ready_run > 0) begin
          ready_run--;
        end else begin
          ready_value = random_ready() % 100 < ready_percent;
          ready_run = int'(random_ready() % ready_burst);
        end
        ext_ready <= ready_value;
      end
    endcase
  end

  // inputs change between edges, where no output may follow them
  always @(negedge core_clk) begin : core_wiggle
    if (wiggle && random_input() % 4 == 0) begin
      if (!offered) begin
        llr_valid = 1'b1;
        llr_last = ~llr_last;
      end
      ext_ready = ~ext_ready;
      #0.2;
      if (!offered)
        llr_valid = 1'b0;
      ext_ready = ~ext_ready;
    end
  end

  always @(negedge apb_clk) begin : apb_wiggle
    if (wiggle && master_state == MASTER_IDLE && !apb_request && random_apb() % 2 == 0) begin
      apb_enable = 1'b1;
      apb_addr = apb_addr ^ 12'h004;
      #0.5;
      apb_enable = 1'b0;
    end
  end

  // in test mode the outputs may also follow a reset pin at once
  function automatic bit pin_driven();
    return test_mode === 1'b1 && $realtime == last_pin_change;
  endfunction

  always @(llr_ready or ext_valid or ext_data or ext_tag or ext_index or ext_last) begin
    if (core_judging && $realtime != last_core_rise && !pin_driven())
      fail("a core-side output changed away from a rising edge of core_clk");
  end

  always @(apb_ready or apb_slverr or apb_rdata) begin
    if (apb_judging && $realtime != last_apb_rise && !pin_driven())
      fail("an APB output changed away from a rising edge of apb_clk");
  end

  // scoreboard

  function automatic void add_block();
    int tag;
    bit agrees;
    tag = frame_tag;
    if (sb_active[tag]) begin
      fail($sformatf("bench: tag %0d taken again while its block is in flight", tag));
      return;
    end
    decode(frame_llr, decoded);
    if (case_of_tag[tag] >= 0) begin
      agrees = 1'b1;
      for (int k = 0; k < BLOCK; k++) begin
        if (decoded[k] != from_code(case_ext_code[case_of_tag[tag] * BLOCK + k][5:0]) && agrees) begin
          fail($sformatf("bench reference and model/sed_model.py differ on case %0d position %0d: %0d against %0d",
                         case_of_tag[tag], k, decoded[k], from_code(case_ext_code[case_of_tag[tag] * BLOCK + k][5:0])));
          agrees = 1'b0;
        end
        decoded[k] = from_code(case_ext_code[case_of_tag[tag] * BLOCK + k][5:0]);
      end
      case_of_tag[tag] = -1;
    end
    for (int k = 0; k < BLOCK; k++)
      sb_expected[tag][k] = decoded[k];
    sb_active[tag] = 1'b1;
    sb_next[tag] = BEATS - 1;
    sb_first_cycle[tag] = frame_first_cycle;
    sb_latency_check[tag] = frame_idle_start && core_cycle - frame_first_cycle <= BEATS + 6;
    blocks_outstanding++;
    count_blocks_in++;
  endfunction

  function automatic void accept_beat();
    if (frame_skip) begin
      if (llr_last)
        frame_skip = 1'b0;
      return;
    end
    if (frame_count == 0) begin
      if (enable_known_zero)
        fail($sformatf("a block (tag %0d) started after ENABLE was written as 0", llr_tag));
      frame_tag = llr_tag;
      frame_first_cycle = core_cycle;
      frame_idle_start = blocks_outstanding == 0 && core_cycle - last_output_cycle >= 32;
    end
    for (int e = 0; e < 8; e++)
      frame_llr[8 * frame_count + e] = from_code(llr_data[6 * e +: 6]);
    if (llr_last && frame_count < BEATS - 1) begin
      count_frame_errors++;
      frames_discarded++;
      frame_count = 0;
    end else if (frame_count == BEATS - 1) begin
      if (llr_last) begin
        add_block();
      end else begin
        frame_skip = 1'b1;
        count_frame_errors++;
        frames_discarded++;
      end
      frame_count = 0;
    end else begin
      frame_count++;
    end
  endfunction

  function automatic void check_output_beat();
    int tag;
    int index;
    int got;
    int want;
    int wrong;
    int latency;
    tag = ext_tag;
    index = ext_index;
    if (!sb_active[tag]) begin
      fail($sformatf("output beat with tag %0d index %0d belongs to no block in flight", tag, index));
      return;
    end
    if (index != sb_next[tag])
      fail($sformatf("tag %0d: beat index %0d where %0d was due", tag, index, sb_next[tag]));
    if (ext_last !== (index == 0))
      fail($sformatf("tag %0d: ext_last is %b on index %0d", tag, ext_last, index));
    wrong = 0;
    for (int e = 0; e < 8; e++) begin
      got = from_code(ext_data[6 * e +: 6]);
      want = sb_expected[tag][8 * index + e];
      if (got != want) begin
        if (wrong == 0)
          fail($sformatf("tag %0d position %0d: expected %0d, got %0d (index %0d)", tag, 8 * index + e, want, got, index));
        wrong++;
      end
    end
    if (wrong > 1)
      $display("  %0d of the 8 values of tag %0d index %0d differ", wrong, tag, index);
    beats_checked++;
    sb_next[tag] = index - 1;
    if (index == 0) begin
      sb_active[tag] = 1'b0;
      sb_done_cycle[tag] = core_cycle;
      blocks_outstanding--;
      blocks_checked++;
      if (ext_last)
        count_blocks_out++;
      if (done_count < DONE_LIMIT) begin
        done_cycle[done_count] = core_cycle;
        done_time[done_count] = $realtime;
      end
      done_count++;
      latency = int'(core_cycle - sb_first_cycle[tag]);
      if (trace)
        $display("  block %0d out: tag %0d, cycle %0d, %0d cycles after its first beat", done_count - 1, tag, core_cycle, latency);
      if (sb_latency_check[tag] && last_ready_low_cycle < sb_first_cycle[tag]) begin
        if (latency > longest_latency)
          longest_latency = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("tag %0d left %0d cycles after its first beat, over %0d", tag, latency, LATENCY_LIMIT));
      end
    end
  endfunction

  function automatic void drop_everything();
    for (int tag = 0; tag < 256; tag++) begin
      if (sb_active[tag])
        blocks_dropped++;
      sb_active[tag] = 1'b0;
      case_of_tag[tag] = -1;
    end
    blocks_outstanding = 0;
    frame_count = 0;
    frame_skip = 1'b0;
    hold_pending = 1'b0;
    enable_known_zero = 1'b0;
    count_blocks_in = 0;
    count_blocks_out = 0;
    count_frame_errors = 0;
    count_input_stalls = 0;
    count_output_stalls = 0;
  endfunction

  // core side monitor

  always @(posedge core_clk) begin : core_monitor
    bit taken;
    bit moved;
    core_cycle++;
    taken = llr_valid === 1'b1 && llr_ready === 1'b1;
    moved = ext_valid === 1'b1 && ext_ready === 1'b1;

    // in test mode the pin drives the reset directly
    if (test_mode === 1'b1 && core_rst_n === 1'b0 && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_resets++;
      drop_everything();
    end else if (test_mode === 1'b1 && core_rst_n === 1'b1 && core_in_reset) begin
      core_in_reset = 1'b0;
    end
    if (core_judging) begin
      if ($isunknown(llr_ready) || $isunknown(ext_valid))
        fail($sformatf("llr_ready %b or ext_valid %b unknown", llr_ready, ext_valid));
      if (ext_valid === 1'b1 && $isunknown({ext_data, ext_tag, ext_index, ext_last}))
        fail("an extrinsic beat is offered with unknown bits");
      if (core_in_reset) begin
        if (llr_ready !== 1'b0 || ext_valid !== 1'b0)
          fail($sformatf("llr_ready %b and ext_valid %b while the core is in reset", llr_ready, ext_valid));
        if (taken)
          fail("an LLR beat was taken while the core was in reset");
        if (moved)
          fail("an extrinsic beat moved while the core was in reset");
        hold_pending = 1'b0;
      end else begin
        if (llr_valid === 1'b1 && llr_ready !== 1'b1)
          count_input_stalls++;
        if (llr_ready !== 1'b1 && (frame_count != 0 || frame_skip)) begin
          input_stall_run++;
          if (input_stall_run > longest_input_stall)
            longest_input_stall = input_stall_run;
        end else begin
          input_stall_run = 0;
        end
        if (ext_valid === 1'b1 && ext_ready !== 1'b1)
          count_output_stalls++;
        if (hold_pending) begin
          if (ext_valid !== 1'b1)
            fail($sformatf("ext_valid fell while ext_ready was low (tag %0d index %0d)", held_beat[13:6], held_beat[5:0]));
          else if ({ext_data, ext_tag, ext_index, ext_last} !== held_beat)
            fail($sformatf("extrinsic beat changed while ext_ready was low (tag %0d index %0d)", held_beat[13:6], held_beat[5:0]));
        end
        hold_pending = ext_valid === 1'b1 && ext_ready !== 1'b1;
        held_beat = {ext_data, ext_tag, ext_index, ext_last};
        if (taken) begin
          accept_beat();
          last_input_time = $realtime;
        end
        if (moved) begin
          check_output_beat();
          last_output_cycle = core_cycle;
        end
      end
      if (ext_ready !== 1'b1)
        last_ready_low_cycle = core_cycle;
      if (taken || moved || (input_queue.size() == 0 && blocks_outstanding == 0) || core_in_reset)
        last_progress_cycle = core_cycle;
      if (core_cycle - last_progress_cycle > STALL_LIMIT) begin
        fail($sformatf("no beat moved for %0d cycles with %0d blocks in flight and %0d beats queued",
                       STALL_LIMIT, blocks_outstanding, input_queue.size()));
        last_progress_cycle = core_cycle;
      end
    end

    // two flip-flops of the core clock, as the interface specifies
    core_sync_second = core_sync_first;
    core_sync_first = core_rst_n;
    if (test_mode !== 1'b1 && !core_sync_second && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_judging = 1'b1;
      core_resets++;
      drop_everything();
    end else if (test_mode !== 1'b1 && core_sync_second && core_in_reset) begin
      core_in_reset = 1'b0;
    end
  end

  // APB side monitor and master

  always @(posedge apb_clk) begin : apb_side
    bit completed;
    bit apb_effect;
    bit direct_effect;
    bit dropped;
    dropped = 1'b0;
    completed = apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1;

    // in test mode both views follow the pins directly
    direct_effect = 1'b0;
    if (test_mode === 1'b1) begin
      direct_effect = apb_rst_n === 1'b0 && !apb_in_reset;
      apb_in_reset = apb_rst_n === 1'b0;
      bridge_sees_core_reset = core_rst_n === 1'b0;
    end

    if (apb_judging) begin
      if ($isunknown(apb_ready))
        fail("apb_ready is unknown");
      if (apb_rdata !== 32'h0 && !(completed && apb_write === 1'b0))
        fail($sformatf("apb_rdata is %h outside a read's last cycle", apb_rdata));
      if (completed && apb_in_reset)
        fail("an APB transfer completed while the APB domain was in reset");
      if (completed && apb_slverr !== 1'b1 && bridge_sees_core_reset)
        fail($sformatf("a transfer to %h ended without apb_slverr while the bridge saw the core in reset", apb_addr));
      if (completed && apb_slverr !== 1'b1 && transfer_clean_start && transfer_saw_core_reset)
        fail($sformatf("a transfer to %h that was waiting at the core reset ended without apb_slverr", apb_addr));
    end
    if (master_state != MASTER_IDLE && bridge_sees_core_reset)
      transfer_saw_core_reset = 1'b1;
    if (burst_running && burst_issued > 0 && apb_sel !== 1'b1)
      burst_gaps++;
    if (!apb_rst_n || !core_rst_n)
      transfer_length_check = 1'b0;

    case (master_state)
      MASTER_SETUP: begin
        if (apb_judging && apb_ready === 1'b1)
          fail($sformatf("apb_ready is high in the setup phase of a transfer to %h", apb_addr));
        transfer_clean_start = !bridge_sees_core_reset && !apb_in_reset;
        transfer_length_check = apb_quiet_edges > 40;
        apb_enable <= 1'b1;
        access_edges = 0;
        master_state = MASTER_ACCESS;
      end
      MASTER_ACCESS: begin
        access_edges++;
        if (completed) begin
          if ($isunknown(apb_slverr) || (apb_write === 1'b0 && $isunknown(apb_rdata)))
            fail("apb_slverr or apb_rdata unknown at the end of a transfer");
          // counted from the setup phase, which is cycle 0
          if (access_edges < 4 && !transfer_saw_core_reset)
            fail($sformatf("a transfer to %h ended in cycle %0d after its setup phase, before the fourth", apb_addr, access_edges));
          if (transfer_length_check && access_edges > 12)
            fail($sformatf("a transfer to %h took %0d cycles in its access phase, more than 12", apb_addr, access_edges));
          response_rdata = apb_rdata;
          response_slverr = apb_slverr === 1'b1;
          response_aborted = 1'b0;
          response_cycles = access_edges;
          if (request_write && request_address[11:2] == CTRL_ADDRESS[11:2] && !response_slverr && !request_wdata[0])
            enable_known_zero = 1'b1;
          apb_sel <= 1'b0;
          apb_enable <= 1'b0;
          master_state = MASTER_IDLE;
          apb_transfers++;
          if (burst_running) begin
            burst_rdata[burst_ended] = apb_rdata;
            burst_slverr[burst_ended] = response_slverr;
            burst_cycles[burst_ended] = access_edges;
            burst_highest[burst_ended] = bench_count(burst_which[burst_ended]);
            burst_ended++;
          end

          // the next transfer of a burst is set up below, at this same edge
          if (burst_running && burst_issued < burst_size) begin
            request_write = burst_write[burst_issued];
            request_address = burst_address[burst_issued];
            request_wdata = burst_wdata[burst_issued];
            apb_request = 1'b1;
          end else begin
            burst_running = 1'b0;
            response_valid = 1'b1;
          end
        end else if (access_edges > APB_LIMIT) begin
          fail($sformatf("a transfer to %h did not end within %0d cycles", apb_addr, APB_LIMIT));
          dropped = 1'b1;
          burst_running = 1'b0;
          apb_sel <= 1'b0;
          apb_enable <= 1'b0;
          master_state = MASTER_IDLE;
          response_rdata = 32'h0;
          response_slverr = 1'b1;
          response_aborted = 1'b1;
          response_valid = 1'b1;
        end
      end
      default: ;
    endcase

    if (master_state == MASTER_IDLE && apb_request) begin
      apb_request = 1'b0;
      apb_sel <= 1'b1;
      apb_enable <= 1'b0;
      apb_write <= request_write;
      apb_addr <= request_address;
      apb_wdata <= request_wdata;
      transfer_saw_core_reset = 1'b0;
      if (request_write && request_address[11:2] == CTRL_ADDRESS[11:2] && request_wdata[0])
        enable_known_zero = 1'b0;
      if (burst_running) begin
        burst_lowest[burst_issued] = bench_count(burst_which[burst_issued]);
        burst_issued++;
      end
      master_state = MASTER_SETUP;
    end else if (master_state == MASTER_IDLE) begin
      apb_addr <= random_apb();
      apb_wdata <= random_apb();
      apb_write <= random_apb() % 2;
    end

    // two flip-flops of the APB clock for each view, as the interface specifies
    apb_sync_second = apb_sync_first;
    apb_sync_first = apb_rst_n;
    bridge_sync_second = bridge_sync_first;
    bridge_sync_first = core_rst_n;
    if (test_mode === 1'b1) begin
      apb_effect = direct_effect;
    end else begin
      apb_effect = !apb_sync_second && !apb_in_reset;
      apb_in_reset = !apb_sync_second;
      bridge_sees_core_reset = !bridge_sync_second;
    end
    if (apb_effect) begin
      apb_judging = 1'b1;

      // the master is reset with its domain and drops its transfer
      if (master_state != MASTER_IDLE) begin
        dropped = 1'b1;
        burst_running = 1'b0;
        apb_sel <= 1'b0;
        apb_enable <= 1'b0;
        master_state = MASTER_IDLE;
        response_rdata = 32'h0;
        response_slverr = 1'b0;
        response_aborted = 1'b1;
        response_valid = 1'b1;
      end
    end
    if (!apb_rst_n || !core_rst_n || dropped)
      apb_quiet_edges = 0;
    else
      apb_quiet_edges++;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr, output bit aborted);
    while (apb_lock)
      @(posedge apb_clk);
    apb_lock = 1'b1;
    request_write = write;
    request_address = address;
    request_wdata = data;
    response_valid = 1'b0;
    response_aborted = 1'b0;
    apb_request = 1'b1;
    wait (response_valid);
    rdata = response_rdata;
    slverr = response_slverr;
    aborted = response_aborted;
    response_valid = 1'b0;
    apb_lock = 1'b0;
  endtask

  task automatic background_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    background_done = 1'b0;
    apb_access(write, address, data, background_rdata, background_slverr, background_aborted);
    background_done = 1'b1;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_access(1'b0, address, 32'h0, rdata, slverr, aborted);
    if (aborted || slverr)
      fail($sformatf("read of %h ended with apb_slverr %b, aborted %b", address, slverr, aborted));
    else if ((rdata & mask) !== (want & mask))
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, rdata, want, mask));
  endtask

  task automatic expect_error_read(input logic [11:0] address);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_access(1'b0, address, 32'h0, rdata, slverr, aborted);
    if (!slverr || aborted)
      fail($sformatf("read of %h ended without apb_slverr", address));
    else if (rdata !== 32'h0)
      fail($sformatf("read of %h with apb_slverr gave %h, not 0", address, rdata));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit error);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_access(1'b1, address, data, rdata, slverr, aborted);
    if (aborted || slverr !== error)
      fail($sformatf("write of %h to %h ended with apb_slverr %b, expected %b", data, address, slverr, error));
  endtask

  function automatic void add_transfer(bit write, logic [11:0] address, logic [31:0] data, int check,
                                       logic [31:0] want, logic [31:0] mask, bit error, int which);
    if (burst_size >= BURST_LIMIT) begin
      fail($sformatf("bench: a burst holds at most %0d transfers", BURST_LIMIT));
      return;
    end
    burst_write[burst_size] = write;
    burst_address[burst_size] = address;
    burst_wdata[burst_size] = data;
    burst_check[burst_size] = check;
    burst_want[burst_size] = want;
    burst_mask[burst_size] = mask;
    burst_error[burst_size] = error;
    burst_which[burst_size] = which;
    burst_size++;
  endfunction

  function automatic void add_read(logic [11:0] address, logic [31:0] want, logic [31:0] mask = 32'hFFFFFFFF);
    add_transfer(1'b0, address, 32'h0, BURST_VALUE, want, mask, 1'b0, 0);
  endfunction

  function automatic void add_error_read(logic [11:0] address);
    add_transfer(1'b0, address, 32'h0, BURST_VALUE, 32'h0, 32'hFFFFFFFF, 1'b1, 0);
  endfunction

  // a write's last cycle is outside a read's, so its apb_rdata is 0
  function automatic void add_write(logic [11:0] address, logic [31:0] data, bit error);
    add_transfer(1'b1, address, data, BURST_VALUE, 32'h0, 32'hFFFFFFFF, error, 0);
  endfunction

  function automatic void add_count_read(int which, bit exact);
    add_transfer(1'b0, count_address(which), 32'h0, exact ? BURST_COUNT_EXACT : BURST_COUNT, 32'h0, 32'hFFFFFFFF, 1'b0, which);
  endfunction

  // the transfers added since the last burst, with apb_sel held high from the first setup phase to the last access
  task automatic apb_burst();
    int shortest;
    int longest;
    bit wrong;
    while (apb_lock)
      @(posedge apb_clk);
    apb_lock = 1'b1;
    burst_issued = 0;
    burst_ended = 0;
    burst_gaps = 0;
    request_write = burst_write[0];
    request_address = burst_address[0];
    request_wdata = burst_wdata[0];
    response_valid = 1'b0;
    response_aborted = 1'b0;
    burst_running = 1'b1;
    apb_request = 1'b1;
    wait (response_valid);
    response_valid = 1'b0;
    apb_lock = 1'b0;

    if (burst_ended != burst_size)
      fail($sformatf("a burst ended after %0d of its %0d transfers", burst_ended, burst_size));
    if (burst_gaps != 0)
      fail($sformatf("bench: a burst of %0d transfers had %0d cycles with apb_sel low", burst_size, burst_gaps));
    shortest = APB_LIMIT;
    longest = 0;
    for (int n = 0; n < burst_ended; n++) begin
      if (burst_cycles[n] < shortest)
        shortest = burst_cycles[n];
      if (burst_cycles[n] > longest)
        longest = burst_cycles[n];
      case (burst_check[n])
        BURST_COUNT:
          wrong = burst_slverr[n] || burst_rdata[n] + COUNT_SLACK < burst_lowest[n] || burst_rdata[n] > burst_highest[n];
        BURST_COUNT_EXACT:
          wrong = burst_slverr[n] || burst_rdata[n] != burst_highest[n];
        default:
          wrong = burst_slverr[n] !== burst_error[n] || (burst_rdata[n] & burst_mask[n]) !== (burst_want[n] & burst_mask[n]);
      endcase
      if (wrong && burst_check[n] == BURST_VALUE)
        fail($sformatf("back-to-back transfer %0d of %0d, %s %h: apb_rdata %h and apb_slverr %b, expected %h under mask %h and %b",
                       n, burst_size, burst_write[n] ? "write to" : "read of", burst_address[n], burst_rdata[n],
                       burst_slverr[n], burst_want[n], burst_mask[n], burst_error[n]));
      else if (wrong)
        fail($sformatf("back-to-back transfer %0d of %0d, read of %s: %0d with apb_slverr %b, the bench counted %0d to %0d",
                       n, burst_size, count_name(burst_which[n]), burst_rdata[n], burst_slverr[n], burst_lowest[n],
                       burst_highest[n]));
    end
    $display("back-to-back burst of %0d transfers, apb_ready in cycle %0d to %0d after each setup phase", burst_size, shortest, longest);
    burst_size = 0;
  endtask

  function automatic int unsigned bench_count(int which);
    case (which)
      BLOCKS_IN_COUNT: return count_blocks_in;
      BLOCKS_OUT_COUNT: return count_blocks_out;
      FRAME_ERRORS_COUNT: return count_frame_errors;
      INPUT_STALLS_COUNT: return count_input_stalls;
      default: return count_output_stalls;
    endcase
  endfunction

  function automatic logic [11:0] count_address(int which);
    case (which)
      BLOCKS_IN_COUNT: return BLOCKS_IN_ADDRESS;
      BLOCKS_OUT_COUNT: return BLOCKS_OUT_ADDRESS;
      FRAME_ERRORS_COUNT: return FRAME_ERRORS_ADDRESS;
      INPUT_STALLS_COUNT: return INPUT_STALLS_ADDRESS;
      default: return OUTPUT_STALLS_ADDRESS;
    endcase
  endfunction

  function automatic string count_name(int which);
    case (which)
      BLOCKS_IN_COUNT: return "BLOCKS_IN";
      BLOCKS_OUT_COUNT: return "BLOCKS_OUT";
      FRAME_ERRORS_COUNT: return "FRAME_ERRORS";
      INPUT_STALLS_COUNT: return "INPUT_STALLS";
      default: return "OUTPUT_STALLS";
    endcase
  endfunction

  // a counter read while traffic runs lies between the counts at the ends of the transfer
  task automatic check_count(int which, bit exact);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int unsigned lowest;
    int unsigned highest;
    lowest = bench_count(which);
    apb_access(1'b0, count_address(which), 32'h0, rdata, slverr, aborted);
    highest = bench_count(which);
    if (slverr || aborted)
      fail($sformatf("read of %s ended with apb_slverr", count_name(which)));
    else if (exact ? rdata != highest : rdata + COUNT_SLACK < lowest || rdata > highest)
      fail($sformatf("%s reads %0d, the bench counted %0d to %0d", count_name(which), rdata, lowest, highest));
  endtask

  task automatic check_counts(bit stalls, bit exact = 1'b1);
    for (int which = 0; which < 5; which++)
      if (stalls || which < INPUT_STALLS_COUNT)
        check_count(which, exact);
  endtask

  // stimulus

  function automatic void make_llrs(int kind);
    int value;
    int run;
    int k;
    case (kind)
      KIND_HIGH:
        for (k = 0; k < BLOCK; k++)
          gen_llr[k] = LLR_MAX;
      KIND_LOW:
        for (k = 0; k < BLOCK; k++)
          gen_llr[k] = -LLR_MAX;
      KIND_RUNS: begin
        k = 0;
        while (k < BLOCK) begin
          value = chance(50) ? LLR_MAX : -LLR_MAX;
          run = random_range(1, 60);
          for (int i = 0; i < run && k < BLOCK; i++) begin
            gen_llr[k] = value;
            k++;
          end
        end
      end
      KIND_SPARSE:
        for (k = 0; k < BLOCK; k++)
          gen_llr[k] = chance(75) ? -LLR_MAX : random_range(-32, 31);
      KIND_SMALL:
        for (k = 0; k < BLOCK; k++)
          gen_llr[k] = random_range(-3, 3);
      KIND_ZERO_RUNS:
        for (k = 0; k < BLOCK; k++)
          gen_llr[k] = k % random_range(11, 13) == 0 ? random_range(-4, 31) : random_range(-31, -20);
      default:
        for (k = 0; k < BLOCK; k++)
          gen_llr[k] = random_range(-32, 31);
    endcase
  endfunction

  function automatic logic [7:0] new_tag();
    for (int tries = 0; tries < 256; tries++) begin
      next_tag = (next_tag + 1) % 256;
      if (!sb_active[next_tag] && queued_first[next_tag] == 0 && !(frame_count != 0 && frame_tag == next_tag))
        return next_tag;
    end
    fail("bench: no free tag");
    return 0;
  endfunction

  // beats of one framed block from gen_llr, llr_last on beat last_at (none when negative)
  function automatic logic [7:0] enqueue(int beats, int last_at, int gap_percent, int gap_longest);
    beat_t beat;
    logic [7:0] tag;
    tag = new_tag();
    for (int b = 0; b < beats; b++) begin
      for (int e = 0; e < 8; e++)
        beat.data[6 * e +: 6] = b < BEATS ? gen_llr[(8 * b + e) % BLOCK][5:0] : random_test();
      beat.tag = b == 0 ? tag : random_test();
      beat.last = b == last_at;
      beat.first = b == 0;
      beat.gap = gap_percent > 0 && chance(gap_percent) ? random_range(1, gap_longest) : 0;
      input_queue.push_back(beat);
    end
    queued_first[tag]++;
    return tag;
  endfunction

  function automatic logic [7:0] send_block(int kind, int gap_percent = 0);
    make_llrs(kind);
    return enqueue(BEATS, BEATS - 1, gap_percent, 6);
  endfunction

  function automatic logic [7:0] send_random_block();
    return send_block(int'(random_test() % KINDS));
  endfunction

  // llr_last on beat j, below 63
  function automatic void send_early(int j, int gap_percent = 0);
    make_llrs(KIND_RANDOM);
    void'(enqueue(j + 1, j, gap_percent, 6));
  endfunction

  // beat 63 without llr_last, then extra beats up to one with llr_last
  function automatic void send_missing(int extra, int gap_percent = 0);
    make_llrs(KIND_RANDOM);
    void'(enqueue(BEATS + extra, BEATS + extra - 1, gap_percent, 6));
  endfunction

  function automatic void send_case(int number);
    logic [7:0] tag;
    for (int k = 0; k < BLOCK; k++)
      gen_llr[k] = from_code(case_llr_code[number * BLOCK + k][5:0]);
    tag = enqueue(BEATS, BEATS - 1, 0, 1);
    case_of_tag[tag] = number;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  task automatic wait_sent(int limit = 100000);
    int waited;
    waited = 0;
    while (input_queue.size() > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (input_queue.size() > 0)
      fail($sformatf("%0d beats still queued after %0d cycles", input_queue.size(), limit));
  endtask

  // every queued beat taken and every block out
  task automatic wait_quiet(int limit = 30000);
    int waited;
    waited = 0;
    while ((input_queue.size() > 0 || blocks_outstanding > 0 || frame_count != 0 || frame_skip || ext_valid === 1'b1)
           && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not drained after %0d cycles: %0d blocks in flight, %0d beats queued", limit, blocks_outstanding, input_queue.size()));
    wait_core(4);
  endtask

  task automatic wait_done(int count, int limit = 30000);
    int waited;
    waited = 0;
    while (done_count < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (done_count < count)
      fail($sformatf("only %0d of %0d blocks out after %0d cycles", done_count, count, limit));
  endtask

  function automatic real throughput(int first, int last);
    return real'((last - first) * BLOCK) / real'(done_cycle[last] - done_cycle[first]);
  endfunction

  task automatic set_ready_random(int percent, int burst);
    ready_percent = percent;
    ready_burst = burst;
    ready_run = 0;
    ready_mode = READY_RANDOM;
  endtask

  task automatic clear_counts();
    count_blocks_in = 0;
    count_blocks_out = 0;
    count_frame_errors = 0;
    count_input_stalls = 0;
    count_output_stalls = 0;
  endtask

  task automatic pulse_reset(bit core, bit apb, real low_ns);
    clear_of_edges();
    if (core)
      core_rst_n = 1'b0;
    if (apb)
      apb_rst_n = 1'b0;
    #(low_ns);
    clear_of_edges();
    if (core)
      core_rst_n = 1'b1;
    if (apb)
      apb_rst_n = 1'b1;
  endtask

  // tests

  task automatic test_sustained();
    int first_done;
    input_mode = INPUT_FULL;
    ready_mode = READY_HIGH;
    first_done = done_count;
    for (int n = 0; n < 64; n++)
      void'(send_random_block());
    wait_done(first_done + 48);
    $display("FIGURE positions_per_cycle %0.3f", throughput(first_done + 7, first_done + 47));
    if (throughput(first_done + 7, first_done + 47) < REQUIRED_THROUGHPUT)
      fail($sformatf("sustained throughput %0.3f positions per cycle, below %0.1f",
                     throughput(first_done + 7, first_done + 47), REQUIRED_THROUGHPUT));
    wait_quiet();
  endtask

  // power loads: the input offered at a fixed share of the cycles, output ready
  task automatic test_load(int rate, int blocks);
    int first_done;
    real window_start;
    input_mode = INPUT_RATE;
    input_rate = rate;
    input_tokens = 0;
    ready_mode = READY_HIGH;
    first_done = done_count;
    for (int n = 0; n < blocks; n++)
      void'(send_random_block());
    wait_done(first_done + 1);
    window_start = done_time[first_done];
    wait_sent();
    $display("FIGURE window_start_ns %0.3f", window_start);
    $display("FIGURE window_end_ns %0.3f", last_input_time);
    if (last_input_time - window_start < 1000.0)
      fail($sformatf("the steady window is only %0.1f ns long", last_input_time - window_start));
    wait_quiet();
  endtask

  task automatic test_idle();
    real idle_start;
    input_mode = INPUT_FULL;
    ready_mode = READY_HIGH;
    void'(send_random_block());
    void'(send_random_block());
    wait_quiet();
    wait_core(200);
    expect_read(STATUS_ADDRESS, 32'h00000001);
    wait_core(50);
    idle_start = $realtime;
    wait_core(4000);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    $display("FIGURE window_start_ns %0.3f", idle_start);
    $display("FIGURE window_end_ns %0.3f", $realtime);

    // the decoder wakes again
    void'(send_random_block());
    wait_quiet();
  endtask

  task automatic test_directed();
    for (int k = 0; k < CASE_LIMIT * BLOCK; k++) begin
      case_llr_code[k] = 8'hFF;
      case_ext_code[k] = 8'hFF;
    end
    $readmemh("tests/cases/directed_llr.hex", case_llr_code);
    $readmemh("tests/cases/directed_ext.hex", case_ext_code);
    case_count = 0;
    while (case_count < CASE_LIMIT && case_llr_code[case_count * BLOCK] !== 8'hFF && case_ext_code[case_count * BLOCK] !== 8'hFF)
      case_count++;
    if (case_count == 0)
      fail("no directed cases read from tests/cases");
    for (int k = 0; k < case_count * BLOCK; k++)
      if ($isunknown({case_llr_code[k], case_ext_code[k]}) || case_llr_code[k] > 8'h3F || case_ext_code[k] > 8'h3F)
        fail($sformatf("directed case file entry %0d is not a 6-bit code", k));
    $display("%0d directed cases", case_count);

    input_mode = INPUT_FULL;
    ready_mode = READY_HIGH;

    // each case alone, from an idle decoder
    for (int number = 0; number < case_count; number++) begin
      send_case(number);
      wait_quiet();
      wait_core(40);
    end

    // back to back, then with the output stalling
    for (int number = 0; number < case_count; number++)
      send_case(number);
    wait_quiet();
    set_ready_random(60, 3);
    for (int number = 0; number < case_count; number++)
      send_case(number);
    wait_quiet();
    ready_mode = READY_HIGH;
    if (longest_latency == 0)
      fail("no block was held to the latency limit");
  endtask

  task automatic test_stalls();
    int profile;
    input_mode = INPUT_FULL;
    for (int n = 0; n < 36; n++)
      void'(send_random_block());
    profile = 0;
    while (input_queue.size() > 0 || blocks_outstanding > 0) begin
      case (profile % 7)
        0: set_ready_random(50, 1);
        1: set_ready_random(80, 2);
        2: set_ready_random(30, 4);
        3: set_ready_random(95, 1);
        4: set_ready_random(60, 9);
        5: set_ready_random(90, 3);
        default: set_ready_random(40, 2);
      endcase
      profile++;
      wait_core(random_range(150, 450));
    end
    ready_mode = READY_HIGH;
    wait_quiet();
    check_counts(1'b1);
    backpressure();
  endtask

  // the output held until every block store is full, then released in three ways
  task automatic backpressure();
    int unsigned first_in;
    int first_checked;
    int first_done;
    int depth;
    int waited;
    int low_run;
    int blocks;
    logic [31:0] all_busy;
    all_busy = 32'(((1 << LANES) - 1) << 16) | 32'h3;
    blocks = 3 * LANES + EXTRA_BLOCKS;
    for (int way = 0; way < 3; way++) begin
      wait_quiet();
      input_mode = INPUT_FULL;
      ready_mode = READY_LOW;
      first_in = count_blocks_in;
      first_checked = blocks_checked;
      first_done = done_count;
      for (int n = 0; n < blocks; n++)
        void'(send_random_block());

      // fill until llr_ready stays low with a beat offered
      waited = 0;
      low_run = 0;
      while (low_run < FULL_WAIT && waited < FILL_LIMIT) begin
        @(posedge core_clk);
        #0.1;
        waited++;
        if (llr_valid === 1'b1 && llr_ready !== 1'b1)
          low_run++;
        else
          low_run = 0;
      end
      depth = int'(count_blocks_in - first_in);
      $display("backpressure %0d: %0d blocks taken before llr_ready stayed low, %0d cycles after the first offer",
               way, depth, waited - low_run);
      if (low_run < FULL_WAIT)
        fail($sformatf("with ext_ready low, llr_ready did not stay low for %0d cycles within %0d cycles", FULL_WAIT, FILL_LIMIT));
      if (frame_count != 0 || frame_skip)
        fail($sformatf("llr_ready stayed low within a block, after beat %0d of tag %0d", frame_count, frame_tag));

      // two block slots a lane, and the block in each lane's backward pass
      if (depth != 3 * LANES)
        fail($sformatf("%0d blocks taken with the output held, where %0d lanes take %0d", depth, LANES, 3 * LANES));
      expect_read(STATUS_ADDRESS, all_busy);
      check_counts(1'b1, 1'b0);

      // blocks complete while others wait and lanes are freed one at a time
      case (way)
        0: ready_mode = READY_HIGH;
        1: set_ready_random(30, 4);
        default: ready_mode = READY_INPUT;
      endcase
      wait_sent();
      if (way == 2)
        ready_mode = READY_HIGH;
      wait_quiet();
      ready_mode = READY_HIGH;

      // every block out exactly once
      if (count_blocks_in - first_in != blocks || blocks_checked - first_checked != blocks || done_count - first_done != blocks)
        fail($sformatf("backpressure %0d: %0d blocks offered, %0d taken, %0d out", way, blocks,
                       count_blocks_in - first_in, blocks_checked - first_checked));
      check_counts(1'b1);
    end
  endtask

  task automatic test_framing();
    logic [7:0] victim;
    input_mode = INPUT_FULL;
    ready_mode = READY_HIGH;
    void'(send_random_block());
    send_early(0);
    void'(send_random_block());
    send_early(31);
    send_early(62);
    void'(send_random_block());
    send_missing(1);
    void'(send_random_block());
    send_missing(64);
    void'(send_random_block());
    send_missing(100, 20);
    void'(send_random_block());
    void'(send_block(KIND_RANDOM, 30));
    void'(send_block(KIND_RUNS, 10));
    send_early(5, 30);
    void'(send_random_block());
    wait_quiet();
    if (count_frame_errors != 7)
      fail($sformatf("bench: %0d framing errors made, 7 planned", count_frame_errors));
    check_counts(1'b1);

    // the same with the input in random gaps and withdrawn offers
    input_mode = INPUT_RANDOM;
    input_percent = 60;
    input_withdraw = 1'b1;
    set_ready_random(70, 3);
    for (int n = 0; n < 4; n++) begin
      void'(send_random_block());
      send_early(random_range(0, 62));
      send_missing(random_range(1, 70));
    end
    void'(send_random_block());
    wait_quiet();
    ready_mode = READY_HIGH;
    input_mode = INPUT_FULL;
    check_counts(1'b1);

    // a core reset in mid-block, with the detector going on with that block
    for (int n = 0; n < 3; n++)
      void'(send_random_block());
    victim = send_random_block();
    void'(send_random_block());
    void'(send_random_block());
    wait (frame_count >= 30 && frame_tag == victim);
    pulse_reset(1'b1, 1'b0, RESET_NS);
    wait_quiet();
    if (count_frame_errors != 1)
      fail($sformatf("bench: the rest of the block after the reset made %0d framing errors, not 1", count_frame_errors));
    if (count_blocks_in != 2)
      fail($sformatf("bench: %0d blocks after the reset, 2 planned", count_blocks_in));
    if (blocks_dropped < 3)
      fail($sformatf("bench: %0d blocks were in flight at the core reset, 3 planned", blocks_dropped));
    expect_read(FRAME_ERRORS_ADDRESS, 1);
    expect_read(BLOCKS_IN_ADDRESS, 2);
    expect_read(BLOCKS_OUT_ADDRESS, 2);
  endtask

  task automatic test_drain();
    int first_done;
    int latency;
    logic [7:0] tag;
    input_mode = INPUT_FULL;
    ready_mode = READY_HIGH;

    // one block after idle
    wait_core(100);
    tag = send_random_block();
    wait_quiet();
    if (!sb_latency_check[tag])
      fail("bench: the single block was not held to the latency limit");
    $display("single block after idle: %0d cycles from first beat to last", longest_latency);

    // a stream that ends, whose last block may wait one period for its lane
    wait_core(100);
    for (int n = 0; n < 8; n++)
      tag = send_random_block();
    wait_quiet();
    latency = int'(sb_done_cycle[tag] - sb_first_cycle[tag]);
    $display("stream of 8: last block out %0d cycles after its first beat", latency);
    if (latency > LATENCY_LIMIT + PERIOD_STEPS)
      fail($sformatf("the last block of a stream left %0d cycles after its first beat", latency));

    // bursts after idle gaps longer than a clock gate takes to close
    for (int gap = 0; gap < 5; gap++) begin
      wait_core(gap == 0 ? 1 : gap == 1 ? 8 : gap == 2 ? 30 : gap == 3 ? 150 : 600);
      for (int n = 0; n < 10; n++)
        void'(send_random_block());
      wait_quiet();
    end
    for (int gap = 0; gap < 4; gap++) begin
      wait_core(gap * 7 + 2);
      void'(send_random_block());
      wait_quiet();
    end

    // throughput after the gaps, measured as in the sustained run
    first_done = done_count;
    for (int n = 0; n < 64; n++)
      void'(send_random_block());
    wait_done(first_done + 48);
    $display("throughput after the gaps: %0.3f positions per cycle", throughput(first_done + 7, first_done + 47));
    if (throughput(first_done + 7, first_done + 47) < REQUIRED_THROUGHPUT)
      fail($sformatf("throughput after idle gaps %0.3f positions per cycle, below %0.1f",
                     throughput(first_done + 7, first_done + 47), REQUIRED_THROUGHPUT));
    wait_quiet();
    lane_sweep();
  endtask

  // Each block completes one cycle later in lane 0's period than the one
  // before, so that one is assigned in the cycle that reads the last word of
  // the block ahead of it on that lane.
  task automatic lane_sweep();
    wait_core(100);
    void'(send_random_block());
    for (int n = 0; n < SWEEP_BLOCKS; n++) begin
      void'(send_random_block());
      input_queue[input_queue.size() - BEATS].gap = 16'(n == 0 ? SWEEP_GAP : PERIOD_STEPS + 1 - BEATS);
    end

    // every block on lane 0, the lowest lane that can start it
    for (int check = 0; check < 4; check++) begin
      wait_core(SWEEP_BLOCKS * (PERIOD_STEPS + 1) / 5);
      expect_read(STATUS_ADDRESS, 32'h00010003);
    end
    wait_quiet();
    check_counts(1'b1);
  endtask

  task automatic test_apb();
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int unsigned value;
    longint started;
    logic [7:0] tag;
    logic [11:0] unmapped[12];
    logic [11:0] read_only[7];
    unmapped = '{12'h00C, 12'h024, 12'h028, 12'h040, 12'h0FC, 12'h100, 12'h404, 12'h408, 12'h800, 12'hA10, 12'hFF8, 12'hFFC};
    read_only = '{ID_ADDRESS, STATUS_ADDRESS, BLOCKS_IN_ADDRESS, BLOCKS_OUT_ADDRESS, FRAME_ERRORS_ADDRESS,
                  INPUT_STALLS_ADDRESS, OUTPUT_STALLS_ADDRESS};
    input_mode = INPUT_FULL;
    ready_mode = READY_HIGH;

    // reset values, and address bits 1 and 0 ignored
    expect_read(ID_ADDRESS, ID_VALUE);
    expect_read(CTRL_ADDRESS, 32'h1);
    expect_read(STATUS_ADDRESS, 32'h1);
    for (int which = 0; which < 5; which++)
      expect_read(count_address(which), 32'h0);
    expect_read(12'h001, ID_VALUE);
    expect_read(12'h002, ID_VALUE);
    expect_read(12'h003, ID_VALUE);
    expect_read(12'h007, 32'h1);

    // traffic so that every counter moves
    set_ready_random(40, 4);
    for (int n = 0; n < 4; n++)
      void'(send_random_block());
    send_early(10);
    send_missing(3);
    wait_core(200);
    expect_write(CTRL_ADDRESS, 32'h0, 1'b0);
    void'(send_random_block());
    wait_core(300);
    expect_write(CTRL_ADDRESS, 32'h1, 1'b0);
    wait_quiet();
    ready_mode = READY_HIGH;
    for (int which = 0; which < 5; which++)
      if (bench_count(which) == 0)
        fail($sformatf("bench: %s did not move", count_name(which)));
    check_counts(1'b1);

    // writes to read-only registers
    for (int n = 0; n < 7; n++) begin
      expect_write(read_only[n], 32'hFFFFFFFF, 1'b0);
      expect_write(read_only[n], 32'h0, 1'b0);
    end
    expect_read(ID_ADDRESS, ID_VALUE);
    expect_read(STATUS_ADDRESS, 32'h1);
    check_counts(1'b1);

    // unmapped addresses
    for (int n = 0; n < 12; n++) begin
      expect_error_read(unmapped[n]);
      expect_write(unmapped[n], n % 2 == 0 ? 32'h00000002 : 32'h0, 1'b1);
    end
    expect_read(CTRL_ADDRESS, 32'h1);
    check_counts(1'b1);

    // CLEAR, and bits that read as 0
    expect_write(CTRL_ADDRESS, 32'hFFFFFFFF, 1'b0);
    clear_counts();
    expect_read(CTRL_ADDRESS, 32'h1);
    for (int which = 0; which < 5; which++)
      expect_read(count_address(which), 32'h0);
    expect_write(CTRL_ADDRESS, 32'hFFFFFFFC, 1'b0);
    expect_read(CTRL_ADDRESS, 32'h0);
    wait_core(8);
    expect_read(STATUS_ADDRESS, 32'h0);

    // no block starts while disabled, and the stalls are counted
    tag = send_random_block();
    wait_core(300);
    if (sb_active[tag])
      fail("a block was taken while ENABLE was 0");
    check_count(INPUT_STALLS_COUNT, 1'b0);

    // a clear and counting in the same stretch
    started = core_cycle;
    expect_write(CTRL_ADDRESS, 32'h2, 1'b0);
    apb_access(1'b0, INPUT_STALLS_ADDRESS, 32'h0, rdata, slverr, aborted);
    if (slverr || aborted || rdata > core_cycle - started)
      fail($sformatf("INPUT_STALLS reads %0d after CLEAR, more than the %0d cycles since", rdata, core_cycle - started));
    expect_write(CTRL_ADDRESS, 32'h1, 1'b0);
    wait_quiet();
    expect_write(CTRL_ADDRESS, 32'h3, 1'b0);
    clear_counts();

    // disable in mid-block, so that block is taken whole and the next is not started
    make_llrs(KIND_RUNS);
    void'(enqueue(BEATS, BEATS - 1, 0, 1));
    input_queue[input_queue.size() - 40].gap = 500;
    tag = send_random_block();
    wait (frame_count >= 24);
    expect_write(CTRL_ADDRESS, 32'h0, 1'b0);
    expect_read(STATUS_ADDRESS, 32'h1, 32'h1);
    expect_read(CTRL_ADDRESS, 32'h0);
    wait (frame_count == 0);
    wait_core(400);
    if (sb_active[tag])
      fail("the block after a disable in mid-block was taken");
    expect_read(STATUS_ADDRESS, 32'h0, 32'h1);
    wait (blocks_outstanding == 0);
    expect_write(CTRL_ADDRESS, 32'h1, 1'b0);
    wait_quiet();

    // STATUS while one block runs on lane 0 alone
    wait_core(100);
    void'(send_random_block());
    wait_core(300);
    expect_read(STATUS_ADDRESS, 32'h00010003);
    wait_quiet();
    wait_core(100);
    expect_read(STATUS_ADDRESS, 32'h00000001);
    check_counts(1'b1);

    // STATUS while only the output holds a block's last beats
    status_with_output_held();

    // transfers with no idle cycle between them
    back_to_back();

    // transfers while the core is in reset
    set_ready_random(70, 2);
    for (int n = 0; n < 3; n++)
      void'(send_random_block());
    wait_core(700);
    clear_of_edges();
    core_rst_n = 1'b0;
    wait (bridge_sees_core_reset);
    apb_access(1'b1, CTRL_ADDRESS, 32'h0, rdata, slverr, aborted);
    if (!slverr)
      fail("a write to CTRL during a core reset ended without apb_slverr");
    apb_access(1'b0, ID_ADDRESS, 32'h0, rdata, slverr, aborted);
    if (!slverr)
      fail("a read of ID during a core reset ended without apb_slverr");
    apb_access(1'b1, 12'h00C, 32'h0, rdata, slverr, aborted);
    if (!slverr)
      fail("a write to an unmapped address during a core reset ended without apb_slverr");
    apb_access(1'b0, BLOCKS_OUT_ADDRESS, 32'h0, rdata, slverr, aborted);
    if (!slverr)
      fail("a read of BLOCKS_OUT during a core reset ended without apb_slverr");
    #(RESET_NS);
    clear_of_edges();
    core_rst_n = 1'b1;
    wait (!bridge_sees_core_reset);
    expect_read(CTRL_ADDRESS, 32'h1);
    for (int which = 0; which < 5; which++)
      expect_read(count_address(which), 32'h0);
    ready_mode = READY_HIGH;
    void'(send_random_block());
    wait_quiet();
    check_counts(1'b0);
  endtask

  // a block's beats from hold_index down wait at the output while its lane finishes
  task automatic status_with_output_held();
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int waited;
    logic [7:0] tag;
    for (int index = 4; index >= 0; index--) begin
      wait_quiet();
      hold_index = index;
      ready_value = 1'b1;
      ready_mode = READY_HOLD;
      tag = send_random_block();
      waited = 0;
      while (ready_value && waited < 2 * LATENCY_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      if (ready_value)
        fail($sformatf("beat %0d of tag %0d did not move within %0d cycles", index + 1, tag, 2 * LATENCY_LIMIT));
      wait_core(HOLD_WAIT);
      if (ext_valid !== 1'b1 || ext_tag !== tag || ext_index !== 6'(index))
        fail($sformatf("with ext_ready low after beat %0d of tag %0d, ext_valid %b, tag %0d and index %0d are offered",
                       index + 1, tag, ext_valid, ext_tag, ext_index));
      apb_access(1'b0, STATUS_ADDRESS, 32'h0, rdata, slverr, aborted);
      if (slverr || aborted || rdata[1:0] !== 2'b11)
        fail($sformatf("STATUS reads %h with apb_slverr %b while beats %0d to 0 of tag %0d wait at the output",
                       rdata, slverr, index, tag));
      $display("STATUS %h while beats %0d to 0 of tag %0d wait at the output", rdata, index, tag);

      ready_mode = READY_HIGH;
      wait_quiet();
      wait_core(COUNT_SLACK);
      expect_read(STATUS_ADDRESS, 32'h00000001);
    end
    check_counts(1'b1);
  endtask

  task automatic back_to_back();
    // with the core idle, so every value is known
    add_read(ID_ADDRESS, ID_VALUE);
    add_write(CTRL_ADDRESS, 32'h0, 1'b0);
    add_read(CTRL_ADDRESS, 32'h0);
    add_count_read(BLOCKS_IN_COUNT, 1'b1);
    add_write(12'h00C, 32'h1, 1'b1);
    add_read(ID_ADDRESS, ID_VALUE);
    add_read(STATUS_ADDRESS, 32'h0);
    add_write(STATUS_ADDRESS, 32'hFFFFFFFF, 1'b0);
    add_error_read(12'h024);
    add_read(CTRL_ADDRESS, 32'h0);
    add_write(CTRL_ADDRESS, 32'h3, 1'b0);
    add_read(CTRL_ADDRESS, 32'h1);
    add_read(BLOCKS_IN_ADDRESS, 32'h0);
    add_read(OUTPUT_STALLS_ADDRESS, 32'h0);
    add_write(ID_ADDRESS, 32'h0, 1'b0);
    add_read(12'h003, ID_VALUE);
    add_read(STATUS_ADDRESS, 32'h1);
    add_write(12'hFFC, 32'h0, 1'b1);
    add_error_read(12'h800);
    add_read(BLOCKS_OUT_ADDRESS, 32'h0);
    apb_burst();
    clear_counts();
    check_counts(1'b1);

    // with blocks flowing and the output stalling
    set_ready_random(70, 2);
    for (int n = 0; n < 8; n++)
      void'(send_random_block());
    wait_core(300);
    add_count_read(BLOCKS_IN_COUNT, 1'b0);
    add_read(ID_ADDRESS, ID_VALUE);
    add_write(CTRL_ADDRESS, 32'h1, 1'b0);
    add_read(CTRL_ADDRESS, 32'h1);
    add_read(STATUS_ADDRESS, 32'h1, 32'h1);
    add_error_read(12'h040);
    add_write(12'h404, 32'h2, 1'b1);
    add_count_read(BLOCKS_OUT_COUNT, 1'b0);
    add_write(CTRL_ADDRESS, 32'h0, 1'b0);
    add_read(CTRL_ADDRESS, 32'h0);
    add_count_read(FRAME_ERRORS_COUNT, 1'b0);
    add_write(CTRL_ADDRESS, 32'h1, 1'b0);
    add_read(CTRL_ADDRESS, 32'h1);
    add_count_read(INPUT_STALLS_COUNT, 1'b0);
    add_count_read(OUTPUT_STALLS_COUNT, 1'b0);
    add_write(BLOCKS_IN_ADDRESS, 32'hFFFFFFFF, 1'b0);
    add_count_read(BLOCKS_IN_COUNT, 1'b0);
    add_read(ID_ADDRESS, ID_VALUE);
    add_error_read(12'h00C);
    add_count_read(OUTPUT_STALLS_COUNT, 1'b0);
    apb_burst();
    ready_mode = READY_HIGH;
    wait_quiet();
    check_counts(1'b1);
  endtask

  // one core reset during an APB transfer, with traffic running
  task automatic core_reset_in_transfer(int cycle, int phase, bit flush);
    logic [31:0] rdata;
    logic [31:0] first_rdata;
    bit slverr;
    bit first_slverr;
    bit aborted;
    bit late_write;
    real fall;
    fork
      background_access(1'b0, BLOCKS_IN_ADDRESS, 32'h0);
    join_none
    wait (master_state != MASTER_IDLE);
    wait_apb(cycle);
    #(fraction(phase) * APB_PERIOD);
    clear_of_edges();
    fall = $realtime;
    core_rst_n = 1'b0;
    late_write = 1'b0;
    fork
      begin
        #(RESET_NS);
        clear_of_edges();
        core_rst_n = 1'b1;

        // an APB transfer in the first cycle after the bridge sees the release
        @(posedge apb_clk);
        #0.1;
        if (apb_lock)
          $display("  note: the first APB access after the core reset at %0.3f ns waits for an earlier transfer", fall);
        apb_access(1'b0, CTRL_ADDRESS, 32'h0, first_rdata, first_slverr, aborted);
      end
      begin
        wait (core_in_reset);
        if (flush)
          flush_request = 1'b1;
        wait (bridge_sees_core_reset);
        @(posedge apb_clk);
        apb_access(1'b1, CTRL_ADDRESS, 32'h0, rdata, slverr, aborted);
        if (!slverr && !aborted) begin
          late_write = 1'b1;
          $display("  note: a write issued during the core reset at %0.3f ns ended without apb_slverr after the release", fall);
        end
      end
    join
    wait (background_done);
    if (first_slverr || first_rdata !== (late_write ? 32'h0 : 32'h1))
      fail($sformatf("the first read of CTRL after the core reset at %0.3f ns gave %h, apb_slverr %b", fall, first_rdata, first_slverr));
    if (late_write)
      expect_write(CTRL_ADDRESS, 32'h1, 1'b0);
  endtask

  // one APB reset during an APB transfer, with traffic running
  task automatic apb_reset_in_transfer(int cycle, int phase, bit during, bit write);
    real fall;
    fork
      background_access(write, write ? CTRL_ADDRESS : ID_ADDRESS, 32'h1);
    join_none
    wait (master_state != MASTER_IDLE);
    wait_apb(cycle);
    #(fraction(phase) * APB_PERIOD);
    clear_of_edges();
    fall = $realtime;
    apb_rst_n = 1'b0;
    fork
      begin
        #(RESET_NS);
        clear_of_edges();
        apb_rst_n = 1'b1;
      end
      begin
        wait (background_done);
        if (!background_aborted && !background_slverr && !write && background_rdata !== ID_VALUE)
          fail($sformatf("read of ID before the APB reset at %0.3f ns gave %h", fall, background_rdata));

        // started during the reset, it goes ahead once the reset ends
        if (during) begin
          wait (apb_in_reset);
          @(posedge apb_clk);
          expect_read(ID_ADDRESS, ID_VALUE);
        end
      end
    join
    if (!during) begin
      @(posedge apb_clk);
      #0.1;
      expect_read(ID_ADDRESS, ID_VALUE);
    end
    expect_read(CTRL_ADDRESS, 32'h1);
  endtask

  task automatic feed();
    while (feeding) begin
      if (input_queue.size() < 3 * BEATS)
        void'(send_random_block());
      @(posedge core_clk);
    end
  endtask

  task automatic test_resets();
    real fall;
    int dropped;
    input_mode = INPUT_FULL;
    set_ready_random(85, 3);

    // APB resets alone in each cycle of a transfer, with decoding going on
    feeding = 1'b1;
    fork
      feed();
    join_none
    wait_core(1300);
    for (int cycle = 0; cycle <= 12; cycle++) begin
      apb_reset_in_transfer(cycle, cycle + 3, cycle % 2 == 0, cycle % 3 == 1);
      wait_core(random_range(50, 200));
    end
    feeding = 1'b0;
    wait_quiet();
    if (blocks_dropped != 0)
      fail("bench: blocks dropped without a core reset");
    check_counts(1'b1);

    // core resets alone, in each cycle of a transfer
    feeding = 1'b1;
    fork
      feed();
    join_none
    wait_core(1300);
    for (int cycle = 0; cycle <= 12; cycle++) begin
      dropped = blocks_dropped;
      core_reset_in_transfer(cycle, cycle, cycle % 2 == 1);
      $display("core reset in APB cycle %0d: %0d blocks dropped", cycle, blocks_dropped - dropped);
      wait_core(cycle % 3 == 0 ? 1400 : random_range(150, 400));
    end

    // both resets at once, at several points of the core clock
    for (int n = 0; n < 3; n++) begin
      wait_core(n == 2 ? 1400 : 300);
      @(posedge core_clk);
      #(fraction(2 * n + 1) * core_period);
      clear_of_edges();
      fall = $realtime;
      pulse_reset(1'b1, 1'b1, RESET_NS);
      @(posedge apb_clk);
      #0.1;
      expect_read(ID_ADDRESS, ID_VALUE);
      expect_read(CTRL_ADDRESS, 32'h1);
    end

    // decoding after the last reset, and the counters since it
    wait_core(1400);
    feeding = 1'b0;
    ready_mode = READY_HIGH;
    wait_quiet();
    if (blocks_dropped == 0)
      fail("bench: no block was in flight at any core reset");
    check_counts(1'b0);
    test_mode_resets();
  endtask

  // reset pins between edges, where the ports may follow them in test mode
  task automatic drive_pins(logic core_pin, logic apb_pin);
    clear_of_edges();
    last_pin_change = $realtime;
    core_rst_n = core_pin;
    apb_rst_n = apb_pin;
  endtask

  // the ports behind a reset pin, just after it falls in test mode
  task automatic expect_ports_low(bit core, bit apb, string which);
    #0.01;
    if (core && (llr_ready !== 1'b0 || ext_valid !== 1'b0))
      fail($sformatf("in test mode llr_ready is %b and ext_valid %b just after %s fell", llr_ready, ext_valid, which));
    if (apb && apb_ready !== 1'b0)
      fail($sformatf("in test mode apb_ready is %b just after %s fell", apb_ready, which));
  endtask

  // In test mode the reset pins drive the resets directly. The pins have
  // been high for many cycles whenever test_mode changes, so that no reset
  // starts or ends with the change itself.
  task automatic test_mode_resets();
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    real fall;
    int dropped;
    input_mode = INPUT_FULL;
    ready_mode = READY_LOW;
    void'(send_random_block());
    wait_sent();
    while (ext_valid !== 1'b1 || llr_ready !== 1'b1)
      @(posedge core_clk);
    wait_core(4);
    clear_of_edges();
    test_mode = 1'b1;

    // core pin alone, in the last cycle of a read
    fork
      background_access(1'b0, BLOCKS_IN_ADDRESS, 32'h0);
    join_none
    wait (apb_ready === 1'b1);
    fall = $realtime;
    drive_pins(1'b0, 1'b1);
    expect_ports_low(1'b1, 1'b0, "core_rst_n");
    wait (background_done);
    if (!background_slverr || background_aborted)
      fail("in test mode a read in its last cycle at the core reset ended without apb_slverr");

    // transfers in the reset end with apb_slverr and have no effect
    apb_access(1'b1, CTRL_ADDRESS, 32'h0, rdata, slverr, aborted);
    if (!slverr || aborted)
      fail("in test mode a write to CTRL during a core reset ended without apb_slverr");
    apb_access(1'b0, ID_ADDRESS, 32'h0, rdata, slverr, aborted);
    if (!slverr || aborted)
      fail("in test mode a read of ID during a core reset ended without apb_slverr");

    // a block offered through the release, and a read in the first cycle after it
    set_ready_random(70, 3);
    void'(send_random_block());
    if ($realtime < fall + RESET_NS)
      #(fall + RESET_NS - $realtime);
    drive_pins(1'b1, 1'b1);
    @(posedge apb_clk);
    #0.1;
    expect_read(CTRL_ADDRESS, 32'h1);

    // APB pin alone in the last cycle of a read, while that block decodes
    dropped = blocks_dropped;
    fork
      background_access(1'b0, ID_ADDRESS, 32'h0);
    join_none
    wait (apb_ready === 1'b1);
    drive_pins(1'b1, 1'b0);
    expect_ports_low(1'b0, 1'b1, "apb_rst_n");
    wait (background_done);

    // started during the reset, it goes ahead once the pin rises
    fork
      begin
        #(RESET_NS);
        drive_pins(1'b1, 1'b1);
      end
      begin
        wait (apb_in_reset);
        @(posedge apb_clk);
        expect_read(ID_ADDRESS, ID_VALUE);
      end
    join
    wait_quiet();
    if (blocks_dropped != dropped || count_blocks_in != 1)
      fail($sformatf("%0d blocks decoded after the test-mode core reset, %0d dropped by the APB reset, where 1 and 0 were due",
                     count_blocks_in, blocks_dropped - dropped));
    check_counts(1'b1);

    // both pins together, then back to functional mode and a reset there
    if (llr_ready !== 1'b1)
      fail("llr_ready is low with the decoder idle");
    drive_pins(1'b0, 1'b0);
    expect_ports_low(1'b1, 1'b1, "both reset pins");
    #(RESET_NS);
    drive_pins(1'b1, 1'b1);
    @(posedge apb_clk);
    #0.1;
    expect_read(ID_ADDRESS, ID_VALUE);
    wait_apb(4);
    clear_of_edges();
    test_mode = 1'b0;
    pulse_reset(1'b1, 1'b1, RESET_NS);
    wait (!core_in_reset && !apb_in_reset && !bridge_sees_core_reset);
    @(posedge apb_clk);
    expect_read(CTRL_ADDRESS, 32'h1);
    ready_mode = READY_HIGH;
    void'(send_random_block());
    wait_quiet();
    check_counts(1'b1);
  endtask

  task automatic toggle_enable(int delay, int length);
    wait_core(delay);
    expect_write(CTRL_ADDRESS, 32'h0, 1'b0);
    wait_core(length);
    expect_write(CTRL_ADDRESS, 32'h1, 1'b0);
  endtask

  task automatic test_random();
    int kind;
    input_withdraw = 1'b1;
    for (int segment = 0; segment < 10; segment++) begin
      case (random_test() % 3)
        0: input_mode = INPUT_FULL;
        1: begin
          input_mode = INPUT_RATE;
          input_rate = random_range(300, 790);
        end
        default: begin
          input_mode = INPUT_RANDOM;
          input_percent = random_range(30, 95);
        end
      endcase
      if (chance(30))
        ready_mode = READY_HIGH;
      else
        set_ready_random(random_range(20, 95), random_range(1, 8));
      for (int n = 0; n < 10; n++) begin
        kind = random_range(0, 99);
        if (kind < 6)
          send_early(random_range(0, 62), chance(30) ? 10 : 0);
        else if (kind < 12)
          send_missing(random_range(1, 90), chance(30) ? 10 : 0);
        else
          void'(send_block(int'(random_test() % KINDS), chance(30) ? random_range(2, 20) : 0));
      end
      if (chance(60))
        toggle_enable(random_range(0, 400), random_range(20, 500));
      if (chance(50))
        check_counts(1'b1, 1'b0);
      wait_sent();
      if (segment % 4 == 3) begin
        wait_quiet();
        check_counts(1'b1);
      end
    end
    ready_mode = READY_HIGH;
    wait_quiet();
    check_counts(1'b1);
  endtask

  // run

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, WATCHDOG_NS));
    $finish;
  end

  initial begin : main
    failures = 0;
    test_name = "directed";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    core_period = 1.111;
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    test_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    input_state = 32'h6C078965 ^ (seed * 32'h85EBCA6B);
    ready_state = 32'h1B873593 ^ (seed * 32'hC2B2AE35);
    apb_state = 32'h27D4EB2F ^ (seed * 32'h165667B1);

    core_clk = 1'b0;
    apb_clk = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    last_core_rise = 0.0;
    last_apb_rise = 0.0;
    last_pin_change = -1.0;

    llr_valid = 1'b0;
    llr_data = 48'h0;
    llr_tag = 8'h0;
    llr_last = 1'b0;
    ext_ready = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'h0;
    apb_wdata = 32'h0;

    input_queue.delete();
    for (int tag = 0; tag < 256; tag++) begin
      queued_first[tag] = 0;
      sb_active[tag] = 1'b0;
      sb_next[tag] = 0;
      sb_first_cycle[tag] = 0;
      sb_done_cycle[tag] = 0;
      sb_latency_check[tag] = 1'b0;
      case_of_tag[tag] = -1;
    end
    input_mode = INPUT_FULL;
    input_rate = 800;
    input_tokens = 0;
    input_percent = 100;
    input_withdraw = 1'b0;
    offered = 1'b0;
    gap_waited = 0;
    flush_request = 1'b0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_burst = 1;
    ready_run = 0;
    ready_value = 1'b1;
    hold_index = 0;

    core_cycle = 0;
    core_sync_first = 1'b1;
    core_sync_second = 1'b1;
    core_in_reset = 1'b0;
    core_judging = 1'b0;
    core_resets = 0;
    frame_count = 0;
    frame_skip = 1'b0;
    frame_tag = 8'h0;
    frame_first_cycle = 0;
    frame_idle_start = 1'b0;
    blocks_outstanding = 0;
    blocks_checked = 0;
    blocks_dropped = 0;
    frames_discarded = 0;
    beats_checked = 0;
    done_count = 0;
    longest_latency = 0;
    last_output_cycle = 0;
    last_ready_low_cycle = 0;
    last_progress_cycle = 0;
    last_input_time = 0.0;
    hold_pending = 1'b0;
    held_beat = '0;
    enable_known_zero = 1'b0;
    clear_counts();

    apb_sync_first = 1'b1;
    apb_sync_second = 1'b1;
    apb_in_reset = 1'b0;
    apb_judging = 1'b0;
    bridge_sync_first = 1'b1;
    bridge_sync_second = 1'b1;
    bridge_sees_core_reset = 1'b0;
    apb_quiet_edges = 0;
    master_state = MASTER_IDLE;
    apb_lock = 1'b0;
    apb_request = 1'b0;
    request_write = 1'b0;
    request_address = 12'h0;
    request_wdata = 32'h0;
    response_valid = 1'b0;
    response_rdata = 32'h0;
    response_slverr = 1'b0;
    response_aborted = 1'b0;
    response_cycles = 0;
    access_edges = 0;
    transfer_clean_start = 1'b0;
    transfer_saw_core_reset = 1'b0;
    transfer_length_check = 1'b0;
    apb_transfers = 0;
    burst_size = 0;
    burst_running = 1'b0;
    burst_issued = 0;
    burst_ended = 0;
    burst_gaps = 0;
    background_rdata = 32'h0;
    background_slverr = 1'b0;
    background_aborted = 1'b0;
    background_done = 1'b1;
    case_count = 0;
    next_tag = 0;
    feeding = 1'b0;
    wiggle = 1'b0;
    longest_input_stall = 0;
    input_stall_run = 0;

    $display("test %s, seed %0d, core clock %0.3f ns, APB clock %0.1f ns", test_name, seed, core_period, APB_PERIOD);
    fork
      run_core_clock();
      run_apb_clock();
    join_none

    // both resets from the start, released together
    #50.0;
    clear_of_edges();
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait (!core_in_reset && core_judging && !apb_in_reset && apb_judging && !bridge_sees_core_reset);
    wait_core(8);

    wiggle = test_name == "stalls" || test_name == "framing" || test_name == "apb" || test_name == "random";
    case (test_name)
      "sustained": test_sustained();
      "workload": test_load(711, 56);
      "onepass": test_load(360, 32);
      "idle": test_idle();
      "directed": test_directed();
      "stalls": test_stalls();
      "framing": test_framing();
      "drain": test_drain();
      "apb": test_apb();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    if (input_queue.size() != 0 || blocks_outstanding != 0)
      fail("blocks left in flight at the end");
    $display("%0d blocks decoded and checked (%0d beats), %0d dropped by core resets, %0d discarded by framing, %0d APB transfers",
             blocks_checked, beats_checked, blocks_dropped, frames_discarded, apb_transfers);
    if (longest_latency > 0)
      $display("longest latency from an idle decoder: %0d cycles", longest_latency);
    $display("longest stretch of llr_ready low within a block: %0d cycles", longest_input_stall);
    if (longest_input_stall > 0)
      fail($sformatf("llr_ready went low for %0d cycles within a block", longest_input_stall));
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
    $finish;
  end

endmodule
