// ============================================================================
// trm_redirect.sv
// Migration slot, per-line state and host buffer accesses
// ============================================================================

module trm_redirect
  import trm_pkg::*;
#(
  parameter int INDEX_W = 4
) (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         scan_en,
  input  logic         block_active,
  output logic         active,

  // Slot control from the engine
  input  logic         slot_start,
  input  logic [33:0]  slot_start_page,
  input  logic         slot_start_promote,
  input  logic [33:0]  slot_start_frame,
  input  logic         slot_stop,
  input  logic         switch_valid,
  input  logic         cancel_request,
  input  logic         line_read_valid,
  input  logic [5:0]   line_read_index,
  input  logic         line_arrive_valid,
  input  logic [5:0]   line_arrive_index,
  input  logic         line_done_valid,
  input  logic [5:0]   line_done_index,
  input  logic         page_b_open,
  input  logic         reserve_valid,
  input  logic [5:0]   reserve_line,

  // Slot seen by the rest of the block
  output logic         slot_active,
  output logic [33:0]  slot_page,
  output logic [33:0]  slot_frame,

  // Pipeline check
  input  logic         s2_request_valid,
  input  logic [33:0]  s2_page,
  input  logic         s3_request_valid,
  input  logic         s3_write,
  input  logic [5:0]   s3_line,
  output logic         s3_slot_hit,
  output logic         s3_slot_promote,
  output logic [1:0]   s3_line_state,
  output logic         s4_phase_ok,
  output logic         issue_phase_ok,
  output logic         hole_phase_ok,

  // Host buffer accesses decided at S4
  input  logic         s4_buffer_op,
  input  logic         s4_buffer_read,
  input  logic         s4_buffer_partial,
  input  logic [5:0]   s4_line,
  input  logic [15:0]  s4_tag,
  input  logic [INDEX_W-1:0] s4_index,

  // Buffer port requests, S5 access and S6 merge write
  output logic         host_buffer_valid,
  output logic         host_buffer_write,
  output logic         host_buffer_page_b,
  output logic [5:0]   host_buffer_line,
  output logic         host_merge_valid,
  output logic         host_merge_page_b,
  output logic [5:0]   host_merge_line,
  output logic         buffer_rsp_valid,
  output logic [15:0]  buffer_rsp_tag,

  // Write data of host buffer writes, held in the request entries
  output logic [INDEX_W-1:0] buffer_data_index,
  output logic         buffer_release,
  output logic [INDEX_W-1:0] buffer_release_index,

  // Host writes to the slot page in S3 to S6, which hold back the engine
  output logic [3:0]   block_valid,
  output logic [23:0]  block_lines
);

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================
  logic gated_clk;
  logic unit_enable_q;
  logic reset_q;
  logic s4_write_q;
  logic s5_write_q;
  logic s6_write_q;

  always_ff @(posedge clk) begin
    unit_enable_q <= reset_in | reset_q | block_active;
  end

  trm_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    reset_q <= reset_in;
  end

  // ==========================================================================
  // Slot register
  // ==========================================================================
  logic        slot_active_q;
  logic [33:0] slot_page_q;
  logic        slot_promote_q;
  logic [33:0] slot_frame_q;
  logic [1:0]  phase_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      slot_active_q <= 1'b0;
    end else if (slot_start) begin
      slot_active_q <= 1'b1;
    end else if (slot_stop | switch_valid | cancel_request) begin
      slot_active_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot_start) begin
      slot_page_q    <= slot_start_page;
      slot_promote_q <= slot_start_promote;
      slot_frame_q   <= slot_start_frame;
    end
  end

  // Host buffer accesses go out at phase 0, the engine owns phases 2 and 3
  always_ff @(posedge gated_clk) begin
    if (reset_q | slot_start) begin
      phase_q <= 2'd0;
    end else if (slot_active_q) begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign slot_active = slot_active_q;
  assign slot_page   = slot_page_q;
  assign slot_frame  = slot_frame_q;

  // ==========================================================================
  // Per-line state
  // ==========================================================================
  logic [1:0] line_state_q [64];

  always_ff @(posedge gated_clk) begin
    for (int line = 0; line < 64; line++) begin
      if (reset_q | slot_start) begin
        line_state_q[line] <= LINE_IDLE;
      end else if (line_done_valid && line_done_index == line[5:0]) begin
        line_state_q[line] <= LINE_SENT;
      end else if (line_arrive_valid && line_arrive_index == line[5:0]) begin
        line_state_q[line] <= LINE_ARRIVED;
      end else if (line_read_valid && line_read_index == line[5:0]) begin
        line_state_q[line] <= LINE_READING;
      end
    end
  end

  // ==========================================================================
  // Slot check at S3
  // ==========================================================================
  logic s2_slot_match;
  logic s3_slot_match_q;

  // A slot that starts at this edge is already seen by the request in S2
  assign s2_slot_match = s2_request_valid
                       & ((slot_active_q & (s2_page == slot_page_q))
                        | (slot_start & (s2_page == slot_start_page)));

  always_ff @(posedge gated_clk) begin
    s3_slot_match_q <= s2_slot_match;
  end

  // Before the length check every line of page B reads as absent, so S4
  // sends each access of the page to replay
  logic page_b_closed;

  assign page_b_closed = slot_promote_q & ~page_b_open;

  // A line reserved for its write-out reads as taken by it, so a write to it
  // waits in replay and holds nothing
  logic s3_reserved;

  assign s3_reserved = slot_promote_q & reserve_valid & (s3_line == reserve_line);

  assign s3_slot_hit     = s3_slot_match_q & slot_active_q;
  assign s3_slot_promote = slot_promote_q;
  assign s3_line_state   = page_b_closed ? LINE_IDLE
                         : s3_reserved   ? LINE_READING
                         : line_state_q[s3_line];

  // S4 at phase 3 puts the buffer access at phase 0
  assign s4_phase_ok    = slot_active_q & (phase_q == 2'd3);
  assign issue_phase_ok = ~slot_active_q | (phase_q == 2'd3);
  assign hole_phase_ok  = ~slot_active_q | (phase_q == 2'd1);

  // ==========================================================================
  // Host buffer access stages
  // ==========================================================================
  logic        s5_valid_q;
  logic        s5_read_q;
  logic        s5_partial_q;
  logic        s5_page_b_q;
  logic [5:0]  s5_line_q;
  logic [15:0] s5_tag_q;
  logic [INDEX_W-1:0] s5_index_q;
  logic [INDEX_W-1:0] s6_index_q;
  logic        s6_merge_q;
  logic        s6_read_q;
  logic        s6_page_b_q;
  logic [5:0]  s6_line_q;
  logic [15:0] s6_tag_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      s5_valid_q <= 1'b0;
      s6_merge_q <= 1'b0;
      s6_read_q  <= 1'b0;
    end else begin
      s5_valid_q <= s4_buffer_op;
      s6_merge_q <= s5_valid_q & s5_partial_q & ~s5_read_q;
      s6_read_q  <= s5_valid_q & s5_read_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s4_buffer_op) begin
      s5_read_q    <= s4_buffer_read;
      s5_partial_q <= s4_buffer_partial;
      s5_page_b_q  <= slot_promote_q;
      s5_line_q    <= s4_line;
      s5_tag_q     <= s4_tag;
      s5_index_q   <= s4_index;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s5_valid_q) begin
      s6_page_b_q <= s5_page_b_q;
      s6_line_q   <= s5_line_q;
      s6_tag_q    <= s5_tag_q;
      s6_index_q  <= s5_index_q;
    end
  end

  // A partial write reads the line at S5 and writes the merged line at S6
  assign host_buffer_valid  = s5_valid_q;
  assign host_buffer_write  = ~s5_read_q & ~s5_partial_q;
  assign host_buffer_page_b = s5_page_b_q;
  assign host_buffer_line   = s5_line_q;
  assign host_merge_valid   = s6_merge_q;
  assign host_merge_page_b  = s6_page_b_q;
  assign host_merge_line    = s6_line_q;
  assign buffer_rsp_valid   = s6_read_q;
  assign buffer_rsp_tag     = s6_tag_q;

  // The entry is released once the buffer has taken its data
  assign buffer_data_index    = s6_merge_q ? s6_index_q : s5_index_q;
  assign buffer_release       = s6_merge_q | (s5_valid_q & ~s5_read_q & ~s5_partial_q);
  assign buffer_release_index = buffer_data_index;

  // ==========================================================================
  // Host writes in flight to the slot page
  // ==========================================================================
  logic [5:0] s4_block_line_q;
  logic [5:0] s5_block_line_q;
  logic [5:0] s6_block_line_q;

  // A write that S3 already sends to replay holds nothing
  logic s3_write_hold;

  assign s3_write_hold = s3_request_valid & s3_write & s3_slot_hit & ~page_b_closed & ~s3_reserved;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      s4_write_q <= 1'b0;
      s5_write_q <= 1'b0;
      s6_write_q <= 1'b0;
    end else begin
      s4_write_q <= s3_write_hold;
      s5_write_q <= s4_write_q;
      s6_write_q <= s5_write_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    s4_block_line_q <= s3_line;
    s5_block_line_q <= s4_block_line_q;
    s6_block_line_q <= s5_block_line_q;
  end

  assign block_valid = {s6_write_q, s5_write_q, s4_write_q, s3_write_hold};
  assign block_lines = {s6_block_line_q, s5_block_line_q, s4_block_line_q, s3_line};

  // ==========================================================================
  // Activity
  // ==========================================================================
  assign active = slot_active_q
                | slot_start
                | s5_valid_q
                | s6_merge_q
                | s6_read_q
                | s4_write_q
                | s5_write_q
                | s6_write_q;

endmodule
