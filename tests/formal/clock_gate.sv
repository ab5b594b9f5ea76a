// Every gate passes the clock, so each gated register sees every edge as it
// did before it was gated, and the checks ask whether it would have changed.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk;

endmodule
