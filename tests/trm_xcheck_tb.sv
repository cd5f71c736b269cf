// ============================================================================
// trm_xcheck_tb.sv
// Known control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module trm_xcheck_tb;

  localparam int RESET_CYCLES   = 40;
  localparam int IDLE_CYCLES    = 2000;
  localparam int TRAFFIC_CYCLES = 1500;
  localparam int MEMORY_LATENCY = 12;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.625 clk = ~clk;
  always #5.0   reg_clk = ~reg_clk;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         host_req_valid  = 1'b0;
  logic         host_req_ready;
  logic [45:0]  host_req_addr   = '0;
  logic [15:0]  host_req_tag    = '0;
  logic [1:0]   host_req_opcode = '0;
  logic         host_wr_valid   = 1'b0;
  logic         host_wr_ready;
  logic [511:0] host_wr_data    = '0;
  logic [63:0]  host_wr_be      = '0;
  logic         host_rsp_valid;
  logic         host_rsp_ready  = 1'b1;
  logic [15:0]  host_rsp_tag;
  logic [511:0] host_rsp_data;

  logic         mem_req_valid;
  logic         mem_req_ready   = 1'b1;
  logic [45:0]  mem_req_addr;
  logic [16:0]  mem_req_tag;
  logic [1:0]   mem_req_opcode;
  logic         mem_wr_valid;
  logic         mem_wr_ready    = 1'b1;
  logic [511:0] mem_wr_data;
  logic [63:0]  mem_wr_be;
  logic         mem_rsp_valid   = 1'b0;
  logic         mem_rsp_ready;
  logic [16:0]  mem_rsp_tag     = '0;
  logic [511:0] mem_rsp_data    = '0;

  logic         cmp_tx_valid;
  logic         cmp_tx_ready    = 1'b1;
  logic [255:0] cmp_tx_data;
  logic         cmp_tx_last;
  logic         cmp_tx_op;
  logic         cmp_rx_valid    = 1'b0;
  logic         cmp_rx_ready;
  logic [255:0] cmp_rx_data     = '0;
  logic         cmp_rx_last     = 1'b0;
  logic         cmp_abort;

  logic         reg_req         = 1'b0;
  logic         reg_ack;
  logic         reg_write       = 1'b0;
  logic [15:0]  reg_addr        = '0;
  logic [31:0]  reg_wdata       = '0;
  logic [31:0]  reg_rdata;

  logic [31:0]  scan_out;

  trm dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (32'd0),
    .scan_out        (scan_out),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_addr   (host_req_addr),
    .host_req_tag    (host_req_tag),
    .host_req_opcode (host_req_opcode),
    .host_wr_valid   (host_wr_valid),
    .host_wr_ready   (host_wr_ready),
    .host_wr_data    (host_wr_data),
    .host_wr_be      (host_wr_be),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_data   (host_rsp_data),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_addr    (mem_req_addr),
    .mem_req_tag     (mem_req_tag),
    .mem_req_opcode  (mem_req_opcode),
    .mem_wr_valid    (mem_wr_valid),
    .mem_wr_ready    (mem_wr_ready),
    .mem_wr_data     (mem_wr_data),
    .mem_wr_be       (mem_wr_be),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_ready   (mem_rsp_ready),
    .mem_rsp_tag     (mem_rsp_tag),
    .mem_rsp_data    (mem_rsp_data),
    .cmp_tx_valid    (cmp_tx_valid),
    .cmp_tx_ready    (cmp_tx_ready),
    .cmp_tx_data     (cmp_tx_data),
    .cmp_tx_last     (cmp_tx_last),
    .cmp_tx_op       (cmp_tx_op),
    .cmp_rx_valid    (cmp_rx_valid),
    .cmp_rx_ready    (cmp_rx_ready),
    .cmp_rx_data     (cmp_rx_data),
    .cmp_rx_last     (cmp_rx_last),
    .cmp_abort       (cmp_abort),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // Control output watch
  // --------------------------------------------------------------------------
  localparam int WATCHED = 12;
  localparam string NAMES [WATCHED] = '{
    "host_req_ready", "host_wr_ready", "host_rsp_valid", "mem_req_valid", "mem_wr_valid",
    "mem_rsp_ready", "cmp_tx_valid", "cmp_tx_last", "cmp_tx_op", "cmp_rx_ready",
    "cmp_abort", "reg_ack"
  };

  logic [WATCHED-1:0] control;
  assign control = {reg_ack, cmp_abort, cmp_rx_ready, cmp_tx_op, cmp_tx_last, cmp_tx_valid,
                    mem_rsp_ready, mem_wr_valid, mem_req_valid, host_rsp_valid, host_wr_ready,
                    host_req_ready};

  bit     watching = 1'b0;
  string  phase    = "reset";
  longint checked  = 0;
  int     unknown [WATCHED];
  int     first_unknown [WATCHED];
  string  first_phase [WATCHED];

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      first_unknown[index] = -1;
    end
  end

  always @(negedge clk) begin
    if (watching) begin
      checked++;
      for (int index = 0; index < WATCHED; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = int'(checked);
            first_phase[index] = phase;
          end
          unknown[index]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory responder
  // --------------------------------------------------------------------------
  // Reads are answered in order after a fixed latency with zero data, which
  // the table fetch takes as an unmapped entry.
  logic [16:0] read_tags [$];
  longint      read_due [$];
  longint      cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      read_tags.delete();
      read_due.delete();
    end else if (mem_req_valid === 1'b1 && mem_req_ready && mem_req_opcode === 2'd0) begin
      read_tags.push_back(mem_req_tag);
      read_due.push_back(cycle + MEMORY_LATENCY);
    end
  end

  always @(posedge clk) begin
    if (mem_rsp_valid && mem_rsp_ready === 1'b1) begin
      mem_rsp_valid <= 1'b0;
    end else if (!mem_rsp_valid && read_tags.size() != 0 && read_due[0] <= cycle) begin
      mem_rsp_valid <= 1'b1;
      mem_rsp_tag   <= read_tags.pop_front();
      mem_rsp_data  <= '0;
      void'(read_due.pop_front());
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
    if (waited >= 200) begin
      $display("xcheck: register access 0x%04x not acknowledged", address);
    end
  endtask

  // --------------------------------------------------------------------------
  // Host requests
  // --------------------------------------------------------------------------
  task automatic host_request(input bit write, input logic [45:0] address, input logic [15:0] tag);
    int waited;
    @(posedge clk);
    host_req_valid  <= 1'b1;
    host_req_addr   <= address;
    host_req_tag    <= tag;
    host_req_opcode <= {1'b0, write};
    host_wr_valid   <= write;
    host_wr_data    <= {16{address[31:0] ^ {16'd0, tag}}};
    host_wr_be      <= '1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (host_req_ready !== 1'b1 && waited < 2000);
    host_req_valid <= 1'b0;
    host_wr_valid  <= 1'b0;
    if (waited >= 2000) begin
      $display("xcheck: host request 0x%012x not accepted", address);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    watching  = 1'b1;

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);

    phase = "traffic";
    fork
      begin
        register_access(1'b0, 16'h0000, '0);
        register_access(1'b1, 16'h0014, 32'h0000_04C0);
        register_access(1'b0, 16'h0008, '0);
        register_access(1'b0, 16'h0030, '0);
      end
      begin
        for (int request = 0; request < 48; request++) begin
          host_request(request[0], {26'd0, 8'(request % 6), 6'(request), 6'd0}, 16'(request));
        end
      end
    join
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    report();
  end

  initial begin
    #((RESET_CYCLES + IDLE_CYCLES + 20 * TRAFFIC_CYCLES) * 1.25);
    $display("xcheck: watchdog expired in phase %s", phase);
    report();
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  function automatic void report();
    int failures;
    failures = 0;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown[index] != 0) begin
        $display("xcheck: output %-15s unknown in %0d cycles, first at cycle %0d (%s)",
                 NAMES[index], unknown[index], first_unknown[index], first_phase[index]);
        failures++;
      end else begin
        $display("xcheck: output %-15s known", NAMES[index]);
      end
    end
    $display("xcheck: %0d cycles checked after reset, %0d of %0d outputs unknown",
             checked, failures, WATCHED);
    if (failures != 0 || checked < IDLE_CYCLES + TRAFFIC_CYCLES) begin
      $error("xcheck: unknown control outputs or short run");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endfunction

endmodule
