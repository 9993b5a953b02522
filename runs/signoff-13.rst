signoff-13: the band's 0.696 um M5 straps at 813.8 ps
=====================================================

A clean clone of commit 0a6da85 (layout of 63d30f0: band M5 straps of 0.696 um, views committed from that
build), with ``build`` a link to an empty folder, ran ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record``. The sign-off command took 28 minutes::

    SIGNOFF FAIL arganil_idft (not signed off): 24 passed; failed: slack; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, levels, faults, record

The open checks are the listed run of the locked bench. Power at SS was 146.11 mW and the static drop VDD 2.44%
(15.4 mV at ``clkbuf_0_sram_clock_5``, 104.9, 72.1 um) and VSS 2.25% (14.2 mV), within 2.5%. DRC, LVS, routing,
equivalence, the reset checks and the checks of the views passed; 62,212 placed cells.

The slack check failed at SS in the functional mode on two paths from ``scan_in`` to the scan input of the first
flip-flop of a chain::

    fail setup/func/SS: -0.012326 ns (at least 0), scan_in[1] to u_compute_loop.g_ring[2].entry_q[58]$_DFF_P_/SI;
    2 of 24362 endpoints miss, by 0.02317 ns in all

The layout constraints gave ``scan_in`` eleven core periods, while sign-off's functional mode times it at one
period with the interface's 400 ps input delay: the scan input keeps its setup check with ``scan_en`` held at 0.
The route took 290 ps through four buffers to chain 1's head, which no repair had seen. Release 3.0's layout
met the same check by chance (run signoff-10). Fix tried in run signoff-14.
