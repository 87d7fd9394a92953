// Core reset synchroniser, bypassed in test mode.
module vdi_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic reset_sync_n;

  // Both edges of the reset pass the two stages, so the core can use it synchronously.
  vdi_sync u_sync (
    .clk      (clk),
    .async_in (reset_in_n),
    .sync_out (reset_sync_n)
  );

  assign reset_out_n = test_mode ? reset_in_n : reset_sync_n;

endmodule
