release-3: sign-off of release 1.2 with the release bars
========================================================

On the build of run signoff-4 (clean clone of commit 7fdca67, release 1.2), with the record that signoff-4 wrote
into ``runs/signoff.csv``::

    signoff run signoff/arganil_idft_eco.toml --release -j 7

gave, in 54 minutes::

    PASS  frozen       7 of 7 items passed, 567 s
    PASS  gatesim      24 of 24 items passed, 2412 s
    PASS  drc          3 of 3 items passed, 3183 s
    PASS  mutants      2 of 2 items passed, 3238 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS arganil_idft_eco: 31 passed; not applicable: antenna, levels, faults

No item was open, and every figure lay within the record's 2% of signoff-4. Its report gives the figures that
signoff-4's printed lines leave out:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3
   * - Setup slack at SS, functional and shift mode
     - +19.7 ps (``errors[0]`` to ``errors[15]``), +502.3 ps
   * - Hold slack at FF, both modes
     - +7.6 ps
   * - Static IR drop, VDD and VSS
     - 2.16% (15.1 mV), 1.97% (13.8 mV)
   * - Coverage, lines and branches
     - 99.9% (1,886 of 1,888), 99.5% (614 of 617)
   * - Mutants caught, all and control draws
     - 26 of 30 (86.7%), 18 of 20 (90.0%)
   * - Clock latency, skew, port skew (``core_clk``, SS)
     - 293 ps, 28.1 ps, 16.3 ps
   * - Utilization of the core
     - 50.03%
   * - Frozen figures
     - 357 cells added, 70 removed, 0 resized, 0 moved, 323 nets rerouted

The mutant survivors are those of release 1.1: ``req_src`` bit 0 and ``place_grant`` in the scheduler, the
drain token in the output unit, bit 28 of the address generator's step, and the two test-input mutants that the
verification chapter explains.
