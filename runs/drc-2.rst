drc-2: two further draws of the DRC windows on release 1.1
==========================================================

The drc check of signoff-3 and release-2 judged the default draw of 112 of the die's 560 windows of about
10 um. On the same build of release 1.1 (61e05e2) two more draws ran beside the release run, each with its own
folder::

    signoff run signoff/arganil_idft.toml --only drc --seed N -j 2 --out build/so_drc_seedN    (N = 2, 3)

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Violations
     - Stock markers (not judged)
     - Minutes
   * - default (signoff-3, release-2)
     - PASS
     - 0
     - 179,830
     - 52
   * - seed 2
     - PASS
     - 0
     - 177,747
     - 69
   * - seed 3
     - PASS
     - 0
     - 177,405
     - 68

Each draw also held the GDS to the database. How many distinct windows the three draws judged together was not
counted for this build; on release 1.0 five draws judged about 243 distinct windows (run drc-1), and the draws
overlap strongly, so most of the macro row, its channels and the keep-out, and part of the logic band, stay
unjudged on release 1.1 as well.
