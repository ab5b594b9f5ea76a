module lane (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       in_assign,
  input  logic [7:0] in_tag,
  input  logic       in_valid,
  input  logic [5:0] in_llr,
  output logic       in_credit,
  output logic       in_started,
  output logic       out_valid,
  output logic [5:0] out_value,
  output logic       out_first,
  output logic [7:0] out_tag,
  input  logic       out_credit,
  output logic       busy
);

  localparam int LAST_STEP = 519;

  logic              root_clock;
  logic              llr_clock;
  logic              tag_clock;
  logic              control_clock;
  logic              counter_clock;

  logic              link_valid;
  logic              link_assign;
  logic              link_credit;
  logic [5:0]        link_llr;
  logic [7:0]        link_tag;

  logic [15:0][5:0]  llr_store;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [3:0]        read_pointer_next;
  logic [5:0]        head_llr;
  logic [4:0]        llr_count;
  logic [4:0]        llr_count_next;
  logic [1:0]        credits;
  logic [1:0]        credits_next;

  logic [9:0]        step;
  logic [9:0]        step_next;
  logic              forward_on;
  logic              forward_on_next;
  logic              backward_on;
  logic              backward_on_next;
  logic              pending;
  logic              direction;
  logic              direction_next;
  logic [7:0]        forward_tag;
  logic              advance;
  logic              advance_next;

  logic              forward_phase;
  logic              forward_phase_next;
  logic              load_even;
  logic              load_even_next;
  logic              load_odd;
  logic              load_odd_next;
  logic              backward_phase;
  logic              backward_phase_next;
  logic              beat_start;
  logic              beat_start_next;
  logic              first_position;
  logic              first_position_next;
  logic              last_step;
  logic              last_step_next;
  logic              upper;
  logic              read_step_next;
  logic              write_step_next;

  logic              idle;
  logic              period_end;
  logic              boundary;
  logic              assigned;
  logic              start;
  logic              consume;
  logic              take;
  logic              llr_short;
  logic              credit_short;
  logic [7:0]        word_index;
  logic              combiner_active;
  logic              busy_next;

  logic [251:0]      write_data;
  logic [251:0]      read_word;
  logic [11:0][9:0]  alpha;
  logic [11:0][9:0]  beta;

  // arrival registers
  // The strobes run on the free clock, because they open the root gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
      link_assign <= 1'b0;
      link_credit <= 1'b0;
      busy <= 1'b0;
    end else begin
      link_valid <= in_valid;
      link_assign <= in_assign;
      link_credit <= out_credit;
      busy <= busy_next;
    end
  end

  clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (llr_clock)
  );

  always_ff @(posedge llr_clock) begin
    link_llr <= in_llr;
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (in_assign),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    link_tag <= in_tag;
  end

  // root gate of the lane
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (busy | link_valid | link_assign | link_credit),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (root_clock)
  );

  // llr buffer
  for (genvar i = 0; i < 16; i++) begin : entry
    logic       entry_clock;
    logic [5:0] value;

    clock_gate u_gate (
      .clk         (root_clock),
      .enable      (link_valid && write_pointer == 4'(i)),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= link_llr;
    end

    assign llr_store[i] = value;
  end

  // period and step control
  assign idle = !forward_on && !backward_on;
  assign period_end = advance && last_step;
  assign boundary = period_end || idle;
  assign assigned = pending || link_assign;
  assign start = boundary && assigned;
  assign consume = advance && forward_phase;
  assign take = advance && beat_start;

  always_comb begin
    step_next = step + 10'(advance);
    forward_on_next = forward_on;
    backward_on_next = backward_on;
    if (boundary) begin
      step_next = '0;
      forward_on_next = assigned;
      backward_on_next = forward_on;
    end
  end

  assign read_pointer_next = read_pointer + 4'(consume);
  assign direction_next = direction ^ period_end;
  assign llr_count_next = llr_count + 5'(link_valid) - 5'(consume);
  assign credits_next = credits + 2'(link_credit) - 2'(take);

  // schedule of the next cycle
  assign forward_phase_next = forward_on_next && !step_next[9];
  assign load_even_next = forward_phase_next && step_next[0];
  assign load_odd_next = forward_on_next && !step_next[0] && step_next <= 10'd512;
  assign write_step_next = forward_on_next && step_next[0] && step_next >= 10'd3 && step_next <= 10'd513;
  assign read_step_next = backward_on_next && !step_next[0] && step_next <= 10'd510;
  assign backward_phase_next = backward_on_next && step_next >= 10'd2 && step_next <= 10'd513;
  assign beat_start_next = backward_on_next && step_next[2:0] == 3'd2 && step_next <= 10'd506;
  assign first_position_next = backward_on_next && step_next == 10'd2;
  assign last_step_next = step_next == 10'(LAST_STEP);

  // The stall is decided a cycle ahead, so that the metric store reads only in
  // the last cycle of an even step. Stalls fall on even steps only (two llrs
  // are needed there), which keeps the captured word until the odd step that
  // follows has used it.
  assign llr_short = forward_phase_next && !step_next[0] && llr_count_next < 5'd2;
  assign credit_short = beat_start_next && credits_next == 2'd0;
  assign advance_next = (forward_on_next || backward_on_next) && !llr_short && !credit_short;

  assign word_index = step_next[0] ? step_next[8:1] - 8'd1 : step_next[8:1];

  clock_gate u_control_gate (
    .clk         (root_clock),
    .enable      (forward_on | backward_on | pending | link_assign),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      step <= '0;
      forward_on <= 1'b0;
      backward_on <= 1'b0;
      pending <= 1'b0;
      direction <= 1'b0;
      advance <= 1'b0;
      forward_phase <= 1'b0;
      load_even <= 1'b0;
      load_odd <= 1'b0;
      backward_phase <= 1'b0;
      beat_start <= 1'b0;
      first_position <= 1'b0;
      last_step <= 1'b0;
      upper <= 1'b0;
      in_started <= 1'b0;
    end else begin
      step <= step_next;
      forward_on <= forward_on_next;
      backward_on <= backward_on_next;
      pending <= assigned && !start;
      direction <= direction_next;
      advance <= advance_next;
      forward_phase <= forward_phase_next;
      load_even <= load_even_next;
      load_odd <= load_odd_next;
      backward_phase <= backward_phase_next;
      beat_start <= beat_start_next;
      first_position <= first_position_next;
      last_step <= last_step_next;
      upper <= !step_next[0];
      in_started <= start;
    end
  end

  always_ff @(posedge control_clock) begin
    if (start) begin
      forward_tag <= link_tag;
    end
    if (period_end) begin
      out_tag <= forward_tag;
    end
  end

  // llr and beat credits
  clock_gate u_counter_gate (
    .clk         (root_clock),
    .enable      (link_valid | link_credit | consume | take | in_credit),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      llr_count <= '0;
      credits <= 2'd3;
      in_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 4'(link_valid);
      read_pointer <= read_pointer_next;
      llr_count <= llr_count_next;
      credits <= credits_next;
      in_credit <= consume;
    end
  end

  // head of the buffer, bypassed when the head entry is written at the same edge
  always_ff @(posedge counter_clock) begin
    if (link_valid && write_pointer == read_pointer_next) begin
      head_llr <= link_llr;
    end else begin
      head_llr <= llr_store[read_pointer_next];
    end
  end

  // busy until the passes, the combiner, the credits and the links are quiet
  assign busy_next = pending || link_assign || forward_on || backward_on || in_started
                  || combiner_active || credits != 2'd3 || link_credit
                  || link_valid || llr_count != 5'd0 || in_credit;


  fwd_engine u_forward (
    .clk        (root_clock),
    .rst        (rst),
    .scan_en    (scan_en),
    .step       (consume),
    .restart    (start),
    .load_even  (advance && load_even),
    .load_odd   (advance && load_odd),
    .llr        (head_llr),
    .write_data (write_data)
  );

  metric_store u_metric (
    .clk           (root_clock),
    .rst           (rst),
    .scan_en       (scan_en),
    .issue         (advance_next && (read_step_next || write_step_next)),
    .issue_write   (write_step_next),
    .issue_address (word_index ^ {8{direction_next}}),
    .write_data    (write_data),
    .read_word     (read_word)
  );

  bwd_engine u_backward (
    .clk       (root_clock),
    .rst       (rst),
    .scan_en   (scan_en),
    .step      (advance && backward_phase),
    .restart   (period_end),
    .upper     (upper),
    .read_word (read_word),
    .alpha     (alpha),
    .beta      (beta)
  );

  combiner u_combiner (
    .clk       (root_clock),
    .rst       (rst),
    .scan_en   (scan_en),
    .enter     (advance && backward_phase),
    .first     (first_position),
    .alpha     (alpha),
    .beta      (beta),
    .out_valid (out_valid),
    .out_value (out_value),
    .out_first (out_first),
    .active    (combiner_active)
  );

endmodule
