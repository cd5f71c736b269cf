// ============================================================================
// trm_tb_host.sv  -  host request driver and response sink
// ============================================================================

`timescale 1ns/1ps

module trm_tb_host (
  input  logic         clk,
  input  logic         active,

  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic [45:0]  host_req_addr,
  output logic [15:0]  host_req_tag,
  output logic [1:0]   host_req_opcode,

  output logic         host_wr_valid,
  input  logic         host_wr_ready,
  output logic [511:0] host_wr_data,
  output logic [63:0]  host_wr_be,

  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic [15:0]  host_rsp_tag,
  input  logic [511:0] host_rsp_data
);

  import trm_codec::*;
  import trm_ref_model::*;

  // ==========================================================================
  // Settings, changed by the tests
  // ==========================================================================
  int unsigned gap_percent;
  int unsigned response_ready_percent;
  bit          paused;

  // ==========================================================================
  // State
  // ==========================================================================
  typedef struct {
    bit [45:0]    address;
    bit [15:0]    tag;
    bit           write;
    line_t        data;
    byte_enable_t enables;
  } request_t;

  request_t queue[$];
  bit       tag_queued [bit [15:0]];
  bit [15:0] next_tag;
  longint   now;
  longint   accepted;
  longint   stalled;
  longint   responses;
  longint   first_accept;
  longint   last_accept;
  longint   accept_cycle [bit [15:0]];

  function automatic bit chance(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic bit [15:0] allocate_tag();
    while (tag_queued.exists(next_tag) || scoreboard.tag_busy(int'(next_tag)))
      next_tag++;
    tag_queued[next_tag] = 1'b1;
    next_tag++;
    return next_tag - 16'd1;
  endfunction

  function automatic bit [15:0] send(bit [45:0] address, bit write, line_t data, byte_enable_t enables);
    request_t request;
    request.address = address;
    request.tag = allocate_tag();
    request.write = write;
    request.data = data;
    request.enables = enables;
    queue.push_back(request);
    return request.tag;
  endfunction

  function automatic bit busy();
    return queue.size() != 0 || host_req_valid;
  endfunction

  function automatic void drop_queue();
    foreach (queue[i])
      tag_queued.delete(queue[i].tag);
    queue.delete();
  endfunction

  initial begin
    gap_percent = 0;
    response_ready_percent = 100;
    paused = 1'b0;
    next_tag = 16'd0;
    now = 0;
    accepted = 0;
    stalled = 0;
    responses = 0;
    first_accept = -1;
    last_accept = -1;
    host_req_valid = 1'b0;
    host_req_addr = '0;
    host_req_tag = '0;
    host_req_opcode = '0;
    host_wr_valid = 1'b0;
    host_wr_data = '0;
    host_wr_be = '0;
    host_rsp_ready = 1'b0;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  always @(posedge clk) begin
    request_t request;
    bit offering;
    now++;
    offering = host_req_valid;
    if (active) begin
      if (host_wr_ready !== host_req_ready)
        scoreboard.fail("host_wr_ready differs from host_req_ready");
      if (host_req_valid && host_req_ready === 1'b1) begin
        scoreboard.host_accept(int'(host_req_tag), host_req_addr, host_req_opcode[0], host_wr_data, host_wr_be);
        tag_queued.delete(host_req_tag);
        accept_cycle[host_req_tag] = cycle;
        if (first_accept < 0)
          first_accept = cycle;
        last_accept = cycle;
        accepted++;
        offering = 1'b0;
      end
      else if (host_req_valid)
        stalled++;
      if (host_rsp_valid === 1'b1 && host_rsp_ready) begin
        if ($isunknown({host_rsp_tag, host_rsp_data}))
          scoreboard.fail("host response with unknown bits");
        scoreboard.host_response(int'(host_rsp_tag), host_rsp_data);
        responses++;
      end
    end

    // The offer is held until it transfers.
    if (!offering) begin
      host_req_valid <= 1'b0;
      host_wr_valid <= 1'b0;
      if (active && !paused && queue.size() != 0 && !chance(gap_percent)) begin
        request = queue.pop_front();
        host_req_valid <= 1'b1;
        host_req_addr <= request.address | 46'($urandom % 64);
        host_req_tag <= request.tag;
        host_req_opcode <= {1'($urandom), request.write};
        host_wr_valid <= request.write;
        host_wr_data <= request.write ? request.data : {16{$urandom}};
        host_wr_be <= request.write ? request.enables : 64'($urandom);
      end
    end
    host_rsp_ready <= active && chance(response_ready_percent);
  end

endmodule
