module combiner (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             enter,
  input  logic             first,
  input  logic [11:0][9:0] alpha,
  input  logic [11:0][9:0] beta,
  output logic             out_valid,
  output logic [5:0]       out_value,
  output logic             out_first,
  output logic             active
);

  logic                    control_clock;
  logic                    rebase_clock;
  logic                    group_clock;
  logic                    final_clock;
  logic                    output_clock;
  logic                    rebase_valid;
  logic                    group_valid;
  logic                    final_valid;
  logic                    rebase_first;
  logic                    group_first;
  logic                    final_first;
  logic [10:0][9:0]        forward_rebased;
  logic [10:0][9:0]        backward_rebased;
  logic [10:0][10:0]       one_term;
  logic [11:1][10:0]       zero_sum;
  logic [2:0][10:0]        one_group;
  logic [2:0][10:0]        zero_group;
  logic [2:0][9:0]         one_best;
  logic [2:0][10:0]        zero_best;
  logic [10:0]             one_largest;
  logic [10:0]             one_max;
  logic [10:0]             zero_max;
  logic signed [11:0]      difference;

  function automatic logic [10:0] widen(input logic [9:0] value);
    return {value[9], value};
  endfunction

  // largest of four by all pairs, then a one-hot select
  function automatic logic [10:0] largest4(input logic [10:0] a, input logic [10:0] b,
                                           input logic [10:0] c, input logic [10:0] d);
    logic       ab;
    logic       ac;
    logic       ad;
    logic       bc;
    logic       bd;
    logic       cd;
    logic [3:0] pick;
    ab = $signed(a) >= $signed(b);
    ac = $signed(a) >= $signed(c);
    ad = $signed(a) >= $signed(d);
    bc = $signed(b) >= $signed(c);
    bd = $signed(b) >= $signed(d);
    cd = $signed(c) >= $signed(d);
    pick[0] = ab & ac & ad;
    pick[1] = ~ab & bc & bd;
    pick[2] = ~ac & ~bc & cd;
    pick[3] = ~ad & ~bd & ~cd;
    return ({11{pick[0]}} & a) | ({11{pick[1]}} & b) | ({11{pick[2]}} & c) | ({11{pick[3]}} & d);
  endfunction

  function automatic logic [10:0] largest3(input logic [10:0] a, input logic [10:0] b,
                                           input logic [10:0] c);
    logic       ab;
    logic       ac;
    logic       bc;
    logic [2:0] pick;
    ab = $signed(a) >= $signed(b);
    ac = $signed(a) >= $signed(c);
    bc = $signed(b) >= $signed(c);
    pick[0] = ab & ac;
    pick[1] = ~ab & bc;
    pick[2] = ~ac & ~bc;
    return ({11{pick[0]}} & a) | ({11{pick[1]}} & b) | ({11{pick[2]}} & c);
  endfunction

  // valid chain
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (enter | rebase_valid | group_valid | final_valid | out_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      rebase_valid <= 1'b0;
      group_valid <= 1'b0;
      final_valid <= 1'b0;
      out_valid <= 1'b0;
      rebase_first <= 1'b0;
      group_first <= 1'b0;
      final_first <= 1'b0;
      out_first <= 1'b0;
    end else begin
      rebase_valid <= enter;
      group_valid <= rebase_valid;
      final_valid <= group_valid;
      out_valid <= final_valid;
      rebase_first <= enter & first;
      group_first <= rebase_first;
      final_first <= group_first;
      out_first <= final_first;
    end
  end

  assign active = rebase_valid | group_valid | final_valid | out_valid;

  // rebase both vectors on state 11
  clock_gate u_rebase_gate (
    .clk         (clk),
    .enable      (enter),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (rebase_clock)
  );

  always_ff @(posedge rebase_clock) begin
    for (int r = 0; r < 11; r++) begin
      forward_rebased[r] <= alpha[r] - alpha[11];
      backward_rebased[r] <= beta[r] - beta[11];
    end
  end

  // sums for a 0 and group maxima
  // The sums for a 1 are not formed. Their llr cancels against the llr taken
  // off the output, so the rebased forward metrics stand in for them.
  always_comb begin
    for (int r = 0; r < 11; r++) begin
      one_term[r] = widen(forward_rebased[r]);
    end
    for (int r = 1; r < 11; r++) begin
      zero_sum[r] = widen(forward_rebased[r]) + widen(backward_rebased[r-1]);
    end
    zero_sum[11] = widen(backward_rebased[10]);
  end

  assign one_group[0] = largest4(one_term[0], one_term[1], one_term[2], one_term[3]);
  assign one_group[1] = largest4(one_term[4], one_term[5], one_term[6], one_term[7]);
  assign one_group[2] = largest3(one_term[8], one_term[9], one_term[10]);

  assign zero_group[0] = largest4(zero_sum[1], zero_sum[2], zero_sum[3], zero_sum[4]);
  assign zero_group[1] = largest4(zero_sum[5], zero_sum[6], zero_sum[7], zero_sum[8]);
  assign zero_group[2] = largest3(zero_sum[9], zero_sum[10], zero_sum[11]);

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (rebase_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (group_clock)
  );

  always_ff @(posedge group_clock) begin
    for (int g = 0; g < 3; g++) begin
      one_best[g] <= one_group[g][9:0];
    end
    zero_best <= zero_group;
  end

  // a-posteriori difference less the llr
  // State 11 rebases to zero, so the largest forward term is never below zero.
  assign one_largest = largest3(widen(one_best[0]), widen(one_best[1]), widen(one_best[2]));
  assign one_max = one_largest[10] ? '0 : one_largest;
  assign zero_max = largest3(zero_best[0], zero_best[1], zero_best[2]);

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (group_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (final_clock)
  );

  always_ff @(posedge final_clock) begin
    difference <= $signed({one_max[10], one_max}) - $signed({zero_max[10], zero_max});
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (final_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  // the difference is never negative, because every backward metric is at
  // most state 11's, so only the upper saturation is built
  always_ff @(posedge output_clock) begin
    if (difference > 12'sd31) begin
      out_value <= 6'd31;
    end else begin
      out_value <= difference[5:0];
    end
  end

endmodule
