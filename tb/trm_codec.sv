// ============================================================================
// trm_codec.sv  -  bench page codec and device address map
// ============================================================================

`timescale 1ns/1ps

// The no_inline_task metacomments keep these functions out of line, which
// keeps the simulator's build of the bench small.
package trm_codec;

  typedef bit [255:0] beat_t;
  typedef bit [511:0] line_t;
  typedef bit [63:0]  byte_enable_t;
  typedef beat_t      beat_queue_t[$];
  typedef line_t      page_t[64];

  // --------------------------------------------------------------------------
  // Device address map
  // --------------------------------------------------------------------------
  // The table lives high in device memory. Device memory below 2^37 also
  // reads as zero, so a table fetch made with a cleared TABLE_BASE still
  // yields identity entries.
  localparam bit [45:0] TABLE_BASE      = 46'h2000_0000_0000;
  localparam bit [45:0] TABLE_SIZE      = 46'h0020_0000_0000;
  localparam bit [45:0] LOW_ZERO_LIMIT  = 46'h0020_0000_0000;

  localparam bit [33:0] HOST_PAGE_BASE  = 34'h0_1000_0000;
  localparam bit [33:0] FRAME_BASE      = 34'h0_4000_0000;
  localparam bit [37:0] RUN_BASE        = 38'h08_0000_0000;

  localparam int BEATS_PER_PAGE  = 128;
  localparam int BEATS_PER_CHUNK = 8;
  localparam int GROUP_BEATS     = 16;
  localparam int GROUPS_PER_PAGE = 8;

  // --------------------------------------------------------------------------
  // Remap entry fields
  // --------------------------------------------------------------------------
  function automatic bit [63:0] entry_frame(bit [33:0] frame);
    /*verilator no_inline_task*/
    bit [63:0] entry;
    entry = 64'd0;
    entry[63] = 1'b1;
    entry[33:0] = frame;
    return entry;
  endfunction

  function automatic bit [63:0] entry_compressed(bit [37:0] run, int unsigned chunks);
    /*verilator no_inline_task*/
    bit [63:0] entry;
    entry = 64'd0;
    entry[63] = 1'b1;
    entry[62] = 1'b1;
    entry[61:58] = chunks[3:0];
    entry[37:0] = run;
    return entry;
  endfunction

  function automatic bit entry_is_compressed(bit [63:0] entry);
    /*verilator no_inline_task*/
    return entry[63] && entry[62];
  endfunction

  function automatic bit [33:0] entry_frame_of(bit [33:0] page, bit [63:0] entry);
    /*verilator no_inline_task*/
    if (!entry[63])
      return page;
    return entry[33:0];
  endfunction

  function automatic bit entry_well_formed(bit [63:0] entry);
    /*verilator no_inline_task*/
    if (!entry[63])
      return entry == 64'd0;
    if (entry[62])
      return entry[57:38] == 20'd0 && entry[61:58] != 4'd0;
    return entry[61:34] == 28'd0;
  endfunction

  // --------------------------------------------------------------------------
  // Default device contents
  // --------------------------------------------------------------------------
  function automatic bit [63:0] mix64(bit [63:0] value);
    /*verilator no_inline_task*/
    bit [63:0] x;
    x = value ^ 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic bit in_table(bit [45:0] address);
    /*verilator no_inline_task*/
    return address >= TABLE_BASE && address < TABLE_BASE + TABLE_SIZE;
  endfunction

  // Never-written lines read as a hashed pattern, which does not compress.
  function automatic line_t default_line(bit [39:0] line_address);
    /*verilator no_inline_task*/
    line_t value;
    bit [45:0] address;
    address = {line_address, 6'd0};
    value = '0;
    if (address < LOW_ZERO_LIMIT || in_table(address))
      return value;
    for (int word = 0; word < 8; word++)
      value[word*64 +: 64] = mix64({line_address, 24'd0} ^ 64'(word)) | 64'h1;
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Page contents for tests
  // --------------------------------------------------------------------------
  // Kinds: 0 zeros, 1 sparse, 2 repeated beats, 3 dense (no compression).
  // Kind 100+k keeps the first k beats of every 16 and zeros the rest, so it
  // compresses to exactly k+1 chunks (k = 16 overruns the page).
  function automatic page_t make_page(int kind, bit [31:0] seed);
    /*verilator no_inline_task*/
    page_t page;
    bit [63:0] word;
    int beat;
    for (int line = 0; line < 64; line++) begin
      page[line] = '0;
      for (int w = 0; w < 8; w++) begin
        word = mix64({seed, 8'(line), 8'(w), 16'h5A5A}) | 64'h1;
        beat = line * 2 + w / 4;
        if (kind >= 100) begin
          if (beat % GROUP_BEATS < kind - 100)
            page[line][w*64 +: 64] = word;
        end
        else begin
          case (kind)
            0: ;
            1: if (line % 4 == 1 && w < 4) page[line][w*64 +: 64] = word;
            2: page[line][w*64 +: 64] = mix64({seed, 8'(line / 4), 8'(w % 4), 16'h1234}) | 64'h1;
            default: page[line][w*64 +: 64] = word;
          endcase
        end
      end
    end
    return page;
  endfunction

  function automatic beat_queue_t page_to_beats(page_t page);
    /*verilator no_inline_task*/
    beat_queue_t beats;
    for (int line = 0; line < 64; line++) begin
      beats.push_back(page[line][255:0]);
      beats.push_back(page[line][511:256]);
    end
    return beats;
  endfunction

  // --------------------------------------------------------------------------
  // Codec
  // --------------------------------------------------------------------------
  // Every 16 input beats give one header beat ([255] set, [15:0] zero beats,
  // [31:16] beats equal to their predecessor in the group) and the other
  // beats as literals. Dense data therefore grows to 136 beats.
  function automatic beat_queue_t compress_group(beat_queue_t group);
    /*verilator no_inline_task*/
    beat_queue_t output_beats;
    beat_t header;
    header = '0;
    header[255] = 1'b1;
    for (int i = 0; i < group.size(); i++) begin
      if (group[i] == '0)
        header[i] = 1'b1;
      else if (i > 0 && group[i] == group[i-1])
        header[16+i] = 1'b1;
    end
    output_beats.push_back(header);
    for (int i = 0; i < group.size(); i++)
      if (!header[i] && !header[16+i])
        output_beats.push_back(group[i]);
    return output_beats;
  endfunction

  function automatic beat_queue_t compress(beat_queue_t beats);
    /*verilator no_inline_task*/
    beat_queue_t output_beats;
    beat_queue_t group;
    beat_queue_t part;
    for (int g = 0; g < beats.size(); g += GROUP_BEATS) begin
      group.delete();
      for (int i = g; i < g + GROUP_BEATS && i < beats.size(); i++)
        group.push_back(beats[i]);
      part = compress_group(group);
      foreach (part[i])
        output_beats.push_back(part[i]);
    end
    return output_beats;
  endfunction

  // Decoding stops after eight groups, at a beat without the header mark, or
  // at the end of the input. A short or damaged stream gives fewer beats.
  function automatic beat_queue_t decompress(beat_queue_t beats);
    /*verilator no_inline_task*/
    beat_queue_t output_beats;
    beat_t header;
    beat_t previous;
    int index;
    index = 0;
    for (int g = 0; g < GROUPS_PER_PAGE; g++) begin
      if (index >= beats.size() || !beats[index][255])
        return output_beats;
      header = beats[index];
      index++;
      previous = '0;
      for (int i = 0; i < GROUP_BEATS; i++) begin
        if (header[i])
          previous = '0;
        else if (!header[16+i]) begin
          if (index >= beats.size())
            return output_beats;
          previous = beats[index];
          index++;
        end
        output_beats.push_back(previous);
      end
    end
    return output_beats;
  endfunction

  // Element by element: not every simulator compares queues with ==.
  function automatic bit beats_equal(beat_queue_t first, beat_queue_t second);
    /*verilator no_inline_task*/
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[i])
      if (first[i] != second[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int unsigned chunks_for(int unsigned beat_count);
    /*verilator no_inline_task*/
    return (beat_count + BEATS_PER_CHUNK - 1) / BEATS_PER_CHUNK;
  endfunction

endpackage
