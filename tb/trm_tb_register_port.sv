// ============================================================================
// trm_tb_register_port.sv  -  four-phase register requester
// ============================================================================

`timescale 1ns/1ps

module trm_tb_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        active,

  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import trm_ref_model::*;

  localparam int ACK_TIMEOUT = 400;

  bit     busy;
  longint accesses;
  longint reset_edges;

  // Handshake monitor
  bit     previous_req;
  bit     previous_ack;
  logic [31:0] previous_rdata;
  int     edges_in_reset;
  int     edges_since_reset;

  initial begin
    busy = 1'b0;
    accesses = 0;
    reset_edges = 0;
    previous_req = 1'b0;
    previous_ack = 1'b0;
    previous_rdata = '0;
    edges_in_reset = 0;
    edges_since_reset = 1000;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // The requester shares the reset of the port, so it drops its request.
  always @(negedge reg_rst_n) begin
    reg_req = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Access queue
  // --------------------------------------------------------------------------
  // Callers queue their accesses and one server process performs them, so
  // the handshake code exists once however many accesses a test makes.
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
  } access_t;

  access_t   pending[$];
  longint    submitted;
  longint    served;
  bit [31:0] read_results [longint];
  bit        completed_results [longint];

  // completed is 0 when a reset of the port cut the access short.
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output bit completed);
    access_t request;
    longint number;
    request.write = write;
    request.address = address;
    request.data = data;
    number = submitted;
    submitted++;
    pending.push_back(request);
    wait (served > number);
    read_data = read_results[number];
    completed = completed_results[number];
    read_results.delete(number);
    completed_results.delete(number);
  endtask

  task automatic perform(input access_t request, output bit [31:0] read_data, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = '0;
    while (!reg_rst_n)
      @(posedge reg_clk);
    #1;
    reg_addr = request.address;
    reg_write = request.write;
    reg_wdata = request.data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n)
        return;
      if (waited > ACK_TIMEOUT) begin
        scoreboard.fail($sformatf("no reg_ack for the access to %h", request.address));
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    #1;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n)
        return;
      if (waited > ACK_TIMEOUT) begin
        scoreboard.fail($sformatf("reg_ack stays high after the access to %h", request.address));
        return;
      end
    end while (reg_ack !== 1'b0);
    accesses++;
    completed = 1'b1;
  endtask

  initial begin
    access_t request;
    bit [31:0] read_data;
    bit completed;
    submitted = 0;
    served = 0;
    forever begin
      @(posedge reg_clk);
      while (pending.size() != 0) begin
        request = pending.pop_front();
        busy = 1'b1;
        perform(request, read_data, completed);
        busy = 1'b0;
        read_results[served] = read_data;
        completed_results[served] = completed;
        served++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Handshake rules
  // --------------------------------------------------------------------------
  // reg_ack leaves a register, so a rise needs reg_req high at the edge before
  // and a fall needs it low there. reg_rdata holds while reg_ack is high.
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      edges_in_reset++;
      edges_since_reset = 0;
      reset_edges++;
      if (active && edges_in_reset >= 4 && reg_ack !== 1'b0)
        scoreboard.fail("reg_ack is not low while the register port is in reset");
    end
    else begin
      edges_in_reset = 0;
      edges_since_reset++;
      if (active && $isunknown(reg_ack))
        scoreboard.fail("reg_ack is unknown");
      else if (active && reg_ack && !previous_ack && !previous_req)
        scoreboard.fail("reg_ack rises without a request");
      else if (active && edges_since_reset > 3) begin
        if (!reg_ack && previous_ack && previous_req)
          scoreboard.fail("reg_ack falls while the request is still high");
        else if (reg_ack && previous_ack && reg_rdata !== previous_rdata)
          scoreboard.fail($sformatf("reg_rdata changes from %h to %h while reg_ack is high", previous_rdata, reg_rdata));
      end
    end
    previous_req = reg_req;
    previous_ack = reg_ack === 1'b1;
    previous_rdata = reg_rdata;
  end

endmodule
