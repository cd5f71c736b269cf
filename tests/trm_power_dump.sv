// ============================================================================
// trm_power_dump.sv
// Activity dump around the testbench for power
// ============================================================================

`timescale 1ns/1ps

module trm_power_dump;

  trm_tb bench ();

  // Dump window
  string dump_file;
  real   dump_from_ns;
  real   dump_to_ns;

  // The dump covers the window alone and the run ends with it, so that the
  // activity is averaged over the window and not over the whole run.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns)) begin
        dump_from_ns = 0.0;
      end
      if (!$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
        dump_to_ns = 1.0e12;
      end
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("DUMP from_ns %0.1f", $realtime);
      #(dump_to_ns - dump_from_ns);
      $dumpflush;
      $display("DUMP to_ns %0.1f", $realtime);
      $finish;
    end
  end

endmodule
