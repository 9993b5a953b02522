# Arganil-IDFT

Arganil-IDFT is the uplink de-precoder of a 5G base-station baseband SoC. It is a multi-user inverse-DFT engine
that returns, in natural order, the inverse DFT of every user allocation of a symbol (12 to 3,240 points,
N = 12·2^a·3^b·5^c) for four 100 MHz NR carriers. The block, `arganil_idft`, is one flat hardened level on
ASAP7 with a seven-layer metal stack (M1 to M7). It holds three rotating sets of four 256x128 SRAMs, a radix-5
Winograd butterfly that also serves radix 2, 3 and 4, two twiddle lanes fed by a twiddle generator sized to
them, block floating point and a control ring. The specification is `doc/plan.rst` with its chapters.

Release 3.0 is a speed grade. One new layout of `rtl/` is closed at 813.8 ps (1,228.8 MHz) and signed off on
the same build at both 813.8 ps and 904 ps (1,105.92 MHz). Function, register map (ID 0x1DF70103), ports, pins
and outline are those of release 2.1. The functional constraints take the core period from `CORE_PERIOD`,
813.8 ps by default.

![Layout of the release build: the twelve data SRAMs along the north edge with the routing channels between pairs, the keep-out at the north-east corner, the twiddle SRAM on the south edge and the standard cells coloured by unit; made by `make picture`](doc/layout.png)

## Targets and results

The columns of release 3.0 are filled from its sign-off runs. Until then every cell marked *to be measured*
holds no result, and release 3.0 is not signed off. The release 2.1 column is from run signoff-8 on a clean
clone of commit 64aa322 unless the last column names another run.

| Target | Specification or aim | 1,228.8 MHz (813.8 ps) | 1,105.92 MHz (904 ps) | Release 2.1 (signoff-8) | Run and commit |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | *to be measured* | *to be measured* | SIGNOFF PASS (30 passed) | 3.0: to be given. 2.1: signoff-8 and signoff-9, release-6 and release-7 with the release bars, 64aa322 |
| Setup slack, SS, functional mode | at least 0 at the grade's period, 27 ps uncertainty, 5% OCV | *to be measured* | *to be measured* | +38.2 ps | 2.1: signoff-8, 64aa322 |
| Setup slack, SS, shift mode | at least 0 at 10 ns | *to be measured* | *to be measured* | +475.0 ps | 2.1: signoff-8, 64aa322 |
| Hold slack, FF, 8 ps uncertainty | at least 0 in both modes | *to be measured* | *to be measured* | +7.1 ps (+27.7 ps at SS) | 2.1: signoff-8, 64aa322 |
| Static IR drop per rail, 6 mW per SRAM (sign-off) | at most 2.5% | *to be measured* | *to be measured* | 2.06% (14.4 mV) on the worst rail, per rail not recorded | 2.1: signoff-8, 64aa322 |
| Static IR drop per rail, 6.67 mW per SRAM (own run) | at most 2.5% | *to be measured* | not run | not run | 3.0: to be given |
| Grid share of tracks, M6 and M7 | at most 25% each | *to be measured* | same build | 23.5%, 23.2% | 2.1: signoff-8 (own script), 64aa322 |
| SLVT share | at most 28% of cells | *to be measured* | same build | 5.30% | 2.1: signoff-8 (own script), 64aa322 |
| Top layer | M7, no shape on M8, M9, V7 or V8 in the GDS | *to be measured* | same build | M7, none | 2.1: signoff-8 (own script), 64aa322 |
| Die area and outline | 348.570 x 158.490 um (55,245 um2), fixed at RTL freeze | *to be measured* | same build | 55,245 um2, 348.570 x 158.490 um | 2.1: signoff-8, 64aa322 |
| transform_cycles, lone 3,240 points | at most 7,600 cycles | *to be measured* | *to be measured* | 7,449 | 2.1: signoff-8 (bench `test=workload`), 64aa322 |
| symbol_cycles, worst mix of 13,104 subcarriers | at most 39,400 cycles | *to be measured* | *to be measured* | 34,540 | 2.1: signoff-8 (bench `test=workload`), 64aa322 |
| Power, workload run at the column's clock | reported (release 2.1's goal: at most 144.545 mW) | *to be measured* | *to be measured* | 144.518 mW, 117.96 mW of it in the SRAMs (estimate) | 2.1: signoff-8, 64aa322 |
| Placed standard cells | about 50,000 (plan), release 2.0's aim 59,000 | *to be measured* | same build | 61,546 | 2.1: signoff-8, 64aa322 |
| Setup repair buffers and rebuilt logic | release 2.0's aim: at most 3,000 | *to be measured* | same build | 4,535 | 2.1: signoff-8 (`scripts/cell_classes.py`), 64aa322 |
| Hold buffers and delay cells | reported | *to be measured* | same build | 1,195 | 2.1: signoff-8 (`scripts/cell_classes.py`), 64aa322 |
| Inverters at flip-flop outputs | reported | *to be measured* | same build | 5,052 | 2.1: signoff-8 (`scripts/cell_classes.py`), 64aa322 |
| Pins against release 1.3's abstract | no difference | *to be measured* | same build | 0 of 406 pins differ | 2.1: signoff-8 (`scripts/check_pins.py`), 64aa322 |
| DRC | no violation beyond a stock block's classes | *to be measured* | same build | 0 in the default draw (112 of 560 windows), 0 in 293 windows over nine draws | 2.1: signoff-8, drc-4, 64aa322 |
| Equivalence of the routed netlist with `rtl/` | proved | *to be measured* | same build | sign-off's check passed; the project's proof passes only with four renames (open) | 2.1: signoff-8, metal-2, 64aa322 |
| Coverage, lines and branches | at least 90% each | *to be measured* | same RTL | 99.95%, 99.54% | 2.1: signoff-8, 64aa322 |
| Mutants caught, all and control draws | at least 85% and 70% | *to be measured* | same RTL | 90.0% (27 of 30), 90.0% (18 of 20) | 2.1: signoff-8, 64aa322 |

"Same build" marks a figure of the layout itself, which both grades share. The 6.67 mW per SRAM of the
project's own IR run is the specification's 6 mW scaled from 1,105.92 to 1,228.8 MHz. The SRAMs have typical
timing views only, so paths and power through them are estimates. Flat timing across a hierarchy does not
apply, because the block is one flat level.

## What is open

Each item below stands for release 2.1, on the build of run signoff-8. Release 3.0 keeps an item until its own
runs show otherwise.

- Setup repair cells: 4,535 against the aim of 3,000, after three attempts (runs depth-1, place-5 and
  integrate-2). The cells left serve wires more than depth: 1,260 the SRAM pins, about 800 the read data
  converging on the drain and the loop's staging registers, and 260 the output ports. A register stage on these
  wires would change the 14-cycle loop or the port timing.
- Placed cells: 61,546 against release 2.0's aim of 59,000 and the plan's 50,000, for the same cause and for the
  788 registers that the re-pipelining added.
- Equivalence of release 2.1's routed netlist: the project's proof passes only with the four registers that
  synthesis names by their new kind renamed in the checker's copy. Without the renames it ended without an
  answer after 1,371 s (run metal-2). Sign-off's equivalence check passed on the unchanged netlist.
- Inverters behind flip-flop outputs: 5,052. Every ASAP7 scan flip-flop has an inverting output only, and
  sign-off pairs registers by name and polarity, so storing the complement fails its RTL and equivalence checks
  (run polarity-1).
- Butterfly depth: 148 register endpoints of the butterfly keep paths of 16 to 25 gates. A shorter stage would
  need a fifth, which the loop's fixed latency does not allow (run depth-1).
- Timing model check: the Liberty model of `ring_in_valid`'s hold is 3.8 to 6.9 ps more pessimistic than the
  block at the three corners, against the check's bound of 3 ps (3 of 144 figures), after three attempts (run
  tmodel-1). The model writer counts three reconvergent pins of the port as switching together. The model errs
  on the safe side, and `make signoff` fails on this check after the verdict. The `smp_valid` setup figure
  differs by 2.8 ps at SS for a reason not found.
- Mutants: five survivors, release 1.3's two reset values (`req_src` bit 0, `place_grant`) and drain token
  reset, which no allowed stimulus can see, and the clock gates' test input and `scan_mode` held at 0, which
  the test-mode run raises without a port difference that the specification defines (verification chapter).
- The top-level bench cannot see the edge on which a clear of ERRORS or the halt's clear of CTRL.enable acts.
  The ring node's unit benches, which look inside the node, run in `make check`.
- The ECO flow's new-cell path (`make eco-full`) was not run on release 2.0's build.
- The twiddle generator stands at the east end of the band, about 160 um from its table SRAM. Its paths met
  timing at 904 ps, and the boxes of run place-4 around the table failed detailed routing (run place-5).
- DRC over the die: nine draws on release 2.1's layout judged 293 of the die's 560 windows (52.3%) with no
  violation, against the aim of nine in ten. The windows over the SRAMs are 46 of 180 judged and the keep-out
  none (run drc-4).
- Longest lone transform at two lanes: a lone 3,072-point transform takes 8,115 cycles, above 7,600. The
  requirement's bound names the 3,240-point transform, so the design is not changed for it (throughput
  chapter, run cycles-1).
- Cycle model: at three and four lanes its worst-mix search finds a mix of 30,933 cycles, heavier than the
  mixes that the bench plays there, so `make model-figures LANES=3` and `LANES=4` fail until the vectors
  follow. At the shipped two lanes the search finds the bench's mix (run cycles-1).
- The kit's Verilog model file of the RVT SIMPLE cells under `$FLOW_HOME` was overwritten by a faulty version of
  a script during release 2.1's work and rebuilt from an outside copy. Its 56 cells were proved equal to the
  kit's Liberty functions, but its bytes could not be compared with the original. Only the project's own
  netlist simulations read it. `make test` now fails on a make rule or script that writes under an installed
  folder (run gatecut-1).
- The abstract obstructs the keep-out on M1 to M7, so the monitor that the SoC places there overlaps an
  obstructed area of the block's view. The integration notes leave that to chip level.

## Building and testing

`make check` is the test that CI runs. It covers the pytest tests (`make test`, the check of writes under the
kit's and the flow's installed folders among them), the unit benches, `make v1-check`, the four-state reset check
at both grades' core periods, the sign-off command's lock, design, bench, coverage and mutant checks, the bench's
workload and lengths runs at three and four lanes, and the flow through placement with its equivalence proof, the
early sign-off check and the checks of the placed design.

`make signoff THREADS=4` builds the block from a clean checkout to GDS and the hand-off views, runs the
project's own checks and the whole sign-off command, and then the checks of the views. Release 3.0 is signed
off on one build with two configurations:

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

- Release 2.1: commit 64aa322, `make signoff THREADS=4 SIGNOFF_JOBS=8` at that commit.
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
| `eco/` | ECO and metal-fix flow on a release's routed build |
| `scripts/` | the project's own checks, reports and the layout picture |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `views/` | abstract and Liberty views of the release build, generated by `make views-commit` |
| `tools/` | the make include and scripts that call the tools |
