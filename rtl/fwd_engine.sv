module fwd_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         step,
  input  logic         restart,
  input  logic         load_even,
  input  logic         load_odd,
  input  logic [5:0]   llr,
  output logic [251:0] write_data
);

  // -128, for the states that position 0 cannot reach
  localparam logic [9:0] UNREACHED = 10'h380;

  logic             state_clock;
  logic             copy_clock;
  logic             even_clock;
  logic             odd_clock;
  logic [11:0][9:0] metric;
  logic [11:0][9:0] metric_next;
  logic [2:0][9:0]  group_best;
  logic             win01;
  logic             win02;
  logic             win12;
  logic [2:0]       winner;
  logic [9:0]       best;
  logic [9:0]       llr_wide;
  logic [125:0]     copy;
  logic [125:0]     even_half;
  logic [125:0]     odd_half;

  function automatic logic at_least(input logic [9:0] left, input logic [9:0] right);
    logic signed [9:0] difference;
    difference = left - right;
    return difference >= 0;
  endfunction

  // first depth: all pairs within each group of four
  for (genvar g = 0; g < 3; g++) begin : group
    logic       ge01;
    logic       ge02;
    logic       ge03;
    logic       ge12;
    logic       ge13;
    logic       ge23;
    logic [3:0] pick;

    assign ge01 = at_least(metric[4*g], metric[4*g+1]);
    assign ge02 = at_least(metric[4*g], metric[4*g+2]);
    assign ge03 = at_least(metric[4*g], metric[4*g+3]);
    assign ge12 = at_least(metric[4*g+1], metric[4*g+2]);
    assign ge13 = at_least(metric[4*g+1], metric[4*g+3]);
    assign ge23 = at_least(metric[4*g+2], metric[4*g+3]);

    assign pick[0] = ge01 & ge02 & ge03;
    assign pick[1] = ~ge01 & ge12 & ge13;
    assign pick[2] = ~ge02 & ~ge12 & ge23;
    assign pick[3] = ~ge03 & ~ge13 & ~ge23;

    assign group_best[g] = ({10{pick[0]}} & metric[4*g])
                         | ({10{pick[1]}} & metric[4*g+1])
                         | ({10{pick[2]}} & metric[4*g+2])
                         | ({10{pick[3]}} & metric[4*g+3]);
  end

  // second depth: all pairs among the three winners
  assign win01 = at_least(group_best[0], group_best[1]);
  assign win02 = at_least(group_best[0], group_best[2]);
  assign win12 = at_least(group_best[1], group_best[2]);

  assign winner[0] = win01 & win02;
  assign winner[1] = ~win01 & win12;
  assign winner[2] = ~win02 & ~win12;

  assign best = ({10{winner[0]}} & group_best[0])
              | ({10{winner[1]}} & group_best[1])
              | ({10{winner[2]}} & group_best[2]);


  // zero-run transitions carry the llr
  assign llr_wide = {{4{llr[5]}}, llr};

  always_comb begin
    metric_next[11] = best;
    for (int r = 1; r < 12; r++) begin
      metric_next[r-1] = metric[r] - llr_wide;
    end
  end

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (step | restart),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (restart) begin
      metric <= {10'd0, {11{UNREACHED}}};
    end else begin
      metric <= metric_next;
    end
  end

  // copy and write data
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (step),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copy <= {llr, metric};
  end

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (load_even),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (even_clock)
  );

  always_ff @(posedge even_clock) begin
    even_half <= copy;
  end

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (load_odd),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (odd_clock)
  );

  always_ff @(posedge odd_clock) begin
    odd_half <= copy;
  end

  assign write_data = {odd_half, even_half};

endmodule
