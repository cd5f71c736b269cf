// ============================================================================
// trm_ref_model.sv  -  reference model and scoreboard of the block
// ============================================================================

`timescale 1ns/1ps

package trm_ref_model;

  import trm_codec::*;

  typedef struct {
    bit           write;
    bit [39:0]    line;
    line_t        data;
    byte_enable_t enables;
    line_t        expected;
    bit           issued;
    bit           responded;
    longint       writes_before;
    longint       accept_cycle;
    longint       issue_cycle;
  } request_t;

  typedef struct {
    bit [37:0] address;
    int unsigned count;
  } release_t;

  // Rising edge number, read by the bench and its models
  longint cycle;

  class reference;

    // ========================================================================
    // Reporting
    // ========================================================================
    int unsigned failures;
    bit          verbose;

    // A run stops after a few failures, since later ones mostly follow.
    function void fail(string what);
      failures++;
      $display("BENCH FAIL %s (cycle %0d)", what, cycle);
      $error("%s", what);
      if (failures >= 10) begin
        $display("BENCH FAIL %0d checks failed, run stopped", failures);
        $finish;
      end
    endfunction

    function string hex_line(bit [39:0] line);
      return $sformatf("page %h line %0d", line[39:6], line[5:0]);
    endfunction

    // ========================================================================
    // Configuration written through the register port
    // ========================================================================
    bit [45:0]   table_base;
    int unsigned chunk_limit;

    // ========================================================================
    // Device memory
    // ========================================================================
    // The memory model's contents, written by it in commit order.
    line_t device [bit [39:0]];

    function line_t device_read(bit [39:0] line_address);
      if (device.exists(line_address))
        return device[line_address];
      return default_line(line_address);
    endfunction

    function line_t merge(line_t old_value, line_t new_value, byte_enable_t enables);
      line_t value;
      value = old_value;
      for (int b = 0; b < 64; b++)
        if (enables[b])
          value[b*8 +: 8] = new_value[b*8 +: 8];
      return value;
    endfunction

    function void device_write(bit [39:0] line_address, line_t data, byte_enable_t enables);
      device[line_address] = merge(device_read(line_address), data, enables);
    endfunction

    function bit [39:0] table_line(bit [33:0] page);
      bit [45:0] address;
      address = table_base + {9'd0, page[33:3], 6'd0};
      return address[45:6];
    endfunction

    function bit [63:0] device_entry(bit [45:0] base, bit [33:0] page);
      bit [45:0] address;
      line_t value;
      address = base + {9'd0, page[33:3], 6'd0};
      value = device_read(address[45:6]);
      return value[page[2:0]*64 +: 64];
    endfunction

    function beat_queue_t device_run(bit [37:0] run, int unsigned chunks);
      beat_queue_t beats;
      line_t value;
      bit [45:0] address;
      for (int j = 0; j < chunks * 4; j++) begin
        address = {run, 8'd0} + 46'(j * 64);
        value = device_read(address[45:6]);
        beats.push_back(value[255:0]);
        beats.push_back(value[511:256]);
      end
      return beats;
    endfunction

    // ========================================================================
    // Test pages
    // ========================================================================
    // Device contents and table entries are loaded directly into memory
    // before the traffic that uses them, and the page is registered.
    function void load_entry(bit [33:0] page, bit [63:0] entry);
      bit [45:0] address;
      line_t value;
      address = TABLE_BASE + {9'd0, page[33:3], 6'd0};
      value = device_read(address[45:6]);
      value[page[2:0]*64 +: 64] = entry;
      device_write(address[45:6], value, '1);
    endfunction

    function void register_table_page(bit [33:0] page);
      bit [45:0] saved;
      saved = table_base;
      table_base = TABLE_BASE;
      register_page(page);
      table_base = saved;
    endfunction

    function void load_page(bit [33:0] page, bit [33:0] frame, int kind, bit [31:0] pattern);
      page_t contents;
      contents = make_page(kind, pattern);
      for (int l = 0; l < 64; l++)
        device_write({frame, 6'(l)}, contents[l], '1);
      load_entry(page, frame == page ? 64'd0 : entry_frame(frame));
      register_table_page(page);
    endfunction

    function int unsigned load_compressed_page(bit [33:0] page, bit [37:0] run, int kind, bit [31:0] pattern);
      beat_queue_t beats;
      int unsigned chunks;
      bit [45:0] address;
      beats = compress(page_to_beats(make_page(kind, pattern)));
      chunks = chunks_for(beats.size());
      while (beats.size() < chunks * BEATS_PER_CHUNK)
        beats.push_back('0);
      for (int j = 0; j < chunks * 4; j++) begin
        address = {run, 8'd0} + 46'(j * 64);
        device_write(address[45:6], {beats[2*j+1], beats[2*j]}, '1);
      end
      load_entry(page, entry_compressed(run, chunks));
      register_table_page(page);
      return chunks;
    endfunction

    // ========================================================================
    // Remap state of every page the bench uses
    // ========================================================================
    bit [63:0] mapping [bit [33:0]];
    bit        page_known [bit [33:0]];

    function bit [63:0] entry_of(bit [33:0] page);
      if (mapping.exists(page))
        return mapping[page];
      return 64'd0;
    endfunction

    // ========================================================================
    // Host view
    // ========================================================================
    // shadow: every accepted write applied in host order.
    // committed: only the writes that reached device memory.
    line_t shadow [bit [39:0]];
    line_t committed [bit [39:0]];

    // The initial contents of a page are taken from device memory when the page
    // is registered, through its entry at that time.
    function void register_page(bit [33:0] page);
      bit [63:0] entry;
      beat_queue_t beats;
      bit [39:0] line;
      line_t value;
      if (page_known.exists(page))
        return;
      page_known[page] = 1'b1;
      entry = device_entry(table_base, page);
      mapping[page] = entry;
      if (entry_is_compressed(entry)) begin
        beats = decompress(device_run(entry[37:0], int'(entry[61:58])));
        if (beats.size() != BEATS_PER_PAGE)
          fail($sformatf("registered page %h has a bad compressed stream", page));
      end
      for (int l = 0; l < 64; l++) begin
        line = {page, 6'(l)};
        if (entry_is_compressed(entry))
          value = beats.size() == BEATS_PER_PAGE ? {beats[2*l+1], beats[2*l]} : '0;
        else
          value = device_read({entry_frame_of(page, entry), 6'(l)});
        shadow[line] = value;
        committed[line] = value;
      end
    endfunction

    function line_t host_value(bit [39:0] line);
      register_page(line[39:6]);
      return shadow[line];
    endfunction

    // ========================================================================
    // Outstanding host requests, by tag
    // ========================================================================

    request_t    outstanding [int unsigned];
    longint      writes_accepted [bit [39:0]];
    longint      writes_issued [bit [39:0]];
    int unsigned unissued_writes [bit [39:0]][$];
    int unsigned issued_writes [bit [39:0]][$];

    longint accepted_requests;
    longint answered_reads;
    longint committed_writes;
    longint last_hit_latency;
    longint hit_latency_low;
    longint hit_latency_high;
    longint hits_timed;

    // Latency bounds of host requests issued to memory since the last call
    function void clear_hit_latency();
      hit_latency_low = 0;
      hit_latency_high = 0;
      hits_timed = 0;
    endfunction

    function bit tag_busy(int unsigned tag);
      return outstanding.exists(tag);
    endfunction

    function void host_accept(int unsigned tag, bit [45:0] address, bit write,
                                        line_t data, byte_enable_t enables);
      request_t request;
      bit [39:0] line;
      line = address[45:6];
      if (outstanding.exists(tag))
        fail($sformatf("bench reused host tag %h", tag));
      request.write = write;
      request.line = line;
      request.data = data;
      request.enables = write ? enables : '0;
      request.issued = 1'b0;
      request.responded = 1'b0;
      request.accept_cycle = cycle;
      request.issue_cycle = 0;
      if (!writes_accepted.exists(line)) begin
        writes_accepted[line] = 0;
        writes_issued[line] = 0;
      end
      request.writes_before = writes_accepted[line];
      if (write) begin
        writes_accepted[line]++;
        shadow[line] = merge(host_value(line), data, enables);
        request.expected = '0;
        unissued_writes[line].push_back(tag);
      end
      else
        request.expected = host_value(line);
      outstanding[tag] = request;
      accepted_requests++;
      if (verbose)
        $display("%0d accept tag %h %s %s", cycle, tag, write ? "write" : "read", hex_line(line));
    endfunction

    function void host_response(int unsigned tag, line_t data);
      request_t request;
      if (!outstanding.exists(tag)) begin
        fail($sformatf("host response with tag %h that no read holds", tag));
        return;
      end
      if (outstanding[tag].write) begin
        fail($sformatf("host response with tag %h that no read holds", tag));
        return;
      end
      request = outstanding[tag];
      if (data != request.expected)
        fail($sformatf("read tag %h of %s returned %h, expected %h", tag, hex_line(request.line),
                       data, request.expected));
      outstanding.delete(tag);
      answered_reads++;
    endfunction

    function string first_outstanding();
      foreach (outstanding[tag])
        return $sformatf("tag %h, a %s of %s accepted at %0d%s", tag, outstanding[tag].write ? "write" : "read",
                         hex_line(outstanding[tag].line), outstanding[tag].accept_cycle,
                         outstanding[tag].issued ? $sformatf(", issued at %0d", outstanding[tag].issue_cycle) : "");
      return "none";
    endfunction

    function int unsigned outstanding_count();
      return outstanding.num();
    endfunction

    // ========================================================================
    // Free lists and release queue
    // ========================================================================
    bit frame_free [bit [33:0]];
    bit run_free [bit [37:0]];


    release_t expected_releases[$];

    function void frame_pushed(bit [33:0] frame);
      frame_free[frame] = 1'b1;
    endfunction

    function void run_pushed(bit [37:0] run);
      run_free[run] = 1'b1;
    endfunction

    function void expect_release(bit [37:0] address, int unsigned count);
      release_t entry;
      entry.address = address;
      entry.count = count;
      expected_releases.push_back(entry);
    endfunction

    function void release_popped(bit [37:0] address, int unsigned count);
      if (verbose)
        $display("%0d release entry %h count %0d", cycle, address, count);
      foreach (expected_releases[i])
        if (expected_releases[i].address == address && expected_releases[i].count == count) begin
          expected_releases.delete(i);
          return;
        end
      // A cancelled or abandoned demotion returns its whole run, a failed
      // promotion its new frame. Neither is announced on the ports.
      if (count == 16 && run_free.exists(address)) begin
        run_free.delete(address);
        return;
      end
      if (count == 0 && frame_free.exists(address[33:0]) && address[37:34] == 4'd0) begin
        frame_free.delete(address[33:0]);
        return;
      end
      fail($sformatf("release entry %h count %0d was not expected", address, count));
    endfunction

    // ========================================================================
    // Migration seen on the memory port
    // ========================================================================
    bit          migration_active;
    bit          migration_demote;
    bit [33:0]   migration_page;
    bit [63:0]   migration_old_entry;
    bit          migration_destination_known;
    bit [37:0]   migration_destination;
    bit          migration_wrote;
    bit          migration_lines_read [int];
    bit          migration_lines_written [int];
    longint      migration_start_cycle;
    longint      migration_switch_cycle;
    longint      migrations_switched;
    longint      migrations_started;

    // Last stream reported by the compression model
    bit          stream_valid;
    bit          stream_op;
    longint      streams_done;
    longint      migration_stream_base;
    beat_queue_t stream_input;
    beat_queue_t stream_output;

    function void engine_stream_done(bit op, beat_queue_t input_beats, beat_queue_t output_beats);
      stream_valid = 1'b1;
      streams_done++;
      stream_op = op;
      stream_input = input_beats;
      stream_output = output_beats;
    endfunction

    // Owner of a device line among the registered pages
    function bit find_owner(bit [39:0] device_line, output bit [33:0] page,
                                      output bit compressed_owner);
      bit [63:0] entry;
      bit [37:0] chunk;
      chunk = device_line[39:2];
      foreach (mapping[p]) begin
        entry = mapping[p];
        if (entry_is_compressed(entry)) begin
          if (chunk >= entry[37:0] && chunk < entry[37:0] + 38'(entry[61:58])) begin
            page = p;
            compressed_owner = 1'b1;
            return 1'b1;
          end
        end
        else if (entry_frame_of(p, entry) == device_line[39:6]) begin
          page = p;
          compressed_owner = 1'b0;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    bit manual_demotions [bit [33:0]];

    function void manual_request(bit [33:0] page, bit demote);
      if (demote)
        manual_demotions[page] = 1'b1;
    endfunction

    // A demotion may end without a switch even after it began writing its run
    // (a host write to a line already sent cancels it); its run then comes
    // back whole through the release queue.
    function void close_migration();
      migration_active = 1'b0;
    endfunction

    function void migration_read(bit [45:0] address);
      bit [33:0] page;
      bit compressed_owner;
      bit [63:0] entry;
      int index;
      if (!find_owner(address[45:6], page, compressed_owner)) begin
        fail($sformatf("migration read of %h, which no page owns", address));
        return;
      end
      entry = entry_of(page);
      index = compressed_owner ? int'(address[45:6] - {entry[37:0], 2'b00}) : int'(address[11:6]);
      if (!migration_active || migration_page != page || migration_demote == compressed_owner
          || migration_lines_read.exists(index)) begin
        close_migration();
        migration_active = 1'b1;
        migration_demote = !compressed_owner;
        migration_page = page;
        migration_old_entry = entry_of(page);
        migration_destination_known = 1'b0;
        migration_wrote = 1'b0;
        migration_lines_read.delete();
        migration_lines_written.delete();
        migration_start_cycle = cycle;
        migration_stream_base = streams_done;
        migrations_started++;
        if (verbose)
          $display("%0d %s of page %h starts, entry %h", cycle, migration_demote ? "demotion" : "promotion",
                   page, migration_old_entry);
        // Automatic demotions take only mapped pages; software may demote any.
        if (migration_demote && !migration_old_entry[63] && !manual_demotions.exists(page))
          fail($sformatf("automatic demotion of page %h, which is not mapped", page));
      end
      migration_lines_read[index] = 1'b1;
    endfunction

    function void migration_write(bit [45:0] address);
      bit [37:0] destination;
      int index;
      if (!migration_active) begin
        fail($sformatf("migration write to %h with no migration running", address));
        return;
      end
      if (migration_demote) begin
        destination = {address[45:12], 4'd0};
        index = int'(address[11:6]);
        if (!migration_destination_known && !run_free.exists(destination))
          fail($sformatf("demotion writes run %h, which is not a free run", destination));
        if (streams_done == migration_stream_base || stream_op != 1'b0
            || stream_output.size() > BEATS_PER_PAGE)
          fail($sformatf("demotion writes its run before a fitting compression result"));
        else if (index >= int'(chunks_for(stream_output.size())) * 4)
          fail($sformatf("demotion writes line %0d of its run past its %0d chunks", index,
                         chunks_for(stream_output.size())));
      end
      else begin
        destination = {4'd0, address[45:12]};
        index = int'(address[11:6]);
        if (!migration_destination_known && !frame_free.exists(destination[33:0]))
          fail($sformatf("promotion writes frame %h, which is not a free frame", destination));
      end
      if (migration_destination_known && destination != migration_destination)
        fail($sformatf("migration writes %h, destination was %h", destination, migration_destination));
      if (migration_lines_written.exists(index))
        fail($sformatf("migration writes line %0d of its destination twice", index));
      migration_lines_written[index] = 1'b1;
      migration_destination_known = 1'b1;
      migration_destination = destination;
      migration_wrote = 1'b1;
    endfunction

    // The switch: the table line write carrying the new entry.
    function void table_write_request(bit [45:0] address, line_t data, byte_enable_t enables);
      bit [33:0] page;
      bit [63:0] entry;
      int unsigned chunks;
      beat_queue_t run_beats;
      int mismatch;
      page = migration_page;
      if (!migration_active) begin
        fail($sformatf("table write to %h with no migration running", address));
        return;
      end
      if (address[45:6] != table_line(page))
        fail($sformatf("table write to %h, the entry of page %h is in line %h", address, page,
                       {table_line(page), 6'd0}));
      if (enables != 64'hFF << (8 * page[2:0]))
        fail($sformatf("table write of page %h has byte enables %h", page, enables));
      entry = data[page[2:0]*64 +: 64];
      if (!entry_well_formed(entry) || !entry[63])
        fail($sformatf("table write of page %h carries a malformed entry %h", page, entry));
      if (migration_demote) begin
        chunks = int'(entry[61:58]);
        if (!entry[62])
          fail($sformatf("demotion of page %h switches to an uncompressed entry %h", page, entry));
        if (chunks > chunk_limit)
          fail($sformatf("demotion of page %h takes %0d chunks over the limit %0d", page, chunks, chunk_limit));
        if (streams_done == migration_stream_base || stream_op != 1'b0
            || chunks != chunks_for(stream_output.size()))
          fail($sformatf("demotion of page %h takes %0d chunks for a %0d-beat result", page, chunks,
                         stream_output.size()));
        if (!run_free.exists(entry[37:0]))
          fail($sformatf("demotion of page %h switches to run %h, which is not a free run", page, entry[37:0]));
        if (migration_destination_known && migration_destination != entry[37:0])
          fail($sformatf("demotion of page %h wrote run %h and switches to %h", page,
                         migration_destination, entry[37:0]));
        run_free.delete(entry[37:0]);
        expect_release({4'd0, entry_frame_of(page, migration_old_entry)}, 0);
        if (chunks < 16)
          expect_release(entry[37:0] + 38'(chunks), 16 - chunks);
      end
      else begin
        if (entry[62])
          fail($sformatf("promotion of page %h switches to a compressed entry %h", page, entry));
        if (!frame_free.exists(entry[33:0]))
          fail($sformatf("promotion of page %h switches to frame %h, which is not a free frame", page, entry[33:0]));
        if (migration_destination_known && migration_destination != {4'd0, entry[33:0]})
          fail($sformatf("promotion of page %h wrote frame %h and switches to %h", page,
                         migration_destination, entry[33:0]));
        if (streams_done == migration_stream_base || stream_op != 1'b1
            || stream_output.size() != BEATS_PER_PAGE)
          fail($sformatf("promotion of page %h switches without a full decompression result", page));
        else begin
          run_beats = device_run(migration_old_entry[37:0], int'(migration_old_entry[61:58]));
          if (!beats_equal(stream_input, run_beats)) begin
            mismatch = 0;
            while (mismatch < stream_input.size() && mismatch < run_beats.size()
                   && stream_input[mismatch] == run_beats[mismatch])
              mismatch++;
            fail($sformatf("promotion of page %h fed the engine %0d beats, its run has %0d, first difference at beat %0d",
                           page, stream_input.size(), run_beats.size(), mismatch));
          end
        end
        if (migration_lines_written.num() != 64)
          fail($sformatf("promotion of page %h switches after %0d of 64 lines", page,
                         migration_lines_written.num()));
        frame_free.delete(entry[33:0]);
        expect_release(migration_old_entry[37:0], int'(migration_old_entry[61:58]));
      end
      mapping[page] = entry;
      migration_active = 1'b0;
      if (verbose)
        $display("%0d switch of page %h to entry %h", cycle, page, entry);
      migration_switch_cycle = cycle;
      migrations_switched++;
    endfunction

    // At the commit of the table write, every earlier request has reached the
    // device, so the new location must hold the page exactly.
    function void table_write_commit(bit [39:0] line_address, line_t data);
      bit [33:0] page;
      bit [39:0] offset;
      bit [63:0] entry;
      beat_queue_t beats;
      bit [39:0] line;
      line_t value;
      int bad;
      offset = line_address - table_base[45:6];
      page = {offset[30:0], 3'd0};
      for (int slot = 0; slot < 8; slot++) begin
        page[2:0] = 3'(slot);
        if (!mapping.exists(page))
          continue;
        if (mapping[page] != data[slot*64 +: 64])
          continue;
        entry = mapping[page];
        bad = 0;
        if (entry_is_compressed(entry)) begin
          beats = decompress(device_run(entry[37:0], int'(entry[61:58])));
          if (beats.size() != BEATS_PER_PAGE) begin
            fail($sformatf("run of page %h decodes to %0d beats", page, beats.size()));
            continue;
          end
        end
        for (int l = 0; l < 64; l++) begin
          line = {page, 6'(l)};
          if (entry_is_compressed(entry))
            value = {beats[2*l+1], beats[2*l]};
          else
            value = device_read({entry[33:0], 6'(l)});
          if (value != committed[line] && bad < 4) begin
            fail($sformatf("after the switch of page %h line %0d holds %h, expected %h", page, l,
                           value, committed[line]));
            bad++;
          end
        end
      end
    endfunction

    // ========================================================================
    // Memory port
    // ========================================================================
    bit     epoch_known;
    bit     epoch;
    bit     epoch_before_reset_known;
    bit     epoch_before_reset;
    int     resets_since_epoch;
    longint block_requests;
    longint table_fetches;

    // Allowed device frame of a host request to a page.
    function void check_host_address(int unsigned tag, bit [45:0] address);
      request_t request;
      bit [33:0] page;
      bit [63:0] entry;
      bit [33:0] frame;
      request = outstanding[tag];
      page = request.line[39:6];
      entry = entry_of(page);
      if (address[11:6] != request.line[5:0]) begin
        fail($sformatf("host tag %h for %s went to line %0d of a frame", tag, hex_line(request.line),
                       address[11:6]));
        return;
      end
      frame = address[45:12];
      if (!entry_is_compressed(entry) && frame == entry_frame_of(page, entry))
        return;
      if (migration_active && !migration_demote && migration_page == page) begin
        if (migration_destination_known && frame == migration_destination[33:0])
          return;
        if (!migration_destination_known && frame_free.exists(frame)) begin
          migration_destination_known = 1'b1;
          migration_destination = {4'd0, frame};
          return;
        end
      end
      fail($sformatf("host tag %h for %s went to frame %h (entry %h)", tag, hex_line(request.line),
                     frame, entry));
    endfunction

    function void memory_request(bit [45:0] address, bit [16:0] tag, bit write);
      int unsigned host_tag;
      bit [39:0] line;
      if (!tag[16]) begin
        host_tag = int'(tag[15:0]);
        if (!outstanding.exists(host_tag)) begin
          fail($sformatf("memory request with host tag %h matches no waiting host request", host_tag));
          return;
        end
        if (outstanding[host_tag].write != write) begin
          fail($sformatf("memory %s with host tag %h of a host %s", write ? "write" : "read", host_tag,
                         write ? "read" : "write"));
          return;
        end
        if (outstanding[host_tag].issued) begin
          fail($sformatf("host tag %h reaches the memory port twice", host_tag));
          return;
        end
        line = outstanding[host_tag].line;
        check_host_address(host_tag, address);
        if (write) begin
          if (!unissued_writes.exists(line))
            fail($sformatf("write tag %h of %s has no place in its line's order", host_tag, hex_line(line)));
          else if (unissued_writes[line].size() == 0 || unissued_writes[line][0] != host_tag)
            fail($sformatf("write tag %h of %s leaves ahead of an earlier write", host_tag, hex_line(line)));
          else
            void'(unissued_writes[line].pop_front());
          issued_writes[line].push_back(host_tag);
          writes_issued[line]++;
        end
        else if (writes_issued[line] < outstanding[host_tag].writes_before)
          fail($sformatf("read tag %h of %s leaves ahead of the earlier write tag %h", host_tag,
                         hex_line(line), unissued_writes[line][0]));
        outstanding[host_tag].issued = 1'b1;
        outstanding[host_tag].issue_cycle = cycle;
        last_hit_latency = cycle - outstanding[host_tag].accept_cycle;
        if (hits_timed == 0 || last_hit_latency < hit_latency_low)
          hit_latency_low = last_hit_latency;
        if (hits_timed == 0 || last_hit_latency > hit_latency_high)
          hit_latency_high = last_hit_latency;
        hits_timed++;
        return;
      end
      block_requests++;
      if (!epoch_known) begin
        epoch_known = 1'b1;
        epoch = tag[15];
        if (epoch_before_reset_known && tag[15] != (epoch_before_reset ^ resets_since_epoch[0]))
          fail($sformatf("block request tag %h: the epoch did not toggle with each core reset", tag));
      end
      else if (tag[15] != epoch)
        fail($sformatf("block request tag %h carries the wrong epoch", tag));
      case (tag[14:12])
        3'd0: begin
          table_fetches++;
          if (write || !in_table_range(address))
            fail($sformatf("table fetch %s %h outside the table", write ? "write" : "read", address));
        end
        3'd1: begin
          if (write)
            fail($sformatf("migration line read tag %h is a write", tag));
          else
            migration_read(address);
        end
        3'd2: begin
          if (!write)
            fail($sformatf("migration write tag %h is a read", tag));
          else
            migration_write(address);
        end
        3'd3: if (!write) fail($sformatf("table write tag %h is a read", tag));
        default: fail($sformatf("block request tag %h has an unknown kind", tag));
      endcase
    endfunction

    function bit in_table_range(bit [45:0] address);
      return address >= table_base && address < table_base + TABLE_SIZE && address[5:0] == 6'd0;
    endfunction

    // A host write whose data never followed its request is lost at a core
    // reset, as if it had never been issued.
    function void memory_write_dropped(int unsigned host_tag);
      bit [39:0] line;
      if (!outstanding.exists(host_tag))
        return;
      line = outstanding[host_tag].line;
      outstanding[host_tag].issued = 1'b0;
      writes_issued[line]--;
      if (issued_writes.exists(line))
        for (int i = 0; i < issued_writes[line].size(); i++)
          if (issued_writes[line][i] == host_tag) begin
            issued_writes[line].delete(i);
            break;
          end
    endfunction

    // A response that has entered the block is lost with it at a core reset.
    // Associative arrays are read only after exists(), in a separate test,
    // because some simulators create the entry on a read.
    function void memory_response(bit [16:0] tag);
      int unsigned host_tag;
      host_tag = int'(tag[15:0]);
      if (!tag[16] && outstanding.exists(host_tag))
        if (!outstanding[host_tag].write)
          outstanding[host_tag].responded = 1'b1;
    endfunction

    // Called by the memory model when a write has both its request and its data.
    function void memory_write_paired(bit [45:0] address, bit [16:0] tag, line_t data,
                                                byte_enable_t enables);
      int unsigned host_tag;
      if (!tag[16]) begin
        host_tag = int'(tag[15:0]);
        if (!outstanding.exists(host_tag)) begin
          fail($sformatf("write data for host tag %h, which has no write", host_tag));
          return;
        end
        if (enables != outstanding[host_tag].enables
            || merge('0, data, enables) != merge('0, outstanding[host_tag].data, enables))
          fail($sformatf("write tag %h of %s reaches memory with other data or byte enables",
                         host_tag, hex_line(outstanding[host_tag].line)));
      end
      else if (tag[14:12] == 3'd3)
        table_write_request(address, data, enables);
      else if (enables != '1)
        fail($sformatf("block write tag %h has byte enables %h", tag, enables));
    endfunction

    // Called by the memory model in its commit order.
    function void memory_commit_write(bit [45:0] address, bit [16:0] tag, line_t data,
                                                byte_enable_t enables);
      int unsigned host_tag;
      bit [39:0] line;
      device_write(address[45:6], data, enables);
      if (!tag[16]) begin
        host_tag = int'(tag[15:0]);
        if (!outstanding.exists(host_tag))
          return;
        line = outstanding[host_tag].line;
        if (!issued_writes.exists(line))
          fail($sformatf("write tag %h of %s commits before it was issued", host_tag, hex_line(line)));
        else if (issued_writes[line].size() == 0 || issued_writes[line][0] != host_tag)
          fail($sformatf("write tag %h of %s commits out of order", host_tag, hex_line(line)));
        else
          void'(issued_writes[line].pop_front());
        committed[line] = merge(committed[line], outstanding[host_tag].data, outstanding[host_tag].enables);
        outstanding.delete(host_tag);
        committed_writes++;
        if (verbose)
          $display("%0d commit tag %h %s", cycle, host_tag, hex_line(line));
      end
      else if (tag[14:12] == 3'd3)
        table_write_commit(address[45:6], data);
    endfunction

    // ========================================================================
    // Core reset
    // ========================================================================
    // Requests that have not reached the memory port are discarded, and so are
    // reads whose response is already inside the block. The host view falls
    // back to the committed data plus the writes still on their way.
    function void core_reset();
      int unsigned tags[$];
      bit [39:0] line;
      bit lines_touched [bit [39:0]];
      foreach (outstanding[tag])
        if (!outstanding[tag].issued || (!outstanding[tag].write && outstanding[tag].responded))
          tags.push_back(tag);
      foreach (tags[i]) begin
        if (outstanding[tags[i]].write)
          lines_touched[outstanding[tags[i]].line] = 1'b1;
        outstanding.delete(tags[i]);
      end
      foreach (lines_touched[l]) begin
        unissued_writes[l].delete();
        writes_accepted[l] = writes_issued[l];
        shadow[l] = committed[l];
        if (issued_writes.exists(l))
          for (int i = 0; i < issued_writes[l].size(); i++)
            shadow[l] = merge(shadow[l], outstanding[issued_writes[l][i]].data,
                              outstanding[issued_writes[l][i]].enables);
      end
      if (migration_active && !migration_demote)
        revert_to_run(migration_page, migration_old_entry);
      close_migration();
      if (epoch_known) begin
        epoch_before_reset_known = 1'b1;
        epoch_before_reset = epoch;
        resets_since_epoch = 0;
      end
      resets_since_epoch++;
      expected_releases.delete();
      frame_free.delete();
      run_free.delete();
      stream_valid = 1'b0;
      table_base = '0;
      chunk_limit = 15;
      epoch_known = 1'b0;
    endfunction

    // A promotion cut by a core reset before its table write transferred
    // leaves the table naming the run, so every write that went to the new
    // frame is lost and the page reads as its run again.
    function void revert_to_run(bit [33:0] page, bit [63:0] entry);
      beat_queue_t beats;
      bit [39:0] line;
      int unsigned tags[$];
      beats = decompress(device_run(entry[37:0], int'(entry[61:58])));
      if (beats.size() != BEATS_PER_PAGE)
        return;
      foreach (outstanding[tag])
        if (outstanding[tag].write && outstanding[tag].line[39:6] == page)
          tags.push_back(tag);
      foreach (tags[i])
        outstanding.delete(tags[i]);
      for (int l = 0; l < 64; l++) begin
        line = {page, 6'(l)};
        shadow[line] = {beats[2*l+1], beats[2*l]};
        committed[line] = shadow[line];
        if (issued_writes.exists(line))
          issued_writes[line].delete();
        if (unissued_writes.exists(line))
          unissued_writes[line].delete();
        if (writes_issued.exists(line))
          writes_accepted[line] = writes_issued[line];
      end
    endfunction

    // ========================================================================
    // Start and end
    // ========================================================================
    function void initialise();
      failures = 0;
      verbose = 1'b0;
      table_base = '0;
      chunk_limit = 15;
      device.delete();
      mapping.delete();
      page_known.delete();
      shadow.delete();
      committed.delete();
      outstanding.delete();
      writes_accepted.delete();
      writes_issued.delete();
      unissued_writes.delete();
      issued_writes.delete();
      frame_free.delete();
      run_free.delete();
      expected_releases.delete();
      manual_demotions.delete();
      migration_active = 1'b0;
      migration_demote = 1'b0;
      migration_page = '0;
      migration_old_entry = '0;
      migration_destination_known = 1'b0;
      migration_destination = '0;
      migration_wrote = 1'b0;
      migration_start_cycle = 0;
      migration_switch_cycle = 0;
      migrations_switched = 0;
      migrations_started = 0;
      stream_valid = 1'b0;
      stream_op = 1'b0;
      epoch_known = 1'b0;
      epoch = 1'b0;
      epoch_before_reset_known = 1'b0;
      epoch_before_reset = 1'b0;
      resets_since_epoch = 0;
      streams_done = 0;
      migration_stream_base = 0;
      block_requests = 0;
      table_fetches = 0;
      accepted_requests = 0;
      answered_reads = 0;
      committed_writes = 0;
      last_hit_latency = 0;
      clear_hit_latency();
    endfunction

    function void final_check();
      if (outstanding.num() != 0)
        foreach (outstanding[tag]) begin
          fail($sformatf("host tag %h (%s of %s) was never completed", tag,
                         outstanding[tag].write ? "write" : "read", hex_line(outstanding[tag].line)));
          break;
        end
      foreach (expected_releases[i]) begin
        fail($sformatf("release entry %h count %0d was never seen", expected_releases[i].address,
                       expected_releases[i].count));
        break;
      end
    endfunction

  endclass

  reference scoreboard;

endpackage
