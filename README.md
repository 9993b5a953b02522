# Arganil-IDFT

Arganil-IDFT is the uplink de-precoder of a 5G base-station baseband SoC: a multi-user inverse-DFT engine
that returns, in natural order, the inverse DFT of every user allocation of a symbol (12 to 3,240 points,
N = 12·2^a·3^b·5^c) for four 100 MHz NR carriers. It is one flat hardened block, `arganil_idft`, on ASAP7
with a seven-layer metal stack (M1 to M7) at 1,105.92 MHz, with three rotating sets of four 256x128 SRAMs,
a radix-5 Winograd butterfly that also serves radix 2, 3 and 4, two twiddle lanes, block floating point and
a control ring. The specification is `doc/plan.rst`.

![Floorplan of the release build (run signoff-2): the twelve data SRAMs along the north edge, named by bank and set, with the routing channels between pairs, the keep-out at the north-east corner, the twiddle SRAM on the south edge, and the standard cells coloured by unit (grey: buffers and repair cells added in layout); made by `make picture`](doc/layout.png)

## Release 1.0

Release 1.0 is commit 3029acb, with two twiddle lanes. On a clean clone of that commit,
`make signoff THREADS=8 SIGNOFF_ARGS=--record` built the layout and the views, ran the project's own checks and
the whole sign-off command, and gave `SIGNOFF PASS` (29 checks passed; frozen, antenna, levels, faults and
record not applicable; run signoff-2). `signoff run signoff/arganil_idft.toml --release` on the same build gave
`SIGNOFF PASS` as well (30 checks passed, the record check among them; run release-1). Both runs are recorded in `runs/`.

The hand-off views of that build are the GDS, the LEF abstract, Liberty models for the functional and the
shift mode at SS, TT and FF, the routed netlist, SPEF at each corner and the SDC of each mode, all on the
seven-layer stack. `make full` writes them to `build/pnr/views/` (GDS `build/pnr/final.gds`). The abstract and
the Liberty models are also committed in `views/`, and sign-off's rebuilt check holds them equal to the build.
The stack script (`flow/stack/`) is part of the hand-off. `doc/integration.rst` says which view serves which
mode and corner, and gives the clock insertion delays, port budgets, pin map, supply pins and the limits of
the hand-off.

## Targets and results

Every figure is from run signoff-2 (release build of 3029acb) unless the last column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-2 |
| Lone 3,240-point transform | at most 7,600 cycles | 7,449 cycles | signoff-2 (bench `test=workload`) |
| One symbol, worst mix of 13,104 subcarriers | at most 39,400 cycles | 34,540 cycles | signoff-2 (bench `test=workload`) |
| Accuracy, full-scale random input, 53 lengths | at least 60 dB SQNR | 61.9 dB worst (192 PRBs) | `tests/test_model.py` (bit-true model, which the bench matches bit for bit) |
| Setup at SS, 904 ps, with 27 ps uncertainty and 5% OCV | slack >= 0 | +19.3 ps | signoff-2 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.8 ps (FF) | signoff-2 |
| Static IR drop, 6 mW per SRAM, fed at the block edges | at most 2.5% per rail | 2.21% worst rail | signoff-2 |
| Grid share of tracks | at most 25% on M6 and on M7 | 23.5% and 23.2% | signoff-2 (own script) |
| Shapes on M8, M9, V7, V8 in the GDS | none | none | signoff-2 (own script) |
| SLVT share | at most 28% of cells | 7.9% | signoff-2 (own script) |
| Outline | 2.2:1, 52% starting utilization, fixed at RTL freeze | 348.570 x 158.490 um (2.199:1) as frozen; 50.20% with two lanes | signoff-2 (own script) |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.9%, 99.5%; 86.7% and 90.0% | signoff-2 |
| Cells | about 50,000 placed | 55,557 synthesized, 66,923 placed | signoff-2 |

Flat timing across a hierarchy does not apply, because the block is one flat level.

Placed cells of the release build by class (`scripts/cell_classes.py`, part of `make routed-checks`):

| Class | Cells |
|---|--:|
| Logic of the units | 38,044 |
| Registers (scan flip-flops) | 10,672 |
| Inverters at flip-flop outputs | 4,809 |
| Clock gates | 63 |
| Clock tree | 814 |
| Port buffers | 180 |
| Hold buffers and delay cells | 2,820 |
| Setup repair buffers and rebuilt logic | 9,042 |
| Design-rule repair buffers | 479 |
| All standard cells (taps, decaps and fill not counted) | 66,923 |

The per-unit table is in `doc/plan.rst` (Size), which now gives the measured size as the planned one.

## What is open

- Size: 66,923 placed cells against the planned 50,000 (34% over) with the fewest lanes the requirement
  accepts. As the plan provides, the planned size is corrected to the measured figure, and the table above is
  the reason: scan flip-flops with only an inverted output bring 4,809 inverters, and timing repair adds
  about 9,000 buffers and rebuilt gates.
- Longest lone transform at two lanes: a lone 3,072-point (256-PRB) transform takes 8,115 cycles on the bench
  (cycle model 8,028), above 7,600. The requirement's bound names the 3,240-point transform, which takes 7,449
  cycles, so the design is not changed for it (throughput chapter). Three or four lanes keep every lone
  transform within 7,600; `make bench LANES=3` and `make synth-lanes LANES=3` (likewise 4) build them, and
  `runs/lanes-1.rst` gives their cells and cycles.
- Placed timing before the placement stage's sizing step: -131.6 ps on the release build (SRAM address pins
  behind single set multiplexers on the channel wires), against an aim of about -45 ps. The best run reached
  -47.3 ps (four lanes, place-3); the figure moves by tens of picoseconds with any netlist change. The sizing
  step closes it, and the routed design meets timing (`runs/place-3.rst`).
- Hold: chains restitched by clock leaf took the hold cells from 6,175 to 2,820; the largest class left is at
  the SRAM inputs (1,643 cells), whose 50 ps library hold on typical-only views is not addressed
  (`runs/hold-1.rst`).
- DRC: each draw of the deck covers 112 of the die's 560 windows. Four more draws (seeds 2 to 5) found no
  violation; together the five draws judged about 243 distinct windows, so about 57% of the die, most of it
  over the macro row and the keep-out, was not judged by any draw (`runs/drc-1.rst`).
- Estimates: the SRAMs have typical timing views only, so paths and power through them are estimates;
  1,268 of 33,926 compare points of sign-off's RTL check rest on random cycles (the equivalence proofs of the
  synthesized and routed netlists are complete).
- The cycle model books 16 turnaround cycles between a user's stages where the RTL takes 32, so the bench runs
  1.4% to 2.1% above the model.
- The placed input unit lies mostly near the middle of the band, not at the west end that the floorplan
  chapter plans; only its peak registers are held beside the sample pins.
- The mutant score over all modules is at its bar: 26 of 30 caught, where 85% needs 26. The four survivors of
  that draw are explained in the verification chapter as unobservable.
- The abstract obstructs the keep-out on M1 to M7, as the hand-off asks, so the monitor that the SoC places
  there overlaps an obstructed area of the block's view; the integration notes leave that to chip level.

## Building and testing

The test command, which CI runs, is

    make check

It runs the model and own-check tests (pytest), the unit benches, the four-state reset check, the sign-off
command's lock, design, bench, coverage and mutant checks, the workload and lengths runs of the bench at three
and four lanes, the flow through placement with the equivalence
proof and the early sign-off run, and the checks of the placed design (floorplan, grid share, SLVT share, cell
count, scan shift through every chain). `make full` builds the GDS and the hand-off views (GDS, LEF, Liberty for
each mode at three corners, netlist, SPEF, SDC) under `build/pnr`, and `make signoff` rebuilds from a clean
checkout to GDS and runs the four-state reset check, the project's checks of the routed design and of the
views, and the whole sign-off. `make views-commit` checks the views against the routed block and copies the
abstract and the Liberty views into `views/`, as `doc/integration.rst` describes.
`make bench` runs every run of the bench at the shipped two lanes, `make bench LANES=N` at another count,
and `make bench-lanes` at 2, 3 and 4.

The project needs the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off),
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, Yosys,
OpenROAD, KLayout's Python module, Python 3 with NumPy and pytest, and the ASAP7 kit with its flow platform
at `$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst` and its chapters), design review, integration notes |
| `model/` | bit-true reference model, bank placement proof, cycle model, vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and SRAM simulation models |
| `tests/` | pytest tests, unit benches, vectors (`tests/cases/`) |
| `constraints/` | SDC by mode |
| `flow/` | make-driven flow, one Tcl script per stage, and the stack script |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `views/` | abstract and Liberty views of the release build, generated by `make views-commit` |
| `tools/` | the make include and scripts that call the tools |
