// ============================================================================
// trm_migrate.sv
// Migration engine, page buffer and compression stream
// ============================================================================

module trm_migrate
  import trm_pkg::*;
(
  input  logic         clk,
  input  logic         reset_in,
  input  logic         scan_en,
  input  logic         block_active,
  output logic         active,

  // Compression engine
  output logic         cmp_tx_valid,
  input  logic         cmp_tx_ready,
  output logic [255:0] cmp_tx_data,
  output logic         cmp_tx_last,
  output logic         cmp_tx_op,
  input  logic         cmp_rx_valid,
  output logic         cmp_rx_ready,
  input  logic [255:0] cmp_rx_data,
  input  logic         cmp_rx_last,
  output logic         cmp_abort,
  input  logic         init_done,

  // Register file
  input  logic         frame_valid,
  input  logic [33:0]  frame,
  output logic         frame_pop,
  input  logic         run_valid,
  input  logic [37:0]  run,
  output logic         run_pop,
  input  logic [3:0]   release_space,
  output logic         release_push,
  output logic [37:0]  release_address,
  output logic [4:0]   release_count,
  input  logic         manual_valid,
  input  logic [33:0]  manual_page,
  input  logic         manual_demote,
  output logic         manual_take,
  input  logic         auto_migrate,
  input  logic [45:6]  table_base,
  input  logic [7:0]   hot_threshold,
  input  logic [7:0]   cold_threshold,
  input  logic [3:0]   chunk_limit,
  output logic         status_migration_active,
  output logic         status_promotion_held,
  output logic         status_promotion_failed,
  input  logic         status_failed_clear,
  output logic         count_migration_done,
  output logic         count_migration_cancelled,

  // Heat counters and candidates
  output logic         query_valid,
  output logic [33:0]  query_page,
  input  logic         query_done,
  input  logic [7:0]   query_count,
  input  logic         query_dropped,
  input  logic         inc_count_valid,
  input  logic [7:0]   inc_count,
  input  logic         compressed_access_valid,
  input  logic [33:0]  compressed_access_page,
  input  logic         victim_valid,
  input  logic [33:0]  victim_page,
  input  logic         demand_valid,
  input  logic [33:0]  demand_page,

  // Entry update through the lookup pipeline
  output logic         update_valid,
  input  logic         update_take,
  output logic [33:0]  update_page,
  output logic [63:0]  update_entry,
  output logic [39:0]  update_table_addr,
  output logic         update_commit_ok,
  input  logic         switch_valid,
  input  logic         update_abort,

  // Slot control
  output logic         slot_start,
  output logic [33:0]  slot_start_page,
  output logic         slot_start_promote,
  output logic [33:0]  slot_start_frame,
  output logic         slot_stop,
  output logic         line_read_valid,
  output logic [5:0]   line_read_index,
  output logic         line_arrive_valid,
  output logic [5:0]   line_arrive_index,
  output logic         line_done_valid,
  output logic [5:0]   line_done_index,
  output logic         migration_event,
  output logic         page_b_open,
  output logic         reserve_valid,
  output logic [5:0]   reserve_line,
  input  logic         cancel_request,
  input  logic [3:0]   block_valid,
  input  logic [23:0]  block_lines,
  input  logic [63:0]  held_lines,

  // Host buffer accesses
  input  logic         host_buffer_valid,
  input  logic         host_buffer_write,
  input  logic         host_buffer_page_b,
  input  logic [5:0]   host_buffer_line,
  input  logic         host_merge_valid,
  input  logic         host_merge_page_b,
  input  logic [5:0]   host_merge_line,
  input  logic [511:0] buffer_write_data,
  input  logic [63:0]  buffer_write_be,
  output logic [511:0] buffer_read_data,

  // Engine memory requests and responses
  output logic         engine_req_valid,
  input  logic         engine_req_take,
  output logic         engine_req_write,
  output logic [39:0]  engine_req_line_addr,
  output logic [2:0]   engine_req_kind,
  output logic [11:0]  engine_req_index,
  output logic [511:0] engine_req_data,
  output logic [1:0]   engine_req_slot,
  input  logic         engine_data_release,
  input  logic [1:0]   engine_data_slot,
  input  logic         table_request_sent,
  input  logic         table_data_sent,
  input  logic         table_busy,
  input  logic         engine_rsp_valid,
  output logic         engine_rsp_take,
  input  logic         engine_rsp_fetch,
  input  logic [11:0]  engine_rsp_index,
  input  logic [511:0] engine_rsp_data
);

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================
  logic gated_clk;
  logic unit_enable_q;
  logic reset_q;
  logic failed_clear_q;

  // A clear of STATUS bit 6 from the register unit is registered on the
  // ungated clock and opens the gate for the edge that applies it.
  always_ff @(posedge clk) begin
    unit_enable_q  <= reset_in | reset_q | block_active | status_failed_clear;
    failed_clear_q <= status_failed_clear;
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
  // Engine states
  // ==========================================================================
  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_FETCH,
    ENGINE_CHECK,
    ENGINE_START,
    ENGINE_RUN,
    ENGINE_WRITE_RUN,
    ENGINE_COMMIT,
    ENGINE_WAIT_SWITCH,
    ENGINE_DRAIN,
    ENGINE_RELEASE
  } engine_state_t;

  engine_state_t state_q;
  engine_state_t state_d;

  logic        demote_q;
  logic [33:0] page_q;
  logic [33:0] old_frame_q;
  logic [37:0] old_run_q;
  logic [3:0]  old_count_q;
  logic [33:0] new_frame_q;
  logic [37:0] new_run_q;
  logic        cancelled_q;
  logic        failed_q;
  logic [2:0]  start_wait_q;
  logic        promotion_failed_q;
  logic        hold_cancel;

  // ==========================================================================
  // Compression engine abort
  // ==========================================================================
  logic cmp_abort_q;

  always_ff @(posedge clk) begin
    if (reset_in) begin
      cmp_abort_q <= 1'b1;
    end else if (init_done & ~reset_q) begin
      cmp_abort_q <= 1'b0;
    end
  end

  assign cmp_abort = cmp_abort_q;

  // ==========================================================================
  // Candidate lists
  // ==========================================================================
  logic [CANDIDATES-1:0] promote_valid_q;
  logic [33:0]           promote_page_q [CANDIDATES];
  logic [CANDIDATES-1:0] demote_valid_q;
  logic [33:0]           demote_page_q [CANDIDATES];
  logic                  query_busy_q;
  logic [33:0]           query_page_q;
  logic                  hot_add;
  logic                  cold_add;
  logic                  promote_present;
  logic                  demote_present;
  logic [1:0]            promote_free_slot;
  logic                  promote_has_free;
  logic [1:0]            demote_free_slot;
  logic                  demote_has_free;
  logic [1:0]            promote_head;
  logic [1:0]            demote_head;
  logic                  take_promote_candidate;
  logic                  take_demote_candidate;

  assign hot_add  = compressed_access_valid & inc_count_valid & (inc_count >= hot_threshold);
  assign cold_add = query_busy_q & query_done & (query_count < cold_threshold);

  always_comb begin
    promote_present   = 1'b0;
    demote_present    = 1'b0;
    promote_has_free  = 1'b0;
    promote_free_slot = 2'd0;
    demote_has_free   = 1'b0;
    demote_free_slot  = 2'd0;
    promote_head      = 2'd0;
    demote_head       = 2'd0;
    for (int slot = CANDIDATES - 1; slot >= 0; slot--) begin
      if (promote_valid_q[slot] && promote_page_q[slot] == compressed_access_page) begin
        promote_present = 1'b1;
      end
      if (demote_valid_q[slot] && demote_page_q[slot] == query_page_q) begin
        demote_present = 1'b1;
      end
      if (!promote_valid_q[slot]) begin
        promote_has_free  = 1'b1;
        promote_free_slot = slot[1:0];
      end
      if (!demote_valid_q[slot]) begin
        demote_has_free  = 1'b1;
        demote_free_slot = slot[1:0];
      end
      if (promote_valid_q[slot]) begin
        promote_head = slot[1:0];
      end
      if (demote_valid_q[slot]) begin
        demote_head = slot[1:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      promote_valid_q <= '0;
      demote_valid_q  <= '0;
    end else begin
      if (take_promote_candidate) begin
        promote_valid_q[promote_head] <= 1'b0;
      end
      if (hot_add && !promote_present && promote_has_free) begin
        promote_valid_q[promote_free_slot] <= 1'b1;
      end
      if (take_demote_candidate) begin
        demote_valid_q[demote_head] <= 1'b0;
      end
      if (cold_add && !demote_present && demote_has_free) begin
        demote_valid_q[demote_free_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hot_add && !promote_present && promote_has_free) begin
      promote_page_q[promote_free_slot] <= compressed_access_page;
    end
    if (cold_add && !demote_present && demote_has_free) begin
      demote_page_q[demote_free_slot] <= query_page_q;
    end
  end

  // Cold query of remap victims, one at a time
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      query_busy_q <= 1'b0;
    end else if (query_busy_q) begin
      if (query_done | query_dropped) begin
        query_busy_q <= 1'b0;
      end
    end else if (victim_valid) begin
      query_busy_q <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!query_busy_q && victim_valid) begin
      query_page_q <= victim_page;
    end
  end

  assign query_valid = ~query_busy_q & victim_valid & ~reset_q & ~reset_in & unit_enable_q;
  assign query_page  = victim_page;

  // ==========================================================================
  // Demand promotion from an access to a compressed page
  // ==========================================================================
  logic        demand_q;
  logic [33:0] demand_page_q;
  logic        clear_demand;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      demand_q <= 1'b0;
    end else if (clear_demand) begin
      demand_q <= 1'b0;
    end else if (demand_valid & ~demand_q) begin
      demand_q <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (demand_valid & ~demand_q) begin
      demand_page_q <= demand_page;
    end
  end

  // ==========================================================================
  // Choice of the next migration
  // ==========================================================================
  logic        promote_resources;
  logic        demote_resources;
  logic        can_start;
  logic        pick_valid;
  logic        pick_demote;
  logic [33:0] pick_page;
  logic        pick_manual;

  assign promote_resources = frame_valid & (release_space >= 4'd1);
  assign demote_resources  = run_valid & (release_space >= 4'd2);
  assign can_start         = (state_q == ENGINE_IDLE) & ~cmp_abort_q & init_done & ~reset_q;

  always_comb begin
    pick_valid  = 1'b0;
    pick_demote = 1'b0;
    pick_page   = manual_page;
    pick_manual = 1'b0;
    take_promote_candidate = 1'b0;
    take_demote_candidate  = 1'b0;
    if (manual_valid && (manual_demote ? demote_resources : promote_resources)) begin
      pick_valid  = 1'b1;
      pick_demote = manual_demote;
      pick_page   = manual_page;
      pick_manual = 1'b1;
    end else if (demand_q && promote_resources) begin
      pick_valid  = 1'b1;
      pick_page   = demand_page_q;
    end else if (auto_migrate && (|promote_valid_q) && promote_resources) begin
      pick_valid  = 1'b1;
      pick_page   = promote_page_q[promote_head];
      take_promote_candidate = can_start;
    end else if (auto_migrate && (|demote_valid_q) && demote_resources) begin
      pick_valid  = 1'b1;
      pick_demote = 1'b1;
      pick_page   = demote_page_q[demote_head];
      take_demote_candidate = can_start;
    end
  end

  // Pulses to the register file count only at an edge where this unit's
  // clock runs, or the register file would act on a decision that is not taken
  assign manual_take = can_start & pick_manual & unit_enable_q & ~reset_in;

  assign status_promotion_held = (demand_q | (manual_valid & ~manual_demote) | (auto_migrate & (|promote_valid_q)))
                               & ~promote_resources;

  // ==========================================================================
  // Page buffer macros
  // ==========================================================================
  logic         a_enable;
  logic         a_write;
  logic [5:0]   a_address;
  logic [511:0] a_write_data;
  logic [255:0] a_lo_read_data;
  logic [255:0] a_hi_read_data;
  logic         b_enable;
  logic         b_write;
  logic [5:0]   b_address;
  logic [511:0] b_write_data;
  logic [255:0] b_lo_read_data;
  logic [255:0] b_hi_read_data;

  trm_sram_buffer u_buf_a_lo (
    .clk        (gated_clk),
    .enable     (a_enable),
    .write      (a_write),
    .address    (a_address),
    .write_data (a_write_data[255:0]),
    .read_data  (a_lo_read_data)
  );

  trm_sram_buffer u_buf_a_hi (
    .clk        (gated_clk),
    .enable     (a_enable),
    .write      (a_write),
    .address    (a_address),
    .write_data (a_write_data[511:256]),
    .read_data  (a_hi_read_data)
  );

  trm_sram_buffer u_buf_b_lo (
    .clk        (gated_clk),
    .enable     (b_enable),
    .write      (b_write),
    .address    (b_address),
    .write_data (b_write_data[255:0]),
    .read_data  (b_lo_read_data)
  );

  trm_sram_buffer u_buf_b_hi (
    .clk        (gated_clk),
    .enable     (b_enable),
    .write      (b_write),
    .address    (b_address),
    .write_data (b_write_data[511:256]),
    .read_data  (b_hi_read_data)
  );

  logic [511:0] a_read_line;
  logic [511:0] b_read_line;
  logic [511:0] merge_base;
  logic [511:0] merged_line;

  assign a_read_line = {a_hi_read_data, a_lo_read_data};
  assign b_read_line = {b_hi_read_data, b_lo_read_data};

  // Served reads and merge reads come back in the cycle after the access
  assign buffer_read_data = host_merge_page_b ? b_read_line : a_read_line;
  assign merge_base       = buffer_read_data;

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      merged_line[byte_index*8 +: 8] = buffer_write_be[byte_index]
                                     ? buffer_write_data[byte_index*8 +: 8]
                                     : merge_base[byte_index*8 +: 8];
    end
  end

  logic host_on_a;
  logic host_on_b;

  assign host_on_a = (host_buffer_valid & ~host_buffer_page_b) | (host_merge_valid & ~host_merge_page_b);
  assign host_on_b = (host_buffer_valid & host_buffer_page_b) | (host_merge_valid & host_merge_page_b);

  // ==========================================================================
  // Migration progress registers
  // ==========================================================================
  logic [63:0] a_arrived_q;
  logic [6:0]  read_next_q;
  logic [6:0]  read_total_q;
  logic [6:0]  reads_outstanding_q;
  logic [6:0]  stream_next_q;
  logic [7:0]  tx_beats_q;
  logic [7:0]  tx_total_q;
  logic [7:0]  rx_beats_q;
  logic        rx_done_q;
  logic        rx_overrun_q;
  logic [6:0]  b_lines_q;
  logic [6:0]  out_next_q;
  logic [6:0]  out_total_q;
  logic [6:0]  out_issued_q;
  logic        migration_running;
  logic        stream_done;

  assign migration_running = (state_q == ENGINE_RUN)
                           | (state_q == ENGINE_WRITE_RUN)
                           | (state_q == ENGINE_COMMIT)
                           | (state_q == ENGINE_WAIT_SWITCH)
                           | (state_q == ENGINE_DRAIN);

  function automatic logic line_blocked(input logic [5:0] line, input logic [3:0] valid, input logic [23:0] lines);
    line_blocked = 1'b0;
    for (int stage = 0; stage < 4; stage++) begin
      if (valid[stage] && lines[stage*6 +: 6] == line) begin
        line_blocked = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Engine request register
  // ==========================================================================
  logic         req_valid_q;
  logic         req_write_q;
  logic [39:0]  req_line_addr_q;
  logic [2:0]   req_kind_q;
  logic [11:0]  req_index_q;
  logic         req_free;
  logic         capture_q;

  assign req_free = ~req_valid_q | engine_req_take;

  assign engine_req_valid     = req_valid_q;
  assign engine_req_write     = req_write_q;
  assign engine_req_line_addr = req_line_addr_q;
  assign engine_req_kind      = req_kind_q;
  assign engine_req_index     = req_index_q;

  // ==========================================================================
  // Engine line registers
  // ==========================================================================
  // A write-out line waits in its register until the memory write-data
  // register has taken it. The request carries the register number, which
  // the write-data queue uses to load the line. A write-out reads page B only
  // when a register is free, or is released in that cycle.
  logic [511:0] line_q [ENGINE_LINES];
  logic [1:0]   line_next_q;
  logic [1:0]   read_slot_q;
  logic [1:0]   lines_used_q;
  logic         line_room;
  logic         out_read;

  assign line_room = (lines_used_q != 2'(ENGINE_LINES)) | engine_data_release;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      line_next_q  <= 2'd0;
      lines_used_q <= 2'd0;
    end else begin
      lines_used_q <= lines_used_q + (out_read ? 2'd1 : 2'd0) - (engine_data_release ? 2'd1 : 2'd0);
      if (out_read) begin
        line_next_q <= (line_next_q == 2'(ENGINE_LINES - 1)) ? 2'd0 : line_next_q + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_read) begin
      read_slot_q <= line_next_q;
    end
  end

  // Page B returns the line in the cycle after its read
  always_ff @(posedge gated_clk) begin
    if (capture_q) begin
      line_q[read_slot_q] <= b_read_line;
    end
  end

  assign engine_req_slot = read_slot_q;

  // The slot is read ahead of the queue's source check, so a slot number
  // that names no register selects register 0
  always_comb begin
    case (engine_data_slot)
      2'd1:    engine_req_data = line_q[1];
      2'd2:    engine_req_data = line_q[2];
      default: engine_req_data = line_q[0];
    endcase
  end

  // ==========================================================================
  // Buffer port scheduling
  // ==========================================================================
  logic       start_fetch;
  logic       fetch_sent_q;
  logic       issue_read;
  logic [5:0] issue_read_line;
  logic       stream_read;
  logic       arrival_write;
  logic       rx_write;
  logic       tx_room;
  logic [2:0] tx_count_q;
  logic       stream_capture_q;
  logic       rx_head_valid;
  logic       rx_head_last;
  logic [255:0] rx_head_data;
  logic       rx_pop;
  logic       rx_even_hold;
  logic [255:0] rx_hold_q;
  logic       rx_line_complete;
  logic       discard;
  logic       read_phase;
  logic       line_rsp;

  assign discard    = cancelled_q | failed_q;
  assign read_phase = (state_q == ENGINE_RUN) & (start_wait_q == 3'd0) & ~discard;
  assign line_rsp   = engine_rsp_valid & ~engine_rsp_fetch;

  // Line reads from memory into page A
  assign issue_read_line = read_next_q[5:0];
  assign issue_read = read_phase
                    & (read_next_q < read_total_q)
                    & req_free
                    & ~(demote_q & line_blocked(issue_read_line, block_valid, block_lines));

  // Stream page A lines in order to the engine
  assign tx_room     = ({1'b0, tx_count_q} + (stream_capture_q ? 4'd2 : 4'd0)) <= 4'd2;
  assign stream_done = (stream_next_q >= read_total_q);
  assign stream_read = (state_q == ENGINE_RUN || state_q == ENGINE_DRAIN)
                     & (start_wait_q == 3'd0)
                     & ~stream_done
                     & tx_room
                     & ~host_on_a
                     & (a_arrived_q[stream_next_q[5:0]] | discard)
                     & ~(demote_q & ~discard & line_blocked(stream_next_q[5:0], block_valid, block_lines))
                     & ~(demote_q & ~discard & held_lines[stream_next_q[5:0]]);

  // Memory responses land in page A when the port is free
  assign arrival_write   = line_rsp & ~host_on_a & ~stream_read;
  assign engine_rsp_take = (engine_rsp_valid & engine_rsp_fetch) | arrival_write;

  // Engine output beats pair up into page B lines
  assign rx_line_complete = rx_head_valid & ~discard & (rx_beats_q < 8'd128)
                          & (rx_beats_q[0] | rx_head_last);
  assign rx_write = rx_line_complete & ~host_on_b;
  assign rx_even_hold = rx_head_valid & ~rx_beats_q[0] & ~rx_head_last;
  assign rx_pop = rx_head_valid & (rx_write | rx_even_hold | discard | (rx_beats_q >= 8'd128));

  // Page B lines go out to memory, the run after the whole result, the frame as lines complete
  logic out_phase;
  assign out_phase = ~discard
                   & ((state_q == ENGINE_WRITE_RUN) | ((state_q == ENGINE_RUN) & ~demote_q));
  assign out_read = out_phase
                  & (out_next_q < (demote_q ? out_total_q : b_lines_q))
                  & req_free
                  & line_room
                  & ~issue_read
                  & ~host_on_b
                  & ~rx_write
                  & ~(~demote_q & line_blocked(out_next_q[5:0], block_valid, block_lines));

  assign start_fetch = (state_q == ENGINE_FETCH) & ~fetch_sent_q & ~req_valid_q;

  // Macro ports
  always_comb begin
    a_enable     = 1'b0;
    a_write      = 1'b0;
    a_address    = stream_next_q[5:0];
    a_write_data = engine_rsp_data;
    if (host_merge_valid && !host_merge_page_b) begin
      a_enable     = 1'b1;
      a_write      = 1'b1;
      a_address    = host_merge_line;
      a_write_data = merged_line;
    end else if (host_buffer_valid && !host_buffer_page_b) begin
      a_enable     = 1'b1;
      a_write      = host_buffer_write;
      a_address    = host_buffer_line;
      a_write_data = buffer_write_data;
    end else if (stream_read) begin
      a_enable     = 1'b1;
      a_address    = stream_next_q[5:0];
    end else if (arrival_write) begin
      a_enable     = 1'b1;
      a_write      = 1'b1;
      a_address    = engine_rsp_index[5:0];
      a_write_data = engine_rsp_data;
    end
  end

  always_comb begin
    b_enable     = 1'b0;
    b_write      = 1'b0;
    b_address    = out_next_q[5:0];
    b_write_data = {rx_head_data, rx_hold_q};
    if (host_merge_valid && host_merge_page_b) begin
      b_enable     = 1'b1;
      b_write      = 1'b1;
      b_address    = host_merge_line;
      b_write_data = merged_line;
    end else if (host_buffer_valid && host_buffer_page_b) begin
      b_enable     = 1'b1;
      b_write      = host_buffer_write;
      b_address    = host_buffer_line;
      b_write_data = buffer_write_data;
    end else if (rx_write) begin
      b_enable     = 1'b1;
      b_write      = 1'b1;
      b_address    = rx_beats_q[6:1];
      b_write_data = rx_beats_q[0] ? {rx_head_data, rx_hold_q} : {256'b0, rx_head_data};
    end else if (out_read) begin
      b_enable     = 1'b1;
      b_address    = out_next_q[5:0];
    end
  end

  // ==========================================================================
  // Transmit beats
  // ==========================================================================
  logic [255:0] tx_beat_q [4];
  logic [1:0]   tx_read_ptr_q;
  logic [1:0]   tx_write_ptr_q;
  logic         tx_valid_q;
  logic [255:0] tx_data_q;
  logic         tx_last_q;
  logic         tx_op_q;
  logic         tx_load;
  logic         tx_pop;

  assign tx_load = ~tx_valid_q | cmp_tx_ready;
  assign tx_pop  = tx_load & (tx_count_q != 3'd0) & ~cmp_abort_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      tx_count_q       <= 3'd0;
      tx_read_ptr_q    <= 2'd0;
      tx_write_ptr_q   <= 2'd0;
      stream_capture_q <= 1'b0;
    end else begin
      stream_capture_q <= stream_read;
      tx_count_q <= tx_count_q + (stream_capture_q ? 3'd2 : 3'd0) - (tx_pop ? 3'd1 : 3'd0);
      if (stream_capture_q) begin
        tx_write_ptr_q <= tx_write_ptr_q + 2'd2;
      end
      if (tx_pop) begin
        tx_read_ptr_q <= tx_read_ptr_q + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stream_capture_q) begin
      tx_beat_q[tx_write_ptr_q]        <= a_lo_read_data;
      tx_beat_q[tx_write_ptr_q + 2'd1] <= a_hi_read_data;
    end
  end

  // Output register beside the north pins
  always_ff @(posedge clk) begin
    if (reset_in) begin
      tx_valid_q <= 1'b0;
    end else if (tx_load) begin
      tx_valid_q <= tx_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_pop) begin
      tx_data_q <= tx_beat_q[tx_read_ptr_q];
    end
  end

  // The last and op outputs are control pins, so they are defined from reset
  always_ff @(posedge clk) begin
    if (reset_in) begin
      tx_last_q <= 1'b0;
      tx_op_q   <= 1'b0;
    end else if (tx_pop) begin
      tx_last_q <= (tx_beats_q == tx_total_q - 8'd1);
      tx_op_q   <= ~demote_q;
    end
  end

  assign cmp_tx_valid = tx_valid_q;
  assign cmp_tx_data  = tx_data_q;
  assign cmp_tx_last  = tx_last_q;
  assign cmp_tx_op    = tx_op_q;

  // ==========================================================================
  // Receive beats
  // ==========================================================================
  logic [255:0] rx_slot_data_q [RSP_DEPTH];
  logic         rx_slot_last_q [RSP_DEPTH];
  logic         rx_read_ptr_q;
  logic         rx_write_ptr_q;
  logic [1:0]   rx_count_q;
  logic         rx_ready_q;
  logic         rx_push;
  logic [1:0]   rx_count_if_accept;

  assign rx_push = cmp_rx_valid & rx_ready_q;

  always_ff @(posedge clk) begin
    if (rx_push) begin
      rx_slot_data_q[rx_write_ptr_q] <= cmp_rx_data;
      rx_slot_last_q[rx_write_ptr_q] <= cmp_rx_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      rx_read_ptr_q  <= 1'b0;
      rx_write_ptr_q <= 1'b0;
      rx_count_q     <= 2'd0;
    end else begin
      rx_count_q <= rx_count_q + (rx_push ? 2'd1 : 2'd0) - (rx_pop ? 2'd1 : 2'd0);
      if (rx_push) begin
        rx_write_ptr_q <= ~rx_write_ptr_q;
      end
      if (rx_pop) begin
        rx_read_ptr_q <= ~rx_read_ptr_q;
      end
    end
  end

  // Ready is offered only with room for a beat in flight as well
  assign rx_count_if_accept = rx_count_q + (rx_ready_q ? 2'd1 : 2'd0) - (rx_pop ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (reset_in) begin
      rx_ready_q <= 1'b0;
    end else begin
      rx_ready_q <= ~cmp_abort_q & ~reset_q & (rx_count_if_accept <= 2'd1);
    end
  end

  assign cmp_rx_ready  = rx_ready_q;
  assign rx_head_valid = (rx_count_q != 2'd0) & ~reset_q;
  assign rx_head_data  = rx_slot_data_q[rx_read_ptr_q];
  assign rx_head_last  = rx_slot_last_q[rx_read_ptr_q];

  always_ff @(posedge gated_clk) begin
    if (rx_even_hold) begin
      rx_hold_q <= rx_head_data;
    end
  end

  // ==========================================================================
  // Progress counters
  // ==========================================================================
  logic fetch_response;
  logic [63:0] fetched_entry;
  logic [63:0] fetched_entry_q;

  assign fetch_response = engine_rsp_valid & engine_rsp_fetch & (state_q == ENGINE_FETCH)
                        & (engine_rsp_index[10:8] == page_q[2:0]);
  assign fetched_entry  = engine_rsp_data[engine_rsp_index[10:8]*64 +: 64];

  always_ff @(posedge gated_clk) begin
    if (fetch_response) begin
      fetched_entry_q <= fetched_entry;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q | slot_start) begin
      a_arrived_q         <= '0;
      read_next_q         <= 7'd0;
      reads_outstanding_q <= 7'd0;
      stream_next_q       <= 7'd0;
      tx_beats_q          <= 8'd0;
      rx_beats_q          <= 8'd0;
      rx_done_q           <= 1'b0;
      rx_overrun_q        <= 1'b0;
      b_lines_q           <= 7'd0;
      out_next_q          <= 7'd0;
      out_issued_q        <= 7'd0;
    end else begin
      if (issue_read) begin
        read_next_q <= read_next_q + 7'd1;
      end
      reads_outstanding_q <= reads_outstanding_q
                           + (issue_read ? 7'd1 : 7'd0)
                           - (arrival_write ? 7'd1 : 7'd0);
      if (arrival_write) begin
        a_arrived_q[engine_rsp_index[5:0]] <= 1'b1;
      end
      if (stream_read) begin
        stream_next_q <= stream_next_q + 7'd1;
      end
      if (tx_pop) begin
        tx_beats_q <= tx_beats_q + 8'd1;
      end
      if (rx_pop) begin
        if (rx_beats_q != 8'hff) begin
          rx_beats_q <= rx_beats_q + 8'd1;
        end
        if (rx_beats_q >= 8'd128) begin
          rx_overrun_q <= 1'b1;
        end
        if (rx_head_last) begin
          rx_done_q <= 1'b1;
        end
      end
      if (rx_write) begin
        b_lines_q <= b_lines_q + 7'd1;
      end
      if (out_read) begin
        out_next_q <= out_next_q + 7'd1;
      end
      if (req_valid_q && engine_req_take && req_kind_q == KIND_MIGRATION_WRITE) begin
        out_issued_q <= out_issued_q + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Request register loads
  // ==========================================================================
  logic [39:0] table_line_addr;
  logic [39:0] read_line_addr;
  logic [39:0] out_line_addr;

  assign table_line_addr = table_base + {9'd0, page_q[33:3]};
  assign read_line_addr  = demote_q
                         ? {old_frame_q, issue_read_line}
                         : ({old_run_q, 2'b00} + {33'd0, read_next_q});
  assign out_line_addr   = demote_q
                         ? ({new_run_q, 2'b00} + {34'd0, out_next_q[5:0]})
                         : {new_frame_q, out_next_q[5:0]};

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      req_valid_q <= 1'b0;
      capture_q   <= 1'b0;
    end else begin
      capture_q <= out_read;
      if (out_read | start_fetch | issue_read) begin
        req_valid_q <= 1'b1;
      end else if (engine_req_take) begin
        req_valid_q <= 1'b0;
      end
    end
  end

  // One table fetch for each migration request
  always_ff @(posedge gated_clk) begin
    if (reset_q || state_q != ENGINE_FETCH) begin
      fetch_sent_q <= 1'b0;
    end else if (start_fetch) begin
      fetch_sent_q <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_read) begin
      req_write_q     <= 1'b1;
      req_line_addr_q <= out_line_addr;
      req_kind_q      <= KIND_MIGRATION_WRITE;
      req_index_q     <= {6'd0, out_next_q[5:0]};
    end else if (start_fetch) begin
      req_write_q     <= 1'b0;
      req_line_addr_q <= table_line_addr;
      req_kind_q      <= KIND_TABLE_FETCH;
      req_index_q     <= {1'b1, page_q[2:0], 8'd0};
    end else if (issue_read) begin
      req_write_q     <= 1'b0;
      req_line_addr_q <= read_line_addr;
      req_kind_q      <= KIND_LINE_READ;
      req_index_q     <= {6'd0, issue_read_line};
    end
  end

  // ==========================================================================
  // Engine state machine
  // ==========================================================================
  logic        entry_mapped;
  logic        entry_compressed;
  logic [3:0]  entry_count;
  logic        entry_fits;
  logic [7:0]  result_chunks;
  logic        demand_cancel;
  logic        drained;
  logic        result_fits;
  logic        promotion_good;
  logic        all_out_issued;
  logic [1:0]  release_pending_q;
  logic [37:0] release_address_q [2];
  logic [4:0]  release_count_q [2];
  logic        finish_done_q;

  assign entry_mapped     = fetched_entry_q[ENTRY_MAPPED];
  assign entry_compressed = fetched_entry_q[ENTRY_MAPPED] & fetched_entry_q[ENTRY_COMPRESSED];
  assign entry_count      = fetched_entry_q[ENTRY_COUNT_MSB:ENTRY_COUNT_LSB];
  assign entry_fits       = demote_q ? (entry_mapped & ~entry_compressed) : (entry_compressed & (entry_count != 4'd0));

  assign result_chunks = (rx_beats_q + 8'd7) >> 3;
  assign result_fits   = ~rx_overrun_q
                       & (rx_beats_q != 8'd0)
                       & (result_chunks <= {4'd0, chunk_limit});
  assign promotion_good = ~rx_overrun_q & (rx_beats_q == 8'd128);
  assign all_out_issued = (out_issued_q == (demote_q ? out_total_q : 7'd64)) & ~req_valid_q & ~capture_q;

  // Everything in flight has come back and the stream is closed at both ends
  assign drained = (reads_outstanding_q == 7'd0)
                 & stream_done
                 & (tx_count_q == 3'd0)
                 & ~stream_capture_q
                 & ~tx_valid_q
                 & rx_done_q
                 & ~req_valid_q
                 & ~capture_q;

  // A waiting promotion with its frame in hand cancels a demotion not yet writing its run
  assign demand_cancel = (state_q == ENGINE_RUN) & demote_q & ~discard
                       & demand_q & frame_valid & (release_space >= 4'd2);

  always_comb begin
    state_d = state_q;
    case (state_q)
      ENGINE_IDLE: begin
        if (can_start && pick_valid) begin
          state_d = ENGINE_FETCH;
        end
      end
      ENGINE_FETCH: begin
        if (fetch_response) begin
          state_d = ENGINE_CHECK;
        end
      end
      ENGINE_CHECK: begin
        if (!entry_fits) begin
          state_d = ENGINE_IDLE;
        end else if (demote_q ? demote_resources : promote_resources) begin
          state_d = ENGINE_START;
        end else begin
          state_d = ENGINE_IDLE;
        end
      end
      ENGINE_START: begin
        state_d = ENGINE_RUN;
      end
      ENGINE_RUN: begin
        if (discard) begin
          state_d = ENGINE_DRAIN;
        end else if (demote_q && drained) begin
          state_d = result_fits ? ENGINE_WRITE_RUN : ENGINE_DRAIN;
        end else if (!demote_q && rx_done_q && !promotion_good) begin
          state_d = ENGINE_DRAIN;
        end else if (!demote_q && drained && all_out_issued) begin
          state_d = ENGINE_COMMIT;
        end
      end
      ENGINE_WRITE_RUN: begin
        if (discard) begin
          state_d = ENGINE_DRAIN;
        end else if (all_out_issued) begin
          state_d = ENGINE_COMMIT;
        end
      end
      ENGINE_COMMIT: begin
        if (update_take) begin
          state_d = ENGINE_WAIT_SWITCH;
        end else if (discard) begin
          state_d = ENGINE_DRAIN;
        end
      end
      ENGINE_WAIT_SWITCH: begin
        if (switch_valid) begin
          state_d = ENGINE_RELEASE;
        end else if (update_abort) begin
          state_d = ENGINE_DRAIN;
        end
      end
      ENGINE_DRAIN: begin
        if (drained) begin
          state_d = ENGINE_RELEASE;
        end
      end
      ENGINE_RELEASE: begin
        if (release_pending_q == 2'd0) begin
          state_d = ENGINE_IDLE;
        end
      end
      default: begin
        state_d = ENGINE_IDLE;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      state_q <= ENGINE_IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  // Request taken in the idle state
  always_ff @(posedge gated_clk) begin
    if (state_q == ENGINE_IDLE && can_start && pick_valid) begin
      demote_q <= pick_demote;
      page_q   <= pick_page;
    end
  end

  // A request that saw the page compressed before its slot started can raise
  // the demand again after it was taken. The switch of that promotion clears
  // it, or it would hold the register and later be dropped without an event.
  assign clear_demand = (can_start & pick_valid & demand_q & (pick_page == demand_page_q) & ~pick_demote)
                      | (demand_q & (state_q == ENGINE_CHECK) & ~demote_q & (page_q == demand_page_q) & ~entry_fits)
                      | (demand_q & switch_valid & ~demote_q & (page_q == demand_page_q));

  // Sources and destinations, fixed when the slot starts
  always_ff @(posedge gated_clk) begin
    if (state_q == ENGINE_CHECK) begin
      old_frame_q <= fetched_entry_q[33:0];
      old_run_q   <= fetched_entry_q[37:0];
      old_count_q <= entry_count;
      new_frame_q <= frame;
      new_run_q   <= run;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state_q == ENGINE_CHECK) begin
      read_total_q <= demote_q ? 7'd64 : {1'b0, entry_count, 2'b00};
      tx_total_q   <= demote_q ? 8'd128 : {1'b0, entry_count, 3'b000};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state_q == ENGINE_RUN && demote_q && drained && result_fits) begin
      out_total_q <= rx_beats_q[7:1] + {6'd0, rx_beats_q[0]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      start_wait_q <= 3'd0;
    end else if (state_q == ENGINE_START) begin
      start_wait_q <= 3'd4;
    end else if (start_wait_q != 3'd0) begin
      start_wait_q <= start_wait_q - 3'd1;
    end
  end

  // Cancels and failures
  always_ff @(posedge gated_clk) begin
    if (reset_q || state_q == ENGINE_START) begin
      cancelled_q <= 1'b0;
      failed_q    <= 1'b0;
    end else begin
      // A write that passes S4 while the entry update is in S1 or S2 is older
      // than the switch, so its cancel also holds then and aborts the update.
      if (demote_q && migration_running && (cancel_request || demand_cancel || hold_cancel)
          && state_q != ENGINE_RELEASE) begin
        cancelled_q <= 1'b1;
      end
      if (demote_q && state_q == ENGINE_RUN && drained && !result_fits) begin
        failed_q <= 1'b1;
      end
      if (!demote_q && state_q == ENGINE_RUN && rx_done_q && !promotion_good) begin
        failed_q <= 1'b1;
      end
      if (state_q == ENGINE_WAIT_SWITCH && update_abort) begin
        cancelled_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      promotion_failed_q <= 1'b0;
    end else if (!demote_q && state_q == ENGINE_RUN && rx_done_q && !promotion_good) begin
      promotion_failed_q <= 1'b1;
    end else if (failed_clear_q) begin
      promotion_failed_q <= 1'b0;
    end
  end

  assign status_promotion_failed = promotion_failed_q;
  assign status_migration_active = (state_q != ENGINE_IDLE);

  // Slot control
  logic slot_stop_q;

  assign slot_start         = (state_q == ENGINE_START);
  assign slot_start_page    = page_q;
  assign slot_start_promote = ~demote_q;
  assign slot_start_frame   = new_frame_q;
  assign frame_pop          = (state_q == ENGINE_START) & ~demote_q & unit_enable_q & ~reset_in & ~reset_q;
  assign run_pop            = (state_q == ENGINE_START) & demote_q & unit_enable_q & ~reset_in & ~reset_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      slot_stop_q <= 1'b0;
    end else begin
      slot_stop_q <= (state_d == ENGINE_DRAIN) & (state_q != ENGINE_DRAIN);
    end
  end

  assign slot_stop = slot_stop_q;

  // Demotion: read issued, line in A, line sent. Promotion: line in B, write-out taken, written.
  assign line_read_valid   = demote_q ? issue_read : out_read;
  assign line_read_index   = demote_q ? issue_read_line : out_next_q[5:0];
  assign line_arrive_valid = demote_q ? (arrival_write & ~discard) : rx_write;
  assign line_arrive_index = demote_q ? engine_rsp_index[5:0] : rx_beats_q[6:1];
  assign line_done_valid   = demote_q
                           ? stream_read & ~discard
                           : (req_valid_q & engine_req_take & (req_kind_q == KIND_MIGRATION_WRITE));
  assign line_done_index   = demote_q ? stream_next_q[5:0] : req_index_q[5:0];

  // Page B of a promotion serves the host only after the length check. The
  // edge that opens it wakes the requests waiting for the page.
  logic page_b_open_q;
  logic page_b_open_set;

  assign page_b_open_set = ~demote_q & (state_q == ENGINE_RUN) & rx_done_q & promotion_good;

  always_ff @(posedge gated_clk) begin
    if (reset_q | slot_start) begin
      page_b_open_q <= 1'b0;
    end else if (page_b_open_set) begin
      page_b_open_q <= 1'b1;
    end
  end

  assign page_b_open = page_b_open_q;

  assign migration_event = slot_start | slot_stop | switch_valid | update_abort
                         | (page_b_open_set & ~page_b_open_q);

  // ==========================================================================
  // Bound on lines held by host writes
  // ==========================================================================
  // Each action counts the cycles in which host writes hold its next line.
  // In the 32nd such cycle a demotion is cancelled, whatever the free lists
  // hold, and a promotion reserves the line for its write-out.
  logic       read_held;
  logic       send_held;
  logic       out_held;
  logic [4:0] read_held_count_q;
  logic [4:0] send_held_count_q;
  logic [4:0] out_held_count_q;
  logic       hold_reserve;
  logic       reserve_q;
  logic [5:0] reserve_line_q;

  assign read_held = demote_q & read_phase
                   & (read_next_q < read_total_q)
                   & line_blocked(issue_read_line, block_valid, block_lines);
  assign send_held = demote_q & ~discard & (state_q == ENGINE_RUN) & (start_wait_q == 3'd0)
                   & ~stream_done
                   & a_arrived_q[stream_next_q[5:0]]
                   & line_blocked(stream_next_q[5:0], block_valid, block_lines);
  assign out_held  = ~demote_q & out_phase & page_b_open_q & ~reserve_q
                   & (out_next_q < b_lines_q)
                   & line_blocked(out_next_q[5:0], block_valid, block_lines);

  always_ff @(posedge gated_clk) begin
    if (reset_q | slot_start | issue_read) begin
      read_held_count_q <= 5'd0;
    end else if (read_held) begin
      read_held_count_q <= read_held_count_q + 5'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q | slot_start | stream_read) begin
      send_held_count_q <= 5'd0;
    end else if (send_held) begin
      send_held_count_q <= send_held_count_q + 5'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q | slot_start | out_read) begin
      out_held_count_q <= 5'd0;
    end else if (out_held) begin
      out_held_count_q <= out_held_count_q + 5'd1;
    end
  end

  assign hold_cancel  = (read_held & (read_held_count_q == 5'd31))
                      | (send_held & (send_held_count_q == 5'd31));
  assign hold_reserve = out_held & (out_held_count_q == 5'd31);

  // The reservation ends when the write-out reads the line, whose state then
  // sends later writes to replay until the write-out has entered the queue
  always_ff @(posedge gated_clk) begin
    if (reset_q | slot_start | out_read) begin
      reserve_q <= 1'b0;
    end else if (hold_reserve) begin
      reserve_q <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hold_reserve) begin
      reserve_line_q <= out_next_q[5:0];
    end
  end

  assign reserve_valid = reserve_q;
  assign reserve_line  = reserve_line_q;

  // Entry update with the table write
  assign update_valid      = (state_q == ENGINE_COMMIT) & ~discard & ~cancel_request & ~table_busy;
  assign update_page       = page_q;
  assign update_entry      = demote_q
                           ? {1'b1, 1'b1, result_chunks[3:0], 20'd0, new_run_q}
                           : {1'b1, 1'b0, 28'd0, new_frame_q};
  assign update_table_addr = table_line_addr;
  assign update_commit_ok  = (state_q == ENGINE_WAIT_SWITCH) & ~cancelled_q;

  // ==========================================================================
  // Release entries
  // ==========================================================================
  logic       enter_release;
  logic [4:0] unused_chunks;
  logic       table_request_seen_q;
  logic       table_data_seen_q;
  logic       release_go;

  assign enter_release = (state_d == ENGINE_RELEASE) & (state_q != ENGINE_RELEASE);
  assign unused_chunks = 5'd16 - {1'b0, result_chunks[3:0]};

  // A completed migration posts its entries only when both halves of its
  // table write have transferred. A reset may drop a lone half at the front
  // end, and the table would then still name the location released.
  always_ff @(posedge gated_clk) begin
    if (reset_q | enter_release) begin
      table_request_seen_q <= 1'b0;
      table_data_seen_q    <= 1'b0;
    end else begin
      if (table_request_sent) begin
        table_request_seen_q <= 1'b1;
      end
      if (table_data_sent) begin
        table_data_seen_q <= 1'b1;
      end
    end
  end

  assign release_go = (state_q == ENGINE_RELEASE) & (release_pending_q != 2'd0)
                    & (~finish_done_q | (table_request_seen_q & table_data_seen_q));

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      release_pending_q <= 2'd0;
      finish_done_q     <= 1'b0;
    end else if (enter_release) begin
      finish_done_q <= ~discard & (state_q == ENGINE_WAIT_SWITCH);
      if (discard || state_q != ENGINE_WAIT_SWITCH) begin
        release_pending_q <= 2'd1;
      end else if (demote_q && result_chunks[4:0] != 5'd16) begin
        release_pending_q <= 2'd2;
      end else begin
        release_pending_q <= 2'd1;
      end
    end else if (release_go) begin
      release_pending_q <= release_pending_q - 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (enter_release) begin
      if (discard || state_q != ENGINE_WAIT_SWITCH) begin
        release_address_q[0] <= demote_q ? new_run_q : {4'd0, new_frame_q};
        release_count_q[0]   <= demote_q ? 5'd16 : 5'd0;
      end else if (demote_q) begin
        release_address_q[0] <= {4'd0, old_frame_q};
        release_count_q[0]   <= 5'd0;
        release_address_q[1] <= new_run_q + {34'd0, result_chunks[3:0]};
        release_count_q[1]   <= unused_chunks;
      end else begin
        release_address_q[0] <= old_run_q;
        release_count_q[0]   <= {1'b0, old_count_q};
      end
    end else if (release_go && release_pending_q == 2'd2) begin
      release_address_q[0] <= release_address_q[1];
      release_count_q[0]   <= release_count_q[1];
    end
  end

  assign release_push    = release_go & unit_enable_q & ~reset_in & ~reset_q;
  assign release_address = release_address_q[0];
  assign release_count   = release_count_q[0];

  assign count_migration_done      = (state_q == ENGINE_RELEASE) & (state_d == ENGINE_IDLE) & finish_done_q & unit_enable_q
                                 & ~reset_in & ~reset_q;
  assign count_migration_cancelled = (state_q == ENGINE_RELEASE) & (state_d == ENGINE_IDLE) & ~finish_done_q & unit_enable_q
                                 & ~reset_in & ~reset_q;

  // ==========================================================================
  // Activity
  // ==========================================================================
  assign active = (state_q != ENGINE_IDLE)
                | (can_start & pick_valid)
                | demand_valid
                | victim_valid
                | query_busy_q
                | compressed_access_valid
                | rx_push
                | (rx_count_q != 2'd0)
                | tx_valid_q
                | cmp_abort_q
                | slot_stop_q;

endmodule
