# Arganil-IDFT

Arganil-IDFT is the uplink de-precoder of a 5G base-station baseband SoC: a multi-user inverse-DFT engine
that returns, in natural order, the inverse DFT of every user allocation of a symbol (12 to 3,240 points,
N = 12·2^a·3^b·5^c) for four 100 MHz NR carriers. It is one flat hardened block, `arganil_idft`, on ASAP7
with a seven-layer metal stack (M1 to M7) at 1,105.92 MHz, with three rotating sets of four 256x128 SRAMs,
a radix-5 Winograd butterfly that also serves radix 2, 3 and 4, two twiddle lanes fed by a twiddle generator
sized to them, block floating point and a control ring. The specification is `doc/plan.rst`.

![Floorplan of release 2.1 (the layout of run signoff-8): the twelve data SRAMs along the north edge, named by bank and set, with the routing channels between pairs, the keep-out at the north-east corner, the twiddle SRAM on the south edge, the standard cells coloured by unit (grey: buffers and repair cells added in layout), the spare cells as magenta squares, the four spares that the metal fix used as black squares and the nets that it rerouted in yellow; made by `make picture`](doc/layout.png)

## Release 2.1

Release 2.1 is commit 64aa322: release 2.0's routed layout with the fix of review finding V1 made in metal from
its spare cells. Release 2.0 (commit 1ed9160) kept V1: a core reset that cuts a compute window, followed by a
twiddle table write in window cycle 0, leaves a macro selected by the compute loop's unreset second read group,
and the next allocation's output is wrong. The RTL fix (commit 0ee3ae8) resets that group with the core reset.
Chip integration keeps release 2.0's abstract and base layers, so the fix is wired as a metal-only change:

- `make full` builds release 2.0 from its own commit at four threads under `build/release_2.0/`, and stops unless
  its routed netlist and DEF equal the digests recorded from release 2.0's release build (`eco/metal/release_2.0.sha256`,
  run signoff-7). `rtl/` is release 2.1's function.
- `eco/metal/spare_patch.py` compares release 2.0's synthesized netlist with that of `rtl/` endpoint by endpoint
  (24,689 endpoints, 7,332 restructured ones proved equal) and finds the four D inputs of `second_read_ce`
  changed. Four spare AO22 cells, used as AND2 of the old input and the inverted synchronized core reset, take
  them (clusters `c2r1_0` and `c1r0_1`), each proved equal to the new netlist (`eco/metal/patch.txt`).
- The 11 nets that the fix touches are routed on M2 and M3 with every other net held, so the masks M1, V1, M2,
  V2 and M3 change and V3 to M7 and every base layer are kept (`make mask-changes`). Eleven spare clusters
  whose tie nets reach M4 offer no spare to such a fix (run metal-2).
- The fix has its own sign-off configuration, `signoff/arganil_idft_metal.toml`, with the same locked limits,
  a frozen table from release 2.0's routed DEF (base layers, placement, clock tree, pins, pin order, outline,
  ports, layers V3 to M7) and goals of no cell added, removed, moved or resized. ID still reads 0x1DF70103,
  since no register changed; the integration notes name the layout revision and give the erratum.

On a clean clone of 64aa322, `make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` built release 2.0's
base, the fix, its GDS and views, ran the reset check and the project's checks of the routed design, and the
sign-off command gave `SIGNOFF PASS` with the frozen check applicable (run signoff-8: 30 checks passed; antenna,
levels, faults and record not applicable). The project's checks passed on that build except the timing model
check of the views, which fails on the three figures of release 2.0 (below), so `make signoff` still ends with
an error after the verdict. `signoff run signoff/arganil_idft_metal.toml --release -j 8` on the same build gave
`SIGNOFF PASS` (run release-6: 31 checks passed, the record check among them with 17 of 17 figures). The
machine's build cache that held this build was later emptied; the same make call on a new clean clone of
64aa322 gave the same verdict and the same 15 recorded figures (run signoff-9), and the release run on that
build gave `SIGNOFF PASS` again (run release-7: 31 passed, record 17 of 17). Release 2.1 is therefore commit
64aa322.

Each netlist is proved against its own RTL: release 2.1's routed netlist against `rtl/` at 64aa322 (`make
metal-equivalence`) and release 2.0's against the RTL of 1ed9160 (`make base-equivalence`); both are
equivalent. The first proof needs the four registers that synthesis names by their new kind renamed in the
checker's copy of the netlist, as the patch lists them; without the renames the checker found no relation in
its time (run metal-2), so that proof counts as a miss below. Sign-off's own equivalence check passed on the
unchanged netlist. The review bench's `table_cut` case at the ports of the routed netlists (`make
table-cut-netlist`, run gatecut-1) fails on release 2.0's netlist (76 of 83 output beats wrong) and passes on
release 2.1's.

The erratum of releases 1.0 to 2.0 has a software workaround: a second core reset after the last table write
and before CTRL.enable is set. The review bench's run `table_cut_reset` shows it on release 2.0's RTL (run
v1-1), and the integration notes give it. `make check` runs `make v1-check`, the `table_cut` case with the
window probe and the workaround run on `rtl/`, which fails on release 2.0's RTL.

The independent review of the fix (design review, release 2.1) worked a core reset in each window cycle
followed by a table write in window cycle 0, refused table writes in every window cycle of the longest
transform, core and ring resets in mid-traffic, scan and the patch itself, on the fixed RTL and on the routed
netlist in lockstep with it, and found no failing case (run review21-1).

The cycle model now issues a user's stages as the scheduler does (32 turnaround cycles for five or six stages,
28 for fewer) and agrees with the workload bench within 11 cycles at two, three and four lanes on the mixes of
`tests/cases` (run cycles-1). On the worst mix of three and four lanes it costs 93 cycles more than the bench
(run cycles-2).

Later commits on main add records, documents, the review benches and report scripts; none changes the layout,
the flow or the sign-off configuration.

## Targets and goals

Every figure is from run signoff-8 (clean clone of commit 64aa322) unless the last column names another run.

| Target or goal | Specification or aim | Release 2.1 | Release 2.0 (signoff-7, 1ed9160) | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | signoff-8 and signoff-9 (rebuilt); release-6 and release-7 with the release bars |
| Cells added, removed, moved, resized | goal: 0 | 0, 0, 0, 0 (11 nets rerouted) | - | signoff-8 (frozen) |
| Pins, pin order, outline, ports, base layers, V3 to M7 | those of release 2.0 | 0 changes | - | signoff-8 (frozen) |
| Pins against release 1.3's abstract | unchanged | 0 differences | 0 | signoff-8 (`scripts/check_pins.py`) |
| Lone 3,240-point transform | at most 7,600 cycles | 7,449 cycles | 7,449 | signoff-8 (bench `test=workload`) |
| One symbol, worst mix of 13,104 subcarriers | at most 39,400 cycles | 34,540 cycles | 34,540 | signoff-8 (bench `test=workload`) |
| Accuracy, full-scale random input, 53 lengths | at least 60 dB SQNR | 61.9 dB worst (192 PRBs) | same | `tests/test_model.py` |
| Setup at SS, 904 ps, 27 ps uncertainty, 5% OCV | slack >= 0 in both modes; goal: release 2.0's +38.2 ps functional | +38.2 ps (functional), +475.0 ps (shift) | +38.2, +475.0 ps | signoff-8 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 in both modes | +7.1 ps (FF), +27.7 ps (SS) | +5.9 ps (FF) | signoff-8 |
| Static IR drop, 6 mW per SRAM, fed at the block edges | at most 2.5% per rail | 2.06% worst rail | 2.06% | signoff-8 |
| Grid share of tracks | at most 25% on M6 and on M7 | 23.5% and 23.2% | same | signoff-8 (own script) |
| Shapes on M8, M9, V7, V8 in the GDS | none | none | none | signoff-8 (own script) |
| SLVT share | at most 28% of cells | 5.30% | 5.30% | signoff-8 (own script) |
| Die area | 55,240 to 55,250 um2 | 55,245 um2 (348.570 x 158.490 um) | same | signoff-8 |
| Power, workload run | goal: at most 144.545 mW | 144.518 mW, unchanged | 144.518 mW | signoff-8 |
| Placed cells | goal: at most release 2.0's 61,546 (plan: about 50,000) | 61,546 | 61,546 | signoff-8 |
| Setup repair cells | aim of release 2.0: at most 3,000 | 4,535 (missed in release 2.0) | 4,535 | signoff-8 (`scripts/cell_classes.py`) |
| Cell area, wire length, clock power | reported | 9,819 um2, 772,162 um, 4.05 mW | 9,819 um2, 771,919 um, 4.05 mW | signoff-8 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.95%, 99.54%; 90.0% and 90.0% | same | signoff-8 |

Flat timing across a hierarchy does not apply, because the block is one flat level. The workload power
includes 117.96 mW in the SRAMs. The worst hold path is release 2.0's (from `smp_data[18]`); sign-off refers its
input delay to another register's clock pin in release 2.1, 1.2 ps later (integration notes).

## Cells by class

Placed cells by class (`scripts/cell_classes.py`, part of `make routed-checks`), release 2.1 against 2.0. The
four spares that the fix used count as logic of the compute loop.

| Class | Release 2.1 | Release 2.0 |
|---|--:|--:|
| Logic of the units | 37,831 | 37,827 |
| Registers (scan flip-flops) | 11,286 | 11,286 |
| Inverters at flip-flop outputs | 5,052 | 5,052 |
| Clock gates | 64 | 64 |
| Clock tree | 847 | 847 |
| Port buffers | 210 | 210 |
| Hold buffers and delay cells | 1,195 | 1,195 |
| Setup repair buffers and rebuilt logic | 4,535 | 4,535 |
| Design-rule repair buffers | 264 | 264 |
| Spare cells | 214 | 218 |
| Spare tie cells | 48 | 48 |
| All standard cells (taps, decaps and fill not counted) | 61,546 | 61,546 |

Spares left after the fix, by kind (`scripts/spare_distance.py`, run signoff-8): 68 AO22, 48 INVx2, 24 NAND2,
24 NOR2, 26 SDFH and 24 XOR2, 214 in all. Cluster `c2r1_0` beside the compute loop has no AO22 left, so the
nearest AO22 to a compute loop register is now up to 50.7 um away (40.1 um for the other kinds). The tie nets of
eleven clusters reach M4 or above, so a fix held to M1 to M3 can take no spare from them (run metal-2).

The per-unit table is in `doc/plan.rst` (Size), the classes of path that the repair serves in runs depth-1 and
integrate-2, and the spares' kinds, places and distances in `doc/floorplan.rst` (Spare cells).

## Earlier releases

Each release is built from its own commit, in a clone or a worktree of its own:

- Release 2.0 is commit 1ed9160 (runs signoff-7 and release-5): `make full THREADS=4` builds it under `build/pnr/`
  and `make signoff THREADS=4` signs it off with `signoff/arganil_idft.toml`. `make release-2.0` here builds it in
  `build/release_2.0/` from `git archive`, as the base of release 2.1; `make full` and `make signoff` call it.
- Release 1.3 is commit 7751de8 (runs signoff-5 and release-4): `make metal-full THREADS=7` builds release 1.1's
  base, release 1.2's patch and the metal fix with its views under `build/metal/layout/`, and `make signoff
  THREADS=7` signs it off. `make release-1.3` here does the same in `build/release_1.3/` from `git archive`.
- Release 1.2 is commit 7fdca67 (runs signoff-4 and release-3): `make eco-full THREADS=7` or `make signoff THREADS=7`.
- Release 1.1 is commit 61e05e2 (runs signoff-3 and release-2): `make full THREADS=7` or `make signoff THREADS=7`.
- Release 1.0 is commit 3029acb (runs signoff-2 and release-1): `make full THREADS=8` or `make signoff THREADS=8`.

The ECO flow takes any release's routed build as its base (`eco/eco.mk`): `make eco-digest` records the base's
digests, and `make eco-full` (new cells) or `make metal-full` (a metal-only fix from the spares) applies a change,
each checked by `make eco-equivalence` or `make metal-equivalence`. Release 2.1 runs the metal fix with the
checkout's own synthesis of `rtl/` as the changed netlist (`ECO_SYNTH_DIR`) and the committed patch
`eco/metal/patch.txt`, which `make metal-patch` holds current; `make eco-full` was not run on release 2.0.

## What is open

- Setup repair cells: 4,535 against the goal of 3,000, after three attempts: the RTL re-pipelined at the causes
  of run depth-1, the channel mouths with the clock tree stage's hold order (run place-5), and the synthesis aim,
  an east region for the output stage and regions for the write data (run integrate-2). The cells left serve
  wires more than depth: 1,260 the SRAM pins, where the load port's write data from the west edge and the
  compute loop's write data from the lanes reach twelve macros spread over 262 um in one cycle, about 800 the
  read data converging on the drain and the loop's staging registers, and 260 the output ports. A register
  stage on these wires would change the 14-cycle loop or the port timing, which this release keeps.
- Placed cells: 61,546 against release 2.0's goal of 59,000 and the plan's 50,000, for the same cause and for
  the 788 registers that the pipelining added. Release 2.1 adds none.
- Equivalence of release 2.1's routed netlist: the project's proof passes only with the four registers that
  synthesis names by their new kind (`$_SDFFE_PP0P_` for release 2.0's `$_DFFE_PP_`) renamed in the checker's
  copy; without the renames it ended without an answer after 1,371 s (run metal-2). Sign-off's equivalence
  check passed on the unchanged netlist.
- Inverters behind flip-flop outputs: 5,052. Every ASAP7 scan flip-flop has an inverting output only, and
  sign-off pairs registers by name and polarity, so storing the complement fails its RTL and equivalence checks
  (`runs/polarity-1.rst`). The re-pipelined RTL has 788 more registers than release 1.3.
- Butterfly depth: 148 register endpoints of the butterfly keep paths of 16 to 25 gates. Each 17- and 18-bit sum of
  its four stages is a ripple chain behind an adder tree, and a shorter stage would need a fifth, which the
  loop's fixed latency does not allow (run depth-1).
- Timing model check: the Liberty model of `ring_in_valid`'s hold is 3.8 to 6.9 ps more pessimistic than the
  block at the three corners, against the check's bound of 3 ps (`make handoff-checks`, 3 of 144 figures), after
  three attempts (run tmodel-1). The cause is the model writer, which counts the three pins by which the port
  reaches the gate in front of `hold_valid` as switching together, so its fall constraint is 6.85 ps tighter
  than the block's at every table point; neither the slews at which the model is written or probed nor the way
  the fall arc is read moves it, and writing the models without joint switching puts nine other figures past
  the bound on the optimistic side. The model errs on the safe side. `make signoff` runs this check after the
  sign-off command and fails on it. The `smp_valid` setup figure differs by 2.8 ps at SS, close to the bound,
  for a reason not found.
- Mutants: the draw over all modules catches 27 of 30 and the control draw 18 of 20. The five survivors are release
  1.3's: two reset values (`req_src` bit 0, `place_grant`) and a drain token reset that no allowed stimulus can
  see, and the clock gates' test input held at 0 and `scan_mode` held at 0 in `scan_en | scan_mode`, which the
  test-mode run raises without a port difference that the specification defines (verification chapter).
- The top-level bench cannot see the edge on which a clear of ERRORS or the halt's clear of CTRL.enable acts;
  the ring node's unit benches (`tests/unit/errors`, `tests/unit/halt`), which look inside the node, run in
  `make check` on `rtl/`.
- The ECO flow's new-cell path (`make eco-full`) was not run on release 2.0's build; the metal path made release 2.1.
- The twiddle generator stands at the east end of the band, about 160 um from its table SRAM; its paths met timing
  there, and the boxes of run place-4 around the table failed detailed routing on this netlist (run place-5).
- DRC over the die: nine draws of the deck on release 2.1's layout (the default draw of signoff-9 and seeds 2 to 9,
  run drc-4) judged 293 of the die's 560 windows (52.3%) with no violation, against the aim of nine in ten, and
  every one of the 13 windows that hold a rerouted net. The deck's draw prefers windows with cells, so the cell
  band is 185 of 220 judged, the windows over the SRAMs 46 of 180 and the keep-out never; more draws add fewer
  windows each, and the macro windows rest on the LEF abstraction that the check notes.
- Longest lone transform at two lanes: a lone 3,072-point (256-PRB) transform takes 8,115 cycles on the bench
  (cycle model 8,112, run cycles-1), above 7,600. The requirement's bound names the 3,240-point transform, which takes 7,449
  cycles, so the design is not changed for it (throughput chapter). Three or four lanes keep every lone
  transform within 7,600 (`runs/lanes-1.rst`, `runs/lanes-3.rst`).
- Estimates: the SRAMs have typical timing views only, so paths and power through them are estimates.
- Cycle model: it agrees with the workload bench within 11 cycles on the mixes of `tests/cases` (run cycles-1).
  The worst mix that its search finds at three and four lanes (30,933 cycles) is played from its own case root,
  `tests/cases/worst_mix_lanes34` (`make bench-worst-mix`), and `make model-figures` passes at 2, 3 and 4 lanes.
  On that mix the bench runs 93 cycles (0.3%) below the model at both counts, within the figure check's 1% but
  outside the three windows of run cycles-1, for a cause not yet traced (run cycles-2); the mix clears 39,400 by
  21.7% on the bench. At the shipped two lanes the search finds the bench's mix (34,529 cycles). A lone stream of
  1,092 one-PRB users is modelled at 17,173 cycles.
- The kit's Verilog model file of the RVT SIMPLE cells (`asap7sc7p5t_SIMPLE_RVT_TT_201020.v` under
  `$FLOW_HOME`) was overwritten by a faulty script during this release's work and rebuilt from a copy of the
  same file from outside the machine; its 56 cells were proved equal to the kit's Liberty functions with Yosys,
  but its bytes could not be compared with the original. Only the project's own netlist simulations (scan
  shift, `table_cut` on the netlists, the review benches) read it; no file of sign-off's run folders names it.
- The abstract obstructs the keep-out on M1 to M7, as the hand-off asks, so the monitor that the SoC places
  there overlaps an obstructed area of the block's view; the integration notes leave that to chip level.

## Building and testing

The test command, which CI runs, is

    make check

It runs the model and own-check tests (pytest, the ECO scripts' among them), the unit benches (datapath, ring
node, core, the twiddle generator's windows, the ring node's ERRORS clear and halt on error), the review bench's
`table_cut` case of V1 with the window probe and the erratum's workaround run (`make v1-check`), the four-state reset
check, the sign-off command's lock, design, bench, coverage and mutant checks, and the workload and lengths runs
of the bench at three and four lanes, with the workload run on the worst mix's case root; then the flow from
synthesis through the spare stage with its equivalence proof and sign-off's early check, and the checks of that placement (floorplan, grid share, SLVT share, cell
count, the pins against release 1.3's abstract, scan shift through every chain).

`make full THREADS=4` builds release 2.0 from its commit under `build/release_2.0/`, checks it against its
digests, synthesizes `rtl/` and wires the metal fix from the committed patch under `build/metal/`, with the GDS
and the hand-off views; the release is built at four threads, and another count gives another layout. `make
signoff THREADS=4 SIGNOFF_JOBS=8` does the same from a clean checkout, then runs the four-state reset check, the
project's checks of the routed design (release 2.0's netlist proved against its RTL and release 2.1's against
`rtl/`, grid share, SLVT share, cell count and classes, GDS layers, spare distances, pins, scan shift), the whole
sign-off with `signoff/arganil_idft_metal.toml`, and last the checks of the views. `make views-commit` copies the
abstract and the Liberty views into `views/` with their tables. `make mask-changes` lists the masks that the fix
changes, `make drc-coverage DRC_DRAWS="NAME=FOLDER ..."` the DRC windows that draws of the deck judged, `make
table-cut-netlist` runs V1's case at the ports of the routed netlist, and `make review-netlist` the review
benches of the fix on it in lockstep with `rtl/`. `make pins-frozen` builds release 1.3 from its commit and runs
sign-off's frozen check of the pins against it. `make bench` runs every run of the bench at the shipped two
lanes, `make bench LANES=N` at another count, `make bench-lanes` at 2, 3 and 4, and `make bench-worst-mix` the
worst mix of three and four lanes from `tests/cases/worst_mix_lanes34`.

The project needs the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off),
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, Yosys and ABC,
OpenROAD, KLayout's Python module, Python 3 with NumPy, SymPy and pytest, and the ASAP7 kit with its flow
platform at `$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst` and its chapters), design review, integration notes |
| `model/` | bit-true reference model, bank placement proof, cycle model, vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench (locked) and SRAM simulation models |
| `tests/` | pytest tests, unit benches, vectors (`tests/cases/`) |
| `constraints/` | SDC by mode |
| `flow/` | make-driven flow, one Tcl script per stage, and the stack script |
| `eco/` | ECO flow on a release's routed build: base digests, patch between netlists, patch onto the spares with its proof, ECO and metal-fix stages |
| `scripts/` | the project's own checks, the depth and repair reports, and the layout picture |
| `signoff/` | sign-off configurations of release 2.1 (`arganil_idft_metal.toml`) and of the fresh flow, the frozen pin check's, and the specification's locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `views/` | abstract and Liberty views of the release build, generated by `make views-commit` |
| `tools/` | the make include and scripts that call the tools |
