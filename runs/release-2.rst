release-2: release 1.1
======================

Release 1.1 is commit 61e05e2, the two-lane configuration with the twiddle generator sized to the lanes, the
SRAM clock lead and the views regenerated from an identical build of its own content. Two whole sign-off runs
judged one clean build of a fresh clone of that commit:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Command
     - Verdict
   * - signoff-3
     - ``make signoff THREADS=7 SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels, faults, record
   * - release
     - ``signoff run signoff/arganil_idft.toml --release -j 7 --out build/signoff_release`` on the same build,
       after signoff-3 had written ``runs/signoff.csv``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults

The release run applied the release bars, under which an open item fails; there is no pending list, and its
record check compared the seventeen main figures with those that signoff-3 wrote (17 of 17 within 2%). Its
other lines equal those of signoff-3, including the same draw of 112 DRC windows (0 violations). Two DRC-only
runs with other seeds ran beside it (run drc-2), so its checks took longer::

    PASS  rebuilt      7 of 7 items passed, 6 s
    PASS  bench        15 of 15 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 3175 s
    PASS  drc          3 of 3 items passed, 3182 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS arganil_idft: 30 passed; not applicable: frozen, antenna, levels, faults

The views of the release build are those that run release-1 lists, written by ``make full THREADS=7`` under
``build/pnr/views/`` (the GDS is ``build/pnr/final.gds``); the LEF abstract and the six Liberty models are also
committed in ``views/``, and sign-off's rebuilt check held them equal to the build (7 of 7). The project's
hand-off checks passed in the same ``make signoff``. The figures of the release are those of run signoff-3, and
``runs/size-1.rst`` compares them with release 1.0. What stays open is in the README.
