release-7: sign-off of release 2.1 with the release bars, on the rebuilt build
==============================================================================

``signoff run signoff/arganil_idft_metal.toml --release -j 8 --out /var/cache/arganil/release7`` ran on the
build of run signoff-9 (clean clone of 64aa322), with the ``runs/signoff.csv`` that signoff-9 wrote, beside
the first two seed draws of run drc-4::

    PASS  equiv        6 of 6 items passed, 243 s
    PASS  frozen       15 of 15 items passed, 318 s
    PASS  slack        36 of 36 items passed, 373 s
    PASS  rtl          7 of 7 items passed, 684 s
    PASS  power        4 of 4 items passed, 952 s
    PASS  ir           2 of 2 items passed, 1282 s
    PASS  gatesim      24 of 24 items passed, 1521 s
    PASS  drc          3 of 3 items passed, 1853 s
    PASS  mutants      2 of 2 items passed, 1894 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS arganil_idft_metal: 31 passed; not applicable: antenna, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` and found all 17 equal. The DRC check
judged the default draw, the same 112 windows as signoff-9's, with no violation. This repeats the verdict of
run release-6 on the same commit.
