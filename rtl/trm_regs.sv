// ============================================================================
// trm_regs.sv
// Register port, register file and free lists
// ============================================================================

module trm_regs (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_en,

  input  logic        reg_clk,
  input  logic        reg_reset_in,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        frame_valid,
  output logic [33:0] frame,
  input  logic        frame_pop,
  output logic        run_valid,
  output logic [37:0] run,
  input  logic        run_pop,
  output logic [3:0]  release_space,
  input  logic        release_push,
  input  logic [37:0] release_address,
  input  logic [4:0]  release_count,

  output logic        manual_valid,
  output logic [33:0] manual_page,
  output logic        manual_demote,
  input  logic        manual_take,

  output logic        auto_migrate,
  output logic        decay_enable,
  output logic [45:6] table_base,
  output logic [7:0]  hot_threshold,
  output logic [7:0]  cold_threshold,
  output logic [3:0]  chunk_limit,
  output logic [31:0] decay_period,

  input  logic        status_ready,
  input  logic        status_migration_active,
  input  logic        status_promotion_held,
  input  logic        status_promotion_failed,
  input  logic        status_cmp_abort,
  output logic        status_failed_clear,

  input  logic        count_hit,
  input  logic        count_miss,
  input  logic        count_migration_done,
  input  logic        count_migration_cancelled
);

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------
  localparam logic [4:0] ADDR_ID              = 5'h00;
  localparam logic [4:0] ADDR_CTRL            = 5'h01;
  localparam logic [4:0] ADDR_STATUS          = 5'h02;
  localparam logic [4:0] ADDR_TABLE_BASE_LO   = 5'h03;
  localparam logic [4:0] ADDR_TABLE_BASE_HI   = 5'h04;
  localparam logic [4:0] ADDR_THRESHOLDS      = 5'h05;
  localparam logic [4:0] ADDR_CHUNK_LIMIT     = 5'h06;
  localparam logic [4:0] ADDR_DECAY_PERIOD    = 5'h07;
  localparam logic [4:0] ADDR_FRAME_PUSH_LO   = 5'h08;
  localparam logic [4:0] ADDR_FRAME_PUSH_HI   = 5'h09;
  localparam logic [4:0] ADDR_RUN_PUSH_LO     = 5'h0A;
  localparam logic [4:0] ADDR_RUN_PUSH_HI     = 5'h0B;
  localparam logic [4:0] ADDR_LIST_COUNT      = 5'h0C;
  localparam logic [4:0] ADDR_RELEASE_LO      = 5'h0D;
  localparam logic [4:0] ADDR_RELEASE_HI      = 5'h0E;
  localparam logic [4:0] ADDR_MIGRATE_LO      = 5'h0F;
  localparam logic [4:0] ADDR_MIGRATE_HI      = 5'h10;
  localparam logic [4:0] ADDR_HIT_COUNT       = 5'h11;
  localparam logic [4:0] ADDR_MISS_COUNT      = 5'h12;
  localparam logic [4:0] ADDR_MIGRATION_COUNT = 5'h13;

  localparam logic [31:0] ID_VALUE = 32'h54524D02;  // revision 2

  // Register port domain
  logic        reg_reset_q;
  logic        request_q;
  logic        ack_q;
  logic [15:2] address_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic        done_synced;
  logic        access_start;
  logic        access_finish;
  logic [1:0]  unused_offset;

  // Core domain, ungated clock
  logic        gated_clk;
  logic        reset_q;
  logic        enable_q;
  logic        unit_busy;
  logic        request_synced;
  logic        frame_pop_q;
  logic        run_pop_q;
  logic        release_push_q;
  logic [42:0] release_entry_q;
  logic        manual_take_q;
  logic        hit_q;
  logic        miss_q;
  logic        migration_done_q;
  logic        migration_cancelled_q;

  // Core domain, gated clock
  logic        access_done_q;
  logic        perform;
  logic        register_hit;
  logic [4:0]  word;
  logic        write_access;
  logic        read_access;
  logic [31:0] read_value;
  logic [31:0] rdata_core_q;

  logic        auto_migrate_q;
  logic        decay_enable_q;
  logic [45:6] table_base_q;
  logic [7:0]  hot_threshold_q;
  logic [7:0]  cold_threshold_q;
  logic [3:0]  chunk_limit_q;
  logic [31:0] decay_period_q;
  logic [31:0] frame_push_lo_q;
  logic [31:4] run_push_lo_q;
  logic [31:0] migrate_lo_q;
  logic        manual_pending_q;
  logic [33:0] manual_page_q;
  logic        manual_demote_q;
  logic        manual_keep_q;
  logic        migrate_request;
  logic [31:0] hit_count_q;
  logic [31:0] miss_count_q;
  logic [15:0] done_count_q;
  logic [15:0] cancel_count_q;

  // Lists
  logic        frame_push;
  logic [33:0] frame_push_data;
  logic [33:0] frame_head;
  logic [3:0]  frame_count;
  logic        run_push;
  logic [37:0] run_push_data;
  logic [37:0] run_head;
  logic [3:0]  run_count;
  logic        release_pop;
  logic [42:0] release_head;
  logic [3:0]  release_length;
  logic        release_nonempty;

  // --------------------------------------------------------------------------
  // Register port handshake (reg_clk)
  // --------------------------------------------------------------------------
  // The request level crosses to the core and the done level comes back.
  // Address, write flag and data stay in their capture flops, unchanged
  // while the request is high, and the read data register of the core is
  // stable while the done level is high.
  always_ff @(posedge reg_clk) begin
    reg_reset_q <= reg_reset_in;
  end

  trm_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk      (reg_clk),
    .data_in  (access_done_q),
    .data_out (done_synced)
  );

  // Byte offset within a register is ignored
  assign unused_offset = reg_addr[1:0];

  assign access_start  = reg_req & ~request_q & ~ack_q & ~done_synced & ~reg_reset_in & ~reg_reset_q;
  assign access_finish = request_q & done_synced;

  always_ff @(posedge reg_clk) begin
    if (reg_reset_in | reg_reset_q) begin
      ack_q <= 1'b0;
    end else if (access_finish) begin
      ack_q <= 1'b1;
    end else if (~reg_req) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset_q) begin
      request_q <= 1'b0;
    end else if (access_start) begin
      request_q <= 1'b1;
    end else if (access_finish) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (access_start) begin
      address_q <= reg_addr[15:2];
      write_q   <= reg_write;
      wdata_q   <= reg_wdata;
    end
    if (access_finish) begin
      rdata_q <= rdata_core_q;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

  // --------------------------------------------------------------------------
  // Unit clock gate, reset register and event capture (clk)
  // --------------------------------------------------------------------------
  // Events from the other units are registered on the ungated clock and
  // applied one edge later, so the enable can stay a register. Outputs that
  // an event will change at that edge are masked in the meantime.
  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  trm_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request_q),
    .data_out (request_synced)
  );

  always_ff @(posedge clk) begin
    frame_pop_q           <= frame_pop;
    run_pop_q             <= run_pop;
    release_push_q        <= release_push;
    manual_take_q         <= manual_take;
    hit_q                 <= count_hit;
    miss_q                <= count_miss;
    migration_done_q      <= count_migration_done;
    migration_cancelled_q <= count_migration_cancelled;
  end

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_entry_q <= {release_count, release_address};
    end
  end

  assign unit_busy = reset_in
                   | reset_q
                   | (request_synced ^ access_done_q)
                   | frame_pop
                   | run_pop
                   | release_push
                   | manual_take
                   | count_hit
                   | count_miss
                   | count_migration_done
                   | count_migration_cancelled;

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
  // Access decode
  // --------------------------------------------------------------------------
  // The done level follows the request level and is not reset, so an access
  // done before a core reset is still acknowledged, and one not yet done is
  // performed once the reset has ended.
  assign perform      = request_synced & ~access_done_q & ~reset_in & ~reset_q;
  assign register_hit = (address_q[15:7] == 9'd0);
  assign word         = address_q[6:2];
  assign write_access = perform & write_q & register_hit;
  assign read_access  = perform & ~write_q & register_hit;

  always_ff @(posedge gated_clk) begin
    access_done_q <= request_synced & (access_done_q | perform);
  end

  // Read mux
  always_comb begin
    read_value = 32'd0;
    if (register_hit) begin
      case (word)
        ADDR_ID:              read_value = ID_VALUE;
        ADDR_CTRL:            read_value = {30'd0, decay_enable_q, auto_migrate_q};
        ADDR_STATUS:          read_value = {24'd0,
                                            status_cmp_abort,
                                            status_promotion_failed,
                                            release_nonempty,
                                            run_count == 4'd0,
                                            frame_count == 4'd0,
                                            status_promotion_held,
                                            status_migration_active,
                                            status_ready};
        ADDR_TABLE_BASE_LO:   read_value = {table_base_q[31:6], 6'd0};
        ADDR_TABLE_BASE_HI:   read_value = {18'd0, table_base_q[45:32]};
        ADDR_THRESHOLDS:      read_value = {16'd0, cold_threshold_q, hot_threshold_q};
        ADDR_CHUNK_LIMIT:     read_value = {28'd0, chunk_limit_q};
        ADDR_DECAY_PERIOD:    read_value = decay_period_q;
        ADDR_LIST_COUNT:      read_value = {8'd0, 4'd0, release_length, 4'd0, run_count, 4'd0, frame_count};
        ADDR_RELEASE_LO:      read_value = release_nonempty ? release_head[31:0] : 32'd0;
        ADDR_RELEASE_HI:      read_value = release_nonempty ? {1'b1, 10'd0, release_head[42:38], 10'd0, release_head[37:32]} : 32'd0;
        ADDR_MIGRATE_LO:      read_value = migrate_lo_q;
        ADDR_HIT_COUNT:       read_value = hit_count_q;
        ADDR_MISS_COUNT:      read_value = miss_count_q;
        ADDR_MIGRATION_COUNT: read_value = {cancel_count_q, done_count_q};
        default:              read_value = 32'd0;
      endcase
    end
  end

  // STATUS bit 6 is cleared by a write with bit 6 at 1. The request is high
  // for the one cycle that ends at the gated edge performing the write; the
  // migration unit registers it on its ungated clock and applies it at the
  // next edge.
  assign status_failed_clear = write_access & enable_q & (word == ADDR_STATUS) & wdata_q[6];

  // A write returns zero on the read data
  always_ff @(posedge gated_clk) begin
    if (perform) begin
      rdata_core_q <= write_q ? 32'd0 : read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      auto_migrate_q   <= 1'b0;
      decay_enable_q   <= 1'b0;
      table_base_q     <= 40'd0;
      hot_threshold_q  <= 8'hC0;
      cold_threshold_q <= 8'h04;
      chunk_limit_q    <= 4'd15;
      decay_period_q   <= 32'd0;
      migrate_lo_q     <= 32'd0;
    end else if (write_access) begin
      case (word)
        ADDR_CTRL: begin
          auto_migrate_q <= wdata_q[0];
          decay_enable_q <= wdata_q[1];
        end
        ADDR_TABLE_BASE_LO: begin
          table_base_q[31:6] <= wdata_q[31:6];
        end
        ADDR_TABLE_BASE_HI: begin
          table_base_q[45:32] <= wdata_q[13:0];
        end
        ADDR_THRESHOLDS: begin
          hot_threshold_q  <= wdata_q[7:0];
          cold_threshold_q <= wdata_q[15:8];
        end
        ADDR_CHUNK_LIMIT: begin
          chunk_limit_q <= wdata_q[3:0];
        end
        ADDR_DECAY_PERIOD: begin
          decay_period_q <= wdata_q;
        end
        ADDR_MIGRATE_LO: begin
          migrate_lo_q <= wdata_q;
        end
        default: begin
        end
      endcase
    end
  end

  // Push staging, the high half of a push completes it
  always_ff @(posedge gated_clk) begin
    if (write_access & (word == ADDR_FRAME_PUSH_LO)) begin
      frame_push_lo_q <= wdata_q;
    end
    if (write_access & (word == ADDR_RUN_PUSH_LO)) begin
      run_push_lo_q <= wdata_q[31:4];
    end
  end

  assign auto_migrate   = auto_migrate_q;
  assign decay_enable   = decay_enable_q;
  assign table_base     = table_base_q;
  assign hot_threshold  = hot_threshold_q;
  assign cold_threshold = cold_threshold_q;
  assign chunk_limit    = chunk_limit_q;
  assign decay_period   = decay_period_q;

  // --------------------------------------------------------------------------
  // Manual migration request
  // --------------------------------------------------------------------------
  // A take is applied one edge late. When a new request was written at the
  // edge that captured the take, the take belongs to the request it
  // replaced, so the new one is kept.
  assign migrate_request = write_access & (word == ADDR_MIGRATE_HI);

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      manual_pending_q <= 1'b0;
      manual_keep_q    <= 1'b0;
    end else begin
      manual_keep_q <= migrate_request & manual_take;
      if (migrate_request) begin
        manual_pending_q <= 1'b1;
      end else if (manual_take_q & ~manual_keep_q) begin
        manual_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (migrate_request) begin
      manual_page_q   <= {wdata_q[1:0], migrate_lo_q};
      manual_demote_q <= wdata_q[31];
    end
  end

  assign manual_valid  = manual_pending_q & ~manual_take_q;
  assign manual_page   = manual_page_q;
  assign manual_demote = manual_demote_q;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      hit_count_q    <= 32'd0;
      miss_count_q   <= 32'd0;
      done_count_q   <= 16'd0;
      cancel_count_q <= 16'd0;
    end else begin
      hit_count_q    <= hit_count_q + {31'd0, hit_q};
      miss_count_q   <= miss_count_q + {31'd0, miss_q};
      done_count_q   <= done_count_q + {15'd0, migration_done_q};
      cancel_count_q <= cancel_count_q + {15'd0, migration_cancelled_q};
    end
  end

  // --------------------------------------------------------------------------
  // Free lists and release queue
  // --------------------------------------------------------------------------
  assign frame_push      = write_access & (word == ADDR_FRAME_PUSH_HI);
  assign frame_push_data = {wdata_q[1:0], frame_push_lo_q};

  // Runs are 4 KB aligned, so the low four pointer bits are dropped
  assign run_push        = write_access & (word == ADDR_RUN_PUSH_HI);
  assign run_push_data   = {wdata_q[5:0], run_push_lo_q[31:4], 4'd0};

  assign release_pop      = read_access & (word == ADDR_RELEASE_HI);
  assign release_nonempty = release_length != 4'd0;

  trm_regs_fifo #(
    .WIDTH (34)
  ) u_frame_list (
    .clk       (gated_clk),
    .reset     (reset_q),
    .push      (frame_push),
    .push_data (frame_push_data),
    .pop       (frame_pop_q),
    .head      (frame_head),
    .count     (frame_count)
  );

  trm_regs_fifo #(
    .WIDTH (38)
  ) u_run_list (
    .clk       (gated_clk),
    .reset     (reset_q),
    .push      (run_push),
    .push_data (run_push_data),
    .pop       (run_pop_q),
    .head      (run_head),
    .count     (run_count)
  );

  trm_regs_fifo #(
    .WIDTH (43)
  ) u_release_queue (
    .clk       (gated_clk),
    .reset     (reset_q),
    .push      (release_push_q),
    .push_data (release_entry_q),
    .pop       (release_pop),
    .head      (release_head),
    .count     (release_length)
  );

  assign frame_valid   = (frame_count != 4'd0) & ~frame_pop_q;
  assign frame         = frame_head;
  assign run_valid     = (run_count != 4'd0) & ~run_pop_q;
  assign run           = run_head;
  assign release_space = 4'd8 - release_length - {3'd0, release_push_q};

endmodule
