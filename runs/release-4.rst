release-4: sign-off of release 1.3 with the release bars
========================================================

On the build of run signoff-5 (clean clone of commit 7751de8, release 1.3), with the record that signoff-5 wrote
into ``runs/signoff.csv``::

    signoff run signoff/arganil_idft_metal.toml --release -j 7 --out ...

gave, in 55 minutes, beside two further draws of the DRC deck (run drc-3)::

    PASS  frozen       14 of 14 items passed
    PASS  gatesim      24 of 24 items passed, 2529 s
    PASS  drc          3 of 3 items passed, 3107 s
    PASS  mutants      2 of 2 items passed, 3161 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS arganil_idft_metal: 31 passed; not applicable: antenna, levels, faults

No item was open, and every figure lay within the record's 2% of signoff-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-4
   * - Setup slack at SS, functional and shift mode
     - +19.0 ps (``errors[0]`` to ``errors[15]``), +499.4 ps
   * - Hold slack at FF, both modes
     - +7.6 ps
   * - Static IR drop, VDD and VSS
     - 2.16% (15.1 mV), 1.97% (13.8 mV)
   * - Coverage, lines and branches
     - 100% (1,892 of 1,892), 99.7% (617 of 619)
   * - Mutants caught, all and control draws
     - 26 of 30 (86.7%), 18 of 20 (90.0%)
   * - Clock latency, skew, port skew (``core_clk``, SS)
     - 293 ps, 28.1 ps, 17.8 ps
   * - Utilization of the core
     - 50.03%
   * - Frozen figures
     - 0 cells added, removed, resized or moved, 31 nets rerouted
   * - DRC
     - 0 violations in the default draw (112 of 560 windows), 179,934 stock markers not judged

The mutant survivors are those of release 1.2: ``req_src`` bit 0 and ``place_grant`` in the scheduler, the
drain token in the output unit, bit 28 of the address generator's step, and the two test-input mutants that the
verification chapter explains.
