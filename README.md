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

![Routed block of run 14](doc/img/trm_routed.png)

The picture is the routed layout of run 14, the signed-off one (run 15's
rebuild gives the same figures and the same picture), drawn by
`scripts/block_picture.py` (`make picture`). Grey shading is the standard-cell
density. The remap ways stand along the south edge, each a tag macro beside an
entry macro, with the heat counter banks in the north-west and the page buffer
north of centre. The coloured marks outside the outline are the signal pins:
host on the west, memory on the east, compression engine on the north, and
register port, clocks, resets and scan on the south.

## Status

The block is **signed off** at the RTL of commit f975f1f. Run 14,
`make signoff SIGNOFF_ARGS="--record -j 14"` from a clean checkout of commit
2a1d3e3 with an empty build folder and the locked limits beside it, ended
SIGNOFF PASS with 28 checks passed, and every own check passed. Its figures
are recorded in `runs/signoff.csv` (commit 94f40e9) and below.

Release 1.1 (commit 08570ad) is made from the same layout, rebuilt from a
clean checkout in run 15: its release run,
`make signoff SIGNOFF_ARGS="--release -j 14"` at commit 7793395 on a build of
commit 909d5bf (the two differ only in the testbench, the own checks and the
documents), ended SIGNOFF PASS with 29 checks passed, `record` among them,
and every own check passed. Run 15's figures equal run 14's.

Release 1.0 (commit 1a2d7c0, run 12) is not signed off. Its sign-off ended
SIGNOFF OPEN on the mutant score alone (25 of 30 caught, 26 needed), and it
has a fault that a bench case written after it found (model test T7,
`test=backpressure`): writes that wait in replay behind a demotion's line
reads, with the memory request channel held back, overfill the output queue
and lose write requests (design review W5). Commit f975f1f fixes it (a replay
enters S1 only with a free output queue entry). Two bench cases added after
that (writes that hold a demotion's read of line 1, and writes that reach a
write-out's reservation) raised the mutant score to 26 of 30. Every known miss
stands in `signoff/pending` and the design review, and each run has a record
in `runs/`.

Up to release 1.1, the TRM Interface Specification, section 3.2, said that
requests to the migrating page are accepted at most every other cycle. The
block accepts two on consecutive edges and never more than two in four
edges, which the text now states and a bench case checks (design review W6,
no data affected, RTL unchanged).

Open items that the sign-off does not judge remain. Global routing leaves 41 tracks
of overflow, which detailed routing clears. The lowest SRAM clock offset at the fast corner is 5.0 ps
inside its window.

The table gives each target of the specification against its measured
figure from run 14.

| Target | Limit | Measured (run 14) | Check |
|---|---|---|---|
| Core clock, setup | 1.25 ns | met in `func` and `shift` at every corner; worst +74.2 ps (`func`, slow) | sign-off `slack` |
| Hold | 0 ps | met in both modes; worst +12.1 ps (fast) | sign-off `slack` |
| Hit throughput | 51.2 GB/s | 51.20 GB/s | bench `test=workload` |
| Remap-hit latency | at most 7 cycles | 6 cycles, every hit of the workload | bench `test=workload` |
| Redirect decision | within one cycle | one cycle (S3) | by construction; bench `test=merge_cancel` |
| Page migration, quiet | at most 220 cycles each (goal) | 198 demotion, 167 promotion; 227 under load | bench `test=migrate_quiet`, `test=migrate_loaded`; sign-off `goals` |
| Cells | about 48,000 | 53,342 after synthesis at `REPLAY_DEPTH` 8, the accepted depth nearest it | synthesis |
| Outline | 1.25 tall to wide, 54% | die 186.624 x 233.280 um (43,535.6 um2, goal at most 45,988), 54.0% at floorplan, 59.5% final | sign-off `size`, `goals` |
| Insertion delay | at most 350 ps | 341.1 ps slow, 211.3 ps fast | `make check-clock` |
| Skew, flops and SRAM clock pins | at most 80 ps | 70.7 ps slow, 41.6 ps fast | `make check-clock` |
| SRAM clock offset | window of the specification, section 8.3 | 10.4 to 48.2 ps early (slow), 5.0 to 26.6 ps (fast), all 20 pins within | `make check-sram-clock` |
| Hold buffers | under 10% of cell area | 7.79% | `make check-cells` |
| SLVT cells | at most 25% | 0% | `make check-cells` |
| Idle power | at most 15% of full load | 6.02% (1.48 mW idle, 24.6 mW full load, standard cells, typical corner; windows in the TRM Integration Datasheet); every unit clock gate closed through the idle window | `make check-power`, `make check-gates` |
| Static IR drop | at most 3% per rail | 2.15% (VDD), 2.12% (VSS) at the chip grid's 102 feed points a net | sign-off `ir` |
| Equivalence, RTL and layout | proved | proved | sign-off `equiv`, `rtl` |
| Scan chains | 32, shift through each | all 32 shift, 18,591 scan flops | `make check-scan` |
| Mutants | 85% of 30, 70% of 20 | 87% (26 of 30), 95% (19 of 20); survivors 10 and 26 (unit clocks left running) fail `make check-gates` | sign-off `mutants`; `make check-gates` |
| Coverage | 90% | 99.4% of lines, 98.5% of branches | sign-off `coverage` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Global route overflow | about zero | 41 tracks (run 08: 1,250); detailed routing left no violation | flow report |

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
the unit clock gate check on the RTL, the flow through placement, the
equivalence proof of the placed netlist against the RTL, `signoff run --early`
on the placed DEF, the floorplan and scan check with its bad input, and the
own checks on their bad inputs. The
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
