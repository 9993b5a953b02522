# Arganil-IDFT

Arganil-IDFT is the uplink de-precoder of a 5G base-station baseband SoC: a multi-user inverse-DFT engine
that returns, in natural order, the inverse DFT of every user allocation of a symbol (12 to 3,240 points,
N = 12·2^a·3^b·5^c) for four 100 MHz NR carriers. It is one flat hardened block, `arganil_idft`, on ASAP7
with a seven-layer metal stack (M1 to M7) at 1,105.92 MHz, with three rotating sets of four 256x128 SRAMs,
a radix-5 Winograd butterfly that also serves radix 2, 3 and 4, two twiddle lanes fed by a twiddle generator
sized to them, block floating point and a control ring. The specification is `doc/plan.rst`.

![Floorplan of release 1.2 (run signoff-4): the twelve data SRAMs along the north edge, named by bank and set, with the routing channels between pairs, the keep-out at the north-east corner, the twiddle SRAM on the south edge, the standard cells coloured by unit (grey: buffers and repair cells added in layout), and the 24 clusters of spare cells as magenta squares; made by `make picture`](doc/layout.png)

## Release 1.2

Release 1.2 is commit 7fdca67. It lets software clear ERRORS by writing 1 to bit 16 of STATUS_CLEAR, and ID reads
0x1DF70102 with the revision (0x02) in its low byte; nothing else of the function changes. It is made as an ECO
on the routed database of release 1.1: `rtl/`, `tb/` and the flow stay as release 1.1 has them, `make base`
rebuilds that database and `make base-check` holds it to the digests of the release (`eco/base.sha256`, run
base-1). The change is `eco/rtl.patch` and `eco/tb.patch`, applied to a copy. `eco/make_patch.py` finds, by
proof, the 17 register inputs that the change alters and writes the patch (`eco/patch.txt`), and the ECO stages
(`eco/*.tcl`) place its 93 cells in free sites with every other cell held, remove the 70 gates left without
loads, add 24 clusters of spare cells for later metal-only fixes, and route only the touched nets (run eco-1).

On a clean clone of 7fdca67, `make signoff THREADS=7 SIGNOFF_ARGS=--record` built the base, the patch and the
views, ran the project's own checks and the whole sign-off command with the ECO's configuration
(`signoff/arganil_idft_eco.toml`), and gave `SIGNOFF PASS` (run signoff-4: 30 checks passed, the frozen check among them; antenna, levels, faults and
record not applicable). `signoff run
signoff/arganil_idft_eco.toml --release -j 7` on the same build gave `SIGNOFF PASS` (run release-3: 31 checks passed, the record check among them
with 17 of 17 figures). The frozen
check held the placement, the clock tree, the pins, their order, the outline and the ports of release 1.1: no
cell of release 1.1 moved or changed size, 357 cells were added (93 of the patch, 216 spares, 48 tie cells), the
70 listed gates were removed, and 323 nets were routed anew.

The hand-off views (GDS, LEF abstract, Liberty for the functional and the shift mode at SS, TT and FF, routed
netlist, SPEF, SDC) are built under `build/eco/layout/` by `make full THREADS=7`, and the abstract and the
Liberty models are committed in `views/`, which sign-off's rebuilt check holds equal to the build. No port
changed, and the abstract is that of release 1.1. `doc/integration.rst` says what changed at the registers and
gives the figures of this build. Later commits on main add records and documents and two fixes of the check
plumbing (`make handoff-checks` builds the ECO's views, and the fresh flow builds its stack on a clean clone);
neither changes the layout.

Earlier releases:

- Release 1.1 is commit 61e05e2 (runs signoff-3 and release-2). Its routed database is built from this checkout
  by `make base` (`build/pnr/`); its views and its own sign-off run come from its commit: `git checkout
  61e05e2`, then `make full THREADS=7` or `make signoff THREADS=7`.
- Release 1.0 is commit 3029acb (runs signoff-2 and release-1): `git checkout 3029acb`, then `make full
  THREADS=8` or `make signoff THREADS=8`.

## Targets and results

Every figure is from run signoff-4 (the build of release 1.2, commit 7fdca67) unless the last column names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-4; release-3 with the release bars |
| Frozen layout of release 1.1 | placement, clock tree, pins, pin order, outline and ports kept | kept; 0 cells moved or resized | signoff-4 (frozen) |
| Lone 3,240-point transform | at most 7,600 cycles | 7,449 cycles | signoff-4 (bench `test=workload`) |
| One symbol, worst mix of 13,104 subcarriers | at most 39,400 cycles | 34,540 cycles | signoff-4 (bench `test=workload`) |
| Accuracy, full-scale random input, 53 lengths | at least 60 dB SQNR | 61.9 dB worst (192 PRBs) | `tests/test_model.py` (bit-true model, which the bench matches bit for bit) |
| Setup at SS, 904 ps, with 27 ps uncertainty and 5% OCV | slack >= 0 in both modes | +19.7 ps (functional), +502.3 ps (shift) | signoff-4; shift from release-3 (same build) |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 in both modes | +7.6 ps (FF) | signoff-4 |
| Static IR drop, 6 mW per SRAM, fed at the block edges | at most 2.5% per rail | 2.16% worst rail | signoff-4 |
| Grid share of tracks | at most 25% on M6 and on M7 | 23.5% and 23.2% | signoff-4 (own script) |
| Shapes on M8, M9, V7, V8 in the GDS | none | none | signoff-4 (own script) |
| SLVT share | at most 28% of cells | 10.84% | signoff-4 (own script) |
| Outline | 2.2:1, 52% starting utilization, fixed at RTL freeze | 348.570 x 158.490 um (2.199:1), that of release 1.1 | signoff-4 (frozen, goals) |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.9%, 99.5%; 86.7% and 90.0% | release-3 (same build as signoff-4) |
| Cells | about 50,000 placed | 53,344 synthesized, 62,660 placed (264 of them spare and tie cells) | signoff-4 |

Flat timing across a hierarchy does not apply, because the block is one flat level. Power on the workload is
144.6 mW, 117.9 mW of it in the SRAMs (signoff-4).

Placed cells by class (`scripts/cell_classes.py`, part of `make routed-checks`), release 1.2 against 1.1:

| Class | Release 1.2 | Release 1.1 |
|---|--:|--:|
| Logic of the units | 36,476 | 36,464 |
| Registers (scan flip-flops) | 10,497 | 10,497 |
| Inverters at flip-flop outputs | 4,831 | 4,820 |
| Clock gates | 63 | 63 |
| Clock tree | 753 | 753 |
| Port buffers | 182 | 182 |
| Hold buffers and delay cells | 1,130 | 1,130 |
| Setup repair buffers and rebuilt logic | 8,082 | 8,082 |
| Design-rule repair buffers | 382 | 382 |
| Spare cells | 216 | - |
| Spare tie cells | 48 | - |
| All standard cells (taps, decaps and fill not counted) | 62,660 | 62,373 |

The patch's cells count as unit logic of the ring node and the top level (93 added, 70 removed). The per-unit
table is in `doc/plan.rst` (Size), the spares' kinds, places and distances in `doc/floorplan.rst` (Spare cells).

## What is open

- Size: 62,660 placed cells against the planned 50,000 (25% over), 264 of them spare and tie cells. The
  largest classes left are the setup repair buffers (8,082), most of which timing-driven global placement adds
  on paths of 16 to 25 gates in the compute loop, and the 4,831 inverters behind flip-flop outputs
  (`runs/size-1.rst`).
- Setup margin of the ECO: the new ERRORS count is the block's worst path in the flow's own timing (+5.3 ps
  after three cells changed threshold voltage, against +15.2 ps for release 1.1 by the same measure); sign-off
  reads +19.7 ps (run eco-1, signoff-4).
- Setup repair: 8,082 cells against an aim of under 3,000. Placement regions at the channel mouths and around the
  twiddle table cut them to 5,729 and placed timing to -10 to -31 ps before sizing, but the ECO stage's hold
  repair then moved the dense lane logic and the routed design missed setup by 14.2 ps (`runs/place-4.rst`).
  With the placer's own buffering turned off the design missed by 155 ps after sizing and overflowed in global
  routing (`runs/integrate-1.rst`). Neither is in the flow.
- Inverters behind flip-flop outputs: 4,831. Every ASAP7 scan flip-flop has an inverting output only, and
  sign-off pairs registers by name and polarity, so storing the complement fails its RTL and equivalence checks;
  the synthesis setting that absorbed 242 of them on the release 1.0 netlist added 781 cells on the release 1.1
  one (`runs/polarity-1.rst`).
- Mutants: the draw over all modules is at its bar (26 of 30, where 85% needs 26). Two survivors, the clock
  gates' test input held at 0 and `scan_mode` held at 0 in `scan_en | scan_mode`, stay although the test-mode
  run raises both inputs: with the streams idle no port differs, and the one difference (`out_data` while
  `out_valid` is low) is a value that the specification leaves undefined in test mode (verification chapter).
- The top-level bench cannot see the edge on which a clear acts, so the rule for a clear and an illegal
  descriptor on one edge is held by the ring node's unit bench (`tests/unit/errors/run.sh`), which looks inside
  the node, and not by sign-off's bench.
- The spare cells took the sites of 52 decaps (776 sites of 28,771 decaps), where no free stretch near a
  cluster's centre was wide enough; the static drop still passes, and the dynamic effect was not analysed.
- Longest lone transform at two lanes: a lone 3,072-point (256-PRB) transform takes 8,115 cycles on the bench
  (cycle model 8,028), above 7,600. The requirement's bound names the 3,240-point transform, which takes 7,449
  cycles, so the design is not changed for it (throughput chapter). Three or four lanes keep every lone
  transform within 7,600 (`runs/lanes-1.rst`, `runs/lanes-3.rst`).
- DRC: each draw of the deck covers 112 of the die's 560 windows. On release 1.1 two more draws found no
  violation (`runs/drc-2.rst`); on release 1.0 five draws together judged about 243 distinct windows
  (`runs/drc-1.rst`), so most of the macro row, its channels and the keep-out stay unjudged. Release 1.2 had
  the default draw only.
- Estimates: the SRAMs have typical timing views only, so paths and power through them are estimates;
  1,189 of 33,401 compare points of sign-off's RTL check rest on random cycles (the equivalence proofs of the synthesized and routed netlists are complete).
- The cycle model books 16 turnaround cycles between a user's stages where the RTL takes 32, so the bench runs
  1.4% to 2.1% above the model.
- The placed input unit lies mostly near the middle of the band, not at the west end that the floorplan
  chapter plans; only its peak registers are held beside the sample pins (`runs/place-4.rst`).
- The abstract obstructs the keep-out on M1 to M7, as the hand-off asks, so the monitor that the SoC places
  there overlaps an obstructed area of the block's view; the integration notes leave that to chip level.

## Building and testing

The test command, which CI runs, is

    make check

It runs the model and own-check tests (pytest), the unit benches (the twiddle generator's window bench and the
ring node's ERRORS clear among them), the four-state reset check, the sign-off command's lock, design, bench,
coverage and mutant checks, and the workload and lengths runs of the bench at three and four lanes, all on the
patched copy of release 1.2 (`make eco-src`); then the fresh flow, which lays out the patched RTL from scratch
through placement, proves it equal to that RTL, adds the spare cells and runs sign-off's early check, and the
checks of that placement (floorplan, grid share, SLVT share, cell count, scan shift through every chain).

`make full` builds release 1.2: the base (`make base`, checked by `make base-check`), the patch and the ECO
stages, the GDS and the hand-off views under `build/eco/layout`. `make signoff` does the same from a clean
checkout and then runs the four-state reset check, the project's checks of the routed design (the equivalence
proof against the patched RTL, grid share, SLVT share, cell count and classes, GDS layers, spare distances,
scan shift) and of the views, and the whole sign-off with `signoff/arganil_idft_eco.toml`. `make views-commit`
checks the views against the routed block and copies the abstract and the Liberty views into `views/`, and `make
eco-patch-commit` and `make base-digest-commit` rewrite the generated `eco/patch.txt` and `eco/base.sha256`.
`make bench` runs every run of the bench at the shipped two lanes, `make bench LANES=N` at another count, and
`make bench-lanes` at 2, 3 and 4.

The project needs the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off),
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, Yosys,
OpenROAD, KLayout's Python module, Python 3 with NumPy and pytest, and the ASAP7 kit with its flow platform
at `$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst` and its chapters), design review, integration notes |
| `model/` | bit-true reference model, bank placement proof, cycle model, vector generator |
| `rtl/` | SystemVerilog, one module per file (release 1.1; release 1.2 adds `eco/rtl.patch`) |
| `tb/` | top-level testbench (release 1.1; release 1.2 adds `eco/tb.patch`) and SRAM simulation models |
| `tests/` | pytest tests, unit benches, vectors (`tests/cases/`) |
| `constraints/` | SDC by mode |
| `flow/` | make-driven flow, one Tcl script per stage, and the stack script (release 1.1, unchanged) |
| `eco/` | release 1.2: the RTL and bench patches, the patch generator and its output, the ECO stages, the spare cells, the base digests |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations of release 1.1 and of the ECO, and the specification's locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `views/` | abstract and Liberty views of the release build, generated by `make views-commit` |
| `tools/` | the make include and scripts that call the tools |
