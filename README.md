# Arganil-IDFT

Arganil-IDFT is the uplink de-precoder of a 5G base-station baseband SoC: a multi-user inverse-DFT engine
that returns, in natural order, the inverse DFT of every user allocation of a symbol (12 to 3,240 points,
N = 12·2^a·3^b·5^c) for four 100 MHz NR carriers. It is one flat hardened block, `arganil_idft`, on ASAP7
with a seven-layer metal stack (M1 to M7) at 1,105.92 MHz, with three rotating sets of four 256x128 SRAMs,
a radix-5 Winograd butterfly that also serves radix 2, 3 and 4, two twiddle lanes fed by a twiddle generator
sized to them, block floating point and a control ring. The specification is `doc/plan.rst`.

![Floorplan of release 1.3 (run signoff-5): the twelve data SRAMs along the north edge, named by bank and set, with the routing channels between pairs, the keep-out at the north-east corner, the twiddle SRAM on the south edge, the standard cells coloured by unit (grey: buffers and repair cells added in layout), the spare cells left as magenta squares and the ten spares that the metal fix of release 1.3 uses as larger green squares; made by `make picture`](doc/layout.png)

## Release 1.3

Release 1.3 is commit 7751de8. CTRL[1] (halt on error) makes the engine stop taking descriptors at the first
illegal one, as if software had cleared CTRL.enable on its count edge, and ID reads 0x1DF70103; nothing else of
the function changes. It is made in metal alone on the routed database of release 1.2: every cell of release
1.2 stays where it is and as it is, fill and decaps included, and the change is wired from the spare cells that
release 1.2 placed. `make eco-full` rebuilds release 1.2's database, and `make metal-base-check` holds it to the
digests of that release (`eco/metal/base.sha256`). The change is `eco/metal/rtl.patch` and
`eco/metal/tb.patch`, applied to a copy after release 1.2's patches. `eco/metal/spare_patch.py` finds, by proof,
the three register inputs that the change alters and the new register, finds the base nets that decide their
new logic, maps that logic onto the spare kinds and gives each gate the nearest free spare of its kind, and
proves every patched input equal to the new netlist (`eco/metal/patch.txt`). The metal stages
(`eco/metal/*.tcl`) connect ten spares (six AO22, two inverters, a NOR2 and the scan flip-flop that holds CTRL[1],
on the clock leaf of the nearest ring node register and in scan chain 5) and route the 31 touched nets on M1 to
M4 while every other net keeps its wire (run metal-1). The masks of M1 to M4 and V1 to V3 change; the base
layers and V4, M5, V5, M6, V6 and M7 are release 1.2's.

On a clean clone of 7751de8, `make signoff THREADS=7 SIGNOFF_ARGS=--record` built release 1.1's base, release
1.2's patch, the metal fix and the views, ran the project's own checks and the whole sign-off command with the
metal fix's configuration (`signoff/arganil_idft_metal.toml`), and gave `SIGNOFF PASS` (run signoff-5: 30 checks
passed, the frozen check among them; antenna, levels, faults and record not applicable). `signoff run signoff/arganil_idft_metal.toml --release -j 7` on the same build gave `SIGNOFF PASS` (run release-4: 31 checks passed, the record check among them with 17 of 17 figures). The frozen
check held the base layers (every cell, fill and decaps included, in its place), the placement, the clock tree
(with the one listed sink added), the pins, their order, the outline, the ports and the wires and vias of V4 to
M7 of release 1.2: 0 cells added, removed, moved or resized, and 31 nets routed anew.

The hand-off views (GDS, LEF abstract, Liberty for the functional and the shift mode at SS, TT and FF, routed
netlist, SPEF, SDC) are built under `build/metal/layout/` by `make full THREADS=7`, and the abstract and the
Liberty models are committed in `views/`, which sign-off's rebuilt check holds equal to the build. No port
changed, and the abstract holds the pins, outline and obstructions of release 1.2. `doc/integration.rst` says
what changed at the registers and in the masks, and gives the figures of this build. Later commits on main add
records and documents, the DRC window record and one fix of the check plumbing (`make check` runs release
1.2's ERRORS unit bench on release 1.2's RTL, whose ID it reads); none changes the layout.

Earlier releases:

- Release 1.2 is commit 7fdca67 (runs signoff-4 and release-3). Its routed database and views are built from this
  checkout by `make eco-full` (`build/eco/layout/`); its own sign-off run comes from its commit: `git checkout
  7fdca67`, then `make signoff THREADS=7`.
- Release 1.1 is commit 61e05e2 (runs signoff-3 and release-2). Its routed database is built from this checkout
  by `make base` (`build/pnr/`); its views and its own sign-off run come from its commit: `git checkout
  61e05e2`, then `make full THREADS=7` or `make signoff THREADS=7`.
- Release 1.0 is commit 3029acb (runs signoff-2 and release-1): `git checkout 3029acb`, then `make full
  THREADS=8` or `make signoff THREADS=8`.

## Targets and results

Every figure is from run signoff-5 (the build of release 1.3, commit 7751de8) unless the last column names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-5; release-4 with the release bars |
| Metal-only fix on release 1.2 | base layers, placement, clock tree, pins, pin order, outline, ports and M6, M7 kept; no cell added, removed, moved or resized | kept, with V4, M5 and V5 as well; 0 cells added, removed, moved or resized; 31 nets rerouted | signoff-5 (frozen, goals) |
| Lone 3,240-point transform | at most 7,600 cycles | 7,449 cycles | signoff-5 (bench `test=workload`) |
| One symbol, worst mix of 13,104 subcarriers | at most 39,400 cycles | 34,540 cycles | signoff-5 (bench `test=workload`) |
| Accuracy, full-scale random input, 53 lengths | at least 60 dB SQNR | 61.9 dB worst (192 PRBs) | `tests/test_model.py` (bit-true model, which the bench matches bit for bit) |
| Setup at SS, 904 ps, with 27 ps uncertainty and 5% OCV | slack >= 0 in both modes | +19.0 ps (functional), +499.4 ps (shift) | signoff-5 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 in both modes | +7.6 ps (FF) | signoff-5 |
| Static IR drop, 6 mW per SRAM, fed at the block edges | at most 2.5% per rail | 2.16% worst rail | signoff-5 |
| Grid share of tracks | at most 25% on M6 and on M7 | 23.5% and 23.2% | signoff-5 (own script) |
| Shapes on M8, M9, V7, V8 in the GDS | none | none | signoff-5 (own script) |
| SLVT share | at most 28% of cells | 10.84% | signoff-5 (own script) |
| Outline | 2.2:1, 52% starting utilization, fixed at RTL freeze | 348.570 x 158.490 um (2.199:1), that of release 1.1 | signoff-5 (frozen, goals) |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100%, 99.7%; 86.7% and 90.0% | signoff-5 |
| Cells | about 50,000 placed | 53,486 synthesized, 62,660 placed (254 of them spare and tie cells left) | signoff-5 |

Flat timing across a hierarchy does not apply, because the block is one flat level. Power on the workload is
144.5 mW, 117.9 mW of it in the SRAMs (signoff-5).

Placed cells by class (`scripts/cell_classes.py`, part of `make routed-checks`), release 1.3 against 1.2:

| Class | Release 1.3 | Release 1.2 |
|---|--:|--:|
| Logic of the units | 36,484 | 36,476 |
| Registers (scan flip-flops) | 10,498 | 10,497 |
| Inverters at flip-flop outputs | 4,832 | 4,831 |
| Clock gates | 63 | 63 |
| Clock tree | 753 | 753 |
| Port buffers | 182 | 182 |
| Hold buffers and delay cells | 1,130 | 1,130 |
| Setup repair buffers and rebuilt logic | 8,082 | 8,082 |
| Design-rule repair buffers | 382 | 382 |
| Spare cells | 206 | 216 |
| Spare tie cells | 48 | 48 |
| All standard cells (taps, decaps and fill not counted) | 62,660 | 62,660 |

The ten spares that the fix uses count as cells of the ring node: the flip-flop as a register, the inverter on
its output as a flip-flop-output inverter and the other eight as logic. The per-unit table is in `doc/plan.rst`
(Size), the spares' kinds, places, use and distances in `doc/floorplan.rst` (Spare cells).

## What is open

- Size: 62,660 placed cells against the planned 50,000 (25% over), 254 of them spare and tie cells left after
  the metal fix. The largest classes left are the setup repair buffers (8,082), most of which timing-driven
  global placement adds on paths of 16 to 25 gates in the compute loop, and the 4,832 inverters behind
  flip-flop outputs (`runs/size-1.rst`).
- Setup margin: the ERRORS count that release 1.2's patch rebuilt is still the block's worst path (+19.0 ps at
  sign-off, against +22.3 ps on release 1.1); the metal fix's own paths keep 93 ps in the flow's timing (run
  metal-1).
- Setup repair: 8,082 cells against an aim of under 3,000. Placement regions at the channel mouths and around the
  twiddle table cut them to 5,729 and placed timing to -10 to -31 ps before sizing, but the ECO stage's hold
  repair then moved the dense lane logic and the routed design missed setup by 14.2 ps (`runs/place-4.rst`).
  With the placer's own buffering turned off the design missed by 155 ps after sizing and overflowed in global
  routing (`runs/integrate-1.rst`). Neither is in the flow.
- Inverters behind flip-flop outputs: 4,832. Every ASAP7 scan flip-flop has an inverting output only, and
  sign-off pairs registers by name and polarity, so storing the complement fails its RTL and equivalence checks;
  the synthesis setting that absorbed 242 of them on the release 1.0 netlist added 781 cells on the release 1.1
  one (`runs/polarity-1.rst`).
- Spare kinds: the fix used six of the eight AO22 of the two regions by the ring node and no NAND2 or XOR2, so the
  ring node's registers are now up to 53.8 um from an unused AO22. The floorplan chapter asks for three AO22
  and one NAND2 a cluster in the next base layers; release 1.2's spares cannot change in a metal fix.
- Mutants: the draw over all modules is at its bar (26 of 30, where 85% needs 26). Two survivors, the clock
  gates' test input held at 0 and `scan_mode` held at 0 in `scan_en | scan_mode`, stay although the test-mode
  run raises both inputs: with the streams idle no port differs, and the one difference (`out_data` while
  `out_valid` is low) is a value that the specification leaves undefined in test mode (verification chapter).
- The top-level bench cannot see the edge on which a clear of ERRORS or the halt's clear of CTRL.enable acts.
  Three faults of the halt edge (a clear one edge early, a clear that uses the halt written on its own edge, and
  a CTRL write that wins over the clear) pass sign-off's bench; the ring node's unit benches
  (`tests/unit/errors`, `tests/unit/halt`), which look inside the node, fail on them and run in `make check`.
- The equivalence job gives the spare flip-flop that holds CTRL[1] its register's synthesized name in its copy
  of the netlist, because the checker found no proof in 1,800 s without it (`tools/README.rst`); sign-off's
  equiv check ran on the unchanged netlist.
- The spare cells took the sites of 52 decaps (776 sites of 28,771 decaps), where no free stretch near a
  cluster's centre was wide enough; the static drop still passes, and the dynamic effect was not analysed.
- Longest lone transform at two lanes: a lone 3,072-point (256-PRB) transform takes 8,115 cycles on the bench
  (cycle model 8,028), above 7,600. The requirement's bound names the 3,240-point transform, which takes 7,449
  cycles, so the design is not changed for it (throughput chapter). Three or four lanes keep every lone
  transform within 7,600 (`runs/lanes-1.rst`, `runs/lanes-3.rst`).
- DRC: each draw of the deck covers 112 of the die's 560 windows. On release 1.3 the default draw and seeds 2
  to 5 found no violation, and judged 17 of the 18 windows that hold the rewired nets; window (25, 1) of the
  35 x 16 grid was judged by none, where the router's own check found no violation (run drc-3). Most of the macro row, its channels and the
  keep-out stay unjudged, as on earlier releases (`runs/drc-1.rst`, `runs/drc-2.rst`).
- Estimates: the SRAMs have typical timing views only, so paths and power through them are estimates;
  1,192 of 33,404 compare points of sign-off's RTL check rest on random cycles (the equivalence proofs of the
  synthesized and routed netlists are complete).
- The cycle model books 16 turnaround cycles between a user's stages where the RTL takes 32, so the bench runs
  1.4% to 2.1% above the model.
- The placed input unit lies mostly near the middle of the band, not at the west end that the floorplan
  chapter plans; only its peak registers are held beside the sample pins (`runs/place-4.rst`).
- The abstract obstructs the keep-out on M1 to M7, as the hand-off asks, so the monitor that the SoC places
  there overlaps an obstructed area of the block's view; the integration notes leave that to chip level.

## Building and testing

The test command, which CI runs, is

    make check

It runs the model and own-check tests (pytest), the unit benches (the twiddle generator's window bench, the
ring node's ERRORS clear on release 1.2 and its halt on error on release 1.3 among them), the four-state reset
check, the sign-off command's lock, design, bench, coverage and mutant checks, and the workload and lengths runs
of the bench at three and four lanes, all on the patched copy of release 1.3 (`make metal-src`); then the fresh
flow, which lays out the changed RTL from scratch through placement, proves it equal to that RTL, adds the spare
cells and runs sign-off's early check, and the checks of that placement (floorplan, grid share, SLVT share, cell
count, scan shift through every chain).

`make full` builds release 1.3: release 1.1's base (`make base`, checked by `make base-check`), release 1.2's
patch and ECO stages (checked by `make metal-base-check`), the patch onto the spares and the metal stages, the
GDS and the hand-off views under `build/metal/layout`. `make signoff` does the same from a clean checkout and then
runs the four-state reset check, the project's checks of the routed design (the equivalence proof against the
changed RTL, grid share, SLVT share, cell count and classes, GDS layers, spares used and left and their
distances, scan shift) and of the views, and the whole sign-off with `signoff/arganil_idft_metal.toml`. `make
views-commit` checks the views against the routed block and copies the abstract and the Liberty views into
`views/`, and `make metal-patch-commit` and `make metal-digest-commit` rewrite the generated
`eco/metal/patch.txt` and `eco/metal/base.sha256`. `make bench` runs every run of the bench at the shipped two
lanes, `make bench LANES=N` at another count, and `make bench-lanes` at 2, 3 and 4.

The project needs the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off),
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, Yosys and ABC,
OpenROAD, KLayout's Python module, Python 3 with NumPy, SymPy and pytest, and the ASAP7 kit with its flow
platform at `$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst` and its chapters), design review, integration notes |
| `model/` | bit-true reference model, bank placement proof, cycle model, vector generator |
| `rtl/` | SystemVerilog, one module per file (release 1.1; release 1.2 adds `eco/rtl.patch`, release 1.3 `eco/metal/rtl.patch`) |
| `tb/` | top-level testbench (release 1.1; releases 1.2 and 1.3 add `eco/tb.patch` and `eco/metal/tb.patch`) and SRAM simulation models |
| `tests/` | pytest tests, unit benches, vectors (`tests/cases/`) |
| `constraints/` | SDC by mode |
| `flow/` | make-driven flow, one Tcl script per stage, and the stack script (release 1.1, unchanged) |
| `eco/` | release 1.2: the RTL and bench patches, the patch generator and its output, the ECO stages, the spare cells, the base digests; `eco/metal/`: the same for the metal fix of release 1.3 |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations of release 1.1, of the ECO (release 1.2) and of the metal fix (release 1.3), and the specification's locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `views/` | abstract and Liberty views of the release build, generated by `make views-commit` |
| `tools/` | the make include and scripts that call the tools |
