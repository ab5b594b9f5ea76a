module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gclk
);

  // reset opens the gate so that synchronous resets see clock edges; a gate
  // of registers without reset ties it low
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
