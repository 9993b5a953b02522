signoff-14: scan_in timed at one period from placement on
=========================================================

Commit 67be002 gave only ``scan_en`` and ``scan_mode`` the eleven core periods in layout, so that every stage
timed ``scan_in`` as sign-off does. The flow's finish reported +10.2 ps, and ``signoff run --only
slack,electrical`` on that build passed at both periods (+18.1 ps at 813.8 ps, +108.3 ps at 904 ps, hold
+10.0 ps). The views were committed from the build (0569376), and a clean clone of that commit ran ``make
signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``::

    SIGNOFF FAIL arganil_idft (not signed off): 23 passed; failed: ir, goals; open: bench, coverage, mutants, gatesim

    fail drop/VDD: 2.5441 % (at most 2.5), 16 mV at clkbuf_0_sram_clock_2 (147.96, 72.09)
    fail placed_cells: 63152 (at most 62660)

Timed at one period from placement on, the chain heads took 940 more cells than in signoff-13 (62,212), and the
moved cells put the SRAM clock root buffer ``clkbuf_0_sram_clock_2`` at the worst point of the band, where the
drop rose from 2.44% to 2.54%. The 0.35 mV of margin that the 0.696 um straps left was too little to survive a
change of the placement. Power was 146.92 mW. Every other check passed, DRC included.

Two changes follow (commit c4df729): the band's M5 straps at 0.792 um (2.40% and 2.23% on a layout of
run ir-ss-1), and ``scan_in`` timed at one period only in the ECO stage and the finish, so that the ECO repairs
the heads that the route leaves short on the routed database.
