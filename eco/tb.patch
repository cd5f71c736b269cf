# tb.patch : revision 2 of the testbench, ID and the clear of STATUS bit 6
# Applied to a copy of tb/ next to the patched rtl/ (patch -p1 from the copy's root).
diff -ruN a/tb/trm_tb.sv b/tb/trm_tb.sv
--- a/tb/trm_tb.sv
+++ b/tb/trm_tb.sv
@@ -33,7 +33,7 @@
   localparam bit [15:0] REG_MISS_COUNT      = 16'h48;
   localparam bit [15:0] REG_MIGRATION_COUNT = 16'h4C;
 
-  localparam bit [31:0] ID_VALUE = 32'h5452_4D01;
+  localparam bit [31:0] ID_VALUE = 32'h5452_4D02;
 
   localparam int STATUS_READY      = 0;
   localparam int STATUS_MIGRATING  = 1;
@@ -1882,6 +1882,11 @@
     if (counts_after[15:0] != counts_before[15:0] + 16'd1)
       scoreboard.fail($sformatf("MIGRATION_COUNT completed moved by %0d over a failed and a good promotion",
                                 counts_after[15:0] - counts_before[15:0]));
+
+    // The good retry leaves the fault shown until software clears it.
+    expect_register(REG_STATUS, 32'h0000_0040, 32'h0000_0040, "STATUS bit 6 after a failed promotion and its retry");
+    write_register(REG_STATUS, 32'h0000_0040);
+    expect_register(REG_STATUS, 32'h0000_0040, 32'h0, "STATUS bit 6 after its clear with the engine idle");
   endtask
 
   // Writes to one line at the highest accepted rate, from before the line
@@ -3733,6 +3738,213 @@
     expect_register(REG_STATUS, 32'h0000_0018, 32'h0, "lists not empty");
 
     automatic_candidates();
+    failed_flag_clear(host_page(150), host_page(140), host_page(141));
+  endtask
+
+  // ==========================================================================
+  // Clear of STATUS bit 6
+  // ==========================================================================
+  longint rx_last_edge;
+  int     flag_frames;
+  int     flag_releases;
+  int     flag_next_frame;
+
+  always @(posedge clk)
+    if (armed && cmp_rx_valid && cmp_rx_ready === 1'b1 && cmp_rx_last)
+      rx_last_edge = cycle;
+
+  // A free frame and a free release entry for the next promotion
+  task automatic flag_room();
+    release_t entries[$];
+    if (flag_releases >= 8) begin
+      drain_release(entries);
+      flag_releases = 0;
+    end
+    if (flag_frames == 0) begin
+      push_frame(frame_number(80 + flag_next_frame));
+      flag_next_frame++;
+      flag_frames++;
+    end
+    flag_frames--;
+    flag_releases++;
+  endtask
+
+  // One failed promotion of the page with a STATUS access, a read or a clear
+  // of bit 6, made while the last beat of the engine output is held. The
+  // beat is released delay edges after reg_req rises, and offset counts the
+  // edges from the first clk edge after the rise to the transfer of the beat.
+  task automatic failed_flag_trial(bit [33:0] page, bit clear, int delay, output longint offset, output bit flag);
+    bit [31:0] data;
+    bit completed;
+    longint streams_before;
+    longint request_edge;
+    int waited;
+
+    offset = 0;
+    flag = 1'b0;
+    flag_room();
+    streams_before = u_engine.streams;
+    u_engine.hold_last = 1'b1;
+    write_register(REG_MIGRATE_HI, {30'd0, page[33:32]});
+    waited = 0;
+    while (!(u_engine.streams > streams_before && u_engine.input_done && u_engine.pending.size() == 1
+             && !cmp_rx_valid)) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 4000) begin
+        scoreboard.fail("STATUS bit 6 trial: the promotion never reached its last output beat");
+        u_engine.hold_last = 1'b0;
+        return;
+      end
+    end
+
+    // The port has been quiet for four reg_clk edges, so the request is taken
+    // at the first edge after it rises.
+    repeat (4) @(posedge reg_clk);
+    #2.0;
+    rx_last_edge = -1;
+    fork
+      u_register.access(clear, REG_STATUS, clear ? 32'h0000_0040 : 32'h0, data, completed);
+      begin
+        wait (reg_req === 1'b1);
+        request_edge = next_edge();
+        repeat (delay) @(posedge clk);
+        @(negedge clk);
+        u_engine.hold_last = 1'b0;
+      end
+    join
+    while (rx_last_edge < 0)
+      @(posedge clk);
+    offset = rx_last_edge - request_edge;
+
+    // The result check follows the last beat within a few edges.
+    wait_cycles(16);
+    if (!completed)
+      scoreboard.fail("STATUS bit 6 trial: the access did not complete");
+    if (clear)
+      read_register(REG_STATUS, data);
+    flag = data[STATUS_FAILED];
+  endtask
+
+  // A read performed at edge E returns bit 6 as it stood before E, and a
+  // clear performed at E applies at E+1. The last offset at which a read
+  // still sees the failure therefore puts the failure at E-1, and a clear
+  // two offsets later meets the failure at E+1, where the failure must win.
+  task automatic failed_flag_sweep(bit [33:0] page);
+    longint offset;
+    longint seen;
+    longint missed;
+    longint shift;
+    bit flag;
+    int delay;
+    int reads;
+    string failure_edge;
+
+    // Reads, one edge apart. The first puts the failure at E, from the port's
+    // eight edges to the taking reg_clk edge, two synchronizer stages, the
+    // register unit's gated edge and the length check of two edges.
+    seen = -100;
+    missed = 100;
+    shift = 0;
+    delay = 8;
+    reads = 0;
+    while (reads < 6 && missed - seen != 1) begin
+      failed_flag_trial(page, 1'b0, delay, offset, flag);
+      reads++;
+      write_register(REG_STATUS, 32'h0000_0040);
+      shift = offset - delay;
+      if (flag && offset > seen)
+        seen = offset;
+      if (!flag && offset < missed)
+        missed = offset;
+      delay += flag ? 1 : -1;
+    end
+    if (missed - seen != 1) begin
+      scoreboard.fail($sformatf("reads of STATUS saw the failed promotion up to offset %0d and missed it from offset %0d",
+                                seen, missed));
+      return;
+    end
+    $display("regs: %0d reads of STATUS see a failed promotion up to %0d edges from the request to the last beat",
+             reads, seen);
+
+    // Clears with the failure at E-1, E, E+1 and E+2. The last one stays set.
+    for (int k = 0; k < 4; k++) begin
+      failed_flag_trial(page, 1'b1, int'(seen + k - shift), offset, flag);
+      if (offset > seen)
+        failure_edge = $sformatf("E+%0d", offset - seen - 1);
+      else
+        failure_edge = $sformatf("E%0d", offset - seen - 1);
+      $display("regs: clear of STATUS bit 6 at edge E, failed promotion at %s: bit 6 reads %0d", failure_edge, flag);
+      if (flag != (offset >= seen + 2))
+        scoreboard.fail($sformatf("clear of STATUS bit 6 at edge E with a failed promotion at %s: bit 6 reads %0d",
+                                  failure_edge, flag));
+      if (flag && k < 3)
+        write_register(REG_STATUS, 32'h0000_0040);
+    end
+  endtask
+
+  // Bit 6 shows a failed promotion until a write with bit 6 at 1 clears it,
+  // whether the engine is idle or running.
+  task automatic failed_flag_clear(bit [33:0] failing, bit [33:0] first, bit [33:0] second);
+    release_t entries[$];
+    bit [31:0] status;
+    bit [31:0] data;
+    bit [31:0] lists;
+    bit completed;
+    longint mark;
+
+    settle("before the clears of STATUS bit 6");
+    drain_release(entries);
+    if (!entry_is_compressed(scoreboard.entry_of(first)) || !entry_is_compressed(scoreboard.entry_of(second)))
+      scoreboard.fail("the pages promoted around the clears of STATUS bit 6 are not compressed");
+    read_register(REG_LIST_COUNT, lists);
+    flag_frames = int'(lists[7:0]);
+    flag_releases = int'(lists[23:16]);
+    flag_next_frame = 0;
+
+    // A good promotion of another page after the failure of this run
+    expect_register(REG_STATUS, 32'h0000_0040, 32'h0000_0040, "STATUS bit 6 after the failed promotion");
+    flag_room();
+    mark = scoreboard.migrations_switched;
+    request_migration(first, 1'b0);
+    wait_switch(mark, 6000, "good promotion after a failed one");
+    settle("good promotion after a failed one");
+    expect_register(REG_STATUS, 32'h0000_0040, 32'h0000_0040, "STATUS bit 6 after a good promotion of another page");
+
+    // A clear while a promotion runs
+    flag_room();
+    mark = scoreboard.migrations_switched;
+    request_migration(second, 1'b0);
+    wait_migration_start(second, 1'b0, 4000, "promotion with a clear of STATUS bit 6");
+    write_register(REG_STATUS, 32'h0000_0040);
+    if (scoreboard.migrations_switched != mark)
+      scoreboard.fail("the promotion switched before the clear of STATUS bit 6 was acknowledged");
+    expect_register(REG_STATUS, 32'h0000_0040, 32'h0, "STATUS bit 6 after a clear during a promotion");
+    wait_switch(mark, 6000, "promotion with a clear of STATUS bit 6");
+    settle("promotion with a clear of STATUS bit 6");
+    expect_register(REG_STATUS, 32'h0000_0040, 32'h0, "STATUS bit 6 after the promotion with a clear");
+    drain_release(entries);
+    flag_releases = 0;
+
+    // Clears around the failure edge. The frames of the failed promotions
+    // stay in the release queue.
+    write_register(REG_MIGRATE_LO, failing[31:0]);
+    failed_flag_sweep(failing);
+
+    // Writes with the engine idle. A write reads 0, and only bit 6 at 1 acts.
+    wait_status_bit(STATUS_MIGRATING, 1'b0, 2000, "engine idle before a clear of STATUS bit 6");
+    wait_cycles(16);
+    read_register(REG_STATUS, status);
+    if (!status[STATUS_FAILED])
+      scoreboard.fail("STATUS bit 6 is not set before the writes with the engine idle");
+    u_register.access(1'b1, REG_STATUS, ~32'h0000_0040, data, completed);
+    if (!completed || data != 32'd0)
+      scoreboard.fail($sformatf("write of every STATUS bit but bit 6: completed %0d, read data %h", completed, data));
+    expect_register(REG_STATUS, '1, status, "STATUS after a write of every bit but bit 6");
+    u_register.access(1'b1, REG_STATUS, 32'h0000_0040, data, completed);
+    if (!completed || data != 32'd0)
+      scoreboard.fail($sformatf("clear of STATUS bit 6: completed %0d, read data %h", completed, data));
+    expect_register(REG_STATUS, '1, status & ~32'h0000_0040, "STATUS after a clear of bit 6 with the engine idle");
   endtask
 
   // ==========================================================================
diff -ruN a/tb/trm_tb_compressor.sv b/tb/trm_tb_compressor.sv
--- a/tb/trm_tb_compressor.sv
+++ b/tb/trm_tb_compressor.sv
@@ -33,6 +33,7 @@
   int unsigned output_latency;
   int unsigned output_gap_percent;
   int unsigned extra_output_beats;
+  bit          hold_last;
 
   // ==========================================================================
   // State
@@ -182,6 +183,7 @@
     output_latency = 3;
     output_gap_percent = 0;
     extra_output_beats = 0;
+    hold_last = 1'b0;
     now = 0;
     aborts = 0;
     streams = 0;
@@ -227,8 +229,9 @@
           clear_stream();
         end
       end
-      // The final beat waits for the end of the input, which marks it last.
-      if ((!cmp_rx_valid || cmp_rx_ready === 1'b1) && (pending.size() > 1 || pending.size() == 1 && input_done)
+      // The final beat waits for the end of the input, which marks it last,
+      // and for hold_last to fall.
+      if ((!cmp_rx_valid || cmp_rx_ready === 1'b1) && (pending.size() > 1 || pending.size() == 1 && input_done && !hold_last)
           && pending[0].ready_cycle <= now && !chance(output_gap_percent)) begin
         beat = pending.pop_front();
         cmp_rx_valid <= 1'b1;
