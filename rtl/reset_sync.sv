// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic rst_pin;
  logic rst_synced;

  assign rst_pin = ~rst_n_pin;

  // Assert and release through two flops
  sync_cell #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_pin),
    .q  (rst_synced)
  );

  // Take the pin directly in test mode
  assign rst = test_mode ? rst_pin : rst_synced;

endmodule
