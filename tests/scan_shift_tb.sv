// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  logic        clk = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  // Functional inputs stay unconnected, since a shift captures no data.
  trm dut (
    .clk       (clk),
    .reg_clk   (clk),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  function automatic int length(int chain);
    return int'(LENGTHS[chain*16 +: 16]);
  endfunction

  bit history [CHAIN_COUNT][CYCLES];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int first_miss [CHAIN_COUNT];

  // Shift at 100 MHz
  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      first_miss[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Sample after cycle edges
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= length(chain) && cycle < length(chain) + EXTRA) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - length(chain)] ^ INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
            end
          end
        end
      end

      // Next pattern bit
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        history[chain][cycle] = 1'($urandom);
        scan_in[chain] = history[chain][cycle];
      end

      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d length %0d compared %0d mismatches %0d first_miss %0d",
               chain, length(chain), compared[chain], mismatches[chain], first_miss[chain]);
    end
    $finish;
  end

endmodule
