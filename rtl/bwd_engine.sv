module bwd_engine (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              step,
  input  logic              restart,
  input  logic              upper,
  input  logic [251:0]      read_word,
  output logic [11:0][9:0]  alpha,
  output logic [11:0][9:0]  beta
);

  logic             state_clock;
  logic [5:0]       llr;
  logic [9:0]       llr_wide;
  logic [9:0]       one;
  logic [11:0][9:0] beta_next;

  // compares beta(11) + llr against another metric in one carry chain
  function automatic logic at_least(input logic [9:0] base, input logic [9:0] offset,
                                    input logic [9:0] other);
    logic signed [9:0] difference;
    difference = base + offset - other;
    return difference >= 0;
  endfunction

  // odd position in the upper half of the word
  assign alpha = upper ? read_word[245:126] : read_word[119:0];
  assign llr = upper ? read_word[251:246] : read_word[125:120];

  assign llr_wide = {{4{llr[5]}}, llr};
  assign one = beta[11] + llr_wide;

  always_comb begin
    beta_next[0] = one;
    for (int r = 1; r < 12; r++) begin
      beta_next[r] = at_least(beta[11], llr_wide, beta[r-1]) ? one : beta[r-1];
    end
  end

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (step | restart),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (state_clock)
  );

  // free end of the block
  always_ff @(posedge state_clock) begin
    if (restart) begin
      beta <= '0;
    end else begin
      beta <= beta_next;
    end
  end

endmodule
