signoff-8: whole sign-off run of release 2.1
============================================

A clean clone of commit 64aa322, with ``build`` a link to an empty folder, ran ``make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in 67 minutes. It built release 2.0 from ``git archive`` of 1ed9160 at four
threads (synthesis to the finishing stage), checked its routed netlist and DEF against
``eco/metal/release_2.0.sha256``, synthesized ``rtl/``, made the patch again and found it equal to the committed
one, wired, routed and finished the fix, streamed the GDS and wrote the views, then ran the four-state reset
check, the project's checks of the routed design and the sign-off command with
``signoff/arganil_idft_metal.toml``::

    base build/release_2.0/src/build/pnr/final.v: 7eeabee40316bde6 as released
    base build/release_2.0/src/build/pnr/final.def: 024eed8aa25fc77f as released
    SIGNOFF PASS arganil_idft_metal: 30 passed; not applicable: antenna, levels, faults, record

The routed DEF and netlist equal those of the working checkout's build (run metal-2) byte for byte, and the two
GDS files differ only in the dates of the library and its cells (``scripts/gds_digest.py``, digest
22a41aa0f4ab5943 for both), so draws on either build judge this layout. The machine's build cache was emptied after this run, and run
signoff-9 built the same commit again.

Lines of the report::

    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  equiv        6 of 6 items passed, 453 s
    PASS  frozen       15 of 15 items passed, 590 s
    PASS  slack        36 of 36 items passed, 784 s
    PASS  rtl          7 of 7 items passed, 1677 s
            note: not a full proof: 120 of 35768 compare points rest on 20000 random cycles (u_compute_loop.u_bfly.g_im[10], ...)
    PASS  power        4 of 4 items passed, 1800 s
    PASS  ir           2 of 2 items passed, 2266 s
    PASS  drc          3 of 3 items passed, 2858 s
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2907 s
    PASS  goals        11 of 11 items passed, 0 s
            note: nets_rerouted = 11, with no bound

The frozen check held, from release 2.0's routed DEF, the base layers, placement, clock tree, pins, pin order,
outline, ports and each of V3, M4, V4, M5, V5, M6, V6 and M7, with 0 cells added, removed, resized or moved and
11 nets rerouted. No cell is listed as an exception: the fix uses no spare flip-flop, so the clock tree gains no
sink. The goals hold these four counts at 0, the functional setup slack at SS at release 2.0's +38.2 ps, the
power within 144.545 mW and the placed cells within release 2.0's 61,546.

After the sign-off command ``make signoff`` ran the checks of the views. The abstract check passed and the
timing model check failed on the three figures of release 2.0, so the make call ended with an error::

    check_timing_model: FAIL func ss ring_in_valid hold: block -56.4 ps, model -49.5 ps
    check_timing_model: FAIL func tt ring_in_valid hold: block -31.8 ps, model -26.9 ps
    check_timing_model: FAIL func ff ring_in_valid hold: block -20.1 ps, model -16.3 ps

Run tmodel-1 gives the cause (the model writer's joint switching of three pins that the port reaches) and the
three attempts. The project's other checks passed on the same build: the four-state reset check (3,061 core and
553 ring cycles), release 2.0's routed netlist proved equal to the RTL of 1ed9160 and release 2.1's to ``rtl/``
(with the four renames of the patch), grid share (M6 23.5%, M7 23.2%), SLVT share (5.30%), cell count and
classes, no shape on M8, M9, V7 or V8, spare distances, the pins against release 1.3's abstract (406 pins, 0
differences) and the scan shift through all 16 chains (11,274 registers).

.. list-table:: Main figures (``runs/signoff.csv`` and the report), against signoff-7 (release 2.0, 1ed9160)
   :header-rows: 1

   * - Figure
     - signoff-8
     - signoff-7
   * - Setup slack, SS, functional mode
     - +38.2 ps
     - +38.2 ps
   * - Setup slack, SS, shift mode
     - +475.0 ps
     - +475.0 ps
   * - Hold slack, worst corner (FF)
     - +7.1 ps
     - +5.9 ps
   * - Power, workload run
     - 144.518 mW, of which 117.96 mW in the macros and 4.05 mW in the clock
     - 144.518 mW, the same split
   * - Static IR drop, worst rail
     - 2.06% (14.4 mV)
     - 2.06% (14.4 mV)
   * - Placed cells, cell area
     - 61,546, 9,818.8 um2
     - 61,546, 9,818.8 um2
   * - Wire length, vias
     - 772,162 um (M2 110,706, M3 176,577 um), 737,356
     - 771,919 um
   * - Synthesized cells (``files.synth``)
     - 54,399, the synthesis of ``rtl/``
     - 54,597
   * - Coverage, mutants
     - 99.95% lines, 99.54% branches; 90.0% and 90.0%
     - the same

The worst hold path, from ``smp_data[18]`` to ``u_in_unit.smp_word[18]``, has the same cells and wires in both
releases. Sign-off refers the port's input delay to a register's clock pin, and took
``u_sched.entry_exponent[127]`` in release 2.1 where it took a lane register behind the loop clock gate in
release 2.0, whose clock arrives 1.2 ps earlier at FF; hence +7.1 against +5.9 ps. The synthesized netlist that
sign-off reads is that of ``rtl/`` with the fix, which synthesis maps with 198 fewer cells than release 2.0's
RTL; the layout keeps release 2.0's cells and adds none, and sign-off's equivalence and RTL checks pair the
routed netlist with ``rtl/``.
