signoff-7: whole sign-off run of release 2.0
============================================

The clean clone of run signoff-6 was brought to commit 1ed9160 (the goals of commit 64c36a7, and the ECO stage
reading sign-off's parasitics only when ``ECO_SPEF_DIR`` names them) and judged again with ``make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``. The ECO stage ran again, because its script changed, and wrote a database
equal byte for byte to signoff-6's, so the finish stage and everything after it were up to date: the layout is
the one built from the clean checkout in signoff-6. The project's routed checks and the sign-off command then ran
in 52 minutes. The verdict is the last line of the sign-off command::

    SIGNOFF PASS arganil_idft: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lines of the report::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 383 s
    PASS  slack        36 of 36 items passed, 791 s
    PASS  rtl          7 of 7 items passed, 1177 s
            note: not a full proof: 121 of 35768 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 2173 s
    PASS  drc          3 of 3 items passed, 2808 s
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2866 s
    PASS  goals        7 of 7 items passed, 0 s

After the sign-off command ``make signoff`` ran the checks of the views. The abstract check passed and the
timing model check failed on three of its 144 figures, so the make call ended with an error::

    check_timing_model: FAIL func ss ring_in_valid hold: block -56.4 ps, model -49.5 ps
    check_timing_model: FAIL func tt ring_in_valid hold: block -31.8 ps, model -26.9 ps
    check_timing_model: FAIL func ff ring_in_valid hold: block -20.1 ps, model -16.3 ps

The block's worst hold path from a falling ``ring_in_valid`` has 48.4 ps of slack at SS (to ``hold_valid`` of the
ring node), and no path from that port has less, while the model's fall constraint asks for 6.9 ps more; its rise
constraint equals the block's. The model errs on the safe side. The project's other checks passed on the same
build: the four-state reset check (3,061 core and 553 ring cycles), the equivalence proof of the routed netlist
against ``rtl/``, grid share (M6 23.5%, M7 23.2%), SLVT share (5.30%), cell count and classes, no shape on M8,
M9, V7 or V8, spare distances, the pins against release 1.3's abstract (406 pins, 0 differences) and the scan
shift through all 16 chains (11,274 registers).

.. list-table:: Main figures (``runs/signoff.csv`` and the report), against signoff-5 (release 1.3, 7751de8)
   :header-rows: 1

   * - Figure
     - signoff-7
     - signoff-5
   * - Setup slack, SS, functional mode
     - +38.2 ps
     - +19.0 ps
   * - Setup slack, SS, shift mode
     - +475.0 ps
     - +499.4 ps
   * - Hold slack, worst corner (FF)
     - +5.9 ps
     - +7.6 ps
   * - Power, workload run
     - 144.52 mW, of which 117.96 mW in the macros and 4.05 mW in the clock
     - 144.54 mW, of which 117.92 mW in the macros and 3.82 mW in the clock
   * - Static IR drop, worst rail
     - 2.06% (14.4 mV)
     - 2.16% (15.1 mV)
   * - Placed cells, synthesized cells, registers
     - 61,546, 54,597, 11,286
     - 62,660, 53,486, 10,498
   * - Cell area, utilization
     - 9,819 um2, 50.7%
     - 9,436 um2, 50.0%
   * - Wire length, vias, wire capacitance at SS
     - 771,919 um, 737,189, 131.9 pF
     - 833,107 um, 759,136, 144.0 pF
   * - Coverage (lines, branches), mutants (all, control)
     - 99.95%, 99.54%; 90.0%, 90.0%
     - 100%, 99.7%; 86.7%, 90.0%
   * - transform_cycles, symbol_cycles (bench)
     - 7,449, 34,540
     - 7,449, 34,540

Setup repair cells (``scripts/cell_classes.py``): 4,345 buffers and 190 rebuilt gates, 4,535 in all against
8,082 in release 1.3, above the aim of 3,000 (run integrate-2 gives the classes). The wire is 7% shorter. The
power is within 0.03 mW of release 1.3's: the clock and the registers take 0.95 mW more, the combinational logic
1.02 mW less.
