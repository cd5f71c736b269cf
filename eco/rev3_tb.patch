diff -ruN a/tb/trm_tb.sv b/tb/trm_tb.sv
--- a/tb/trm_tb.sv	2026-12-23 09:08:02.582115002 +0000
+++ b/tb/trm_tb.sv	2026-12-23 09:09:59.007775491 +0000
@@ -412,6 +412,42 @@
     end
   end
 
+  // Last address and edge on mem_req of each host tag
+  bit [45:0] host_request_address [bit [15:0]];
+  longint    host_request_cycle [bit [15:0]];
+
+  always @(posedge clk)
+    if (armed && mem_req_valid === 1'b1 && mem_req_ready && !mem_req_tag[16]) begin
+      host_request_address[mem_req_tag[15:0]] = mem_req_addr;
+      host_request_cycle[mem_req_tag[15:0]] = cycle;
+    end
+
+  // Last read data of each host tag
+  line_t host_response_data [bit [15:0]];
+
+  always @(posedge clk)
+    if (armed && host_rsp_valid === 1'b1 && host_rsp_ready)
+      host_response_data[host_rsp_tag] = host_rsp_data;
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
@@ -1022,6 +1058,7 @@
     settle("miss_full");
 
     fill_against_read();
+    fetch_across_switch();
   endtask
 
   // A full write misses on an uncached page. Its table fetch is held until
@@ -1056,6 +1093,79 @@
     settle("fill against a read");
   endtask
 
+  // Promotions with their last engine beat held, under hit traffic to six
+  // other pages. Table fetches of misses are answered after 150 cycles. A
+  // read of the promoting page is offered 3 edges after the last beat is
+  // let go, so that it misses shortly before the switch, and ready on
+  // mem_req is held low from 8 edges after that beat for 0 to 12 cycles, so
+  // that the fetch of the miss reaches memory at various edges around the
+  // fill that the switch allows. A miss of another page 80 cycles later must
+  // not reuse the register of the first while its fetch is unanswered, and
+  // must go to its own frame.
+  task automatic fetch_across_switch();
+    release_t entries[$];
+    bit [33:0] load[$];
+    bit [33:0] promoted;
+    bit [33:0] other;
+    bit [15:0] tag;
+    bit [15:0] other_tag;
+    longint streams_before;
+
+    watchdog_cycles = cycle + 40000;
+    for (int i = 0; i < 6; i++) begin
+      load.push_back(host_page(1300 + i));
+      setup_page(load[i], frame_number(1300 + i), 3, 32'(1300 + i));
+    end
+    warm(load);
+    u_memory.miss_fetch_latency = 150;
+    u_memory.latency_min = 4;
+    u_memory.latency_max = 12;
+    for (int stall = 0; stall <= 12; stall++) begin
+      promoted = host_page(1000 + 16 * stall);
+      other = host_page(1008 + 16 * stall);
+      void'(setup_compressed_page(promoted, run_pointer(40 + stall), 102, 32'(1000 + stall)));
+      setup_page(other, frame_number(1500 + stall), 3, 32'(1500 + stall));
+      push_frame(frame_number(1000 + stall));
+
+      streams_before = u_engine.streams;
+      u_engine.hold_last = 1'b1;
+      request_migration(promoted, 1'b0);
+      while (!(u_engine.streams > streams_before && u_engine.input_done && u_engine.pending.size() == 1
+               && !cmp_rx_valid))
+        @(posedge clk);
+      start_load(load, 50, 0);
+      wait_cycles(20);
+
+      @(negedge clk);
+      u_engine.hold_last = 1'b0;
+      fork
+        begin
+          wait_cycles(8);
+          u_memory.request_ready_percent = 0;
+          wait_cycles(stall);
+          u_memory.request_ready_percent = 100;
+        end
+      join_none
+      wait_cycles(3);
+      tag = host_read(promoted, 0);
+      u_host.accept_cycle.delete(tag);
+      while (!u_host.accept_cycle.exists(tag))
+        @(posedge clk);
+      wait_cycles(80);
+      other_tag = host_read(other, 5);
+      stop_load();
+      wait_host(4000, "reads of two pages with a fetch across a switch");
+      if (host_request_address[other_tag] != line_address(frame_number(1500 + stall), 5))
+        scoreboard.fail($sformatf("a read of page %h, missing 80 cycles after a switch, went to %h, not its frame %h",
+                                  other, host_request_address[other_tag],
+                                  line_address(frame_number(1500 + stall), 5)));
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
@@ -1243,13 +1353,84 @@
 
     $display("migrate_loaded: demotion %0d cycles, promotion %0d cycles, %0d host requests",
              demote_cycles, promote_cycles, u_host.accepted);
-    $display("FIGURE migration_loaded_cycles %0d", demote_cycles > promote_cycles ? demote_cycles : promote_cycles);
 
     switch_sweep(1'b0, 0);
     switch_sweep(1'b1, 20);
     refill_during_demotion();
     close_buffer_accesses();
     migrating_page_spacing();
+
+    timed_loaded_migrations(4, demote_cycles, promote_cycles);
+    $display("FIGURE migration_loaded_cycles %0d", demote_cycles > promote_cycles ? demote_cycles : promote_cycles);
+  endtask
+
+  // ==========================================================================
+  // Timed migrations under the full host load
+  // ==========================================================================
+  // One read is offered in every cycle, to a random line of one of twelve
+  // cached pages other than the migrating one. Reads are the worst mix,
+  // because their responses share the memory response channel with the
+  // line reads of a demotion. The memory and engine models keep their
+  // migrate_quiet settings.
+  task automatic loaded_migration(bit [33:0] page, bit demote, output longint cycles);
+    longint offered_before;
+    longint requested;
+    longint window;
+    offered_before = u_host.accepted + u_host.stalled;
+    requested = cycle;
+    timed_migration(page, demote, 20000, cycles);
+    window = cycle - requested;
+    if ((u_host.accepted + u_host.stalled - offered_before) * 10 < window * 9)
+      scoreboard.fail($sformatf("the host load during a timed %s is not full", demote ? "demotion" : "promotion"));
+  endtask
+
+  task automatic timed_loaded_migrations(int rounds, output longint worst_demotion, output longint worst_promotion);
+    bit [33:0] pages[$];
+    bit [33:0] page;
+    release_t entries[$];
+    longint cycles;
+    bit [31:0] counts_before;
+
+    watchdog_cycles = cycle + 20000;
+    read_register(REG_MIGRATION_COUNT, counts_before);
+    page = host_page(600);
+    setup_page(page, frame_number(700), 105, 32'd600);
+    for (int i = 0; i < 12; i++) begin
+      pages.push_back(host_page(611 + i));
+      setup_page(pages[i], frame_number(720 + i), 3, 32'(i + 7000));
+    end
+    warm(pages);
+    warm('{page});
+
+    u_host.gap_percent = 0;
+    load_depth = 3;
+    start_load(pages, 0, 0);
+    worst_demotion = 0;
+    worst_promotion = 0;
+    for (int r = 0; r < rounds; r++) begin
+      push_run(run_pointer(300 + r));
+      loaded_migration(page, 1'b1, cycles);
+      if (cycles > worst_demotion)
+        worst_demotion = cycles;
+      drain_release(entries);
+      if (entries.size() != 2 || entries[0].count * entries[1].count != 0
+          || entries[0].count + entries[1].count != 10)
+        scoreboard.fail("a demotion under load releases other entries than the old frame and ten chunks");
+
+      push_frame(frame_number(701 + r));
+      loaded_migration(page, 1'b0, cycles);
+      if (cycles > worst_promotion)
+        worst_promotion = cycles;
+      drain_release(entries);
+      if (entries.size() != 1 || entries[0].count != 6)
+        scoreboard.fail("a promotion under load releases other entries than its six chunks");
+    end
+    stop_load();
+    settle("timed migrations under load");
+    expect_register(REG_MIGRATION_COUNT, 32'hFFFF_FFFF, counts_before + 32'(2 * rounds),
+                    "after the timed migrations under load");
+    $display("migrate_loaded: under the full host load, worst of %0d demotions %0d cycles, of %0d promotions %0d cycles",
+             rounds, worst_demotion, rounds, worst_promotion);
   endtask
 
   // ==========================================================================
@@ -1754,6 +1935,7 @@
     drain_release(entries);
     expect_counts(5, 6, "after the promotion with an early read");
 
+    uncached_write_cancel();
     line_response_against_write();
     failed_promotion_write();
     held_demotion_line(0, 59, 23, 19);
@@ -1769,6 +1951,64 @@
     held_send_meets_cancel();
     held_read_then_send();
     writes_at_switch_uncached();
+    write_behind_miss_cancel();
+  endtask
+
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
   endtask
 
   // Line 0's response of a demotion is held until a full write to line 0 has
@@ -2799,125 +3039,196 @@
     drain_release(entries);
   endtask
 
-  // Model test T5 (TRM Protocol Models, section 5): two partial writes to
-  // one line in S2 to S4 at the edge of a demotion's switch. The credit never
-  // accepts two requests to the migrating page two edges apart, so one of
-  // them must come from replay. The page is not cached, so the first write,
-  // accepted two edges after the last engine beat, misses and waits for its
-  // fill. With a read latency of 4 cycles the fill lands before the run
-  // write ends, and the entry update takes S1 in the cycle in which the last
-  // run line transfers. Where that cycle is at phase 0, the replay of the
-  // first write enters S1 one cycle before it and reaches S4 at the switch,
-  // and a second write accepted at the next edge, 5 edges before the table
-  // write transfers, is in S2. Both go to replay, find the page compressed
-  // and must complete through its promotion. The phase of the update varies
-  // with the order of the line responses, and the engine output is delayed
-  // by 0 to 3 more cycles in turn, so demotions are repeated, up to twelve,
-  // until one has its update at phase 0. The others run without writes.
-  bit     switch_watching;
-  int     switch_rx_beats;
-  longint switch_run_line [int];
-
-  always @(posedge clk)
-    if (switch_watching) begin
-      if (cmp_rx_valid && cmp_rx_ready === 1'b1)
-        switch_rx_beats++;
-      if (mem_req_valid === 1'b1 && mem_req_ready && mem_req_tag[16] && mem_req_tag[14:12] == 3'd2)
-        switch_run_line[int'(mem_req_tag[5:0])] = cycle;
-    end
-
+  // Model test T5 (TRM Protocol Models, section 5), on a page whose entry is
+  // not cached. The first partial write, accepted two edges after the last
+  // engine beat, is to a line already sent. It misses, and must cancel the
+  // demotion at S4 all the same, before the entry update, and go to the old
+  // frame after its fill. A second partial write to the same line, offered
+  // at the next edge, follows it into the pipeline while the cancel is
+  // made and must also go to the old frame. The page stays uncompressed,
+  // the run is released whole and no promotion is started. A frame is
+  // pushed so that a demotion that wrongly switches can still complete
+  // through its promotion.
   task automatic writes_at_switch_uncached();
     release_t entries[$];
     bit [33:0] page;
+    bit [33:0] frame;
     bit [15:0] first_tag;
     bit [15:0] second_tag;
+    bit [15:0] read_tag;
     bit [31:0] counts_before;
     bit [31:0] counts_after;
     longint mark;
     longint started;
     longint fetches_before;
     longint last_beat;
-    longint update_cycle;
-    longint table_write;
     int unsigned latency_min;
     int unsigned latency_max;
-    int unsigned output_latency;
-    int run_lines;
-    int tried;
 
     watchdog_cycles = cycle + 20000;
     latency_min = u_memory.latency_min;
     latency_max = u_memory.latency_max;
-    tried = 0;
-    output_latency = u_engine.output_latency;
     u_memory.latency_min = 4;
     u_memory.latency_max = 4;
-    for (int attempt = 0; attempt < 12 && tried == 0; attempt++) begin
-      page = host_page(640 + attempt);
-      setup_page(page, frame_number(740 + attempt), 103, 32'(640 + attempt));
-      push_run(run_pointer(340 + attempt));
-      push_frame(frame_number(760 + attempt));
-      read_register(REG_MIGRATION_COUNT, counts_before);
-      u_engine.output_latency = output_latency + attempt % 4;
-      mark = scoreboard.migrations_switched;
-      started = cycle;
-      switch_rx_beats = 0;
-      switch_run_line.delete();
-      switch_watching = 1'b1;
-      request_migration(page, 1'b1);
-      while (!(rx_last_cycle > started))
-        @(posedge clk);
-      last_beat = rx_last_cycle;
-      fetches_before = u_memory.requests_by_kind[0];
-      offer_at(last_beat + 2, page, 9, 1'b1, first_tag);
-      run_lines = (switch_rx_beats + 1) / 2;
-      while (!switch_run_line.exists(run_lines - 3) && scoreboard.migrations_switched == mark
-             && cycle < last_beat + 200)
-        @(posedge clk);
-      update_cycle = switch_run_line.exists(run_lines - 3) ? switch_run_line[run_lines - 3] + 2 : 0;
-      if (update_cycle == 0 || buffer_phase(update_cycle) != 0) begin
-        settle("demotion of an uncached page with its update at another phase");
-        switch_watching = 1'b0;
-        drain_release(entries);
-        continue;
-      end
-      tried++;
-      offer_at(update_cycle + 1, page, 9, 1'b1, second_tag);
-      wait_switch(mark, 4000, "demotion with two partial writes at its switch");
-      table_write = table_offer_cycle;
-      switch_watching = 1'b0;
-      settle("two partial writes in S2 and S4 at a demotion switch");
-
-      if (u_host.accept_cycle[first_tag] != last_beat + 2 || u_host.accept_cycle[second_tag] != update_cycle + 1)
-        scoreboard.fail($sformatf("writes at the switch of an uncached page: accepted at %0d and %0d, planned %0d and %0d",
-                                  u_host.accept_cycle[first_tag], u_host.accept_cycle[second_tag], last_beat + 2,
-                                  update_cycle + 1));
-      else if (table_write != u_host.accept_cycle[second_tag] + 5)
-        scoreboard.fail($sformatf("writes at the switch of an uncached page: the table write transferred %0d edges after the second write, not 5",
-                                  table_write - u_host.accept_cycle[second_tag]));
-      // One fetch for the first write's miss and one for the engine's promotion
-      if (u_memory.requests_by_kind[0] - fetches_before != 2)
-        scoreboard.fail($sformatf("writes at the switch of an uncached page: %0d table fetches, not 2",
-                                  u_memory.requests_by_kind[0] - fetches_before));
-      if (scoreboard.migrations_switched != mark + 2 || scoreboard.migration_page != page || scoreboard.migration_demote)
-        scoreboard.fail("the partial writes at the switch of an uncached page did not complete through its promotion");
-      read_register(REG_MIGRATION_COUNT, counts_after);
-      if (counts_after[15:0] != counts_before[15:0] + 16'd2 || counts_after[31:16] != counts_before[31:16])
-        scoreboard.fail($sformatf("MIGRATION_COUNT moved from %h to %h over a demotion with writes at its switch and the promotion",
-                                  counts_before, counts_after));
-      $display("merge_cancel: partial writes to an uncached page in demotion %0d, accepted %0d and %0d edges after the last engine beat, table write %0d edges after the second, %0d switches",
-               attempt + 1, u_host.accept_cycle[first_tag] - last_beat, u_host.accept_cycle[second_tag] - last_beat,
-               table_write - u_host.accept_cycle[second_tag], scoreboard.migrations_switched - mark);
-      drain_release(entries);
-      void'(host_read(page, 9));
-      void'(host_read(page, 10));
-      wait_host(4000, "reads after two partial writes at the switch of an uncached page");
-    end
+    page = host_page(640);
+    frame = frame_number(740);
+    setup_page(page, frame, 103, 32'd640);
+    push_run(run_pointer(340));
+    push_frame(frame_number(760));
+    read_register(REG_MIGRATION_COUNT, counts_before);
+
+    mark = scoreboard.migrations_switched;
+    started = cycle;
+    request_migration(page, 1'b1);
+    while (!(rx_last_cycle > started))
+      @(posedge clk);
+    last_beat = rx_last_cycle;
+    fetches_before = u_memory.requests_by_kind[0];
+    offer_at(last_beat + 2, page, 9, 1'b1, first_tag);
+    second_tag = host_write(page, 9, 1'b1);
+    wait_status_bit(STATUS_MIGRATING, 1'b0, 4000, "demotion of an uncached page with partial writes after its last beat");
+    wait_host(4000, "partial writes after the last beat of an uncached demoting page");
+    settle("two partial writes to a sent line of an uncached demoting page");
+
+    if (u_host.accept_cycle[first_tag] != last_beat + 2)
+      scoreboard.fail($sformatf("writes after the last beat of an uncached page: the first was accepted at %0d, planned %0d",
+                                u_host.accept_cycle[first_tag], last_beat + 2));
+    if (scoreboard.migrations_switched != mark)
+      scoreboard.fail($sformatf("partial writes to a sent line of an uncached demoting page did not cancel the demotion: %0d switches",
+                                scoreboard.migrations_switched - mark));
+    // One fetch for the first write's miss, and none for a promotion
+    if (u_memory.requests_by_kind[0] - fetches_before != 1)
+      scoreboard.fail($sformatf("writes after the last beat of an uncached page: %0d table fetches, not 1",
+                                u_memory.requests_by_kind[0] - fetches_before));
+    if (host_request_address[first_tag] != line_address(frame, 9)
+        || host_request_address[second_tag] != line_address(frame, 9))
+      scoreboard.fail($sformatf("partial writes that cancel a demotion went to %h and %h, not the old frame %h",
+                                host_request_address[first_tag], host_request_address[second_tag],
+                                line_address(frame, 9)));
+    read_register(REG_MIGRATION_COUNT, counts_after);
+    if (counts_after[15:0] != counts_before[15:0] || counts_after[31:16] != counts_before[31:16] + 16'd1)
+      scoreboard.fail($sformatf("MIGRATION_COUNT moved from %h to %h over a demotion cancelled by a write that missed",
+                                counts_before, counts_after));
+    drain_release(entries);
+    if (!has_release(entries, run_pointer(340), 16))
+      scoreboard.fail("the demotion cancelled by partial writes that missed did not return its run whole");
+    $display("merge_cancel: partial writes to an uncached page in demotion accepted %0d and %0d edges after the last engine beat, %0d switches",
+             u_host.accept_cycle[first_tag] - last_beat, u_host.accept_cycle[second_tag] - last_beat,
+             scoreboard.migrations_switched - mark);
+
+    read_tag = host_read(page, 9);
+    void'(host_read(page, 10));
+    wait_host(4000, "reads after two partial writes to an uncached page in demotion");
+    if (host_request_address[read_tag] != line_address(frame, 9))
+      scoreboard.fail($sformatf("after the cancel a read of line 9 went to %h, not the old frame",
+                                host_request_address[read_tag]));
     u_memory.latency_min = latency_min;
     u_memory.latency_max = latency_max;
-    u_engine.output_latency = output_latency;
-    if (tried == 0)
-      scoreboard.fail("no demotion of an uncached page had its entry update at phase 0");
+  endtask
+
+  // A demotion of a page whose entry is not cached, with the table fetches
+  // of misses answered after 400 cycles. A read of line 30 misses, and a
+  // full write to line 0, which the stream has sent, is accepted while the
+  // read waits for its fetch. The write must cancel the demotion although
+  // it waits behind the read, and the read and then the write must go to
+  // the old frame once the fetch has returned. A frame is pushed, so a
+  // demotion that wrongly switches ends in a promotion on demand.
+  task automatic write_behind_miss_cancel();
+    release_t entries[$];
+    bit [33:0] page;
+    bit [33:0] frame;
+    bit [15:0] read_tag;
+    bit [15:0] write_tag;
+    bit [15:0] check_tag;
+    line_t written;
+    bit [31:0] counts_before;
+    bit [31:0] counts_after;
+    longint mark;
+    longint started;
+    longint table_writes_before;
+    longint streams_before;
+    longint accepted_before;
+    longint first_read;
+    int beats_at_write;
+
+    watchdog_cycles = cycle + 20000;
+    page = host_page(690);
+    frame = frame_number(790);
+    setup_page(page, frame, 105, 32'd690);
+    push_run(run_pointer(370));
+    push_frame(frame_number(791));
+    read_register(REG_MIGRATION_COUNT, counts_before);
+    u_memory.miss_fetch_latency = 400;
+
+    // Read of line 30, then a full write to line 0
+    mark = scoreboard.migrations_switched;
+    started = scoreboard.migrations_started;
+    table_writes_before = u_memory.requests_by_kind[3];
+    streams_before = u_engine.streams;
+    request_migration(page, 1'b1);
+    while (!(u_engine.streams > streams_before && u_engine.stream_input.size() >= 20))
+      @(posedge clk);
+    first_read = scoreboard.migration_start_cycle;
+    accepted_before = u_host.accepted;
+    read_tag = host_read(page, 30);
+    host_request_address.delete(read_tag);
+    while (u_host.accepted == accepted_before)
+      @(posedge clk);
+    wait_cycles(3);
+    written = random_line();
+    write_tag = u_host.send(line_address(page, 0), 1'b1, written, '1);
+    host_request_address.delete(write_tag);
+    while (u_host.accepted == accepted_before + 1)
+      @(posedge clk);
+    beats_at_write = u_engine.stream_input.size();
+    // The write must meet a sent line 0 and the read still waiting
+    if (beats_at_write < 2 || host_request_address.exists(read_tag) || scoreboard.migrations_switched != mark)
+      scoreboard.fail($sformatf("write behind a missed read: accepted after %0d beats, read out %0d, switches %0d",
+                                beats_at_write, host_request_address.exists(read_tag),
+                                scoreboard.migrations_switched - mark));
+
+    wait_status_bit(STATUS_MIGRATING, 1'b0, 4000, "demotion with a write to a sent line behind a missed read");
+    wait_host(4000, "read and write of an uncached demoting page");
+    u_memory.miss_fetch_latency = 0;
+    settle("write to a sent line behind a missed read");
+
+    if (scoreboard.migrations_switched != mark || u_memory.requests_by_kind[3] != table_writes_before)
+      scoreboard.fail($sformatf("a write to a sent line behind a missed read did not cancel the demotion: %0d switches, %0d table writes",
+                                scoreboard.migrations_switched - mark,
+                                u_memory.requests_by_kind[3] - table_writes_before));
+    if (!host_request_address.exists(read_tag) || !host_request_address.exists(write_tag)
+        || host_request_address[read_tag] != line_address(frame, 30)
+        || host_request_address[write_tag] != line_address(frame, 0))
+      scoreboard.fail($sformatf("the read and the write behind it went to %h and %h, not lines 30 and 0 of the old frame %h",
+                                host_request_address.exists(read_tag) ? host_request_address[read_tag] : 46'd0,
+                                host_request_address.exists(write_tag) ? host_request_address[write_tag] : 46'd0,
+                                frame));
+    else if (host_request_cycle[write_tag] <= host_request_cycle[read_tag])
+      scoreboard.fail($sformatf("the write behind a missed read reached mem_req at %0d, not after the read at %0d",
+                                host_request_cycle[write_tag], host_request_cycle[read_tag]));
+    if (scoreboard.migrations_started != started + 1)
+      scoreboard.fail($sformatf("a demotion cancelled by a write behind a missed read was followed by %0d migrations",
+                                scoreboard.migrations_started - started - 1));
+    read_register(REG_MIGRATION_COUNT, counts_after);
+    if (counts_after[15:0] != counts_before[15:0] || counts_after[31:16] != counts_before[31:16] + 16'd1)
+      scoreboard.fail($sformatf("MIGRATION_COUNT moved from %h to %h over a demotion cancelled by a write behind a missed read",
+                                counts_before, counts_after));
+    drain_release(entries);
+    if (entries.size() != 1 || !has_release(entries, run_pointer(370), 16))
+      scoreboard.fail("the demotion cancelled by a write behind a missed read did not return its run whole and alone");
+    $display("merge_cancel: write behind a missed read accepted %0d and %0d edges after the first line read, %0d beats sent, read and write on mem_req %0d and %0d edges after it",
+             u_host.accept_cycle[read_tag] - first_read, u_host.accept_cycle[write_tag] - first_read, beats_at_write,
+             host_request_cycle.exists(read_tag) ? host_request_cycle[read_tag] - first_read : -1,
+             host_request_cycle.exists(write_tag) ? host_request_cycle[write_tag] - first_read : -1);
+
+    // Written data in the old frame
+    check_tag = host_read(page, 0);
+    host_request_address.delete(check_tag);
+    host_response_data.delete(check_tag);
+    wait_host(4000, "read after a cancel by a write behind a missed read");
+    if (!host_request_address.exists(check_tag) || host_request_address[check_tag] != line_address(frame, 0)
+        || !host_response_data.exists(check_tag) || host_response_data[check_tag] != written)
+      scoreboard.fail("after the cancel by a write behind a missed read, line 0 does not hold the write in the old frame");
   endtask
 
   // ==========================================================================
@@ -3448,11 +3759,107 @@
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
--- a/tb/trm_tb_memory.sv	2026-12-23 09:08:02.582361415 +0000
+++ b/tb/trm_tb_memory.sv	2026-12-23 09:08:02.588461884 +0000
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
--- a/tb/trm_tb_register_port.sv	2026-12-23 09:08:02.582412440 +0000
+++ b/tb/trm_tb_register_port.sv	2026-12-23 09:08:02.588665816 +0000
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
