drc-7: 36 more DRC draws on release 3.0's layout
================================================

On the build of run signoff-17 (a clean clone of fe612e8, the layout of 5437ace), 36 further draws of the DRC
deck ran, each with ``signoff run signoff/arganil_idft.toml --only drc --seed N -j 3`` and its own ``--out``
(seeds 2 to 37, four or five at a time, 19 to 28 minutes each). Every draw passed with no violation::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 112 of the die's 560 windows; --seed draws others

The unjudged markers of the rules that stock blocks break too numbered 215,822 to 224,350 a draw. Seeds 2 to 5
are the draws of run drc-6 again, on the same layout rebuilt. ``make drc-coverage`` with the default draw of
signoff-17 and the 36 seeded draws (``DRC_DRAWS="default=build/signoff/arganil_idft/drc
seed2=build/signoff/drc_seed2/drc ... seed37=build/signoff/drc_seed37/drc"``) ends with an error, since the
union is below nine in ten::

    Region                          Windows  Judged once or more  Never
    macro row, macros               180      101                  79
    macro row, channels             54       40                   14
    macro row, east end             61       34                   27
    keep-out border                 8        2                    6
    keep-out                        12       0                    12
    south edge by the twiddle SRAM  25       23                   2
    cell band                       220      201                  19
    all                             560      401                  159
    drc_coverage: 401 of 560 windows (71.6%) judged by 37 draws
    drc_coverage: below 90% of the windows

No draw found a violation. The union grew from 251 windows after five draws (run drc-6) to 350 after 23 and
401 after 37, so each later draw adds about four windows. Each draw takes 80 to 90 of its 112 windows from the
cell band and 6 to 15 from the 180 windows over the SRAMs, and none took a window of the keep-out, so the aim of
nine in ten (504 windows) stays out of reach by further draws in the time of a session. The windows never
judged lie mostly over the SRAMs (rows 8 to 15), where the layout holds only the macros' pins, the grid and the
routes over them, and in the keep-out at the north-east corner. The aim stays missed and listed.
