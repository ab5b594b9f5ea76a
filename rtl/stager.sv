module stager #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  llr_valid,
  output logic                  llr_ready,
  input  logic [47:0]           llr_data,
  input  logic [7:0]            llr_tag,
  input  logic                  llr_last,

  input  logic                  enable,
  output logic                  enabled,
  output logic                  block_in,
  output logic                  frame_error,
  output logic                  input_stall,
  output logic                  busy,

  output logic [LANES-1:0]      lane_assign,
  output logic [LANES-1:0][7:0] lane_tag,
  output logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0][5:0] lane_llr,
  input  logic [LANES-1:0]      lane_credit,
  input  logic [LANES-1:0]      lane_started
);

  localparam int SLOTS = 2 * LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int WORDS = 13;
  localparam int HALF = 20;
  localparam int ENTRIES = 3 * HALF;
  localparam int CREDITS = 16;

  // input port
  logic                      ready;
  logic                      boundary;
  logic                      enable_request;
  logic [SLOTS-1:0]          free_slots;
  logic [SLOTS-1:0]          freed_slots;
  logic [SLOTS-1:0]          lowest_free;
  logic [SLOT_BITS-1:0]      lowest_free_index;
  logic [SLOTS-1:0]          free_next;
  logic                      two_free;
  logic                      slot_after_take;
  logic                      take;
  logic                      take_first;
  logic                      boundary_next;
  logic                      enabled_next;

  // beat register and framing
  logic                      beat_valid;
  logic [47:0]               beat_data;
  logic                      beat_last;
  logic                      beat_first;
  logic [SLOT_BITS-1:0]      beat_slot;
  logic                      beat_clk;
  logic [47:0]               beat_clamped;
  logic [5:0]                beat_count;
  logic [2:0]                element;
  logic [7:0]                write_addr;
  logic [SLOT_BITS-1:0]      current_slot;
  logic                      hunting;
  logic [5:0]                beat_index;
  logic [2:0]                beat_element;
  logic [7:0]                beat_addr;
  logic [SLOT_BITS-1:0]      block_slot;
  logic                      live;
  logic                      early_end;
  logic                      missing_end;
  logic                      good_end;
  logic                      write_now;
  logic [5*48-1:0]           assembly;
  logic [7:0]                block_tag;

  // dispatch
  logic [LANES-1:0][SLOT_BITS+7:0] queue;
  logic [LANES:0]            queue_filled;
  logic [LANES+1:0]          queue_mark;
  logic                      queue_clk;
  logic [SLOT_BITS-1:0]      head_slot;
  logic [7:0]                head_tag;
  logic [7:0]                head_base;
  logic [LANES-1:0]          pending;
  logic [LANES-1:0]          started;
  logic [LANES-1:0]          available;
  logic [LANES-1:0]          target;
  logic                      dispatch;

  // port of the stager memory
  logic [LANES-1:0]          read_request;
  logic [LANES-1:0]          read_grant;
  logic [LANES-1:0]          after_last;
  logic [LANES-1:0]          requests_after;
  logic [LANE_BITS-1:0]      grant_index;
  logic [7:0]                grant_addr;
  logic                      grant_swap;
  logic                      granted;
  logic [LANES-1:0][7:0]     lane_addr;
  logic [LANES-1:0][1:0]     lane_phase;
  logic [LANES-1:0][SLOTS-1:0] lane_freed;
  logic [LANES-1:0]          lane_busy;
  logic                      sram_ce;
  logic                      sram_we;
  logic [7:0]                sram_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]              sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                      read_issued;
  logic                      read_done;
  logic [LANE_BITS-1:0]      issued_lane;
  logic [LANE_BITS-1:0]      done_lane;
  logic                      issued_swap;
  logic                      swap;
  logic                      capture_valid;
  logic [LANE_BITS-1:0]      capture_lane;
  logic [1:0][HALF*6-1:0]    capture;
  logic                      capture_clk;

  assign llr_ready = ready && !rst;
  assign take = llr_valid && llr_ready;
  assign take_first = take && boundary;

  // a block takes the lowest free slot with its first beat
  assign lowest_free = free_slots & (~free_slots + SLOTS'(1));

  always_comb begin
    lowest_free_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (lowest_free[s]) begin
        lowest_free_index = SLOT_BITS'(s);
      end
    end
  end

  always_comb begin
    freed_slots = '0;
    if (early_end || missing_end) begin
      freed_slots[block_slot] = 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      freed_slots = freed_slots | lane_freed[l];
    end
  end

  assign free_next = (free_slots & ~(take_first ? lowest_free : '0)) | freed_slots;
  assign boundary_next = take ? llr_last : boundary;
  assign enabled_next = boundary_next ? enable_request : enabled;

  // |free_next, with take_first applied last so that llr_valid reaches ready
  // through a few gates rather than through the lowest-slot search
  assign two_free = |(free_slots & (free_slots - SLOTS'(1)));
  assign slot_after_take = |freed_slots || (take_first ? two_free : |free_slots);

  // llr_ready drops at a boundary while no slot is free or the enable in force is 0
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      boundary <= 1'b1;
      enable_request <= 1'b1;
      enabled <= 1'b0;
      free_slots <= '1;
      input_stall <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready <= !boundary_next || (enabled_next && slot_after_take);
      boundary <= boundary_next;
      enable_request <= enable;
      enabled <= enabled_next;
      free_slots <= free_next;
      input_stall <= llr_valid && !llr_ready;
      beat_valid <= take;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= llr_data;
    beat_last <= llr_last;
    beat_first <= boundary;
    beat_slot <= lowest_free_index;
  end

  // -32 is taken as -31
  for (genvar e = 0; e < 8; e++) begin : g_clamp
    assign beat_clamped[6*e +: 6] = beat_data[6*e +: 6] == 6'b100000 ? 6'b100001 : beat_data[6*e +: 6];
  end

  // framing on llr_last
  assign beat_index = beat_first ? '0 : beat_count;
  assign beat_element = beat_first ? '0 : element;
  assign beat_addr = beat_first ? 8'(beat_slot) * 8'(WORDS) : write_addr;
  assign block_slot = beat_first ? beat_slot : current_slot;
  assign live = beat_valid && !hunting;
  assign early_end = live && beat_last && beat_index != 6'd63;
  assign missing_end = live && !beat_last && beat_index == 6'd63;
  assign good_end = live && beat_last && beat_index == 6'd63;
  assign write_now = (live && !beat_last && beat_element == 3'd4) || good_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      hunting <= 1'b0;
      beat_count <= '0;
      element <= '0;
      write_addr <= '0;
      current_slot <= '0;
      block_in <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (missing_end) begin
        hunting <= 1'b1;
      end else if (beat_valid && beat_last) begin
        hunting <= 1'b0;
      end
      if (live) begin
        beat_count <= beat_index + 6'd1;
        element <= beat_element == 3'd4 ? 3'd0 : beat_element + 3'd1;
        write_addr <= beat_element == 3'd4 ? beat_addr + 8'd1 : beat_addr;
        current_slot <= block_slot;
      end
      block_in <= good_end;
      frame_error <= early_end || missing_end;
    end
  end

  // word assembly; five beats make one 240-bit word
  for (genvar e = 0; e < 5; e++) begin : g_assembly
    logic        element_clk;
    logic [47:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (live && beat_element == 3'(e)),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (element_clk)
    );

    always_ff @(posedge element_clk) begin
      value <= beat_clamped;
    end

    assign assembly[48*e +: 48] = value;
  end

  // tag of the block being taken in
  always_ff @(posedge beat_clk) begin
    if (boundary) begin
      block_tag <= llr_tag;
    end
  end

  // Complete blocks wait in order of completion, the oldest in entry 0. While
  // a block waits every lane holds a pending block in a slot of its own, so no
  // more than SLOTS - LANES blocks wait and LANES entries suffice.
  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (good_end || dispatch),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  assign queue_mark = {queue_filled, 1'b1};

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (good_end && (dispatch ? queue_mark[i + 1] && !queue_mark[i + 2] : queue_mark[i] && !queue_mark[i + 1])) begin
        queue[i] <= {block_tag, block_slot};
      end else if (dispatch && i < LANES - 1) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  assign {head_tag, head_slot} = queue[0];
  assign head_base = 8'(head_slot) * 8'(WORDS);
  assign available = ~pending | started;
  assign dispatch = queue_filled[0] && available != '0;
  assign target = available & (~available + LANES'(1));

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_filled <= '0;
      pending <= '0;
      started <= '0;
      lane_assign <= '0;
    end else begin
      if (good_end && !dispatch) begin
        queue_filled <= {queue_filled[LANES-1:0], 1'b1};
      end else if (dispatch && !good_end) begin
        queue_filled <= {1'b0, queue_filled[LANES:1]};
      end
      started <= lane_started;
      pending <= (pending & ~started) | (dispatch ? target : '0);
      lane_assign <= dispatch ? target : '0;
    end
  end

  // memory port: a write has priority, reads go round robin
  assign requests_after = read_request & after_last;
  assign granted = read_request != '0 && !write_now;

  always_comb begin
    if (requests_after != '0) begin
      read_grant = requests_after & (~requests_after + LANES'(1));
    end else begin
      read_grant = read_request & (~read_request + LANES'(1));
    end
    if (!granted) begin
      read_grant = '0;
    end
  end

  always_comb begin
    grant_index = '0;
    grant_addr = '0;
    grant_swap = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (read_grant[l]) begin
        grant_index = grant_index | LANE_BITS'(l);
        grant_addr = grant_addr | lane_addr[l];
        grant_swap = grant_swap | (lane_phase[l] != 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '1;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      read_issued <= 1'b0;
      read_done <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (granted) begin
        after_last <= ~((read_grant << 1) - LANES'(1));
      end
      sram_ce <= write_now || granted;
      sram_we <= write_now;
      read_issued <= granted;
      read_done <= read_issued;
      capture_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= write_now ? beat_addr : grant_addr;
    issued_lane <= grant_index;
    done_lane <= issued_lane;
    capture_lane <= done_lane;
    issued_swap <= grant_swap;
    swap <= issued_swap;
  end

  sram_256x256 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   ({16'b0, assembly}),
    .rdata   (sram_rdata)
  );

  // The read data is valid only in the cycle after the read, so it is
  // captured there whatever the lanes do. Halves are swapped for lanes whose
  // next word starts at entry 40 or 20, which leaves one bank with a choice.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture[0] <= swap ? sram_rdata[239:120] : sram_rdata[119:0];
    capture[1] <= swap ? sram_rdata[119:0] : sram_rdata[239:120];
  end

  // per lane: block reads, a 60-entry read-ahead buffer, credits and the link
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                    credit_return;
    logic [4:0]              credits;
    logic                    active;
    logic [SLOT_BITS-1:0]    slot;
    logic [3:0]              word;
    logic [7:0]              addr;
    logic                    queued;
    logic [SLOT_BITS-1:0]    queued_slot;
    logic [7:0]              queued_addr;
    logic                    assigned;
    logic                    finishing;
    logic                    requesting;
    logic                    outstanding;
    logic                    load;
    logic [5:0]              occupancy;
    logic [5:0]              read_pointer;
    logic [5:0]              pointer_sum;
    logic [1:0]              phase;
    logic [8:0]              position;
    logic                    send;
    logic                    skip;
    logic [2:0][HALF-1:0][5:0] banks;
    logic [63:0][5:0]        entries;
    logic                    valid;
    logic [5:0]              llr;
    logic [7:0]              tag;
    logic                    llr_clk;
    logic                    tag_clk;
    logic                    read_clk;
    logic                    ahead_clk;

    assign assigned = dispatch && target[l];
    assign finishing = read_grant[l] && word == 4'(WORDS - 1);
    assign load = capture_valid && capture_lane == LANE_BITS'(l);

    // block reads; a block assigned while another is read waits in queued_slot
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (assigned | read_grant[l]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (rst) begin
        active <= 1'b0;
        queued <= 1'b0;
        slot <= '0;
        word <= '0;
        addr <= '0;
      end else begin
        if (finishing) begin
          if (queued) begin
            slot <= queued_slot;
            addr <= queued_addr;
            word <= '0;
          end else if (assigned) begin
            slot <= head_slot;
            addr <= head_base;
            word <= '0;
          end
          active <= queued || assigned;
          queued <= queued && assigned;
        end else begin
          if (read_grant[l]) begin
            word <= word + 4'd1;
            addr <= addr + 8'd1;
          end
          if (assigned && active) begin
            queued <= 1'b1;
          end else if (assigned) begin
            active <= 1'b1;
            slot <= head_slot;
            addr <= head_base;
            word <= '0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (assigned) begin
        queued_slot <= head_slot;
        queued_addr <= head_base;
      end
    end

    always_comb begin
      lane_freed[l] = '0;
      if (finishing) begin
        lane_freed[l][slot] = 1'b1;
      end
    end

    assign lane_addr[l] = addr;
    assign lane_phase[l] = phase;

    // requests, credits and buffer counts
    clock_gate u_ahead_gate (
      .clk         (clk),
      .enable      (send | load | valid | credit_return | lane_credit[l] | (active & ~outstanding) | read_grant[l]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (ahead_clk)
    );

    // A word is requested once 20 entries or fewer are left, which covers the
    // longest wait for the port (seven other lanes and three writes) and the
    // four cycles from grant to buffer.
    always_ff @(posedge ahead_clk) begin
      if (rst) begin
        requesting <= 1'b0;
        outstanding <= 1'b0;
      end else begin
        if (active && !outstanding && occupancy <= 6'(HALF)) begin
          requesting <= 1'b1;
          outstanding <= 1'b1;
        end else begin
          if (read_grant[l]) begin
            requesting <= 1'b0;
          end
          if (load) begin
            outstanding <= 1'b0;
          end
        end
      end
    end

    assign read_request[l] = requesting;

    // read-ahead buffer: three banks of 20 entries, a word fills two of them
    for (genvar b = 0; b < 3; b++) begin : g_bank
      logic                 bank_clk;
      logic                 bank_load;
      logic [HALF-1:0][5:0] values;

      if (b == 0) begin : g_first
        assign bank_load = load && phase != 2'd2;
      end else if (b == 1) begin : g_second
        assign bank_load = load && phase != 2'd1;
      end else begin : g_third
        assign bank_load = load && phase != 2'd0;
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_load),
        .reset       (rst),
        .test_enable (scan_en),
        .gclk        (bank_clk)
      );

      always_ff @(posedge bank_clk) begin
        if (b == 2 && phase == 2'd1) begin
          values <= capture[1];
        end else begin
          values <= capture[b % 2];
        end
      end

      assign banks[b] = values;
    end

    assign entries = {{(64 - ENTRIES){6'b0}}, banks};

    // the eight unused entries after position 511 are skipped
    assign send = occupancy != 6'd0 && credits != 5'd0;
    assign skip = position == 9'd511;
    assign pointer_sum = read_pointer + (skip ? 6'd9 : 6'd1);

    always_ff @(posedge ahead_clk) begin
      if (rst) begin
        credit_return <= 1'b0;
        credits <= 5'(CREDITS);
        occupancy <= '0;
        read_pointer <= '0;
        phase <= '0;
        position <= '0;
        valid <= 1'b0;
      end else begin
        credit_return <= lane_credit[l];
        credits <= credits - 5'(send) + 5'(credit_return);
        occupancy <= occupancy + (load ? 6'd40 : 6'd0) - (send ? (skip ? 6'd9 : 6'd1) : 6'd0);
        if (send) begin
          read_pointer <= pointer_sum >= 6'(ENTRIES) ? pointer_sum - 6'(ENTRIES) : pointer_sum;
          position <= position + 9'd1;
        end
        if (load) begin
          phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
        end
        valid <= send;
      end
    end

    // link registers
    clock_gate u_llr_gate (
      .clk         (clk),
      .enable      (send),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (llr_clk)
    );

    always_ff @(posedge llr_clk) begin
      llr <= entries[read_pointer];
    end

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (assigned),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= head_tag;
    end

    assign lane_valid[l] = valid;
    assign lane_llr[l] = llr;
    assign lane_tag[l] = tag;
    assign lane_busy[l] = active || outstanding || occupancy != 6'd0 || valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= free_slots != '1 || beat_valid || |lane_busy;
    end
  end

endmodule
