signoff-11: release 3.0's layout at 904 ps
==========================================

On the build of run signoff-10 (the clean clone of 25a15ea), ``make signoff-1105 THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` ran the four-state reset check at 904 ps and the whole sign-off command with
``signoff/arganil_idft_1105.toml``, the 1,105.92 MHz grade: the same layout, views and limits, with the design
file ``design_1105.json`` (bench, netlist simulations and power workload at 904 ps) and ``CORE_PERIOD`` 904 in the
functional SDC. The make call found the layout up to date and built nothing. The sign-off command took 27 minutes::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS arganil_idft_1105: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Figures at 904 ps, against release 2.1 (signoff-8)
   :header-rows: 1

   * - Figure
     - signoff-11
     - signoff-8
   * - Setup slack, SS, functional and shift mode
     - +122.9 ps, +546.1 ps
     - +38.2 ps, +475.0 ps
   * - Hold slack, FF (SS)
     - +6.8 ps (+27.0 ps)
     - +7.1 ps
   * - Power, workload run at 904 ps
     - 144.72 mW, of which 117.98 mW in the SRAMs and 3.98 mW in the clock
     - 144.52 mW, of which 117.96 mW in the SRAMs
   * - Static IR drop at 6 mW per SRAM, VDD and VSS
     - 2.12% (14.8 mV) and 1.97%
     - 2.06% on the worst rail
   * - Coverage, lines and branches
     - 99.95%, 99.70%
     - 99.95%, 99.54%
   * - Mutants caught, all and control draws
     - 90.0%, 90.0%
     - 90.0%, 90.0%
   * - transform_cycles, symbol_cycles
     - 7,449, 34,540
     - 7,449, 34,540

The layout figures (cells, grid, SLVT share, wire, DRC, pins) are those of run signoff-10. The reset check passed
at 904 ps on the RTL (3,330 core cycles and 602 ring cycles). Hold is the same at both grades, since the
period does not enter a hold check. The 15 figures of the run were written to ``runs/signoff.csv`` under
``arganil_idft_1105``.
