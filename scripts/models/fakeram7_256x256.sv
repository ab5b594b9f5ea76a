// Each write replaces the addressed word, and a read gives the word as it
// was before the edge. Read data is unknown after an edge with ce_in low, as
// the plan states for the macro.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] words [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
      if (we_in)
        words[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
