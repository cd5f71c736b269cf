// ============================================================================
// trm.sv
// Tiered-memory region manager top level
// ============================================================================

module trm #(
  parameter int REPLAY_DEPTH = 8
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // Host request
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [45:0]  host_req_addr,
  input  logic [15:0]  host_req_tag,
  input  logic [1:0]   host_req_opcode,

  // Host write data
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [511:0] host_wr_data,
  input  logic [63:0]  host_wr_be,

  // Host read response
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [15:0]  host_rsp_tag,
  output logic [511:0] host_rsp_data,

  // Memory request
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [45:0]  mem_req_addr,
  output logic [16:0]  mem_req_tag,
  output logic [1:0]   mem_req_opcode,

  // Memory write data
  output logic         mem_wr_valid,
  input  logic         mem_wr_ready,
  output logic [511:0] mem_wr_data,
  output logic [63:0]  mem_wr_be,

  // Memory read response
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [16:0]  mem_rsp_tag,
  input  logic [511:0] mem_rsp_data,

  // To compression engine
  output logic         cmp_tx_valid,
  input  logic         cmp_tx_ready,
  output logic [255:0] cmp_tx_data,
  output logic         cmp_tx_last,
  output logic         cmp_tx_op,

  // From compression engine
  input  logic         cmp_rx_valid,
  output logic         cmp_rx_ready,
  input  logic [255:0] cmp_rx_data,
  input  logic         cmp_rx_last,

  // Compression engine abort
  output logic         cmp_abort,

  // Register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  import trm_pkg::*;

  localparam int INDEX_W      = $clog2(REPLAY_DEPTH);
  localparam int COUNT_W      = $clog2(REPLAY_DEPTH + 1);
  localparam int MISS_REGS    = REPLAY_DEPTH / 2;
  localparam int MISS_INDEX_W = $clog2(MISS_REGS);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic reset_in;
  logic reg_reset_in;

  trm_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .reset_out   (reset_in)
  );

  trm_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_n_pin (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out   (reg_reset_in)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================
  logic                          block_active;

  // From u_host
  logic                          host_active;
  logic                          s0_valid;
  logic                          s0_write;
  logic                          s0_full;
  logic [39:0]                   s0_line_addr;
  logic [15:0]                   s0_tag;
  logic [511:0]                  s0_data;
  logic [63:0]                   s0_be;
  logic                          rsp_host_take;
  logic                          buffer_rsp_free;
  logic                          replay_room;
  logic [3:0]                    oq_reserved;
  logic [3:0]                    wdq_reserved;

  // From u_remap
  logic                          remap_active;
  logic [2:0]                    pipe_request_count;
  logic [2:0]                    pipe_write_count;
  logic                          hole_request;
  logic                          init_done;
  logic                          replay_take;
  logic [INDEX_W-1:0]            s3_index;
  logic [INDEX_W-1:0]            s4_index;
  logic                          s4_done;
  logic                          s4_to_replay;
  logic [1:0]                    s4_wait;
  logic [39:0]                   s4_line_addr;
  logic [15:0]                   s4_tag;
  logic                          s4_memory_write;
  logic                          s4_hold_line;
  logic                          fill_take;
  logic                          fill_done;
  logic [MISS_INDEX_W-1:0]       fill_done_index;
  logic                          update_take;
  logic                          switch_valid;
  logic [33:0]                   switch_page;
  logic [63:0]                   switch_entry;
  logic                          update_abort;
  logic                          push_valid;
  logic                          push_write;
  logic [39:0]                   push_line_addr;
  logic [15:0]                   push_tag;
  logic                          push_table_write;
  logic [63:0]                   push_entry;
  logic [2:0]                    push_entry_slot;
  logic [INDEX_W-1:0]            push_index;
  logic                          s2_request_valid;
  logic [33:0]                   s2_page;
  logic                          s3_request_valid;
  logic                          s3_write;
  logic [5:0]                    s3_line;
  logic                          s4_buffer_op;
  logic                          s4_buffer_read;
  logic                          s4_buffer_partial;
  logic                          s4_buffer_write;
  logic [5:0]                    s4_line;
  logic                          cancel_request;
  logic                          inc_valid;
  logic [33:0]                   inc_page;
  logic                          compressed_access_valid;
  logic [33:0]                   compressed_access_page;
  logic                          victim_valid;
  logic [33:0]                   victim_page;
  logic                          demand_valid;
  logic [33:0]                   demand_page;
  logic                          count_hit;
  logic                          count_miss;

  // From u_replay
  logic                          replay_active;
  logic [COUNT_W-1:0]            replay_count;
  logic [INDEX_W-1:0]            alloc_index;
  logic                          replay_ready;
  logic [INDEX_W-1:0]            replay_index;
  logic                          replay_write;
  logic                          replay_full;
  logic [39:0]                   replay_line_addr;
  logic [15:0]                   replay_tag;
  logic                          s4_older_pending;
  logic [63:0]                   held_lines;
  logic [511:0]                  buffer_data;
  logic [63:0]                   buffer_be;
  logic [511:0]                  memory_data;
  logic [63:0]                   memory_be;
  logic                          fill_valid;
  logic [MISS_INDEX_W-1:0]       fill_index;
  logic [33:0]                   fill_page;
  logic [63:0]                   fill_entry;
  logic                          fetch_valid;
  logic [39:0]                   fetch_line_addr;
  logic [11:0]                   fetch_index;

  // From u_heat
  logic                          inc_count_valid;
  logic [7:0]                    inc_count;
  logic                          query_done;
  logic [7:0]                    query_count;
  logic                          query_dropped;

  // From u_migrate
  logic                          migrate_active;
  logic                          frame_pop;
  logic                          run_pop;
  logic                          release_push;
  logic [37:0]                   release_address;
  logic [4:0]                    release_count;
  logic                          manual_take;
  logic                          status_migration_active;
  logic                          status_promotion_held;
  logic                          status_promotion_failed;
  logic                          status_failed_clear;
  logic                          count_migration_done;
  logic                          count_migration_cancelled;
  logic                          query_valid;
  logic [33:0]                   query_page;
  logic                          update_valid;
  logic [33:0]                   update_page;
  logic [63:0]                   update_entry;
  logic [39:0]                   update_table_addr;
  logic                          update_commit_ok;
  logic                          slot_start;
  logic [33:0]                   slot_start_page;
  logic                          slot_start_promote;
  logic [33:0]                   slot_start_frame;
  logic                          slot_stop;
  logic                          line_read_valid;
  logic [5:0]                    line_read_index;
  logic                          line_arrive_valid;
  logic [5:0]                    line_arrive_index;
  logic                          line_done_valid;
  logic [5:0]                    line_done_index;
  logic                          migration_event;
  logic                          page_b_open;
  logic                          reserve_valid;
  logic [5:0]                    reserve_line;
  logic [511:0]                  buffer_read_data;
  logic                          engine_req_valid;
  logic                          engine_req_write;
  logic [39:0]                   engine_req_line_addr;
  logic [2:0]                    engine_req_kind;
  logic [11:0]                   engine_req_index;
  logic [511:0]                  engine_req_data;
  logic                          engine_rsp_take;

  // From u_redirect
  logic                          redirect_active;
  logic                          slot_active;
  logic [33:0]                   slot_page;
  logic [33:0]                   slot_frame;
  logic                          s3_slot_hit;
  logic                          s3_slot_promote;
  logic [1:0]                    s3_line_state;
  logic                          s4_phase_ok;
  logic                          issue_phase_ok;
  logic                          hole_phase_ok;
  logic                          host_buffer_valid;
  logic                          host_buffer_write;
  logic                          host_buffer_page_b;
  logic [5:0]                    host_buffer_line;
  logic                          host_merge_valid;
  logic                          host_merge_page_b;
  logic [5:0]                    host_merge_line;
  logic                          buffer_rsp_valid;
  logic [15:0]                   buffer_rsp_tag;
  logic [INDEX_W-1:0]            buffer_data_index;
  logic                          buffer_release;
  logic [INDEX_W-1:0]            buffer_release_index;
  logic [3:0]                    block_valid;
  logic [23:0]                   block_lines;

  // From u_mem
  logic                          mem_active;
  logic [INDEX_W-1:0]            memory_data_index;
  logic                          memory_release;
  logic [INDEX_W-1:0]            memory_release_index;
  logic                          table_busy;
  logic                          fetch_take;
  logic                          engine_req_take;
  logic [1:0]                    engine_req_slot;
  logic                          engine_data_release;
  logic [1:0]                    engine_data_slot;
  logic                          table_request_sent;
  logic                          table_data_sent;
  logic                          rsp_host_valid;
  logic [15:0]                   rsp_host_tag;
  logic [511:0]                  rsp_host_data;
  logic                          fetch_rsp_valid;
  logic [MISS_INDEX_W-1:0]       fetch_rsp_index;
  logic [63:0]                   fetch_rsp_entry;
  logic                          engine_rsp_valid;
  logic                          engine_rsp_fetch;
  logic [11:0]                   engine_rsp_index;
  logic [511:0]                  engine_rsp_data;
  logic [3:0]                    oq_count;
  logic [4:0]                    wdq_count;
  logic                          internal_push_now;
  logic                          memory_slot_request;

  // From u_regs
  logic                          frame_valid;
  logic [33:0]                   frame;
  logic                          run_valid;
  logic [37:0]                   run;
  logic [3:0]                    release_space;
  logic                          manual_valid;
  logic [33:0]                   manual_page;
  logic                          manual_demote;
  logic                          auto_migrate;
  logic                          decay_enable;
  logic [45:6]                   table_base;
  logic [7:0]                    hot_threshold;
  logic [7:0]                    cold_threshold;
  logic [3:0]                    chunk_limit;
  logic [31:0]                   decay_period;

  // From u_epoch
  logic                          epoch;

  // Every unit keeps its clock running while any unit has work
  assign block_active = host_active
                      | remap_active
                      | replay_active
                      | redirect_active
                      | migrate_active
                      | mem_active;

  // ==========================================================================
  // Host interface
  // ==========================================================================
  trm_host #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_host (
    .clk                 (clk),
    .reset_in            (reset_in),
    .scan_en             (scan_en),
    .block_active        (block_active),
    .active              (host_active),
    .host_req_valid      (host_req_valid),
    .host_req_ready      (host_req_ready),
    .host_req_addr       (host_req_addr),
    .host_req_tag        (host_req_tag),
    .host_req_opcode     (host_req_opcode),
    .host_wr_valid       (host_wr_valid),
    .host_wr_ready       (host_wr_ready),
    .host_wr_data        (host_wr_data),
    .host_wr_be          (host_wr_be),
    .host_rsp_valid      (host_rsp_valid),
    .host_rsp_ready      (host_rsp_ready),
    .host_rsp_tag        (host_rsp_tag),
    .host_rsp_data       (host_rsp_data),
    .s0_valid            (s0_valid),
    .s0_write            (s0_write),
    .s0_full             (s0_full),
    .s0_line_addr        (s0_line_addr),
    .s0_tag              (s0_tag),
    .s0_data             (s0_data),
    .s0_be               (s0_be),
    .rsp_host_valid      (rsp_host_valid),
    .rsp_host_take       (rsp_host_take),
    .rsp_host_tag        (rsp_host_tag),
    .rsp_host_data       (rsp_host_data),
    .buffer_rsp_valid    (buffer_rsp_valid),
    .buffer_rsp_tag      (buffer_rsp_tag),
    .buffer_read_data    (buffer_read_data),
    .buffer_rsp_free     (buffer_rsp_free),
    .pipe_request_count  (pipe_request_count),
    .pipe_write_count    (pipe_write_count),
    .hole_request        (hole_request),
    .init_done           (init_done),
    .replay_count        (replay_count),
    .oq_count            (oq_count),
    .wdq_count           (wdq_count),
    .internal_push_now   (internal_push_now),
    .replay_issue        (replay_take),
    .memory_slot_request (memory_slot_request),
    .slot_active         (slot_active),
    .slot_page           (slot_page),
    .replay_room         (replay_room),
    .oq_reserved         (oq_reserved),
    .wdq_reserved        (wdq_reserved)
  );

  // ==========================================================================
  // Remap lookup
  // ==========================================================================
  trm_remap #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_remap (
    .clk                     (clk),
    .reset_in                (reset_in),
    .scan_en                 (scan_en),
    .block_active            (block_active),
    .active                  (remap_active),
    .s0_valid                (s0_valid),
    .s0_write                (s0_write),
    .s0_full                 (s0_full),
    .s0_line_addr            (s0_line_addr),
    .s0_tag                  (s0_tag),
    .alloc_index             (alloc_index),
    .pipe_request_count      (pipe_request_count),
    .pipe_write_count        (pipe_write_count),
    .hole_request            (hole_request),
    .init_done               (init_done),
    .buffer_rsp_free         (buffer_rsp_free),
    .replay_ready            (replay_ready),
    .replay_room             (replay_room),
    .replay_take             (replay_take),
    .replay_index            (replay_index),
    .replay_write            (replay_write),
    .replay_full             (replay_full),
    .replay_line_addr        (replay_line_addr),
    .replay_tag              (replay_tag),
    .s3_index                (s3_index),
    .s4_index                (s4_index),
    .s4_older_pending        (s4_older_pending),
    .s4_done                 (s4_done),
    .s4_to_replay            (s4_to_replay),
    .s4_wait                 (s4_wait),
    .s4_line_addr            (s4_line_addr),
    .s4_tag                  (s4_tag),
    .s4_memory_write         (s4_memory_write),
    .s4_hold_line            (s4_hold_line),
    .fill_valid              (fill_valid),
    .fill_take               (fill_take),
    .fill_index              (fill_index),
    .fill_page               (fill_page),
    .fill_entry              (fill_entry),
    .fill_done               (fill_done),
    .fill_done_index         (fill_done_index),
    .update_valid            (update_valid),
    .update_take             (update_take),
    .update_page             (update_page),
    .update_entry            (update_entry),
    .update_table_addr       (update_table_addr),
    .update_commit_ok        (update_commit_ok),
    .switch_valid            (switch_valid),
    .switch_page             (switch_page),
    .switch_entry            (switch_entry),
    .update_abort            (update_abort),
    .push_valid              (push_valid),
    .push_write              (push_write),
    .push_line_addr          (push_line_addr),
    .push_tag                (push_tag),
    .push_table_write        (push_table_write),
    .push_entry              (push_entry),
    .push_entry_slot         (push_entry_slot),
    .push_index              (push_index),
    .slot_active             (slot_active),
    .slot_page               (slot_page),
    .slot_frame              (slot_frame),
    .s2_request_valid        (s2_request_valid),
    .s2_page                 (s2_page),
    .s3_request_valid        (s3_request_valid),
    .s3_write                (s3_write),
    .s3_line                 (s3_line),
    .s3_slot_hit             (s3_slot_hit),
    .s3_slot_promote         (s3_slot_promote),
    .s3_line_state           (s3_line_state),
    .s4_phase_ok             (s4_phase_ok),
    .issue_phase_ok          (issue_phase_ok),
    .hole_phase_ok           (hole_phase_ok),
    .s4_buffer_op            (s4_buffer_op),
    .s4_buffer_read          (s4_buffer_read),
    .s4_buffer_partial       (s4_buffer_partial),
    .s4_buffer_write         (s4_buffer_write),
    .s4_line                 (s4_line),
    .s4_cancel               (cancel_request),
    .inc_valid               (inc_valid),
    .inc_page                (inc_page),
    .compressed_access_valid (compressed_access_valid),
    .compressed_access_page  (compressed_access_page),
    .victim_valid            (victim_valid),
    .victim_page             (victim_page),
    .demand_valid            (demand_valid),
    .demand_page             (demand_page),
    .count_hit               (count_hit),
    .count_miss              (count_miss)
  );

  // ==========================================================================
  // Replay queue and miss registers
  // ==========================================================================
  trm_replay #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_replay (
    .clk                  (clk),
    .reset_in             (reset_in),
    .scan_en              (scan_en),
    .block_active         (block_active),
    .active               (replay_active),
    .table_base           (table_base),
    .replay_count         (replay_count),
    .s0_valid             (s0_valid),
    .s0_write             (s0_write),
    .s0_full              (s0_full),
    .s0_line_addr         (s0_line_addr),
    .s0_tag               (s0_tag),
    .s0_data              (s0_data),
    .s0_be                (s0_be),
    .alloc_index          (alloc_index),
    .replay_ready         (replay_ready),
    .replay_take          (replay_take),
    .replay_index         (replay_index),
    .replay_write         (replay_write),
    .replay_full          (replay_full),
    .replay_line_addr     (replay_line_addr),
    .replay_tag           (replay_tag),
    .s3_index             (s3_index),
    .s4_index             (s4_index),
    .s4_older_pending     (s4_older_pending),
    .s4_done              (s4_done),
    .s4_to_replay         (s4_to_replay),
    .s4_wait              (s4_wait),
    .s4_line_addr         (s4_line_addr),
    .s4_memory_write      (s4_memory_write),
    .s4_buffer_write      (s4_buffer_write),
    .s4_hold_line         (s4_hold_line),
    .held_lines           (held_lines),
    .buffer_data_index    (buffer_data_index),
    .buffer_data          (buffer_data),
    .buffer_be            (buffer_be),
    .buffer_release       (buffer_release),
    .buffer_release_index (buffer_release_index),
    .memory_data_index    (memory_data_index),
    .memory_data          (memory_data),
    .memory_be            (memory_be),
    .memory_release       (memory_release),
    .memory_release_index (memory_release_index),
    .fill_valid           (fill_valid),
    .fill_take            (fill_take),
    .fill_index           (fill_index),
    .fill_page            (fill_page),
    .fill_entry           (fill_entry),
    .fill_done            (fill_done),
    .fill_done_index      (fill_done_index),
    .switch_valid         (switch_valid),
    .switch_page          (switch_page),
    .switch_entry         (switch_entry),
    .migration_event      (migration_event),
    .line_arrive_valid    (line_arrive_valid),
    .line_arrive_index    (line_arrive_index),
    .line_done_valid      (line_done_valid),
    .line_done_index      (line_done_index),
    .fetch_valid          (fetch_valid),
    .fetch_take           (fetch_take),
    .fetch_line_addr      (fetch_line_addr),
    .fetch_index          (fetch_index),
    .fetch_rsp_valid      (fetch_rsp_valid),
    .fetch_rsp_index      (fetch_rsp_index),
    .fetch_rsp_entry      (fetch_rsp_entry)
  );

  // ==========================================================================
  // Heat counters
  // ==========================================================================
  trm_heat u_heat (
    .clk             (clk),
    .reset_in        (reset_in),
    .scan_en         (scan_en),
    .inc_valid       (inc_valid),
    .inc_page        (inc_page),
    .inc_count_valid (inc_count_valid),
    .inc_count       (inc_count),
    .query_valid     (query_valid),
    .query_page      (query_page),
    .query_done      (query_done),
    .query_count     (query_count),
    .query_dropped   (query_dropped),
    .decay_enable    (decay_enable),
    .decay_period    (decay_period)
  );

  // ==========================================================================
  // Migration engine
  // ==========================================================================
  trm_migrate u_migrate (
    .clk                       (clk),
    .reset_in                  (reset_in),
    .scan_en                   (scan_en),
    .block_active              (block_active),
    .active                    (migrate_active),
    .cmp_tx_valid              (cmp_tx_valid),
    .cmp_tx_ready              (cmp_tx_ready),
    .cmp_tx_data               (cmp_tx_data),
    .cmp_tx_last               (cmp_tx_last),
    .cmp_tx_op                 (cmp_tx_op),
    .cmp_rx_valid              (cmp_rx_valid),
    .cmp_rx_ready              (cmp_rx_ready),
    .cmp_rx_data               (cmp_rx_data),
    .cmp_rx_last               (cmp_rx_last),
    .cmp_abort                 (cmp_abort),
    .init_done                 (init_done),
    .frame_valid               (frame_valid),
    .frame                     (frame),
    .frame_pop                 (frame_pop),
    .run_valid                 (run_valid),
    .run                       (run),
    .run_pop                   (run_pop),
    .release_space             (release_space),
    .release_push              (release_push),
    .release_address           (release_address),
    .release_count             (release_count),
    .manual_valid              (manual_valid),
    .manual_page               (manual_page),
    .manual_demote             (manual_demote),
    .manual_take               (manual_take),
    .auto_migrate              (auto_migrate),
    .table_base                (table_base),
    .hot_threshold             (hot_threshold),
    .cold_threshold            (cold_threshold),
    .chunk_limit               (chunk_limit),
    .status_migration_active   (status_migration_active),
    .status_promotion_held     (status_promotion_held),
    .status_promotion_failed   (status_promotion_failed),
    .status_failed_clear       (status_failed_clear),
    .count_migration_done      (count_migration_done),
    .count_migration_cancelled (count_migration_cancelled),
    .query_valid               (query_valid),
    .query_page                (query_page),
    .query_done                (query_done),
    .query_count               (query_count),
    .query_dropped             (query_dropped),
    .inc_count_valid           (inc_count_valid),
    .inc_count                 (inc_count),
    .compressed_access_valid   (compressed_access_valid),
    .compressed_access_page    (compressed_access_page),
    .victim_valid              (victim_valid),
    .victim_page               (victim_page),
    .demand_valid              (demand_valid),
    .demand_page               (demand_page),
    .update_valid              (update_valid),
    .update_take               (update_take),
    .update_page               (update_page),
    .update_entry              (update_entry),
    .update_table_addr         (update_table_addr),
    .update_commit_ok          (update_commit_ok),
    .switch_valid              (switch_valid),
    .update_abort              (update_abort),
    .slot_start                (slot_start),
    .slot_start_page           (slot_start_page),
    .slot_start_promote        (slot_start_promote),
    .slot_start_frame          (slot_start_frame),
    .slot_stop                 (slot_stop),
    .line_read_valid           (line_read_valid),
    .line_read_index           (line_read_index),
    .line_arrive_valid         (line_arrive_valid),
    .line_arrive_index         (line_arrive_index),
    .line_done_valid           (line_done_valid),
    .line_done_index           (line_done_index),
    .migration_event           (migration_event),
    .page_b_open               (page_b_open),
    .reserve_valid             (reserve_valid),
    .reserve_line              (reserve_line),
    .cancel_request            (cancel_request),
    .block_valid               (block_valid),
    .block_lines               (block_lines),
    .held_lines                (held_lines),
    .host_buffer_valid         (host_buffer_valid),
    .host_buffer_write         (host_buffer_write),
    .host_buffer_page_b        (host_buffer_page_b),
    .host_buffer_line          (host_buffer_line),
    .host_merge_valid          (host_merge_valid),
    .host_merge_page_b         (host_merge_page_b),
    .host_merge_line           (host_merge_line),
    .buffer_write_data         (buffer_data),
    .buffer_write_be           (buffer_be),
    .buffer_read_data          (buffer_read_data),
    .engine_req_valid          (engine_req_valid),
    .engine_req_take           (engine_req_take),
    .engine_req_write          (engine_req_write),
    .engine_req_line_addr      (engine_req_line_addr),
    .engine_req_kind           (engine_req_kind),
    .engine_req_index          (engine_req_index),
    .engine_req_data           (engine_req_data),
    .engine_req_slot           (engine_req_slot),
    .engine_data_release       (engine_data_release),
    .engine_data_slot          (engine_data_slot),
    .table_request_sent        (table_request_sent),
    .table_data_sent           (table_data_sent),
    .table_busy                (table_busy),
    .engine_rsp_valid          (engine_rsp_valid),
    .engine_rsp_take           (engine_rsp_take),
    .engine_rsp_fetch          (engine_rsp_fetch),
    .engine_rsp_index          (engine_rsp_index),
    .engine_rsp_data           (engine_rsp_data)
  );

  // ==========================================================================
  // Redirect
  // ==========================================================================
  trm_redirect #(
    .INDEX_W (INDEX_W)
  ) u_redirect (
    .clk                  (clk),
    .reset_in             (reset_in),
    .scan_en              (scan_en),
    .block_active         (block_active),
    .active               (redirect_active),
    .slot_start           (slot_start),
    .slot_start_page      (slot_start_page),
    .slot_start_promote   (slot_start_promote),
    .slot_start_frame     (slot_start_frame),
    .slot_stop            (slot_stop),
    .switch_valid         (switch_valid),
    .cancel_request       (cancel_request),
    .line_read_valid      (line_read_valid),
    .line_read_index      (line_read_index),
    .line_arrive_valid    (line_arrive_valid),
    .line_arrive_index    (line_arrive_index),
    .line_done_valid      (line_done_valid),
    .line_done_index      (line_done_index),
    .page_b_open          (page_b_open),
    .reserve_valid        (reserve_valid),
    .reserve_line         (reserve_line),
    .slot_active          (slot_active),
    .slot_page            (slot_page),
    .slot_frame           (slot_frame),
    .s2_request_valid     (s2_request_valid),
    .s2_page              (s2_page),
    .s3_request_valid     (s3_request_valid),
    .s3_write             (s3_write),
    .s3_line              (s3_line),
    .s3_slot_hit          (s3_slot_hit),
    .s3_slot_promote      (s3_slot_promote),
    .s3_line_state        (s3_line_state),
    .s4_phase_ok          (s4_phase_ok),
    .issue_phase_ok       (issue_phase_ok),
    .hole_phase_ok        (hole_phase_ok),
    .s4_buffer_op         (s4_buffer_op),
    .s4_buffer_read       (s4_buffer_read),
    .s4_buffer_partial    (s4_buffer_partial),
    .s4_line              (s4_line),
    .s4_tag               (s4_tag),
    .s4_index             (s4_index),
    .host_buffer_valid    (host_buffer_valid),
    .host_buffer_write    (host_buffer_write),
    .host_buffer_page_b   (host_buffer_page_b),
    .host_buffer_line     (host_buffer_line),
    .host_merge_valid     (host_merge_valid),
    .host_merge_page_b    (host_merge_page_b),
    .host_merge_line      (host_merge_line),
    .buffer_rsp_valid     (buffer_rsp_valid),
    .buffer_rsp_tag       (buffer_rsp_tag),
    .buffer_data_index    (buffer_data_index),
    .buffer_release       (buffer_release),
    .buffer_release_index (buffer_release_index),
    .block_valid          (block_valid),
    .block_lines          (block_lines)
  );

  // ==========================================================================
  // Memory interface
  // ==========================================================================
  trm_mem #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_mem (
    .clk                  (clk),
    .reset_in             (reset_in),
    .scan_en              (scan_en),
    .block_active         (block_active),
    .active               (mem_active),
    .epoch                (epoch),
    .mem_req_valid        (mem_req_valid),
    .mem_req_ready        (mem_req_ready),
    .mem_req_addr         (mem_req_addr),
    .mem_req_tag          (mem_req_tag),
    .mem_req_opcode       (mem_req_opcode),
    .mem_wr_valid         (mem_wr_valid),
    .mem_wr_ready         (mem_wr_ready),
    .mem_wr_data          (mem_wr_data),
    .mem_wr_be            (mem_wr_be),
    .mem_rsp_valid        (mem_rsp_valid),
    .mem_rsp_ready        (mem_rsp_ready),
    .mem_rsp_tag          (mem_rsp_tag),
    .mem_rsp_data         (mem_rsp_data),
    .push_valid           (push_valid),
    .push_write           (push_write),
    .push_line_addr       (push_line_addr),
    .push_tag             (push_tag),
    .push_table_write     (push_table_write),
    .push_entry           (push_entry),
    .push_entry_slot      (push_entry_slot),
    .push_index           (push_index),
    .memory_data_index    (memory_data_index),
    .memory_data          (memory_data),
    .memory_be            (memory_be),
    .memory_release       (memory_release),
    .memory_release_index (memory_release_index),
    .table_busy           (table_busy),
    .fetch_valid          (fetch_valid),
    .fetch_take           (fetch_take),
    .fetch_line_addr      (fetch_line_addr),
    .fetch_index          (fetch_index),
    .engine_req_valid     (engine_req_valid),
    .engine_req_take      (engine_req_take),
    .engine_req_write     (engine_req_write),
    .engine_req_line_addr (engine_req_line_addr),
    .engine_req_kind      (engine_req_kind),
    .engine_req_index     (engine_req_index),
    .engine_req_data      (engine_req_data),
    .engine_req_slot      (engine_req_slot),
    .engine_data_release  (engine_data_release),
    .engine_data_slot     (engine_data_slot),
    .table_request_sent   (table_request_sent),
    .table_data_sent      (table_data_sent),
    .rsp_host_valid       (rsp_host_valid),
    .rsp_host_take        (rsp_host_take),
    .rsp_host_tag         (rsp_host_tag),
    .rsp_host_data        (rsp_host_data),
    .fetch_rsp_valid      (fetch_rsp_valid),
    .fetch_rsp_index      (fetch_rsp_index),
    .fetch_rsp_entry      (fetch_rsp_entry),
    .engine_rsp_valid     (engine_rsp_valid),
    .engine_rsp_take      (engine_rsp_take),
    .engine_rsp_fetch     (engine_rsp_fetch),
    .engine_rsp_index     (engine_rsp_index),
    .engine_rsp_data      (engine_rsp_data),
    .oq_reserved          (oq_reserved),
    .wdq_reserved         (wdq_reserved),
    .oq_count             (oq_count),
    .wdq_count            (wdq_count),
    .internal_push_now    (internal_push_now),
    .memory_slot_request  (memory_slot_request)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================
  trm_regs u_regs (
    .clk                       (clk),
    .reset_in                  (reset_in),
    .scan_en                   (scan_en),
    .reg_clk                   (reg_clk),
    .reg_reset_in              (reg_reset_in),
    .reg_req                   (reg_req),
    .reg_write                 (reg_write),
    .reg_addr                  (reg_addr),
    .reg_wdata                 (reg_wdata),
    .reg_ack                   (reg_ack),
    .reg_rdata                 (reg_rdata),
    .frame_valid               (frame_valid),
    .frame                     (frame),
    .frame_pop                 (frame_pop),
    .run_valid                 (run_valid),
    .run                       (run),
    .run_pop                   (run_pop),
    .release_space             (release_space),
    .release_push              (release_push),
    .release_address           (release_address),
    .release_count             (release_count),
    .manual_valid              (manual_valid),
    .manual_page               (manual_page),
    .manual_demote             (manual_demote),
    .manual_take               (manual_take),
    .auto_migrate              (auto_migrate),
    .decay_enable              (decay_enable),
    .table_base                (table_base),
    .hot_threshold             (hot_threshold),
    .cold_threshold            (cold_threshold),
    .chunk_limit               (chunk_limit),
    .decay_period              (decay_period),
    .status_ready              (init_done),
    .status_migration_active   (status_migration_active),
    .status_promotion_held     (status_promotion_held),
    .status_promotion_failed   (status_promotion_failed),
    .status_failed_clear       (status_failed_clear),
    .status_cmp_abort          (cmp_abort),
    .count_hit                 (count_hit),
    .count_miss                (count_miss),
    .count_migration_done      (count_migration_done),
    .count_migration_cancelled (count_migration_cancelled)
  );

  // ==========================================================================
  // Reset epoch
  // ==========================================================================
  trm_epoch u_epoch (
    .clk      (clk),
    .reset_in (reset_in),
    .epoch    (epoch)
  );

endmodule
