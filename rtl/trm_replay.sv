// ============================================================================
// trm_replay.sv
// Request entries, replay queue and miss status registers
// ============================================================================

module trm_replay
  import trm_pkg::*;
#(
  parameter int REPLAY_DEPTH = 16,
  parameter int INDEX_W      = $clog2(REPLAY_DEPTH),
  parameter int COUNT_W      = $clog2(REPLAY_DEPTH + 1),
  parameter int MISS_REGS    = REPLAY_DEPTH / 2,
  parameter int MISS_INDEX_W = $clog2(REPLAY_DEPTH / 2)
) (
  input  logic                    clk,
  input  logic                    reset_in,
  input  logic                    scan_en,
  input  logic                    block_active,
  output logic                    active,
  input  logic [45:6]             table_base,
  output logic [COUNT_W-1:0]      replay_count,

  // Entry taken by the request leaving S0
  input  logic                    s0_valid,
  input  logic                    s0_write,
  input  logic                    s0_full,
  input  logic [39:0]             s0_line_addr,
  input  logic [15:0]             s0_tag,
  input  logic [511:0]            s0_data,
  input  logic [63:0]             s0_be,
  output logic [INDEX_W-1:0]      alloc_index,

  // Issue to S1
  output logic                    replay_ready,
  input  logic                    replay_take,
  output logic [INDEX_W-1:0]      replay_index,
  output logic                    replay_write,
  output logic                    replay_full,
  output logic [39:0]             replay_line_addr,
  output logic [15:0]             replay_tag,

  // Outcome at S4
  input  logic [INDEX_W-1:0]      s3_index,
  input  logic [INDEX_W-1:0]      s4_index,
  output logic                    s4_older_pending,
  input  logic                    s4_done,
  input  logic                    s4_to_replay,
  input  logic [1:0]              s4_wait,
  input  logic [39:0]             s4_line_addr,
  input  logic                    s4_memory_write,
  input  logic                    s4_buffer_write,
  input  logic                    s4_hold_line,
  output logic [63:0]             held_lines,

  // Write data read ports and releases
  input  logic [INDEX_W-1:0]      buffer_data_index,
  output logic [511:0]            buffer_data,
  output logic [63:0]             buffer_be,
  input  logic                    buffer_release,
  input  logic [INDEX_W-1:0]      buffer_release_index,
  input  logic [INDEX_W-1:0]      memory_data_index,
  output logic [511:0]            memory_data,
  output logic [63:0]             memory_be,
  input  logic                    memory_release,
  input  logic [INDEX_W-1:0]      memory_release_index,

  // Fills
  output logic                    fill_valid,
  input  logic                    fill_take,
  output logic [MISS_INDEX_W-1:0] fill_index,
  output logic [33:0]             fill_page,
  output logic [63:0]             fill_entry,
  input  logic                    fill_done,
  input  logic [MISS_INDEX_W-1:0] fill_done_index,

  // Switch and migration progress
  input  logic                    switch_valid,
  input  logic [33:0]             switch_page,
  input  logic [63:0]             switch_entry,
  input  logic                    migration_event,
  input  logic                    line_arrive_valid,
  input  logic [5:0]              line_arrive_index,
  input  logic                    line_done_valid,
  input  logic [5:0]              line_done_index,

  // Table fetches
  output logic                    fetch_valid,
  input  logic                    fetch_take,
  output logic [39:0]             fetch_line_addr,
  output logic [11:0]             fetch_index,
  input  logic                    fetch_rsp_valid,
  input  logic [MISS_INDEX_W-1:0] fetch_rsp_index,
  input  logic [63:0]             fetch_rsp_entry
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
  // Entries
  // ==========================================================================
  // An entry is taken when its request leaves S0 and holds the request until
  // it passes S4. A write keeps its data until the memory write data register
  // and the buffer have taken it.
  logic [REPLAY_DEPTH-1:0] valid_q;
  logic [REPLAY_DEPTH-1:0] pending_q;
  logic [REPLAY_DEPTH-1:0] waiting_q;
  logic [REPLAY_DEPTH-1:0] hold_memory_q;
  logic [REPLAY_DEPTH-1:0] hold_buffer_q;
  logic [REPLAY_DEPTH-1:0] line_hold_q;
  logic [1:0]              wait_q [REPLAY_DEPTH];
  logic [MISS_INDEX_W-1:0] wait_miss_q [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0] older_q [REPLAY_DEPTH];
  logic                    write_q [REPLAY_DEPTH];
  logic                    full_q [REPLAY_DEPTH];
  logic [39:0]             line_addr_q [REPLAY_DEPTH];
  logic [15:0]             tag_q [REPLAY_DEPTH];
  logic [511:0]            data_q [REPLAY_DEPTH];
  logic [63:0]             be_q [REPLAY_DEPTH];

  // ==========================================================================
  // Allocation, with the older requests of the same page
  // ==========================================================================
  logic [INDEX_W-1:0]      free_index;
  logic [REPLAY_DEPTH-1:0] same_page_pending;
  logic                    allocate;

  always_comb begin
    free_index = '0;
    for (int entry = REPLAY_DEPTH - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        free_index = INDEX_W'(entry);
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      same_page_pending[entry] = pending_q[entry] & (line_addr_q[entry][39:6] == s0_line_addr[39:6]);
    end
  end

  assign allocate    = s0_valid & ~reset_q;
  assign alloc_index = free_index;

  always_ff @(posedge gated_clk) begin
    if (allocate) begin
      write_q[free_index]     <= s0_write;
      full_q[free_index]      <= s0_full;
      line_addr_q[free_index] <= s0_line_addr;
      tag_q[free_index]       <= s0_tag;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (allocate && s0_write) begin
      data_q[free_index] <= s0_data;
      be_q[free_index]   <= s0_be;
    end
  end

  // A request may not pass S4 while an older request to its page is pending.
  // The older set is read at S3; bits of requests that complete meanwhile are
  // masked by the pending flags at S4.
  logic [REPLAY_DEPTH-1:0] s4_older_q;

  // Indexes past the last entry read zero, so that a depth that is not a
  // power of two leaves no undefined read.
  always_ff @(posedge gated_clk) begin
    s4_older_q <= (int'(s3_index) < REPLAY_DEPTH) ? older_q[s3_index] : '0;
  end

  assign s4_older_pending = |(s4_older_q & pending_q);

  // ==========================================================================
  // Miss status registers
  // ==========================================================================
  logic [MISS_REGS-1:0]    miss_valid_q;
  logic [MISS_REGS-1:0]    miss_fetch_q;
  logic [MISS_REGS-1:0]    miss_have_q;
  logic [MISS_REGS-1:0]    miss_fixed_q;
  logic [MISS_REGS-1:0]    miss_filling_q;
  logic [MISS_REGS-1:0]    miss_outstanding_q;
  logic [33:0]             miss_page_q [MISS_REGS];
  logic [39:0]             miss_addr_q [MISS_REGS];
  logic [63:0]             miss_entry_q [MISS_REGS];

  logic [MISS_REGS-1:0]    miss_join;
  logic                    miss_join_found;
  logic [MISS_INDEX_W-1:0] miss_join_index;
  logic                    miss_free_found;
  logic [MISS_INDEX_W-1:0] miss_free_index;
  logic                    miss_allocate;

  always_comb begin
    miss_join_found = 1'b0;
    miss_join_index = '0;
    miss_free_found = 1'b0;
    miss_free_index = '0;
    for (int miss = MISS_REGS - 1; miss >= 0; miss--) begin
      miss_join[miss] = miss_valid_q[miss] & (miss_page_q[miss] == s4_line_addr[39:6]);
      if (miss_join[miss]) begin
        miss_join_found = 1'b1;
        miss_join_index = MISS_INDEX_W'(miss);
      end
      if (!miss_valid_q[miss]) begin
        miss_free_found = 1'b1;
        miss_free_index = MISS_INDEX_W'(miss);
      end
    end
  end

  assign miss_allocate = s4_to_replay & (s4_wait == WAIT_FILL) & ~miss_join_found & miss_free_found;

  // A miss joins the register of its page, takes a free one, or waits for one
  logic [1:0]              new_wait;
  logic [MISS_INDEX_W-1:0] new_wait_miss;

  always_comb begin
    new_wait      = s4_wait;
    new_wait_miss = miss_join_index;
    if (s4_wait == WAIT_FILL) begin
      if (miss_join_found) begin
        new_wait_miss = miss_join_index;
      end else if (miss_free_found) begin
        new_wait_miss = miss_free_index;
      end else begin
        new_wait = WAIT_MISS_SLOT;
      end
    end
  end

  // ==========================================================================
  // Wake-up conditions
  // ==========================================================================
  // An event in this cycle or the one before may not be reflected in the
  // line state that S4 decided on, so a new wait checks both.
  logic [REPLAY_DEPTH-1:0] wake;
  logic                    event_q;
  logic                    arrive_q;
  logic [5:0]              arrive_index_q;
  logic                    done_q;
  logic [5:0]              done_index_q;
  logic                    new_wait_woken;
  logic [1:0]              final_wait;
  logic [5:0]              s4_line;

  assign s4_line = s4_line_addr[5:0];

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      event_q  <= 1'b0;
      arrive_q <= 1'b0;
      done_q   <= 1'b0;
    end else begin
      event_q  <= migration_event;
      arrive_q <= line_arrive_valid;
      done_q   <= line_done_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    arrive_index_q <= line_arrive_index;
    done_index_q   <= line_done_index;
  end

  always_comb begin
    case (new_wait)
      WAIT_FILL: begin
        new_wait_woken = fill_done & (fill_done_index == new_wait_miss);
      end
      WAIT_MISS_SLOT: begin
        new_wait_woken = fill_done;
      end
      WAIT_MIGRATION: begin
        new_wait_woken = migration_event
                       | event_q
                       | (line_arrive_valid & (line_arrive_index == s4_line))
                       | (line_done_valid & (line_done_index == s4_line))
                       | (arrive_q & (arrive_index_q == s4_line))
                       | (done_q & (done_index_q == s4_line));
      end
      default: begin
        new_wait_woken = 1'b1;
      end
    endcase
  end

  assign final_wait = new_wait_woken ? WAIT_NONE : new_wait;

  always_comb begin
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      case (wait_q[entry])
        WAIT_FILL: begin
          wake[entry] = fill_done & (fill_done_index == wait_miss_q[entry]);
        end
        WAIT_MISS_SLOT: begin
          wake[entry] = fill_done;
        end
        WAIT_MIGRATION: begin
          wake[entry] = migration_event
                      | (line_arrive_valid & (line_arrive_index == line_addr_q[entry][5:0]))
                      | (line_done_valid & (line_done_index == line_addr_q[entry][5:0]));
        end
        default: begin
          wake[entry] = 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Issue selection
  // ==========================================================================
  logic [REPLAY_DEPTH-1:0] eligible;
  logic [INDEX_W-1:0]      issue_index;

  always_comb begin
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      eligible[entry] = waiting_q[entry] & (wait_q[entry] == WAIT_NONE)
                      & ((older_q[entry] & waiting_q) == '0);
    end
  end

  always_comb begin
    issue_index = '0;
    for (int entry = REPLAY_DEPTH - 1; entry >= 0; entry--) begin
      if (eligible[entry]) begin
        issue_index = INDEX_W'(entry);
      end
    end
  end

  assign replay_ready     = (|eligible) & ~reset_q;
  assign replay_index     = issue_index;
  assign replay_write     = write_q[issue_index];
  assign replay_full      = full_q[issue_index];
  assign replay_line_addr = line_addr_q[issue_index];
  assign replay_tag       = tag_q[issue_index];

  // ==========================================================================
  // Entry state
  // ==========================================================================
  logic                    s4_complete;
  logic [REPLAY_DEPTH-1:0] completing;

  // The request that completes at this edge is no longer older than anything
  assign s4_complete = s4_done & ~reset_q;
  assign completing  = s4_complete ? (REPLAY_DEPTH'(1) << s4_index) : '0;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      valid_q       <= '0;
      pending_q     <= '0;
      waiting_q     <= '0;
      hold_memory_q <= '0;
      hold_buffer_q <= '0;
      line_hold_q   <= '0;
      for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
        wait_q[entry]  <= WAIT_NONE;
        older_q[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
        logic hold_memory;
        logic hold_buffer;
        logic still_pending;
        hold_memory   = hold_memory_q[entry];
        hold_buffer   = hold_buffer_q[entry];
        still_pending = pending_q[entry];
        if (wake[entry]) begin
          wait_q[entry] <= WAIT_NONE;
        end
        if (s4_complete) begin
          older_q[entry][s4_index] <= 1'b0;
        end
        if (memory_release && memory_release_index == INDEX_W'(entry)) begin
          hold_memory = 1'b0;
        end
        if (buffer_release && buffer_release_index == INDEX_W'(entry)) begin
          hold_buffer = 1'b0;
        end
        if (s4_complete && s4_index == INDEX_W'(entry)) begin
          still_pending = 1'b0;
          hold_memory   = s4_memory_write;
          hold_buffer   = s4_buffer_write;
        end
        if (replay_take && issue_index == INDEX_W'(entry)) begin
          waiting_q[entry] <= 1'b0;
        end
        if (s4_to_replay && s4_index == INDEX_W'(entry)) begin
          waiting_q[entry]   <= 1'b1;
          wait_q[entry]      <= final_wait;
          line_hold_q[entry] <= line_hold_q[entry] | s4_hold_line;
        end
        if (allocate && free_index == INDEX_W'(entry)) begin
          still_pending  = 1'b1;
          hold_memory    = 1'b0;
          hold_buffer    = 1'b0;
          older_q[entry] <= same_page_pending & ~completing;
          line_hold_q[entry] <= 1'b0;
          waiting_q[entry] <= 1'b0;
          wait_q[entry]  <= WAIT_NONE;
        end
        pending_q[entry]     <= still_pending;
        hold_memory_q[entry] <= hold_memory;
        hold_buffer_q[entry] <= hold_buffer;
        valid_q[entry]       <= still_pending | hold_memory | hold_buffer;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s4_to_replay) begin
      wait_miss_q[s4_index] <= new_wait_miss;
    end
  end

  // Lines of the page in demotion that a waiting write still has to merge into.
  // Registered: in the two cycles before this register shows a new hold, the
  // write is still in S5 or S6, where the redirect block holds its line.
  logic [63:0] held_lines_d;

  always_comb begin
    held_lines_d = '0;
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      if (pending_q[entry] && line_hold_q[entry]) begin
        held_lines_d[line_addr_q[entry][5:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      held_lines <= '0;
    end else begin
      held_lines <= held_lines_d;
    end
  end

  // Entries still held after this edge. A write whose data leaves at this edge
  // is not counted, or the credit would stall a full-rate write stream at
  // small depths.
  logic [REPLAY_DEPTH-1:0] held_on;

  always_comb begin
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      held_on[entry] = pending_q[entry]
                     | (hold_memory_q[entry] & ~(memory_release & (memory_release_index == INDEX_W'(entry))))
                     | (hold_buffer_q[entry] & ~(buffer_release & (buffer_release_index == INDEX_W'(entry))));
    end
  end

  always_comb begin
    replay_count = '0;
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      replay_count = replay_count + COUNT_W'(held_on[entry]);
    end
  end

  // Write data read ports: buffer merges and the memory write data register
  assign buffer_data = (int'(buffer_data_index) < REPLAY_DEPTH) ? data_q[buffer_data_index] : '0;
  assign buffer_be   = (int'(buffer_data_index) < REPLAY_DEPTH) ? be_q[buffer_data_index] : '0;
  assign memory_data = (int'(memory_data_index) < REPLAY_DEPTH) ? data_q[memory_data_index] : '0;
  assign memory_be   = (int'(memory_data_index) < REPLAY_DEPTH) ? be_q[memory_data_index] : '0;

  // ==========================================================================
  // Miss status register state
  // ==========================================================================
  logic                    fetch_found;
  logic [MISS_INDEX_W-1:0] fetch_select;
  logic                    fill_found;
  logic [MISS_INDEX_W-1:0] fill_select;
  logic [39:0]             new_fetch_addr;

  always_comb begin
    fetch_found  = 1'b0;
    fetch_select = '0;
    fill_found   = 1'b0;
    fill_select  = '0;
    for (int miss = MISS_REGS - 1; miss >= 0; miss--) begin
      if (miss_valid_q[miss] && miss_fetch_q[miss]) begin
        fetch_found  = 1'b1;
        fetch_select = MISS_INDEX_W'(miss);
      end
      if (miss_valid_q[miss] && miss_have_q[miss] && !miss_filling_q[miss] && !miss_outstanding_q[miss]) begin
        fill_found  = 1'b1;
        fill_select = MISS_INDEX_W'(miss);
      end
    end
  end

  assign new_fetch_addr = table_base + {9'd0, s4_line_addr[39:9]};

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      miss_valid_q       <= '0;
      miss_fetch_q       <= '0;
      miss_have_q        <= '0;
      miss_fixed_q       <= '0;
      miss_filling_q     <= '0;
      miss_outstanding_q <= '0;
    end else begin
      if (fetch_take) begin
        miss_fetch_q[fetch_select]       <= 1'b0;
        miss_outstanding_q[fetch_select] <= 1'b1;
      end
      if (fetch_rsp_valid) begin
        miss_have_q[fetch_rsp_index]        <= 1'b1;
        miss_outstanding_q[fetch_rsp_index] <= 1'b0;
      end
      if (fill_take) begin
        miss_filling_q[fill_select] <= 1'b1;
      end
      if (fill_done) begin
        miss_valid_q[fill_done_index] <= 1'b0;
      end
      // The switch replaces the entry that an outstanding fetch will return
      for (int miss = 0; miss < MISS_REGS; miss++) begin
        if (switch_valid && miss_valid_q[miss] && miss_page_q[miss] == switch_page) begin
          miss_have_q[miss]  <= 1'b1;
          miss_fixed_q[miss] <= 1'b1;
        end
      end
      if (miss_allocate) begin
        miss_valid_q[miss_free_index]       <= 1'b1;
        miss_fetch_q[miss_free_index]       <= 1'b1;
        miss_have_q[miss_free_index]        <= 1'b0;
        miss_fixed_q[miss_free_index]       <= 1'b0;
        miss_filling_q[miss_free_index]     <= 1'b0;
        miss_outstanding_q[miss_free_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int miss = 0; miss < MISS_REGS; miss++) begin
      if (switch_valid && miss_valid_q[miss] && miss_page_q[miss] == switch_page) begin
        miss_entry_q[miss] <= switch_entry;
      end else if (fetch_rsp_valid && fetch_rsp_index == MISS_INDEX_W'(miss) && !miss_fixed_q[miss]) begin
        miss_entry_q[miss] <= fetch_rsp_entry;
      end
    end
    if (miss_allocate) begin
      miss_page_q[miss_free_index] <= s4_line_addr[39:6];
      miss_addr_q[miss_free_index] <= new_fetch_addr;
    end
  end

  assign fetch_valid     = fetch_found & ~reset_q;
  assign fetch_line_addr = miss_addr_q[fetch_select];
  assign fetch_index     = {1'b0, miss_page_q[fetch_select][2:0], 8'(fetch_select)};

  assign fill_valid = fill_found & ~reset_q;
  assign fill_index = fill_select;
  assign fill_page  = miss_page_q[fill_select];
  assign fill_entry = miss_entry_q[fill_select];

  // ==========================================================================
  // Activity
  // ==========================================================================
  assign active = (|valid_q) | (|miss_valid_q) | s0_valid;

endmodule
