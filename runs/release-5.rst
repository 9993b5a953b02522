release-5: sign-off of release 2.0 with the release bars
========================================================

``signoff run signoff/arganil_idft.toml --release -j 8 --out /var/cache/arganil/release5`` ran on the build of
run signoff-7 (clean clone of 1ed9160, layout built in signoff-6), with the ``runs/signoff.csv`` that
signoff-7 wrote. A first attempt stopped in its DRC check when the build disk filled (``No space left on
device`` while writing window 12 of the deck), together with a draw of seed 2 and a CI run started beside it.
After old build folders were removed the run was started again with the same command and out folder::

    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  slack        36 of 36 items passed, 788 s
    PASS  drc          3 of 3 items passed, 2684 s
    PASS  mutants      2 of 2 items passed, 2733 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS arganil_idft: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv``. The DRC check judged the default
draw of 112 windows; no further seed was drawn.
