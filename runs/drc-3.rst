drc-3: further draws of the DRC windows on release 1.3, and the windows of the rewired nets
=========================================================================================

The drc check of signoff-5 and release-4 judged the default draw of 112 of the die's 560 windows of about
10 um. On the same build of release 1.3 (7751de8) more draws ran beside the release run, each with its own
folder::

    signoff run signoff/arganil_idft_metal.toml --only drc --seed N -j 2 --out ...    (N = 2, 3)
    signoff run signoff/arganil_idft_metal.toml --only drc --seed N -j 3 --out ...    (N = 4, 5)

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Violations
     - Stock markers (not judged)
     - Minutes
   * - default (signoff-5, release-4)
     - PASS
     - 0
     - 179,934
     - 52 (release-4)
   * - seed 2
     - PASS
     - 0
     - 177,877
     - 70
   * - seed 3
     - PASS
     - 0
     - 177,505
     - 70
   * - seed 4
     - PASS
     - 0
     - 179,810
     - 45
   * - seed 5
     - PASS
     - 0
     - 178,288
     - 46

Each draw also held the GDS to the database. ``scripts/drc_windows.py`` reads the window clips of each draw
and the routes of the 31 nets that the metal fix rerouted (``metal_nets.txt`` of the build), and lists the
windows of a 35 x 16 grid over the die that hold those routes and which draws judged each. A clip's window is
found from the longest grid straps that it holds; one clip of seed 3 lies in the keep-out and holds none, so
it places no window. The first version read the patch rectangles of a route as points of its path and spread
the nets over 55 windows, and a later one let a long signal wire beside a strap narrow a window of seed 5 to
nothing; the script now skips the rectangles and takes the longest straps only. The nets lie in 18 windows, all
in the band of the ring node::

    ====================  =========  ======  ======  ======  ======
    Window (column, row)  signoff-5  seed 2  seed 3  seed 4  seed 5
    ====================  =========  ======  ======  ======  ======
    19, 1                 judged     -       judged  -       -
    19, 2                 -          -       judged  judged  -
    20, 1                 -          -       judged  -       judged
    20, 2                 -          judged  -       judged  -
    21, 1                 judged     judged  judged  -       -
    21, 2                 -          -       -       -       judged
    22, 0                 judged     judged  -       judged  judged
    22, 1                 judged     -       judged  -       -
    22, 2                 -          judged  -       -       judged
    23, 0                 judged     -       -       -       -
    23, 1                 judged     -       -       judged  judged
    23, 2                 judged     -       -       judged  -
    24, 1                 judged     -       judged  judged  -
    24, 2                 -          -       -       -       judged
    24, 3                 judged     -       judged  -       judged
    25, 1                 -          -       -       -       -
    25, 2                 judged     judged  -       -       judged
    25, 3                 judged     -       judged  -       judged
    ====================  =========  ======  ======  ======  ======

The five draws judged 17 of the 18 windows that hold rewired wires; with the default draw and seeds 2 and 3
alone it was 15. Window (25, 1) was judged by none of them, so DRC on the rewired wires there rests on the
router's own check (0 violations after routing and in the finishing stage's check, run metal-1) and not on the
kit's deck.
