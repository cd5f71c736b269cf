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

  // Scan shift and capture take the reset straight from the pin
  assign reset_out = test_mode ? pin_asserted : reset_synced;

endmodule
