// ============================================================================
// trm_gate_tb.sv
// Unit clock gate enables around the testbench, for the idle gate check
// ============================================================================
// The testbench itself never looks inside the block. This harness does: it
// prints each unit clock gate's enable as sampled at every rising clock edge
// whenever it changes, so that the check can count the cycles in which a
// unit's clock runs inside the idle window that the testbench prints.

`timescale 1ns/1ps

module trm_gate_tb;

  trm_tb bench ();

  localparam int UNITS = 8;

  logic [UNITS-1:0] enable;
  logic [UNITS-1:0] enable_seen;
  string            unit_name [UNITS];

  assign enable[0] = bench.dut.u_host.u_unit_gate.enable;
  assign enable[1] = bench.dut.u_remap.u_unit_gate.enable;
  assign enable[2] = bench.dut.u_replay.u_unit_gate.enable;
  assign enable[3] = bench.dut.u_heat.u_unit_gate.enable;
  assign enable[4] = bench.dut.u_migrate.u_unit_gate.enable;
  assign enable[5] = bench.dut.u_redirect.u_unit_gate.enable;
  assign enable[6] = bench.dut.u_mem.u_unit_gate.enable;
  assign enable[7] = bench.dut.u_regs.u_unit_gate.enable;

  initial begin
    unit_name = '{"u_host", "u_remap", "u_replay", "u_heat",
                  "u_migrate", "u_redirect", "u_mem", "u_regs"};
    enable_seen = 'x;
  end

  // An unknown enable is printed as x, and the check counts it as open.
  always @(posedge bench.clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (enable[u] !== enable_seen[u]) begin
        $display("GATE %s %b %0.3f", unit_name[u], enable[u], $realtime);
      end
    end
    enable_seen <= enable;
  end

  final begin
    $display("GATE_END %0.3f", $realtime);
  end

endmodule
