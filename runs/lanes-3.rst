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

Synthesis ran on the RTL before the change (7d240d8) and after it with the project's script at the slow
corner, four threads, each in a build folder of its own. The runs before the change used a copy of that RTL
and no proofs::

    make -C flow synth equivalence_synth THREADS=4          (two lanes, as shipped)
    make synth-lanes LANES=3 THREADS=4                      (likewise 4)
    make -C flow place THREADS=4                            (two lanes, to detailed placement and sizing)

Three versions
--------------

The first version put the pass select in front of the squarer's multipliers, and its total negative slack
before repair grew to -18.7 ns, with the squarer's products behind the select as the worst endpoints. The
second registered the operands after the select and let the cube read the same registers. Placed, it missed
by 18.9 ps after the sizing step, from one of those shared operand registers into the cube's product, where
an inverter of the recoding drove 19 loads at a 135 ps slew::

    Startpoint: u_compute_loop.u_tw_gen.g_shared.square_im5[1]$_DFF_P_
    Endpoint: u_compute_loop.u_tw_gen.g_shared.cube_k3_low[24]$_DFF_P_
       19   12.3  134.7   74.7  204.4 ^ u_compute_loop.u_tw_gen._10037_/Y (INVx1_ASAP7_75t_SL)
                             -18.9   slack (VIOLATED)

The version kept gives the cube its own 54 registers of the kept W^2, which need no select because the cube's
result is used only in a second pass. Its placed design meets timing after sizing.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Two lanes
     - Before (7d240d8)
     - b42040b
     - 516f36b
     - 4d7c42e (kept)
   * - Generator, synthesized cells (registers)
     - 10,160 (1,205)
     - 8,292 (937)
     - 8,215 (975)
     - 8,134 (1,029)
   * - All units, synthesized cells
     - 55,557
     - 53,630
     - 53,666
     - 53,082
   * - TNS before repair, synthesis (ns)
     - -11.5
     - -18.7
     - -9.0
     - -92.8
   * - Clock missed by, synthesis's layout estimate (ps)
     - 31
     - 16
     - 13
     - 87
   * - Standard cells, placed
     - 64,091
     - not placed
     - 62,118
     - 61,486
   * - WNS before and after sizing, placed (ps)
     - -131.6, 0
     - not placed
     - -108.7, -18.9
     - -27.1, 0

The synthesis figures and the placed ones disagree for the kept version. Its synthesis estimate misses the
clock by 87 ps on paths that did not change (the butterfly's output sums, the generator's fine products, the
reset synchronizer to the ready ports), while its placed design is the best of the three placed runs before
sizing and meets timing after it. Synthesis of the whole design moves with any change of the netlist, as the
other units' cell counts show, and the placed figures are the ones that the layout continues from.

Cells
-----

Cells per unit from ``reports/synth_units.txt`` of the kept version. The compute loop row holds the loop's
own logic, without the generator, butterfly, lanes and peak below it.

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
     - 8,134
     - 9,686
     - 9,686
     - 10,105
     - 10,105
   * - of which registers
     - 1,205
     - 1,029
     - 1,205
     - 1,205
     - 1,205
     - 1,205
   * - compute loop, own logic
     - 9,876
     - 9,903
     - 9,910
     - 9,910
     - 10,338
     - 10,338
   * - twiddle lanes, all
     - 5,848
     - 5,593
     - 8,312
     - 8,312
     - 11,564
     - 11,564
   * - butterfly
     - 5,721
     - 5,460
     - 5,393
     - 5,393
     - 5,814
     - 5,814
   * - peak (``bfp``)
     - 1,020
     - 1,012
     - 1,037
     - 1,037
     - 1,170
     - 1,170
   * - scheduler
     - 6,399
     - 6,526
     - 6,510
     - 6,510
     - 6,470
     - 6,470
   * - output unit
     - 6,175
     - 6,138
     - 6,047
     - 6,047
     - 6,179
     - 6,179
   * - address generator
     - 3,444
     - 3,424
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
     - 2,530
     - 2,561
     - 2,561
     - 2,544
     - 2,544
   * - ring node
     - 1,420
     - 1,417
     - 1,461
     - 1,461
     - 1,437
     - 1,437
   * - top level
     - 62
     - 56
     - 55
     - 55
     - 56
     - 56
   * - all units
     - 55,557
     - 53,082
     - 57,257
     - 57,257
     - 61,991
     - 61,991
   * - of which registers
     - 10,672
     - 10,497
     - 10,864
     - 10,864
     - 11,288
     - 11,288

At two lanes the generator lost 2,026 synthesized cells (20%) and 176 registers, and the design 2,475 cells
(4.5%). The other units moved by up to 261 cells either way. They did not change in function, so this is the
spread of synthesis after a change elsewhere in the netlist, and the twiddle select removed from the lanes'
pre-add registers does not show as a saving of its own for the same reason.

Placement
---------

Placed cells are from ``scripts/cell_count.py`` and ``scripts/cell_classes.py`` on ``place_detail.def``. The
layout flow is deterministic, and the run before the change repeats the release build's -131.6 ps before
sizing.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Two lanes, detailed placement
     - Before
     - After (4d7c42e)
   * - Twiddle generator (registers, inverters, logic)
     - 10,145 (1,205, 649, 8,291)
     - 8,089 (1,029, 531, 6,529)
   * - Logic of all units
     - 55,029
     - 52,454
   * - Setup and design-rule repair buffers
     - 9,061
     - 9,031
   * - Standard cells
     - 64,091
     - 61,486
   * - WNS and TNS before sizing (ps)
     - -131.6, -627
     - -27.1, -224
   * - WNS and TNS after sizing (ps)
     - 0, 0
     - 0, 0

Before sizing, the worst placed paths are now the cube's sum into the lane twiddle register (-27.1 ps) and
the write data into a data SRAM (-26.4 ps). The SRAM address path that set the release build's -131.6 ps
(``addr_in[5]`` of a bank of set 2) no longer misses. Placed timing moves by tens of picoseconds with any
change of the netlist (README), so this gain is not credited to the generator alone.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - ``make bench`` at 2, 3 and 4 lanes (every run of ``design.json``)
     - Pass at every count, transform and symbol cycles unchanged (7,449 and 34,540 at two lanes)
   * - ``make unit-test``
     - Pass. The generator's bench also runs the two-lane form, with 5,121 second passes among 10,350
       vectors
   * - ``make test``
     - 235 passed
   * - ``make reset-check``
     - Pass, 3,061 core and 553 ring cycles
   * - Equivalence of the synthesized netlist with the RTL, at 2 (shipped), 3 and 4 lanes
     - Proved (exit 0) at every count
   * - Equivalence of the placed two-lane netlist (``make -C flow equivalence``)
     - Proved (exit 0)
   * - ``signoff run --early`` on the placed two-lane DEF (``make -C flow early``)
     - Pass (exceptions, constraints, SDC and the two others of the early run)
   * - ``signoff run --only lock,design,bench,coverage,mutants`` (two lanes)
     - All five pass. Lines 99.9% (1,884 of 1,886), branches 99.5% (613 of 616), mutants 26 of 30 and 18 of
       20 caught (bars 26 and 14), the survivors being those that the verification chapter lists

The two-lane bench of the generator was seen to fail on two faulty copies of the RTL. With the sum operand of
the squarer taken from W in the second pass it reported 5,114 wrong fourth powers among the 5,121 second
passes, and with the cube's result replaced by W it reported 5,116 wrong third powers. The bench's core reset
sweep cuts windows between their two passes at two lanes (verification chapter), and the generator's new
assertion that every second pass had its first pass four cycles before held in every bench run. Every check in
the table was run on the kept version.

Not run
-------

No layout went past detailed placement, so the clock tree, routing, hold repair, the routed cell count and
sign-off's layout checks are not known for the new generator, and the plan's size tables stay those of the
release build. Power was not estimated. The three- and four-lane builds were synthesized and proved but not
placed, since their netlists are unchanged.
