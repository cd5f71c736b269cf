// ============================================================================
// trm_remap.sv
// Remap lookup pipeline, fills and entry updates
// ============================================================================

module trm_remap
  import trm_pkg::*;
#(
  parameter int REPLAY_DEPTH = 16,
  parameter int INDEX_W      = $clog2(REPLAY_DEPTH),
  parameter int MISS_INDEX_W = $clog2(REPLAY_DEPTH / 2)
) (
  input  logic                    clk,
  input  logic                    reset_in,
  input  logic                    scan_en,
  input  logic                    block_active,
  output logic                    active,

  // Ingress stage
  input  logic                    s0_valid,
  input  logic                    s0_write,
  input  logic                    s0_full,
  input  logic [39:0]             s0_line_addr,
  input  logic [15:0]             s0_tag,
  input  logic [INDEX_W-1:0]      alloc_index,

  // Credit terms
  output logic [2:0]              pipe_request_count,
  output logic [2:0]              pipe_write_count,
  output logic                    hole_request,
  output logic                    init_done,
  input  logic                    buffer_rsp_free,

  // Replay issue
  input  logic                    replay_ready,
  input  logic                    replay_room,
  output logic                    replay_take,
  input  logic [INDEX_W-1:0]      replay_index,
  input  logic                    replay_write,
  input  logic                    replay_full,
  input  logic [39:0]             replay_line_addr,
  input  logic [15:0]             replay_tag,

  // Order against older requests of the page
  output logic [INDEX_W-1:0]      s3_index,
  output logic [INDEX_W-1:0]      s4_index,
  input  logic                    s4_older_pending,

  // Request outcome at S4
  output logic                    s4_done,
  output logic                    s4_to_replay,
  output logic [1:0]              s4_wait,
  output logic [39:0]             s4_line_addr,
  output logic [15:0]             s4_tag,
  output logic                    s4_memory_write,
  output logic                    s4_hold_line,

  // Fills
  input  logic                    fill_valid,
  output logic                    fill_take,
  input  logic [MISS_INDEX_W-1:0] fill_index,
  input  logic [33:0]             fill_page,
  input  logic [63:0]             fill_entry,
  output logic                    fill_done,
  output logic [MISS_INDEX_W-1:0] fill_done_index,

  // Entry update and switch
  input  logic                    update_valid,
  output logic                    update_take,
  input  logic [33:0]             update_page,
  input  logic [63:0]             update_entry,
  input  logic [39:0]             update_table_addr,
  input  logic                    update_commit_ok,
  output logic                    switch_valid,
  output logic [33:0]             switch_page,
  output logic [63:0]             switch_entry,
  output logic                    update_abort,

  // Memory requests from S4
  output logic                    push_valid,
  output logic                    push_write,
  output logic [39:0]             push_line_addr,
  output logic [15:0]             push_tag,
  output logic                    push_table_write,
  output logic [63:0]             push_entry,
  output logic [2:0]              push_entry_slot,
  output logic [INDEX_W-1:0]      push_index,

  // Migration slot
  input  logic                    slot_active,
  input  logic [33:0]             slot_page,
  input  logic [33:0]             slot_frame,
  output logic                    s2_request_valid,
  output logic [33:0]             s2_page,
  output logic                    s3_request_valid,
  output logic                    s3_write,
  output logic [5:0]              s3_line,
  input  logic                    s3_slot_hit,
  input  logic                    s3_slot_promote,
  input  logic [1:0]              s3_line_state,
  input  logic                    s4_phase_ok,
  input  logic                    issue_phase_ok,
  input  logic                    hole_phase_ok,

  // Host buffer accesses
  output logic                    s4_buffer_op,
  output logic                    s4_buffer_read,
  output logic                    s4_buffer_partial,
  output logic                    s4_buffer_write,
  output logic [5:0]              s4_line,
  output logic                    s4_cancel,

  // Heat and candidates
  output logic                    inc_valid,
  output logic [33:0]             inc_page,
  output logic                    compressed_access_valid,
  output logic [33:0]             compressed_access_page,
  output logic                    victim_valid,
  output logic [33:0]             victim_page,
  output logic                    demand_valid,
  output logic [33:0]             demand_page,

  // Status counters
  output logic                    count_hit,
  output logic                    count_miss
);

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================
  logic gated_clk;
  logic unit_enable_q;
  logic reset_q;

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
  // Stage registers
  // ==========================================================================
  // Fills and updates carry their page in the page bits of the line address.
  logic [1:0]              s1_op_q;
  logic                    s1_write_q;
  logic                    s1_full_q;
  logic [39:0]             s1_line_addr_q;
  logic [15:0]             s1_tag_q;
  logic                    s1_replayed_q;
  logic [INDEX_W-1:0]      s1_index_q;
  logic [63:0]             s1_entry_q;
  logic [MISS_INDEX_W-1:0] s1_miss_q;

  logic [1:0]              s2_op_q;
  logic                    s2_write_q;
  logic                    s2_full_q;
  logic [39:0]             s2_line_addr_q;
  logic [15:0]             s2_tag_q;
  logic                    s2_replayed_q;
  logic [INDEX_W-1:0]      s2_index_q;
  logic [63:0]             s2_entry_q;
  logic [MISS_INDEX_W-1:0] s2_miss_q;

  logic [1:0]              s3_op_q;
  logic                    s3_write_q;
  logic                    s3_full_q;
  logic [39:0]             s3_line_addr_q;
  logic [15:0]             s3_tag_q;
  logic                    s3_replayed_q;
  logic [INDEX_W-1:0]      s3_index_q;
  logic                    s3_force_q;
  logic [63:0]             s3_entry_q;
  logic [MISS_INDEX_W-1:0] s3_miss_q;
  logic [33:0]             s3_tag_word_q [4];
  logic [63:0]             s3_entry_word_q [4];

  logic [1:0]              s4_op_q;
  logic                    s4_write_q;
  logic                    s4_full_q;
  logic [39:0]             s4_line_addr_q;
  logic [15:0]             s4_tag_q;
  logic                    s4_replayed_q;
  logic [INDEX_W-1:0]      s4_index_q;
  logic                    s4_force_q;
  logic [3:0]              s4_hit_q;
  logic [63:0]             s4_entry_word_q [4];
  logic                    s4_slot_hit_q;
  logic                    s4_slot_promote_q;
  logic [1:0]              s4_line_state_q;
  logic                    s4_wrote_q;
  logic [1:0]              s4_wrote_way_q;
  logic [33:0]             s4_wrote_tag_word_q;
  logic [63:0]             s4_wrote_entry_q;
  logic                    s4_switched_q;
  logic [39:0]             s4_table_addr_q;
  logic [63:0]             s4_switch_entry_q;

  logic                    s5_compressed_q;
  logic [33:0]             s5_page_q;
  logic                    s5_served_q;
  logic                    s6_served_q;
  logic                    buffer_read_ok;

  logic [33:0]             s1_page;
  logic [33:0]             s2_page_bits;
  logic [33:0]             s3_page_bits;
  logic [33:0]             s4_page;
  logic [7:0]              s1_set;
  logic [7:0]              s3_set;

  assign s1_page      = s1_line_addr_q[39:6];
  assign s2_page_bits = s2_line_addr_q[39:6];
  assign s3_page_bits = s3_line_addr_q[39:6];
  assign s4_page      = s4_line_addr_q[39:6];
  assign s1_set       = s1_line_addr_q[13:6];
  assign s3_set       = s3_line_addr_q[13:6];

  // ==========================================================================
  // Tag invalidation sweep after reset
  // ==========================================================================
  logic       init_active_q;
  logic [7:0] init_set_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      init_active_q <= 1'b1;
      init_set_q    <= 8'd0;
    end else if (init_active_q) begin
      init_set_q <= init_set_q + 8'd1;
      if (init_set_q == 8'hff) begin
        init_active_q <= 1'b0;
      end
    end
  end

  assign init_done = ~init_active_q & ~reset_q;

  // ==========================================================================
  // S1 source
  // ==========================================================================
  // The macros write at S3, so an S1 slot two cycles after a fill or update
  // stays empty. The credit keeps S0 empty for that slot.
  logic s2_is_write_op;
  logic internal_slot;
  logic take_update;
  logic take_fill;
  logic take_replay;
  logic [1:0] s1_op_d;

  assign s2_is_write_op = (s2_op_q == OP_FILL) | (s2_op_q == OP_UPDATE);
  assign internal_slot  = ~s0_valid & ~s2_is_write_op & ~init_active_q & ~reset_q;

  assign take_update = internal_slot & update_valid;
  assign take_fill   = internal_slot & ~update_valid & fill_valid;
  assign take_replay = internal_slot & ~update_valid & ~fill_valid & replay_ready & replay_room & issue_phase_ok;

  assign update_take    = take_update;
  assign fill_take      = take_fill;
  assign replay_take    = take_replay;

  always_comb begin
    s1_op_d = OP_NONE;
    if (s0_valid) begin
      s1_op_d = OP_REQUEST;
    end else if (take_update) begin
      s1_op_d = OP_UPDATE;
    end else if (take_fill) begin
      s1_op_d = OP_FILL;
    end else if (take_replay) begin
      s1_op_d = OP_REQUEST;
    end
  end

  // Replays go first whenever the block owes them a slot
  assign hole_request = update_valid | fill_valid | (replay_ready & hole_phase_ok);

  // ==========================================================================
  // Switch and fill hazards for operations in flight
  // ==========================================================================
  logic s3_write_event;
  logic switch_now;
  logic fill_now;
  logic s2_same_as_s3;
  logic s4_same_as_s3;
  logic fill_same_as_switch;

  assign fill_same_as_switch = (fill_page == s3_page_bits);
  assign s2_same_as_s3 = (s2_page_bits == s3_page_bits);
  assign s4_same_as_s3 = (s4_page == s3_page_bits);

  // ==========================================================================
  // Stage shift
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      s1_op_q <= OP_NONE;
      s2_op_q <= OP_NONE;
      s3_op_q <= OP_NONE;
      s4_op_q <= OP_NONE;
    end else begin
      s1_op_q <= s1_op_d;
      s2_op_q <= s1_op_q;
      s3_op_q <= s2_op_q;
      s4_op_q <= s3_op_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s0_valid) begin
      s1_write_q     <= s0_write;
      s1_full_q      <= s0_full;
      s1_line_addr_q <= s0_line_addr;
      s1_tag_q       <= s0_tag;
      s1_replayed_q  <= 1'b0;
      s1_index_q     <= alloc_index;
    end else if (take_update) begin
      s1_write_q     <= 1'b0;
      s1_line_addr_q <= {update_page, 6'd0};
      s1_replayed_q  <= 1'b0;
      s1_entry_q     <= update_entry;
    end else if (take_fill) begin
      s1_write_q     <= 1'b0;
      s1_line_addr_q <= {fill_page, 6'd0};
      s1_replayed_q  <= 1'b0;
      s1_entry_q     <= (switch_now & fill_same_as_switch) ? s3_entry_q : fill_entry;
      s1_miss_q      <= fill_index;
    end else if (take_replay) begin
      s1_write_q     <= replay_write;
      s1_full_q      <= replay_full;
      s1_line_addr_q <= replay_line_addr;
      s1_tag_q       <= replay_tag;
      s1_replayed_q  <= 1'b1;
      s1_index_q     <= replay_index;
    end
  end

  // Forced replays: a request that read its set before a fill or switch of
  // its page at S3 may hold a stale entry. S1 is always empty at that edge.
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      s3_force_q <= 1'b0;
      s4_force_q <= 1'b0;
    end else begin
      s3_force_q <= s3_write_event & s2_same_as_s3 & (s2_op_q == OP_REQUEST);
      s4_force_q <= s3_force_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s1_op_q != OP_NONE) begin
      s2_write_q     <= s1_write_q;
      s2_full_q      <= s1_full_q;
      s2_line_addr_q <= s1_line_addr_q;
      s2_tag_q       <= s1_tag_q;
      s2_replayed_q  <= s1_replayed_q;
      s2_index_q     <= s1_index_q;
      s2_miss_q      <= s1_miss_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s1_op_q != OP_NONE) begin
      s2_entry_q <= s1_entry_q;
    end
  end

  // A fill of the switched page still in flight takes the new entry
  always_ff @(posedge gated_clk) begin
    if (switch_now && s2_same_as_s3 && s2_op_q == OP_FILL) begin
      s3_entry_q <= s3_entry_q;
    end else if (s2_op_q != OP_NONE) begin
      s3_entry_q <= s2_entry_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s2_op_q != OP_NONE) begin
      s3_write_q     <= s2_write_q;
      s3_full_q      <= s2_full_q;
      s3_line_addr_q <= s2_line_addr_q;
      s3_tag_q       <= s2_tag_q;
      s3_replayed_q  <= s2_replayed_q;
      s3_index_q     <= s2_index_q;
      s3_miss_q      <= s2_miss_q;
    end
  end

  // ==========================================================================
  // Tag and entry macros
  // ==========================================================================
  logic        macro_enable;
  logic [3:0]  tag_write;
  logic [3:0]  entry_write;
  logic [7:0]  macro_address;
  logic [33:0] tag_write_word;
  logic [63:0] entry_write_word;
  logic [33:0] tag_read_word [4];
  logic [63:0] entry_read_word [4];

  trm_sram_tag u_tag_way0 (
    .clk        (gated_clk),
    .enable     (macro_enable),
    .write      (tag_write[0]),
    .address    (macro_address),
    .write_data (tag_write_word),
    .read_data  (tag_read_word[0])
  );

  trm_sram_tag u_tag_way1 (
    .clk        (gated_clk),
    .enable     (macro_enable),
    .write      (tag_write[1]),
    .address    (macro_address),
    .write_data (tag_write_word),
    .read_data  (tag_read_word[1])
  );

  trm_sram_tag u_tag_way2 (
    .clk        (gated_clk),
    .enable     (macro_enable),
    .write      (tag_write[2]),
    .address    (macro_address),
    .write_data (tag_write_word),
    .read_data  (tag_read_word[2])
  );

  trm_sram_tag u_tag_way3 (
    .clk        (gated_clk),
    .enable     (macro_enable),
    .write      (tag_write[3]),
    .address    (macro_address),
    .write_data (tag_write_word),
    .read_data  (tag_read_word[3])
  );

  trm_sram_entry u_entry_way0 (
    .clk        (gated_clk),
    .enable     (macro_enable),
    .write      (entry_write[0]),
    .address    (macro_address),
    .write_data (entry_write_word),
    .read_data  (entry_read_word[0])
  );

  trm_sram_entry u_entry_way1 (
    .clk        (gated_clk),
    .enable     (macro_enable),
    .write      (entry_write[1]),
    .address    (macro_address),
    .write_data (entry_write_word),
    .read_data  (entry_read_word[1])
  );

  trm_sram_entry u_entry_way2 (
    .clk        (gated_clk),
    .enable     (macro_enable),
    .write      (entry_write[2]),
    .address    (macro_address),
    .write_data (entry_write_word),
    .read_data  (entry_read_word[2])
  );

  trm_sram_entry u_entry_way3 (
    .clk        (gated_clk),
    .enable     (macro_enable),
    .write      (entry_write[3]),
    .address    (macro_address),
    .write_data (entry_write_word),
    .read_data  (entry_read_word[3])
  );

  // Read data registered at the end of S2
  always_ff @(posedge gated_clk) begin
    if (s2_op_q != OP_NONE) begin
      for (int way = 0; way < 4; way++) begin
        s3_tag_word_q[way]   <= tag_read_word[way];
        s3_entry_word_q[way] <= entry_read_word[way];
      end
    end
  end

  // ==========================================================================
  // S3: way compare, victim choice, writes
  // ==========================================================================
  logic [25:0] s3_page_tag;
  logic [33:0] current_tag [4];
  logic [63:0] current_entry [4];
  logic [3:0]  s3_hit;
  logic [3:0]  way_valid;
  logic [3:0]  way_excluded;
  logic        slot_in_set;
  logic [1:0]  victim_rr_q;
  logic [1:0]  victim_way;
  logic [1:0]  hit_way;
  logic        s3_any_hit;
  logic        victim_found;
  logic [1:0]  write_way;
  logic        s3_write_now;
  logic        commit_update;

  assign s3_page_tag = s3_line_addr_q[39:14];
  assign slot_in_set = slot_active & (slot_page[7:0] == s3_set);

  // Tags as they stand after the write of the operation one stage ahead
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      current_tag[way]   = s3_tag_word_q[way];
      current_entry[way] = s3_entry_word_q[way];
      if (s4_wrote_q && s4_wrote_way_q == way[1:0] && s4_page[7:0] == s3_set) begin
        current_tag[way]   = s4_wrote_tag_word_q;
        current_entry[way] = s4_wrote_entry_q;
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_valid[way]    = current_tag[way][TAGWORD_VALID];
      s3_hit[way]       = current_tag[way][TAGWORD_VALID]
                        & (current_tag[way][TAGWORD_TAG_MSB:TAGWORD_TAG_LSB] == s3_page_tag);
      way_excluded[way] = slot_in_set
                        & current_tag[way][TAGWORD_VALID]
                        & (current_tag[way][TAGWORD_TAG_MSB:TAGWORD_TAG_LSB] == slot_page[33:8]);
    end
  end

  always_comb begin
    hit_way    = 2'd0;
    s3_any_hit = 1'b0;
    for (int way = 3; way >= 0; way--) begin
      if (s3_hit[way]) begin
        hit_way    = way[1:0];
        s3_any_hit = 1'b1;
      end
    end
  end

  // Victim: an invalid way first, then round robin, never the slot page's way
  always_comb begin
    victim_way   = victim_rr_q;
    victim_found = 1'b0;
    for (int way = 3; way >= 0; way--) begin
      if (!way_valid[way] && !way_excluded[way]) begin
        victim_way   = way[1:0];
        victim_found = 1'b1;
      end
    end
    if (!victim_found) begin
      for (int step = 3; step >= 0; step--) begin
        if (!way_excluded[victim_rr_q + step[1:0]]) begin
          victim_way = victim_rr_q + step[1:0];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      victim_rr_q <= 2'd0;
    end else if (s3_op_q == OP_FILL && !s3_any_hit) begin
      victim_rr_q <= victim_rr_q + 2'd1;
    end
  end

  assign commit_update = (s3_op_q == OP_UPDATE) & update_commit_ok;
  assign switch_now    = commit_update;
  assign fill_now      = (s3_op_q == OP_FILL);
  assign s3_write_event = switch_now | fill_now;

  assign write_way    = s3_any_hit ? hit_way : victim_way;
  assign s3_write_now = fill_now | (commit_update & s3_any_hit);

  // S1 is empty whenever S3 holds a fill or an update, so the address and the
  // enable come from the stage registers alone; only the write enables wait
  // for the way compare.
  logic s3_is_write_op;

  assign s3_is_write_op = (s3_op_q == OP_FILL) | (s3_op_q == OP_UPDATE);

  always_comb begin
    tag_write        = 4'd0;
    entry_write      = 4'd0;
    macro_enable     = (s1_op_q != OP_NONE) | s3_is_write_op;
    macro_address    = s3_is_write_op ? s3_set : s1_set;
    tag_write_word   = {1'b1, s3_page_tag, 7'd0};
    entry_write_word = s3_entry_q;
    if (init_active_q) begin
      macro_enable   = 1'b1;
      macro_address  = init_set_q;
      tag_write      = 4'hf;
      tag_write_word = '0;
    end else if (s3_write_now) begin
      entry_write[write_way] = 1'b1;
      if (fill_now) begin
        tag_write[write_way] = 1'b1;
      end
    end
  end

  assign fill_done       = fill_now;
  assign fill_done_index = s3_miss_q;
  assign switch_valid    = switch_now;
  assign switch_page     = s3_page_bits;
  assign switch_entry    = s3_entry_q;
  assign update_abort    = (s3_op_q == OP_UPDATE) & ~update_commit_ok;

  // Remap victims offered as demotion candidates
  assign victim_valid = fill_now & ~s3_any_hit
                      & current_tag[victim_way][TAGWORD_VALID]
                      & current_entry[victim_way][ENTRY_MAPPED]
                      & ~current_entry[victim_way][ENTRY_COMPRESSED];
  assign victim_page  = {current_tag[victim_way][TAGWORD_TAG_MSB:TAGWORD_TAG_LSB], s3_set};

  // Slot check
  assign s2_request_valid = (s2_op_q == OP_REQUEST);
  assign s2_page          = s2_page_bits;
  assign s3_request_valid = (s3_op_q == OP_REQUEST);
  assign s3_write         = s3_write_q;
  assign s3_line          = s3_line_addr_q[5:0];

  // ==========================================================================
  // S3 to S4
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (s3_op_q != OP_NONE) begin
      s4_write_q        <= s3_write_q;
      s4_full_q         <= s3_full_q;
      s4_line_addr_q    <= s3_line_addr_q;
      s4_tag_q          <= s3_tag_q;
      s4_replayed_q     <= s3_replayed_q;
      s4_index_q        <= s3_index_q;
      s4_hit_q          <= s3_hit;
      s4_slot_hit_q     <= s3_slot_hit;
      s4_slot_promote_q <= s3_slot_promote;
      s4_line_state_q   <= s3_line_state;
      for (int way = 0; way < 4; way++) begin
        s4_entry_word_q[way] <= current_entry[way];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      s4_wrote_q    <= 1'b0;
      s4_switched_q <= 1'b0;
    end else begin
      s4_wrote_q    <= s3_write_now & ~init_active_q;
      s4_switched_q <= switch_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s3_write_now) begin
      s4_wrote_way_q      <= write_way;
      s4_wrote_tag_word_q <= fill_now ? {1'b1, s3_page_tag, 7'd0} : current_tag[write_way];
      s4_wrote_entry_q    <= s3_entry_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (switch_now) begin
      s4_table_addr_q   <= update_table_addr;
      s4_switch_entry_q <= s3_entry_q;
    end
  end

  // ==========================================================================
  // S4: entry select, translation and outcome
  // ==========================================================================
  logic        s4_request;
  logic        s4_hit;
  logic [63:0] s4_entry;
  logic        s4_mapped;
  logic        s4_compressed;
  logic [33:0] s4_frame;
  logic        s4_slot;
  logic        s4_forced;
  logic        line_ready;
  logic        line_here;
  logic        buffer_go;
  logic        memory_go;
  logic        to_replay;
  logic [1:0]  wait_reason;
  logic        demand_now;
  logic [33:0] memory_frame;
  logic        cancel_now;

  assign s4_request = (s4_op_q == OP_REQUEST);
  assign s4_hit     = |s4_hit_q;

  always_comb begin
    s4_entry = s4_entry_word_q[0];
    for (int way = 3; way >= 0; way--) begin
      if (s4_hit_q[way]) begin
        s4_entry = s4_entry_word_q[way];
      end
    end
  end

  assign s4_mapped     = s4_entry[ENTRY_MAPPED];
  assign s4_compressed = s4_entry[ENTRY_MAPPED] & s4_entry[ENTRY_COMPRESSED];
  assign s4_frame      = s4_mapped ? s4_entry[33:0] : s4_page;
  assign s4_slot       = s4_slot_hit_q & slot_active;

  // A fill or switch of this page at S3 in this cycle also sends it to replay
  assign s4_forced = s4_force_q | (s3_write_event & s4_same_as_s3) | s4_older_pending;

  // Line in the buffer: page A of a demotion, page B of a promotion
  assign line_here  = s4_slot_promote_q ? (s4_line_state_q != LINE_IDLE)
                                        : ((s4_line_state_q == LINE_ARRIVED) | (s4_line_state_q == LINE_SENT));
  assign line_ready = s4_slot_promote_q ? ((s4_line_state_q == LINE_IN_B) | (s4_line_state_q == LINE_WRITTEN))
                                        : (s4_line_state_q == LINE_ARRIVED);

  always_comb begin
    buffer_go    = 1'b0;
    memory_go    = 1'b0;
    to_replay    = 1'b0;
    wait_reason  = WAIT_NONE;
    demand_now   = 1'b0;
    cancel_now   = 1'b0;
    memory_frame = s4_frame;
    if (s4_request) begin
      if (s4_forced) begin
        to_replay = 1'b1;
      end else if (!s4_hit) begin
        to_replay   = 1'b1;
        wait_reason = WAIT_FILL;
      end else if (s4_slot && !s4_slot_promote_q) begin
        // Demotion: the old frame stays complete, page A mirrors it
        if (!s4_write_q) begin
          if (line_here && s4_phase_ok && buffer_read_ok) begin
            buffer_go = 1'b1;
          end else begin
            memory_go = 1'b1;
          end
        end else if (s4_line_state_q == LINE_SENT) begin
          memory_go  = 1'b1;
          cancel_now = 1'b1;
        end else if (s4_line_state_q == LINE_READING) begin
          to_replay   = 1'b1;
          wait_reason = WAIT_MIGRATION;
        end else if (s4_line_state_q == LINE_ARRIVED) begin
          if (s4_phase_ok) begin
            buffer_go = 1'b1;
            memory_go = 1'b1;
          end else begin
            to_replay = 1'b1;
          end
        end else begin
          memory_go = 1'b1;
        end
      end else if (s4_slot) begin
        // Promotion: page B serves the page, writes also go to the new frame
        memory_frame = slot_frame;
        if (!s4_write_q) begin
          if (line_here && s4_phase_ok && buffer_read_ok) begin
            buffer_go = 1'b1;
          end else if (line_here) begin
            to_replay = 1'b1;
          end else begin
            to_replay   = 1'b1;
            wait_reason = WAIT_MIGRATION;
          end
        end else if (line_ready) begin
          if (s4_phase_ok) begin
            buffer_go = 1'b1;
            memory_go = 1'b1;
          end else begin
            to_replay = 1'b1;
          end
        end else begin
          to_replay   = 1'b1;
          wait_reason = WAIT_MIGRATION;
        end
      end else if (s4_compressed) begin
        to_replay   = 1'b1;
        wait_reason = WAIT_MIGRATION;
        demand_now  = 1'b1;
      end else begin
        memory_go = 1'b1;
      end
    end
  end

  // A buffer-served read needs the response holding register free at S6
  assign buffer_read_ok = buffer_rsp_free & ~s5_served_q & ~s6_served_q;

  assign s3_index        = s3_index_q;
  assign s4_index        = s4_index_q;
  assign s4_done         = s4_request & ~to_replay;
  assign s4_to_replay    = s4_request & to_replay;
  assign s4_wait         = wait_reason;
  assign s4_line_addr    = s4_line_addr_q;
  assign s4_tag          = s4_tag_q;
  assign s4_memory_write = memory_go & s4_write_q;

  // A write to the page in demotion that waits keeps its line out of the stream
  assign s4_hold_line    = to_replay & s4_slot & ~s4_slot_promote_q & s4_write_q;

  assign s4_buffer_op      = buffer_go;
  assign s4_buffer_read    = ~s4_write_q;
  assign s4_buffer_partial = s4_write_q & ~s4_full_q;
  assign s4_buffer_write   = buffer_go & s4_write_q;
  assign s4_line           = s4_line_addr_q[5:0];
  assign s4_cancel         = cancel_now;

  assign demand_valid = demand_now;
  assign demand_page  = s4_page;

  // Memory request: a host access, or the table write of a switch
  assign push_valid       = memory_go | s4_switched_q;
  assign push_write       = s4_switched_q | s4_write_q;
  assign push_line_addr   = s4_switched_q ? s4_table_addr_q : {memory_frame, s4_line_addr_q[5:0]};
  assign push_tag         = s4_tag_q;
  assign push_table_write = s4_switched_q;
  assign push_entry       = s4_switch_entry_q;
  assign push_entry_slot  = s4_page[2:0];
  assign push_index       = s4_index_q;

  assign count_hit  = s4_request & ~s4_replayed_q & s4_hit & unit_enable_q & ~reset_in & ~reset_q;
  assign count_miss = s4_request & ~s4_replayed_q & ~s4_hit & unit_enable_q & ~reset_in & ~reset_q;

  // ==========================================================================
  // S5: heat result of the access
  // ==========================================================================
  logic s4_new_request;

  assign s4_new_request = s4_request & ~s4_replayed_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      s5_compressed_q <= 1'b0;
      s5_served_q     <= 1'b0;
      s6_served_q     <= 1'b0;
    end else begin
      s5_compressed_q <= s4_new_request & s4_hit & s4_compressed & ~s4_slot;
      s5_served_q     <= buffer_go & ~s4_write_q;
      s6_served_q     <= s5_served_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s4_request) begin
      s5_page_q <= s4_page;
    end
  end

  assign compressed_access_valid = s5_compressed_q;
  assign compressed_access_page  = s5_page_q;

  // Heat count for each new host request, once
  assign inc_valid = (s1_op_q == OP_REQUEST) & ~s1_replayed_q & unit_enable_q & ~reset_in & ~reset_q;
  assign inc_page  = s1_page;

  // ==========================================================================
  // Credit terms
  // ==========================================================================
  logic [3:0] stage_request;
  logic [3:0] stage_write;

  assign stage_request  = {(s4_op_q == OP_REQUEST) | (s4_op_q == OP_UPDATE),
                           (s3_op_q == OP_REQUEST) | (s3_op_q == OP_UPDATE),
                           (s2_op_q == OP_REQUEST) | (s2_op_q == OP_UPDATE),
                           (s1_op_q == OP_REQUEST) | (s1_op_q == OP_UPDATE)};
  assign stage_write    = {((s4_op_q == OP_REQUEST) & s4_write_q) | (s4_op_q == OP_UPDATE),
                           ((s3_op_q == OP_REQUEST) & s3_write_q) | (s3_op_q == OP_UPDATE),
                           ((s2_op_q == OP_REQUEST) & s2_write_q) | (s2_op_q == OP_UPDATE),
                           ((s1_op_q == OP_REQUEST) & s1_write_q) | (s1_op_q == OP_UPDATE)};

  // An update holds a slot for the table write that it pushes at S4
  assign pipe_request_count  = 3'(stage_request[0]) + 3'(stage_request[1]) + 3'(stage_request[2])
                             + 3'(stage_request[3]);
  assign pipe_write_count    = 3'(stage_write[0]) + 3'(stage_write[1]) + 3'(stage_write[2])
                             + 3'(stage_write[3]);

  // ==========================================================================
  // Activity
  // ==========================================================================
  assign active = (s1_op_q != OP_NONE)
                | (s2_op_q != OP_NONE)
                | (s3_op_q != OP_NONE)
                | (s4_op_q != OP_NONE)
                | s4_wrote_q
                | s4_switched_q
                | s5_compressed_q
                | s5_served_q
                | s6_served_q
                | init_active_q
                | update_valid
                | fill_valid
                | replay_ready;

endmodule
