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

![Routed block of release 1.4, run 48](doc/img/trm_routed.png)

The picture is the routed layout of release 1.4 from run 48, a `make
signoff` from a clean checkout, drawn by `scripts/block_picture.py` (`make
picture`). Grey shading is the standard-cell density and the red squares are
the 88 spare cell clusters. The remap ways stand along the south edge, each a
tag macro beside an entry macro, with the heat counter banks in the
north-west and the page buffer north of centre. The coloured marks outside
the outline are the signal pins: host on the west, memory on the east,
compression engine on the north, and register port, clocks, resets and scan
on the south.

## Status

Release 1.4 is a full-layer revision of the block with revision 2's
function: a failed promotion stays visible in STATUS bit 6 until software
writes bit 6 at 1 or a core reset clears it, and ID reads 0x54524D02 (TRM
Interface Specification, section 9.3). `rtl/` and `tb/` are revision 2's
sources, the constraints are release 1.2's, and only the layout flow
changed. It recovers the area and power that release 1.2 spent on hold
buffers: the scan chains are stitched again on the built clock tree in the
order of clock arrival, hold is repaired without padding and with the kit's
delay cells, the input ports keep a margin of their own, the leaf buffers of
the part of the clock tree that runs at idle are downsized, and the ECO
stage recovers area and power on the extracted wires and repairs setup back
to 60 ps (TRM Block Specification, sections 8.1, 10 and 14.2; runs 23 to
47).

The sign-off **passed**. Run 48, `make signoff SIGNOFF_ARGS="--record -j
14"` from a clean checkout of commit aab6901 with an empty build folder and
the locked limits beside it, rebuilt the block to GDS and ended SIGNOFF PASS
with 29 checks passed, `goals` among them (12 of 12). Its final DEF equals
run 47's byte for byte, and the nine committed views rebuilt equal. Every own check
passed on the same build, so release 1.4 meets every target of the table
below. The whole target took 71 minutes 51 seconds.

Release 1.4 is commit 62a646a. Its release run (run 49), `make signoff
SIGNOFF_ARGS="--release -j 14"` from a clean checkout of that commit, ended
SIGNOFF PASS with 30 checks passed, `record` among them, and every own check
passed again, in 66 minutes 26 seconds. CI passed at that commit from a
clean clone with an empty HOME. Later commits change documents and run
records only.

The first candidate of release 1.4, commit 594509d (runs 37 and 38), passed
the sign-off, also in its release run, but missed two own targets, the
global route overflow (39 tracks) and the idle power (1.410 mW). Runs 39 to
47 took up the idle power, and downsizing the free-running tree's leaf
buffers met both (run 47).

Earlier releases stay buildable at their commits: release 1.2 is commit
4816b5f (`make signoff`, runs 18 and 19), and release 1.3 (revision 2, a
metal-only ECO on release 1.2's layout) is commit 2f431d2 (`make signoff`
builds release 1.2, then revision 2, and signs off both configurations;
runs 21 and 22). The TRM Integration Datasheet, section 9, gives the
details.

### Release 1.4 against release 1.3

The table gives every target of release 1.4 with release 1.3's figure (run
21, which equals release 1.2's layout where the ECO did not change it) and
release 1.4's (run 48: the sign-off and the own checks on its build).

| Target | Goal | Release 1.3 (run 21) | Release 1.4 (run 48) | Check |
|---|---|---|---|---|
| Hold buffers | at most 3.0% of cell area | 7.92% (12,673) | 1.76% (2,820, 216.0 um2) | `make check-cells`, `check-hold-buffers` |
| Standard-cell area | at most 12,570 um2 | 13,235.0 um2 | 12,250.2 um2 | sign-off `goals` |
| Power at full load, standard cells | at most 23.2 mW | 24.4 mW (24.36) | 22.93 mW | `make check-power` |
| Power at idle, standard cells | at most 1.36 mW | 1.36 mW (1.354) | 1.336 mW | `make check-power` |
| Idle ratio | at most 15% | 5.57% | 5.83% | `make check-power` |
| Workload power | at most 101.06 mW | 101.06 mW | 99.65 mW | sign-off `goals` |
| Setup, `func`, slow | at least +50 ps | +56.3 ps | +66.8 ps (typical +219.5, fast +299.2) | sign-off `slack`, `goals` |
| Setup, `shift` | met | +324.5 ps | +350.3 ps | sign-off `slack` |
| Hold, both corners | at least 0 | +14.8 ps fast, +38.8 slow | +5.8 ps fast, +16.1 slow | sign-off `slack` |
| Insertion delay, slow | at most 341 ps | 325.1 ps | 328.4 ps (fast 200.2) | `make check-clock`, sign-off `goals` |
| Skew, slow | at most 71 ps | 65.1 ps | 70.7 ps (fast 44.1) | `make check-clock`, sign-off `goals` |
| SRAM clock offsets | in the window of section 8.3, both corners | 13.8 to 50.6 ps slow, 6.2 to 30.7 fast | 13.8 to 50.0 ps slow, 5.4 to 28.0 fast | `make check-sram-clock` |
| Static IR drop | at most 3% | 2.15% | 2.15% | sign-off `ir` |
| Global route overflow | at most 37 tracks | 37 (release 1.2's routing) | 34 | `make check-overflow` |
| Detailed route violations | 0 | 0 | 0 | sign-off `routing`, `goals` |
| Outline, pins, macros | as release 1.2 | 186.624 x 233.280 um | equal; the LEF abstract and spare list rebuilt unchanged | sign-off `size`, `rebuilt` |
| Scan chains | 32, none over 598 flops | 598 longest, 27,186 um flop to flop | 598 longest, 33,472 um; all 32 shift | `make check-scan`, `check-scan-chains` |
| Throughput, latency, migration | as release 1.2 | 51.2 GB/s, 6 cycles, 198/167 (227 loaded) | 51.2 GB/s, 6 cycles, 198/167 (227 loaded) | sign-off `bench`, `goals` |

The sign-off's own clock figures, over the registers' mean arrivals, are
280.4 ps of latency and 34.4 ps of skew (goals 341 and 71 ps). Other figures
of run 48: 53,458 cells after synthesis, 16 of them SRAM macros (the
sign-off counts 53,442 without them; 18,600 registers), 68,044 placed cells,
SLVT 0%, 88 spare clusters of 1,936 cells on their 15 um grid, equivalence
and the RTL check proved, DRC and LVS clean, mutants 87% of 30 and 95% of
20, coverage 99.4% of lines and 98.5% of branches. Power, IR drop and every
path through an SRAM rest on the SRAMs' typical Liberty views, so they are
estimates.

### Open items

- Global route overflow: 34 tracks meet the target of 37, but changes of the
  clock tree alone moved the figure between 33 and 51 tracks (runs 39 to
  47), all at the page buffer pin edges on M6, so the target is met by less
  than that spread and the cause is not mended. A wider strip, a lower
  placement density and a half-density band each raised it (runs 33 to 36).
  Detailed routing ends with no violation.
- Skew at the slow corner: 70.7 ps in the own clock check, 0.3 ps under the
  target of 71 ps (run 32: 69.5 ps).
- Lowest SRAM clock offset at the fast corner: 5.4 ps (release 1.2: 6.2 ps),
  inside the window, whose lower bound is 0 ps.
- Hold at the fast corner: +5.8 ps (release 1.2: +14.8 ps), since hold is no
  longer padded; the worst ends are input port paths.
- Scan wire: 33,472 um flop to flop, against release 1.2's 27,186 um for
  chains that ran by location alone.
- Testbench time: 31.6 s in run 37's sign-off for the twelve runs, under the
  40 s budget; one after another under load on this machine they took over
  40 s in release 1.3's measurements. The bench is locked.
- Masks of a metal-only ECO: the router routes every touched net again
  whole, so an ECO changes M1 to M7 (release 1.3: 13 masks); a splice of
  the new branches alone was not done (TRM Block Specification, section
  13.3).
- Reversed line reads give a 221-cycle quiet demotion against the goal of
  220; the SRAM views are typical only; spare reach inside the macro groups
  is up to 80 um.
- Mutant survivors: 4 of 30 and 1 of 20, as in release 1.2.
- The timing model reads hold at the ports up to 12.3 ps better than the
  sign-off (`cmp_rx_data[0]`, slow corner; run 48's build), against 8.9 ps on
  release 1.1's layout, because it lumps the long input wires into the pin
  capacitance (TRM Integration Datasheet, section 7). The model has setup
  and hold arcs from `reg_wdata[0]` to `reg_clk`, but the comparison script
  keys the sign-off's slacks by the start point of each endpoint's worst
  path, finds no sign-off setup slack for that port, and ends with a FAIL
  line for the missing pair.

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
on the placed DEF, the floorplan and scan check with its bad input, the
own checks on their bad inputs. The
main make targets are `synth`, `floorplan`, `place`, `place-report`, `cts`,
`route`, `final`, `eco`, `views`, `views-commit`, `picture`, `feed-points`, `sim`, `model`, `equiv`,
`early`, `checks`, `report-idle-clock` and `signoff`. `make signoff` rebuilds the block to GDS,
runs the ECO stage and builds the hand-off views under `build/trm/views`
(GDS, LEF, netlist, SPEF, SDC, a Liberty model for each corner, the SRAM
clock reports and the spare cell list), then runs the sign-off command and
every own check. `make views-commit` copies the views that are kept under
version control into `views/`. `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`. A release commits that file and then runs the
sign-off with `--release`, on the same build or as `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of the release commit, since
the sign-off command does not record and release in one run. Every output goes
under `build/`.

The metal-only ECO procedure has targets of its own (TRM Block
Specification, section 14.3): `eco-start` and `eco-start-selftest` (the
start's digest, that of release 1.4's final DEF), `eco-digest`,
`eco-compare` and `eco-changes`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, reference model, memory and engine models, macro models |
| `model/` | Murphi models of the ordering rules (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout flow settings and hooks |
| `scripts/`, `tests/` | the project's own checks beside the sign-off, and their inputs |
| `signoff/` | sign-off configuration and locked limits; open items in `tb/pending` |
| `views/` | hand-off views of release 1.4 (`make views`) |
| `eco/` | metal-only ECO procedure: netlist and DEF comparison, start digest |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table and run records |
| `tools/` | tool-specific scripts, make include, notes and log excerpts |
