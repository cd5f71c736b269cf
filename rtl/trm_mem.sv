// ============================================================================
// trm_mem.sv
// Memory request arbiter, output queues and response split
// ============================================================================

module trm_mem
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
  input  logic                    epoch,

  // Memory ports
  output logic                    mem_req_valid,
  input  logic                    mem_req_ready,
  output logic [45:0]             mem_req_addr,
  output logic [16:0]             mem_req_tag,
  output logic [1:0]              mem_req_opcode,
  output logic                    mem_wr_valid,
  input  logic                    mem_wr_ready,
  output logic [511:0]            mem_wr_data,
  output logic [63:0]             mem_wr_be,
  input  logic                    mem_rsp_valid,
  output logic                    mem_rsp_ready,
  input  logic [16:0]             mem_rsp_tag,
  input  logic [511:0]            mem_rsp_data,

  // Requests from S4
  input  logic                    push_valid,
  input  logic                    push_write,
  input  logic [39:0]             push_line_addr,
  input  logic [15:0]             push_tag,
  input  logic                    push_table_write,
  input  logic [63:0]             push_entry,
  input  logic [2:0]              push_entry_slot,
  input  logic [INDEX_W-1:0]      push_index,

  // Host write data, held in the request entries
  output logic [INDEX_W-1:0]      memory_data_index,
  input  logic [511:0]            memory_data,
  input  logic [63:0]             memory_be,
  output logic                    memory_release,
  output logic [INDEX_W-1:0]      memory_release_index,
  output logic                    table_busy,

  // Table fetches
  input  logic                    fetch_valid,
  output logic                    fetch_take,
  input  logic [39:0]             fetch_line_addr,
  input  logic [11:0]             fetch_index,

  // Engine requests
  input  logic                    engine_req_valid,
  output logic                    engine_req_take,
  input  logic                    engine_req_write,
  input  logic [39:0]             engine_req_line_addr,
  input  logic [2:0]              engine_req_kind,
  input  logic [11:0]             engine_req_index,
  input  logic [511:0]            engine_req_data,
  input  logic [1:0]              engine_req_slot,
  output logic                    engine_data_release,
  output logic [1:0]              engine_data_slot,
  output logic                    table_request_sent,
  output logic                    table_data_sent,

  // Responses
  output logic                    rsp_host_valid,
  input  logic                    rsp_host_take,
  output logic [15:0]             rsp_host_tag,
  output logic [511:0]            rsp_host_data,
  output logic                    fetch_rsp_valid,
  output logic [MISS_INDEX_W-1:0] fetch_rsp_index,
  output logic [63:0]             fetch_rsp_entry,
  output logic                    engine_rsp_valid,
  input  logic                    engine_rsp_take,
  output logic                    engine_rsp_fetch,
  output logic [11:0]             engine_rsp_index,
  output logic [511:0]            engine_rsp_data,

  // Credit terms
  input  logic [3:0]              oq_reserved,
  input  logic [3:0]              wdq_reserved,
  output logic [3:0]              oq_count,
  output logic [4:0]              wdq_count,
  output logic                    internal_push_now,
  output logic                    memory_slot_request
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
  // Reset window
  // ==========================================================================
  // Nothing enters the queues while the reset is asserted or the logic is
  // still in reset, and both are cleared by the unit reset.
  logic closing;

  assign closing = reset_in | reset_q;

  // ==========================================================================
  // Arbiter
  // ==========================================================================
  logic        fetch_first_q;
  logic        internal_room;
  logic        grant_fetch;
  logic        grant_engine;
  logic        push_any;
  logic        push_any_write;
  logic [39:0] push_any_addr;
  logic [16:0] push_any_tag;
  logic [1:0]  push_any_source;

  assign internal_room = (({1'b0, oq_count} + {1'b0, oq_reserved} + 5'd1) <= 5'(OQ_DEPTH))
                       & (({1'b0, wdq_count} + {2'b00, wdq_reserved} + 6'd1) <= 6'(WDQ_DEPTH))
                       & ~push_valid
                       & ~reset_q;

  assign grant_fetch  = internal_room & fetch_valid & (fetch_first_q | ~engine_req_valid);
  assign grant_engine = internal_room & engine_req_valid & ~grant_fetch;

  assign fetch_take          = grant_fetch;
  assign engine_req_take     = grant_engine;
  assign internal_push_now   = grant_fetch | grant_engine;
  assign memory_slot_request = fetch_valid | engine_req_valid;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      fetch_first_q <= 1'b0;
    end else if (grant_fetch) begin
      fetch_first_q <= 1'b0;
    end else if (grant_engine) begin
      fetch_first_q <= 1'b1;
    end
  end

  always_comb begin
    push_any        = (push_valid | grant_fetch | grant_engine) & ~closing;
    push_any_write  = push_write;
    push_any_addr   = push_line_addr;
    push_any_tag    = {1'b0, push_tag};
    push_any_source = DATA_HOST;
    if (push_table_write) begin
      push_any_tag    = {1'b1, epoch, KIND_TABLE_WRITE, 12'd0};
      push_any_source = DATA_TABLE;
    end
    if (grant_fetch) begin
      push_any_write = 1'b0;
      push_any_addr  = fetch_line_addr;
      push_any_tag   = {1'b1, epoch, KIND_TABLE_FETCH, fetch_index};
      push_any_source = DATA_HOST;
    end else if (grant_engine) begin
      push_any_write = engine_req_write;
      push_any_addr  = engine_req_line_addr;
      push_any_tag   = {1'b1, epoch, engine_req_kind, engine_req_index};
      push_any_source = DATA_ENGINE;
    end
  end

  // ==========================================================================
  // Request queue and output register
  // ==========================================================================
  // Every request is written into the queue. The output register loads the
  // head, which is the request being written when the queue is empty, so a
  // request can leave at the edge after S4. The ready input only enables the
  // output register: the head is retired from the queue one cycle later.
  logic        req_queue_write [OQ_DEPTH];
  logic [39:0] req_queue_addr [OQ_DEPTH];
  logic [16:0] req_queue_tag [OQ_DEPTH];
  logic [2:0]  req_read_q;
  logic [2:0]  req_write_q;
  logic [3:0]  req_count_q;
  logic        req_taken_q;
  logic [2:0]  req_head;
  logic [3:0]  req_waiting;
  logic        req_head_valid;
  logic        req_head_write;
  logic [39:0] req_head_addr;
  logic [16:0] req_head_tag;
  logic        req_valid_q;
  logic        req_out_write_q;
  logic [39:0] req_out_addr_q;
  logic [16:0] req_out_tag_q;
  logic        req_load;
  logic        req_take;

  assign req_head       = req_read_q + {2'b00, req_taken_q};
  assign req_waiting    = req_count_q - {3'b000, req_taken_q};
  assign req_head_valid = (req_waiting != 4'd0) | push_any;

  always_comb begin
    if (req_waiting != 4'd0) begin
      req_head_write = req_queue_write[req_head];
      req_head_addr  = req_queue_addr[req_head];
      req_head_tag   = req_queue_tag[req_head];
    end else begin
      req_head_write = push_any_write;
      req_head_addr  = push_any_addr;
      req_head_tag   = push_any_tag;
    end
  end

  assign req_load = ~req_valid_q | mem_req_ready;
  assign req_take = req_load & req_head_valid & ~closing;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      req_read_q  <= 3'd0;
      req_write_q <= 3'd0;
      req_count_q <= 4'd0;
      req_taken_q <= 1'b0;
    end else begin
      req_taken_q <= req_take;
      req_read_q  <= req_head;
      if (push_any) begin
        req_write_q <= req_write_q + 3'd1;
      end
      req_count_q <= req_waiting + (push_any ? 4'd1 : 4'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push_any) begin
      req_queue_write[req_write_q] <= push_any_write;
      req_queue_addr[req_write_q]  <= push_any_addr;
      req_queue_tag[req_write_q]   <= push_any_tag;
    end
  end

  // Output register beside the east pins
  always_ff @(posedge gated_clk) begin
    if (reset_in) begin
      req_valid_q <= 1'b0;
    end else if (req_load) begin
      req_valid_q <= req_take;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (req_take) begin
      req_out_write_q <= req_head_write;
      req_out_addr_q  <= req_head_addr;
      req_out_tag_q   <= req_head_tag;
    end
  end

  // Transfer of a table write's request, for the release of its migration
  logic table_request_sent_q;

  always_ff @(posedge clk) begin
    if (reset_in) begin
      table_request_sent_q <= 1'b0;
    end else begin
      table_request_sent_q <= req_valid_q & mem_req_ready & req_out_tag_q[TAG_BLOCK_BIT]
                            & (req_out_tag_q[14:12] == KIND_TABLE_WRITE);
    end
  end

  assign table_request_sent = table_request_sent_q;

  assign mem_req_valid  = req_valid_q;
  assign mem_req_addr   = {req_out_addr_q, 6'd0};
  assign mem_req_tag    = req_out_tag_q;
  assign mem_req_opcode = req_out_write_q ? MEM_WRITE : MEM_READ;
  assign oq_count       = req_waiting + {3'd0, req_valid_q};

  // ==========================================================================
  // Write data queue, in the order of the write requests
  // ==========================================================================
  // The queue holds where each line of data lies: a request entry, one of
  // the engine's line registers or the table register. The data register beside
  // the east pins loads from there, and the source is released a cycle later.
  logic [1:0]         data_queue_source [WDQ_DEPTH];
  logic [INDEX_W-1:0] data_queue_index [WDQ_DEPTH];
  logic [3:0]         data_read_q;
  logic [3:0]         data_write_q;
  logic [4:0]         data_count_q;
  logic               data_taken_q;
  logic [1:0]         data_taken_source_q;
  logic [INDEX_W-1:0] data_taken_index_q;
  logic [3:0]         data_head;
  logic [4:0]         data_waiting;
  logic               data_valid_q;
  logic [511:0]       data_out_q;
  logic [63:0]        data_out_be_q;
  logic               data_push;
  logic               data_load;
  logic               data_take;
  logic [1:0]         head_source;
  logic [INDEX_W-1:0] head_index;
  logic [63:0]        table_entry_q;
  logic [2:0]         table_slot_q;
  logic               table_busy_q;

  assign data_push    = push_any & push_any_write;
  assign data_head    = data_read_q + {3'b000, data_taken_q};
  assign data_waiting = data_count_q - {4'b0000, data_taken_q};
  assign head_source  = data_queue_source[data_head];
  assign head_index   = data_queue_index[data_head];
  assign data_load    = ~data_valid_q | mem_wr_ready;
  assign data_take    = data_load & (data_waiting != 5'd0) & ~closing;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      data_read_q  <= 4'd0;
      data_write_q <= 4'd0;
      data_count_q <= 5'd0;
      data_taken_q <= 1'b0;
    end else begin
      data_taken_q <= data_take;
      data_read_q  <= data_head;
      if (data_push) begin
        data_write_q <= data_write_q + 4'd1;
      end
      data_count_q <= data_waiting + (data_push ? 5'd1 : 5'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (data_push) begin
      data_queue_source[data_write_q] <= push_any_source;
      data_queue_index[data_write_q]  <= grant_engine ? INDEX_W'(engine_req_slot) : push_index;
    end
  end

  always_ff @(posedge gated_clk) begin
    data_taken_source_q <= head_source;
    data_taken_index_q  <= head_index;
  end

  // One table write is in the queue at a time
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      table_busy_q <= 1'b0;
    end else if (push_any && push_any_source == DATA_TABLE) begin
      table_busy_q <= 1'b1;
    end else if (data_taken_q && data_taken_source_q == DATA_TABLE) begin
      table_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push_any && push_any_source == DATA_TABLE) begin
      table_entry_q <= push_entry;
      table_slot_q  <= push_entry_slot;
    end
  end

  assign table_busy = table_busy_q;

  // Output register beside the east pins
  always_ff @(posedge gated_clk) begin
    if (reset_in) begin
      data_valid_q <= 1'b0;
    end else if (data_load) begin
      data_valid_q <= data_take;
    end
  end

  logic data_out_table_q;
  logic table_data_sent_q;

  always_ff @(posedge gated_clk) begin
    if (data_take) begin
      data_out_table_q <= (head_source == DATA_TABLE);
    end
  end

  // Transfer of a table write's data, for the release of its migration
  always_ff @(posedge clk) begin
    if (reset_in) begin
      table_data_sent_q <= 1'b0;
    end else begin
      table_data_sent_q <= data_valid_q & mem_wr_ready & data_out_table_q;
    end
  end

  assign table_data_sent = table_data_sent_q;

  always_ff @(posedge gated_clk) begin
    if (data_take) begin
      case (head_source)
        DATA_ENGINE: begin
          data_out_q    <= engine_req_data;
          data_out_be_q <= '1;
        end
        DATA_TABLE: begin
          data_out_q    <= {8{table_entry_q}};
          data_out_be_q <= 64'hff << {table_slot_q, 3'b000};
        end
        default: begin
          data_out_q    <= memory_data;
          data_out_be_q <= memory_be;
        end
      endcase
    end
  end

  assign memory_data_index    = head_index;
  assign memory_release       = data_taken_q & (data_taken_source_q == DATA_HOST);
  assign memory_release_index = data_taken_index_q;
  assign engine_data_release  = data_taken_q & (data_taken_source_q == DATA_ENGINE);
  assign engine_data_slot     = head_index[1:0];

  assign mem_wr_valid = data_valid_q;
  assign mem_wr_data  = data_out_q;
  assign mem_wr_be    = data_out_be_q;
  assign wdq_count    = data_waiting + {4'd0, data_valid_q};

  // ==========================================================================
  // Response input registers
  // ==========================================================================
  logic [16:0]  rsp_tag_q [RSP_DEPTH];
  logic [511:0] rsp_data_q [RSP_DEPTH];
  logic         rsp_read_q;
  logic         rsp_write_q;
  logic [1:0]   rsp_count_q;
  logic         rsp_ready_q;
  logic         rsp_push;
  logic         rsp_pop;
  logic [1:0]   rsp_count_if_accept;

  assign rsp_push = mem_rsp_valid & rsp_ready_q;

  always_ff @(posedge clk) begin
    if (rsp_push) begin
      rsp_tag_q[rsp_write_q]  <= mem_rsp_tag;
      rsp_data_q[rsp_write_q] <= mem_rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_in) begin
      rsp_read_q  <= 1'b0;
      rsp_write_q <= 1'b0;
      rsp_count_q <= 2'd0;
    end else begin
      rsp_count_q <= rsp_count_q + (rsp_push ? 2'd1 : 2'd0) - (rsp_pop ? 2'd1 : 2'd0);
      if (rsp_push) begin
        rsp_write_q <= ~rsp_write_q;
      end
      if (rsp_pop) begin
        rsp_read_q <= ~rsp_read_q;
      end
    end
  end

  assign rsp_count_if_accept = rsp_count_q + (rsp_ready_q ? 2'd1 : 2'd0) - (rsp_pop ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (reset_in) begin
      rsp_ready_q <= 1'b0;
    end else begin
      rsp_ready_q <= ~reset_q & (rsp_count_if_accept <= 2'd1);
    end
  end

  assign mem_rsp_ready = rsp_ready_q;

  // ==========================================================================
  // Response split
  // ==========================================================================
  logic         head_valid;
  logic [16:0]  head_tag;
  logic [511:0] head_data;
  logic         head_block;
  logic         head_stale;
  logic [2:0]   head_kind;
  logic         head_engine_fetch;
  logic         head_host;
  logic         head_fetch;
  logic         head_engine;

  assign head_valid = (rsp_count_q != 2'd0) & ~reset_q;
  assign head_tag   = rsp_tag_q[rsp_read_q];
  assign head_data  = rsp_data_q[rsp_read_q];
  assign head_block = head_tag[TAG_BLOCK_BIT];
  assign head_stale = head_block & (head_tag[TAG_EPOCH_BIT] != epoch);
  assign head_kind  = head_tag[14:12];
  assign head_engine_fetch = head_tag[FETCH_ENGINE_BIT];

  assign head_host   = head_valid & ~head_block;
  assign head_fetch  = head_valid & head_block & ~head_stale
                     & (head_kind == KIND_TABLE_FETCH) & ~head_engine_fetch;
  assign head_engine = head_valid & head_block & ~head_stale
                     & (((head_kind == KIND_TABLE_FETCH) & head_engine_fetch) | (head_kind == KIND_LINE_READ));

  assign rsp_host_valid = head_host;
  assign rsp_host_tag   = head_tag[15:0];
  assign rsp_host_data  = head_data;

  assign fetch_rsp_valid = head_fetch;
  assign fetch_rsp_index = head_tag[MISS_INDEX_W-1:0];
  assign fetch_rsp_entry = head_data[head_tag[10:8]*64 +: 64];

  assign engine_rsp_valid = head_engine;
  assign engine_rsp_fetch = (head_kind == KIND_TABLE_FETCH);
  assign engine_rsp_index = head_tag[11:0];
  assign engine_rsp_data  = head_data;

  // Stale and unexpected responses are dropped
  assign rsp_pop = head_valid
                 & ((head_host & rsp_host_take)
                  | head_fetch
                  | (head_engine & engine_rsp_take)
                  | (head_block & ~head_fetch & ~head_engine));

  // ==========================================================================
  // Activity
  // ==========================================================================
  assign active = req_valid_q
                | (req_count_q != 4'd0)
                | req_taken_q
                | data_taken_q
                | data_valid_q
                | (data_count_q != 5'd0)
                | table_busy_q
                | rsp_push
                | (rsp_count_q != 2'd0)
                | push_valid
                | fetch_valid
                | engine_req_valid;

endmodule
