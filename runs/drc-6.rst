drc-6: DRC draws on the layout of 5437ace
=========================================

Beside the default draw of run signoff-15, four further draws of the DRC deck ran on the same build (the clean
clone of signoff-15), each with ``signoff run signoff/arganil_idft.toml --only drc --seed N -j 3`` and its own
``--out`` (seeds 2 to 5, four at a time, 19 to 20 minutes each). Every draw passed with no violation::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
            note: 221595 markers lie in 16 rules that stock blocks break too, and are not judged

The unjudged markers numbered 217,622 to 222,655 a draw. ``make drc-coverage`` with the five draws
(``DRC_DRAWS="default=build/signoff/arganil_idft/drc seed2=build/signoff/drc_seed2/drc ..."``)::

    Region                          Windows  Judged once or more  Never
    macro row, macros               180      36                   144
    macro row, channels             54       13                   41
    macro row, east end             61       12                   49
    keep-out border                 8        1                    7
    keep-out                        12       0                    12
    south edge by the twiddle SRAM  25       20                   5
    cell band                       220      169                  51
    all                             560      251                  309
    drc_coverage: 251 of 560 windows (44.8%) judged by 5 draws
    drc_coverage: below 90% of the windows

No violation was found. The aim of nine in ten windows is missed, as in run drc-5 on the previous layout; the
draws prefer windows with cells, and the macro field and the keep-out stay mostly unjudged.
