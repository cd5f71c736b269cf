diff -ruN a/tb/trm_tb.sv b/tb/trm_tb.sv
--- a/tb/trm_tb.sv	2026-12-23 03:35:36.381141103 +0000
+++ b/tb/trm_tb.sv	2026-12-23 03:35:36.384493419 +0000
@@ -412,6 +412,32 @@
     end
   end
 
+  // Last address on mem_req of each host tag
+  bit [45:0] host_request_address [bit [15:0]];
+
+  always @(posedge clk)
+    if (armed && mem_req_valid === 1'b1 && mem_req_ready && !mem_req_tag[16])
+      host_request_address[mem_req_tag[15:0]] = mem_req_addr;
+
+  // A miss status register is on at most one table fetch at memory. Fetches
+  // are keyed by epoch and register number, so a fetch left over from before
+  // a core reset does not clash with a new one.
+  bit miss_fetch_open [bit [8:0]];
+
+  always @(posedge clk)
+    if (armed) begin
+      if (mem_rsp_valid && mem_rsp_ready === 1'b1 && mem_rsp_tag[16] && mem_rsp_tag[14:12] == 3'd0
+          && !mem_rsp_tag[11])
+        miss_fetch_open.delete({mem_rsp_tag[15], mem_rsp_tag[7:0]});
+      if (mem_req_valid === 1'b1 && mem_req_ready && !mem_req_opcode[0] && mem_req_tag[16]
+          && mem_req_tag[14:12] == 3'd0 && !mem_req_tag[11]) begin
+        if (miss_fetch_open.exists({mem_req_tag[15], mem_req_tag[7:0]}))
+          scoreboard.fail($sformatf("table fetch with tag %h sent while the fetch of miss status register %0d is unanswered",
+                                    mem_req_tag, mem_req_tag[7:0]));
+        miss_fetch_open[{mem_req_tag[15], mem_req_tag[7:0]}] = 1'b1;
+      end
+    end
+
   // ==========================================================================
   // Transfer trace (+trace)
   // ==========================================================================
@@ -1022,6 +1048,7 @@
     settle("miss_full");
 
     fill_against_read();
+    fetch_across_switch();
   endtask
 
   // A full write misses on an uncached page. Its table fetch is held until
@@ -1056,6 +1083,59 @@
     settle("fill against a read");
   endtask
 
+  // A read of a promoting page is accepted a few edges after the last output
+  // beat, so that its miss meets the switch, and table fetches of misses are
+  // answered after 150 cycles. A miss of another page 80 cycles later must
+  // not reuse the register of the first while its fetch is unanswered, and
+  // the other page's read must go to its own frame.
+  task automatic fetch_across_switch();
+    release_t entries[$];
+    bit [33:0] promoted;
+    bit [33:0] other;
+    bit [15:0] tag;
+    bit [15:0] other_tag;
+    bit [33:0] load[$];
+    longint mark;
+    longint started;
+
+    watchdog_cycles = cycle + 30000;
+    for (int i = 0; i < 6; i++) begin
+      load.push_back(host_page(1300 + i));
+      setup_page(load[i], frame_number(1300 + i), 3, 32'(1300 + i));
+    end
+    warm(load);
+    u_memory.miss_fetch_latency = 150;
+    u_memory.latency_min = 4;
+    u_memory.latency_max = 12;
+    for (int offset = 2; offset <= 12; offset++) begin
+      promoted = host_page(1000 + 16 * offset);
+      other = host_page(1008 + 16 * offset);
+      void'(setup_compressed_page(promoted, run_pointer(40 + offset), 102, 32'(1000 + offset)));
+      setup_page(other, frame_number(1008 + offset), 3, 32'(1008 + offset));
+      push_frame(frame_number(1000 + offset));
+
+      mark = scoreboard.migrations_switched;
+      started = cycle;
+      request_migration(promoted, 1'b0);
+      while (!(rx_last_cycle > started))
+        @(posedge clk);
+      start_load(load, 50, 0);
+      offer_at(rx_last_cycle + offset, promoted, 0, 1'b0, tag);
+      wait_cycles(80);
+      other_tag = host_read(other, 5);
+      stop_load();
+      wait_host(4000, "reads of two pages with a fetch across a switch");
+      if (host_request_address[other_tag] != line_address(frame_number(1008 + offset), 5))
+        scoreboard.fail($sformatf("a read of page %h, missing %0d edges after a switch, went to %h, not its frame %h",
+                                  other, 80 + offset, host_request_address[other_tag],
+                                  line_address(frame_number(1008 + offset), 5)));
+      settle("fetch across a switch");
+      drain_release(entries);
+    end
+    u_memory.miss_fetch_latency = 0;
+    u_memory.latency_max = 24;
+  endtask
+
   // ==========================================================================
   // migrate_quiet: one demotion and one promotion with no other traffic
   // ==========================================================================
@@ -1754,6 +1834,7 @@
     drain_release(entries);
     expect_counts(5, 6, "after the promotion with an early read");
 
+    uncached_write_cancel();
     line_response_against_write();
     failed_promotion_write();
     held_demotion_line(0, 59, 23, 19);
@@ -1771,6 +1852,63 @@
     writes_at_switch_uncached();
   endtask
 
+  // A demotion of a page whose entry is not cached, with the table fetches
+  // of misses answered after 400 cycles. A full write to line 0 after 20
+  // beats have gone to the engine misses, and must still cancel the
+  // demotion and go to the old frame. No frame is pushed, so a demotion that
+  // wrongly switches leaves the write waiting for a promotion.
+  task automatic uncached_write_cancel();
+    release_t entries[$];
+    bit [33:0] page;
+    bit [15:0] write_tag;
+    bit [15:0] read_tag;
+    bit [31:0] counts_before;
+    bit [31:0] counts_after;
+    longint mark;
+    longint streams_before;
+    longint accepted_before;
+
+    watchdog_cycles = cycle + 20000;
+    page = host_page(680);
+    setup_page(page, frame_number(780), 103, 32'd680);
+    push_run(run_pointer(360));
+    read_register(REG_MIGRATION_COUNT, counts_before);
+    u_memory.miss_fetch_latency = 400;
+
+    mark = scoreboard.migrations_switched;
+    streams_before = u_engine.streams;
+    request_migration(page, 1'b1);
+    while (!(u_engine.streams > streams_before && u_engine.stream_input.size() >= 20))
+      @(posedge clk);
+    accepted_before = u_host.accepted;
+    write_tag = host_write(page, 0, 1'b0);
+    while (u_host.accepted == accepted_before)
+      @(posedge clk);
+    wait_status_bit(STATUS_MIGRATING, 1'b0, 4000, "demotion with a write to a sent line that missed");
+    u_memory.miss_fetch_latency = 0;
+
+    if (scoreboard.migrations_switched != mark)
+      scoreboard.fail("a write to a sent line of a demoting page whose entry is not cached did not cancel the demotion");
+    wait_host(4000, "write to a sent line of an uncached demoting page");
+    if (!host_request_address.exists(write_tag) || host_request_address[write_tag] != line_address(frame_number(780), 0))
+      scoreboard.fail($sformatf("the write that should cancel the demotion went to %h, not the old frame %h",
+                                host_request_address.exists(write_tag) ? host_request_address[write_tag] : 46'd0,
+                                line_address(frame_number(780), 0)));
+    read_register(REG_MIGRATION_COUNT, counts_after);
+    if (counts_after[31:16] != counts_before[31:16] + 16'd1 || counts_after[15:0] != counts_before[15:0])
+      scoreboard.fail($sformatf("MIGRATION_COUNT goes from %h to %h over a cancelled demotion", counts_before,
+                                counts_after));
+    drain_release(entries);
+    if (!has_release(entries, run_pointer(360), 16))
+      scoreboard.fail("the demotion cancelled by a write that missed did not return its run whole");
+
+    read_tag = host_read(page, 0);
+    wait_host(4000, "read after a cancel by a write that missed");
+    if (host_request_address[read_tag] != line_address(frame_number(780), 0))
+      scoreboard.fail($sformatf("after the cancel a read of line 0 went to %h, not the old frame",
+                                host_request_address[read_tag]));
+  endtask
+
   // Line 0's response of a demotion is held until a full write to line 0 has
   // just been accepted, then released with a delay of 0 to 4 cycles, so it
   // lands while the write is in S1 to S5. The write must end in the page
@@ -3448,11 +3586,107 @@
       scoreboard.fail($sformatf("write cut by reg_rst_n leaves CHUNK_LIMIT at %h", value));
     scoreboard.chunk_limit = int'(value[3:0]);
     expect_register(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS after reg_rst_n");
+
+    // Pushes cut by reg_rst_n 0 to 3 cycles after reg_req rose
+    for (int phase = 0; phase < 4; phase++) begin
+      push_across_register_reset(phase, 1'b1);
+      push_across_register_reset(phase, 1'b0);
+    end
     stop_load();
     settle("reset_reg");
     test_mode_register_reset();
   endtask
 
+  // reg_rst_n falls the given number of reg_clk cycles after reg_req rose
+  // for a push and stays low for 4 cycles. A requester held out of that
+  // reset keeps reg_req high until reg_ack, and its push must be made once
+  // and acknowledged. A requester reset with the port drops reg_req, and its
+  // push is made at most once and never acknowledged. Held accesses push
+  // frames and dropped ones push runs, so that neither list fills.
+  task automatic push_across_register_reset(int phase, bit hold);
+    bit [31:0] counts_before;
+    bit [31:0] counts_after;
+    bit [37:0] location;
+    bit [15:0] address;
+    int pushes;
+    int acknowledged_in_reset;
+    int acknowledged_after;
+    bit previous_ack;
+    bit pin_released;
+
+    if (hold) begin
+      location = {4'd0, frame_number(600 + phase)};
+      address = REG_FRAME_PUSH_HI;
+      write_register(REG_FRAME_PUSH_LO, location[31:0]);
+    end
+    else begin
+      location = run_pointer(60 + phase);
+      address = REG_RUN_PUSH_HI;
+      write_register(REG_RUN_PUSH_LO, location[31:0]);
+    end
+    read_register(REG_LIST_COUNT, counts_before);
+
+    @(posedge reg_clk);
+    #1;
+    u_register.keep_request_in_reset = hold;
+    u_register.reg_addr = address;
+    u_register.reg_write = 1'b1;
+    u_register.reg_wdata = hold ? {30'd0, location[33:32]} : {26'd0, location[37:32]};
+    u_register.reg_req = 1'b1;
+    acknowledged_in_reset = 0;
+    acknowledged_after = 0;
+    pin_released = 1'b0;
+    fork
+      begin
+        repeat (phase) @(posedge reg_clk);
+        #3;
+        reg_rst_n = 1'b0;
+        repeat (4) @(posedge reg_clk);
+        #3;
+        reg_rst_n = 1'b1;
+        pin_released = 1'b1;
+      end
+      begin
+        previous_ack = 1'b0;
+        for (int edges = 0; edges < 40; edges++) begin
+          @(posedge reg_clk);
+          if (reg_ack === 1'b1 && !previous_ack) begin
+            if (pin_released)
+              acknowledged_after++;
+            else
+              acknowledged_in_reset++;
+            if (hold) begin
+              #1;
+              u_register.reg_req = 1'b0;
+            end
+          end
+          previous_ack = reg_ack === 1'b1;
+        end
+      end
+    join
+    u_register.reg_req = 1'b0;
+    u_register.keep_request_in_reset = 1'b0;
+    repeat (4) @(posedge reg_clk);
+
+    read_register(REG_LIST_COUNT, counts_after);
+    if (hold) begin
+      pushes = int'(counts_after[3:0]) - int'(counts_before[3:0]);
+      scoreboard.frame_pushed(location[33:0]);
+    end
+    else begin
+      pushes = int'(counts_after[11:8]) - int'(counts_before[11:8]);
+      scoreboard.run_pushed(location);
+    end
+    $display("reset_reg: reg_rst_n %0d cycles after reg_req, request %s: %0d pushes, acknowledged %0d times in the reset and %0d after",
+             phase, hold ? "held" : "dropped", pushes, acknowledged_in_reset, acknowledged_after);
+    if (hold && (pushes != 1 || acknowledged_in_reset + acknowledged_after != 1))
+      scoreboard.fail($sformatf("a push held through reg_rst_n %0d cycles after reg_req rose is made %0d times and acknowledged %0d times",
+                                phase, pushes, acknowledged_in_reset + acknowledged_after));
+    if (!hold && (pushes > 1 || acknowledged_after != 0))
+      scoreboard.fail($sformatf("a push dropped at reg_rst_n %0d cycles after reg_req rose is made %0d times and acknowledged %0d times after the reset",
+                                phase, pushes, acknowledged_after));
+  endtask
+
   // In test mode the port follows reg_rst_n directly, so a request raised
   // while the pin is low is never taken.
   task automatic test_mode_register_reset();
diff -ruN a/tb/trm_tb_memory.sv b/tb/trm_tb_memory.sv
--- a/tb/trm_tb_memory.sv	2026-12-23 03:35:36.381578162 +0000
+++ b/tb/trm_tb_memory.sv	2026-12-23 03:35:36.384923726 +0000
@@ -34,6 +34,7 @@
   int unsigned latency_min;
   int unsigned latency_max;
   int unsigned table_latency;
+  int unsigned miss_fetch_latency;
   int unsigned request_ready_percent;
   int unsigned write_ready_percent;
   bit          readies_tied;
@@ -136,6 +137,7 @@
     latency_min = 4;
     latency_max = 24;
     table_latency = 0;
+    miss_fetch_latency = 0;
     request_ready_percent = 100;
     write_ready_percent = 100;
     readies_tied = 1'b0;
@@ -264,6 +266,8 @@
         end
         if (request.tag[16] && request.tag[14:12] == 3'd0)
           ready_cycle += longint'(table_latency);
+        if (request.tag[16] && request.tag[14:12] == 3'd0 && !request.tag[11])
+          ready_cycle += longint'(miss_fetch_latency);
         if (line_ready.exists(line))
           if (line_ready[line] > ready_cycle)
             ready_cycle = line_ready[line];
diff -ruN a/tb/trm_tb_register_port.sv b/tb/trm_tb_register_port.sv
--- a/tb/trm_tb_register_port.sv	2026-12-23 03:35:36.381690163 +0000
+++ b/tb/trm_tb_register_port.sv	2026-12-23 03:35:36.384976034 +0000
@@ -22,6 +22,7 @@
   localparam int ACK_TIMEOUT = 400;
 
   bit     busy;
+  bit     keep_request_in_reset;
   longint accesses;
   longint reset_edges;
 
@@ -34,6 +35,7 @@
 
   initial begin
     busy = 1'b0;
+    keep_request_in_reset = 1'b0;
     accesses = 0;
     reset_edges = 0;
     previous_req = 1'b0;
@@ -47,9 +49,11 @@
     reg_wdata = '0;
   end
 
-  // The requester shares the reset of the port, so it drops its request.
+  // The requester shares the reset of the port, so it drops its request,
+  // unless a test keeps it out of that reset.
   always @(negedge reg_rst_n) begin
-    reg_req = 1'b0;
+    if (!keep_request_in_reset)
+      reg_req = 1'b0;
   end
 
   // --------------------------------------------------------------------------
