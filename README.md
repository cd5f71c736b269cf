# trm: tiered-memory region manager

The tiered-memory region manager sits between the CXL.mem transaction layer
and the DRAM controller front end of a CXL Type 3 memory expander. It
translates every 64 B host request to a 4 KB frame in the uncompressed region
or to a run of 256 B chunks in the compressed region, counts page heat, and
moves pages between the regions through the compression engine, while a page
buffer serves the requests to the page in migration. It is one hardened block
in ASAP7 at 800 MHz, 186.6 um by 233.3 um with 16 SRAM macros, handed to the
chip top level as GDS, LEF, Liberty, netlist, SPEF and SDC. The block is a
single level, so its own timing is the flat timing. What the chip top level
needs is given in the TRM Integration Datasheet.

![Routed block of run 12](doc/img/trm_routed.png)

The picture is the routed layout of run 12, the released one, drawn by
`make picture`. Grey shading is the standard-cell density. The remap ways
stand along the south edge, each a tag macro beside an entry macro, with the
heat counter banks in the north-west and the page buffer north of centre. The
coloured marks outside the outline are the signal pins: host on the west,
memory on the east, compression engine on the north, and register port,
clocks, resets and scan on the south.

## Status

Release 1.0 (commit 1a2d7c0) is **not signed off**. Its figures come from
run 12: `make signoff SIGNOFF_ARGS="--record -j 14"` from a clean checkout
of commit b7c8af0 with an empty build folder and the locked limits beside
it, followed by `signoff run signoff/trm.toml --release` on the same build
at commit f858735, which differs only in the recorded figures and run
records. The RTL is that of the second freeze, commit 5cdb5f8
(`REPLAY_DEPTH` 8). The sign-off of run 12
ended SIGNOFF OPEN: 27 checks passed and only the mutant score, an open
item, failed (25 of 30 caught, 26 needed). The release run ended
SIGNOFF FAIL: 28 checks passed, and a release admits no open item, so the
mutant score failed it. Every own check passed.

Bench cases for the remaining protocol model tests were written after run
12. One of them (T7, `test=backpressure`) fails on the released RTL: writes
that wait in replay behind a demotion's line reads, with the memory request
channel held back, overfill the output queue and lose write requests (design
review W5).
Release 1.0 has this fault. The RTL on the main line after the release
carries its fix (a replay enters S1 only with a free output queue entry),
which passes every bench run and CI and meets timing after routing (run 13:
+74.2 ps setup, +12.1 ps hold), but has not been through a whole sign-off,
so the figures below do not cover it. Every known miss stands in
`signoff/pending`, and each run has a record in `runs/`.

The table gives each target of the specification against its measured
figure from run 12.

| Target | Limit | Measured (run 12) | Check |
|---|---|---|---|
| Core clock, setup | 1.25 ns | met in `func` and `shift` at every corner; worst +51.1 ps (`func`, slow) | sign-off `slack` |
| Hold | 0 ps | met in both modes; worst +12.1 ps (fast) | sign-off `slack` |
| Hit throughput | 51.2 GB/s | 51.20 GB/s | bench `test=workload` |
| Remap-hit latency | at most 7 cycles | 6 cycles, every hit of the workload | bench `test=workload` |
| Redirect decision | within one cycle | one cycle (S3) | by construction; bench `test=merge_cancel` |
| Page migration, quiet | at most 220 cycles each (goal) | 198 demotion, 167 promotion; 227 under load | bench `test=migrate_quiet`, `test=migrate_loaded`; sign-off `goals` |
| Cells | about 48,000 | 53,204 after synthesis at `REPLAY_DEPTH` 8, the accepted depth nearest it | synthesis |
| Outline | 1.25 tall to wide, 54% | die 186.624 x 233.280 um (43,535.6 um2, goal at most 45,988), 54.0% at floorplan, 59.7% final | sign-off `size`, `goals` |
| Insertion delay | at most 350 ps | 337.9 ps slow, 208.0 ps fast | `make check-clock` |
| Skew, flops and SRAM clock pins | at most 80 ps | 62.2 ps slow, 38.7 ps fast | `make check-clock` |
| SRAM clock offset | window of the specification, section 8.3 | 14.8 to 49.8 ps early (slow), 2.5 to 28.0 ps (fast), all 20 pins within | `make check-sram-clock` |
| Hold buffers | under 10% of cell area | 8.33% | `make check-cells` |
| SLVT cells | at most 25% | 0% | `make check-cells` |
| Idle power | at most 15% of full load | 5.73% (1.42 mW idle, 24.8 mW full load, standard cells, typical corner; windows in the TRM Integration Datasheet) | `make check-power` |
| Static IR drop | at most 3% per rail | 2.15% (VDD), 2.12% (VSS) at the chip grid's 102 feed points a net | sign-off `ir` |
| Equivalence, RTL and layout | proved | proved | sign-off `equiv`, `rtl` |
| Scan chains | 32, shift through each | all 32 shift, 18,591 scan flops | `make check-scan` |
| Mutants | 85% of 30, 70% of 20 | 83% (25 of 30), 90% (18 of 20) (open) | sign-off `mutants` |
| Coverage | 90% | 99.0% of lines, 98.0% of branches | sign-off `coverage` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Global route overflow | about zero | 54 tracks (run 08: 1,250); detailed routing left no violation | flow report |

Power, IR drop and every path through an SRAM rest on the SRAMs' typical
Liberty views, so they are estimates. The hand-off views, the SRAM clock
report and the datasheet for the chip top level are described in the TRM
Integration Datasheet.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator, Icarus Verilog, KLayout and, for
`make model`, the Debian package rumur. The synthesis, layout, simulation and
equivalence tools, their versions and which step each one runs are described
in the tool notes in `tools/`.

## Use

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run signoff/trm.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, the equivalence proof of the placed netlist
against the RTL, `signoff run --early` on the placed DEF, the floorplan and
scan check with its bad input, and the own checks on their bad inputs. The
main make targets are `synth`, `floorplan`, `place`, `place-report`, `cts`,
`route`, `final`, `eco`, `views`, `feed-points`, `sim`, `model`, `equiv`,
`early`, `checks` and `signoff`. `make signoff` rebuilds the block to GDS,
runs the ECO stage and builds the hand-off views under `build/trm/views`
(GDS, LEF, netlist, SPEF, SDC, and a Liberty model for each corner), then
runs the sign-off command and every own check. `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`. A release commits that file and then runs
`signoff run signoff/trm.toml --release` on the same build, since the
sign-off command does not record and release in one run. Every output goes
under `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, reference model, memory and engine models, macro models |
| `model/` | Murphi models of the ordering rules (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout flow settings and hooks |
| `scripts/`, `tests/` | the project's own checks beside the sign-off, and their inputs |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table and run records |
| `tools/` | tool-specific scripts, make include, notes and log excerpts |
