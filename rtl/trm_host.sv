// ============================================================================
// trm_host.sv
// Host ingress, request credit, write data and responses
// ============================================================================

module trm_host
  import trm_pkg::*;
#(
  parameter int REPLAY_DEPTH = 16,
  parameter int COUNT_W      = $clog2(REPLAY_DEPTH + 1)
) (
  input  logic               clk,
  input  logic               reset_in,
  input  logic               scan_en,
  input  logic               block_active,
  output logic               active,

  // Host ports
  input  logic               host_req_valid,
  output logic               host_req_ready,
  input  logic [45:0]        host_req_addr,
  input  logic [15:0]        host_req_tag,
  input  logic [1:0]         host_req_opcode,
  input  logic               host_wr_valid,
  output logic               host_wr_ready,
  input  logic [511:0]       host_wr_data,
  input  logic [63:0]        host_wr_be,
  output logic               host_rsp_valid,
  input  logic               host_rsp_ready,
  output logic [15:0]        host_rsp_tag,
  output logic [511:0]       host_rsp_data,

  // Ingress stage
  output logic               s0_valid,
  output logic               s0_write,
  output logic               s0_full,
  output logic [39:0]        s0_line_addr,
  output logic [15:0]        s0_tag,
  output logic [511:0]       s0_data,
  output logic [63:0]        s0_be,

  // Responses
  input  logic               rsp_host_valid,
  output logic               rsp_host_take,
  input  logic [15:0]        rsp_host_tag,
  input  logic [511:0]       rsp_host_data,
  input  logic               buffer_rsp_valid,
  input  logic [15:0]        buffer_rsp_tag,
  input  logic [511:0]       buffer_read_data,
  output logic               buffer_rsp_free,

  // Credit terms
  input  logic [2:0]         pipe_request_count,
  input  logic [2:0]         pipe_write_count,
  input  logic               hole_request,
  input  logic               init_done,
  input  logic [COUNT_W-1:0] replay_count,
  input  logic [3:0]         oq_count,
  input  logic [4:0]         wdq_count,
  input  logic               internal_push_now,
  input  logic               replay_issue,
  input  logic               memory_slot_request,
  input  logic               slot_active,
  input  logic [33:0]        slot_page,
  output logic               replay_room,
  output logic [3:0]         oq_reserved,
  output logic [3:0]         wdq_reserved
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
  // Ingress register at the west edge
  // ==========================================================================
  logic         ready_q;
  logic         accept;
  logic         s0_valid_q;
  logic         s0_write_q;
  logic         s0_full_q;
  logic [39:0]  s0_line_addr_q;
  logic [15:0]  s0_tag_q;
  logic [511:0] s0_data_q;
  logic [63:0]  s0_be_q;

  assign accept = host_req_valid & ready_q;

  always_ff @(posedge clk) begin
    if (reset_in) begin
      s0_valid_q <= 1'b0;
    end else begin
      s0_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s0_write_q     <= host_req_opcode[0];
      s0_line_addr_q <= host_req_addr[45:6];
      s0_tag_q       <= host_req_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & host_wr_valid) begin
      s0_full_q <= &host_wr_be;
      s0_data_q <= host_wr_data;
      s0_be_q   <= host_wr_be;
    end
  end

  logic s0_slot_page;

  assign s0_slot_page    = slot_active & (s0_line_addr_q[39:6] == slot_page);
  assign s0_valid        = s0_valid_q;
  assign s0_write        = s0_write_q;
  assign s0_full         = s0_full_q;
  assign s0_line_addr    = s0_line_addr_q;
  assign s0_tag          = s0_tag_q;
  assign s0_data         = s0_data_q;
  assign s0_be           = s0_be_q;

  // ==========================================================================
  // Responses
  // ==========================================================================
  // A read served from the buffer is held here until the output register is
  // free. S4 serves a read from the buffer only while this register is empty.
  logic         buffer_held_q;
  logic [15:0]  buffer_tag_q;
  logic [511:0] buffer_data_q;
  logic         out_valid_q;
  logic [15:0]  out_tag_q;
  logic [511:0] out_data_q;
  logic         out_load;
  logic         load_buffer;
  logic         load_memory;

  assign out_load    = ~out_valid_q | host_rsp_ready;
  assign load_buffer = out_load & buffer_held_q;
  assign load_memory = out_load & ~buffer_held_q & rsp_host_valid & ~reset_q;

  assign rsp_host_take   = load_memory;
  assign buffer_rsp_free = ~buffer_held_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      buffer_held_q <= 1'b0;
    end else if (buffer_rsp_valid) begin
      buffer_held_q <= 1'b1;
    end else if (load_buffer) begin
      buffer_held_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (buffer_rsp_valid) begin
      buffer_tag_q  <= buffer_rsp_tag;
      buffer_data_q <= buffer_read_data;
    end
  end

  // Output register beside the west pins
  always_ff @(posedge clk) begin
    if (reset_in) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= load_buffer | load_memory;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_buffer) begin
      out_tag_q  <= buffer_tag_q;
      out_data_q <= buffer_data_q;
    end else if (load_memory) begin
      out_tag_q  <= rsp_host_tag;
      out_data_q <= rsp_host_data;
    end
  end

  assign host_rsp_valid = out_valid_q;
  assign host_rsp_tag   = out_tag_q;
  assign host_rsp_data  = out_data_q;

  // ==========================================================================
  // Request credit
  // ==========================================================================
  // Every request from S0 on holds a replay entry, and every request in S0 to
  // S4 an output queue entry. The register assumes the request it may accept
  // at this edge as well.
  logic             alternate_q;
  logic             ready_d;
  logic             replay_ok;
  logic             oq_ok;
  logic             wdq_ok;
  logic [COUNT_W:0] replay_need;
  logic [3:0]       oq_held;
  logic [3:0]       wdq_held;

  always_ff @(posedge clk) begin
    if (reset_in) begin
      alternate_q <= 1'b0;
    end else begin
      alternate_q <= ~alternate_q;
    end
  end

  assign oq_held  = {1'b0, pipe_request_count} + {3'b000, s0_valid_q} + {3'b000, ready_q};
  assign wdq_held = {1'b0, pipe_write_count} + {3'b000, s0_valid_q & s0_write_q} + {3'b000, ready_q};

  // A replay enters S1 only with a free entry in both queues. It goes ahead of
  // the engine and of the next host request, which count it at the same edge.
  assign replay_room  = (({1'b0, oq_count} + {1'b0, oq_held} + 5'd1) <= 5'(OQ_DEPTH))
                      & (({1'b0, wdq_count} + {2'b00, wdq_held} + 6'd1) <= 6'(WDQ_DEPTH));
  assign oq_reserved  = oq_held + {3'b000, replay_issue};
  assign wdq_reserved = wdq_held + {3'b000, replay_issue};

  assign replay_need = (COUNT_W+1)'(replay_count)
                     + (COUNT_W+1)'(s0_valid_q)
                     + (COUNT_W+1)'(ready_q)
                     + (COUNT_W+1)'(1);
  assign replay_ok   = replay_need <= (COUNT_W+1)'(REPLAY_DEPTH);
  assign oq_ok       = ({1'b0, oq_count} + {4'd0, internal_push_now} + {1'b0, oq_reserved} + 5'd1)
                     <= 5'(OQ_DEPTH);
  assign wdq_ok      = ({1'b0, wdq_count} + {5'd0, internal_push_now} + {2'b00, wdq_reserved} + 6'd1)
                     <= 6'(WDQ_DEPTH);

  // Internal sources get alternate slots, and the slot page every other cycle
  assign ready_d = init_done
                 & ~reset_q
                 & replay_ok
                 & oq_ok
                 & wdq_ok
                 & ~hole_request
                 & ~(memory_slot_request & alternate_q)
                 & ~(s0_valid_q & s0_slot_page);

  always_ff @(posedge clk) begin
    if (reset_in) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
    end
  end

  assign host_req_ready = ready_q;
  assign host_wr_ready  = ready_q;

  // ==========================================================================
  // Activity
  // ==========================================================================
  assign active = accept
                | s0_valid_q
                | buffer_rsp_valid
                | buffer_held_q
                | out_valid_q;

endmodule
