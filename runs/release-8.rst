release-8: the release bars at 904 ps on release 3.0's layout
=============================================================

On the build of runs signoff-10 and signoff-11 (the clean clone of 25a15ea), with the record that signoff-11
wrote, ``signoff run signoff/arganil_idft_1105.toml --release -j 8`` gave in 28 minutes::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS arganil_idft_1105: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure lies within 2% of signoff-11's. The layout is therefore signed off at 904 ps with the release bars.
The same bars at 813.8 ps cannot pass while ``tb/pending`` lists the locked bench's halt sweep (run bench-1),
since a release run allows nothing open, so no release run was made with ``signoff/arganil_idft.toml``.
