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

![Routed block of revision 2, run 21](doc/img/trm_rev2_routed.png)

The picture is the routed layout of revision 2 (release 1.3) that run 21
signed off, drawn by `scripts/block_picture.py` (`make rev2-picture`). Grey
shading is the standard-cell density, the red squares are the 88 spare cell
clusters, and the blue squares are the eleven spare cells that the ECO of
revision 2 connected. The remap ways stand along the south edge, each a tag
macro beside an entry macro, with the heat counter banks in the north-west
and the page buffer north of centre. The coloured marks outside the outline
are the signal pins: host on the west, memory on the east, compression
engine on the north, and register port, clocks, resets and scan on the
south. Release 1.2's picture, from run 18, is `doc/img/trm_routed.png`.

## Status

Release 1.3 is revision 2 of the die, a metal-only ECO on the final layout
of release 1.2. It keeps a failed promotion visible in STATUS bit 6 until
software clears it with a write of bit 6 at 1 (or a core reset clears it),
and ID reads 0x54524D02 (TRM Interface Specification, section 9.3; TRM
Block Specification, sections 14.4 and 14.5). The frozen RTL and
constraints of release 1.2 are unchanged; the layout scripts and own checks
changed only where revision 2 needs them (the spare list's use column, the
design file of the own checks, the scan check's list of used spare flops),
and release 1.2's hand-off views rebuild equal. The change lives in `eco/`: the
RTL and testbench patches, the ECO script, the register-by-register netlist
comparison and the digest of release 1.2's final DEF, from which make
starts the ECO.

Revision 2 is **signed off**. Run 21, `signoff run signoff/trm_rev2.toml
--record -j 14` on the build of commit 92bc9e5, ended SIGNOFF PASS with 30
checks passed, among them `frozen` (ports, pins, outline, placement, base
layers and clock tree unchanged against release 1.2's final DEF, M8, M9, V7
and V8 untouched, the spare flop the only excepted cell) and `goals` (0
cells added, removed, moved or resized; 33 nets rerouted, at most 33). Its
figures are recorded in `runs/signoff.csv` (commit dead1d0). Every own check
then passed on revision 2's layout with the patched sources
(`make rev2-checks`). The release run (run 22), `signoff run
signoff/trm_rev2.toml --release -j 14` on the same build at commit dead1d0,
ended SIGNOFF PASS with 31 checks passed, `record` among them (82
minutes). Release 1.3 is commit 2f431d2 ("Release 1.3"). CI
(`HOME= bash .ci/run`) passed 13 of 13 steps at commit 10ad509; the later
commits change only documents, records and the picture.

`make signoff` from a clean checkout, which rebuilds and signs off release
1.2 and then revision 2 with every own check, was **not run** for this
release: one whole run of both configurations takes about four and a half
hours on this machine. Release 1.2's sign-off of the same start layout is
runs 18 and 19.

Release 1.2 (commit 4816b5f) stays signed off by runs 18 and 19, and
`signoff/trm.toml` signs it off unchanged. The ECO's start, release 1.2's
final layout rebuilt by make from the frozen sources, equals the released
final DEF (SHA-256 f8346a4f..., checked by `make rev2-start`, which fails on
a DEF with one line changed).

### Changes since release 1.2

- STATUS bit 6 is set by a failed promotion and cleared only by a register
  write of STATUS with bit 6 at 1, one edge after the write, or by a core
  reset; a failure at the clear's edge wins. A completed promotion no longer
  clears it. ID is 0x54524D02. The register of the bit stays in the
  migration unit behind its clock gate; the clear comes from the register
  unit, is registered on the ungated clock and opens the unit's gate for
  the edge that applies it.
- The patched copy, synthesized with the release's synthesis script,
  differs from release 1.2 in `promotion_failed_q`, `rdata_core_q[0]` and
  `[1]` and the new `failed_clear_q` (`make rev2-compare`); the change of
  `unit_enable_q` is not seen by the simulation-based comparison and comes
  from the RTL patch.
- Eleven spare cells of five clusters (2 NOR2, 3 NAND2, 4 INV, 1 OAI21 and
  1 DFFHQN, 0.4 to 13.2 um from their aims) and five rewired pins of
  existing cells implement the cones. No cell is added, removed, moved or
  resized; 33 nets are routed again, on M1 to M7 and V1 to V6 (13 masks);
  M8, M9, V7 and V8 are unchanged.
- The testbench adds the bit 6 and ID checks inside its twelve runs; on
  release 1.2's RTL 4 runs fail (run 20), and on the patched copy all pass.
- Hand-off views of revision 2 are in `views/rev2/`; the spare list there
  says which spare cells are used.

### Open items

- Masks: the ECO changes M1 to M7 and V1 to V6 (13 masks). The router
  routes every touched net again whole, and several of them are long nets
  of release 1.2 up to M6; holding more masks needs the unchanged branches
  of those nets kept and only the new branches spliced in, which was not
  done (specification, section 14.5).
- The clean-checkout `make signoff` of both configurations was not run (see
  above).
- The register-by-register comparison is a simulation; it did not see the
  change of `u_migrate.unit_enable_q`, which comes from the RTL patch, and
  the sign-off's equivalence check is the proof (specification, 14.5).
- Testbench time: the sign-off measured 31.0 s for the twelve runs of
  revision 2 (29.9 s for release 1.2), under the 40 s budget; one after
  another on this machine, under load, they took 46.9 to 47.9 s (release
  1.2's 43.6 to 43.7 s), over it.
- Setup margin: +56.3 ps at the slow corner, as in release 1.2, which is
  17.9 ps less than release 1.1's +74.2 ps. At the typical and fast corners
  the worst path is now the ECO's gate enable path (+209.2 and +295.1 ps,
  against +214.7 and +299.1).
- Global route overflow: 37 tracks in release 1.2's routing, in front of the
  page buffer pin edges on M6; the ECO's incremental route reports no
  overflow figure, and detailed routing left no violation.
- Lowest SRAM clock offset at the fast corner: 6.2 ps, unchanged.
- Mutant survivors: 4 of 30 and 1 of 20, the same as release 1.2's; the two
  that leave a unit clock running fail `make check-gates`.
- Spare cell reach: 74% of the standard cells lie within 15 um of a
  cluster; the logic inside the macro groups lies up to 80 um away.
- Line reads answered in reverse order give a 221-cycle quiet demotion,
  against the goal of 220 (design review V2, specification 13.3).
- The SRAM views are typical only, so every figure through an SRAM is an
  estimate.

The table gives each target of the specification against its measured
figure for revision 2 from run 21 and `make rev2-checks`, with release
1.2's from run 18 where they differ.

| Target | Limit | Measured (revision 2, run 21) | Check |
|---|---|---|---|
| Core clock, setup | 1.25 ns | met in `func` and `shift` at every corner; worst +56.3 ps (`func`, slow), +209.2 typical, +295.1 fast (1.2: +56.3, +214.7, +299.1); `shift` +324.5 ps slow | sign-off `slack` |
| Hold | 0 ps | met in both modes; worst +14.8 ps (fast), +38.8 slow (1.2: +14.9, +38.6) | sign-off `slack` |
| ECO: cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | sign-off `frozen`, `goals` |
| ECO: nets rerouted | at most 33 (the plan) | 33 | sign-off `frozen`, `goals` |
| ECO: frozen items | unchanged | ports, pins, outline, placement, base layers, clock tree, M8, M9, V7, V8 unchanged | sign-off `frozen` |
| ECO start | release 1.2's final DEF | equal (SHA-256 f8346a4f...) | `make rev2-start` |
| Hit throughput | 51.2 GB/s | 51.20 GB/s | bench `test=workload` |
| Remap-hit latency | at most 7 cycles | 6 cycles, every hit of the workload | bench `test=workload` |
| Redirect decision | within one cycle | one cycle (S3) | by construction; bench `test=merge_cancel` |
| Page migration, quiet | at most 220 cycles each (goal) | 198 demotion, 167 promotion; 227 under load | bench; sign-off `goals` |
| Cells | about 48,000 | 53,342 after synthesis of release 1.2 at `REPLAY_DEPTH` 8; 53,458 for the patched copy; 1,936 spare cells besides, 11 of them used | synthesis |
| Outline | 1.25 tall to wide, 54% | die 186.624 x 233.280 um (43,535.6 um2, limit 43,536), 60.2% final | sign-off `size`, `goals` |
| Insertion delay | at most 341 ps (release 1.2) | 325.1 ps slow, 202.6 ps fast | `make check-clock` |
| Skew, flops and SRAM clock pins | at most 71 ps (release 1.2) | 65.1 ps slow, 40.6 ps fast | `make check-clock` |
| SRAM clock offset | window of the specification, section 8.3 | 13.8 to 50.6 ps early (slow), 6.2 to 30.7 ps (fast), all 20 pins within | `make check-sram-clock` |
| Hold buffers | under 10% of cell area | 7.92% | `make check-cells` |
| SLVT cells | at most 25% | 0% | `make check-cells` |
| Idle power | at most 15% of full load | 5.57% (1.36 mW idle, 24.4 mW full load, standard cells, typical corner), as in release 1.2; every unit clock gate closed through the idle window | `make check-power`, `make check-gates` |
| Static IR drop | at most 3% per rail | 2.15% (VDD), 2.12% (VSS) | sign-off `ir` |
| Equivalence, RTL and layout | proved | proved against the patched synthesis (18,604 registers) and the patched RTL | sign-off `equiv`, `rtl` |
| Scan chains | 32, shift through each | all 32 shift, 18,591 scan flops; 8 synchronizer stages and 176 spare flops outside the chains, of which the ECO took `spare_x03_y04_dffhqn_01` | `make check-scan` |
| Mutants | 85% of 30, 70% of 20 | 87% (26 of 30), 95% (19 of 20) | sign-off `mutants` |
| Coverage | 90% | 99.4% of lines, 98.5% of branches | sign-off `coverage` |
| Bench time | all runs under 40 s | 31.0 s in the sign-off's run | sign-off `bench` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Hand-off views | equal to the committed ones | 9 of 9 equal (`views/rev2`) | sign-off `rebuilt` |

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
on the placed DEF, the floorplan and scan check with its bad input, the
own checks on their bad inputs, and for revision 2 the patched sources, the
netlist comparison and `signoff run signoff/trm_rev2.toml --only
design,bench`. The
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

Revision 2 has targets of its own: `rev2-src` (the patched copy),
`rev2-sim` and `rev2-sim-release` (the patched bench on the patched copy,
and on release 1.2's RTL, where it must fail), `rev2-synth`, `rev2-compare`
(register-by-register comparison with release 1.2), `rev2-start` and
`rev2-start-selftest` (the start's digest), `rev2` (the ECO on the final
layout), `rev2-views`, `rev2-views-commit`, `rev2-picture` and
`rev2-checks`. `make signoff` runs the sign-off and the own checks of
release 1.2 and then those of revision 2 (`make signoff-rev2`).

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
| `views/` | hand-off views of release 1.2 (`make views`); `views/rev2/` those of revision 2 (`make rev2-views`) |
| `eco/` | revision 2: RTL and testbench patches, ECO script, netlist and DEF comparison, start digest |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table and run records |
| `tools/` | tool-specific scripts, make include, notes and log excerpts |
