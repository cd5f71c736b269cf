// ============================================================================
// trm_tb_compressor.sv  -  compression engine model
// ============================================================================

`timescale 1ns/1ps

// The engine has no reset of its own: only cmp_abort clears it.
module trm_tb_compressor (
  input  logic         clk,
  input  logic         active,

  input  logic         cmp_tx_valid,
  output logic         cmp_tx_ready,
  input  logic [255:0] cmp_tx_data,
  input  logic         cmp_tx_last,
  input  logic         cmp_tx_op,

  output logic         cmp_rx_valid,
  input  logic         cmp_rx_ready,
  output logic [255:0] cmp_rx_data,
  output logic         cmp_rx_last,

  input  logic         cmp_abort
);

  import trm_codec::*;
  import trm_ref_model::*;

  // ==========================================================================
  // Settings, changed by the tests
  // ==========================================================================
  int unsigned input_ready_percent;
  int unsigned output_latency;
  int unsigned output_gap_percent;
  int unsigned extra_output_beats;
  bit          hold_last;

  // ==========================================================================
  // State
  // ==========================================================================
  typedef struct {
    beat_t  data;
    bit     last;
    longint ready_cycle;
  } output_beat_t;

  bit           input_open;
  bit           input_done;
  bit           stream_op;
  beat_queue_t  stream_input;
  beat_queue_t  stream_output;
  beat_queue_t  group;
  output_beat_t pending[$];
  longint       now;

  // Decoder state
  bit           decode_stopped;
  int           decode_groups;
  int           decode_index;
  beat_t        decode_header;
  beat_t        decode_previous;
  bit           decode_need_header;

  longint       aborts;
  longint       streams;
  longint       input_beats;
  longint       output_beats;

  function automatic bit chance(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic void clear_stream();
    input_open = 1'b0;
    input_done = 1'b0;
    stream_input.delete();
    stream_output.delete();
    group.delete();
    pending.delete();
    decode_stopped = 1'b0;
    decode_groups = 0;
    decode_index = 0;
    decode_need_header = 1'b1;
    decode_previous = '0;
    decode_header = '0;
  endfunction

  function automatic void emit(beat_t data);
    output_beat_t beat;
    beat.data = data;
    beat.last = 1'b0;
    beat.ready_cycle = now + longint'(output_latency);
    pending.push_back(beat);
  endfunction

  // Emits zero and repeated beats of the group until a literal is needed.
  function automatic void decode_run();
    while (!decode_need_header && decode_index < GROUP_BEATS) begin
      if (decode_header[decode_index])
        decode_previous = '0;
      else if (!decode_header[16 + decode_index])
        return;
      emit(decode_previous);
      decode_index++;
    end
    if (!decode_need_header && decode_index == GROUP_BEATS) begin
      decode_groups++;
      decode_need_header = 1'b1;
      if (decode_groups == GROUPS_PER_PAGE)
        decode_stopped = 1'b1;
    end
  endfunction

  function automatic void decode_beat(beat_t data);
    if (decode_stopped)
      return;
    if (decode_need_header) begin
      if (!data[255]) begin
        decode_stopped = 1'b1;
        return;
      end
      decode_header = data;
      decode_need_header = 1'b0;
      decode_index = 0;
    end
    else begin
      decode_previous = data;
      emit(data);
      decode_index++;
    end
    decode_run();
  endfunction

  function automatic void take_input(beat_t data, bit last, bit op);
    beat_queue_t part;
    if (!input_open) begin
      input_open = 1'b1;
      stream_op = op;
      streams++;
    end
    else if (op != stream_op)
      scoreboard.fail("cmp_tx_op changes inside a stream");
    stream_input.push_back(data);
    input_beats++;
    if (stream_op == 1'b0) begin
      group.push_back(data);
      if (group.size() == GROUP_BEATS || last) begin
        part = compress_group(group);
        foreach (part[i])
          emit(part[i]);
        group.delete();
      end
      if (stream_input.size() > BEATS_PER_PAGE)
        scoreboard.fail($sformatf("compress stream longer than %0d beats", BEATS_PER_PAGE));
      if (last && stream_input.size() != BEATS_PER_PAGE)
        scoreboard.fail($sformatf("compress stream of %0d beats", stream_input.size()));
    end
    else begin
      decode_beat(data);
      if (stream_input.size() > 15 * BEATS_PER_CHUNK)
        scoreboard.fail("decompress stream longer than 15 chunks");
      if (last && stream_input.size() % BEATS_PER_CHUNK != 0)
        scoreboard.fail($sformatf("decompress stream of %0d beats, not whole chunks", stream_input.size()));
    end
    if (last) begin
      input_open = 1'b0;
      input_done = 1'b1;

      // Overrun of one decompress stream
      if (stream_op == 1'b1) begin
        for (int i = 0; i < int'(extra_output_beats); i++)
          emit('0);
        extra_output_beats = 0;
      end
      if (pending.size() == 0)
        emit('0);
      pending[pending.size() - 1].last = 1'b1;
    end
  endfunction

  initial begin
    input_ready_percent = 100;
    output_latency = 3;
    output_gap_percent = 0;
    extra_output_beats = 0;
    hold_last = 1'b0;
    now = 0;
    aborts = 0;
    streams = 0;
    input_beats = 0;
    output_beats = 0;
    stream_op = 1'b0;
    clear_stream();
    cmp_tx_ready = 1'b0;
    cmp_rx_valid = 1'b0;
    cmp_rx_data = '0;
    cmp_rx_last = 1'b0;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  always @(posedge clk) begin
    output_beat_t beat;
    now++;
    if (!active) begin
      cmp_tx_ready <= 1'b0;
    end
    else if (cmp_abort !== 1'b0) begin
      if (input_open || pending.size() != 0 || cmp_rx_valid)
        aborts++;
      clear_stream();
      cmp_tx_ready <= 1'b0;
      cmp_rx_valid <= 1'b0;
    end
    else begin
      if (cmp_tx_valid === 1'b1 && cmp_tx_ready) begin
        if ($isunknown({cmp_tx_data, cmp_tx_last, cmp_tx_op}))
          scoreboard.fail("compression input beat with unknown bits");
        take_input(cmp_tx_data, cmp_tx_last, cmp_tx_op);
      end

      if (cmp_rx_valid && cmp_rx_ready === 1'b1) begin
        stream_output.push_back(cmp_rx_data);
        output_beats++;
        cmp_rx_valid <= 1'b0;
        if (cmp_rx_last) begin
          scoreboard.engine_stream_done(stream_op, stream_input, stream_output);
          clear_stream();
        end
      end
      // The final beat waits for the end of the input, which marks it last,
      // and for hold_last to fall.
      if ((!cmp_rx_valid || cmp_rx_ready === 1'b1) && (pending.size() > 1 || pending.size() == 1 && input_done && !hold_last)
          && pending[0].ready_cycle <= now && !chance(output_gap_percent)) begin
        beat = pending.pop_front();
        cmp_rx_valid <= 1'b1;
        cmp_rx_data <= beat.data;
        cmp_rx_last <= beat.last;
      end

      // A new stream waits until the last one has left.
      cmp_tx_ready <= !input_done && chance(input_ready_percent);
    end
  end

endmodule
