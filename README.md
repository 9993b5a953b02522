# Arganil-IDFT

Arganil-IDFT is the uplink de-precoder of a 5G base-station baseband SoC. It is a multi-user inverse-DFT engine
that returns, in natural order, the inverse DFT of every user allocation of a symbol (12 to 3,240 points,
N = 12·2^a·3^b·5^c) for four 100 MHz NR carriers. The block, `arganil_idft`, is one flat hardened level on
ASAP7 with a seven-layer metal stack (M1 to M7). It holds three rotating sets of four 256x128 SRAMs, a radix-5
Winograd butterfly that also serves radix 2, 3 and 4, two twiddle lanes fed by a twiddle generator sized to
them, block floating point and a control ring. The specification is `doc/plan.rst` with its chapters.

Release 3.0 is to be a speed grade: one layout of `rtl/`, closed at 813.8 ps (1,228.8 MHz) and signed off on the
same build at both 813.8 ps and 904 ps (1,105.92 MHz), with the function, register map (ID 0x1DF70103), ports,
pins and outline of release 2.1. The functional constraints take the core period from `CORE_PERIOD`.

**Status.** Release 3.0 is not declared, and release 2.1 (commit 64aa322) stays the released part. Commit
ab675c6 holds release 3.0's RTL and layout: the core band's M5 straps are 0.792 um wide, since the IR bar is
judged at SS, and the RTL's assertions wait for the core reset pin as well as for the synchronized reset. At
904 ps the build gives `SIGNOFF PASS` and passes the release bars (runs signoff-19 and release-10). At 813.8 ps
it meets every check of the layout, setup +20.0 ps, hold +7.9 ps and the VDD drop at 2.40% of 0.63 V, and ends
`SIGNOFF OPEN` (run signoff-18). There one run of the locked bench, `test=enable,halt`, fails: its halt sweep of
48 units cannot reach past the window of a CTRL write, which is fixed in ring cycles and so lies six core
cycles later at the faster clock (run bench-1). Release 2.1's RTL fails the same way. The run and the three
checks that play it are listed in `tb/pending`. The figures below are from the build of ab675c6, made from
empty build folders; later commits add the views' tables, records and documents, none of which changes the
layout.

![Layout of release 3.0's build (ab675c6, run signoff-18): the twelve data SRAMs along the north edge with the routing channels between pairs, the keep-out at the north-east corner, the twiddle SRAM on the south edge, the standard cells coloured by unit and the spare cells in magenta; made by `make picture`](doc/layout.png)

## Targets and results

| Target | Specification or aim | 1,228.8 MHz (813.8 ps) | 1,105.92 MHz (904 ps) | Release 2.1 | Runs |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 passed and the lock in a run of its own; bench, coverage, mutants and gatesim open on one bench run | SIGNOFF PASS (29 passed), release bars PASS (30) | SIGNOFF PASS (30), IR at TT | signoff-18; signoff-19, release-10; 2.1: signoff-8 |
| Setup slack, SS, functional mode | at least 0, 27 ps uncertainty, 5% OCV | +20.0 ps | +110.2 ps | +38.2 ps | signoff-18, signoff-19 |
| Setup slack, SS, shift mode | at least 0 at 10 ns | +514.9 ps | same | +475.0 ps | signoff-18 |
| Hold slack, FF, 8 ps uncertainty | at least 0 in both modes | +7.9 ps | +7.9 ps | +7.1 ps | signoff-18, signoff-19 |
| Static IR drop at SS, 6 mW per SRAM (sign-off), VDD and VSS | at most 2.5% of 0.63 V | 2.40%, 2.23% | 2.31%, 2.11% | 2.39%, 2.19% (2.06% at TT) | signoff-18, signoff-19; 2.1: ir-ss-2 |
| Static IR drop at SS, 6.67 mW per SRAM (own run, the router's solver), VDD and VSS | at most 2.5% | **3.85%, 3.76% (missed)** | not run | not run | ir-grade-3 (build of 63d30f0) |
| Grid share of tracks, M6 and M7 | at most 25% each | 23.5%, 23.2% | same build | 23.5%, 23.2% | signoff-18 |
| SLVT share | at most 28% of cells | 6.94% | same build | 5.30% | signoff-18 |
| Top layer | M7, no shape on M8, M9, V7 or V8 | M7, none | same build | M7, none | signoff-18 |
| Die area and outline | 348.570 x 158.490 um | 55,245 um2, unchanged | same build | same | signoff-18 |
| transform_cycles, lone 3,240 points | at most 7,600 cycles | 7,449 | 7,449 | 7,449 | signoff-18, signoff-19 |
| symbol_cycles, worst mix | at most 39,400 cycles | 34,540 | 34,540 | 34,540 | signoff-18, signoff-19 |
| Power, workload run at the column's clock, SS | reported | 146.12 mW (122.17 mW in the SRAMs) | 139.88 mW | 144.518 mW at TT | signoff-18, signoff-19 |
| Placed standard cells | about 50,000 (plan) | 61,983 | same build | 61,546 | signoff-18 |
| Setup repair buffers and rebuilt logic | release 2.0's aim: at most 3,000 | 4,572 | same build | 4,535 | signoff-18 (`scripts/cell_classes.py`) |
| Hold buffers and delay cells | reported | 1,044 | same build | 1,195 | signoff-18 |
| Inverters at flip-flop outputs | reported | 5,118 | same build | 5,052 | signoff-18 |
| Pins and supply pins against release 1.3's abstract | no difference | 0 of 406 pins, 712 shapes | same build | 0 | signoff-18 (`scripts/check_pins.py`) |
| Timing model against the block | within 3 ps | 144 of 144 figures | same models | 141 of 144 | signoff-18 |
| DRC | no violation | 0 in the default draw; 0 in 36 more on fe612e8's build of the same figures, 401 of 560 windows judged | same build | 0 in 293 windows | signoff-18, signoff-19; drc-7 |
| Equivalence of the routed netlist with `rtl/` | proved | proved, no register renamed | same build | only with four renames | signoff-18 |
| Coverage, lines and branches | at least 90% each | stopped by the bench run | 99.95%, 99.70% | 99.95%, 99.54% | signoff-19 |
| Mutants caught, all and control | at least 85% and 70% | stopped by the bench run | 90.0%, 90.0% | 90.0%, 90.0% | signoff-19 |

"Same build" marks a figure of the layout itself. The SRAMs have typical timing views only, so paths and power
through them are estimates.

## What is open

- Sign-off at 813.8 ps: the locked bench's halt sweep does not span the CTRL write's window at that period
  (run bench-1), so the configuration ends `SIGNOFF OPEN` and release 3.0 is not declared. The bench and its
  case are held as released in release 1.3.
- The project's IR run at SS with 6.67 mW per SRAM misses 2.5% (3.85% on VDD, run ir-grade-3). It runs the
  router's IR solver, which reads 36.0 mV where OpenROAD's, which sign-off runs, reads 15.1 mV on the same
  layout, powers, resistances and feeds; which solver is right was not settled.
- The sign-off IR margin at 813.8 ps is 0.6 mV on VDD (2.40% of 2.5%); at 0.696 um band straps a change of the
  placement alone moved the drop from 2.44% to 2.54% (runs signoff-13, signoff-14).
- The RTL's assertions are held off while `scan_mode` is high, so none of them judges the block in `scan_mode`
  alone; the locked bench's `test=test_mode` run checks the register accesses there.
- Placed cells 61,983 against the plan's 50,000, with 4,572 setup repair cells against the aim of 3,000; the
  repair serves the wires to the SRAM pins and the drain's capture of read data (run budget-1). Two floorplan
  changes at these wires were tried and not taken (run place-6).
- Inverters behind flip-flop outputs: 5,118, since every ASAP7 scan flip-flop has an inverting output only and
  sign-off pairs registers by name and polarity (run polarity-1).
- Butterfly depth: 70 endpoints keep paths of 16 gates or more (148 in release 2.1).
- The twiddle generator's change rests on its unit benches and the locked bench; the equivalence checker found
  no answer against release 2.1's generator (the butterfly's change is proved).
- Cycle model: at three and four lanes the bench plays the model's worst mix 93 cycles under the model's figure,
  outside the three windows of run cycles-1; the test that holds them together is kept as an expected failure
  (run cycles-2).
- The `smp_valid` setup figure of release 2.1's model (2.8 ps from the block) has no cause found; release 3.0's
  model agrees with its block (run tmodel-3).
- DRC over the die: 37 draws judged 401 of the 560 windows of the layout, 71.6%, none with a violation (run
  drc-7, on fe612e8's build, whose figures and views ab675c6's build repeats; on ab675c6's build only the
  default draw ran), against the aim of nine in ten; later draws add about four windows each, and the macro
  field and the keep-out stay partly unjudged.
- Mutants: the survivors of release 2.0's verification chapter stay.
- Longest lone transform at two lanes: a lone 3,072-point transform takes 8,115 cycles, above 7,600; the
  requirement's bound names the 3,240-point transform (run cycles-1).
- The kit's Verilog model file of the RVT SIMPLE cells was overwritten during release 2.1's work and rebuilt from
  an outside copy (run gatecut-1); `make test` fails on a rule or script that writes under an installed folder.
- In four-state simulation at 813.8 ps the SRAM buffers' two-port assertion fires for about 100 cycles after the
  first table write from power-up, in release 2.1 as well; a legal start-up clears it (design review chapter).
- The abstract obstructs the keep-out on M1 to M7; the monitor placed there overlaps an obstructed area.

## Building and testing

`make check` is the test that CI runs. It covers the pytest tests (`make test`, the check of writes under the
kit's and the flow's installed folders among them), the unit benches, `make v1-check`, the four-state reset check
at both grades' core periods, the sign-off command's lock, design, bench, coverage and mutant checks on the
904 ps configuration, where none of them is pending, so that each of them can fail CI (the 813.8 ps configuration's
pending rows serve `make signoff` alone), the bench's
workload and lengths runs at three and four lanes, and the flow through placement with its equivalence proof, the
early sign-off check and the checks of the placed design.

`make signoff THREADS=4 SIGNOFF_JOBS=8` builds the block from a clean checkout to GDS and the hand-off views,
runs the project's own checks and the whole sign-off command at 813.8 ps, and then the checks of the views.
`make signoff-1105` judges the same build at 904 ps. The two configurations:

| Grade | Core period | Configuration |
|---|---|---|
| 1,228.8 MHz | 813.8 ps | `signoff/arganil_idft.toml` |
| 1,105.92 MHz | 904 ps | `signoff/arganil_idft_1105.toml` |

Both share the locked limits of `signoff/arganil_idft.limits.toml`. Only `SIGNOFF PASS` from the sign-off
command `signoff` counts as signed off, so the project needs that command. The synthesis, layout, simulation
and equivalence tools, their versions and the step each runs are in `tools/README.rst`. The project also needs
Verilator, Yosys and ABC, OpenROAD, KLayout's Python module, Python 3 with NumPy, SymPy and pytest, and the
ASAP7 kit with its flow platform at `$FLOW_HOME/platforms/asap7`.

## Earlier releases

Each release is built from its own commit in a clone or worktree of its own. `doc/releases.rst` gives what each
changed, its sign-off runs and verdicts, and erratum V1 of releases 1.0 to 2.0 with its workaround.

- Release 2.1 (the released part): commit 64aa322, `make signoff THREADS=4 SIGNOFF_JOBS=8` at that commit.
- Release 2.0: commit 1ed9160, `make signoff THREADS=4` at that commit.
- Release 1.3: commit 7751de8, `make signoff THREADS=7` at that commit.
- Release 1.2: commit 7fdca67, `make signoff THREADS=7` at that commit.
- Release 1.1: commit 61e05e2, `make signoff THREADS=7` at that commit.
- Release 1.0: commit 3029acb, `make signoff THREADS=8` at that commit.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst` and its chapters), design review, integration notes, releases |
| `model/` | bit-true reference model, bank placement proof, cycle model, vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench (locked) and SRAM simulation models |
| `tests/` | pytest tests, unit benches, test inputs (`tests/cases/`) |
| `constraints/` | SDC by mode |
| `flow/` | make-driven flow, one Tcl script per stage, and the stack script |
| `eco/` | ECO and metal-fix flow of releases 1.2, 1.3 and 2.1, outside this layout's build and CI; it runs at those releases' commits (7fdca67, 7751de8, 64aa322) |
| `scripts/` | the project's own checks, reports and the layout picture |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `views/` | abstract and Liberty views of the release build, generated by `make views-commit` |
| `tools/` | the make include and scripts that call the tools |
