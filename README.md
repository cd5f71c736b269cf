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

![Routed block of release 1.5, run 51](doc/img/trm_rev3_routed.png)

The picture is the routed layout of release 1.5 (revision 3) from run 51, a
`make signoff` from a clean checkout, drawn by `scripts/block_picture.py`.
Grey shading is the standard-cell density and the red squares are the 88
spare cell clusters. The remap ways stand along the south edge, each a tag
macro beside an entry macro, with the heat counter banks in the north-west
and the page buffer north of centre. The coloured marks outside the outline
are the signal pins: host on the west, memory on the east, compression
engine on the north, and register port, clocks, resets and scan on the
south. Release 1.4's picture (run 48) is `doc/img/trm_routed.png`.

## Status

Release 1.5 is revision 3 of the block, made by an ECO on the final layout
of release 1.4. It mends three faults of revision 2 and changes nothing
else (TRM Block Specification, section 14.5):

- the switch of a page withdraws the table fetch of its miss status register
  that has not yet been queued, so a register is never freed while its fetch
  is at memory, and no request goes to another page's location;
- a write to a sent line of a demoting page cancels the demotion, as a
  write that hits does, also when it misses or waits behind an older
  request of its page;
- a register access held through a register port reset is performed once
  and acknowledged after it, and never taken again as a new access.

`rtl/`, `tb/` and the scripts stay those of release 1.4, which `make` still
builds. The RTL and testbench changes are patches in `eco/`
(`rev3_rtl.patch`, `rev3_tb.patch`), applied to a copy in the build. The
ECO finds the nets of release 1.4's layout netlist by simulation and checks
its plan register by register against the patched synthesis
(`eco/rev3_plan.py`), adds 19 cells beside the release's, routes the 50 nets
whose pins changed and repairs setup on the paths that it lengthened
(`eco/rev3_layout.tcl`).
Its sign-off configuration is `signoff/trm_rev3.toml`, and its views are
kept in `views/rev3`. ID still reads 0x54524D02.

The sign-off is **open**, so release 1.5 is not signed off. Run 51, `make
signoff SIGNOFF_ARGS="--record -j 14"` from a clean checkout of commit
c605ee1 with an empty build folder and the locked limits beside it, rebuilt
release 1.4 exactly and revision 3 on its final layout. Release 1.4's
sign-off ended SIGNOFF OPEN with 28 checks passed, on one item, the
migration time under full host load, a goal that joined the specification's
limits after release 1.4 (its own bench gives 227 cycles against 220).
Revision 3's ended SIGNOFF FAIL with 28 checks passed, `frozen`, `equiv`,
`rtl` and `bench` among them, open on the same goal (251 cycles, one seed)
and failed on `rebuilt`, because the committed views were still those of
the previous layout. The views were then committed from run 51's build
(5ffbaa1), and run 52, the `rebuilt` check alone on that build, passed 9 of
9; the whole sign-off was not run again. Every other goal was met, and
every own check passed on both layouts. The patched bench fails on release
1.4's RTL in the three runs that carry the earlier cases, as it must.
Release 1.5 is commit 7f8fa67, which records run 51's figures. No release run
was made, since the release bars admit no open item. CI passed 11 of 11
from a clean clone with an empty HOME at commit 5edd6cb (24 minutes 1
second), over the 20-minute aim; the patched bench's build and runs take
about 9 minutes of it.

Release 1.4 (commit 62a646a, runs 48 and 49) stays buildable from its RTL;
`make signoff` rebuilds it first and runs its sign-off, `signoff/trm.toml`.
Earlier releases stay buildable at their commits: release 1.2 is commit
4816b5f (runs 18 and 19), release 1.3 (revision 2, a metal-only ECO on
release 1.2's layout) is commit 2f431d2 (runs 21 and 22). The metal-only
ECO script of release 1.3 (`eco/rev2_metal.tcl`) and its patches stay at
that commit. The TRM Integration Datasheet, section 9, gives the details.

### Release 1.5 against release 1.4

The table gives every target of release 1.5 with release 1.4's figure (run
48) and release 1.5's (run 51: the sign-off of `signoff/trm_rev3.toml` and
the own checks on revision 3's layout).

| Target | Goal | Release 1.4 (run 48) | Release 1.5 (run 51) | Check |
|---|---|---|---|---|
| Hold buffers | at most 3.0% of cell area | 1.76% (2,820, 216.0 um2) | 1.76% (2,820, 216.0 um2) | `make check-cells`, `check-hold-buffers` |
| Standard-cell area | at most 12,570 um2 | 12,250.2 um2 | 12,252.3 um2 | sign-off `goals` |
| Power at full load, standard cells | at most 23.2 mW | 22.93 mW | 22.93 mW | `make check-power` |
| Power at idle, standard cells | at most 1.36 mW | 1.336 mW | 1.336 mW | `make check-power` |
| Idle ratio | at most 15% | 5.83% | 5.83% | `make check-power` |
| Workload power | at most 101.06 mW | 99.65 mW | 99.65 mW | sign-off `goals` |
| Setup, `func`, slow | at least +50 ps | +66.8 ps (typical +219.5, fast +299.2) | +66.9 ps (typical +220.0, fast +299.5) | sign-off `slack`, `goals` |
| Setup, `shift` | met | +350.3 ps | +351.5 ps | sign-off `slack` |
| Hold, both corners | at least 0 | +5.8 ps fast, +16.1 slow | +6.1 ps fast, +17.3 slow | sign-off `slack` |
| Insertion delay, slow | at most 341 ps | 328.4 ps (fast 200.2) | 328.4 ps (fast 200.2) | `make check-clock`, sign-off `goals` |
| Skew, slow | at most 71 ps | 70.7 ps (fast 44.1) | 70.7 ps (fast 44.1) | `make check-clock`, sign-off `goals` |
| SRAM clock offsets | in the window of section 8.3, both corners | 13.8 to 50.0 ps slow, 5.4 to 28.0 fast | 13.8 to 50.0 ps slow, 5.4 to 28.0 fast | `make check-sram-clock` |
| Static IR drop | at most 3% | 2.15% | 2.15% | sign-off `ir` |
| Global route overflow | release 1.4: at most 37 tracks (first global route); release 1.5: at most release 1.4's final placement (43) | 34 | 38 (route of the final placement) | `make check-overflow` |
| Detailed route violations | 0 | 0 | 0 | sign-off `routing`, `goals` |
| Outline, pins, macros, clock tree, start cells | as release 1.4 | equal to release 1.2 | equal; 1 start cell moved by one row (0.81 um), 19 resized, 19 added, none removed | sign-off `frozen`, `size`, `rebuilt` |
| Scan chains | 32, none over 598 flops | 598 longest, 33,472 um; all 32 shift | as release 1.4 | `make check-scan`, `check-scan-chains` |
| Throughput, latency, quiet migration | 51.2 GB/s, at most 7 cycles, 220 cycles | 51.2 GB/s, 6 cycles, 198/167 | 51.2 GB/s, 6 cycles, 198/167 | sign-off `bench`, `goals` |
| Migration under full host load | at most 220 cycles | 227 (its own bench's load) | **251** (promotion 181), one seed, goal missed | sign-off `goals`, `tb/pending` |

The sign-off's own clock figures of run 51, over the registers' mean
arrivals, are 280.4 ps of latency and 34.4 ps of skew (goals 341 and 71 ps).
Other figures of revision 3 in run 51: 53,343 cells after synthesis by the
sign-off's count (release 1.4: 53,442), 68,063 placed cells, 93 nets routed
again by the sign-off's count (the change's 50 and the setup repair's),
equivalence with the patched synthesis and the RTL check proved, DRC and LVS
clean, mutants 87% of 30 and 90% of 20, coverage 99.4% of lines and 98.5% of
branches. Power, IR drop and every path through an SRAM rest on
the SRAMs' typical Liberty views, so they are estimates.

### Open items

- Migration time under full host load: 251 cycles for a demotion (promotion
  181) against the goal of 220, the worst of the `migrate_loaded` run with
  one seed, seed 1, under the load and the memory's response order that the
  TRM Block Specification, section 5.8, defines (one read in every cycle to
  twelve cached pages). The engine has every other memory request slot, so
  its line reads and run writes go at half rate and its line answers wait
  behind host read answers. A priority for the engine while a migration
  runs would take it to about 200 to 210 cycles by estimate but changes the
  sharing rule of design review finding R10, and it was not made. Release
  1.4's own bench gives 227. Both rows stand in `tb/pending`.
- Global route overflow: the ECO routes only its 50 nets, so its figure is
  a global route of the final placement, 38 tracks against 43 for release
  1.4's final placement by the same route. Release 1.4's first global route
  gave 34 against the target of 37, and changes of the clock tree alone
  moved that figure between 33 and 51 (runs 39 to 47), at the page buffer
  pin edges on M6.
- Skew at the slow corner: 70.7 ps in the own clock check, 0.3 ps under the
  target of 71 ps.
- Lowest SRAM clock offset at the fast corner: 5.4 ps, inside the window,
  whose lower bound is 0 ps. Hold at the fast corner: +5.8 ps; the worst
  ends are input port paths.
- Register port turnaround: an access now stays open until `reg_req` is seen
  low, so a new access is accepted later by the two stages that the done
  level crosses (TRM Interface Specification, section 6.2).
- Mutant survivor 106 of the control set: the switch exclusion of the new
  cancel (`switch_now & s4_same_as_s3` stuck at 0, trm_remap) is not caught,
  because no case makes a write meet its page's switch at S3 in the same
  cycle; it needs a better test.
- The case of a write behind a missed read (`merge_cancel`) checks one
  timing; writes after the last beat, short fetch latencies and a write that
  meets its page's switch in the same cycle have no directed case, and the
  random runs did not show that fault (TRM Block Specification, section
  13.3).
- The fault 1 case of the testbench (`miss_full`) fails on release 1.4's RTL
  in only 3 of its 13 promotions; a change of the random sequence before it
  could move them.
- The equivalence tool left revision 3's layout against the patched RTL
  undecided; the proof is the sign-off's `equiv` against the patched
  synthesis (see `tools/`).
- Testbench time: about 28 s for the twelve runs of revision 3's bench on
  an idle machine and about 40 s under the sign-off's load, against the
  40 s budget.
- Scan wire 33,472 um flop to flop (release 1.2: 27,186 um); reversed line
  reads give a 221-cycle quiet demotion; the SRAM views are typical only;
  spare reach inside the macro groups is up to 80 um; metal-only ECOs change
  M1 to M7 (TRM Block Specification, section 13.3).
- The timing model reads hold at the ports up to 11.6 ps better than the
  sign-off on revision 3's layout of run 50, not compared again on run 51's
  (12.3 ps on release 1.4) and setup up to 3.1 ps
  better (`reg_wdata[0]`), because it lumps the long input wires into the
  pin capacitance; the comparison script now pairs every port (TRM
  Integration Datasheet, section 7).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator, Icarus Verilog, KLayout, Yosys with
`read_slang` (revision 3's ECO plan), the Debian packages `patch` and `bc`
and, for `make model`, the Debian package rumur. The synthesis, layout, simulation and
equivalence tools, their versions and which step each one runs are described
in the tool notes in `tools/`.

## Use

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run signoff/trm.toml --only lock,design,bench,coverage,mutants`,
the unit clock gate check on the RTL, the flow through placement, the
equivalence proof of the placed netlist against the RTL, `signoff run --early`
on the placed DEF, the floorplan and scan check with its bad input, the
own checks on their bad inputs, and revision 3's patched bench. The
main make targets are `synth`, `floorplan`, `place`, `place-report`, `cts`,
`route`, `final`, `eco`, `views`, `views-commit`, `picture`, `feed-points`, `sim`, `model`, `equiv`,
`early`, `checks`, `report-idle-clock` and `signoff`. `make signoff` rebuilds the block to GDS,
runs the ECO stage and builds the hand-off views under `build/trm/views`
(GDS, LEF, netlist, SPEF, SDC, a Liberty model for each corner, the SRAM
clock reports and the spare cell list), then runs the sign-off command and
every own check, and then does the same for revision 3 (below). `make views-commit` copies the views that are kept under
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

Revision 3 has the targets `rev3-src` (the patched copy and its
`design.json`), `rev3-sim` (the patched bench), `rev3-sim-release` (the
patched bench on release 1.4's RTL, which must fail), `rev3-synth`,
`rev3-plan`, `rev3` (the ECO on a copy of release 1.4's final database, which
must have the committed digest), `rev3-views`, `rev3-views-commit`,
`rev3-checks`, `rev3-picture` and `signoff-rev3`. Its outputs go under
`build/rev3`. The ECO plan uses Yosys for the generic netlist of its probe
wires.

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
| `views/` | hand-off views of release 1.4 (`make views`), and of release 1.5 in `views/rev3` (`make rev3-views`) |
| `eco/` | ECO procedure (netlist and DEF comparison, start digest) and revision 3's patches, plan and layout scripts |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table and run records |
| `tools/` | tool-specific scripts, make include, notes and log excerpts |
