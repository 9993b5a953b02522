drc-5: DRC draws on release 3.0's layout
========================================

Beside the sign-off runs of release 3.0's build (runs signoff-10 to signoff-12), eight further draws of the DRC
deck ran on the same layout, each with ``signoff run signoff/arganil_idft.toml --only drc --seed N`` and its own
``--out`` (seeds 2 to 9, two or three at a time, 21 to 32 minutes each). Every draw passed with no violation,
like the default draw of the sign-off runs::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
            note: 177786 markers lie in 15 rules that stock blocks break too, and are not judged

The markers that the deck leaves unjudged numbered 177,718 to 182,274 a draw, in the rules that stock blocks
break too. ``make drc-coverage`` (``scripts/drc_coverage.py``) read the window clips of all nine draws::

    Region                          Windows  Judged once or more  Never
    macro row, macros               180      48                   132
    macro row, channels             54       18                   36
    macro row, east end             61       18                   43
    keep-out border                 8        1                    7
    keep-out                        12       0                    12
    south edge by the twiddle SRAM  25       21                   4
    cell band                       220      188                  32
    all                             560      294                  266
    drc_coverage: 294 of 560 windows (52.5%) judged by 9 draws

No violation was found, so none needed a cause or a fix. Nine in ten of the windows is missed, as in run drc-4:
the draw prefers windows with cells, so each further draw adds fewer. Only the reports and the window clips that
the coverage script reads were kept.
