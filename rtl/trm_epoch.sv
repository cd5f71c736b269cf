// ============================================================================
// trm_epoch.sv
// Reset epoch bit of block-issued memory tags
// ============================================================================

module trm_epoch (
  input  logic clk,
  input  logic reset_in,
  output logic epoch
);

  // Never reset: each core reset toggles the bit once, so that responses to
  // requests issued before the reset can be told apart
  logic reset_seen_q;
  logic epoch_q;

  always_ff @(posedge clk) begin
    reset_seen_q <= reset_in;
  end

  always_ff @(posedge clk) begin
    if (reset_in && !reset_seen_q) begin
      epoch_q <= ~epoch_q;
    end
  end

  assign epoch = epoch_q;

endmodule
