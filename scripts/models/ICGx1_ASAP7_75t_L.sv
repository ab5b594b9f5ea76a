// Liberty leaves the integrated clock gate out of the cell models, so the
// netlist simulations take this one: a latch open while CLK is low.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  always_latch begin
    if (!CLK)
      enable_held = ENA | SE;
  end

  assign GCLK = CLK & enable_held;

endmodule
