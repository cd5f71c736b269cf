// ============================================================================
// trm_tb.sv  -  self-checking top-level testbench of trm
// ============================================================================

`timescale 1ns/1ps

module trm_tb;

  import trm_codec::*;
  import trm_ref_model::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [15:0] REG_ID              = 16'h00;
  localparam bit [15:0] REG_CTRL            = 16'h04;
  localparam bit [15:0] REG_STATUS          = 16'h08;
  localparam bit [15:0] REG_TABLE_BASE_LO   = 16'h0C;
  localparam bit [15:0] REG_TABLE_BASE_HI   = 16'h10;
  localparam bit [15:0] REG_THRESHOLDS      = 16'h14;
  localparam bit [15:0] REG_CHUNK_LIMIT     = 16'h18;
  localparam bit [15:0] REG_DECAY_PERIOD    = 16'h1C;
  localparam bit [15:0] REG_FRAME_PUSH_LO   = 16'h20;
  localparam bit [15:0] REG_FRAME_PUSH_HI   = 16'h24;
  localparam bit [15:0] REG_RUN_PUSH_LO     = 16'h28;
  localparam bit [15:0] REG_RUN_PUSH_HI     = 16'h2C;
  localparam bit [15:0] REG_LIST_COUNT      = 16'h30;
  localparam bit [15:0] REG_RELEASE_LO      = 16'h34;
  localparam bit [15:0] REG_RELEASE_HI      = 16'h38;
  localparam bit [15:0] REG_MIGRATE_LO      = 16'h3C;
  localparam bit [15:0] REG_MIGRATE_HI      = 16'h40;
  localparam bit [15:0] REG_HIT_COUNT       = 16'h44;
  localparam bit [15:0] REG_MISS_COUNT      = 16'h48;
  localparam bit [15:0] REG_MIGRATION_COUNT = 16'h4C;

  localparam bit [31:0] ID_VALUE = 32'h5452_4D02;

  localparam int STATUS_READY      = 0;
  localparam int STATUS_MIGRATING  = 1;
  localparam int STATUS_HELD       = 2;
  localparam int STATUS_NO_FRAME   = 3;
  localparam int STATUS_NO_RUN     = 4;
  localparam int STATUS_RELEASE    = 5;
  localparam int STATUS_FAILED     = 6;
  localparam int STATUS_ABORT      = 7;

  localparam int SWEEP_CYCLES = 256;
  localparam int HIT_CYCLES   = 6;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  real         period_ns;
  real         reg_phase_ns;
  string       test;
  int unsigned seed;

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  logic         host_req_valid;
  logic         host_req_ready;
  logic [45:0]  host_req_addr;
  logic [15:0]  host_req_tag;
  logic [1:0]   host_req_opcode;
  logic         host_wr_valid;
  logic         host_wr_ready;
  logic [511:0] host_wr_data;
  logic [63:0]  host_wr_be;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [15:0]  host_rsp_tag;
  logic [511:0] host_rsp_data;

  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [45:0]  mem_req_addr;
  logic [16:0]  mem_req_tag;
  logic [1:0]   mem_req_opcode;
  logic         mem_wr_valid;
  logic         mem_wr_ready;
  logic [511:0] mem_wr_data;
  logic [63:0]  mem_wr_be;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [16:0]  mem_rsp_tag;
  logic [511:0] mem_rsp_data;

  logic         cmp_tx_valid;
  logic         cmp_tx_ready;
  logic [255:0] cmp_tx_data;
  logic         cmp_tx_last;
  logic         cmp_tx_op;
  logic         cmp_rx_valid;
  logic         cmp_rx_ready;
  logic [255:0] cmp_rx_data;
  logic         cmp_rx_last;
  logic         cmp_abort;

  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  logic         armed;

  trm dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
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

  trm_tb_host u_host (
    .clk             (clk),
    .active          (armed),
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
    .host_rsp_data   (host_rsp_data)
  );

  trm_tb_memory u_memory (
    .clk            (clk),
    .active         (armed),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_tag    (mem_req_tag),
    .mem_req_opcode (mem_req_opcode),
    .mem_wr_valid   (mem_wr_valid),
    .mem_wr_ready   (mem_wr_ready),
    .mem_wr_data    (mem_wr_data),
    .mem_wr_be      (mem_wr_be),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_tag    (mem_rsp_tag),
    .mem_rsp_data   (mem_rsp_data)
  );

  trm_tb_compressor u_engine (
    .clk          (clk),
    .active       (armed),
    .cmp_tx_valid (cmp_tx_valid),
    .cmp_tx_ready (cmp_tx_ready),
    .cmp_tx_data  (cmp_tx_data),
    .cmp_tx_last  (cmp_tx_last),
    .cmp_tx_op    (cmp_tx_op),
    .cmp_rx_valid (cmp_rx_valid),
    .cmp_rx_ready (cmp_rx_ready),
    .cmp_rx_data  (cmp_rx_data),
    .cmp_rx_last  (cmp_rx_last),
    .cmp_abort    (cmp_abort)
  );

  trm_tb_register_port u_register (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .active    (armed),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(reg_phase_ns);
    forever #5.0 reg_clk = ~reg_clk;
  end

  // The cycle count moves on the falling edge, so every process sees the same
  // number at a rising edge: the number of that edge.
  always @(negedge clk)
    cycle++;

  // ==========================================================================
  // Core reset windows
  // ==========================================================================
  // The pin is synchronized over two edges and the port registers clear at the
  // third, so transfers may still happen at the first three edges after the
  // fall. The logic is out of reset two edges after the rise.
  longint reset_fall_edge;
  longint reset_rise_edge;
  bit     reset_released;
  bit     waiting_ready;
  longint ready_edge;

  function automatic longint next_edge();
    return clk ? cycle + 1 : cycle;
  endfunction

  function automatic bit ports_quiet();
    return armed && cycle >= reset_fall_edge + 3 && (!reset_released || cycle <= reset_rise_edge + 2);
  endfunction

  // The pin moves only through these two tasks.
  task automatic assert_core_reset();
    reset_fall_edge = next_edge();
    reset_released = 1'b0;
    waiting_ready = 1'b1;
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    reset_rise_edge = next_edge();
    reset_released = 1'b1;
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Port monitors
  // ==========================================================================
  // Values sampled a quarter period after an edge must still be there at the
  // next edge: block outputs change only on the clock.
  logic [1435:0] core_outputs_snapshot;
  bit            core_outputs_snapped;
  logic [32:0]   register_outputs_snapshot;
  bit            register_outputs_snapped;

  function automatic logic [1435:0] core_outputs();
    return {host_req_ready, host_wr_ready, host_rsp_valid, host_rsp_tag, host_rsp_data,
            mem_req_valid, mem_req_addr, mem_req_tag, mem_req_opcode,
            mem_wr_valid, mem_wr_data, mem_wr_be, mem_rsp_ready,
            cmp_tx_valid, cmp_tx_data, cmp_tx_last, cmp_tx_op, cmp_rx_ready, cmp_abort};
  endfunction

  always @(posedge clk) begin
    if (armed && core_outputs_snapped && core_outputs() !== core_outputs_snapshot)
      scoreboard.fail("a clk-domain output changed between clock edges");
    core_outputs_snapped = 1'b0;
    #(period_ns * 0.25);
    core_outputs_snapshot = core_outputs();
    core_outputs_snapped = 1'b1;
  end

  always @(posedge reg_clk) begin
    if (armed && register_outputs_snapped && {reg_ack, reg_rdata} !== register_outputs_snapshot)
      scoreboard.fail("a reg_clk-domain output changed between clock edges");
    register_outputs_snapped = 1'b0;
    #(2.5);
    register_outputs_snapshot = {reg_ack, reg_rdata};
    register_outputs_snapped = 1'b1;
  end

  // Held offers, quiet ports in reset, abort to the engine
  logic          previous_rsp_offer;
  logic [527:0]  previous_rsp;
  logic          previous_req_offer;
  logic [64:0]   previous_req;
  logic          previous_wr_offer;
  logic [575:0]  previous_wr;
  logic          previous_tx_offer;
  logic [257:0]  previous_tx;
  longint        quiet_violations;

  always @(posedge clk) begin
    bit host_req_transfer;
    bit host_rsp_transfer;
    bit mem_req_transfer;
    bit mem_wr_transfer;
    bit mem_rsp_transfer;
    bit cmp_tx_transfer;
    bit cmp_rx_transfer;
    string ports;
    if (armed) begin
      if ($isunknown({host_req_ready, host_wr_ready, host_rsp_valid, mem_req_valid, mem_wr_valid,
                      mem_rsp_ready, cmp_tx_valid, cmp_rx_ready, cmp_abort}))
        scoreboard.fail($sformatf("a valid, ready or abort output is unknown: host_req_ready %b host_wr_ready %b host_rsp_valid %b mem_req_valid %b mem_wr_valid %b mem_rsp_ready %b cmp_tx_valid %b cmp_rx_ready %b cmp_abort %b",
                       host_req_ready, host_wr_ready, host_rsp_valid, mem_req_valid, mem_wr_valid, mem_rsp_ready,
                       cmp_tx_valid, cmp_rx_ready, cmp_abort));
      // scan_out is left unchecked, because in functional mode it carries the last flop of each stitched chain.

      host_req_transfer = host_req_valid && host_req_ready === 1'b1;
      host_rsp_transfer = host_rsp_valid === 1'b1 && host_rsp_ready;
      mem_req_transfer  = mem_req_valid === 1'b1 && mem_req_ready;
      mem_wr_transfer   = mem_wr_valid === 1'b1 && mem_wr_ready;
      mem_rsp_transfer  = mem_rsp_valid && mem_rsp_ready === 1'b1;
      cmp_tx_transfer   = cmp_tx_valid === 1'b1 && cmp_tx_ready;
      cmp_rx_transfer   = cmp_rx_valid && cmp_rx_ready === 1'b1;

      if (ports_quiet()) begin
        if (host_req_transfer || host_rsp_transfer || mem_req_transfer || mem_wr_transfer
            || mem_rsp_transfer || cmp_tx_transfer || cmp_rx_transfer) begin
          quiet_violations++;
          ports = "";
          if (host_req_transfer) ports = {ports, "host_req "};
          if (host_rsp_transfer) ports = {ports, "host_rsp "};
          if (mem_req_transfer)  ports = {ports, "mem_req "};
          if (mem_wr_transfer)   ports = {ports, "mem_wr "};
          if (mem_rsp_transfer)  ports = {ports, "mem_rsp "};
          if (cmp_tx_transfer)   ports = {ports, "cmp_tx "};
          if (cmp_rx_transfer)   ports = {ports, "cmp_rx "};
          scoreboard.fail($sformatf("%stransfers %0d edges after rst_n fell, while its logic is in reset", ports,
                                    cycle - reset_fall_edge));
        end
        if (cmp_abort !== 1'b1)
          scoreboard.fail("cmp_abort is low during a core reset");
      end

      if (waiting_ready && reset_released && cycle > reset_rise_edge + 2) begin
        if (cmp_abort !== 1'b1 && host_req_ready !== 1'b1)
          scoreboard.fail("cmp_abort falls before the block is ready");
        if (host_req_ready === 1'b1) begin
          if (cycle < reset_rise_edge + longint'(SWEEP_CYCLES))
            scoreboard.fail($sformatf("host_req_ready rises %0d edges after reset, before the tag sweep can end",
                           cycle - reset_rise_edge));
          waiting_ready = 1'b0;
          ready_edge = cycle;
        end
      end
      if (!waiting_ready && cycle > ready_edge + 4 && cmp_abort === 1'b1)
        scoreboard.fail("cmp_abort stays high after the block is ready");
      if (cmp_abort === 1'b1 && mem_req_transfer && mem_req_tag[16] && mem_req_tag[14:12] == 3'd1)
        scoreboard.fail("a migration reads memory while cmp_abort is high");
      if (cmp_abort === 1'b1 && (cmp_tx_valid !== 1'b0 || cmp_rx_ready !== 1'b0))
        scoreboard.fail("cmp_tx_valid or cmp_rx_ready is high while cmp_abort is high");

      // An offer is held, unchanged, until it transfers.
      if (!ports_quiet() && !(cycle == reset_fall_edge + 3)) begin
        if (previous_rsp_offer && (host_rsp_valid !== 1'b1 || {host_rsp_tag, host_rsp_data} !== previous_rsp))
          scoreboard.fail("host_rsp offer withdrawn or changed before it transferred");
        if (previous_req_offer && (mem_req_valid !== 1'b1
            || {mem_req_addr, mem_req_tag, mem_req_opcode} !== previous_req))
          scoreboard.fail("mem_req offer withdrawn or changed before it transferred");
        if (previous_wr_offer && (mem_wr_valid !== 1'b1 || {mem_wr_data, mem_wr_be} !== previous_wr))
          scoreboard.fail("mem_wr offer withdrawn or changed before it transferred");
        if (previous_tx_offer && (cmp_tx_valid !== 1'b1 || {cmp_tx_data, cmp_tx_last, cmp_tx_op} !== previous_tx))
          scoreboard.fail("cmp_tx offer withdrawn or changed before it transferred");
      end
      previous_rsp_offer = host_rsp_valid === 1'b1 && !host_rsp_transfer;
      previous_rsp = {host_rsp_tag, host_rsp_data};
      previous_req_offer = mem_req_valid === 1'b1 && !mem_req_transfer;
      previous_req = {mem_req_addr, mem_req_tag, mem_req_opcode};
      previous_wr_offer = mem_wr_valid === 1'b1 && !mem_wr_transfer;
      previous_wr = {mem_wr_data, mem_wr_be};
      previous_tx_offer = cmp_tx_valid === 1'b1 && !cmp_tx_transfer && cmp_abort !== 1'b1;
      previous_tx = {cmp_tx_data, cmp_tx_last, cmp_tx_op};
    end
  end

  // ==========================================================================
  // Transfer trace (+trace)
  // ==========================================================================
  bit trace;

  always @(posedge clk)
    if (trace && armed) begin
      if (host_req_valid && host_req_ready === 1'b1)
        $display("%0d host_req %s addr %h tag %h be %h", cycle, host_req_opcode[0] ? "write" : "read",
                 host_req_addr, host_req_tag, host_wr_be);
      if (host_rsp_valid === 1'b1 && host_rsp_ready)
        $display("%0d host_rsp tag %h data %h", cycle, host_rsp_tag, host_rsp_data[63:0]);
      if (mem_req_valid === 1'b1 && mem_req_ready)
        $display("%0d mem_req %s addr %h tag %h", cycle, mem_req_opcode[0] ? "write" : "read", mem_req_addr,
                 mem_req_tag);
      if (mem_wr_valid === 1'b1 && mem_wr_ready)
        $display("%0d mem_wr be %h data %h", cycle, mem_wr_be, mem_wr_data[63:0]);
      if (mem_rsp_valid && mem_rsp_ready === 1'b1)
        $display("%0d mem_rsp tag %h data %h", cycle, mem_rsp_tag, mem_rsp_data[63:0]);
      if (cmp_tx_valid === 1'b1 && cmp_tx_ready)
        $display("%0d cmp_tx op %b last %b data %h", cycle, cmp_tx_op, cmp_tx_last, cmp_tx_data[63:0]);
      if (cmp_rx_valid && cmp_rx_ready === 1'b1)
        $display("%0d cmp_rx last %b data %h", cycle, cmp_rx_last, cmp_rx_data[63:0]);
    end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  longint watchdog_cycles;

  always @(posedge clk)
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      scoreboard.fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      $finish;
    end

  // ==========================================================================
  // Register access
  // ==========================================================================
  bit [31:0] table_base_lo;
  bit [31:0] table_base_hi;
  bit [31:0] frame_push_lo;
  bit [31:0] run_push_lo;

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit completed;

    // The core can pop a pushed frame or run before the write's response
    // reaches the register port, so the reference takes it as free from the
    // moment the write is issued.
    case (address)
      REG_FRAME_PUSH_HI: scoreboard.frame_pushed({data[1:0], frame_push_lo});
      REG_RUN_PUSH_HI:   scoreboard.run_pushed({data[5:0], run_push_lo});
      default: ;
    endcase

    u_register.access(1'b1, address, data, unused, completed);
    if (!completed)
      scoreboard.fail($sformatf("register write to %h did not complete", address));
    case (address)
      REG_TABLE_BASE_LO: table_base_lo = data;
      REG_TABLE_BASE_HI: table_base_hi = data;
      REG_CHUNK_LIMIT:   scoreboard.chunk_limit = int'(data[3:0]);
      REG_FRAME_PUSH_LO: frame_push_lo = data;
      REG_RUN_PUSH_LO:   run_push_lo = data;
      default: ;
    endcase
    scoreboard.table_base = {table_base_hi[13:0], table_base_lo[31:6], 6'd0};
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    bit completed;
    u_register.access(1'b0, address, 32'd0, data, completed);
    if (!completed)
      scoreboard.fail($sformatf("register read of %h did not complete", address));
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      scoreboard.fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data,
                     expected, mask));
  endtask

  task automatic configure(bit [31:0] control);
    write_register(REG_TABLE_BASE_LO, TABLE_BASE[31:0]);
    write_register(REG_TABLE_BASE_HI, {18'd0, TABLE_BASE[45:32]});
    write_register(REG_CTRL, control);
  endtask

  task automatic push_frame(bit [33:0] frame);
    write_register(REG_FRAME_PUSH_LO, frame[31:0]);
    write_register(REG_FRAME_PUSH_HI, {30'd0, frame[33:32]});
  endtask

  task automatic push_run(bit [37:0] run);
    write_register(REG_RUN_PUSH_LO, run[31:0]);
    write_register(REG_RUN_PUSH_HI, {26'd0, run[37:32]});
  endtask

  task automatic request_migration(bit [33:0] page, bit demote);
    scoreboard.manual_request(page, demote);
    write_register(REG_MIGRATE_LO, page[31:0]);
    write_register(REG_MIGRATE_HI, {demote, 29'd0, page[33:32]});
  endtask

  // Pops the release queue until it is empty. The count is read first, so
  // that both halves of an entry are read from one head.
  task automatic drain_release(output release_t entries[$]);
    bit [31:0] counts;
    bit [31:0] low;
    bit [31:0] high;
    release_t entry;
    entries.delete();
    for (int i = 0; i < 20; i++) begin
      read_register(REG_LIST_COUNT, counts);
      if (counts[23:16] == 8'd0)
        return;
      read_register(REG_RELEASE_LO, low);
      read_register(REG_RELEASE_HI, high);
      if (!high[31]) begin
        scoreboard.fail("RELEASE_HI reads an empty queue after LIST_COUNT showed an entry");
        return;
      end
      entry.address = {high[5:0], low};
      entry.count = int'(high[20:16]);
      entries.push_back(entry);
      scoreboard.release_popped(entry.address, entry.count);
    end
    scoreboard.fail("release queue never empties");
  endtask

  function automatic bit has_release(release_t entries[$], bit [37:0] address, int unsigned count);
    foreach (entries[i])
      if (entries[i].address == address && entries[i].count == count)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Pages
  // ==========================================================================
  function automatic bit [33:0] host_page(int index);
    return HOST_PAGE_BASE + 34'(index);
  endfunction

  function automatic bit [33:0] frame_number(int index);
    return FRAME_BASE + 34'(index);
  endfunction

  function automatic bit [37:0] run_pointer(int index);
    return RUN_BASE + 38'(index * 16);
  endfunction

  function automatic bit [45:0] line_address(bit [33:0] page, int line);
    return {page, 6'(line), 6'd0};
  endfunction

  function automatic void backdoor_write(bit [39:0] line, line_t data);
    scoreboard.device_write(line, data, '1);
  endfunction

  function automatic void backdoor_entry(bit [33:0] page, bit [63:0] entry);
    scoreboard.load_entry(page, entry);
  endfunction

  // Uncompressed page in a frame; frame equal to the page leaves it unmapped.
  function automatic void setup_page(bit [33:0] page, bit [33:0] frame, int kind, bit [31:0] pattern);
    scoreboard.load_page(page, frame, kind, pattern);
  endfunction

  function automatic int unsigned setup_compressed_page(bit [33:0] page, bit [37:0] run, int kind,
                                                        bit [31:0] pattern);
    return scoreboard.load_compressed_page(page, run, kind, pattern);
  endfunction

  // ==========================================================================
  // Host traffic
  // ==========================================================================
  function automatic line_t random_line();
    line_t value;
    for (int w = 0; w < 16; w++)
      value[w*32 +: 32] = $urandom;
    return value;
  endfunction

  function automatic byte_enable_t random_enables(bit partial);
    byte_enable_t enables;
    if (!partial)
      return '1;
    enables = {$urandom, $urandom};
    if (enables == '1 || enables == '0)
      enables[$urandom % 64] = ~enables[$urandom % 64];
    if (enables == '0)
      enables[0] = 1'b1;
    return enables;
  endfunction

  function automatic bit [15:0] host_read(bit [33:0] page, int line);
    return u_host.send(line_address(page, line), 1'b0, '0, '0);
  endfunction

  function automatic bit [15:0] host_write(bit [33:0] page, int line, bit partial);
    return u_host.send(line_address(page, line), 1'b1, random_line(), random_enables(partial));
  endfunction

  // Random requests over a set of pages.
  function automatic void host_mix(bit [33:0] pages[$], int count, int write_percent, int partial_percent);
    bit [33:0] page;
    for (int i = 0; i < count; i++) begin
      page = pages[$urandom % pages.size()];
      if (($urandom % 100) < write_percent)
        void'(host_write(page, $urandom % 64, ($urandom % 100) < partial_percent));
      else
        void'(host_read(page, $urandom % 64));
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_host(int timeout, string what);
    int waited;
    waited = 0;
    while (u_host.busy() || scoreboard.outstanding_count() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        scoreboard.fail($sformatf("%s: %0d host requests still open after %0d cycles, the first %s", what,
                                  scoreboard.outstanding_count(), timeout, scoreboard.first_outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_switch(longint mark, int timeout, string what);
    int waited;
    waited = 0;
    while (scoreboard.migrations_switched <= mark) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        scoreboard.fail($sformatf("%s: no switch after %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  // The scoreboard marks a migration active at its first line read on mem_req.
  task automatic wait_migration_start(bit [33:0] page, bit demote, int timeout, string what);
    int waited;
    waited = 0;
    while (!(scoreboard.migration_active && scoreboard.migration_page == page
             && scoreboard.migration_demote == demote)) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        scoreboard.fail($sformatf("%s: no line read of page %h after %0d cycles", what, page, timeout));
        return;
      end
    end
  endtask

  task automatic wait_status_bit(int bit_index, bit value, int timeout, string what);
    bit [31:0] status;
    int waited;
    waited = 0;
    forever begin
      read_register(REG_STATUS, status);
      if (status[bit_index] == value)
        return;
      wait_cycles(16);
      waited += 16;
      if (waited > timeout) begin
        scoreboard.fail($sformatf("%s: STATUS[%0d] is not %0d after %0d cycles", what, bit_index, value, timeout));
        return;
      end
    end
  endtask

  task automatic wait_memory_idle(int timeout);
    int waited;
    waited = 0;
    while (!u_memory.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        scoreboard.fail("memory model never drains");
        return;
      end
    end
  endtask

  task automatic settle(string what);
    wait_host(20000, what);
    wait_status_bit(STATUS_MIGRATING, 1'b0, 20000, what);
    wait_memory_idle(2000);
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================
  task automatic wait_ready(int timeout);
    int waited;
    waited = 0;
    while (host_req_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        scoreboard.fail("the block never becomes ready after reset");
        return;
      end
    end
  endtask

  // rst_n alone, asserted and released between clock edges.
  task automatic pulse_core_reset(int low_cycles);
    // Reset edges stay clear of the falling edge, where the cycle count moves.
    @(posedge clk);
    #(period_ns * (0.42 + 0.05 * ($urandom % 10)));
    assert_core_reset();
    while (!(cycle >= reset_fall_edge + 3))
      @(posedge clk);
    @(negedge clk);
    u_memory.discard_unpaired();
    scoreboard.core_reset();
    table_base_lo = 0;
    table_base_hi = 0;
    wait_cycles(low_cycles);
    #(period_ns * (0.42 + 0.05 * ($urandom % 10)));
    release_core_reset();
  endtask

  task automatic power_on();
    assert_core_reset();
    reg_rst_n = 1'b0;
    wait_cycles(4);
    armed = 1'b1;
    wait_cycles(12);
    reg_rst_n = 1'b1;
    #(period_ns * 0.45);
    release_core_reset();
    wait_ready(SWEEP_CYCLES * 4);
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================
  longint migration_demote_cycles;
  longint migration_promote_cycles;

  task automatic timed_migration(bit [33:0] page, bit demote, int timeout, output longint cycles);
    longint mark;
    mark = scoreboard.migrations_switched;
    request_migration(page, demote);
    wait_switch(mark, timeout, demote ? "demotion" : "promotion");
    cycles = scoreboard.migration_switch_cycle - scoreboard.migration_start_cycle;
  endtask

  // ==========================================================================
  // Background host load
  // ==========================================================================
  bit        load_running;
  bit [33:0] load_pages[$];
  int        load_write_percent;
  int        load_partial_percent;
  int        load_depth;

  task automatic run_load();
    while (load_running) begin
      if (u_host.queue.size() < load_depth)
        host_mix(load_pages, 1, load_write_percent, load_partial_percent);
      else
        @(posedge clk);
    end
  endtask

  task automatic start_load(bit [33:0] pages[$], int write_percent, int partial_percent);
    load_pages = pages;
    load_write_percent = write_percent;
    load_partial_percent = partial_percent;
    if (load_depth == 0)
      load_depth = 4;
    load_running = 1'b1;
    fork
      run_load();
    join_none
  endtask

  task automatic stop_load();
    load_running = 1'b0;
    @(posedge clk);
  endtask

  task automatic warm(bit [33:0] pages[$]);
    foreach (pages[i])
      void'(host_read(pages[i], i % 64));
    wait_host(20000, "warm-up");
    wait_memory_idle(2000);
  endtask

  // Every host request that reached mem_req since the scoreboard's latency was
  // cleared took exactly the hit latency
  task automatic expect_hit_latency(longint count, string what);
    if (scoreboard.hits_timed != count || scoreboard.hit_latency_low != HIT_CYCLES
        || scoreboard.hit_latency_high != HIT_CYCLES)
      scoreboard.fail($sformatf("%s: %0d of %0d requests reached mem_req, in %0d to %0d cycles instead of %0d",
                                what, scoreboard.hits_timed, count, scoreboard.hit_latency_low,
                                scoreboard.hit_latency_high, HIT_CYCLES));
  endtask

  task automatic expect_counts(bit [31:0] completed, bit [31:0] cancelled, string what);
    expect_register(REG_MIGRATION_COUNT, 32'hFFFF_FFFF, {cancelled[15:0], completed[15:0]}, what);
  endtask

  // ==========================================================================
  // workload: sustained remap hits
  // ==========================================================================
  task automatic test_workload();
    bit [33:0] pages[$];
    bit [33:0] ways[$];
    bit [31:0] hits_before;
    bit [31:0] hits_after;
    bit [31:0] misses_before;
    bit [31:0] misses_after;
    longint base;
    longint start_cycle;
    longint end_cycle;
    longint start_count;
    longint end_count;
    real    start_ns;
    real    end_ns;
    real    gbps;
    longint worst;
    longint burst_end;
    localparam int BURST = 4000;

    for (int i = 0; i < 32; i++) begin
      pages.push_back(host_page(i * 7));
      setup_page(pages[i], frame_number(100 + i), 3, 32'(i));
    end
    warm(pages);
    read_register(REG_HIT_COUNT, hits_before);
    read_register(REG_MISS_COUNT, misses_before);

    // One request offered every cycle
    u_host.gap_percent = 0;
    base = u_host.accepted;
    scoreboard.clear_hit_latency();
    host_mix(pages, BURST, 50, 10);
    while (!(u_host.accepted - base >= 200))
      @(posedge clk);
    start_cycle = cycle;
    start_count = u_host.accepted;
    start_ns = $realtime;
    burst_end = longint'(BURST) - 200;
    while (!(u_host.accepted - base >= burst_end))
      @(posedge clk);
    end_cycle = cycle;
    end_count = u_host.accepted;
    end_ns = $realtime;
    gbps = 64.0 * real'(end_count - start_count) / (real'(end_cycle - start_cycle) * period_ns);
    wait_host(20000, "workload");
    wait_memory_idle(2000);
    expect_hit_latency(BURST, "sustained hits");
    $display("FIGURE hit_gbps %0.2f", gbps);
    $display("FIGURE load_start_ns %0.1f", start_ns);
    $display("FIGURE load_end_ns %0.1f", end_ns);
    $display("workload: %0d requests in %0d cycles, host held %0d cycles", end_count - start_count,
             end_cycle - start_cycle, u_host.stalled);

    read_register(REG_HIT_COUNT, hits_after);
    read_register(REG_MISS_COUNT, misses_after);
    if (hits_after - hits_before != BURST)
      scoreboard.fail($sformatf("HIT_COUNT moved by %0d over %0d hits", hits_after - hits_before, BURST));
    if (misses_after != misses_before)
      scoreboard.fail($sformatf("MISS_COUNT moved by %0d over a burst of hits", misses_after - misses_before));

    // Latency of a lone hit
    worst = 0;
    scoreboard.clear_hit_latency();
    for (int i = 0; i < 8; i++) begin
      void'(host_read(pages[i], 5 + i));
      wait_host(1000, "latency");
      wait_cycles(20);
      if (scoreboard.last_hit_latency > worst)
        worst = scoreboard.last_hit_latency;
    end
    expect_hit_latency(8, "lone hits");
    $display("FIGURE hit_latency_cycles %0d", worst);

    // Back-to-back hits to all four ways of eight sets
    ways.delete();
    for (int k = 0; k < 32; k++) begin
      ways.push_back(host_page(3 + 16 * (k % 8) + 256 * (k / 8)));
      setup_page(ways[k], frame_number(140 + k), 3, 32'(k + 100));
    end
    warm(ways);
    read_register(REG_HIT_COUNT, hits_before);
    read_register(REG_MISS_COUNT, misses_before);
    scoreboard.clear_hit_latency();
    host_mix(ways, 400, 30, 10);
    wait_host(4000, "hits in every way");
    wait_memory_idle(2000);
    expect_hit_latency(400, "hits in every way");
    read_register(REG_HIT_COUNT, hits_after);
    read_register(REG_MISS_COUNT, misses_after);
    if (hits_after - hits_before != 400 || misses_after != misses_before)
      scoreboard.fail($sformatf("400 hits in every way moved HIT_COUNT by %0d and MISS_COUNT by %0d",
                                hits_after - hits_before, misses_after - misses_before));

    // The first page missed after reset, pushed out of its set and read again
    ways.delete();
    for (int k = 0; k < 8; k++) begin
      ways.push_back(host_page(256 * (k + 1)));
      setup_page(ways[k], frame_number(180 + k), 3, 32'(k + 200));
    end
    warm(ways);
    read_register(REG_MISS_COUNT, misses_before);
    void'(host_read(pages[0], 9));
    wait_host(4000, "first missed page read again");
    read_register(REG_MISS_COUNT, misses_after);
    if (misses_after != misses_before + 1)
      scoreboard.fail($sformatf("page %h moved MISS_COUNT by %0d after eight other pages of its set",
                                pages[0], misses_after - misses_before));
  endtask

  // ==========================================================================
  // idle: nothing after initialisation
  // ==========================================================================
  task automatic test_idle();
    longint memory_before;
    longint engine_before;
    longint responses_before;
    real    start_ns;
    wait_cycles(300);
    memory_before = u_memory.reads_seen + u_memory.writes_seen;
    engine_before = u_engine.input_beats + u_engine.output_beats;
    responses_before = u_host.responses;
    start_ns = $realtime;
    wait_cycles(2400);
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (u_memory.reads_seen + u_memory.writes_seen != memory_before
        || u_engine.input_beats + u_engine.output_beats != engine_before
        || u_host.responses != responses_before)
      scoreboard.fail("the idle block moved data");

    // The register port still answers after a long idle period.
    expect_register(REG_ID, '1, ID_VALUE, "ID after idle");
    expect_register(REG_STATUS, 32'h0000_00C7, 32'h0000_0001, "STATUS after idle");
  endtask

  // ==========================================================================
  // miss_full: misses with a full replay queue
  // ==========================================================================
  task automatic test_miss_full();
    bit [33:0] pages[$];
    bit [33:0] same_set[$];
    bit [31:0] misses;
    longint stalled_before;

    u_memory.table_latency = 250;
    u_memory.latency_min = 4;
    u_memory.latency_max = 40;
    for (int i = 0; i < 40; i++) begin
      pages.push_back(host_page(200 + i * 3));
      if (i % 2 == 0)
        setup_page(pages[i], frame_number(200 + i), 3, 32'(i + 1000));
      else
        setup_page(pages[i], pages[i], 3, 32'(i + 1000));
    end
    for (int k = 0; k < 8; k++) begin
      same_set.push_back(host_page(9 + 256 * k));
      setup_page(same_set[k], frame_number(300 + k), 3, 32'(k + 2000));
    end

    // Stream to one uncached page, then to many
    stalled_before = u_host.stalled;
    u_host.gap_percent = 0;
    for (int i = 0; i < 40; i++)
      if (i % 3 == 0)
        void'(host_write(pages[0], i % 8, i % 2 == 1));
      else
        void'(host_read(pages[0], i % 8));
    host_mix(pages, 600, 40, 30);
    host_mix(same_set, 200, 40, 30);
    wait_host(40000, "miss_full");
    if (u_host.stalled == stalled_before)
      scoreboard.fail("the replay queue never filled: the host was never held");
    $display("miss_full: host held %0d cycles", u_host.stalled - stalled_before);

    // Write then read of one line while its entry is being fetched
    u_memory.table_latency = 60;
    for (int k = 0; k < 8; k++) begin
      void'(host_write(same_set[k], 3, 1'b1));
      void'(host_read(same_set[k], 3));
      void'(host_write(same_set[k], 3, 1'b0));
      void'(host_read(same_set[k], 3));
    end
    wait_host(20000, "miss ordering");
    read_register(REG_MISS_COUNT, misses);
    if (misses == 0)
      scoreboard.fail("MISS_COUNT stays 0 over misses");
    settle("miss_full");

    fill_against_read();
  endtask

  // A full write misses on an uncached page. Its table fetch is held until
  // a read of the same line has been accepted, then answered 0 to 3 cycles
  // later, so the fill lands while the read is in S0 to S3. The read must
  // join the write's miss and return the write, with one fetch in all.
  task automatic fill_against_read();
    bit [33:0] page;
    longint fetches_before;
    longint accepted_before;

    u_memory.table_latency = 0;
    u_memory.latency_min = 4;
    u_memory.latency_max = 24;
    for (int delay = 0; delay < 4; delay++) begin
      page = host_page(180 + delay);
      setup_page(page, frame_number(180 + delay), 3, 32'(180 + delay));
      u_memory.hold_kind[0] = 1'b1;
      fetches_before = u_memory.requests_by_kind[0];
      accepted_before = u_host.accepted;
      void'(host_write(page, 0, 1'b0));
      void'(host_read(page, 0));
      while (u_host.accepted < accepted_before + 2)
        @(posedge clk);
      wait_cycles(delay);
      u_memory.release_holds();
      wait_host(4000, "read against a fill");
      if (u_memory.requests_by_kind[0] - fetches_before != 1)
        scoreboard.fail($sformatf("a write and a read of one uncached line took %0d table fetches",
                                  u_memory.requests_by_kind[0] - fetches_before));
    end
    settle("fill against a read");
  endtask

  // ==========================================================================
  // migrate_quiet: one demotion and one promotion with no other traffic
  // ==========================================================================
  task automatic test_migrate_quiet();
    bit [33:0] page;
    release_t entries[$];
    longint demote_cycles;
    longint promote_cycles;
    page = host_page(40);
    setup_page(page, frame_number(1), 105, 32'd77);
    warm('{page});
    push_run(run_pointer(0));
    push_frame(frame_number(2));
    wait_cycles(50);

    timed_migration(page, 1'b1, 4000, demote_cycles);
    settle("demotion");
    drain_release(entries);
    if (!has_release(entries, {4'd0, frame_number(1)}, 0) || !has_release(entries, run_pointer(0) + 6, 10)
        || entries.size() != 2)
      scoreboard.fail("demotion releases other entries than the old frame and ten chunks");
    expect_counts(1, 0, "after the demotion");

    timed_migration(page, 1'b0, 4000, promote_cycles);
    settle("promotion");
    drain_release(entries);
    if (!has_release(entries, run_pointer(0), 6) || entries.size() != 1)
      scoreboard.fail("promotion releases other entries than its six chunks");
    expect_counts(2, 0, "after the promotion");

    for (int l = 0; l < 64; l++)
      void'(host_read(page, l));
    for (int l = 0; l < 64; l += 5)
      void'(host_write(page, l, l % 2 == 1));
    for (int l = 0; l < 64; l += 5)
      void'(host_read(page, l));
    wait_host(5000, "reads after migration");

    $display("FIGURE demotion_cycles %0d", demote_cycles);
    $display("FIGURE promotion_cycles %0d", promote_cycles);
    $display("FIGURE migration_cycles %0d", demote_cycles > promote_cycles ? demote_cycles : promote_cycles);

    reversed_line_reads();
  endtask

  // ==========================================================================
  // Line reads answered in reverse order
  // ==========================================================================
  // The memory model answers line k of a quiet demotion after 24 - k cycles,
  // so lines 0 to 20 are offered together and line 0 transfers last. The
  // stream starts with line 0, and the budget of the TRM Block
  // Specification, section 5.8, is an estimate for such a front end.
  bit     reverse_watching;
  longint reverse_first_read;
  longint reverse_answer [int];
  longint reverse_first_beat;

  always @(posedge clk)
    if (reverse_watching) begin
      if (reverse_first_read < 0 && mem_req_valid === 1'b1 && mem_req_ready && mem_req_tag[16]
          && mem_req_tag[14:12] == 3'd1)
        reverse_first_read = cycle;
      if (mem_rsp_valid && mem_rsp_ready === 1'b1 && mem_rsp_tag[16] && mem_rsp_tag[14:12] == 3'd1
          && !reverse_answer.exists(int'(mem_rsp_tag[5:0])))
        reverse_answer[int'(mem_rsp_tag[5:0])] = cycle;
      if (reverse_first_beat < 0 && cmp_tx_valid === 1'b1 && cmp_tx_ready)
        reverse_first_beat = cycle;
    end

  task automatic reversed_line_reads();
    release_t entries[$];
    bit [33:0] page;
    longint reversed_cycles;
    int order_faults;

    page = host_page(42);
    setup_page(page, frame_number(5), 105, 32'd42);
    warm('{page});
    push_run(run_pointer(2));
    wait_cycles(50);
    reverse_first_read = -1;
    reverse_first_beat = -1;
    reverse_answer.delete();
    reverse_watching = 1'b1;
    u_memory.reverse_span = 24;
    timed_migration(page, 1'b1, 4000, reversed_cycles);
    u_memory.reverse_span = 0;
    reverse_watching = 1'b0;
    settle("demotion with line reads answered in reverse order");
    drain_release(entries);
    if (!has_release(entries, {4'd0, frame_number(5)}, 0) || entries.size() != 2)
      scoreboard.fail("the demotion with reversed line reads releases other entries than its frame and spare chunks");

    order_faults = 0;
    for (int l = 0; l <= 20; l++)
      if (!reverse_answer.exists(l))
        order_faults++;
      else if (l > 0 && reverse_answer.exists(l - 1) && reverse_answer[l] >= reverse_answer[l - 1])
        order_faults++;
    if (order_faults != 0)
      scoreboard.fail($sformatf("reversed line reads: lines 0 to 20 were not answered last first (%0d out of order)",
                                order_faults));
    else if (reverse_first_beat <= reverse_answer[0])
      scoreboard.fail("reversed line reads: the stream started before line 0 was answered");
    $display("migrate_quiet: line reads answered in reverse order, line 0 answered %0d cycles and the first beat sent %0d cycles after the first line read, demotion %0d cycles",
             reverse_answer[0] - reverse_first_read, reverse_first_beat - reverse_first_read, reversed_cycles);

    expect_counts(3, 0, "after the demotion with reversed line reads");
    push_frame(frame_number(6));
    for (int l = 0; l < 64; l += 3)
      void'(host_read(page, l));
    settle("reads after the demotion with reversed line reads");
    drain_release(entries);
  endtask

  // ==========================================================================
  // migrate_loaded: the same under full host load
  // ==========================================================================
  task automatic test_migrate_loaded();
    bit [33:0] pages[$];
    bit [33:0] same_set[$];
    bit [33:0] page;
    release_t entries[$];
    longint demote_cycles;
    longint promote_cycles;
    longint mark;
    longint offered_before;
    longint accepted_before;
    longint offered;
    longint window;

    page = host_page(41);
    setup_page(page, frame_number(3), 104, 32'd78);
    for (int i = 0; i < 24; i++) begin
      pages.push_back(host_page(60 + i));
      setup_page(pages[i], frame_number(400 + i), 3, 32'(i + 3000));
    end
    for (int k = 1; k <= 6; k++) begin
      same_set.push_back(host_page(41 + 256 * k));
      setup_page(same_set[k-1], frame_number(500 + k), 3, 32'(k + 4000));
    end
    warm(pages);
    warm('{page});
    push_run(run_pointer(1));
    push_frame(frame_number(4));

    // Writes to the high lines of the page run up to the start of the
    // demotion, so some are still in the pipeline when it begins.
    u_host.gap_percent = 0;
    load_depth = 3;
    start_load(pages, 50, 20);
    mark = scoreboard.migrations_started;
    fork
      request_migration(page, 1'b1);
    join_none
    while (scoreboard.migrations_started == mark) begin
      if (u_host.queue.size() < 2)
        void'(host_write(page, 40 + $urandom % 24, $urandom % 2 == 1));
      @(posedge clk);
    end
    host_mix(same_set, 12, 30, 0);
    mark = scoreboard.migrations_switched;
    offered_before = u_host.accepted + u_host.stalled;
    accepted_before = u_host.accepted;
    wait_switch(mark, 20000, "loaded demotion");
    demote_cycles = scoreboard.migration_switch_cycle - scoreboard.migration_start_cycle;
    window = cycle - scoreboard.migration_start_cycle;
    offered = u_host.accepted + u_host.stalled - offered_before;
    $display("migrate_loaded: host offered a request in %0d of %0d cycles of the demotion and %0d were taken",
             offered, window, u_host.accepted - accepted_before);
    if (offered * 10 < window * 9)
      scoreboard.fail("the host load during the demotion is not full");

    // Promotion with the page in the load again
    load_pages.push_back(page);
    timed_migration(page, 1'b0, 20000, promote_cycles);
    host_mix(same_set, 12, 30, 0);
    wait_cycles(200);
    stop_load();
    settle("migrate_loaded");
    drain_release(entries);
    if (entries.size() != 3)
      scoreboard.fail($sformatf("%0d release entries after a demotion and a promotion, expected 3", entries.size()));
    expect_counts(2, 0, "after the loaded migrations");

    $display("migrate_loaded: demotion %0d cycles, promotion %0d cycles, %0d host requests",
             demote_cycles, promote_cycles, u_host.accepted);
    $display("FIGURE migration_loaded_cycles %0d", demote_cycles > promote_cycles ? demote_cycles : promote_cycles);

    switch_sweep(1'b0, 0);
    switch_sweep(1'b1, 20);
    refill_during_demotion();
    close_buffer_accesses();
    migrating_page_spacing();
  endtask

  // ==========================================================================
  // Host accesses swept over the edges around a demotion switch
  // ==========================================================================
  longint rx_last_cycle;
  longint table_offer_cycle;

  always @(posedge clk) begin
    if (cmp_rx_valid && cmp_rx_ready === 1'b1 && cmp_rx_last)
      rx_last_cycle = cycle;
    if (mem_req_valid === 1'b1 && mem_req_tag[16] && mem_req_tag[14:12] == 3'd3 && table_offer_cycle < rx_last_cycle)
      table_offer_cycle = cycle;
  end

  // The first demotion of a sweep has no access and gives the distance from
  // the end of the engine output to the table write's offer. Every other one
  // has one partial write (or read) of its page timed to an offset from that
  // offer. A write before the switch takes the macro port cancels the
  // demotion, a later one must go to the new run. The scoreboard checks
  // where every host request goes and what every read returns.
  task automatic switch_sweep(bit reads, int first_index);
    release_t entries[$];
    bit [33:0] page;
    string what;
    longint switched_before;
    longint distance;
    longint started;
    longint target;
    int index;
    int line;

    // About 1,500 cycles for each demotion, its promotion and the register reads
    watchdog_cycles = cycle + 40000;
    what = reads ? "reads" : "partial writes";
    switched_before = scoreboard.migrations_switched;
    distance = 0;
    for (int offset = -13; offset <= 3; offset++) begin
      index = first_index + offset + 13;
      page = host_page(300 + index);
      line = (5 * index) % 64;
      setup_page(page, frame_number(300 + index), 103, 32'(300 + index));
      warm('{page});
      push_run(run_pointer(200 + index));
      started = cycle;
      request_migration(page, 1'b1);
      while (!(rx_last_cycle > started))
        @(posedge clk);
      if (offset == -13) begin
        while (!(table_offer_cycle > rx_last_cycle))
          @(posedge clk);
        distance = table_offer_cycle - rx_last_cycle;
      end
      else begin
        target = rx_last_cycle + distance + longint'(offset) - 2;
        while (cycle < target)
          @(posedge clk);
        if (reads)
          void'(host_read(page, line));
        else
          void'(host_write(page, line, 1'b1));
      end
      settle(reads ? "read swept over a demotion switch" : "partial write swept over a demotion switch");
      push_frame(frame_number(340 + index));
      void'(host_read(page, line));
      void'(host_read(page, (line + 1) % 64));
      settle("read after a swept access");
      drain_release(entries);
    end
    $display("migrate_loaded: %s swept over the table write, %0d cycles after the last engine beat, %0d switches",
             what, distance, scoreboard.migrations_switched - switched_before);
  endtask

  // ==========================================================================
  // Migration line reads and their answers
  // ==========================================================================
  // A run being watched flags its first line read while reads of an earlier
  // migration are still unanswered.
  longint    line_reads_seen;
  longint    line_answers_seen;
  bit        held_reads_watching;
  bit [37:0] held_reads_run;
  longint    held_reads_promotion;
  longint    held_reads_unanswered;

  always @(posedge clk) begin
    if (mem_rsp_valid && mem_rsp_ready === 1'b1 && mem_rsp_tag[16] && mem_rsp_tag[14:12] == 3'd1)
      line_answers_seen++;
    if (mem_req_valid === 1'b1 && mem_req_ready && mem_req_tag[16] && mem_req_tag[14:12] == 3'd1) begin
      if (held_reads_watching && mem_req_addr[45:12] == held_reads_run[37:4]) begin
        if (held_reads_promotion == 0)
          held_reads_unanswered = line_reads_seen - line_answers_seen;
        held_reads_promotion++;
      end
      line_reads_seen++;
    end
  end

  // ==========================================================================
  // A page filled again during its own demotion
  // ==========================================================================
  // Eight misses to its set push the page out of the remap cache before its
  // demotion starts, and a read during the demotion fills it again. The
  // switch must write the way that this fill took, so the first access after
  // the switch hits the compressed entry and starts a promotion.
  task automatic refill_during_demotion();
    release_t entries[$];
    bit [33:0] page;
    bit [33:0] others[$];
    bit [31:0] misses_before;
    bit [31:0] misses_after;
    longint mark;

    watchdog_cycles = cycle + 20000;
    page = host_page(43);
    setup_page(page, frame_number(560), 103, 32'd43);
    for (int k = 1; k <= 8; k++) begin
      others.push_back(host_page(43 + 256 * k));
      setup_page(others[k-1], frame_number(560 + k), 3, 32'(4300 + k));
    end
    warm('{page});
    warm(others);
    push_run(run_pointer(240));
    push_frame(frame_number(570));

    mark = scoreboard.migrations_switched;
    request_migration(page, 1'b1);
    wait_migration_start(page, 1'b1, 4000, "demotion of an evicted page");
    read_register(REG_MISS_COUNT, misses_before);
    void'(host_read(page, 5));
    wait_host(2000, "read that fills the demoting page");
    if (scoreboard.migrations_switched != mark)
      scoreboard.fail("the demotion of an evicted page switched before the read that fills it was done");
    read_register(REG_MISS_COUNT, misses_after);
    if (misses_after != misses_before + 1)
      scoreboard.fail($sformatf("a read of the evicted page during its demotion moved MISS_COUNT by %0d, not 1",
                                misses_after - misses_before));
    wait_switch(mark, 6000, "demotion of a page filled during it");

    read_register(REG_MISS_COUNT, misses_before);
    mark = scoreboard.migrations_switched;
    void'(host_read(page, 7));
    wait_migration_start(page, 1'b0, 4000, "promotion after the switch of a page filled during its demotion");
    wait_switch(mark, 6000, "promotion after the switch of a page filled during its demotion");
    wait_host(4000, "first read after the switch of a page filled during its demotion");
    read_register(REG_MISS_COUNT, misses_after);
    if (misses_after != misses_before)
      scoreboard.fail("the first access after the switch of a page filled during its demotion missed the remap cache");
    for (int l = 0; l < 64; l += 9)
      void'(host_read(page, l));
    settle("reads after the promotion of a page filled during its demotion");
    drain_release(entries);
  endtask

  // ==========================================================================
  // Close buffer accesses during a demotion
  // ==========================================================================
  // Line 48 is held at memory, so the stream stops there while every later
  // line arrives in page A. When it is released, a read of one line and a
  // partial write to another are offered back to back, 0 to 3 cycles later
  // in four demotions, so the pair meets each phase of the buffer. Only one
  // of a pair can take page A on its first pass (a read served in at most 9
  // cycles, a write on mem_req after exactly 6), and from line 48 to line
  // 59, which no write holds, the stream may pause for at most 2 cycles.
  bit     tag_timing;
  longint tag_request_cycle [bit [15:0]];
  longint tag_response_cycle [bit [15:0]];
  bit     gap_watching;
  longint gap_last_beat;
  longint gap_longest;
  longint gap_beats;

  always @(posedge clk) begin
    if (tag_timing) begin
      if (mem_req_valid === 1'b1 && mem_req_ready && !mem_req_tag[16] && !tag_request_cycle.exists(mem_req_tag[15:0]))
        tag_request_cycle[mem_req_tag[15:0]] = cycle;
      if (host_rsp_valid === 1'b1 && host_rsp_ready)
        tag_response_cycle[host_rsp_tag] = cycle;
    end
    if (gap_watching && cmp_tx_valid === 1'b1 && cmp_tx_ready) begin
      if (gap_last_beat >= 0 && cycle - gap_last_beat - 1 > gap_longest)
        gap_longest = cycle - gap_last_beat - 1;
      gap_last_beat = cycle;
      gap_beats++;
      if (u_engine.stream_input.size() >= 119)
        gap_watching = 1'b0;
    end
  end

  task automatic watch_stream_from(int beat);
    while (u_engine.stream_input.size() < beat)
      @(posedge clk);
    gap_last_beat = -1;
    gap_longest = 0;
    gap_beats = 0;
    gap_watching = 1'b1;
  endtask

  task automatic close_buffer_accesses();
    release_t entries[$];
    bit [33:0] page;
    bit [15:0] read_tag;
    bit [15:0] write_tag;
    longint mark;
    longint answers_before;
    longint accepted_before;
    longint read_latency;
    longint write_latency;
    longint longest;
    int beats_held;
    int first_pass;

    watchdog_cycles = cycle + 20000;
    u_host.gap_percent = 0;
    longest = 0;
    first_pass = 0;
    for (int delay = 0; delay < 4; delay++) begin
      page = host_page(45 + delay);
      setup_page(page, frame_number(580 + delay), 103, 32'(45 + delay));
      warm('{page});
      push_run(run_pointer(241 + delay));
      tag_request_cycle.delete();
      tag_response_cycle.delete();
      tag_timing = 1'b1;
      gap_watching = 1'b0;
      mark = scoreboard.migrations_switched;
      answers_before = line_answers_seen;
      u_memory.hold_line[{frame_number(580 + delay), 6'd48}] = 1'b1;
      request_migration(page, 1'b1);
      while (line_answers_seen - answers_before < 63)
        @(posedge clk);
      wait_cycles(8);
      beats_held = u_engine.stream_input.size();
      if (beats_held != 96)
        scoreboard.fail($sformatf("close buffer accesses: the stream holds %0d beats while line 48 is held, not 96",
                                  beats_held));
      u_memory.release_holds();
      fork
        watch_stream_from(97);
      join_none
      wait_cycles(delay);
      accepted_before = u_host.accepted;
      read_tag = host_read(page, 49 + delay);
      write_tag = host_write(page, 63 - delay, 1'b1);
      while (u_host.accepted < accepted_before + 2)
        @(posedge clk);
      while (u_engine.input_open)
        @(posedge clk);
      gap_watching = 1'b0;
      wait_switch(mark, 6000, "demotion with close buffer accesses");
      settle("close buffer accesses");
      tag_timing = 1'b0;
      read_latency = tag_response_cycle[read_tag] - u_host.accept_cycle[read_tag];
      write_latency = tag_request_cycle[write_tag] - u_host.accept_cycle[write_tag];
      $display("migrate_loaded: read and partial write %0d cycles apart, read answered after %0d, write on mem_req after %0d, stream paused up to %0d cycles over %0d beats",
               u_host.accept_cycle[write_tag] - u_host.accept_cycle[read_tag], read_latency, write_latency,
               gap_longest, gap_beats);
      if (read_latency <= 9 && write_latency == HIT_CYCLES)
        scoreboard.fail("close buffer accesses: a read and a partial write both took page A on their first pass");
      if (read_latency <= 9 || write_latency == HIT_CYCLES)
        first_pass++;
      if (gap_beats < 16)
        scoreboard.fail($sformatf("close buffer accesses: only %0d beats of the stream were watched", gap_beats));
      if (gap_longest > longest)
        longest = gap_longest;
      drain_release(entries);
    end
    if (first_pass == 0)
      scoreboard.fail("close buffer accesses: no access of a pair took page A on its first pass");
    if (longest > 2)
      scoreboard.fail($sformatf("close buffer accesses: the stream paused for %0d cycles with every line in page A",
                                longest));
  endtask

  // ==========================================================================
  // Line 48 is held at memory, so the demotion's stream stops there with
  // every other line in page A. Four reads of lines in page A are then
  // offered back to back. The credit holds back the second edge after each
  // accepted request to the migrating page (TRM Interface Specification,
  // section 3.2), so the first two are accepted on consecutive edges, and no
  // four consecutive edges accept more than two of them.
  task automatic migrating_page_spacing();
    release_t entries[$];
    bit [33:0] page;
    bit [15:0] tags [4];
    longint at [4];
    longint mark;
    longint answers_before;
    longint accepted_before;

    page = host_page(49);
    setup_page(page, frame_number(584), 103, 32'd49);
    warm('{page});
    push_run(run_pointer(245));
    mark = scoreboard.migrations_switched;
    answers_before = line_answers_seen;
    u_memory.hold_line[{frame_number(584), 6'd48}] = 1'b1;
    request_migration(page, 1'b1);
    while (line_answers_seen - answers_before < 63)
      @(posedge clk);
    wait_cycles(8);
    accepted_before = u_host.accepted;
    for (int i = 0; i < 4; i++)
      tags[i] = host_read(page, 20 + i);
    while (u_host.accepted < accepted_before + 4)
      @(posedge clk);
    for (int i = 0; i < 4; i++)
      at[i] = u_host.accept_cycle[tags[i]];
    $display("migrate_loaded: four reads of the migrating page accepted at cycles +0, +%0d, +%0d, +%0d",
             at[1] - at[0], at[2] - at[0], at[3] - at[0]);
    if (at[1] != at[0] + 1)
      scoreboard.fail($sformatf("migrating page spacing: the first two reads were accepted %0d cycles apart, not on consecutive edges",
                                at[1] - at[0]));
    for (int i = 0; i + 2 < 4; i++)
      if (at[i + 2] - at[i] < 4)
        scoreboard.fail($sformatf("migrating page spacing: reads %0d to %0d were accepted within %0d edges",
                                  i, i + 2, at[i + 2] - at[i] + 1));
    u_memory.release_holds();
    wait_switch(mark, 6000, "demotion with back-to-back reads");
    settle("migrating page spacing");
    drain_release(entries);
  endtask

  // ==========================================================================
  // merge_cancel: merges, a cancel, overruns, close buffer accesses
  // ==========================================================================
  task automatic test_merge_cancel();
    bit [33:0] merged;
    bit [33:0] cancelled;
    bit [33:0] dense;
    bit [33:0] long_page;
    bit [33:0] promoted;
    bit [33:0] fetched;
    bit [33:0] late_zero;
    bit [33:0] late_first;
    bit [33:0] late_middle;
    bit [33:0] early_read;
    release_t entries[$];
    longint mark;
    longint started;
    longint reads_before;
    longint streams_before;
    longint switch_queue;
    bit [31:0] status;

    merged = host_page(50);
    cancelled = host_page(51);
    fetched = host_page(54);
    setup_page(fetched, frame_number(15), 102, 32'd54);
    dense = host_page(52);
    long_page = host_page(53);
    setup_page(merged, frame_number(10), 103, 32'd50);
    setup_page(cancelled, frame_number(11), 103, 32'd51);
    setup_page(dense, frame_number(12), 3, 32'd52);
    setup_page(long_page, frame_number(13), 110, 32'd53);
    warm('{merged, cancelled, dense, long_page});
    for (int r = 0; r < 4; r++)
      push_run(run_pointer(10 + r));

    // Merges: line 8 is held in memory, so lines 9 to 63 wait in page A.
    u_memory.hold_line[{frame_number(10), 6'd8}] = 1'b1;
    mark = scoreboard.migrations_switched;
    reads_before = u_memory.requests_by_kind[1];
    request_migration(merged, 1'b1);
    while (!(u_memory.requests_by_kind[1] - reads_before >= 64))
      @(posedge clk);
    wait_cycles(100);
    for (int l = 20; l < 28; l++)
      void'(host_write(merged, l, 1'b1));
    void'(host_write(merged, 30, 1'b0));
    void'(host_write(merged, 8, 1'b1));
    void'(host_read(merged, 20));
    void'(host_read(merged, 8));
    void'(host_read(merged, 45));
    for (int l = 20; l < 28; l += 2)
      void'(host_write(merged, l, 1'b1));
    wait_cycles(150);
    u_memory.release_holds();
    wait_switch(mark, 5000, "demotion with merges");
    settle("merges");
    drain_release(entries);
    expect_counts(1, 0, "after the merged demotion");

    // Cancel: a write to line 0 after it went to the engine
    u_memory.hold_line[{frame_number(11), 6'd40}] = 1'b1;
    mark = scoreboard.migrations_switched;
    streams_before = u_engine.streams;
    request_migration(cancelled, 1'b1);
    while (!(u_engine.streams > streams_before && u_engine.stream_input.size() >= 2))
      @(posedge clk);
    void'(host_write(cancelled, 0, 1'b1));
    wait_cycles(100);
    u_memory.release_holds();
    void'(host_read(cancelled, 0));
    settle("cancel");
    if (scoreboard.migrations_switched != mark)
      scoreboard.fail("a write to a line already sent did not cancel the demotion");
    drain_release(entries);
    if (!has_release(entries, run_pointer(11), 16))
      scoreboard.fail("the cancelled demotion did not return its run");
    expect_counts(1, 1, "after the cancel");

    // Overrun of the page and of the chunk limit
    mark = scoreboard.migrations_switched;
    request_migration(dense, 1'b1);
    wait_cycles(100);
    settle("overrun");
    write_register(REG_CHUNK_LIMIT, 32'd8);
    request_migration(long_page, 1'b1);
    wait_cycles(100);
    settle("chunk limit");
    write_register(REG_CHUNK_LIMIT, 32'd15);
    if (scoreboard.migrations_switched != mark)
      scoreboard.fail("a demotion that does not fit switched");
    drain_release(entries);
    if (!has_release(entries, run_pointer(12), 16) || !has_release(entries, run_pointer(13), 16))
      scoreboard.fail("abandoned demotions did not return their runs");
    expect_counts(1, 3, "after the overruns");
    void'(host_read(dense, 1));
    void'(host_read(long_page, 2));
    wait_host(5000, "reads after overruns");

    // Partial writes to one line of page B every other cycle, while the
    // promotion must still finish.
    push_frame(frame_number(14));
    promoted = merged;
    mark = scoreboard.migrations_switched;
    u_host.gap_percent = 50;
    request_migration(promoted, 1'b0);
    while (!(scoreboard.migration_active && scoreboard.migration_lines_written.exists(0)))
      @(posedge clk);
    for (int i = 0; i < 500; i++)
      if (i % 8 == 7)
        void'(host_read(promoted, 0));
      else
        void'(host_write(promoted, 0, 1'b1));
    wait_switch(mark, 6000, "promotion under close partial writes");
    switch_queue = longint'(u_host.queue.size());
    if (switch_queue == 0)
      scoreboard.fail("the promotion finished only after the close writes stopped");
    $display("merge_cancel: promotion switched with %0d host requests still queued", switch_queue);
    u_host.gap_percent = 0;
    settle("close writes");
    drain_release(entries);
    expect_counts(2, 3, "after the promotion");
    for (int l = 0; l < 64; l++)
      void'(host_read(promoted, l));
    wait_host(5000, "reads after promotion");

    // Fill and switch: a host miss on the migrating page has its table fetch
    // held until after the switch, so the fill must carry the new entry.
    push_run(run_pointer(14));
    mark = scoreboard.migrations_switched;
    started = scoreboard.migrations_started;
    request_migration(fetched, 1'b1);
    while (scoreboard.migrations_started == started)
      @(posedge clk);
    u_memory.hold_line[scoreboard.table_line(fetched)] = 1'b1;
    for (int l = 0; l < 4; l++)
      void'(host_read(fetched, l));
    wait_switch(mark, 6000, "demotion with a held fetch of its page");
    wait_cycles(20);
    u_memory.release_holds();
    push_frame(frame_number(16));
    wait_host(8000, "reads whose fetch crossed the switch");
    settle("fill and switch");
    drain_release(entries);
    expect_counts(4, 3, "after the fill and switch");

    // Cancels late in the stream: lines 0 and 1 after every line read has
    // issued, and line 37 once its beats have reached the engine.
    late_zero = host_page(60);
    late_first = host_page(55);
    late_middle = host_page(56);
    setup_page(late_zero, frame_number(29), 103, 32'd60);
    setup_page(late_first, frame_number(17), 103, 32'd55);
    setup_page(late_middle, frame_number(18), 103, 32'd56);
    warm('{late_zero, late_first, late_middle});
    push_run(run_pointer(24));
    push_run(run_pointer(15));
    push_run(run_pointer(16));
    late_cancel(late_zero, 0, 2, run_pointer(24));
    late_cancel(late_first, 1, 4, run_pointer(15));
    late_cancel(late_middle, 37, 76, run_pointer(16));
    expect_counts(4, 6, "after the late cancels");

    // A read of line 1 of page B, sent when line 0 is written out and line
    // 1 is still coming from the engine, waits for it.
    early_read = host_page(57);
    void'(setup_compressed_page(early_read, run_pointer(17), 102, 32'd57));
    push_frame(frame_number(19));
    u_engine.output_gap_percent = 90;
    mark = scoreboard.migrations_switched;
    request_migration(early_read, 1'b0);
    while (!(scoreboard.migration_active && !scoreboard.migration_demote
             && scoreboard.migration_lines_written.exists(0)))
      @(posedge clk);
    void'(host_read(early_read, 1));
    wait_switch(mark, 8000, "promotion with an early read of line 1");
    u_engine.output_gap_percent = 0;
    settle("early read of page B");
    drain_release(entries);
    expect_counts(5, 6, "after the promotion with an early read");

    line_response_against_write();
    failed_promotion_write();
    held_demotion_line(0, 59, 23, 19);
    held_demotion_line(1, 470, 470, 170);
    write_ahead_of_send();
    send_stalled_by_engine();
    writes_at_switch();
    write_out_against_write();
    reserved_write_out();
    promotion_after_held_reads();
    write_waiting_in_replay();
    replayed_read_meets_cancel();
    held_send_meets_cancel();
    held_read_then_send();
    writes_at_switch_uncached();
  endtask

  // Line 0's response of a demotion is held until a full write to line 0 has
  // just been accepted, then released with a delay of 0 to 4 cycles, so it
  // lands while the write is in S1 to S5. The write must end in the page
  // whether it merged before the send or cancelled the demotion.
  task automatic line_response_against_write();
    release_t entries[$];
    bit [33:0] page;
    bit [39:0] first_line;
    longint reads_before;
    longint accepted_before;

    for (int delay = 0; delay < 5; delay++) begin
      page = host_page(160 + delay);
      setup_page(page, frame_number(160 + delay), 103, 32'(160 + delay));
      warm('{page});
      push_run(run_pointer(80 + delay));
      first_line = {frame_number(160 + delay), 6'd0};
      u_memory.hold_line[first_line] = 1'b1;
      reads_before = u_memory.requests_by_kind[1];
      request_migration(page, 1'b1);
      while (!(u_memory.requests_by_kind[1] > reads_before))
        @(posedge clk);
      wait_cycles(30);
      accepted_before = u_host.accepted;
      void'(host_write(page, 0, 1'b0));
      while (u_host.accepted == accepted_before)
        @(posedge clk);
      wait_cycles(delay);
      u_memory.release_holds();
      settle("line response against a write");
      push_frame(frame_number(170 + delay));
      void'(host_read(page, 0));
      settle("read after a line response against a write");
      drain_release(entries);
    end
  endtask

  // Demotion with a slow engine, cancelled by a partial write to a line
  // already sent
  task automatic late_cancel(bit [33:0] page, int line, int beats, bit [37:0] run);
    release_t entries[$];
    longint mark;
    longint reads_before;
    longint streams_before;
    u_engine.input_ready_percent = 10;
    mark = scoreboard.migrations_switched;
    reads_before = u_memory.requests_by_kind[1];
    streams_before = u_engine.streams;
    request_migration(page, 1'b1);
    while (!(u_memory.requests_by_kind[1] - reads_before >= 64 && u_engine.streams > streams_before
             && u_engine.stream_input.size() >= beats))
      @(posedge clk);
    if (!u_engine.input_open || u_engine.stream_input.size() >= 120)
      scoreboard.fail($sformatf("late cancel of line %0d: the stream ended before the write", line));
    void'(host_write(page, line, 1'b1));
    wait_host(4000, "late cancel write");
    u_engine.input_ready_percent = 100;
    settle("late cancel");
    if (scoreboard.migrations_switched != mark)
      scoreboard.fail($sformatf("a write to line %0d after it went to the engine did not cancel the demotion", line));
    drain_release(entries);
    if (!has_release(entries, run, 16) || entries.size() != 1)
      scoreboard.fail($sformatf("the demotion cancelled at line %0d did not return its run alone", line));
    void'(host_read(page, line));
    wait_host(4000, "read after a late cancel");
  endtask

  // A promotion whose output overruns fails after host writes to lines that
  // have already arrived in page B. The writes must wait for the promotion
  // that follows and reach the page.
  task automatic failed_promotion_write();
    release_t entries[$];
    bit [33:0] page;
    longint mark;
    longint streams_before;
    bit [31:0] counts_before;
    bit [31:0] counts_after;

    page = host_page(58);
    void'(setup_compressed_page(page, run_pointer(18), 102, 32'd58));
    push_frame(frame_number(24));
    push_frame(frame_number(25));
    read_register(REG_MIGRATION_COUNT, counts_before);
    u_engine.extra_output_beats = 1;
    u_engine.output_gap_percent = 90;
    streams_before = u_engine.streams;
    mark = scoreboard.migrations_switched;
    request_migration(page, 1'b0);
    while (!(u_engine.streams > streams_before && u_engine.stream_op == 1'b1
             && u_engine.stream_output.size() >= 6))
      @(posedge clk);
    void'(host_write(page, 0, 1'b1));
    void'(host_write(page, 1, 1'b0));
    void'(host_write(page, 0, 1'b1));
    wait_cycles(60);
    u_engine.output_gap_percent = 0;
    wait_host(8000, "writes across a failed promotion");
    settle("failed promotion with writes");
    if (scoreboard.migrations_switched != mark + 1)
      scoreboard.fail("the writes of a failed promotion did not bring about the next promotion");
    for (int l = 0; l < 3; l++)
      void'(host_read(page, l));
    wait_host(4000, "reads after a failed promotion");
    settle("reads after a failed promotion");
    drain_release(entries);
    if (!has_release(entries, {4'd0, frame_number(24)}, 0))
      scoreboard.fail("the failed promotion did not return its frame");
    read_register(REG_MIGRATION_COUNT, counts_after);
    if (counts_after[15:0] != counts_before[15:0] + 16'd1)
      scoreboard.fail($sformatf("MIGRATION_COUNT completed moved by %0d over a failed and a good promotion",
                                counts_after[15:0] - counts_before[15:0]));

    // The good retry leaves the fault shown until software clears it.
    expect_register(REG_STATUS, 32'h0000_0040, 32'h0000_0040, "STATUS bit 6 after a failed promotion and its retry");
    write_register(REG_STATUS, 32'h0000_0040);
    expect_register(REG_STATUS, 32'h0000_0040, 32'h0, "STATUS bit 6 after its clear with the engine idle");
  endtask

  // Writes to one line at the highest accepted rate, from before the line
  // read of that line. The demotion must be cancelled within its bound and
  // never read the line. Line 0 is the first read of the frame and line 1
  // the second, held only once line 0 has been read.
  bit        watching;
  bit [39:0] watched_line;
  longint    watched_reads;

  always @(posedge clk)
    if (watching && mem_req_valid === 1'b1 && mem_req_ready && mem_req_tag[16] && mem_req_tag[14:12] == 3'd1
        && mem_req_addr[45:6] == watched_line)
      watched_reads++;

  bit        writing;
  bit [33:0] writing_page;
  int        writing_line;

  task automatic write_one_line();
    while (writing) begin
      if (u_host.queue.size() < 2)
        void'(host_write(writing_page, writing_line, 1'b0));
      else
        @(posedge clk);
    end
  endtask

  task automatic held_demotion_line(int line, int index, int frame_index, int run_index);
    release_t entries[$];
    bit [33:0] page;
    bit [31:0] counts_before;
    bit [31:0] counts_after;
    bit [31:0] status;
    longint mark;
    longint started;

    page = host_page(index);
    setup_page(page, frame_number(frame_index), 103, 32'(index));
    warm('{page});
    push_run(run_pointer(run_index));
    read_register(REG_MIGRATION_COUNT, counts_before);

    watched_line = {frame_number(frame_index), 6'(line)};
    watched_reads = 0;
    watching = 1'b1;
    writing_page = page;
    writing_line = line;
    writing = 1'b1;
    fork
      write_one_line();
    join_none
    wait_cycles(20);
    mark = scoreboard.migrations_switched;
    started = longint'(u_memory.requests_by_kind[1]);
    request_migration(page, 1'b1);
    $display("merge_cancel: demotion of page %h under writes to line %0d requested at cycle %0d", page, line, cycle);

    // 32 held cycles, the cancel and a register read fit well inside 300
    wait_cycles(300);
    read_register(REG_STATUS, status);
    if (status[STATUS_MIGRATING])
      scoreboard.fail("writes to one line held a demotion past the bound of 32 cycles");
    writing = 1'b0;
    wait_host(4000, "writes to one line during a demotion");
    settle("writes to one line during a demotion");
    watching = 1'b0;
    if (watched_reads != 0)
      scoreboard.fail($sformatf("line %0d held by writes was read %0d times by the demotion", line, watched_reads));
    if (scoreboard.migrations_switched != mark)
      scoreboard.fail("the demotion held by writes to one line switched");
    drain_release(entries);
    if (!has_release(entries, run_pointer(run_index), 16))
      scoreboard.fail("the demotion cancelled by held writes did not return its run");
    read_register(REG_MIGRATION_COUNT, counts_after);
    if (counts_after[31:16] != counts_before[31:16] + 16'd1)
      scoreboard.fail("MIGRATION_COUNT does not count the cancel of a demotion held by writes");
    void'(host_read(page, line));
    wait_host(4000, "read after held writes");
  endtask

  // Writes at the highest accepted rate to line 63, once it has arrived in
  // page A and long before the slowed send reaches it. Only a write to the
  // next line to send holds the send, so the demotion must stream on and
  // switch with every write merged.
  bit        ahead_watching;
  bit [39:0] ahead_line;
  bit [16:0] ahead_tag;
  bit        ahead_requested;
  bit        ahead_arrived;

  always @(posedge clk)
    if (ahead_watching) begin
      if (mem_req_valid === 1'b1 && mem_req_ready && mem_req_tag[16] && mem_req_tag[14:12] == 3'd1
          && mem_req_addr[45:6] == ahead_line) begin
        ahead_tag <= mem_req_tag;
        ahead_requested <= 1'b1;
      end
      if (ahead_requested && mem_rsp_valid === 1'b1 && mem_rsp_ready && mem_rsp_tag == ahead_tag)
        ahead_arrived <= 1'b1;
    end

  task automatic write_ahead_of_send();
    release_t entries[$];
    bit [33:0] page;
    bit [31:0] counts_before;
    bit [31:0] counts_after;
    bit [31:0] status;
    longint mark;
    longint accepted_before;
    int beats_first;
    int beats_last;

    page = host_page(62);
    setup_page(page, frame_number(40), 103, 32'd62);
    warm('{page});
    push_run(run_pointer(60));
    read_register(REG_MIGRATION_COUNT, counts_before);

    ahead_line = {frame_number(40), 6'd63};
    ahead_requested = 1'b0;
    ahead_arrived = 1'b0;
    ahead_watching = 1'b1;
    u_engine.input_ready_percent = 10;
    mark = scoreboard.migrations_switched;
    request_migration(page, 1'b1);
    while (!ahead_arrived)
      @(posedge clk);
    wait_cycles(4);
    ahead_watching = 1'b0;

    // 40 cycles of writes, well past the bound of 32 held cycles
    beats_first = u_engine.stream_input.size();
    accepted_before = u_host.accepted;
    writing_page = page;
    writing_line = 63;
    writing = 1'b1;
    fork
      write_one_line();
    join_none
    wait_cycles(40);
    writing = 1'b0;
    wait_host(4000, "writes ahead of the send");
    beats_last = u_engine.stream_input.size();
    $display("merge_cancel: %0d writes to line 63 while the send moved from beat %0d to %0d",
             u_host.accepted - accepted_before, beats_first, beats_last);
    if (!u_engine.input_open || beats_last >= 100)
      scoreboard.fail("writes ahead of the send: the send came close to line 63 before the writes ended");
    u_engine.input_ready_percent = 100;

    wait_switch(mark, 6000, "demotion under writes to a line ahead of the send");
    settle("writes ahead of the send");
    read_register(REG_STATUS, status);
    if (status[STATUS_MIGRATING])
      scoreboard.fail("the demotion under writes ahead of the send is still running");
    if (scoreboard.migrations_switched != mark + 1)
      scoreboard.fail("writes to a line ahead of the send stopped the demotion");
    read_register(REG_MIGRATION_COUNT, counts_after);
    if (counts_after[15:0] != counts_before[15:0] + 16'd1 || counts_after[31:16] != counts_before[31:16])
      scoreboard.fail($sformatf("MIGRATION_COUNT moved from %h to %h over a demotion under writes ahead of the send",
                                counts_before, counts_after));
    drain_release(entries);

    push_frame(frame_number(41));
    for (int l = 0; l < 64; l++)
      void'(host_read(page, l));
    wait_host(8000, "reads after writes ahead of the send");
    settle("reads after writes ahead of the send");
    drain_release(entries);
  endtask

  // The same writes to line 63 while the engine takes no beat at all, so the
  // transmit queue fills and the send stops at an early line for the whole
  // 200 cycles. Writes to another line than the next one to send must not
  // count as held cycles of the send.
  task automatic send_stalled_by_engine();
    release_t entries[$];
    bit [33:0] page;
    bit [31:0] counts_before;
    bit [31:0] counts_after;
    longint mark;
    longint accepted_before;
    int beats_first;
    int beats_last;

    page = host_page(63);
    setup_page(page, frame_number(42), 103, 32'd63);
    warm('{page});
    push_run(run_pointer(61));
    read_register(REG_MIGRATION_COUNT, counts_before);

    ahead_line = {frame_number(42), 6'd63};
    ahead_requested = 1'b0;
    ahead_arrived = 1'b0;
    ahead_watching = 1'b1;
    u_engine.input_ready_percent = 0;
    mark = scoreboard.migrations_switched;
    request_migration(page, 1'b1);
    while (!ahead_arrived)
      @(posedge clk);
    wait_cycles(4);
    ahead_watching = 1'b0;

    beats_first = u_engine.stream_input.size();
    accepted_before = u_host.accepted;
    writing_page = page;
    writing_line = 63;
    writing = 1'b1;
    fork
      write_one_line();
    join_none
    wait_cycles(200);
    writing = 1'b0;
    wait_host(4000, "writes while the engine takes no beat");
    beats_last = u_engine.stream_input.size();
    $display("merge_cancel: %0d writes to line 63 while the engine held the send at beat %0d",
             u_host.accepted - accepted_before, beats_last);
    if (beats_last != beats_first)
      scoreboard.fail("writes with the engine stopped: the engine took beats while its input was not ready");
    u_engine.input_ready_percent = 100;

    wait_switch(mark, 6000, "demotion under writes while the engine takes no beat");
    settle("writes while the engine takes no beat");
    if (scoreboard.migrations_switched != mark + 1)
      scoreboard.fail("writes to a line other than the next to send cancelled a demotion stopped by the engine");
    read_register(REG_MIGRATION_COUNT, counts_after);
    if (counts_after[15:0] != counts_before[15:0] + 16'd1 || counts_after[31:16] != counts_before[31:16])
      scoreboard.fail($sformatf("MIGRATION_COUNT moved from %h to %h over a demotion stopped by the engine",
                                counts_before, counts_after));
    drain_release(entries);

    push_frame(frame_number(43));
    for (int l = 60; l < 64; l++)
      void'(host_read(page, l));
    wait_host(8000, "reads after writes while the engine takes no beat");
    settle("reads after writes while the engine takes no beat");
    drain_release(entries);
  endtask

  // Two partial writes to one line of the demoting page, offered back to
  // back, are swept over the edges around the switch, counted from the
  // eighth line of the run write on mem_req. Where the switch finds them in
  // S2 to S4 they go to replay, find the page compressed and must complete
  // through its promotion. Earlier writes cancel the demotion.
  task automatic writes_at_switch();
    release_t entries[$];
    bit [33:0] page;
    bit [31:0] counts;
    longint run_writes_before;
    longint switched_before;
    int promoted;
    int cancelled;
    int line;

    watchdog_cycles = cycle + 60000;
    promoted = 0;
    cancelled = 0;
    for (int delay = 0; delay <= 12; delay++) begin
      page = host_page(380 + delay);
      line = (7 * delay) % 64;
      setup_page(page, frame_number(380 + delay), 103, 32'(380 + delay));
      warm('{page});
      push_run(run_pointer(120 + delay));
      read_register(REG_LIST_COUNT, counts);
      if (counts[7:0] == 8'd0)
        push_frame(frame_number(420 + delay));
      switched_before = scoreboard.migrations_switched;
      run_writes_before = u_memory.requests_by_kind[2];
      request_migration(page, 1'b1);
      while (u_memory.requests_by_kind[2] - run_writes_before < 8)
        @(posedge clk);
      wait_cycles(delay);
      void'(host_write(page, line, 1'b1));
      void'(host_write(page, line, 1'b1));
      settle("two partial writes at a demotion switch");
      if (scoreboard.migrations_switched == switched_before)
        cancelled++;
      else if (scoreboard.migrations_switched == switched_before + 2 && scoreboard.migration_page == page
               && !scoreboard.migration_demote)
        promoted++;
      else
        scoreboard.fail($sformatf("two partial writes %0d cycles after the eighth run line: %0d switches, the last of page %h",
                                  delay, scoreboard.migrations_switched - switched_before,
                                  scoreboard.migration_page));
      void'(host_read(page, line));
      void'(host_read(page, (line + 1) % 64));
      settle("reads after two partial writes at a switch");
      drain_release(entries);
    end
    $display("merge_cancel: partial write pairs around the switch: %0d cancelled, %0d promoted", cancelled, promoted);
    if (promoted == 0 || cancelled == 0)
      scoreboard.fail("the partial write pairs did not reach both sides of the switch");
  endtask

  // The write-out of a promotion is held by the memory write channel, so its
  // line registers are full when page B opens. With mem_req_ready low, a
  // single free write cycle lets the write-out read the next line of page B,
  // and a partial write to that line is swept over the cycles around that
  // read. The new frame must end with the write.
  task automatic pulse_write_ready();
    @(negedge clk);
    u_memory.write_ready_percent = 100;
    @(negedge clk);
    u_memory.write_ready_percent = 0;
  endtask

  task automatic write_out_against_write();
    release_t entries[$];
    bit [33:0] page;
    longint mark;
    longint started;
    longint writes_before;
    int line;
    int index;

    watchdog_cycles = cycle + 60000;
    for (int offset = -4; offset <= 4; offset++) begin
      index = offset + 4;
      page = host_page(400 + index);
      void'(setup_compressed_page(page, run_pointer(140 + index), 102, 32'(400 + index)));
      push_frame(frame_number(440 + index));
      u_memory.write_ready_percent = 0;
      writes_before = u_memory.requests_by_kind[2];
      mark = scoreboard.migrations_switched;
      started = cycle;
      request_migration(page, 1'b0);
      while (!(rx_last_cycle > started))
        @(posedge clk);
      wait_cycles(8);
      line = int'(u_memory.requests_by_kind[2] - writes_before);
      if (line < 1 || line > 8)
        scoreboard.fail($sformatf("write-out against a write: %0d write-outs reached mem_req with mem_wr_ready low",
                                  line));
      @(negedge clk);
      u_memory.request_ready_percent = 0;
      wait_cycles(3);
      if (offset < 0) begin
        void'(host_write(page, line, 1'b1));
        wait_cycles(-offset);
        pulse_write_ready();
      end
      else begin
        fork
          pulse_write_ready();
        join_none
        wait_cycles(offset);
        void'(host_write(page, line, 1'b1));
      end
      wait_cycles(12);
      u_memory.request_ready_percent = 100;
      u_memory.write_ready_percent = 100;
      wait_switch(mark, 6000, "promotion with a write against its write-out");
      settle("write against a write-out");
      void'(host_read(page, line));
      void'(host_read(page, line + 1));
      wait_host(4000, "reads after a write against a write-out");
      drain_release(entries);
    end
  endtask

  // Writes at the highest accepted rate to one line of page B, from before
  // the write-out reaches it. The write-out is held by the memory write
  // channel until page B opens, then runs on to that line, whose writes hold
  // it until the 32nd held cycle reserves it.
  bit        reserve_watching;
  bit [39:0] reserve_line_address;
  longint    reserve_previous_out;
  longint    reserve_out;
  int        reserve_writes_before;
  int        reserve_writes_after;

  always @(posedge clk)
    if (reserve_watching && mem_req_valid === 1'b1 && mem_req_ready && mem_req_opcode == 2'd1) begin
      if (mem_req_tag[16] && mem_req_tag[14:12] == 3'd2 && mem_req_addr[45:6] == reserve_line_address - 40'd1)
        reserve_previous_out = cycle;
      if (mem_req_tag[16] && mem_req_tag[14:12] == 3'd2 && mem_req_addr[45:6] == reserve_line_address)
        reserve_out = cycle;
      if (!mem_req_tag[16] && mem_req_addr[45:6] == reserve_line_address) begin
        if (reserve_out == 0)
          reserve_writes_before++;
        else
          reserve_writes_after++;
      end
    end

  task automatic reserved_write_out();
    release_t entries[$];
    bit [33:0] page;
    longint mark;
    longint started;
    longint writes_before;
    longint gap;
    int line;

    watchdog_cycles = cycle + 20000;
    page = host_page(480);
    void'(setup_compressed_page(page, run_pointer(180), 102, 32'd480));
    push_frame(frame_number(480));
    u_memory.write_ready_percent = 0;
    writes_before = u_memory.requests_by_kind[2];
    mark = scoreboard.migrations_switched;
    started = cycle;
    request_migration(page, 1'b0);
    while (!(rx_last_cycle > started))
      @(posedge clk);
    wait_cycles(8);

    // Writes to a line of page B merge only at one phase of the buffer, so
    // after the first of them has gone to replay they settle to one every 4
    // cycles. The line is forty past the stalled write-out, so that the
    // write-out reaches it after they have settled.
    line = int'(u_memory.requests_by_kind[2] - writes_before) + 40;
    if (line > 63)
      scoreboard.fail($sformatf("%0d write-outs passed before page B opened, too many to hold line %0d",
                                line - 40, line));
    reserve_line_address = {frame_number(480), 6'(line)};
    reserve_previous_out = 0;
    reserve_out = 0;
    reserve_writes_before = 0;
    reserve_writes_after = 0;
    reserve_watching = 1'b1;
    writing_page = page;
    writing_line = line;
    writing = 1'b1;
    fork
      write_one_line();
    join_none
    wait_cycles(6);
    u_memory.write_ready_percent = 100;
    wait_switch(mark, 6000, "promotion with writes to one line of page B");
    writing = 1'b0;
    wait_host(4000, "writes to one line of page B");
    settle("writes to one line of page B");
    reserve_watching = 1'b0;

    gap = reserve_out - reserve_previous_out;
    $display("merge_cancel: write-out of line %0d came %0d cycles after line %0d, %0d writes ahead of it and %0d after",
             line, gap, line - 1, reserve_writes_before, reserve_writes_after);
    if (reserve_out == 0 || reserve_previous_out == 0)
      scoreboard.fail($sformatf("the write-out of lines %0d and %0d was not seen on mem_req", line - 1, line));
    // Held in every cycle from the one after the previous line's read, the
    // line is reserved in the 32nd. The writes then in S3 to S6 take up to 4
    // more cycles, and up to 8 output queue entries and the request register
    // lie between the read and mem_req.
    else if (gap < 32 || gap > 48)
      scoreboard.fail($sformatf("writes held the write-out of line %0d for %0d cycles, not the bound of 32",
                                line, gap));
    void'(host_read(page, line));
    wait_host(4000, "read of the reserved line");
    drain_release(entries);
  endtask

  // A demotion is cancelled by an access to a compressed page while its line
  // reads are held at memory. The promotion may send its first line read only
  // after every read of the cancelled demotion has been answered.
  task automatic promotion_after_held_reads();
    release_t entries[$];
    bit [33:0] demoted;
    bit [33:0] compressed_page;
    bit [31:0] counts_before;
    bit [31:0] counts_after;
    longint mark;
    longint reads_before;

    watchdog_cycles = cycle + 20000;
    demoted = host_page(410);
    compressed_page = host_page(411);
    setup_page(demoted, frame_number(460), 103, 32'd410);
    void'(setup_compressed_page(compressed_page, run_pointer(160), 104, 32'd411));
    warm('{demoted});
    push_run(run_pointer(161));
    push_frame(frame_number(461));
    read_register(REG_MIGRATION_COUNT, counts_before);

    held_reads_run = run_pointer(160);
    held_reads_promotion = 0;
    held_reads_unanswered = 0;
    held_reads_watching = 1'b1;
    u_memory.hold_kind[1] = 1'b1;
    mark = scoreboard.migrations_switched;
    reads_before = u_memory.requests_by_kind[1];
    request_migration(demoted, 1'b1);
    while (!(u_memory.requests_by_kind[1] - reads_before >= 16))
      @(posedge clk);
    void'(host_read(compressed_page, 3));
    wait_cycles(300);
    if (held_reads_promotion != 0)
      scoreboard.fail($sformatf("the promotion read its run while %0d line reads of the cancelled demotion were held",
                                line_reads_seen - line_answers_seen));
    u_memory.release_holds();
    wait_switch(mark, 8000, "promotion after a demotion whose reads were held");
    if (scoreboard.migration_page != compressed_page || scoreboard.migration_demote)
      scoreboard.fail("the switch after the held reads is not the promotion of the compressed page");
    if (held_reads_unanswered != 0)
      scoreboard.fail($sformatf("the promotion sent its first line read with %0d reads of the cancelled demotion unanswered",
                                held_reads_unanswered));
    held_reads_watching = 1'b0;
    for (int l = 0; l < 64; l += 7)
      void'(host_read(compressed_page, l));
    settle("promotion after a demotion whose reads were held");
    read_register(REG_MIGRATION_COUNT, counts_after);
    if (counts_after[31:16] != counts_before[31:16] + 16'd1 || counts_after[15:0] != counts_before[15:0] + 16'd1)
      scoreboard.fail($sformatf("MIGRATION_COUNT moved from %h to %h over a cancel by a promotion and the promotion",
                                counts_before, counts_after));
    drain_release(entries);
    if (!has_release(entries, run_pointer(161), 16))
      scoreboard.fail("the demotion cancelled with its reads held did not return its run");
    void'(host_read(demoted, 5));
    wait_host(4000, "read of the page whose demotion was cancelled");
  endtask

  // Lines 0 to 6 of a demotion are held at memory, and writes to them wait
  // in replay, the full write to line 0 last. The memory request channel
  // then closes behind reads of another page that fill the output queue, and
  // the lines are answered. The write to line 0 now waits in replay behind
  // the six older writes of its page, with its line arrived and next in the
  // stream, for far more than 32 cycles. Waiting in replay is not a held
  // cycle, so the demotion must go on and switch.
  longint    waiting_answer;
  longint    waiting_first_beat;
  bit        waiting_watching;
  bit [39:0] waiting_line;

  always @(posedge clk)
    if (waiting_watching) begin
      if (mem_rsp_valid && mem_rsp_ready === 1'b1 && mem_rsp_tag[16] && mem_rsp_tag[14:12] == 3'd1
          && mem_rsp_tag[5:0] == waiting_line[5:0] && waiting_answer < 0)
        waiting_answer = cycle;
      if (cmp_tx_valid === 1'b1 && cmp_tx_ready && waiting_first_beat < 0)
        waiting_first_beat = cycle;
    end

  task automatic write_waiting_in_replay();
    release_t entries[$];
    bit [33:0] page;
    bit [33:0] other;
    bit [31:0] counts_before;
    bit [31:0] counts_after;
    longint mark;
    longint reads_before;
    longint answers_before;
    longint accepted_before;
    longint stream_before;

    watchdog_cycles = cycle + 20000;
    page = host_page(600);
    other = host_page(601);
    setup_page(page, frame_number(700), 103, 32'd600);
    setup_page(other, frame_number(701), 3, 32'd601);
    warm('{page, other});
    push_run(run_pointer(300));
    read_register(REG_MIGRATION_COUNT, counts_before);

    for (int l = 0; l < 7; l++)
      u_memory.hold_line[{frame_number(700), 6'(l)}] = 1'b1;
    waiting_line = {frame_number(700), 6'd0};
    waiting_answer = -1;
    waiting_first_beat = -1;
    waiting_watching = 1'b1;
    mark = scoreboard.migrations_switched;
    reads_before = u_memory.requests_by_kind[1];
    answers_before = line_answers_seen;
    request_migration(page, 1'b1);
    while (!(u_memory.requests_by_kind[1] - reads_before >= 64 && line_answers_seen - answers_before >= 57))
      @(posedge clk);
    wait_cycles(8);
    stream_before = u_engine.input_beats;
    accepted_before = u_host.accepted;
    for (int l = 1; l < 7; l++)
      void'(host_write(page, l, 1'b1));
    void'(host_write(page, 0, 1'b0));
    while (u_host.accepted < accepted_before + 7)
      @(posedge clk);
    wait_cycles(10);
    @(negedge clk);
    u_memory.request_ready_percent = 0;
    for (int i = 0; i < 12; i++)
      void'(host_read(other, i));
    wait_cycles(20);
    u_memory.release_holds();
    wait_cycles(100);
    if (waiting_answer < 0)
      scoreboard.fail("write waiting in replay: line 0 was not answered with the request channel closed");
    if (u_engine.input_beats != stream_before)
      scoreboard.fail("write waiting in replay: the stream moved while the write to its next line waited");
    @(negedge clk);
    u_memory.request_ready_percent = 100;
    wait_switch(mark, 6000, "demotion with a write waiting in replay for its next line");
    waiting_watching = 1'b0;
    settle("write waiting in replay");
    read_register(REG_MIGRATION_COUNT, counts_after);
    if (counts_after[15:0] != counts_before[15:0] + 16'd1 || counts_after[31:16] != counts_before[31:16])
      scoreboard.fail($sformatf("MIGRATION_COUNT moved from %h to %h over a demotion whose next line waited for a write in replay",
                                counts_before, counts_after));
    $display("merge_cancel: a write to the next line to send waited in replay, the first beat left %0d cycles after the line arrived",
             waiting_first_beat - waiting_answer);
    if (waiting_first_beat - waiting_answer <= 32)
      scoreboard.fail("write waiting in replay: the write waited no more than 32 cycles with its line arrived");
    drain_release(entries);
    push_frame(frame_number(702));
    for (int l = 0; l < 8; l++)
      void'(host_read(page, l));
    settle("reads after a write waiting in replay");
    drain_release(entries);
  endtask

  // A replayed read of an arrived line reaches S4 at phase 3 while a write to
  // a line already sent is in S3. The buffer phase counts from the start of
  // the slot, and it is 3 in the cycle that begins at the edge at which the
  // first line read transfers on mem_req.
  // A partial write that reaches S4 at phase 0 goes to replay, and a read of
  // its page accepted one edge later is replayed behind it. The two issue at
  // the next two phase 3 slots, and a write to line 0, which the slowed
  // stream has sent, is accepted so that its S3 is the read's S4. The read
  // keeps its buffer edges after the cancel and must return its line.
  function automatic int buffer_phase(longint at);
    return int'((at - scoreboard.migration_start_cycle + 3) % 4);
  endfunction

  task automatic offer_at(longint target, bit [33:0] page, int line, bit write, output bit [15:0] tag);
    while (!(cycle >= target - 1)) begin
      @(negedge clk);
      #(period_ns * 0.1);
    end
    if (cycle != target - 1)
      scoreboard.fail($sformatf("a request meant for edge %0d was offered late", target));
    if (write)
      tag = host_write(page, line, 1'b1);
    else
      tag = host_read(page, line);
  endtask

  task automatic replayed_read_meets_cancel();
    release_t entries[$];
    bit [33:0] page;
    bit [15:0] first_write;
    bit [15:0] read_tag;
    bit [15:0] write_tag;
    longint mark;
    longint answers_before;
    longint at;

    watchdog_cycles = cycle + 20000;
    u_host.gap_percent = 0;
    page = host_page(610);
    setup_page(page, frame_number(710), 103, 32'd610);
    warm('{page});
    push_run(run_pointer(310));
    u_engine.input_ready_percent = 10;
    mark = scoreboard.migrations_switched;
    answers_before = line_answers_seen;
    request_migration(page, 1'b1);
    while (!(line_answers_seen - answers_before >= 64 && u_engine.stream_input.size() >= 8))
      @(posedge clk);
    tag_request_cycle.delete();
    tag_response_cycle.delete();
    tag_timing = 1'b1;
    at = cycle + 4;
    while (buffer_phase(at + 4) != 0)
      at++;
    offer_at(at, page, 50, 1'b1, first_write);
    read_tag = host_read(page, 51);
    offer_at(at + 12, page, 0, 1'b1, write_tag);
    wait_host(4000, "replayed read against a cancel");
    u_engine.input_ready_percent = 100;
    settle("replayed read against a cancel");
    tag_timing = 1'b0;
    if (scoreboard.migrations_switched != mark)
      scoreboard.fail("a write to a line already sent did not cancel the demotion");
    drain_release(entries);
    if (!has_release(entries, run_pointer(310), 16) || entries.size() != 1)
      scoreboard.fail("the demotion cancelled beside a replayed read did not return its run alone");

    // The replays leave at phase 3: the write to line 50 on mem_req 13 edges
    // after its acceptance, the read from page A 20 edges after the write.
    if (u_host.accept_cycle[first_write] != at || u_host.accept_cycle[read_tag] != at + 1
        || u_host.accept_cycle[write_tag] != at + 12)
      scoreboard.fail($sformatf("replayed read against a cancel: accepted at %0d, %0d and %0d, planned %0d, %0d and %0d",
                                u_host.accept_cycle[first_write], u_host.accept_cycle[read_tag],
                                u_host.accept_cycle[write_tag], at, at + 1, at + 12));
    else if (!tag_request_cycle.exists(first_write) || tag_request_cycle[first_write] != at + 13)
      scoreboard.fail("replayed read against a cancel: the partial write was not replayed to the next phase 3");
    else if (tag_request_cycle.exists(read_tag) || tag_response_cycle[read_tag] != at + 20)
      scoreboard.fail("replayed read against a cancel: the read was not served from page A at its replay");
    $display("merge_cancel: a replayed read at S4 met a write to a sent line at S3, read answered %0d cycles after acceptance",
             tag_response_cycle[read_tag] - u_host.accept_cycle[read_tag]);
    void'(host_read(page, 0));
    void'(host_read(page, 51));
    wait_host(4000, "reads after a replayed read against a cancel");
  endtask

  // Requests offered so that they transfer at the given edges, which the
  // caller has checked against the credit. A request for the edge after the
  // previous one is queued with it.
  task automatic offer_writes(longint edges[$], bit [33:0] page, int lines[$], output bit [15:0] tags[$]);
    tags.delete();
    foreach (edges[i]) begin
      if (i == 0 || edges[i] != edges[i - 1] + 1)
        while (!(cycle >= edges[i] - 1)) begin
          @(negedge clk);
          #(period_ns * 0.1);
        end
      tags.push_back(host_write(page, lines[i], 1'b1));
    end
  endtask

  // With the engine taking no beat, the stream stops at line 2 once lines 0
  // and 1 fill the transmit queue, and every line arrives in page A. Full
  // writes to line 2 are accepted every fourth edge so that each reaches S4
  // at phase 3 and merges, and each holds the send for its 4 cycles in S3 to
  // S6. The eighth one's S6 is the 32nd held cycle. A write to line 0, which
  // is sent, is accepted 1, 3 or 4 edges after the eighth, so that its S3
  // falls before, in or after that cycle (2 edges after is refused by the
  // credit). The demotion must be cancelled once, with one release entry and
  // one count.
  task automatic held_send_meets_cancel();
    release_t entries[$];
    bit [33:0] page;
    bit [31:0] counts_before;
    bit [31:0] counts_after;
    bit [15:0] tags[$];
    longint edges[$];
    int lines[$];
    int offsets[3];
    longint mark;
    longint answers_before;
    longint first;

    watchdog_cycles = cycle + 20000;
    offsets = '{1, 3, 4};
    for (int variant = 0; variant < 3; variant++) begin
      page = host_page(620 + variant);
      setup_page(page, frame_number(720 + variant), 103, 32'(620 + variant));
      warm('{page});
      push_run(run_pointer(320 + variant));
      read_register(REG_MIGRATION_COUNT, counts_before);
      u_engine.input_ready_percent = 0;
      mark = scoreboard.migrations_switched;
      answers_before = line_answers_seen;
      request_migration(page, 1'b1);
      while (!(line_answers_seen - answers_before >= 64))
        @(posedge clk);
      first = cycle + 8;
      while (buffer_phase(first + 4) != 3)
        first++;
      edges.delete();
      lines.delete();
      for (int k = 0; k < 8; k++) begin
        edges.push_back(first + 4 * k);
        lines.push_back(2);
      end
      edges.push_back(first + 28 + offsets[variant]);
      lines.push_back(0);
      offer_writes(edges, page, lines, tags);
      wait_host(4000, "writes that hold a send against a cancel");
      foreach (tags[i])
        if (u_host.accept_cycle[tags[i]] != edges[i])
          scoreboard.fail($sformatf("held send against a cancel: write %0d accepted at %0d, planned %0d", i,
                                    u_host.accept_cycle[tags[i]], edges[i]));
      u_engine.input_ready_percent = 100;
      settle("held send against a cancel");
      if (scoreboard.migrations_switched != mark)
        scoreboard.fail("the demotion held at its send and written at a sent line switched");
      read_register(REG_MIGRATION_COUNT, counts_after);
      if (counts_after[31:16] != counts_before[31:16] + 16'd1 || counts_after[15:0] != counts_before[15:0])
        scoreboard.fail($sformatf("MIGRATION_COUNT moved from %h to %h over a held send that met a cancelling write",
                                  counts_before, counts_after));
      drain_release(entries);
      if (!has_release(entries, run_pointer(320 + variant), 16) || entries.size() != 1)
        scoreboard.fail($sformatf("the held send that met a cancel %0d edges after the eighth write posted %0d release entries",
                                  offsets[variant], entries.size()));
      void'(host_read(page, 0));
      void'(host_read(page, 2));
      wait_host(4000, "reads after a held send against a cancel");
    end
  endtask

  // Writes to line 2 hold first its line read and then its send, each for
  // fewer than 32 held cycles, so the demotion goes on. The engine's table
  // fetch is held at memory, so that the reads start a known number of
  // cycles after its answer, and the engine takes no beat until the send is
  // held. Writes before the line read find line 2 idle and go to the frame
  // alone, at the credit's highest rate. Writes after it has arrived are
  // accepted every fourth edge, each merging at phase 3.
  longint    held_fetch_answer;
  longint    held_read_edge [int];
  longint    held_beat_edge [int];
  bit        held_watching;
  bit [33:0] held_frame;

  always @(posedge clk)
    if (held_watching) begin
      if (mem_rsp_valid && mem_rsp_ready === 1'b1 && mem_rsp_tag[16] && mem_rsp_tag[14:12] == 3'd0
          && mem_rsp_tag[11] && held_fetch_answer < 0)
        held_fetch_answer = cycle;
      if (mem_req_valid === 1'b1 && mem_req_ready && mem_req_tag[16] && mem_req_tag[14:12] == 3'd1
          && mem_req_addr[45:12] == held_frame)
        held_read_edge[int'(mem_req_addr[11:6])] = cycle;
      if (cmp_tx_valid === 1'b1 && cmp_tx_ready)
        held_beat_edge[held_beat_edge.num()] = cycle;
    end

  task automatic held_read_then_send();
    release_t entries[$];
    bit [33:0] page;
    bit [31:0] counts_before;
    bit [31:0] counts_after;
    bit [15:0] tags[$];
    longint edges[$];
    int lines[$];
    int offsets[$];
    longint mark;
    longint fetches_before;
    longint answers_before;
    longint first;
    longint read_held;
    longint send_gap;

    watchdog_cycles = cycle + 20000;
    page = host_page(630);
    held_frame = frame_number(730);
    setup_page(page, held_frame, 103, 32'd630);
    warm('{page});
    push_run(run_pointer(330));
    read_register(REG_MIGRATION_COUNT, counts_before);
    u_engine.input_ready_percent = 0;
    held_fetch_answer = -1;
    held_read_edge.delete();
    held_beat_edge.delete();
    held_watching = 1'b1;
    u_memory.hold_kind[0] = 1'b1;
    fetches_before = u_memory.requests_by_kind[0];
    mark = scoreboard.migrations_switched;
    answers_before = line_answers_seen;
    request_migration(page, 1'b1);
    while (u_memory.requests_by_kind[0] == fetches_before)
      @(posedge clk);
    wait_cycles(10);
    u_memory.hold_kind[0] = 1'b0;
    while (held_fetch_answer < 0)
      @(posedge clk);

    // Line read of line 2
    edges.delete();
    lines.delete();
    // Edge 11 after the answer is refused while the first line reads wait
    // for the memory channel, so the pairs move on by one edge there.
    offsets = '{2, 3, 6, 7, 10, 13, 14, 17, 18, 21, 22, 25, 26, 29, 30, 33};
    foreach (offsets[i]) begin
      edges.push_back(held_fetch_answer + longint'(offsets[i]));
      lines.push_back(2);
    end
    offer_writes(edges, page, lines, tags);
    wait_host(4000, "writes that hold a line read");
    foreach (tags[i])
      if (u_host.accept_cycle[tags[i]] != edges[i])
        scoreboard.fail($sformatf("held line read: write %0d accepted at %0d, planned %0d", i,
                                  u_host.accept_cycle[tags[i]], edges[i]));
    while (!(held_read_edge.num() == 64 && line_answers_seen - answers_before >= 64))
      @(posedge clk);
    wait_cycles(8);
    read_held = held_read_edge[2] - held_read_edge[1] - 1;

    // Send of line 2, with the engine taking beats again from the first held cycle
    first = cycle + 8;
    while (buffer_phase(first + 4) != 3)
      first++;
    edges.delete();
    lines.delete();
    for (int k = 0; k < 7; k++) begin
      edges.push_back(first + 4 * k);
      lines.push_back(2);
    end
    fork
      begin
        while (cycle < first + 3)
          @(posedge clk);
        @(negedge clk);
        u_engine.input_ready_percent = 100;
      end
    join_none
    offer_writes(edges, page, lines, tags);
    wait_host(4000, "writes that hold a send");
    foreach (tags[i])
      if (u_host.accept_cycle[tags[i]] != edges[i])
        scoreboard.fail($sformatf("held send: write %0d accepted at %0d, planned %0d", i,
                                  u_host.accept_cycle[tags[i]], edges[i]));
    wait_switch(mark, 6000, "demotion whose line 2 was held at its read and at its send");
    held_watching = 1'b0;
    settle("line held at its read and at its send");
    send_gap = held_beat_edge[4] - held_beat_edge[3] - 1;
    $display("merge_cancel: writes held the line read of line 2 for %0d cycles and delayed its send by %0d cycles, no cancel",
             read_held, send_gap);
    // The reads start 7 cycles after the fetch answer, line 2 is next from
    // the ninth, and the writes cover 31 cycles from there. The send is held
    // for the 28 cycles of seven writes, less the beats of lines 0 and 1.
    if (read_held != 31)
      scoreboard.fail($sformatf("held line read: line 2 was read %0d cycles late, not 31", read_held));
    if (send_gap < 20 || send_gap > 28)
      scoreboard.fail($sformatf("held send: line 2 left %0d cycles after line 1, not 20 to 28", send_gap));
    read_register(REG_MIGRATION_COUNT, counts_after);
    if (counts_after[15:0] != counts_before[15:0] + 16'd1 || counts_after[31:16] != counts_before[31:16])
      scoreboard.fail($sformatf("MIGRATION_COUNT moved from %h to %h over a line held at its read and at its send",
                                counts_before, counts_after));
    drain_release(entries);
    push_frame(frame_number(731));
    void'(host_read(page, 2));
    void'(host_read(page, 3));
    settle("reads after a line held at its read and at its send");
    drain_release(entries);
  endtask

  // Model test T5 (TRM Protocol Models, section 5): two partial writes to
  // one line in S2 to S4 at the edge of a demotion's switch. The credit never
  // accepts two requests to the migrating page two edges apart, so one of
  // them must come from replay. The page is not cached, so the first write,
  // accepted two edges after the last engine beat, misses and waits for its
  // fill. With a read latency of 4 cycles the fill lands before the run
  // write ends, and the entry update takes S1 in the cycle in which the last
  // run line transfers. Where that cycle is at phase 0, the replay of the
  // first write enters S1 one cycle before it and reaches S4 at the switch,
  // and a second write accepted at the next edge, 5 edges before the table
  // write transfers, is in S2. Both go to replay, find the page compressed
  // and must complete through its promotion. The phase of the update varies
  // with the order of the line responses, and the engine output is delayed
  // by 0 to 3 more cycles in turn, so demotions are repeated, up to twelve,
  // until one has its update at phase 0. The others run without writes.
  bit     switch_watching;
  int     switch_rx_beats;
  longint switch_run_line [int];

  always @(posedge clk)
    if (switch_watching) begin
      if (cmp_rx_valid && cmp_rx_ready === 1'b1)
        switch_rx_beats++;
      if (mem_req_valid === 1'b1 && mem_req_ready && mem_req_tag[16] && mem_req_tag[14:12] == 3'd2)
        switch_run_line[int'(mem_req_tag[5:0])] = cycle;
    end

  task automatic writes_at_switch_uncached();
    release_t entries[$];
    bit [33:0] page;
    bit [15:0] first_tag;
    bit [15:0] second_tag;
    bit [31:0] counts_before;
    bit [31:0] counts_after;
    longint mark;
    longint started;
    longint fetches_before;
    longint last_beat;
    longint update_cycle;
    longint table_write;
    int unsigned latency_min;
    int unsigned latency_max;
    int unsigned output_latency;
    int run_lines;
    int tried;

    watchdog_cycles = cycle + 20000;
    latency_min = u_memory.latency_min;
    latency_max = u_memory.latency_max;
    tried = 0;
    output_latency = u_engine.output_latency;
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    for (int attempt = 0; attempt < 12 && tried == 0; attempt++) begin
      page = host_page(640 + attempt);
      setup_page(page, frame_number(740 + attempt), 103, 32'(640 + attempt));
      push_run(run_pointer(340 + attempt));
      push_frame(frame_number(760 + attempt));
      read_register(REG_MIGRATION_COUNT, counts_before);
      u_engine.output_latency = output_latency + attempt % 4;
      mark = scoreboard.migrations_switched;
      started = cycle;
      switch_rx_beats = 0;
      switch_run_line.delete();
      switch_watching = 1'b1;
      request_migration(page, 1'b1);
      while (!(rx_last_cycle > started))
        @(posedge clk);
      last_beat = rx_last_cycle;
      fetches_before = u_memory.requests_by_kind[0];
      offer_at(last_beat + 2, page, 9, 1'b1, first_tag);
      run_lines = (switch_rx_beats + 1) / 2;
      while (!switch_run_line.exists(run_lines - 3) && scoreboard.migrations_switched == mark
             && cycle < last_beat + 200)
        @(posedge clk);
      update_cycle = switch_run_line.exists(run_lines - 3) ? switch_run_line[run_lines - 3] + 2 : 0;
      if (update_cycle == 0 || buffer_phase(update_cycle) != 0) begin
        settle("demotion of an uncached page with its update at another phase");
        switch_watching = 1'b0;
        drain_release(entries);
        continue;
      end
      tried++;
      offer_at(update_cycle + 1, page, 9, 1'b1, second_tag);
      wait_switch(mark, 4000, "demotion with two partial writes at its switch");
      table_write = table_offer_cycle;
      switch_watching = 1'b0;
      settle("two partial writes in S2 and S4 at a demotion switch");

      if (u_host.accept_cycle[first_tag] != last_beat + 2 || u_host.accept_cycle[second_tag] != update_cycle + 1)
        scoreboard.fail($sformatf("writes at the switch of an uncached page: accepted at %0d and %0d, planned %0d and %0d",
                                  u_host.accept_cycle[first_tag], u_host.accept_cycle[second_tag], last_beat + 2,
                                  update_cycle + 1));
      else if (table_write != u_host.accept_cycle[second_tag] + 5)
        scoreboard.fail($sformatf("writes at the switch of an uncached page: the table write transferred %0d edges after the second write, not 5",
                                  table_write - u_host.accept_cycle[second_tag]));
      // One fetch for the first write's miss and one for the engine's promotion
      if (u_memory.requests_by_kind[0] - fetches_before != 2)
        scoreboard.fail($sformatf("writes at the switch of an uncached page: %0d table fetches, not 2",
                                  u_memory.requests_by_kind[0] - fetches_before));
      if (scoreboard.migrations_switched != mark + 2 || scoreboard.migration_page != page || scoreboard.migration_demote)
        scoreboard.fail("the partial writes at the switch of an uncached page did not complete through its promotion");
      read_register(REG_MIGRATION_COUNT, counts_after);
      if (counts_after[15:0] != counts_before[15:0] + 16'd2 || counts_after[31:16] != counts_before[31:16])
        scoreboard.fail($sformatf("MIGRATION_COUNT moved from %h to %h over a demotion with writes at its switch and the promotion",
                                  counts_before, counts_after));
      $display("merge_cancel: partial writes to an uncached page in demotion %0d, accepted %0d and %0d edges after the last engine beat, table write %0d edges after the second, %0d switches",
               attempt + 1, u_host.accept_cycle[first_tag] - last_beat, u_host.accept_cycle[second_tag] - last_beat,
               table_write - u_host.accept_cycle[second_tag], scoreboard.migrations_switched - mark);
      drain_release(entries);
      void'(host_read(page, 9));
      void'(host_read(page, 10));
      wait_host(4000, "reads after two partial writes at the switch of an uncached page");
    end
    u_memory.latency_min = latency_min;
    u_memory.latency_max = latency_max;
    u_engine.output_latency = output_latency;
    if (tried == 0)
      scoreboard.fail("no demotion of an uncached page had its entry update at phase 0");
  endtask

  // ==========================================================================
  // reset_core: rst_n alone in mid-traffic and mid-stream
  // ==========================================================================
  bit [31:0] crossing_read;
  bit        crossing_done;

  task automatic crossing_write();
    bit [31:0] unused;
    u_register.access(1'b1, REG_THRESHOLDS, 32'h0000_3A22, unused, crossing_done);
  endtask

  // Host reads of an unmapped page are offered across the reset, so the
  // request held at the port is one that a cleared table base translates
  // correctly.
  task automatic offer_through_reset(bit [33:0] page);
    int waited;
    stop_load();
    u_host.paused = 1'b1;
    u_host.drop_queue();
    waited = 0;
    while (u_host.host_req_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        scoreboard.fail("the block never takes the host request before the core reset");
        break;
      end
    end
    for (int i = 0; i < 12; i++)
      void'(host_read(page, i));
    u_host.paused = 1'b0;
    wait_cycles(4);
  endtask

  // The request still offered must transfer at the first ready edge.
  // TABLE_BASE is written back once the block is empty again.
  task automatic restart_after_core_reset(bit [33:0] first_page);
    u_host.paused = 1'b1;
    u_host.drop_queue();
    while (!reset_released)
      @(posedge clk);
    if (!u_host.host_req_valid) begin
      u_host.paused = 1'b0;
      void'(host_read(first_page, 1));
      while (!u_host.host_req_valid)
        @(posedge clk);
      u_host.paused = 1'b1;
    end
    wait_ready(SWEEP_CYCLES * 4);
    @(posedge clk);
    if (u_host.last_accept != ready_edge)
      scoreboard.fail($sformatf("the first access transferred at edge %0d, the block was ready at edge %0d",
                                u_host.last_accept, ready_edge));
    wait_host(4000, "first access after the core reset");
    configure(32'd0);
    u_host.paused = 1'b0;
  endtask

  // The depth is read at the port, because the bench never reaches inside the
  // block and the netlist keeps no parameter. With table fetches held, reads
  // of one uncached page are taken until every replay entry holds one.
  task automatic measure_replay_depth(bit [33:0] page, output int depth);
    longint accepted_before;
    int low_cycles;

    u_memory.hold_kind[0] = 1'b1;
    accepted_before = u_host.accepted;
    for (int i = 0; i < 40; i++)
      void'(host_read(page, i));
    low_cycles = 0;
    while (low_cycles < 64) begin
      @(posedge clk);
      low_cycles = (host_req_ready === 1'b1) ? 0 : low_cycles + 1;
    end
    depth = int'(u_host.accepted - accepted_before);
    $display("reset_core: %0d replay entries", depth);
    if (depth < 8 || depth > 24)
      scoreboard.fail($sformatf("the block takes %0d requests behind one held miss, not 8 to 24", depth));
    u_memory.hold_kind[0] = 1'b0;
    wait_host(4000, "replay depth reads");
  endtask

  task automatic test_reset_core();
    bit [33:0] pages[$];
    bit [33:0] fresh[$];
    bit [33:0] demoted;
    bit [33:0] second;
    bit [33:0] identity_page;
    release_t entries[$];
    longint mark;
    longint streams_before;
    longint aborts_before;
    int replay_depth;

    setup_page(host_page(73), host_page(73), 3, 32'd73);
    measure_replay_depth(host_page(73), replay_depth);

    demoted = host_page(70);
    second = host_page(71);
    identity_page = host_page(72);
    setup_page(demoted, frame_number(20), 104, 32'd70);
    setup_page(second, frame_number(21), 102, 32'd71);
    setup_page(identity_page, identity_page, 3, 32'd72);
    for (int i = 0; i < 12; i++) begin
      pages.push_back(host_page(80 + i));
      setup_page(pages[i], frame_number(600 + i), 3, 32'(i + 5000));
      fresh.push_back(host_page(120 + i));
      setup_page(fresh[i], frame_number(650 + i), 3, 32'(i + 6000));
    end
    pages.push_back(demoted);
    warm(pages);
    void'(pages.pop_back());
    push_run(run_pointer(20));

    // Reset while the engine returns the compressed page
    u_engine.output_gap_percent = 85;
    u_memory.table_latency = 200;
    streams_before = u_engine.streams;
    aborts_before = u_engine.aborts;
    start_load(pages, 40, 30);
    request_migration(demoted, 1'b1);
    while (!(u_engine.streams > streams_before && !u_engine.input_open && u_engine.input_done
             && u_engine.stream_output.size() >= 3))
      @(posedge clk);
    // Misses held across the reset leave four entries for the load and the
    // offered request.
    host_mix(fresh, replay_depth - 4, 30, 0);
    u_memory.hold_kind[0] = 1'b1;
    u_memory.hold_host = 1'b1;
    wait_cycles(30);
    offer_through_reset(identity_page);
    fork
      begin
        while (!(rst_n === 1'b0))
          @(posedge clk);
        while (!(cycle >= reset_fall_edge + 3))
          @(posedge clk);
        crossing_write();
      end
    join_none
    pulse_core_reset(16);
    fork
      begin
        wait_cycles(40);
        u_memory.release_holds();
      end
    join_none
    restart_after_core_reset(identity_page);
    while (!(crossing_done))
      @(posedge clk);
    expect_register(REG_THRESHOLDS, 32'h0000_FFFF, 32'h0000_3A22, "write in flight across the core reset");
    expect_register(REG_STATUS, 32'h0000_0081, 32'h0000_0001, "STATUS after the core reset");
    expect_register(REG_LIST_COUNT, 32'h00FF_FFFF, 32'd0, "lists after the core reset");
    if (u_engine.aborts == aborts_before)
      scoreboard.fail("the engine was never told to drop its stream");
    u_engine.output_gap_percent = 0;
    u_memory.table_latency = 0;

    // A new demotion after the reset must not take the old output.
    push_run(run_pointer(21));
    start_load(pages, 40, 30);
    host_mix(fresh, 12, 30, 0);
    mark = scoreboard.migrations_switched;
    request_migration(second, 1'b1);
    wait_switch(mark, 8000, "demotion after a core reset");
    stop_load();
    settle("after the first core reset");
    drain_release(entries);

    // Reset after 60 beats of a compress stream
    push_run(run_pointer(22));
    u_engine.input_ready_percent = 50;
    streams_before = u_engine.streams;
    aborts_before = u_engine.aborts;
    start_load(pages, 40, 30);
    request_migration(demoted, 1'b1);
    while (!(u_engine.streams > streams_before && u_engine.stream_input.size() >= 60))
      @(posedge clk);
    offer_through_reset(identity_page);
    pulse_core_reset(10);
    restart_after_core_reset(identity_page);
    if (u_engine.aborts == aborts_before)
      scoreboard.fail("the engine was never told to drop the open stream");
    u_engine.input_ready_percent = 100;
    push_run(run_pointer(23));
    start_load(pages, 40, 30);
    mark = scoreboard.migrations_switched;
    request_migration(demoted, 1'b1);
    wait_switch(mark, 8000, "demotion after a reset mid-stream");
    stop_load();
    for (int l = 0; l < 64; l += 9)
      void'(host_read(demoted, l));
    push_frame(frame_number(22));
    settle("after the second core reset");
    drain_release(entries);

    reset_with_line_reads_out();
    reset_before_table_write();
    reset_splits_write(1'b1);
    reset_splits_write(1'b0);
    reset_before_promotion_table_write();
    failed_promotion_retries(replay_depth);
  endtask

  // Old-epoch line reads answered after the reset must be dropped.
  task automatic reset_with_line_reads_out();
    bit [33:0] page;
    bit [33:0] identity_page;
    longint reads_before;

    page = host_page(74);
    identity_page = host_page(76);
    setup_page(page, frame_number(27), 103, 32'd74);
    setup_page(identity_page, identity_page, 3, 32'd76);
    warm('{page});
    push_run(run_pointer(25));
    u_memory.hold_kind[1] = 1'b1;
    reads_before = u_memory.requests_by_kind[1];
    request_migration(page, 1'b1);
    while (!(u_memory.requests_by_kind[1] - reads_before >= 16))
      @(posedge clk);
    offer_through_reset(identity_page);
    pulse_core_reset(10);
    fork
      begin
        wait_cycles(20);
        u_memory.release_holds();
      end
    join_none
    restart_after_core_reset(identity_page);
    for (int l = 0; l < 64; l += 7)
      void'(host_read(page, l));
    settle("line reads answered after a core reset");
  endtask

  // The table write of a demotion is held at the port. No release entry may
  // be seen before it transfers, and after a core reset the page still reads
  // from its old frame.
  task automatic reset_before_table_write();
    bit [33:0] page;
    bit [33:0] identity_page;
    bit [31:0] counts;
    bit [31:0] high;
    int waited;

    page = host_page(75);
    identity_page = host_page(77);
    setup_page(page, frame_number(28), 103, 32'd75);
    setup_page(identity_page, identity_page, 3, 32'd77);
    warm('{page});
    push_run(run_pointer(26));
    u_memory.refuse_table_write = 1'b1;
    request_migration(page, 1'b1);
    waited = 0;
    while (!(mem_req_valid === 1'b1 && mem_req_tag[16] && mem_req_tag[14:12] == 3'd3)) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        scoreboard.fail("the demotion never offered its table write");
        break;
      end
    end
    wait_cycles(20);
    read_register(REG_LIST_COUNT, counts);
    if (counts[23:16] != 8'd0)
      scoreboard.fail($sformatf("%0d release entries are visible before the table write transferred",
                                counts[23:16]));
    read_register(REG_RELEASE_HI, high);
    if (high[31])
      scoreboard.fail("RELEASE_HI holds an entry before the table write transferred");
    offer_through_reset(identity_page);
    pulse_core_reset(10);
    u_memory.refuse_table_write = 1'b0;
    restart_after_core_reset(identity_page);
    for (int l = 0; l < 64; l += 5)
      void'(host_read(page, l));
    settle("read after a core reset that cut the table write");
  endtask

  // A promotion's write-out is held by the memory write channel until page B
  // has opened, so a partial write then merges into page B and goes to the
  // new frame well before the switch. The switch's table write is refused at
  // the port and rst_n falls. The table still names the run, so the write is
  // lost, and the next read of the page returns the run's data.
  task automatic reset_before_promotion_table_write();
    release_t entries[$];
    bit [33:0] page;
    bit [33:0] identity_page;
    bit [31:0] counts;
    bit [15:0] write_tag;
    longint started;
    int unsigned chunks;
    int waited;

    page = host_page(144);
    identity_page = host_page(145);
    chunks = setup_compressed_page(page, run_pointer(28), 102, 32'd144);
    setup_page(identity_page, identity_page, 3, 32'd145);
    push_frame(frame_number(48));
    u_memory.write_ready_percent = 0;
    u_memory.refuse_table_write = 1'b1;
    started = cycle;
    request_migration(page, 1'b0);
    while (!(rx_last_cycle > started))
      @(posedge clk);
    wait_cycles(8);
    write_tag = host_write(page, 60, 1'b1);
    wait_cycles(12);
    u_memory.write_ready_percent = 100;
    waited = 0;
    while (!(mem_req_valid === 1'b1 && mem_req_tag[16] && mem_req_tag[14:12] == 3'd3)) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        scoreboard.fail("the promotion never offered its table write");
        break;
      end
    end
    wait_cycles(20);
    if (scoreboard.tag_busy(int'(write_tag)))
      scoreboard.fail("the write after the length check did not reach the new frame before the table write");
    read_register(REG_LIST_COUNT, counts);
    if (counts[23:16] != 8'd0)
      scoreboard.fail($sformatf("%0d release entries are visible before the promotion's table write transferred",
                                counts[23:16]));
    offer_through_reset(identity_page);
    pulse_core_reset(10);
    u_memory.refuse_table_write = 1'b0;
    restart_after_core_reset(identity_page);
    push_frame(frame_number(49));
    void'(host_read(page, 60));
    void'(host_read(page, 61));
    settle("read after a core reset that cut a promotion's table write");
    drain_release(entries);
    if (!has_release(entries, run_pointer(28), chunks) || entries.size() != 1)
      scoreboard.fail("the promotion after a cut table write did not release its run alone");
  endtask

  // A run that always decompresses to 127 beats. The reads that wait for its
  // page fill the replay queue and request the promotion again after each
  // failure, and every attempt passes a frame through the release queue until
  // it is full. STATUS bit 6 shows the fault, and only a core reset frees the
  // host port.
  task automatic failed_promotion_retries(int replay_depth);
    release_t entries[$];
    bit [33:0] page;
    bit [33:0] identity_page;
    bit [37:0] run;
    bit [255:0] group_header;
    bit [255:0] short_header;
    bit [31:0] counts_before;
    bit [31:0] counts_after;
    bit [31:0] lists;
    longint accepted_before;
    int ready_edges;
    int waited;

    page = host_page(146);
    identity_page = host_page(147);
    run = run_pointer(29);
    setup_page(identity_page, identity_page, 3, 32'd147);

    // Seven headers of sixteen zero beats, and an eighth whose last beat needs
    // a literal that the run does not hold
    group_header = {1'b1, 239'd0, 16'hFFFF};
    short_header = {1'b1, 239'd0, 16'h7FFF};
    backdoor_write({run, 2'b00}, {group_header, group_header});
    backdoor_write({run, 2'b01}, {group_header, group_header});
    backdoor_write({run, 2'b10}, {group_header, group_header});
    backdoor_write({run, 2'b11}, {short_header, group_header});
    backdoor_entry(page, entry_compressed(run, 1));
    scoreboard.page_known[page] = 1'b1;
    scoreboard.mapping[page] = entry_compressed(run, 1);
    drain_release(entries);
    for (int i = 0; i < 8; i++)
      push_frame(frame_number(50 + i));
    read_register(REG_MIGRATION_COUNT, counts_before);

    accepted_before = u_host.accepted;
    for (int l = 0; l < replay_depth; l++)
      void'(host_read(page, l));
    waited = 0;
    forever begin
      read_register(REG_LIST_COUNT, lists);
      if (lists[23:16] == 8'd8 || waited > 6000)
        break;
      wait_cycles(32);
      waited += 32;
    end
    if (lists[23:16] != 8'd8 || lists[7:0] != 8'd0)
      scoreboard.fail($sformatf("failed promotions: %0d release entries and %0d free frames, expected 8 and 0",
                                lists[23:16], lists[7:0]));
    if (u_host.accepted - accepted_before != replay_depth || u_host.busy())
      scoreboard.fail($sformatf("failed promotions: %0d of %0d reads of the page were taken",
                                u_host.accepted - accepted_before, replay_depth));
    ready_edges = 0;
    repeat (200) begin
      @(posedge clk);
      if (host_req_ready === 1'b1)
        ready_edges++;
    end
    if (ready_edges != 0)
      scoreboard.fail($sformatf("host_req_ready rose at %0d edges while reads wait for a page that never decompresses",
                                ready_edges));
    expect_register(REG_STATUS, 32'h0000_006E, 32'h0000_006C, "promotions that fail every time");
    read_register(REG_MIGRATION_COUNT, counts_after);
    if (counts_after[31:16] != counts_before[31:16] + 16'd8 || counts_after[15:0] != counts_before[15:0])
      scoreboard.fail($sformatf("MIGRATION_COUNT moved from %h to %h over eight failed promotions",
                                counts_before, counts_after));
    drain_release(entries);
    for (int i = 0; i < 8; i++)
      if (!has_release(entries, {4'd0, frame_number(50 + i)}, 0))
        scoreboard.fail($sformatf("failed promotions: frame %h was not released", frame_number(50 + i)));
    $display("reset_core: eight promotions of a run that decompresses to 127 beats failed, %0d reads held",
             replay_depth);

    // The core reset discards the waiting reads and clears the fault.
    u_host.paused = 1'b1;
    pulse_core_reset(10);
    restart_after_core_reset(identity_page);
    expect_register(REG_STATUS, 32'h0000_0047, 32'h0000_0001, "after the core reset that ends the failed promotions");
    expect_register(REG_MIGRATION_COUNT, '1, 32'h0, "after the core reset that ends the failed promotions");
    for (int l = 0; l < 8; l++)
      void'(host_read(identity_page, l));
    settle("reads after the core reset that ends the failed promotions");
  endtask

  // A host write split by rst_n: request without data, or data without
  // request. The front end drops the lone half with the block's reset, and
  // the next write to the line pairs correctly.
  task automatic reset_splits_write(bit request_first);
    bit [33:0] page;
    bit [33:0] identity_page;
    longint halves_before;
    int waited;

    page = host_page(request_first ? 78 : 79);
    identity_page = host_page(request_first ? 140 : 141);
    setup_page(page, page, 3, request_first ? 32'd78 : 32'd79);
    setup_page(identity_page, identity_page, 3, 32'd140);
    warm('{page});
    halves_before = u_memory.unpaired_halves;
    if (request_first)
      u_memory.write_ready_percent = 0;
    else
      u_memory.request_ready_percent = 0;
    void'(host_write(page, 3, 1'b0));
    waited = 0;
    while (!(request_first ? u_memory.write_requests > u_memory.write_beats
                           : u_memory.write_beats > u_memory.write_requests)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        scoreboard.fail("no write half reached memory alone before the core reset");
        break;
      end
    end
    wait_cycles(4);
    u_host.paused = 1'b1;
    u_host.drop_queue();
    pulse_core_reset(8);
    u_memory.write_ready_percent = 100;
    u_memory.request_ready_percent = 100;
    restart_after_core_reset(identity_page);
    if (u_memory.unpaired_halves == halves_before)
      scoreboard.fail("the core reset left no unpaired write half to drop");
    void'(host_write(page, 3, 1'b1));
    void'(host_write(page, 4, 1'b0));
    void'(host_read(page, 3));
    void'(host_read(page, 4));
    settle("write after a split write");
  endtask

  // ==========================================================================
  // reset_reg: reg_rst_n alone in mid-access
  // ==========================================================================
  task automatic reg_reset_during_access(bit write, bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit completed;
    fork
      u_register.access(write, address, data, unused, completed);
    join_none
    while (!(reg_req))
      @(posedge clk);
    repeat ($urandom % 3 + 1) @(posedge reg_clk);
    #(1.3 + 0.7 * ($urandom % 10));
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(2.1 + 0.5 * ($urandom % 10));
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reset_reg();
    bit [33:0] pages[$];
    bit [31:0] value;
    longint accepted_before;
    for (int i = 0; i < 16; i++) begin
      pages.push_back(host_page(90 + i));
      setup_page(pages[i], frame_number(700 + i), 3, 32'(i + 7000));
    end
    warm(pages);
    write_register(REG_THRESHOLDS, 32'h0000_1020);
    write_register(REG_DECAY_PERIOD, 32'h0000_0100);
    write_register(REG_CTRL, 32'h0000_0000);
    start_load(pages, 40, 20);

    // A write cut short, then a read right after the reset ends
    accepted_before = u_host.accepted;
    reg_reset_during_access(1'b1, REG_DECAY_PERIOD, 32'h0000_0055);
    expect_register(REG_THRESHOLDS, '1, 32'h0000_1020, "first access after reg_rst_n");
    read_register(REG_DECAY_PERIOD, value);
    if (value != 32'h100 && value != 32'h55)
      scoreboard.fail($sformatf("write cut by reg_rst_n leaves DECAY_PERIOD at %h", value));
    if (u_host.accepted == accepted_before)
      scoreboard.fail("host traffic stopped during a reset of the register port");

    // A read cut short, then a read of another register
    reg_reset_during_access(1'b0, REG_ID, 32'd0);
    expect_register(REG_THRESHOLDS, '1, 32'h0000_1020, "read after a cut read");
    expect_register(REG_ID, '1, ID_VALUE, "ID after reg_rst_n");

    // A cut write of CTRL, then its value is either old or new
    reg_reset_during_access(1'b1, REG_CHUNK_LIMIT, 32'h0000_0009);
    read_register(REG_CHUNK_LIMIT, value);
    if (value[3:0] != 4'd15 && value[3:0] != 4'd9)
      scoreboard.fail($sformatf("write cut by reg_rst_n leaves CHUNK_LIMIT at %h", value));
    scoreboard.chunk_limit = int'(value[3:0]);
    expect_register(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS after reg_rst_n");
    stop_load();
    settle("reset_reg");
    test_mode_register_reset();
  endtask

  // In test mode the port follows reg_rst_n directly, so a request raised
  // while the pin is low is never taken.
  task automatic test_mode_register_reset();
    int acknowledged;
    @(posedge reg_clk);
    #(2.0);
    test_mode = 1'b1;
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    #(2.0);
    u_register.reg_addr = REG_THRESHOLDS;
    u_register.reg_write = 1'b1;
    u_register.reg_wdata = 32'h0000_5566;
    u_register.reg_req = 1'b1;
    acknowledged = 0;
    repeat (12) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0)
        acknowledged++;
    end
    if (acknowledged != 0)
      scoreboard.fail($sformatf("reg_ack is high for %0d edges while reg_rst_n is low in test mode", acknowledged));
    u_register.reg_req = 1'b0;
    repeat (2) @(posedge reg_clk);
    #(2.0);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    #(2.0);
    test_mode = 1'b0;
    expect_register(REG_THRESHOLDS, '1, 32'h0000_1020, "THRESHOLDS after a request held in a test-mode reset");
  endtask

  // ==========================================================================
  // regs: registers, free lists, release queue, manual migration
  // ==========================================================================
  task automatic test_regs();
    bit [33:0] compressed_page;
    bit [33:0] other_compressed;
    bit [33:0] demoted;
    bit [33:0] slow;
    bit [33:0] fill_pages[$];
    bit [33:0] third_compressed;
    bit [33:0] waiting;
    bit [31:0] hits;
    bit [31:0] misses;
    release_t entries[$];
    bit [31:0] value;
    bit [31:0] list_start;
    bit [31:0] unused;
    bit completed;
    longint mark;
    longint started;
    bit [15:0] held_tag;
    int chunks;

    // Reset values and masks
    expect_register(REG_ID, '1, ID_VALUE, "ID");
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, '1, ID_VALUE, "ID after a write");
    expect_register(REG_CTRL, '1, 32'h0, "CTRL reset value");
    expect_register(REG_STATUS, 32'h0000_00FF, 32'h0000_0019, "STATUS after reset");
    expect_register(REG_THRESHOLDS, 32'h0000_FFFF, 32'h0000_04C0, "THRESHOLDS reset value");
    expect_register(REG_CHUNK_LIMIT, 32'h0000_000F, 32'h0000_000F, "CHUNK_LIMIT reset value");
    expect_register(REG_DECAY_PERIOD, '1, 32'h0, "DECAY_PERIOD reset value");
    expect_register(REG_LIST_COUNT, 32'h00FF_FFFF, 32'h0, "LIST_COUNT reset value");
    expect_register(REG_RELEASE_HI, 32'h8000_0000, 32'h0, "RELEASE_HI when empty");
    expect_register(REG_HIT_COUNT, '1, 32'h0, "HIT_COUNT reset value");
    expect_register(REG_MISS_COUNT, '1, 32'h0, "MISS_COUNT reset value");
    expect_register(REG_MIGRATION_COUNT, '1, 32'h0, "MIGRATION_COUNT reset value");
    for (int a = 'h50; a < 'h60; a += 4)
      expect_register(16'(a), '1, 32'h0, "unlisted address");
    write_register(16'h50, 32'hFFFF_FFFF);
    expect_register(16'h50, '1, 32'h0, "unlisted address after a write");
    expect_register(16'hFFFC, '1, 32'h0, "top address");
    expect_register(16'h0002, '1, ID_VALUE, "ID through an unaligned address");

    write_register(REG_CTRL, '1);
    expect_register(REG_CTRL, '1, 32'h3, "CTRL mask");
    write_register(REG_CTRL, 32'h0);
    write_register(REG_THRESHOLDS, '1);
    expect_register(REG_THRESHOLDS, '1, 32'h0000_FFFF, "THRESHOLDS mask");
    write_register(REG_THRESHOLDS, 32'h0000_04C0);
    write_register(REG_CHUNK_LIMIT, '1);
    expect_register(REG_CHUNK_LIMIT, '1, 32'h0000_000F, "CHUNK_LIMIT mask");
    write_register(REG_DECAY_PERIOD, 32'hA5A5_5A5A);
    expect_register(REG_DECAY_PERIOD, '1, 32'hA5A5_5A5A, "DECAY_PERIOD");
    write_register(REG_DECAY_PERIOD, 32'h0);
    write_register(REG_MIGRATE_LO, 32'h1234_5678);
    expect_register(REG_MIGRATE_LO, '1, 32'h1234_5678, "MIGRATE_LO");
    write_register(REG_TABLE_BASE_LO, '1);
    write_register(REG_TABLE_BASE_HI, '1);
    expect_register(REG_TABLE_BASE_LO, '1, 32'hFFFF_FFC0, "TABLE_BASE_LO mask");
    expect_register(REG_TABLE_BASE_HI, '1, 32'h0000_3FFF, "TABLE_BASE_HI mask");
    configure(32'd0);
    expect_register(REG_TABLE_BASE_LO, '1, {TABLE_BASE[31:6], 6'd0}, "TABLE_BASE_LO");
    expect_register(REG_TABLE_BASE_HI, '1, {18'd0, TABLE_BASE[45:32]}, "TABLE_BASE_HI");

    // Pages
    compressed_page = host_page(130);
    other_compressed = host_page(131);
    demoted = host_page(132);
    slow = host_page(133);
    chunks = setup_compressed_page(compressed_page, run_pointer(30), 102, 32'd130);
    void'(setup_compressed_page(other_compressed, run_pointer(31), 105, 32'd131));
    third_compressed = host_page(134);
    void'(setup_compressed_page(third_compressed, run_pointer(41), 101, 32'd134));
    setup_page(demoted, frame_number(30), 103, 32'd132);
    setup_page(slow, frame_number(31), 104, 32'd133);
    for (int i = 0; i < 4; i++) begin
      fill_pages.push_back(host_page(140 + i));
      setup_page(fill_pages[i], frame_number(40 + i), 101 + i, 32'(140 + i));
    end
    warm('{demoted, slow});

    // Counters: one hit or miss for each request at its first lookup
    read_register(REG_HIT_COUNT, hits);
    read_register(REG_MISS_COUNT, misses);
    for (int l = 0; l < 3; l++)
      void'(host_read(demoted, 10 + l));
    void'(host_read(host_page(135), 0));
    wait_host(4000, "counter reads");
    expect_register(REG_HIT_COUNT, '1, hits + 3, "three hits");
    expect_register(REG_MISS_COUNT, '1, misses + 1, "one miss");

    // A demotion waits for a run, and is not shown as a held promotion.
    waiting = host_page(136);
    setup_page(waiting, frame_number(36), 103, 32'd136);
    warm('{waiting});
    started = scoreboard.migrations_started;
    request_migration(waiting, 1'b1);
    wait_cycles(300);
    if (scoreboard.migrations_started != started)
      scoreboard.fail("a demotion started with the run list empty");
    expect_register(REG_STATUS, 32'h0000_001E, 32'h0000_0018, "demotion waiting for a run");
    mark = scoreboard.migrations_switched;
    push_run(run_pointer(42));
    wait_switch(mark, 6000, "demotion after a run is pushed");
    settle("waiting demotion");
    drain_release(entries);
    if (!has_release(entries, {4'd0, frame_number(36)}, 0) || !has_release(entries, run_pointer(42) + 4, 12)
        || entries.size() != 2)
      scoreboard.fail("the waiting demotion released other entries than its frame and twelve spare chunks");

    // A promotion with no free frame is held, and a demotion still finishes.
    push_run(run_pointer(32));
    held_tag = host_read(compressed_page, 7);
    wait_cycles(200);
    wait_status_bit(STATUS_HELD, 1'b1, 2000, "promotion without a frame");
    expect_register(REG_STATUS, 32'h0000_0018, 32'h0000_0008, "frame list empty, run list not");
    if (!scoreboard.tag_busy(int'(held_tag)))
      scoreboard.fail("a read of a compressed page was answered with no frame to promote it into");
    mark = scoreboard.migrations_switched;
    request_migration(demoted, 1'b1);
    wait_switch(mark, 6000, "demotion while a promotion waits for a frame");
    wait_status_bit(STATUS_MIGRATING, 1'b0, 4000, "demotion end");
    expect_counts(2, 0, "demotion not cancelled by a held promotion");
    expect_register(REG_STATUS, 32'h0000_0020, 32'h0000_0020, "release queue not empty");
    expect_register(REG_LIST_COUNT, 32'h00FF_0000, 32'h0002_0000, "two release entries");
    drain_release(entries);
    if (!has_release(entries, {4'd0, frame_number(30)}, 0) || !has_release(entries, run_pointer(32) + 4, 12)
        || entries.size() != 2)
      scoreboard.fail("the demotion released other entries than its frame and twelve spare chunks");
    mark = scoreboard.migrations_switched;
    push_frame(frame_number(30));
    wait_switch(mark, 6000, "held promotion after a frame is pushed");
    wait_host(4000, "held read");
    settle("held promotion");
    drain_release(entries);
    if (!has_release(entries, run_pointer(30), chunks) || entries.size() != 1)
      scoreboard.fail("the promotion released other entries than its run");

    // With a frame free, an access to a compressed page cancels a demotion.
    push_run(run_pointer(33));
    push_frame(frame_number(32));
    u_engine.input_ready_percent = 10;
    started = scoreboard.migrations_started;
    request_migration(slow, 1'b1);
    while (!(scoreboard.migrations_started > started))
      @(posedge clk);
    wait_cycles(20);
    mark = scoreboard.migrations_switched;
    void'(host_read(other_compressed, 3));
    wait_switch(mark, 8000, "promotion that cancels a demotion");
    u_engine.input_ready_percent = 100;
    settle("cancel by promotion");
    if (scoreboard.migration_page != other_compressed)
      scoreboard.fail("the switch after the cancel is not the promotion");
    expect_counts(4, 1, "demotion cancelled by a promotion");
    drain_release(entries);
    if (!has_release(entries, run_pointer(33), 16))
      scoreboard.fail("the cancelled demotion did not return its run");

    // Wrong-state requests are dropped.
    started = scoreboard.migrations_started;
    request_migration(slow, 1'b0);
    wait_cycles(300);
    request_migration(demoted, 1'b1);
    wait_cycles(300);
    if (scoreboard.migrations_started != started)
      scoreboard.fail("a migration request for a page in the wrong state was taken");
    expect_register(REG_STATUS, 32'h0000_0002, 32'h0, "no migration after wrong-state requests");

    // A new request replaces one held for want of a frame.
    request_migration(demoted, 1'b0);
    wait_cycles(200);
    if (scoreboard.migrations_started != started)
      scoreboard.fail("a promotion started with no free frame");
    push_run(run_pointer(34));
    mark = scoreboard.migrations_switched;
    request_migration(slow, 1'b1);
    wait_switch(mark, 6000, "replacing request");
    if (scoreboard.migration_page != slow)
      scoreboard.fail("the replaced request was taken");
    settle("replacing request");
    drain_release(entries);

    // A full release queue holds a promotion.
    for (int i = 0; i < 4; i++)
      push_run(run_pointer(35 + i));
    for (int i = 0; i < 4; i++) begin
      mark = scoreboard.migrations_switched;
      request_migration(fill_pages[i], 1'b1);
      wait_switch(mark, 6000, "filling the release queue");
      wait_status_bit(STATUS_MIGRATING, 1'b0, 4000, "release fill");
    end
    expect_register(REG_LIST_COUNT, 32'h00FF_0000, 32'h0008_0000, "full release queue");
    push_frame(frame_number(33));
    started = scoreboard.migrations_started;
    held_tag = host_read(third_compressed, 0);
    wait_cycles(300);
    wait_status_bit(STATUS_HELD, 1'b1, 2000, "promotion held by a full release queue");
    if (scoreboard.migrations_started != started || !scoreboard.tag_busy(int'(held_tag)))
      scoreboard.fail("a promotion ran with a full release queue");
    mark = scoreboard.migrations_switched;
    read_register(REG_RELEASE_LO, value);
    read_register(REG_RELEASE_HI, unused);
    scoreboard.release_popped({unused[5:0], value}, int'(unused[20:16]));
    wait_switch(mark, 6000, "promotion after one release entry was read");
    wait_host(4000, "held read");
    settle("release queue");
    drain_release(entries);
    if (entry_is_compressed(scoreboard.entry_of(demoted)) != 1'b1)
      scoreboard.fail("the replaced promotion request ran");

    // Failed promotion: a run that decodes to fewer than 128 beats
    backdoor_write({run_pointer(40), 2'b00}, {256'd0, 256'h8000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_FFFF});
    backdoor_write({run_pointer(40), 2'b01}, '0);
    backdoor_write({run_pointer(40), 2'b10}, '0);
    backdoor_write({run_pointer(40), 2'b11}, '0);
    backdoor_entry(host_page(150), entry_compressed(run_pointer(40), 1));
    scoreboard.page_known[host_page(150)] = 1'b1;
    scoreboard.mapping[host_page(150)] = entry_compressed(run_pointer(40), 1);
    push_frame(frame_number(34));
    mark = scoreboard.migrations_switched;
    request_migration(host_page(150), 1'b0);
    wait_cycles(600);
    settle("failed promotion");
    if (scoreboard.migrations_switched != mark)
      scoreboard.fail("a promotion with a short engine output switched");
    expect_register(REG_STATUS, 32'h0000_0040, 32'h0000_0040, "promotion failed flag");
    drain_release(entries);
    if (!has_release(entries, {4'd0, frame_number(34)}, 0))
      scoreboard.fail("the failed promotion did not return its frame");

    // Lists hold eight entries and drop the rest. Each count is read after
    // every push, so every count value from the start up to 8 is seen.
    read_register(REG_LIST_COUNT, value);
    list_start = value;
    for (int i = 0; i < 9; i++) begin
      push_run(run_pointer(60 + i));
      read_register(REG_LIST_COUNT, value);
      if (int'(value[15:8]) != ((int'(list_start[15:8]) + i + 1) > 8 ? 8 : int'(list_start[15:8]) + i + 1))
        scoreboard.fail($sformatf("run list holds %0d after %0d pushes onto %0d", value[15:8], i + 1,
                                  list_start[15:8]));
    end
    for (int i = 0; i < 9; i++) begin
      push_frame(frame_number(60 + i));
      read_register(REG_LIST_COUNT, value);
      if (int'(value[7:0]) != ((int'(list_start[7:0]) + i + 1) > 8 ? 8 : int'(list_start[7:0]) + i + 1))
        scoreboard.fail($sformatf("frame list holds %0d after %0d pushes onto %0d", value[7:0], i + 1,
                                  list_start[7:0]));
    end
    expect_register(REG_STATUS, 32'h0000_0018, 32'h0, "lists not empty");

    automatic_candidates();
    failed_flag_clear(host_page(150), host_page(140), host_page(141));
  endtask

  // ==========================================================================
  // Clear of STATUS bit 6
  // ==========================================================================
  longint rx_last_edge;
  int     flag_frames;
  int     flag_releases;
  int     flag_next_frame;

  always @(posedge clk)
    if (armed && cmp_rx_valid && cmp_rx_ready === 1'b1 && cmp_rx_last)
      rx_last_edge = cycle;

  // A free frame and a free release entry for the next promotion
  task automatic flag_room();
    release_t entries[$];
    if (flag_releases >= 8) begin
      drain_release(entries);
      flag_releases = 0;
    end
    if (flag_frames == 0) begin
      push_frame(frame_number(80 + flag_next_frame));
      flag_next_frame++;
      flag_frames++;
    end
    flag_frames--;
    flag_releases++;
  endtask

  // One failed promotion of the page with a STATUS access, a read or a clear
  // of bit 6, made while the last beat of the engine output is held. The
  // beat is released delay edges after reg_req rises, and offset counts the
  // edges from the first clk edge after the rise to the transfer of the beat.
  task automatic failed_flag_trial(bit [33:0] page, bit clear, int delay, output longint offset, output bit flag);
    bit [31:0] data;
    bit completed;
    longint streams_before;
    longint request_edge;
    int waited;

    offset = 0;
    flag = 1'b0;
    flag_room();
    streams_before = u_engine.streams;
    u_engine.hold_last = 1'b1;
    write_register(REG_MIGRATE_HI, {30'd0, page[33:32]});
    waited = 0;
    while (!(u_engine.streams > streams_before && u_engine.input_done && u_engine.pending.size() == 1
             && !cmp_rx_valid)) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        scoreboard.fail("STATUS bit 6 trial: the promotion never reached its last output beat");
        u_engine.hold_last = 1'b0;
        return;
      end
    end

    // The port has been quiet for four reg_clk edges, so the request is taken
    // at the first edge after it rises.
    repeat (4) @(posedge reg_clk);
    #2.0;
    rx_last_edge = -1;
    fork
      u_register.access(clear, REG_STATUS, clear ? 32'h0000_0040 : 32'h0, data, completed);
      begin
        wait (reg_req === 1'b1);
        request_edge = next_edge();
        repeat (delay) @(posedge clk);
        @(negedge clk);
        u_engine.hold_last = 1'b0;
      end
    join
    while (rx_last_edge < 0)
      @(posedge clk);
    offset = rx_last_edge - request_edge;

    // The result check follows the last beat within a few edges.
    wait_cycles(16);
    if (!completed)
      scoreboard.fail("STATUS bit 6 trial: the access did not complete");
    if (clear)
      read_register(REG_STATUS, data);
    flag = data[STATUS_FAILED];
  endtask

  // A read performed at edge E returns bit 6 as it stood before E, and a
  // clear performed at E applies at E+1. The last offset at which a read
  // still sees the failure therefore puts the failure at E-1, and a clear
  // two offsets later meets the failure at E+1, where the failure must win.
  task automatic failed_flag_sweep(bit [33:0] page);
    longint offset;
    longint seen;
    longint missed;
    longint shift;
    bit flag;
    int delay;
    int reads;
    string failure_edge;

    // Reads, one edge apart. The first puts the failure at E, from the port's
    // eight edges to the taking reg_clk edge, two synchronizer stages, the
    // register unit's gated edge and the length check of two edges.
    seen = -100;
    missed = 100;
    shift = 0;
    delay = 8;
    reads = 0;
    while (reads < 6 && missed - seen != 1) begin
      failed_flag_trial(page, 1'b0, delay, offset, flag);
      reads++;
      write_register(REG_STATUS, 32'h0000_0040);
      shift = offset - delay;
      if (flag && offset > seen)
        seen = offset;
      if (!flag && offset < missed)
        missed = offset;
      delay += flag ? 1 : -1;
    end
    if (missed - seen != 1) begin
      scoreboard.fail($sformatf("reads of STATUS saw the failed promotion up to offset %0d and missed it from offset %0d",
                                seen, missed));
      return;
    end
    $display("regs: %0d reads of STATUS see a failed promotion up to %0d edges from the request to the last beat",
             reads, seen);

    // Clears with the failure at E-1, E, E+1 and E+2. The last one stays set.
    for (int k = 0; k < 4; k++) begin
      failed_flag_trial(page, 1'b1, int'(seen + k - shift), offset, flag);
      if (offset > seen)
        failure_edge = $sformatf("E+%0d", offset - seen - 1);
      else
        failure_edge = $sformatf("E%0d", offset - seen - 1);
      $display("regs: clear of STATUS bit 6 at edge E, failed promotion at %s: bit 6 reads %0d", failure_edge, flag);
      if (flag != (offset >= seen + 2))
        scoreboard.fail($sformatf("clear of STATUS bit 6 at edge E with a failed promotion at %s: bit 6 reads %0d",
                                  failure_edge, flag));
      if (flag && k < 3)
        write_register(REG_STATUS, 32'h0000_0040);
    end
  endtask

  // Bit 6 shows a failed promotion until a write with bit 6 at 1 clears it,
  // whether the engine is idle or running.
  task automatic failed_flag_clear(bit [33:0] failing, bit [33:0] first, bit [33:0] second);
    release_t entries[$];
    bit [31:0] status;
    bit [31:0] data;
    bit [31:0] lists;
    bit completed;
    longint mark;

    settle("before the clears of STATUS bit 6");
    drain_release(entries);
    if (!entry_is_compressed(scoreboard.entry_of(first)) || !entry_is_compressed(scoreboard.entry_of(second)))
      scoreboard.fail("the pages promoted around the clears of STATUS bit 6 are not compressed");
    read_register(REG_LIST_COUNT, lists);
    flag_frames = int'(lists[7:0]);
    flag_releases = int'(lists[23:16]);
    flag_next_frame = 0;

    // A good promotion of another page after the failure of this run
    expect_register(REG_STATUS, 32'h0000_0040, 32'h0000_0040, "STATUS bit 6 after the failed promotion");
    flag_room();
    mark = scoreboard.migrations_switched;
    request_migration(first, 1'b0);
    wait_switch(mark, 6000, "good promotion after a failed one");
    settle("good promotion after a failed one");
    expect_register(REG_STATUS, 32'h0000_0040, 32'h0000_0040, "STATUS bit 6 after a good promotion of another page");

    // A clear while a promotion runs
    flag_room();
    mark = scoreboard.migrations_switched;
    request_migration(second, 1'b0);
    wait_migration_start(second, 1'b0, 4000, "promotion with a clear of STATUS bit 6");
    write_register(REG_STATUS, 32'h0000_0040);
    if (scoreboard.migrations_switched != mark)
      scoreboard.fail("the promotion switched before the clear of STATUS bit 6 was acknowledged");
    expect_register(REG_STATUS, 32'h0000_0040, 32'h0, "STATUS bit 6 after a clear during a promotion");
    wait_switch(mark, 6000, "promotion with a clear of STATUS bit 6");
    settle("promotion with a clear of STATUS bit 6");
    expect_register(REG_STATUS, 32'h0000_0040, 32'h0, "STATUS bit 6 after the promotion with a clear");
    drain_release(entries);
    flag_releases = 0;

    // Clears around the failure edge. The frames of the failed promotions
    // stay in the release queue.
    write_register(REG_MIGRATE_LO, failing[31:0]);
    failed_flag_sweep(failing);

    // Writes with the engine idle. A write reads 0, and only bit 6 at 1 acts.
    wait_status_bit(STATUS_MIGRATING, 1'b0, 2000, "engine idle before a clear of STATUS bit 6");
    wait_cycles(16);
    read_register(REG_STATUS, status);
    if (!status[STATUS_FAILED])
      scoreboard.fail("STATUS bit 6 is not set before the writes with the engine idle");
    u_register.access(1'b1, REG_STATUS, ~32'h0000_0040, data, completed);
    if (!completed || data != 32'd0)
      scoreboard.fail($sformatf("write of every STATUS bit but bit 6: completed %0d, read data %h", completed, data));
    expect_register(REG_STATUS, '1, status, "STATUS after a write of every bit but bit 6");
    u_register.access(1'b1, REG_STATUS, 32'h0000_0040, data, completed);
    if (!completed || data != 32'd0)
      scoreboard.fail($sformatf("clear of STATUS bit 6: completed %0d, read data %h", completed, data));
    expect_register(REG_STATUS, '1, status & ~32'h0000_0040, "STATUS after a clear of bit 6 with the engine idle");
  endtask

  // ==========================================================================
  // Heat counters seen through automatic demotion candidates
  // ==========================================================================
  function automatic bit [11:0] heat_counter(bit [33:0] page);
    return page[11:0] ^ page[23:12] ^ {2'b00, page[33:24]};
  endfunction

  // A page of a remap set whose counter no page of the run shares. A
  // negative bank, lane, lowest word or bit 16 leaves that field free.
  function automatic bit [33:0] counter_page(int set, int bank, int lane, int lowest_word, int high);
    bit [33:0] page;
    bit [11:0] counter;
    bit shared;
    for (int k = 1; k < 4096; k++) begin
      page = host_page(set + 256 * k);
      counter = heat_counter(page);
      if ((bank >= 0 && counter[1:0] != 2'(bank)) || (lane >= 0 && counter[11:9] != 3'(lane))
          || (lowest_word >= 0 && int'(counter[8:2]) < lowest_word) || (high >= 0 && page[16] != 1'(high)))
        continue;
      shared = 1'b0;
      foreach (scoreboard.page_known[known])
        if (heat_counter(known) == counter)
          shared = 1'b1;
      if (!shared)
        return page;
    end
    scoreboard.fail($sformatf("no page of set %0d has a counter of its own", set));
    return host_page(set);
  endfunction

  // Separate reads, each a new request with the heat unit idle before it
  task automatic heat_reads(bit [33:0] page, int count);
    for (int i = 0; i < count; i++) begin
      void'(host_read(page, i));
      wait_host(4000, "heat reads");
      wait_cycles(20);
    end
  endtask

  // Eight unmapped pages of the set push the page out of the remap cache. It
  // is then a demotion candidate exactly when its count is under the cold
  // threshold, and in automatic mode its demotion follows.
  task automatic evict_and_expect(bit [33:0] page, int set, bit demoted, string what);
    bit [33:0] others[$];
    release_t entries[$];
    longint started;
    longint mark;
    int waited;
    for (int i = 0; i < 8; i++) begin
      others.push_back(counter_page(set, -1, -1, -1, -1));
      setup_page(others[i], others[i], 3, 32'(i + 11000));
    end
    started = scoreboard.migrations_started;
    mark = scoreboard.migrations_switched;
    foreach (others[i]) begin
      void'(host_read(others[i], 1));
      wait_host(4000, "eviction reads");
    end
    waited = 0;
    while (scoreboard.migrations_started == started && waited < 800) begin
      @(posedge clk);
      waited++;
    end
    if (!demoted) begin
      if (scoreboard.migrations_started != started)
        scoreboard.fail($sformatf("%s: page %h was demoted", what, scoreboard.migration_page));
      return;
    end
    if (scoreboard.migrations_started == started) begin
      scoreboard.fail($sformatf("%s: page %h was not demoted after it left the remap cache", what, page));
      return;
    end
    if (scoreboard.migration_page != page || !scoreboard.migration_demote)
      scoreboard.fail($sformatf("%s: page %h was migrated instead of page %h", what, scoreboard.migration_page, page));
    wait_switch(mark, 6000, what);
    settle(what);
    drain_release(entries);
  endtask

  task automatic automatic_candidates();
    bit [33:0] pages[$];
    bit [33:0] busy_page;
    int sets[$];

    // Cold threshold 3, and no promotion candidates
    write_register(REG_THRESHOLDS, 32'h0000_03FF);
    write_register(REG_CTRL, 32'h0000_0001);

    // Two reads leave a count of 2. The counter is the last of its word in
    // bank 3, and bit 16 of the page is set.
    pages.push_back(counter_page(200, 3, 7, -1, 1));
    setup_page(pages[0], frame_number(70), 103, 32'd200);
    heat_reads(pages[0], 2);
    evict_and_expect(pages[0], 200, 1'b1, "count under the cold threshold");

    // Three reads reach the threshold.
    pages.push_back(counter_page(201, -1, -1, -1, -1));
    setup_page(pages[1], frame_number(71), 103, 32'd201);
    heat_reads(pages[1], 3);
    evict_and_expect(pages[1], 201, 1'b0, "count at the cold threshold");

    // Decay halves a count of 4 below the threshold. Reads of one page
    // hold bank 1 while the first sweep runs, so it ends after the others.
    sets = '{202, 203, 204, 205};
    for (int i = 0; i < 4; i++) begin
      pages.push_back(counter_page(sets[i], i < 2 ? 1 : 3, -1, 64, -1));
      setup_page(pages[2 + i], frame_number(72 + i), 103, 32'(202 + i));
      heat_reads(pages[2 + i], 4);
    end
    busy_page = counter_page(206, 1, -1, -1, -1);
    setup_page(busy_page, busy_page, 3, 32'd206);
    write_register(REG_DECAY_PERIOD, 32'd256);
    write_register(REG_CTRL, 32'h0000_0003);
    u_host.gap_percent = 0;
    for (int i = 0; i < 500; i++)
      void'(host_read(busy_page, i % 64));
    wait_host(4000, "reads during the sweep");
    wait_cycles(600);
    write_register(REG_CTRL, 32'h0000_0001);
    for (int i = 0; i < 4; i++)
      evict_and_expect(pages[2 + i], sets[i], 1'b1, $sformatf("count of 4 after decay, bank %0d", i < 2 ? 1 : 3));
    write_register(REG_CTRL, 32'h0000_0000);
  endtask

  // ==========================================================================
  // backpressure: every ready input low at random
  // ==========================================================================
  task automatic test_backpressure();
    bit [33:0] pages[$];
    bit [33:0] demoted;
    bit [33:0] compressed_page;
    release_t entries[$];
    longint mark;

    u_memory.request_ready_percent = 55;
    u_memory.write_ready_percent = 45;
    u_memory.readies_tied = 1'b0;
    u_memory.latency_min = 2;
    u_memory.latency_max = 60;
    u_host.response_ready_percent = 40;
    u_host.gap_percent = 20;
    u_engine.input_ready_percent = 50;
    u_engine.output_gap_percent = 40;
    u_engine.output_latency = 5;

    demoted = host_page(160);
    compressed_page = host_page(161);
    setup_page(demoted, frame_number(50), 106, 32'd160);
    void'(setup_compressed_page(compressed_page, run_pointer(50), 107, 32'd161));
    for (int i = 0; i < 20; i++) begin
      pages.push_back(host_page(170 + i + (i % 4 == 0 ? 256 : 0)));
      setup_page(pages[i], i % 3 == 0 ? pages[i] : frame_number(800 + i), 3, 32'(i + 8000));
    end
    push_run(run_pointer(51));
    push_frame(frame_number(51));
    push_frame(frame_number(52));

    host_mix(pages, 300, 40, 40);
    mark = scoreboard.migrations_switched;
    request_migration(demoted, 1'b1);
    host_mix(pages, 300, 40, 40);
    wait_switch(mark, 20000, "demotion under backpressure");
    mark = scoreboard.migrations_switched;
    void'(host_read(compressed_page, 9));
    void'(host_write(compressed_page, 9, 1'b1));
    void'(host_read(compressed_page, 9));
    host_mix(pages, 300, 40, 40);
    wait_switch(mark, 20000, "promotion under backpressure");
    mark = scoreboard.migrations_switched;
    request_migration(demoted, 1'b0);
    host_mix('{demoted}, 40, 50, 50);
    wait_switch(mark, 20000, "promotion back under backpressure");
    settle("backpressure");
    drain_release(entries);
    $display("backpressure: %0d requests, %0d held cycles", u_host.accepted, u_host.stalled);

    migration_stalled_queue(20);
    migration_stalled_queue(50);
    demotion_full_replay();
    test_model_cases();
  endtask

  // A demotion and a promotion back, each with the memory request channel
  // closed for 200 cycles while host requests to the page fill the replay
  // and output queues, then open in a share of cycles to the switch. Write
  // data is taken as requests are, so the engine's write-outs back up into
  // its request register near the end of each migration.
  task automatic migration_stalled_queue(int ready_percent);
    release_t entries[$];
    bit [33:0] page;
    longint mark;
    int unsigned output_gap;

    watchdog_cycles = cycle + 40000;
    page = host_page(190 + ready_percent);
    setup_page(page, frame_number(190 + ready_percent), 103, 32'(190 + ready_percent));
    warm('{page});
    push_run(run_pointer(90 + ready_percent));
    push_frame(frame_number(191 + ready_percent));
    u_memory.readies_tied = 1'b1;
    for (int direction = 0; direction < 2; direction++) begin
      mark = scoreboard.migrations_switched;
      request_migration(page, direction == 0);
      wait_migration_start(page, direction == 0, 4000,
                           direction == 0 ? "demotion behind a stalled queue" : "promotion behind a stalled queue");
      wait_cycles(20 + 30 * direction);
      u_memory.request_ready_percent = 0;
      // Reads only during the demotion, because a write to a sent line cancels it
      host_mix('{page}, 24, direction == 0 ? 0 : 50, 50);
      // The engine output is held until the demotion's reads are answered. A
      // read still waiting at the switch finds the page compressed and starts
      // the promotion back before this case requests it.
      output_gap = u_engine.output_gap_percent;
      if (direction == 0)
        u_engine.output_gap_percent = 100;
      wait_cycles(200);
      u_memory.request_ready_percent = ready_percent;
      if (direction == 0) begin
        wait_host(20000, "reads during a demotion behind a stalled queue");
        if (scoreboard.migrations_switched > mark)
          scoreboard.fail("demotion behind a stalled queue switched with the engine output held");
        u_engine.output_gap_percent = output_gap;
      end
      wait_switch(mark, 20000, direction == 0 ? "demotion behind a stalled queue" : "promotion behind a stalled queue");
      u_memory.request_ready_percent = 100;
      settle("migration behind a stalled queue");
      drain_release(entries);
    end
    u_memory.readies_tied = 1'b0;
    for (int l = 0; l < 64; l += 3)
      void'(host_read(page, l));
    wait_host(4000, "reads after migrations behind a stalled queue");
  endtask

  // Writes to lines whose reads are in flight fill the replay queue during a
  // demotion. The memory request channel then closes for 200 cycles and
  // opens in half the cycles. The writes merge as their lines arrive but
  // cannot leave while the engine's line reads hold the output queue.
  task automatic demotion_full_replay();
    release_t entries[$];
    bit [33:0] page;
    longint mark;
    longint accepted_before;
    longint accepted_open;
    longint accepted_closed;
    longint stalled_before;
    int unsigned gap;

    watchdog_cycles = cycle + 40000;
    page = host_page(230);
    setup_page(page, frame_number(230), 103, 32'd230);
    warm('{page});
    push_run(run_pointer(130));
    gap = u_host.gap_percent;
    u_host.gap_percent = 0;
    u_memory.readies_tied = 1'b1;
    u_memory.request_ready_percent = 100;
    u_memory.latency_min = 60;
    u_memory.latency_max = 80;
    mark = scoreboard.migrations_switched;
    request_migration(page, 1'b1);
    wait_migration_start(page, 1'b1, 4000, "demotion with a full replay queue");
    wait_cycles(12);
    accepted_before = u_host.accepted;
    for (int l = 0; l < 16; l++)
      void'(host_write(page, l, l % 2 == 1));
    wait_cycles(30);
    accepted_open = u_host.accepted - accepted_before;
    @(negedge clk);
    u_memory.request_ready_percent = 0;
    stalled_before = u_host.stalled;
    wait_cycles(200);
    accepted_closed = u_host.accepted - accepted_before - accepted_open;
    $display("backpressure: %0d writes taken before mem_req_ready fell, %0d while it was low, host held %0d cycles",
             accepted_open, accepted_closed, u_host.stalled - stalled_before);
    @(negedge clk);
    u_memory.request_ready_percent = 50;
    wait_switch(mark, 20000, "demotion with a full replay queue behind a closed channel");
    u_memory.request_ready_percent = 100;
    u_memory.latency_min = 2;
    u_memory.latency_max = 60;
    u_memory.readies_tied = 1'b0;
    u_host.gap_percent = gap;
    settle("demotion with a full replay queue behind a closed channel");
    drain_release(entries);
    for (int l = 0; l < 16; l++)
      void'(host_read(page, l));
    push_frame(frame_number(231));
    wait_host(8000, "reads after a demotion with a full replay queue");
    settle("reads after a demotion with a full replay queue");
    drain_release(entries);
  endtask

  // ==========================================================================
  // model cases: counterexamples of the protocol models, run at the end of
  // the backpressure run
  // ==========================================================================
  // The entry update of a switch takes S1 without an output queue entry of
  // its own, so its table write can be a ninth request behind eight that the
  // credit counted. The memory request channel closes once the first write-outs
  // of a promotion have transferred, so the last ones and the table write back
  // up behind the closed port. Each close point is one promotion, and every
  // write-out and the table write must still transfer exactly once.
  bit model_counting;
  bit model_reopened;
  int model_write_outs;
  int model_close_after;
  int model_held_requests;
  longint model_last_write_out;
  longint model_table_gap;

  always @(posedge clk) begin
    if (model_counting && mem_req_valid === 1'b1 && mem_req_ready && mem_req_tag[16]
        && mem_req_tag[14:12] == 3'd2) begin
      model_write_outs++;
      if (model_write_outs == model_close_after)
        u_memory.request_ready_percent = 0;
    end
    if (model_reopened && mem_req_valid === 1'b1 && mem_req_ready) begin
      model_held_requests++;
      if (mem_req_tag[16] && mem_req_tag[14:12] == 3'd2)
        model_last_write_out = cycle;
      if (mem_req_tag[16] && mem_req_tag[14:12] == 3'd3) begin
        model_table_gap = cycle - model_last_write_out;
        model_reopened = 1'b0;
      end
    end
  end

  task automatic table_write_behind_full_queue(int close_after);
    release_t entries[$];
    bit [33:0] page;
    longint mark;
    longint write_outs_before;
    longint table_writes_before;

    watchdog_cycles = cycle + 20000;
    page = host_page(400 + close_after);
    void'(setup_compressed_page(page, run_pointer(400 + close_after), 105, 32'(400 + close_after)));
    push_frame(frame_number(400 + close_after));
    u_memory.readies_tied = 1'b0;
    u_memory.request_ready_percent = 100;
    u_memory.write_ready_percent = 100;
    write_outs_before = u_memory.requests_by_kind[2];
    table_writes_before = u_memory.requests_by_kind[3];
    model_write_outs = 0;
    model_close_after = close_after;
    model_counting = 1'b1;
    mark = scoreboard.migrations_switched;
    request_migration(page, 1'b0);
    wait (model_write_outs >= close_after);
    wait_cycles(80);
    model_counting = 1'b0;
    if (u_memory.requests_by_kind[3] != table_writes_before)
      scoreboard.fail($sformatf("table write transferred with mem_req_ready low after %0d write-outs", close_after));
    @(negedge clk);
    model_held_requests = 0;
    model_reopened = 1'b1;
    u_memory.request_ready_percent = 100;
    wait_switch(mark, 4000, "promotion with its table write behind a closed channel");
    settle("promotion with its table write behind a closed channel");
    drain_release(entries);
    if (u_memory.requests_by_kind[2] - write_outs_before != 64
        || u_memory.requests_by_kind[3] - table_writes_before != 1)
      scoreboard.fail($sformatf("closed after %0d write-outs: %0d write-outs and %0d table writes transferred",
                                close_after, u_memory.requests_by_kind[2] - write_outs_before,
                                u_memory.requests_by_kind[3] - table_writes_before));
    $display("model_cases: channel closed after %0d write-outs, %0d requests up to the table write, %0d cycles from the last write-out to the table write",
             model_write_outs, model_held_requests, model_table_gap);
    for (int l = 0; l < 64; l++)
      void'(host_read(page, l));
    wait_host(4000, "reads after a promotion with its table write behind a closed channel");
  endtask

  task automatic test_model_cases();
    for (int close_after = 54; close_after <= 58; close_after++)
      table_write_behind_full_queue(close_after);
  endtask

  // ==========================================================================
  // random: mixed traffic and migrations
  // ==========================================================================
  bit [33:0] random_pool[$];
  int        random_runs;
  int        random_frames;

  task automatic keep_lists();
    release_t entries[$];
    bit [31:0] counts;
    drain_release(entries);
    foreach (entries[i])
      if (entries[i].count == 0 && entries[i].address[37:34] == 4'd0)
        push_frame(entries[i].address[33:0]);
    read_register(REG_LIST_COUNT, counts);
    for (int i = int'(counts[15:8]); i < 3; i++)
      push_run(run_pointer(100 + random_runs++));
    read_register(REG_LIST_COUNT, counts);
    for (int i = int'(counts[7:0]); i < 2; i++)
      push_frame(frame_number(1000 + random_frames++));
  endtask

  task automatic test_random();
    bit [33:0] page;
    int kind;
    int rounds;
    random_runs = 0;
    random_frames = 0;
    rounds = 14;

    u_memory.latency_min = 2 + $urandom % 6;
    u_memory.latency_max = u_memory.latency_min + $urandom % 80;
    u_memory.request_ready_percent = 60 + $urandom % 41;
    u_memory.write_ready_percent = 60 + $urandom % 41;
    u_memory.readies_tied = $urandom % 2 == 1;
    u_host.response_ready_percent = 50 + $urandom % 51;
    u_host.gap_percent = $urandom % 50;
    u_engine.input_ready_percent = 50 + $urandom % 51;
    u_engine.output_gap_percent = $urandom % 40;
    write_register(REG_THRESHOLDS, {16'd0, 8'(2 + $urandom % 30), 8'(1 + $urandom % 4)});
    write_register(REG_DECAY_PERIOD, 32'(200 + $urandom % 400));
    write_register(REG_CTRL, {30'd0, 1'b1, seed[1]});

    for (int i = 0; i < 28; i++) begin
      page = host_page(i < 6 ? 17 + 256 * i : 180 + i);
      random_pool.push_back(page);
      kind = $urandom % 10;
      if (kind < 3)
        void'(setup_compressed_page(page, run_pointer(200 + i), 101 + $urandom % 12, 32'(i + 9000)));
      else if (kind < 5)
        setup_page(page, page, 100 + $urandom % 17, 32'(i + 9000));
      else
        setup_page(page, frame_number(900 + i), kind == 9 ? 3 : 100 + $urandom % 14, 32'(i + 9000));
    end
    keep_lists();

    for (int r = 0; r < rounds; r++) begin
      host_mix(random_pool, 80 + $urandom % 120, 35, 40);
      case ($urandom % 4)
        0: request_migration(random_pool[$urandom % random_pool.size()], 1'b1);
        1: request_migration(random_pool[$urandom % random_pool.size()], 1'b0);
        default: ;
      endcase
      wait_cycles(100 + $urandom % 300);
      keep_lists();
    end
    write_register(REG_CTRL, 32'd0);
    for (int i = 0; i < 10; i++) begin
      if (!u_host.busy() && scoreboard.outstanding_count() == 0)
        break;
      wait_cycles(1500);
      keep_lists();
    end
    settle("random");
    keep_lists();
    $display("random: %0d host requests, %0d migrations switched of %0d started", u_host.accepted,
             scoreboard.migrations_switched, scoreboard.migrations_started);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    cycle = 0;
    scoreboard = new();
    scoreboard.initialise();
    armed = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_fall_edge = 0;
    reset_rise_edge = 0;
    reset_released = 1'b0;
    waiting_ready = 1'b1;
    ready_edge = 0;
    core_outputs_snapped = 1'b0;
    register_outputs_snapped = 1'b0;
    previous_rsp_offer = 1'b0;
    previous_req_offer = 1'b0;
    previous_wr_offer = 1'b0;
    previous_tx_offer = 1'b0;
    quiet_violations = 0;
    table_base_lo = 0;
    table_base_hi = 0;
    frame_push_lo = 0;
    run_push_lo = 0;
    migration_demote_cycles = 0;
    migration_promote_cycles = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    scoreboard.verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    reg_phase_ns = 0.37 + 0.7 * ($urandom % 10);
    watchdog_cycles = 60000;

    power_on();
    configure(32'd0);

    case (test)
      "workload":       test_workload();
      "idle":           test_idle();
      "miss_full":      test_miss_full();
      "migrate_quiet":  test_migrate_quiet();
      "migrate_loaded": test_migrate_loaded();
      "merge_cancel":   test_merge_cancel();
      "reset_core":     test_reset_core();
      "reset_reg":      test_reset_reg();
      "regs":           test_regs();
      "backpressure":   test_backpressure();
      "random":         test_random();
      default:          scoreboard.fail($sformatf("unknown test %s", test));
    endcase

    scoreboard.final_check();
    if (scoreboard.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", scoreboard.failures);
    $finish;
  end

endmodule
