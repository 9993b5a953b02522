signoff-10: whole sign-off run of release 3.0's layout at 813.8 ps
==================================================================

A clean clone of commit 25a15ea, with ``build`` a link to an empty folder, ran ``make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``: synthesis of ``rtl/`` at 813.8 ps, the layout to GDS and the views, the
four-state reset check on the RTL, the project's checks of the routed design, and the sign-off command with
``signoff/arganil_idft.toml`` (the 1,228.8 MHz grade). The sign-off command took 31 minutes. The verdict::

    SIGNOFF FAIL arganil_idft (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, levels, faults, record

All four failures are one run of the locked bench, ``test=enable,halt``, whose halt sweep does not span its window
at 813.8 ps (run bench-1); the coverage and mutant checks stop on it and the netlist simulations fail it from
every start. Every other run of the bench passed on the RTL and on both netlists. The layout's own checks all
passed:

    PASS  rebuilt      10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 101 of 35924 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
    PASS  goals        6 of 6 items passed

Since the make call stopped at the sign-off command, the checks of the views did not run in it; on the same
layout (the build of 147c997, whose DEF and views equal this one's, as the rebuilt check shows) the abstract check
passed and the timing model check passed with all 144 figures within 3 ps.

The project's checks before the sign-off command passed: the four-state reset check on the RTL and on the routed
netlist (3,637 core cycles of 813.8 ps and 592 ring cycles), the proof of the routed netlist against ``rtl/``
with no register renamed (``EQUIVALENT``), grid share, SLVT share, cell count and classes, no shape above M7, the
spare tie nets on M1 to M3 (48 nets), spare distance, the pins against release 1.3's abstract (406 pins and 712
shapes, 0 differences) and the scan shift through all 16 chains (11,326 registers).

.. list-table:: Main figures, against release 2.1 (signoff-8, 904 ps)
   :header-rows: 1

   * - Figure
     - signoff-10 (813.8 ps)
     - signoff-8 (904 ps)
   * - Setup slack, SS, functional mode
     - +32.7 ps
     - +38.2 ps
   * - Setup slack, SS, shift mode
     - +546.1 ps
     - +475.0 ps
   * - Hold slack, FF (SS)
     - +6.8 ps (+27.0 ps)
     - +7.1 ps
   * - Power, workload run at the grade's clock
     - 151.46 mW, of which 122.15 mW in the SRAMs and 4.37 mW in the clock
     - 144.52 mW, of which 117.96 mW in the SRAMs
   * - Static IR drop at 6 mW per SRAM, VDD and VSS
     - 2.25% (15.8 mV) and 2.10% (14.7 mV)
     - 2.06% on the worst rail
   * - Grid share, M6 and M7
     - 23.5%, 23.2%
     - 23.5%, 23.2%
   * - SLVT share
     - 6.82%
     - 5.30%
   * - Placed cells, synthesized cells, registers
     - 61,742, 55,325, 11,338
     - 61,546, 54,597, 11,286
   * - Wire length, vias
     - 770,309 um, 726,698
     - 771,919 um, 737,189
   * - Clock latency and skew at SS
     - 282.6 ps, 36.9 ps
     - -
   * - transform_cycles, symbol_cycles
     - 7,449, 34,540
     - 7,449, 34,540

Cells by class (``scripts/cell_classes.py``): 4,112 setup repair buffers and 480 rebuilt gates (4,592, against
4,535 in release 2.1), 160 hold buffers and 805 hold delay cells (965, against 1,195), 5,151 inverters at
flip-flop outputs (5,052), 207 port buffers and 782 clock tree cells. The 66 clock gates include the drain's two
new ones.

Not run here: the checks of the views (above), the DRC draws beyond the default one, and coverage and mutants,
which the failing run stopped; both come from the 904 ps configuration on the same build.
