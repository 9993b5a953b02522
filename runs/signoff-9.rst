signoff-9: whole sign-off run of release 2.1, rebuilt
=====================================================

The machine's build cache, which held signoff-8's build and the folders of runs release-6 and the first DRC
draws of run drc-4, was emptied. A clean clone of commit 64aa322, with ``build`` a link to a new empty folder,
ran the same command as signoff-8, ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``, in 35
minutes (the same steps; the tools answered some steps faster than in signoff-8)::

    base build/release_2.0/src/build/pnr/final.v: 7eeabee40316bde6 as released
    base build/release_2.0/src/build/pnr/final.def: 024eed8aa25fc77f as released
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  frozen       15 of 15 items passed, 255 s
    PASS  slack        36 of 36 items passed, 354 s
    PASS  lvs          7 of 7 items passed, 362 s
    PASS  power        4 of 4 items passed, 761 s
    PASS  rtl          7 of 7 items passed, 763 s
            note: not a full proof: 120 of 35768 compare points rest on 20000 random cycles (u_compute_loop.u_bfly.g_im[10], ...)
    PASS  ir           2 of 2 items passed, 969 s
    PASS  gatesim      24 of 24 items passed, 1306 s
    PASS  drc          3 of 3 items passed, 1482 s
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1557 s
    PASS  goals        11 of 11 items passed, 0 s
            note: nets_rerouted = 11, with no bound
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS arganil_idft_metal: 30 passed; not applicable: antenna, levels, faults, record

The 15 figures that the run wrote to ``runs/signoff.csv`` equal those that signoff-8 wrote, digit for digit
(setup slack 0.038229 ns, hold slack 0.007061 ns, power 144.518 mW, wire length 772,162 um, synthesized cells
54,399, 48,876 timed endpoints), so the committed file is unchanged. The same five mutants survived as in
signoff-8. After the verdict ``make signoff`` ran the checks of the views; the timing model check failed on
the three figures of run tmodel-1 and the make call ended with an error (exit 2)::

    check_timing_model: FAIL func ss ring_in_valid hold: block -56.4 ps, model -49.5 ps
    check_timing_model: FAIL func tt ring_in_valid hold: block -31.8 ps, model -26.9 ps
    check_timing_model: FAIL func ff ring_in_valid hold: block -20.1 ps, model -16.3 ps
    check_timing_model: FAIL (3 of 144 figures differ by more than 3.0 ps)

Run release-7 and the DRC draws of run drc-4 ran on this build.
