# Arganil-IDFT

Arganil-IDFT is the uplink de-precoder of a 5G base-station baseband SoC: a multi-user inverse-DFT engine
that returns, in natural order, the inverse DFT of every user allocation of a symbol (12 to 3,240 points,
N = 12·2^a·3^b·5^c) for four 100 MHz NR carriers. It is one flat hardened block, `arganil_idft`, on ASAP7
with a seven-layer metal stack (M1 to M7) at 1,105.92 MHz, with three rotating sets of four 256x128 SRAMs,
a radix-5 Winograd butterfly that also serves radix 2, 3 and 4, two twiddle lanes, block floating point and
a control ring. The specification is `doc/plan.rst`.

![Floorplan of the build of e9bcd0f (run signoff-1): the twelve data SRAMs along the north edge, named by bank and set, with the routing channels between pairs, the keep-out at the north-east corner, the twiddle SRAM on the south edge, and the standard cells coloured by unit (grey: buffers and repair cells added in layout); made by `make picture`](doc/layout.png)

**Status: signed off at four lanes; two lanes ship and are not yet routed.** The sign-off command gave
`SIGNOFF PASS` (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable) on a
clean build of commit e9bcd0f, which has four twiddle lanes, and the project's own checks passed on the same
build (run signoff-1 in `runs/`). The outline of that build is 348.570 x 158.490 um, 55,245 um2 of die and
54,154 um2 of core. The lane count has since become a parameter, and two lanes ship. The two-lane RTL passes
the bench at every lane count and the sign-off's lock, design, bench, coverage and mutant checks, and it has
been placed (run lanes-1), but it has not been routed or signed off.

## Targets and results

Layout figures are from run signoff-1 (build of e9bcd0f, four lanes). Cycle, coverage and mutant figures are
from the shipped two-lane RTL, as the last column says.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-1 |
| Lone 3,240-point transform | at most 7,600 cycles | 7,449 cycles | bench `test=workload`, two lanes (lanes-2) |
| One symbol, worst mix of 13,104 subcarriers | at most 39,400 cycles | 34,540 cycles | bench `test=workload`, two lanes (lanes-2) |
| Accuracy, full-scale random input, 53 lengths | at least 60 dB SQNR | 61.9 dB worst (192 PRBs) | `tests/test_model.py` |
| Setup at SS, 904 ps, with 27 ps uncertainty and 5% OCV | slack >= 0 | +27.9 ps | signoff-1 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.1 ps (FF) | signoff-1 |
| Static IR drop, 6 mW per SRAM, fed at the block edges | at most 2.5% per rail | 2.19% worst rail | signoff-1 |
| Grid share of tracks | at most 25% on M6 and on M7 | 23.5% and 23.2% | signoff-1 (own script) |
| Shapes on M8, M9, V7, V8 in the GDS | none | none | signoff-1 (own script) |
| SLVT share | at most 28% of cells | 12.5% | signoff-1 (own script) |
| Starting utilization, outline | 52%, 2.2:1 | 52.02%, 2.199:1 | signoff-1 (own script) |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.9%, 99.5%; 86.7% and 90.0% | lanes-2 (sign-off RTL checks at two lanes) |
| Cells | about 50,000 placed | 55,634 synthesized, 64,017 placed (two lanes) | lanes-1 |

Flat timing across a hierarchy does not apply, because the block is one flat level.

## What is open

- Layout at two lanes: the shipped two-lane design has been placed (64,017 cells, -7.1 ps WNS before
  routing) but not routed, and the sign-off run, the hand-off views in `views/` and every layout figure
  above are of the four-lane build of e9bcd0f.
- Size: two lanes place at 64,017 cells against the planned 50,000 (28% over; four lanes routed at 77,703).
  As the plan provides, the planned size is corrected to the measured figure; about 13,000 cells of the
  four-lane build are inverters that give each flip-flop the polarity the RTL names, and some 4,000 are
  hold buffers (`runs/synth-1.rst`).
- Longest lone transform at two lanes: a lone 3,072-point (256-PRB) transform takes 8,115 cycles on the
  bench (cycle model 8,028), above 7,600. The requirement's bound names the 3,240-point transform, which
  takes 7,449 cycles at two lanes, so the design is not changed for it (throughput chapter).
- Three or four lanes: `TWIDDLE_LANES` takes its default from the define `ARGANIL_TWIDDLE_LANES` (2).
  `make bench LANES=3` and `make synth-lanes LANES=3` (likewise 4) build another count; three lanes place
  at 66,118 cells and four at 71,597, with a worst symbol of 30,140 and 29,600 cycles (`runs/lanes-1.rst`).
- Placed timing before the placement stage's sizing step misses 904 ps by 85 ps, against an aim of about
  45 ps; the remaining misses are drivers on long wires, which the sizing step closes (`runs/place-2.rst`).
- Checks that the sign-off run leaves partly open are listed in `runs/signoff-1.rst`: DRC on a fifth of the
  windows, typical-only SRAM views (timing and power through them are estimates), and 1,533 compare points of
  the RTL check that rest on random cycles.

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
