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

![Routed block of run 18](doc/img/trm_routed.png)

The picture is the routed layout of release 1.2 from run 18, drawn by
`scripts/block_picture.py` (`make picture`). Grey shading is the
standard-cell density, and the red squares are the 88 spare cell clusters.
The remap ways stand along the south edge, each a tag macro beside an entry
macro, with the heat counter banks in the north-west and the page buffer
north of centre. The coloured marks outside the outline are the signal pins:
host on the west, memory on the east, compression engine on the north, and
register port, clocks, resets and scan on the south.

## Status

The block is **signed off** at release 1.2. Run 18,
`make signoff SIGNOFF_ARGS="--record -j 14"` from a clean checkout of commit
17278ec with an empty build folder and the locked limits beside it, ended
SIGNOFF PASS with 29 checks passed, and every own check passed. Its figures
are recorded in `runs/signoff.csv` and below. Release 1.2 is commit
4816b5f ("Release 1.2"); its release run (run 19),
`signoff run signoff/trm.toml --release -j 14` on run 18's build at commit
e1cafcd (which adds only run 18's record), ended SIGNOFF PASS with 30 checks
passed, `record` among them. The own checks were not run again for it: run
18 ran each one on the same build. CI (`HOME= bash .ci/run`) passed 10 of 10
steps at commit 17278ec; the later commits change only documents, records
and the picture. The RTL is that of
release 1.1 (commit f975f1f), unchanged. Run 17, the first attempt from a
clean checkout of commit d787f88, stopped on the sign-off's limit of twelve
bench runs, which the new model case run broke; that case now runs inside
the backpressure run.

Release 1.1 (commit 08570ad, runs 14 and 15) and release 1.0 (commit 1a2d7c0,
run 12, not signed off) are described in the run records; 1.0 has the output
queue fault of design review W5.

### Changes since release 1.1

- Spare cells for metal-only ECOs: 88 identical clusters of 22 cells (flops,
  inverters, NAND2, NOR2, AOI and OAI gates, AO22 as a 2:1 mux, XOR2,
  buffers and a tie pair), 1,936 cells and 228.4 um2 (1.7% of the
  standard-cell area), fixed on a 15 um grid before the logic is placed,
  inputs tied, outputs open, out of the scan chains (TRM Block
  Specification, section 7.5; TRM Integration Datasheet, section 2.4).
- The ECO stage's database, DEF and GDS become the final layout whenever it
  repairs; otherwise the routed layout stays the final one
  (`build/trm/final`), and the views, the own checks and the sign-off read
  that folder (specification, section 14). A trial that made the stage
  repair hold on a copy of the release build ran the path to a new GDS
  (run 16).
- The ECO procedure, placement-frozen and metal-only on the spare cells, is
  described in the specification, section 14.3. No ECO has been made.
- The hand-off views (LEF abstract, slow, typical and fast Liberty, both
  SDC files, the SRAM clock reports and the spare cell list) are under
  version control in `views/`, and the sign-off's `rebuilt` check compares
  them with every fresh build.
- The cell-free strip in front of the page buffer pin edges is 8 um instead
  of 6, which keeps global route overflow at 37 tracks with the spare cells.
- Testbench: the design review rows V2, V4, V6, V8, V10, V11 and V13 and
  model test T5 now have cases, and the protocol models run with the RTL's
  output queue and held-line rules; their one counterexample was a model
  fault and is a bench case (model test T17). No design fault was found, and
  the RTL is unchanged since release 1.1.

### Open items

- Global route overflow: 37 tracks, all in front of the page buffer pin
  edges on M6; detailed routing leaves no violation (run 14: 41).
- Setup margin: the worst setup slack at the slow corner is +56.3 ps, 17.9 ps
  less than release 1.1's +74.2 ps, since the spare clusters changed the
  placement (run 16).
- Spare cell reach: 74% of the standard cells lie within 15 um of a
  cluster; the logic inside the macro groups lies up to 80 um away, where the
  placement-frozen ECO is the better choice (specification, section 7.5).
- Line reads answered in reverse order give a 221-cycle quiet demotion,
  against the goal of 220 (design review V2, specification 13.3).
- Testbench time: the sign-off measured 29.9 s for the twelve runs, under
  the 40 s budget, but one after another on an idle core of this machine they
  took 38 to 41 s.
- The SRAM views are typical only, so every figure through an SRAM is an
  estimate.

The table gives each target of the specification against its measured
figure from run 18.

| Target | Limit | Measured (run 18) | Check |
|---|---|---|---|
| Core clock, setup | 1.25 ns | met in `func` and `shift` at every corner; worst +56.3 ps (`func`, slow), +214.7 typical, +299.1 fast; `shift` +324.6 ps slow | sign-off `slack` |
| Hold | 0 ps | met in both modes; worst +14.9 ps (fast), +38.6 slow | sign-off `slack` |
| Hit throughput | 51.2 GB/s | 51.20 GB/s | bench `test=workload` |
| Remap-hit latency | at most 7 cycles | 6 cycles, every hit of the workload | bench `test=workload` |
| Redirect decision | within one cycle | one cycle (S3) | by construction; bench `test=merge_cancel` |
| Page migration, quiet | at most 220 cycles each (goal) | 198 demotion, 167 promotion; 227 under load | bench `test=migrate_quiet`, `test=migrate_loaded`; sign-off `goals` |
| Cells | about 48,000 | 53,342 after synthesis at `REPLAY_DEPTH` 8, the accepted depth nearest it; 1,936 spare cells besides | synthesis |
| Outline | 1.25 tall to wide, 54% | die 186.624 x 233.280 um (43,535.6 um2, limit 43,536), 54.1% at floorplan without the spare cells, 60.2% final | sign-off `size`, `goals` |
| Insertion delay | at most 350 ps (release 1.2: at most 341) | 325.1 ps slow, 202.6 ps fast | `make check-clock` |
| Skew, flops and SRAM clock pins | at most 80 ps (release 1.2: at most 71) | 65.1 ps slow, 40.6 ps fast | `make check-clock` |
| SRAM clock offset | window of the specification, section 8.3 | 13.8 to 50.6 ps early (slow), 6.2 to 30.7 ps (fast), all 20 pins within | `make check-sram-clock` |
| Hold buffers | under 10% of cell area | 7.92% | `make check-cells` |
| 0% cells | at most 25% | 0% | `make check-cells` |
| Idle power | at most 15% of full load | 5.57% (1.36 mW idle, 24.4 mW full load, standard cells, typical corner; windows in the TRM Integration Datasheet); every unit clock gate closed through the idle window | `make check-power`, `make check-gates` |
| Static IR drop | at most 3% per rail | 2.15% (VDD), 2.12% (VSS) at the chip grid's 102 feed points a net | sign-off `ir` |
| Equivalence, RTL and layout | proved | proved | sign-off `equiv`, `rtl` |
| Scan chains | 32, shift through each | all 32 shift, 18,591 scan flops; 8 synchronizer stages and 176 spare flops outside the chains | `make check-scan` |
| Mutants | 85% of 30, 70% of 20 | 87% (26 of 30), 95% (19 of 20); survivors 10 and 26 (unit clocks left running) fail `make check-gates` | sign-off `mutants`; `make check-gates` |
| Coverage | 90% | 99.4% of lines, 98.5% of branches | sign-off `coverage` |
| Bench time | all runs under 40 s | 29.9 s in the sign-off's run; 38 to 41 s on an idle core of this machine | sign-off `bench` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Hand-off views | equal to the committed ones | 9 of 9 equal | sign-off `rebuilt` |
| Global route overflow | at most 41 tracks (release 1.2) | 37 tracks; detailed routing left no violation | flow report |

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
`route`, `final`, `eco`, `views`, `views-commit`, `picture`, `feed-points`, `sim`, `model`, `equiv`,
`early`, `checks` and `signoff`. `make signoff` rebuilds the block to GDS,
runs the ECO stage and builds the hand-off views under `build/trm/views`
(GDS, LEF, netlist, SPEF, SDC, a Liberty model for each corner, the SRAM
clock reports and the spare cell list), then runs the sign-off command and
every own check. `make views-commit` copies the views that are kept under
version control into `views/`. `SIGNOFF_ARGS=--record`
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
| `views/` | hand-off views of the release, generated by `make views` |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table and run records |
| `tools/` | tool-specific scripts, make include, notes and log excerpts |
