# Arganil-IDFT

Arganil-IDFT is the uplink de-precoder of a 5G base-station baseband SoC: a multi-user inverse-DFT engine
that returns, in natural order, the inverse DFT of every user allocation of a symbol (12 to 3,240 points,
N = 12·2^a·3^b·5^c) for four 100 MHz NR carriers. It is one flat hardened block, `arganil_idft`, on ASAP7
with a seven-layer metal stack (M1 to M7) at 1,105.92 MHz, with three rotating sets of four 256x128 SRAMs,
a radix-5 Winograd butterfly that also serves radix 2, 3 and 4, two twiddle lanes fed by a twiddle generator
sized to them, block floating point and a control ring. The specification is `doc/plan.rst`.

![Floorplan of release 1.1 (run signoff-3): the twelve data SRAMs along the north edge, named by bank and set, with the routing channels between pairs, the keep-out at the north-east corner, the twiddle SRAM on the south edge, and the standard cells coloured by unit (grey: buffers and repair cells added in layout); made by `make picture`](doc/layout.png)

## Release 1.1

Release 1.1 is commit 61e05e2, with two twiddle lanes. Against release 1.0 it builds the twiddle generator's
arithmetic to the lane count (W and W^2 in a first pass, W^3 and W^4 in the second, from one squarer and one cube
product), leads the SRAM clocks ahead of the registers that write them, and times the scan outputs within one
period in layout as sign-off does. On a clean clone of that commit, `make signoff THREADS=7
SIGNOFF_ARGS=--record` built the layout and the views, ran the project's own checks and the whole sign-off
command, and gave `SIGNOFF PASS` (29 checks passed; frozen, antenna, levels, faults and record not applicable; run signoff-3). `signoff run signoff/arganil_idft.toml --release -j 7` on the same
build gave `SIGNOFF PASS` (30 checks passed, the record check among them; run release-2). Both runs are recorded in `runs/`.

The hand-off views of that build are the GDS, the LEF abstract, Liberty models for the functional and the
shift mode at SS, TT and FF, the routed netlist, SPEF at each corner and the SDC of each mode, all on the
seven-layer stack. `make full THREADS=7` writes them to `build/pnr/views/` (GDS `build/pnr/final.gds`). The
abstract and the Liberty models are also committed in `views/`, and sign-off's rebuilt check holds them equal
to the build. The stack script (`flow/stack/`) is part of the hand-off. `doc/integration.rst` says which view
serves which mode and corner, and gives the clock insertion delays, port budgets, pin map, supply pins and the
limits of the hand-off. Pins keep their edges, but may move along them between releases.

Release 1.0 is commit 3029acb, signed off in runs signoff-2 and release-1 at eight threads. It builds from its
own checkout: `git checkout 3029acb`, then `make full THREADS=8` for the layout and views, or `make signoff
THREADS=8` for the build and the whole sign-off.

## Targets and results

Every figure is from run signoff-3 (the build of release 1.1, commit 61e05e2) unless the last column names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-3; release-2 with the release bars |
| Lone 3,240-point transform | at most 7,600 cycles | 7,449 cycles | signoff-3 (bench `test=workload`) |
| One symbol, worst mix of 13,104 subcarriers | at most 39,400 cycles | 34,540 cycles | signoff-3 (bench `test=workload`) |
| Accuracy, full-scale random input, 53 lengths | at least 60 dB SQNR | 61.9 dB worst (192 PRBs) | `tests/test_model.py` (bit-true model, which the bench matches bit for bit) |
| Setup at SS, 904 ps, with 27 ps uncertainty and 5% OCV | slack >= 0 in both modes | +22.3 ps (functional), +501.7 ps (shift) | signoff-3 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 in both modes | +7.6 ps (FF) | signoff-3 |
| Static IR drop, 6 mW per SRAM, fed at the block edges | at most 2.5% per rail | 2.16% worst rail | signoff-3 |
| Grid share of tracks | at most 25% on M6 and on M7 | 23.5% and 23.2% | signoff-3 (own script) |
| Shapes on M8, M9, V7, V8 in the GDS | none | none | signoff-3 (own script) |
| SLVT share | at most 28% of cells | 10.9% | signoff-3 (own script) |
| Outline | 2.2:1, 52% starting utilization, fixed at RTL freeze | 348.570 x 158.490 um (2.199:1) as frozen; 49.54% starting utilization | signoff-3 (own script) |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.9%, 99.5%; 86.7% and 90.0% | signoff-3 |
| Cells | about 50,000 placed | 53,082 synthesized, 62,373 placed | signoff-3 |

Flat timing across a hierarchy does not apply, because the block is one flat level. Power on the workload is
144.6 mW, 117.9 mW of it in the SRAMs (signoff-3).

Placed cells by class (`scripts/cell_classes.py`, part of `make routed-checks`), release 1.1 against 1.0:

| Class | Release 1.1 | Release 1.0 |
|---|--:|--:|
| Logic of the units | 36,464 | 38,044 |
| Registers (scan flip-flops) | 10,497 | 10,672 |
| Inverters at flip-flop outputs | 4,820 | 4,809 |
| Clock gates | 63 | 63 |
| Clock tree | 753 | 814 |
| Port buffers | 182 | 180 |
| Hold buffers and delay cells | 1,130 | 2,820 |
| Setup repair buffers and rebuilt logic | 8,082 | 9,042 |
| Design-rule repair buffers | 382 | 479 |
| All standard cells (taps, decaps and fill not counted) | 62,373 | 66,923 |

The per-unit table is in `doc/plan.rst` (Size), and `runs/size-1.rst` compares cells, area and power of the two
releases.

## What is open

- Size: 62,373 placed cells against the planned 50,000 (25% over). The twiddle generator sized to the lanes took
  1,989 cells out of its unit, and the SRAM clock lead 1,690 hold cells out of layout. The largest classes left
  are the setup repair buffers (8,082), most of which timing-driven global placement adds on paths of 16 to 25
  gates in the compute loop, and the 4,820 inverters behind flip-flop outputs (`runs/size-1.rst`).
- Setup repair: 8,082 cells against an aim of under 3,000. Placement regions at the channel mouths and around the
  twiddle table cut them to 5,729 and placed timing to -10 to -31 ps before sizing, but the ECO stage's hold
  repair then moved the dense lane logic and the routed design missed setup by 14.2 ps (`runs/place-4.rst`).
  With the placer's own buffering turned off the design missed by 155 ps after sizing and overflowed in global
  routing (`runs/integrate-1.rst`). Neither is in the flow.
- Inverters behind flip-flop outputs: 4,820. Every ASAP7 scan flip-flop has an inverting output only, and sign-off
  pairs registers by name and polarity, so storing the complement fails its RTL and equivalence checks; the
  synthesis setting that absorbed 242 of them on the release 1.0 netlist added 781 cells on the new one
  (`runs/polarity-1.rst`).
- Placed timing before the placement stage's sizing step is -27.1 ps (release 1.0: -131.6 ps), within the aim
  of about 45 ps, on the lanes' and the generator's logic depth. The figure moves by tens of picoseconds with
  any netlist change.
- Hold: 1,130 hold cells (release 1.0: 2,820), 205 of them at SRAM inputs. The worst FF hold slack at sign-off is
  +7.6 ps against +9.8 ps in release 1.0 (`runs/hold-2.rst`, `runs/signoff-3.rst`).
- Longest lone transform at two lanes: a lone 3,072-point (256-PRB) transform takes 8,115 cycles on the bench
  (cycle model 8,028), above 7,600. The requirement's bound names the 3,240-point transform, which takes 7,449
  cycles, so the design is not changed for it (throughput chapter). Three or four lanes keep every lone
  transform within 7,600; `make bench LANES=3` and `make synth-lanes LANES=3` (likewise 4) build them, and
  `runs/lanes-1.rst` and `runs/lanes-3.rst` give their cells and cycles.
- DRC: each draw of the deck covers 112 of the die's 560 windows. On release 1.1 two more draws (seeds 2 and 3)
  found no violation (`runs/drc-2.rst`); on release 1.0 five draws together judged about 243 distinct windows
  (`runs/drc-1.rst`), so most of the macro row, its channels and the keep-out stay unjudged.
- Estimates: the SRAMs have typical timing views only, so paths and power through them are estimates;
  1,191 of 33,401 compare points of sign-off's RTL check rest on random cycles (the equivalence proofs of the
  synthesized and routed netlists are complete).
- The cycle model books 16 turnaround cycles between a user's stages where the RTL takes 32, so the bench runs
  1.4% to 2.1% above the model.
- The placed input unit lies mostly near the middle of the band, not at the west end that the floorplan
  chapter plans; only its peak registers are held beside the sample pins. Placing the whole unit at the west end
  made timing worse (`runs/place-4.rst`).
- The mutant score over all modules is at its bar: 26 of 30 caught, where 85% needs 26. The four survivors of
  that draw are explained in the verification chapter as unobservable.
- The abstract obstructs the keep-out on M1 to M7, as the hand-off asks, so the monitor that the SoC places
  there overlaps an obstructed area of the block's view; the integration notes leave that to chip level.

## Building and testing

The test command, which CI runs, is

    make check

It runs the model and own-check tests (pytest), the unit benches (the twiddle generator's window bench among them), the four-state reset check, the sign-off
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
