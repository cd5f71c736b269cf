# trm: tiered-memory region manager

The tiered-memory region manager sits between the CXL.mem transaction layer
and the DRAM controller front end of a CXL Type 3 memory expander. It
translates every 64 B host request to a 4 KB frame in the uncompressed region
or to a run of 256 B chunks in the compressed region, counts page heat, and
moves pages between the regions through the compression engine, while a page
buffer serves the requests to the page in migration. It is one hardened block
in ASAP7 at 800 MHz, 191.8 um by 239.8 um with 16 SRAM macros, handed to the
chip top level as GDS, LEF, Liberty, netlist, SPEF and SDC. The block is a
single level, so its own timing is the flat timing. What the chip top level
needs is given in the TRM Integration Datasheet.

![Routed block of run 08](doc/img/trm_routed.png)

The picture is the routed layout of run 08, drawn by `make picture`. Grey
shading is the standard-cell density. The remap ways stand along the south
edge, each a tag macro beside an entry macro, with the heat counter banks in
the north-west and the page buffer north of centre. The coloured marks
outside the outline are the signal pins: host on the west, memory on the
east, compression engine on the north, and register port, clocks, resets and
scan on the south.

## Status

The block is **not signed off**. The RTL is frozen at commit 5a19ac1. Run 08
is `make signoff` from a clean checkout of commit b6f394a: it builds the
block to GDS, runs the ECO stage (nothing to repair), builds the hand-off
views and runs the whole sign-off and the own checks. Its sign-off run ended
SIGNOFF OPEN: 26 checks passed and only the mutant score, an open item,
failed. Every
known miss stands in `signoff/pending` with its figure, and each run has a
record in `runs/`. The table gives each target of the specification against
its measured figure and the run behind it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.25 ns | met at sign-off in `func` and `shift`; worst +77.4 ps (`func`, slow corner) | run 08 |
| Hold | 0 ps | met at sign-off in both modes; worst +12.5 ps (fast corner) | run 08 |
| Hit throughput | 51.2 GB/s | 51.20 GB/s | bench `test=workload`, RTL 5a19ac1 |
| Remap-hit latency | at most 7 cycles | 6 cycles | bench `test=workload` |
| Redirect decision | within one cycle | one cycle (S3) | by construction; bench `test=merge_cancel` |
| Page migration | about 200 cycles | 291 demotion, 379 promotion; 445 under load (open) | bench `test=migrate_quiet`, `test=migrate_loaded` |
| Cells | about 48,000 | 51,418 after synthesis at `REPLAY_DEPTH` 8, the accepted depth nearest it | run 09 |
| Outline | 1.25 tall to wide, 54% | 182.304 x 228.960 um core, 54.0% at floorplan, 60% final; die 43,535.6 um2 | run 11 |
| Insertion delay | at most 350 ps | 337.9 ps slow, 208.0 ps fast | run 11, `make check-clock` |
| Skew, flops and SRAM clock pins | at most 80 ps | 62.2 ps slow, 38.7 ps fast | run 11, `make check-clock` |
| SRAM clock early, window of the specification, section 8.3 | 0 ps to the skew limit | 14.8 to 49.8 ps slow, 2.5 to 28.0 ps fast, all 20 pins within | run 11, `make check-sram-clock` |
| Hold buffers | under 10% of cell area | 7.23% | run 08, `make check-cells` |
| SLVT cells | at most 25% | 0% | run 08, `make check-cells` |
| Idle power | at most 15% of full load | 5.56% (1.45 mW idle, 26.1 mW full load, standard cells, typical corner) | run 08, `make check-power` |
| Static IR drop | at most 3% per rail | 2.01% (VDD), 1.96% (VSS) at the chip grid's feed points (integration rule in the specification, section 9) | run 08, sign-off `ir` |
| Equivalence, RTL and layout | proved | proved | run 08, sign-off `equiv`, `rtl` |
| Scan chains | 32, shift through each | all 32 shift, 20,527 flops | run 08, `make check-scan` |
| Mutants | 85% of 30, 70% of 20 | 83% (25 of 30), 90% (18 of 20) (open) | run 08, sign-off `mutants` |
| DRC, LVS | clean | clean | run 08, sign-off `drc`, `lvs` |

The figures of runs 06 and 07, on earlier layouts, are in their records.
Power, IR drop and every path through an SRAM rest on the SRAMs' typical
Liberty views, so they are estimates.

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
renews `runs/signoff.csv`. Every output goes under `build/`.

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
