lanes-1: synthesis and throughput at 2, 3 and 4 twiddle lanes
==============================================================

The lane count ``TWIDDLE_LANES`` became a top parameter, and radix 4 and 5 run in two passes when they
have more twiddled outputs than lanes (microarchitecture chapter, twiddle lanes and passes). This run
measured the cost and the gain of each count on the RTL of commit 44ffdf9. Synthesis ran once for each count
in a build folder of its own, single-threaded and side by side, with the project's script and the slow
corner::

    make synth-lanes LANES=2 THREADS=1      (likewise 3 and 4, into build/synth_L2 and so on)

The unchanged RTL of 490f133, synthesized the same way, gave 62,573 cells and a timing estimate of -213 ps,
so the four-lane build costs 454 cells (0.7%) for the pass logic and the new assertions' registers that
synthesis keeps.

Cells
-----

Cells per unit from ``reports/synth_units.txt``. The compute loop row holds the loop's own logic, without
the generator, butterfly, lanes and peak below it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Unit
     - L = 2
     - L = 3
     - L = 4
   * - compute loop, own logic
     - 9,897
     - 9,518
     - 10,356
   * - twiddle lanes (each about 2,900)
     - 5,864
     - 8,587
     - 11,850
   * - twiddle generator
     - 10,148
     - 10,027
     - 10,431
   * - butterfly
     - 5,752
     - 5,542
     - 5,987
   * - peak (``bfp``)
     - 1,027
     - 1,031
     - 1,167
   * - scheduler
     - 6,435
     - 6,404
     - 6,597
   * - output unit
     - 6,144
     - 6,177
     - 6,193
   * - address generator
     - 3,439
     - 3,439
     - 3,479
   * - buffers
     - 2,859
     - 2,857
     - 2,856
   * - input unit
     - 2,555
     - 2,515
     - 2,597
   * - ring node and top
     - 1,514
     - 1,480
     - 1,514
   * - total standard cells
     - 55,634
     - 57,577
     - 63,027
   * - flip-flops
     - 10,652
     - 10,844
     - 11,268
   * - standard cell area (um2)
     - 8,110.5
     - 8,377.3
     - 9,066.4

Each lane removed saves about 2,900 cells and 292 flip-flops in the lane, plus the assembly registers of its
word position. Three lanes keep four assembly positions, and two lanes keep four as well (the dual radix 2's
output 2 bypasses the lanes through a second delay), so going from three to two lanes saves one lane but adds
the bypass delay and the 3:1 select of lane 1. The butterfly, generator and scheduler differ by up to 400
cells between the builds with no change to their RTL, which is the spread of synthesis itself.

The timing estimate misses 904 ps in all three builds and in the unchanged baseline, by 131, 166 and 150 ps
(baseline 213 ps), on scheduler placement paths and generator products that the lane count does not touch.
The lane select was timed with the static timing engine on each netlist (ideal clocks, no wires): the worst
path into a lane's pre-add registers has 188 ps of slack at two lanes, 68 ps at three (lane 1, which has no
select) and 160 ps at four, so the select is not registered.

The two- and three-lane netlists were proved equal to the RTL at their lane count by the equivalence proof
that ``make synth-lanes`` runs after synthesis. Its reference reads the lane define ahead of the RTL, and it
holds two lanes and the bypass delay at L = 2 and three lanes at L = 3.

Cycles
------

The bench figures come from the workload run (``make bench-lanes``, which also runs every other run at each
count, all passing). The model figures come from ``python3 -m model.cycles --lanes N``, whose worst-mix
search finds a different mix at each count.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - L = 2
     - L = 3
     - L = 4
     - Target
   * - transform_cycles, bench
     - 7,449
     - 7,449
     - 6,801
     - 7,600
   * - transform_cycles, model
     - 7,348
     - 7,348
     - 6,700
     -
   * - symbol_cycles, bench (largest of the three mixes)
     - 34,540
     - 30,140
     - 29,600
     - 39,400
   * - symbol_cycles, model (worst mix at the count)
     - 33,822
     - 29,689
     - 29,222
     -
   * - margin of the bench to the transform target
     - 2.0%
     - 2.0%
     - 10.5%
     -
   * - margin of the bench to the symbol target
     - 12.3%
     - 23.5%
     - 24.9%
     -

The bench runs 1.4% to 2.1% above the model on the figures it reports. On the single mixes the gap reaches
3.3% (symbol_worst2 at four lanes: bench 22,252, model 21,534), which the figure check does not see because
that mix is not the largest there. The lone transform costs the same with two and three lanes, because its
only two-pass stage is the radix-5 one (648 cycles more).

Placement
---------

Each count was then placed with the project's flow through detailed placement (``make place-lanes LANES=N
THREADS=4``, build/synth_LN/pnr), and the unchanged RTL of 490f133 the same way. Timing is the placed
estimate at the slow corner after the sizing step.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Placed design
     - L = 2
     - L = 3
     - L = 4
     - 490f133
   * - standard cells (``scripts/cell_count.py``)
     - 64,017
     - 66,118
     - 71,597
     - 70,486
   * - against 50,000
     - +28.0%
     - +32.2%
     - +43.2%
     - +41.0%
   * - WNS (ps)
     - -7.1
     - -47.2
     - -58.6
     - 0
   * - TNS (ps)
     - -16
     - -320
     - -280
     - 0

The worst placed paths at three and four lanes lie inside the twiddle generator (``cos_base3`` to
``w_diff4``, started by a flip-flop output with a 247 ps slew) and in the lanes' product and output stages.
None ends at a lane's pre-add register, so the select adds nothing to them. The generator's RTL did not
change, and the unchanged RTL placed at 0 ps in the same flow, so the four-lane miss is the spread of
synthesis and placement after a small change elsewhere, and it is open: it was not routed, and whether the
later repair steps close it is unknown. Two lanes come nearest the plan's 50,000 cells and still miss it by
28%.

Not run
-------

No layout went past detailed placement at two or three lanes. The sign-off mutant and coverage checks run
only at the shipped count: at four lanes they pass (26 of 30 and 18 of 20 mutants caught, the bar being 26
and 14), with the pass logic idle.
