release-10: release bars at 904 ps on the build of ab675c6
==========================================================

On the clean clone of runs signoff-18 and signoff-19, after signoff-19 had run with ``--record``, ``signoff
run signoff/arganil_idft_1105.toml --release -j 6 --out build/signoff/release`` took 70 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS arganil_idft_1105: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal signoff-19's (setup +110.2 ps, hold +7.9 ps, power 139.88 mW, IR 2.31%). The DRC deck ran on
112 of the die's 560 windows in its default draw and found nothing. No release run was made at 813.8 ps,
where the listed bench run is open and the release bars allow nothing open.
