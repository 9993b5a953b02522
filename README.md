# Arganil-IDFT

Arganil-IDFT is the uplink de-precoder of a 5G base-station baseband SoC: a multi-user inverse-DFT engine
that returns, in natural order, the inverse DFT of every user allocation of a symbol (12 to 3,240 points,
N = 12·2^a·3^b·5^c) for four 100 MHz NR carriers. It is one flat hardened block, `arganil_idft`, on ASAP7
with a seven-layer metal stack (M1 to M7) at 1,105.92 MHz, with three rotating sets of four 256x128 SRAMs,
a radix-5 Winograd butterfly that also serves radix 2, 3 and 4, four twiddle lanes, block floating point and
a control ring. The specification is `doc/plan.rst`.

![Placed design, run place-1 (51f62e7): the macro row with its channels on the north edge, the keep-out at the north-east corner, the twiddle SRAM in the band (M1 to M4)](doc/layout.png)

**Status: not signed off.** The RTL and its testbench are complete and pass; the flow reaches placement and
proves the placed netlist equal to the RTL; timing closure, routing of the design's own netlist and the whole
sign-off run are open. The RTL is not frozen yet.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Lone 3,240-point transform | at most 7,600 cycles | 6,801 cycles | bench `test=workload` (b9aa4a9) |
| One symbol, worst mix of 13,104 subcarriers | at most 39,400 cycles | 29,600 cycles | bench `test=workload` (b9aa4a9) |
| Accuracy, full-scale random input, 53 lengths | at least 60 dB SQNR | 61.9 dB worst (192 PRBs) | `tests/test_model.py` (e2d37d5) |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 11 of 11 runs; 99.9% lines, 99.3% branches; 27 of 30 and 18 of 20 | sign-off `--only design,bench,mutants,coverage` (b9aa4a9) |
| Equivalence of the placed netlist with the RTL | proved | proved | CI flow, place-1 (51f62e7) |
| Setup at SS, 904 ps | WNS >= 0 after routing | -274.9 ps placed, before timing repair | place-1 (51f62e7) |
| Hold at SS and FF | WNS >= 0 | not measured on this netlist | open |
| Cells | about 50,000 placed | 62,087 synthesized, 74,201 placed | synth-2 (a90733e), place-1 (51f62e7) |
| SLVT share | at most 28% of cells | 8.6% placed | place-1 (51f62e7) |
| Grid share of tracks | at most 25% on M6 and on M7 | 22.7% and 22.7% | place-1 (51f62e7) |
| Starting utilization, outline | 52%, 2.2:1 | 52.08%, 347.49 x 157.95 um | place-1 (51f62e7) |
| Static IR drop | at most 2.5% per rail | not measured | open |
| Shapes on M8, M9, V7, V8 | none | not measured on the design's GDS | open |
| Sign-off | SIGNOFF PASS | not run whole | open |

Figures from runs named in `runs/` come with their records there.

## What is closed and what is open

Closed: the specification and the interface (`doc/`), the bit-true reference model with the bank placement
proof and the cycle model (`model/`), the whole RTL at full size (`rtl/`), the self-checking testbench and its
vectors (`tb/`, `tests/cases/`), constraints for the functional and shift modes (`constraints/`), the
seven-layer stack script (`flow/stack/`), the flow from synthesis through scan insertion and placement with
equivalence (`flow/`), and the project's own checks (`scripts/`).

Open:

- Timing: placed WNS is -274.9 ps at SS, on the compute side's path from the centre of the band to the twelve
  SRAMs, and on `scan_en`, which layout times at the functional period.
- Size: the design is about 24% over the planned 50,000 cells; only four twiddle lanes are built, so the lane
  count cannot yet steer the size (`runs/synth-1.rst`).
- Clock tree, routing, GDS, hand-off views and the whole sign-off run on the design's own netlist.
- Static IR drop with the edge feed of the plan.
- RTL freeze and the outline in the limits.

## Building and testing

The test command, which CI runs, is

    make check

It runs the model and own-check tests (pytest), the unit benches, the four-state reset check, the sign-off
command's lock, design, bench and mutant checks, the flow through placement with the equivalence proof and
the early sign-off run, and the checks of the placed design (floorplan, grid share, SLVT share, cell count,
scan shift through every chain). `make full` builds the GDS and hand-off views, and `make signoff` runs the
whole sign-off with the project's own checks. Build products go to `build/`.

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the make include and scripts that call the tools |
