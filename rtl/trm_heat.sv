// ============================================================================
// trm_heat.sv
// Page heat counters with decay sweep
// ============================================================================

module trm_heat (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_en,

  input  logic        inc_valid,
  input  logic [33:0] inc_page,
  output logic        inc_count_valid,
  output logic [7:0]  inc_count,

  input  logic        query_valid,
  input  logic [33:0] query_page,
  output logic        query_done,
  output logic [7:0]  query_count,
  output logic        query_dropped,

  input  logic        decay_enable,
  input  logic [31:0] decay_period
);

  // --------------------------------------------------------------------------
  // Operation kinds
  // --------------------------------------------------------------------------
  localparam logic [1:0] KIND_INC   = 2'd0;
  localparam logic [1:0] KIND_QUERY = 2'd1;
  localparam logic [1:0] KIND_DECAY = 2'd2;
  localparam logic [1:0] KIND_CLEAR = 2'd3;

  logic        gated_clk;
  logic        reset_q;
  logic        enable_q;
  logic        unit_busy;

  // Hash
  logic [11:0] inc_hash;
  logic [11:0] query_hash;
  logic [1:0]  inc_bank;
  logic [6:0]  inc_word;
  logic [2:0]  inc_lane;
  logic [1:0]  query_bank;
  logic [6:0]  query_word;
  logic [2:0]  query_lane;
  logic        query_drop;

  // Stage 1, ungated clock
  logic [3:0]  slot_valid_d;
  logic [1:0]  slot_kind_d [4];
  logic [6:0]  slot_word_d [4];
  logic [2:0]  slot_lane_d [4];
  logic [3:0]  slot_valid_q;
  logic [1:0]  slot_kind_q [4];
  logic [6:0]  slot_word_q [4];
  logic [2:0]  slot_lane_q [4];
  logic        drop1_q;

  // Stage 2
  logic [3:0]  s2_valid_q;
  logic [1:0]  s2_kind_q [4];
  logic [6:0]  s2_word_q [4];
  logic [2:0]  s2_lane_q [4];
  logic [2:0]  bypass_d [4];
  logic        drop2_q;

  // Stage 3
  logic [3:0]  s3_valid_q;
  logic [1:0]  s3_kind_q [4];
  logic [6:0]  s3_word_q [4];
  logic [2:0]  s3_lane_q [4];
  logic [2:0]  s3_bypass_q [4];
  logic [63:0] s3_read_q [4];
  logic        drop3_q;

  // Modify
  logic [63:0] base_word [4];
  logic [7:0]  old_count [4];
  logic [7:0]  new_count [4];
  logic [63:0] new_word [4];
  logic [3:0]  inc_done;
  logic [3:0]  query_hit;
  logic [7:0]  inc_result;
  logic [7:0]  query_result;

  // Stages 4 to 6, written words kept for the bypass
  logic [3:0]  s4_valid_q;
  logic [6:0]  s4_word_q [4];
  logic [63:0] s4_data_q [4];
  logic [3:0]  s5_valid_q;
  logic [6:0]  s5_word_q [4];
  logic [63:0] s5_data_q [4];
  logic [63:0] s6_data_q [4];

  // Bank read data
  logic [63:0] bank_read_data [4];

  // Sweep
  logic [3:0]  sweep_active_q;
  logic [6:0]  sweep_pointer_q [4];
  logic        sweep_clear_q;
  logic        sweep_pending_q;
  logic [3:0]  sweep_issue;
  logic [3:0]  word_busy;
  logic [31:0] decay_timer_q;
  logic [31:0] decay_timer_next;
  logic        decay_request_q;
  logic        decay_on;
  logic        decay_due;
  logic        sweep_start;

  // Outputs
  logic        inc_count_valid_q;
  logic [7:0]  inc_count_q;
  logic        query_done_q;
  logic [7:0]  query_count_q;
  logic        query_dropped_q;

  // --------------------------------------------------------------------------
  // Unit clock gate and reset register
  // --------------------------------------------------------------------------
  // The reset register, the enable, the decay timer and stage 1 run on the
  // ungated clock, so that an operation presented in any cycle is captured
  // and the gated clock runs from the next edge on.
  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  assign unit_busy = inc_valid
                   | query_valid
                   | (|slot_valid_q)
                   | drop1_q
                   | (|s2_valid_q)
                   | drop2_q
                   | (|s3_valid_q)
                   | drop3_q
                   | (|s4_valid_q)
                   | (|s5_valid_q)
                   | inc_count_valid_q
                   | query_done_q
                   | query_dropped_q
                   | (|sweep_active_q)
                   | sweep_clear_q
                   | sweep_pending_q
                   | decay_request_q
                   | reset_in
                   | reset_q;

  always_ff @(posedge clk) begin
    enable_q <= unit_busy;
  end

  trm_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Hash and bank slots
  // --------------------------------------------------------------------------
  assign inc_hash   = inc_page[11:0] ^ inc_page[23:12] ^ {2'b00, inc_page[33:24]};
  assign query_hash = query_page[11:0] ^ query_page[23:12] ^ {2'b00, query_page[33:24]};

  assign inc_bank   = inc_hash[1:0];
  assign inc_word   = inc_hash[8:2];
  assign inc_lane   = inc_hash[11:9];
  assign query_bank = query_hash[1:0];
  assign query_word = query_hash[8:2];
  assign query_lane = query_hash[11:9];

  // Query drop rule
  // A query yields its bank to an increment of the same cycle, and is not
  // answered while the counters are cleared after reset.
  assign query_drop = (inc_valid & (inc_bank == query_bank)) | sweep_clear_q;

  // Sweep slots
  // The sweep takes a bank only when no increment or query wants it, and
  // never enters a word that an operation in stages 1 to 4 still holds, so
  // an increment that overlaps a decay of its word always follows it.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      word_busy[b] = (slot_valid_q[b] & (slot_word_q[b] == sweep_pointer_q[b]))
                   | (s2_valid_q[b] & (s2_word_q[b] == sweep_pointer_q[b]))
                   | (s3_valid_q[b] & (s3_word_q[b] == sweep_pointer_q[b]))
                   | (s4_valid_q[b] & (s4_word_q[b] == sweep_pointer_q[b]));
      sweep_issue[b] = enable_q
                     & ~reset_q
                     & sweep_active_q[b]
                     & ~word_busy[b]
                     & ~(inc_valid & (inc_bank == 2'(b)))
                     & ~(query_valid & ~query_drop & (query_bank == 2'(b)));
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot_valid_d[b] = 1'b0;
      slot_kind_d[b]  = sweep_clear_q ? KIND_CLEAR : KIND_DECAY;
      slot_word_d[b]  = sweep_pointer_q[b];
      slot_lane_d[b]  = inc_lane;
      if (inc_valid & (inc_bank == 2'(b))) begin
        slot_valid_d[b] = 1'b1;
        slot_kind_d[b]  = KIND_INC;
        slot_word_d[b]  = inc_word;
      end else if (query_valid & ~query_drop & (query_bank == 2'(b))) begin
        slot_valid_d[b] = 1'b1;
        slot_kind_d[b]  = KIND_QUERY;
        slot_word_d[b]  = query_word;
        slot_lane_d[b]  = query_lane;
      end else if (sweep_issue[b]) begin
        slot_valid_d[b] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 (ungated clock)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_q) begin
      slot_valid_q <= 4'b0000;
      drop1_q      <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid_d;
      drop1_q      <= query_valid & query_drop;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (slot_valid_d[b]) begin
        slot_kind_q[b] <= slot_kind_d[b];
        slot_word_q[b] <= slot_word_d[b];
        slot_lane_q[b] <= slot_lane_d[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter banks
  // --------------------------------------------------------------------------
  trm_regfile_heat u_bank0 (
    .clk           (gated_clk),
    .read_enable   (slot_valid_q[0]),
    .read_address  (slot_word_q[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (s4_valid_q[0]),
    .write_address (s4_word_q[0]),
    .write_data    (s4_data_q[0]),
    .write_mask    ({64{1'b1}})
  );

  trm_regfile_heat u_bank1 (
    .clk           (gated_clk),
    .read_enable   (slot_valid_q[1]),
    .read_address  (slot_word_q[1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (s4_valid_q[1]),
    .write_address (s4_word_q[1]),
    .write_data    (s4_data_q[1]),
    .write_mask    ({64{1'b1}})
  );

  trm_regfile_heat u_bank2 (
    .clk           (gated_clk),
    .read_enable   (slot_valid_q[2]),
    .read_address  (slot_word_q[2]),
    .read_data     (bank_read_data[2]),
    .write_enable  (s4_valid_q[2]),
    .write_address (s4_word_q[2]),
    .write_data    (s4_data_q[2]),
    .write_mask    ({64{1'b1}})
  );

  trm_regfile_heat u_bank3 (
    .clk           (gated_clk),
    .read_enable   (slot_valid_q[3]),
    .read_address  (slot_word_q[3]),
    .read_data     (bank_read_data[3]),
    .write_enable  (s4_valid_q[3]),
    .write_address (s4_word_q[3]),
    .write_data    (s4_data_q[3]),
    .write_mask    ({64{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Stage 2, bank read and bypass select
  // --------------------------------------------------------------------------
  // A word is written three edges after it is read, so an operation can
  // read a word that one of the three operations ahead of it in its bank has
  // not yet written. The youngest such write is chosen here and taken from
  // stage 4, 5 or 6 in the modify stage.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (s3_valid_q[b] & (s3_kind_q[b] != KIND_QUERY) & (s3_word_q[b] == s2_word_q[b])) begin
        bypass_d[b] = 3'b001;
      end else if (s4_valid_q[b] & (s4_word_q[b] == s2_word_q[b])) begin
        bypass_d[b] = 3'b010;
      end else if (s5_valid_q[b] & (s5_word_q[b] == s2_word_q[b])) begin
        bypass_d[b] = 3'b100;
      end else begin
        bypass_d[b] = 3'b000;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      s2_valid_q <= 4'b0000;
      drop2_q    <= 1'b0;
    end else begin
      s2_valid_q <= slot_valid_q;
      drop2_q    <= drop1_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (slot_valid_q[b]) begin
        s2_kind_q[b] <= slot_kind_q[b];
        s2_word_q[b] <= slot_word_q[b];
        s2_lane_q[b] <= slot_lane_q[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3, read data register and modify
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      s3_valid_q <= 4'b0000;
      drop3_q    <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
      drop3_q    <= drop2_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (s2_valid_q[b]) begin
        s3_kind_q[b]   <= s2_kind_q[b];
        s3_word_q[b]   <= s2_word_q[b];
        s3_lane_q[b]   <= s2_lane_q[b];
        s3_bypass_q[b] <= bypass_d[b];
        s3_read_q[b]   <= bank_read_data[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (s3_bypass_q[b][0]) begin
        base_word[b] = s4_data_q[b];
      end else if (s3_bypass_q[b][1]) begin
        base_word[b] = s5_data_q[b];
      end else if (s3_bypass_q[b][2]) begin
        base_word[b] = s6_data_q[b];
      end else begin
        base_word[b] = s3_read_q[b];
      end

      old_count[b] = base_word[b][8*s3_lane_q[b] +: 8];
      new_count[b] = (old_count[b] == 8'hFF) ? 8'hFF : old_count[b] + 8'd1;

      // Decay halves all eight counters of the word
      for (int lane = 0; lane < 8; lane++) begin
        case (s3_kind_q[b])
          KIND_DECAY: new_word[b][8*lane +: 8] = {1'b0, base_word[b][8*lane+1 +: 7]};
          KIND_CLEAR: new_word[b][8*lane +: 8] = 8'h00;
          default: begin
            if (s3_lane_q[b] == 3'(lane)) begin
              new_word[b][8*lane +: 8] = new_count[b];
            end else begin
              new_word[b][8*lane +: 8] = base_word[b][8*lane +: 8];
            end
          end
        endcase
      end

      inc_done[b]  = s3_valid_q[b] & (s3_kind_q[b] == KIND_INC);
      query_hit[b] = s3_valid_q[b] & (s3_kind_q[b] == KIND_QUERY);
    end
  end

  // Result select, at most one increment and one query per cycle
  always_comb begin
    inc_result   = 8'h00;
    query_result = 8'h00;
    for (int b = 0; b < 4; b++) begin
      inc_result   = inc_result | (new_count[b] & {8{inc_done[b]}});
      query_result = query_result | (old_count[b] & {8{query_hit[b]}});
    end
  end

  // --------------------------------------------------------------------------
  // Stages 4 to 6, write and bypass history
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      s4_valid_q <= 4'b0000;
      s5_valid_q <= 4'b0000;
    end else begin
      s4_valid_q <= s3_valid_q & ~query_hit;
      s5_valid_q <= s4_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (s3_valid_q[b] & ~query_hit[b]) begin
        s4_word_q[b] <= s3_word_q[b];
        s4_data_q[b] <= new_word[b];
      end
      if (s4_valid_q[b]) begin
        s5_word_q[b] <= s4_word_q[b];
        s5_data_q[b] <= s4_data_q[b];
      end
      if (s5_valid_q[b]) begin
        s6_data_q[b] <= s5_data_q[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (reset_in | reset_q) begin
      inc_count_valid_q <= 1'b0;
      query_done_q      <= 1'b0;
      query_dropped_q   <= 1'b0;
    end else begin
      inc_count_valid_q <= |inc_done;
      query_done_q      <= |query_hit;
      query_dropped_q   <= drop3_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (|inc_done) begin
      inc_count_q <= inc_result;
    end
    if (|query_hit) begin
      query_count_q <= query_result;
    end
  end

  assign inc_count_valid = inc_count_valid_q;
  assign inc_count       = inc_count_q;
  assign query_done      = query_done_q;
  assign query_count     = query_count_q;
  assign query_dropped   = query_dropped_q;

  // --------------------------------------------------------------------------
  // Decay timer (ungated clock)
  // --------------------------------------------------------------------------
  // A due sweep is held as a request until a gated edge takes it.
  assign decay_on         = decay_enable & (decay_period != 32'd0);
  assign decay_timer_next = decay_timer_q + 32'd1;
  assign decay_due        = decay_on & (decay_timer_next >= decay_period);

  always_ff @(posedge clk) begin
    if (reset_q | ~decay_on | decay_due) begin
      decay_timer_q <= 32'd0;
    end else begin
      decay_timer_q <= decay_timer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      decay_request_q <= 1'b0;
    end else if (decay_due) begin
      decay_request_q <= 1'b1;
    end else if (enable_q) begin
      decay_request_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------
  // After reset the sweep clears every word once. Later sweeps halve every
  // counter, and a sweep that falls due while one runs starts when it ends.
  assign sweep_start = decay_on & (decay_request_q | sweep_pending_q) & (sweep_active_q == 4'b0000);

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      sweep_pending_q <= 1'b0;
      sweep_clear_q   <= 1'b1;
      sweep_active_q  <= 4'b1111;
      for (int b = 0; b < 4; b++) begin
        sweep_pointer_q[b] <= 7'd0;
      end
    end else begin
      if (sweep_active_q == 4'b0000) begin
        sweep_clear_q <= 1'b0;
      end

      if (sweep_start) begin
        sweep_pending_q <= 1'b0;
        sweep_active_q  <= 4'b1111;
      end else begin
        sweep_pending_q <= decay_on & (sweep_pending_q | decay_request_q);
        for (int b = 0; b < 4; b++) begin
          if (sweep_issue[b] & (sweep_pointer_q[b] == 7'd127)) begin
            sweep_active_q[b] <= 1'b0;
          end
        end
      end

      for (int b = 0; b < 4; b++) begin
        if (sweep_issue[b]) begin
          sweep_pointer_q[b] <= sweep_pointer_q[b] + 7'd1;
        end
      end
    end
  end

endmodule
