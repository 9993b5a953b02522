ir-ss-2: release 2.1's static IR drop at SS
===========================================

Release 2.1 (commit 64aa322) is the released part, and its sign-off judged power and IR drop at the typical
corner, before the specification's locked limits named SS in ``[power]``. A clone of 64aa322, with ``build`` a
link to an empty folder, built its layout with ``make full THREADS=4`` (release 2.0's routed database and the
metal fix, 8 minutes). The current locked limits file (release 2.1's with ``corner = "SS"`` added, nothing else
changed) was copied over the clone's, uncommitted, and ``signoff run signoff/arganil_idft_metal.toml --only
power,ir -j 4 --out build/signoff/ir_ss`` ran in 11 minutes::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 152 points of power.sources; VSS at the 156 points of power.sources

    ir drop/VDD 2.3871 % (at most 2.5), 15 mV at clkbuf_0_sram_clock_6 (158.166, 72.63)
    ir drop/VSS 2.1948 % (at most 2.5), 13.8 mV at clkbuf_0_sram_clock_6 (158.166, 72.36)
    power total 139.5 mW on the run test=workload, mode func, corner SS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 at SS (ir-ss-2)
     - Release 2.1 at TT (signoff-8)
   * - Core period of the workload run
     - 904 ps
     - 904 ps
   * - Power, workload run
     - 139.51 mW (117.96 mW in the SRAMs, 3.25 mW clock)
     - 144.518 mW
   * - Static IR drop, VDD and VSS
     - 2.39% (15.0 mV) and 2.19% (13.8 mV) of 0.63 V
     - 2.06% (14.4 mV) of 0.7 V

Release 2.1 meets the bar of 2.5% of 0.63 V at SS with 0.7 mV to spare on VDD. The worst VDD point is the
root buffer of an SRAM clock tree in the cell band between the macro row and the twiddle SRAM, where release
3.0's worst VSS point also lies. Only the power and IR checks ran; the rest of release 2.1's sign-off stands on
run signoff-8.
