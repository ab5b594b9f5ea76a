module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_synced;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  // the pin drives the reset directly in test mode
  assign rst = test_mode ? !rst_n : !rst_n_synced;

endmodule
