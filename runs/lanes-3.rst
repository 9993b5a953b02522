lanes-3: the twiddle generator sized to two lanes
=================================================

At two lanes the generator formed W, W^2, W^3 and W^4 for every phase in both passes of a window, although
each pass writes only two of them, and the lanes then selected two of the four by the pass bit. The generator
was the largest unit of the release build (9,942 placed cells, 10,160 in synthesis). Its two-lane form now
has one squarer and one three-product cube. The first pass squares W, and the second pass squares the W^2
that the first pass of the same phase left in the output register and multiplies it by W
(microarchitecture chapter, twiddle generator). The outputs carry the two lane twiddles of the pass, so the
lanes no longer select the twiddle. Three and four lanes keep the full form, and their netlists are the same
as before but for the name of the generate block (``g_full``) in the generator's register names.

A first version (b42040b) put the pass select in front of the squarer's multipliers. It synthesized to
8,292 generator cells and 937 registers, but the total negative slack before repair grew from -11.5 ns to
-18.7 ns, with the squarer's products behind the select as its worst endpoints. The version kept (516f36b) registers
the operands after the select and lets the cube read the same registers, for 38 more registers and about the
same cells, and its total negative slack before repair is -9.0 ns.

Synthesis ran on the RTL before the change (7d240d8) and after it (516f36b) with the project's script at the
slow corner, four threads, each in a build folder of its own::

    make -C flow synth equivalence_synth THREADS=4          (two lanes, as shipped)
    make synth-lanes LANES=3 THREADS=4                      (likewise 4; also 2, which gave the shipped netlist)

The runs before the change were made with the same targets on a copy of that RTL, without the proofs.

Cells
-----

Cells per unit from ``reports/synth_units.txt``. The compute loop row holds the loop's own logic, without the
generator, butterfly, lanes and peak below it.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - L = 2, before
     - L = 2, after
     - L = 3, before
     - L = 3, after
     - L = 4, before
     - L = 4, after
   * - twiddle generator
     - 10,160
     - 8,215
     - 9,686
     - 9,686
     - 10,105
     - 10,105
   * - of which registers
     - 1,205
     - 975
     - 1,205
     - 1,205
     - 1,205
     - 1,205
   * - compute loop, own logic
     - 9,876
     - 9,785
     - 9,910
     - 9,910
     - 10,338
     - 10,338
   * - twiddle lanes, all
     - 5,848
     - 5,784
     - 8,312
     - 8,312
     - 11,564
     - 11,564
   * - butterfly
     - 5,721
     - 5,803
     - 5,393
     - 5,393
     - 5,814
     - 5,814
   * - peak (``bfp``)
     - 1,020
     - 1,024
     - 1,037
     - 1,037
     - 1,170
     - 1,170
   * - scheduler
     - 6,399
     - 6,508
     - 6,510
     - 6,510
     - 6,470
     - 6,470
   * - output unit
     - 6,175
     - 6,203
     - 6,047
     - 6,047
     - 6,179
     - 6,179
   * - address generator
     - 3,444
     - 3,467
     - 3,391
     - 3,391
     - 3,425
     - 3,425
   * - buffers
     - 2,889
     - 2,889
     - 2,894
     - 2,894
     - 2,889
     - 2,889
   * - input unit
     - 2,543
     - 2,506
     - 2,561
     - 2,561
     - 2,544
     - 2,544
   * - ring node
     - 1,420
     - 1,424
     - 1,461
     - 1,461
     - 1,437
     - 1,437
   * - top level
     - 62
     - 58
     - 55
     - 55
     - 56
     - 56
   * - all units
     - 55,557
     - 53,666
     - 57,257
     - 57,257
     - 61,991
     - 61,991
   * - of which registers
     - 10,672
     - 10,443
     - 10,864
     - 10,864
     - 11,288
     - 11,288

At two lanes the generator lost 1,945 cells (19%) and 230 registers, and the design 1,891 cells (3.4%).
The other units moved by up to 109 cells either way, which is the spread of synthesis after a change
elsewhere in the netlist, since the lanes and the rest of the loop did not change in function. The removed
twiddle select at the lanes' pre-add registers does not show as a saving of its own for the same reason.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Two lanes, synthesis
     - Before
     - After
   * - Cells
     - 55,557
     - 53,666
   * - Registers
     - 10,672
     - 10,443
   * - Cell area (um2)
     - 8,105.9
     - 7,838.2
   * - Worst slack before repair (ps)
     - -143.5
     - -131.4
   * - Total negative slack before repair (ns)
     - -11.5
     - -9.0
   * - Clock missed by, layout estimate (ps)
     - 31
     - 13

The worst path of the estimate runs from the core reset synchronizer to the ready and valid ports, before
and after. The generator's worst estimated path after the change is the cube's sum into the lane twiddle
register at +23.6 ps::

    Path from u_compute_loop/u_tw_gen/g_shared.cube_k1_low[9]$_DFF_P_/QN to
      u_compute_loop/u_tw_gen/g_shared.first7[34]$_DFF_P_/D: ... slack 23.559

Placement
---------

Both two-lane netlists were also placed with the project's flow, up to detailed placement and its sizing
step (``make -C flow place THREADS=4``, the one before the change in a build folder of its own). The flow is
deterministic, and the run before the change repeats the release build's -131.6 ps before sizing.
Placed cells are from ``scripts/cell_count.py`` and ``scripts/cell_classes.py`` on ``place_detail.def``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Two lanes, detailed placement
     - Before
     - After
   * - Twiddle generator, placed (registers, inverters, logic)
     - 10,145 (1,205, 649, 8,291)
     - 8,170 (975, 488, 6,707)
   * - Logic of all units
     - 55,029
     - 53,108
   * - Setup and design-rule repair buffers
     - 9,061
     - 9,008
   * - Standard cells
     - 64,091
     - 62,118
   * - WNS and TNS before sizing (ps)
     - -131.6, -627
     - -108.7, -674
   * - WNS and TNS after sizing (ps)
     - 0, 0
     - -18.9, -130

After sizing, the placed design before the change met timing and the one after it misses by 18.9 ps. The
worst path now runs through the cube's product in the generator, from an operand register into the
recoding of the low half, where an inverter drives 19 loads at a 135 ps slew::

    Startpoint: u_compute_loop.u_tw_gen.g_shared.square_im5[1]$_DFF_P_
    Endpoint: u_compute_loop.u_tw_gen.g_shared.cube_k3_low[24]$_DFF_P_
       19   12.3  134.7   74.7  204.4 ^ u_compute_loop.u_tw_gen._10037_/Y (INVx1_ASAP7_75t_SL)
                             -18.9   slack (VIOLATED)

The next paths are in the butterfly (-16.4 ps), the generator's W sum (-14.8 ps) and a lane's product
(-9.0 ps). The product has the same operands and widths as the W^2 W product before the change, whose
operand register also fed two multipliers, so the miss is of the kind that the README describes for placed
timing (tens of picoseconds with any netlist change). It was not pursued further here, and whether the clock
tree and routing stages close it, as they closed the release build, is not known.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - ``make bench`` at 2, 3 and 4 lanes (every run of ``design.json``)
     - Pass at every count; transform and symbol cycles unchanged (7,449 and 34,540 at two lanes)
   * - ``make unit-test``
     - Pass; the generator's bench now also runs the two-lane form, with 5,121 second passes among
       10,350 vectors
   * - ``make test``
     - 235 passed
   * - ``make reset-check``
     - Pass, 3,061 core and 553 ring cycles
   * - Equivalence of the synthesized netlist with the RTL, at 2 (shipped), 3 and 4 lanes
     - Proved (exit 0) at every count
   * - ``signoff run --only lock,design,bench,coverage,mutants`` (two lanes)
     - All five pass. Lines 99.9% (1,881 of 1,883), branches 99.5% (613 of 616), mutants 26 of 30 and 18 of
       20 caught (bars 26 and 14), the survivors being those that the verification chapter lists

The two-lane bench of the generator was seen to fail on two faulty copies of the RTL. With the sum operand
of the squarer taken from W in the second pass it reported 10,228 wrong twiddles (both powers of nearly every
one of the 5,121 second passes, because the cube reads the same operand), and with the cube's result replaced
by W it reported 5,116 (the third power). The bench's core reset sweep cuts windows between their two passes
at two lanes (verification chapter), and the generator's new assertion that every second pass had its first
pass four cycles before held in every bench run.

Not run
-------

No layout went past detailed placement, so the clock tree, routing, hold repair, the routed cell count and
sign-off's layout checks are not known for the new generator, and the plan's size tables stay those of the
release build. Power was not estimated. The three- and four-lane builds were synthesized and proved but not
placed, since their netlists are unchanged.
