// ============================================================================
// trm_tb_memory.sv  -  DRAM front end model with random latency
// ============================================================================

`timescale 1ns/1ps

module trm_tb_memory (
  input  logic         clk,
  input  logic         active,

  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic [45:0]  mem_req_addr,
  input  logic [16:0]  mem_req_tag,
  input  logic [1:0]   mem_req_opcode,

  input  logic         mem_wr_valid,
  output logic         mem_wr_ready,
  input  logic [511:0] mem_wr_data,
  input  logic [63:0]  mem_wr_be,

  output logic         mem_rsp_valid,
  input  logic         mem_rsp_ready,
  output logic [16:0]  mem_rsp_tag,
  output logic [511:0] mem_rsp_data
);

  import trm_codec::*;
  import trm_ref_model::*;

  // ==========================================================================
  // Settings, changed by the tests
  // ==========================================================================
  int unsigned latency_min;
  int unsigned latency_max;
  int unsigned table_latency;
  int unsigned request_ready_percent;
  int unsigned write_ready_percent;
  bit          readies_tied;
  bit          hold_kind [8];
  bit          hold_host;
  bit          hold_line [bit [39:0]];
  bit          refuse_table_write;
  int unsigned reverse_span;
  logic        request_ready_q;

  // ==========================================================================
  // State
  // ==========================================================================
  typedef struct {
    bit [45:0] address;
    bit [16:0] tag;
    bit        write;
    longint    write_number;
  } request_t;

  typedef struct {
    bit [16:0] tag;
    line_t     data;
    bit [39:0] line;
    longint    ready_cycle;
  } response_t;

  request_t     requests[$];
  line_t        write_data [longint];
  byte_enable_t write_enables [longint];
  bit [45:0]    write_address [longint];
  bit [16:0]    write_tag [longint];
  longint       write_requests;
  longint       write_beats;
  response_t    responses[$];
  longint       line_ready [bit [39:0]];
  longint       now;

  longint       reads_seen;
  longint       writes_seen;
  longint       host_requests_seen;
  longint       block_requests_seen;
  longint       last_request_cycle;
  longint       requests_by_kind [8];
  longint       unpaired_halves;

  // The front end's write pairing is reset with the block, so a write split
  // by a core reset loses its lone half.
  function automatic void discard_unpaired();
    request_t kept[$];
    foreach (requests[i]) begin
      if (requests[i].write && requests[i].write_number >= write_beats) begin
        if (!requests[i].tag[16])
          scoreboard.memory_write_dropped(int'(requests[i].tag[15:0]));
        write_address.delete(requests[i].write_number);
        write_tag.delete(requests[i].write_number);
        unpaired_halves++;
      end
      else
        kept.push_back(requests[i]);
    end
    requests = kept;
    while (write_beats > write_requests) begin
      write_beats--;
      write_data.delete(write_beats);
      write_enables.delete(write_beats);
      unpaired_halves++;
    end
    write_requests = write_beats;
  endfunction

  function automatic bit write_channels_balanced();
    return write_requests == write_beats;
  endfunction

  function automatic bit idle();
    return requests.size() == 0 && responses.size() == 0 && !mem_rsp_valid && write_channels_balanced();
  endfunction

  function automatic void release_holds();
    for (int k = 0; k < 8; k++)
      hold_kind[k] = 1'b0;
    hold_host = 1'b0;
    hold_line.delete();
  endfunction

  function automatic bit held(bit [16:0] tag, bit [39:0] line);
    if (hold_line.exists(line))
      return 1'b1;
    if (tag[16])
      return hold_kind[tag[14:12]];
    return hold_host;
  endfunction

  function automatic bit chance(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  initial begin
    latency_min = 4;
    latency_max = 24;
    table_latency = 0;
    request_ready_percent = 100;
    write_ready_percent = 100;
    readies_tied = 1'b0;
    for (int k = 0; k < 8; k++) begin
      hold_kind[k] = 1'b0;
      requests_by_kind[k] = 0;
    end
    hold_host = 1'b0;
    write_requests = 0;
    write_beats = 0;
    now = 0;
    reads_seen = 0;
    writes_seen = 0;
    host_requests_seen = 0;
    block_requests_seen = 0;
    last_request_cycle = 0;
    unpaired_halves = 0;
    refuse_table_write = 1'b0;
    reverse_span = 0;
    request_ready_q = 1'b0;
    mem_wr_ready = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_tag = '0;
    mem_rsp_data = '0;
  end

  // A refused table write sees ready low in the cycle it is offered, so a
  // test can hold it at the port however the block times it.
  assign mem_req_ready = request_ready_q && !(refuse_table_write && mem_req_valid === 1'b1 && mem_req_tag[16]
                                              && mem_req_tag[14:12] == 3'd3);

  // ==========================================================================
  // Ports
  // ==========================================================================
  always @(posedge clk) begin
    request_t request;
    response_t response;
    bit [39:0] line;
    bit blocked [bit [39:0]];
    int choices[$];
    int pick;
    bit request_ready;
    longint ready_cycle;
    int unsigned spread;

    now++;
    blocked.delete();
    choices.delete();

    // Request and write data transfers
    if (active && mem_req_valid === 1'b1 && mem_req_ready) begin
      request.address = mem_req_addr;
      request.tag = mem_req_tag;
      request.write = mem_req_opcode[0];
      request.write_number = -1;
      if ($isunknown({mem_req_addr, mem_req_tag, mem_req_opcode}))
        scoreboard.fail("memory request with unknown address, tag or opcode");
      if (mem_req_opcode[1])
        scoreboard.fail($sformatf("memory request with reserved opcode %b", mem_req_opcode));
      if (mem_req_addr[5:0] != 6'd0)
        scoreboard.fail($sformatf("memory request address %h is not line aligned", mem_req_addr));
      if (request.write) begin
        request.write_number = write_requests;
        write_address[write_requests] = mem_req_addr;
        write_tag[write_requests] = mem_req_tag;
        write_requests++;
        writes_seen++;
      end
      else
        reads_seen++;
      if (mem_req_tag[16]) begin
        block_requests_seen++;
        requests_by_kind[mem_req_tag[14:12]]++;
      end
      else
        host_requests_seen++;
      last_request_cycle = now;
      requests.push_back(request);
      scoreboard.memory_request(mem_req_addr, mem_req_tag, request.write);
      if (request.write && request.write_number < write_beats)
        scoreboard.memory_write_paired(mem_req_addr, mem_req_tag, write_data[request.write_number],
                            write_enables[request.write_number]);
    end
    if (active && mem_wr_valid === 1'b1 && mem_wr_ready) begin
      if ($isunknown(mem_wr_be))
        scoreboard.fail("memory write with unknown byte enables");
      // The padding of a demotion's last chunk is undefined.
      for (int b = 0; b < 64; b++)
        if (mem_wr_be[b] && $isunknown(mem_wr_data[b*8 +: 8]) && !(scoreboard.migration_active && scoreboard.migration_demote)) begin
          scoreboard.fail($sformatf("memory write data byte %0d is unknown", b));
          break;
        end
      write_data[write_beats] = mem_wr_data;
      write_enables[write_beats] = mem_wr_be;
      if (write_beats < write_requests)
        scoreboard.memory_write_paired(write_address[write_beats], write_tag[write_beats], mem_wr_data, mem_wr_be);
      write_beats++;
    end

    // Commit in arrival order, which keeps the order of every line
    while (requests.size() != 0) begin
      request = requests[0];
      if (request.write && !write_data.exists(request.write_number))
        break;
      void'(requests.pop_front());
      line = request.address[45:6];
      if (request.write) begin
        scoreboard.memory_commit_write(request.address, request.tag, write_data[request.write_number],
                            write_enables[request.write_number]);
        write_data.delete(request.write_number);
        write_enables.delete(request.write_number);
        write_address.delete(request.write_number);
        write_tag.delete(request.write_number);
      end
      else begin
        ready_cycle = now + longint'(latency_min);
        // With a reverse span, migration line k is answered after the span
        // less k cycles, so the lines read in one burst come back last first.
        if (reverse_span != 0 && request.tag[16] && request.tag[14:12] == 3'd1) begin
          if (int'(request.tag[11:0]) + int'(latency_min) < int'(reverse_span))
            ready_cycle = now + longint'(reverse_span) - longint'(request.tag[11:0]);
        end
        else if (latency_max > latency_min) begin
          spread = $urandom % (latency_max - latency_min + 1);
          ready_cycle += longint'(spread);
        end
        if (request.tag[16] && request.tag[14:12] == 3'd0)
          ready_cycle += longint'(table_latency);
        if (line_ready.exists(line))
          if (line_ready[line] > ready_cycle)
            ready_cycle = line_ready[line];
        line_ready[line] = ready_cycle;
        response.tag = request.tag;
        response.data = scoreboard.device_read(line);
        response.line = line;
        response.ready_cycle = ready_cycle;
        responses.push_back(response);
      end
    end

    // Read responses: any order across lines, in order within a line
    if (mem_rsp_valid && mem_rsp_ready === 1'b1) begin
      scoreboard.memory_response(mem_rsp_tag);
      mem_rsp_valid <= 1'b0;
    end
    if (!mem_rsp_valid || mem_rsp_ready === 1'b1) begin
      for (int i = 0; i < responses.size(); i++) begin
        line = responses[i].line;
        if (blocked.exists(line))
          continue;
        if (responses[i].ready_cycle <= now && !held(responses[i].tag, line))
          choices.push_back(i);
        blocked[line] = 1'b1;
      end
      if (choices.size() != 0) begin
        pick = choices[$urandom % choices.size()];
        if ($urandom % 4 != 0)
          pick = choices[0];
        if (reverse_span != 0)
          foreach (choices[c])
            if (responses[choices[c]].ready_cycle < responses[pick].ready_cycle
                || (responses[choices[c]].ready_cycle == responses[pick].ready_cycle && choices[c] > pick))
              pick = choices[c];
        response = responses[pick];
        responses.delete(pick);
        mem_rsp_valid <= 1'b1;
        mem_rsp_tag <= response.tag;
        mem_rsp_data <= response.data;
      end
    end

    // Readies
    request_ready = active && chance(request_ready_percent);
    request_ready_q <= request_ready;
    mem_wr_ready <= readies_tied ? request_ready : active && chance(write_ready_percent);
  end

endmodule
