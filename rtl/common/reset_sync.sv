// Reset synchronizer, bypassed in test mode so that scan controls the reset
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic synced_n
);

  sync_cell #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (arst_n),
    .q  (synced_n)
  );

  // synced_n is never bypassed. Logic that must follow the reset within the
  // cycle reads it, so that no path runs from the reset pin to an output.
  assign rst_n = test_mode ? arst_n : synced_n;

endmodule
