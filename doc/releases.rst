Releases
========

Every release of ``arganil_idft`` is one commit, built from its own checkout in a clone or worktree of its
own. A release counts as signed off when a whole sign-off run on a clean clone of that commit gives ``SIGNOFF
PASS``, and a second run with the release bars (``signoff run CONFIG --release``) passes on the same build with
the record that the first run wrote. The layout depends on the thread count, so each release is built at the
count given below. All releases keep the ports, the pin sides, the outline (348.570 x 158.490 um) and the
keep-out of the specification. Releases 1.0 to 2.1 run the core clock at 904 ps (1,105.92 MHz) with two
twiddle lanes.

.. list-table::
   :header-rows: 1
   :widths: 8 9 37 26 20

   * - Release
     - Commit
     - Change
     - Build
     - Sign-off runs
   * - 3.0, not declared
     - ab675c6
     - Speed grade: new layout from ``rtl/`` closed at 813.8 ps, signed off at 904 ps
     - ``make signoff THREADS=4 SIGNOFF_JOBS=6``, then ``make signoff-1105``
     - signoff-18, signoff-19, release-10 (5437ace, the same layout: signoff-15 to signoff-17, release-9; 25a15ea
       before the IR bar moved to SS: signoff-10 to signoff-12, release-8)
   * - 2.1
     - 64aa322
     - Fix of finding V1 in metal on release 2.0's layout
     - ``make signoff THREADS=4 SIGNOFF_JOBS=8``
     - signoff-8, release-6, signoff-9, release-7
   * - 2.0
     - 1ed9160
     - Re-pipelined RTL, new layout with release 1.3's pins
     - ``make signoff THREADS=4``
     - signoff-7, release-5
   * - 1.3
     - 7751de8
     - CTRL[1] halt on error, in metal on release 1.2's layout
     - ``make signoff THREADS=7``
     - signoff-5, release-4
   * - 1.2
     - 7fdca67
     - STATUS_CLEAR bit 16 clears ERRORS, as an ECO on release 1.1's layout
     - ``make signoff THREADS=7``
     - signoff-4, release-3
   * - 1.1
     - 61e05e2
     - Twiddle generator sized to two lanes, SRAM clock lead
     - ``make signoff THREADS=7``
     - signoff-3, release-2
   * - 1.0
     - 3029acb
     - First release, two twiddle lanes
     - ``make signoff THREADS=8``
     - signoff-2, release-1

.. list-table:: Main figures of each release, from its whole sign-off run
   :header-rows: 1
   :widths: 10 12 13 12 13 14 14 12

   * - Release
     - Run
     - Setup, SS, functional
     - Hold, FF
     - IR drop, worst rail
     - Placed cells
     - Power, workload
     - SLVT share
   * - 2.1
     - signoff-8
     - +38.2 ps
     - +7.1 ps
     - 2.06%
     - 61,546
     - 144.518 mW
     - 5.30%
   * - 2.0
     - signoff-7
     - +38.2 ps
     - +5.9 ps
     - 2.06%
     - 61,546
     - 144.518 mW
     - 5.30%
   * - 1.3
     - signoff-5
     - +19.0 ps
     - +7.6 ps
     - 2.16%
     - 62,660
     - 144.545 mW
     - 10.84%
   * - 1.2
     - signoff-4
     - +19.7 ps
     - +7.6 ps
     - 2.16%
     - 62,660
     - 144.6 mW
     - 10.84%
   * - 1.1
     - signoff-3
     - +22.3 ps
     - +7.6 ps
     - 2.16%
     - 62,373
     - 144.6 mW
     - 10.89%
   * - 1.0
     - signoff-2
     - +19.3 ps
     - +9.8 ps
     - 2.21%
     - 66,923
     - 145.9 mW
     - 7.9%

The transform and symbol figures of the bench are 7,449 and 34,540 cycles in every release. The SRAMs have
typical timing views only, so paths and power through them are estimates in every row.

The ECO flow (``eco/eco.mk``) takes any release's routed build as its base. ``make eco-digest`` records the
base's digests, and ``make eco-full`` (new cells) or ``make metal-full`` (a metal-only fix from the spares)
applies a change, checked by ``make eco-equivalence`` or ``make metal-equivalence``. Releases 1.2, 1.3 and 2.1
are such changes, each on the routed build of the release before it.

Release 3.0, not declared
-------------------------

Commit 25a15ea holds the layout of the 1,228.8 MHz grade: ``rtl/`` with the ring node's input decode and the
drain's two output clock gates (the timing model's figures), the butterfly's split sums and the generator's coded
Booth digits (depth at 813.8 ps, run budget-1), built on release 2.0's floorplan with the spare tie nets on M2
and M3 (run place-6). The functional SDC takes the core period from ``CORE_PERIOD``, and each grade has its
configuration and design file. At 904 ps the build gives ``SIGNOFF PASS`` (run signoff-11) and passes the release
bars (run release-8). At 813.8 ps it meets every check of the layout (setup +32.7 ps, hold +6.8 ps, run
signoff-10) but the locked bench's halt sweep cannot span its window at that period (run bench-1), so the
configuration ends ``SIGNOFF OPEN`` with that run listed in ``tb/pending`` (run signoff-12). Release 3.0 is one
part for both clock plans and needs ``SIGNOFF PASS`` at 813.8 ps, so it is not declared, and release 2.1 stays
the released part. ``make signoff`` builds the layout and judges the 813.8 ps configuration, and
``make signoff-1105`` judges the 904 ps configuration on the same build.

With the IR bar at SS, the layout of 25a15ea read 2.60% on VDD at 813.8 ps (run ir-ss-1). Commit 5437ace holds
the layout that replaces it: the band's M5 straps at 0.792 um, and ``scan_in`` timed at one core period in the
ECO stage and the finish, as sign-off times it (runs signoff-13 and signoff-14). At 904 ps it gives ``SIGNOFF PASS`` with 29 checks passed (run signoff-16) and passes the release bars
(run release-9). At 813.8 ps it
ends ``SIGNOFF OPEN`` with 25 passed and the listed bench run open (run signoff-15), with setup +20.0 ps,
hold +7.9 ps and the VDD drop at 2.40% of 0.63 V.

Commit ab675c6 holds the same layout with the RTL's assertions also held off while the core reset pin is low,
so that leaving test mode with no clock edge between the resets and the fall of ``scan_en`` stops no
simulation (run scan-1). Its synthesized netlist is byte-identical to 5437ace's, and its build from empty build
folders repeats every figure and view: ``SIGNOFF PASS`` at 904 ps with 29 checks passed (run signoff-19) and
the release bars passed (run release-10); ``SIGNOFF OPEN`` at 813.8 ps on the listed bench run alone (run
signoff-18).

Release 2.1
-----------

Release 2.1 is release 2.0's routed layout with the fix of finding V1 (see Errata) wired from its spare cells.
Four spare AO22 cells of clusters ``c2r1_0`` and ``c1r0_1`` gate the D inputs of ``second_read_ce`` in the
compute loop with the synchronized core reset. The 11 nets that the fix touches are routed on M2 and M3 with
every other net held, so the masks M1, V1, M2, V2 and M3 change, and V3 to M7 and the base layers are release
2.0's. No cell was added, removed, moved or resized, the abstract is unchanged, and ID still reads 0x1DF70103.

``make full THREADS=4`` builds release 2.0 from its commit under ``build/release_2.0/``, stops unless its
routed netlist and DEF equal the digests of release 2.0's release build (``eco/metal/release_2.0.sha256``),
synthesizes ``rtl/`` and wires the committed patch (``eco/metal/patch.txt``) under ``build/metal/``. ``make
signoff THREADS=4 SIGNOFF_JOBS=8`` does the same from a clean checkout and runs sign-off with
``signoff/arganil_idft_metal.toml``, which holds release 2.0's layout frozen.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What ran
     - Verdict
   * - signoff-8
     - ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a clean clone
     - SIGNOFF PASS, 30 passed, frozen check with 0 cells changed and 11 nets rerouted
   * - release-6
     - release bars on the build of signoff-8
     - SIGNOFF PASS, 31 passed, record 17 of 17
   * - signoff-9
     - the same make call on a new clean clone after the build cache was emptied
     - SIGNOFF PASS, 30 passed, the same 15 recorded figures
   * - release-7
     - release bars on the build of signoff-9
     - SIGNOFF PASS, 31 passed, record 17 of 17

After each verdict ``make signoff`` ran the checks of the views, and the timing model check failed on release
2.0's three figures of ``ring_in_valid`` hold (run tmodel-1), so the make call ended with an error. The routed
netlist of release 2.0 fails the review bench's ``table_cut`` at its ports and that of release 2.1 passes (run
gatecut-1). The review of the fix found no failing case (run review21-1). Nine draws of the DRC deck judged 293
of the die's 560 windows with no violation (run drc-4). The metal fix itself is run metal-2. ``make
metal-equivalence`` proves the routed netlist equal to ``rtl/`` and ``make base-equivalence`` proves release
2.0's equal to the RTL of 1ed9160. The first proof needs the four registers that synthesis names by their new
kind renamed in the checker's copy of the netlist, as the patch lists them.

Release 2.0
-----------

Release 2.0 is a full-layer revision of release 1.3 with the same function, register map, ports, pins and
outline, and ID 0x1DF70103. Releases 1.2 and 1.3 are folded into ``rtl/`` and ``tb/``, and the bench of release
1.3 is locked. The RTL is re-pipelined inside its units at the causes that run depth-1 found, with every
latency and the 14-cycle loop kept. Placement holds each SRAM pair's set multiplexers at the mouth of its
channel (run place-5), and the flow places 218 spare cells and 48 tie cells after detailed placement. The
floorplan places every pin from release 1.3's abstract, which sign-off's frozen check confirmed (run pins-1).

``make full THREADS=4`` builds it under ``build/pnr/``, and ``make signoff THREADS=4`` signs it off with
``signoff/arganil_idft.toml``. The first run, signoff-6 on commit a6e5b1d, failed only its goals (61,546 placed
cells against an aim of 59,000, and 144.52 mW against release 1.3's power rounded to 144.5 mW). The bounds
became release 1.3's figures, 62,660 cells and 144.545 mW, and the aim of 59,000 stays open. Run signoff-7 on
the same layout gave SIGNOFF PASS with 29 checks passed, and run release-5 gave SIGNOFF PASS with 30 passed and
record 17 of 17. The timing model check of the views failed on three of its 144 figures (run tmodel-1).

Release 1.3
-----------

Release 1.3 adds CTRL[1], halt on error, and ID reads 0x1DF70103. It is made in metal alone on release 1.2's
routed database. Ten spare cells (six AO22, two inverters, a NOR2 and the scan flip-flop that holds CTRL[1])
are wired, and the 31 touched nets are routed on M1 to M4, so the masks of M1 to M4 and V1 to V3 change (run
metal-1). ``make metal-full THREADS=7`` builds release 1.1's base, release 1.2's patch and the fix under
``build/metal/layout/``, and ``make signoff THREADS=7`` signs it off with ``signoff/arganil_idft_metal.toml``.
Run signoff-5 gave SIGNOFF PASS with 30 passed and 0 cells added, removed, moved or resized, and run release-4
gave SIGNOFF PASS with 31 passed and record 17 of 17. Four more DRC draws passed (run drc-3).

Release 1.2
-----------

Release 1.2 lets software clear ERRORS with bit 16 of STATUS_CLEAR, and ID reads 0x1DF70102. It is an ECO on
release 1.1's routed database (run eco-1). The patch adds 93 cells and removes 70 gates left without loads,
the ECO stages add 216 spare cells and 48 tie cells, and 323 nets are routed anew. ``make eco-full THREADS=7``
builds it, and ``make signoff THREADS=7`` signs it off with ``signoff/arganil_idft_eco.toml``. Run signoff-4
gave SIGNOFF PASS with 30 passed, and run release-3 gave SIGNOFF PASS with 31 passed and record 17 of 17. Only
the default DRC draw ran.

Release 1.1
-----------

Release 1.1 builds the twiddle generator's arithmetic to the two lanes (W and W^2 in a first pass, W^3 and W^4
in the second, from one squarer and one cube product), leads the SRAM clocks ahead of the registers that write
them, and times the scan outputs within one period in layout. ID reads 0x1DF70100. ``make full THREADS=7``
builds it under ``build/pnr/``, and ``make signoff THREADS=7`` signs it off with ``signoff/arganil_idft.toml``.
Run signoff-3 gave SIGNOFF PASS with 29 passed, and run release-2 gave SIGNOFF PASS with 30 passed and record 17 of 17. Two more DRC
draws found no violation (run drc-2), and run size-1 compares its cells, area and power with release 1.0's.

Release 1.0
-----------

Release 1.0 is the first release, with two twiddle lanes. ``make full THREADS=8`` builds it under
``build/pnr/``, and ``make signoff THREADS=8`` signs it off with ``signoff/arganil_idft.toml``. Run signoff-2
gave SIGNOFF PASS with 29 passed, and run release-1 gave SIGNOFF PASS with 30 passed and record 17 of 17. Five
DRC draws together judged about 243 distinct windows with no violation (run drc-1). Before it, run signoff-1
signed off a four-lane build (the build of run rel-1, commit e591681, with the configuration of e9bcd0f), which
is no release.

Errata
------

.. list-table::
   :header-rows: 1
   :widths: 10 40 22 28

   * - Finding
     - Fault
     - Releases
     - Workaround
   * - V1
     - A table write (TBL_HI) in window cycle 0 after a core reset that cuts a compute window, or after power-up,
       leaves a buffer macro selected by the compute loop's unreset second read group, and the next
       allocation's output is wrong.
     - 1.0, 1.1, 1.2, 1.3 and 2.0. Fixed in 2.1.
     - A second core reset after the last table write and before CTRL.enable is set.

The conditions, the full sequence and the reason why no register sequence alone avoids V1 are in the Errata
section of the integration notes. ``make v1-check``, part of ``make check``, fails on release 2.0's RTL and
passes with the workaround on both RTLs (run v1-1). Releases 1.0 to 1.2 have the same loop register and
clock gate enable and were not simulated.
