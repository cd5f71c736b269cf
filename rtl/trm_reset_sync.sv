// ============================================================================
// trm_reset_sync.sv
// Reset pin synchronizer with test bypass
// ============================================================================

module trm_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset_out
);

  logic pin_asserted;
  logic reset_synced;

  // Both edges of the pin are synchronized
  assign pin_asserted = ~reset_n_pin;

  trm_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (pin_asserted),
    .data_out (reset_synced)
  );

  // In test mode the pin asserts the reset at once and releases it through
  // the synchronizer. An OR is used, not a multiplexer, because synthesis
  // added a consensus term to the multiplexer that kept a path from the pin
  // to every register with test_mode held at 0.
  assign reset_out = reset_synced | (test_mode & pin_asserted);

endmodule
