drc-1: four further draws of the DRC windows
============================================

The drc check runs the flow's KLayout deck on 112 of the die's 560 windows of about 10 um, as the command does
at this size, and ``--seed`` draws others. On the release build (the clean build of run signoff-2 and an
identical earlier build of the same flow inputs, whose DEF has the same SHA-256), the check was run four more
times, each with its own folder::

    signoff run signoff/arganil_idft.toml --only drc --seed N -j 2 --out build/so_drc_seedN    (N = 2, 3, 4; -j 4 for 5)

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Violations
     - Stock markers (not judged)
     - Minutes
   * - default (signoff-2, release-1)
     - PASS
     - 0
     - 181,708
     - 48
   * - seed 2
     - PASS
     - 0
     - 178,598
     - 78
   * - seed 3
     - PASS
     - 0
     - 179,046
     - 74
   * - seed 4
     - PASS
     - 0
     - 180,493
     - 80
   * - seed 5
     - PASS
     - 0
     - 181,165
     - 46

Each draw also held the GDS to the database (no wire, via, pin or cell missing or different). The draws
overlap strongly: counted by the centres of the window files that each run leaves in its ``drc`` folder, the
five draws cover about 243 distinct windows (112, then 65, 33, 22 and 11 new ones), 203 of them in the logic
band under the macro row. The count is approximate, since a centre taken from the clipped shapes merged up to
three windows of one draw. About 57% of the die's windows, most of them over the macro row, its channels and
the keep-out, but also about a fifth of the logic band, were not judged by any draw, and further seeds add
few new windows. The SRAMs themselves are black boxes with no layout, so only their pins and the metal over
and beside them are checked in any window.
