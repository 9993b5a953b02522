drc-4: draws of the DRC deck over release 2.1's die
===================================================

The DRC check of sign-off judges a draw of 112 of the die's 560 windows of about 10 um; ``--seed`` draws
others. The first draws (seeds 2 to 10) ran on the working checkout's build, whose layout equals release
2.1's (run signoff-8); seeds 2 to 7 passed with no violation and judged 270 windows together with the default
draw, but the machine's build cache that held their folders was emptied before this record was written, with
seeds 8 to 10 still running. This record is of the second set, on the build of run signoff-9 (clean clone of
64aa322), each draw with its own folder, two jobs each, at most six side by side and one beside run
release-7::

    signoff run signoff/arganil_idft_metal.toml --only drc --seed N -j 2 --out /var/cache/arganil/drc21/seedN

Each draw ends ``SIGNOFF PARTIAL`` by design (only the DRC check runs). The default draw is that of signoff-9,
whose windows release-7's draw repeats.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict of the DRC check
     - Violations
     - Stock markers (not judged)
     - Minutes
   * - default (signoff-9, release-7)
     - PASS
     - 0
     - 182,033
     - - (within signoff-9)
   * - seed 2
     - PASS
     - 0
     - 179,749
     - 37
   * - seed 3
     - PASS
     - 0
     - 179,195
     - 36
   * - seed 4
     - PASS
     - 0
     - 180,491
     - 34
   * - seed 5
     - PASS
     - 0
     - 183,123
     - 34
   * - seed 6
     - PASS
     - 0
     - 184,416
     - 35
   * - seed 7
     - PASS
     - 0
     - 182,275
     - 34
   * - seed 8
     - PASS
     - 0
     - 179,916
     - 34
   * - seed 9
     - PASS
     - 0
     - 183,565
     - 35

No draw found a violation, so there is no violation to give a cause or fix for. The stock markers are those
of the 14 or 15 rules that the kit's own blocks break too, which the check lists and does not judge.

Union of the windows judged, by region (``make drc-coverage BUILD=... DRC_DRAWS="default=... seed2=... ..."``,
``scripts/drc_coverage.py``; the command ends with an error because the union is below nine in ten)::

    ==============================  =======  =======  =====  =====  =====  =====  =====  =====  =====  =====  ===================  =====
    Region                          Windows  default  seed2  seed3  seed4  seed5  seed6  seed7  seed8  seed9  Judged once or more  Never
    ==============================  =======  =======  =====  =====  =====  =====  =====  =====  =====  =====  ===================  =====
    macro row, macros               180      9        6      10     11     12     11     13     12     11     46                   134
    macro row, channels             54       7        4      6      9      6      3      5      4      5      18                   36
    macro row, east end             61       5        5      2      6      4      6      5      8      6      22                   39
    keep-out border                 8        0        0      1      0      0      0      0      0      0      1                    7
    keep-out                        12       0        0      0      0      0      0      0      0      0      0                    12
    south edge by the twiddle SRAM  25       5        8      11     9      11     8      7      9      9      21                   4
    cell band                       220      86       89     82     77     79     84     82     79     81     185                  35
    all                             560      112      112    112    112    112    112    112    112    112    293                  267
    ==============================  =======  =======  =====  =====  =====  =====  =====  =====  =====  =====  ===================  =====

    drc_coverage: 293 of 560 windows (52.3%) judged by 9 draws
    drc_coverage: 13 of 13 windows with rewired wires judged

Every window that holds a wire of the 11 nets that the metal fix rerouted was judged at least once. The
union stays at 52.3%, against the aim of nine in ten. Each draw judges 112 windows, but the deck's draw
prefers windows with cells: 77 to 89 of each draw's windows lie in the cell band (220 windows) and 6 to 13 on
the 180 windows over the SRAMs, which hold only the macros' pins and the routes over them, so the last eight
draws added 181 windows between them and the union grows more slowly with each one. The keep-out (12
windows) was never drawn and its border once. Reaching nine in ten would need many more draws than this
release's time allowed, so the aim is missed and listed open; the windows over the macros rest on the LEF
abstraction that the check itself notes (black boxes with no layout).

Windows never judged (column, row of the 35 x 16 grid from the south-west corner)::

    0,1 0,2 0,4 0,8 0,9 0,10 0,11 0,12 0,13 0,14 1,0 1,1 1,2 1,8 1,9 1,10 1,11 1,12 1,13 1,14 1,15 2,0
    2,1 2,2 2,3 2,8 2,9 2,10 2,11 2,12 2,13 2,14 2,15 3,0 3,1 3,2 3,3 3,4 3,9 3,10 3,11 3,13 3,14 3,15
    4,0 4,1 4,8 4,9 4,10 4,11 4,12 4,13 4,14 4,15 5,0 5,9 5,10 5,11 5,12 5,13 5,14 5,15 6,8 6,9 6,10
    6,12 6,13 6,14 6,15 7,8 7,13 7,14 8,0 8,8 8,9 8,11 8,12 8,13 9,0 9,1 9,7 9,8 9,10 9,11 9,12 9,13
    9,14 9,15 10,8 10,9 10,10 10,12 10,13 10,14 10,15 11,10 11,11 11,12 11,13 11,14 11,15 12,8 12,9
    12,10 12,11 12,12 12,13 12,14 12,15 13,0 13,1 13,2 13,3 13,8 13,10 13,11 13,12 13,13 13,14 13,15
    14,8 14,10 14,11 14,13 14,14 14,15 15,9 15,10 15,14 15,15 16,9 16,10 16,12 16,14 16,15 17,8 17,9
    17,10 17,11 17,12 17,13 17,14 17,15 18,8 18,9 18,10 18,11 18,12 18,13 18,14 18,15 19,8 19,9 19,10
    19,12 19,13 19,14 19,15 20,8 20,9 20,10 20,11 20,14 21,9 21,11 21,12 21,13 21,14 21,15 22,8 22,9
    22,10 22,11 22,12 22,13 22,14 22,15 23,8 23,9 23,10 23,11 23,13 23,14 23,15 24,9 24,12 24,14 24,15
    25,8 25,9 25,10 25,11 25,12 25,13 25,15 26,0 26,9 26,10 26,11 26,13 26,14 27,9 27,10 27,11 27,12
    27,13 27,14 27,15 28,10 28,11 28,12 28,13 28,14 28,15 29,10 29,11 29,12 29,13 29,14 29,15 30,10
    30,12 30,13 31,9 31,10 31,11 31,12 31,13 31,14 31,15 32,0 32,7 32,8 32,9 32,10 32,11 32,12 32,13
    32,14 32,15 33,0 33,1 33,2 33,3 33,4 33,5 33,6 33,7 33,8 33,9 33,12 33,13 33,14 33,15 34,0 34,1 34,2
    34,3 34,6 34,7 34,8 34,9 34,11 34,12 34,13 34,14 34,15
