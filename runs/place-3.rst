place-3: placed timing before the sizing step
==============================================

Placement ends with a sizing and threshold swap step (place-2, t10). Before that step the placed design of
commit 490f133 missed 904 ps by 85.4 ps. This run finds the causes of the worst paths at that point, mends
those that lie in the input unit, the buffers and the floorplan, and records what is left. Every figure is
setup slack at SS from the flow's own reports of ``make -C flow place THREADS=4`` in an empty build folder
(``place_detail_unsized.rpt`` before the step, ``place_detail_summary.rpt`` after it,
``place_detail_cells.rpt`` for the cell count), unless a row names a placement seed.

Starting point
--------------

The build of 490f133 reproduced rel-1 to the picosecond::

    tns max -2561.91
    wns max -85.40
    u_in_unit.peak_acc[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  843.56  928.97  -85.40 (VIOLATED)

The twenty worst endpoints before the step, and the next distinct ones down to -16 ps, fall into five causes.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 42

   * - Cause
     - Endpoints
     - Worst (ps)
     - Path
   * - Register placed far from its partner
     - ``in_unit.peak_acc``, 16 (TNS -1,328)
     - -85.4
     - ``peak_beat`` stands beside the sample port, ``peak_acc`` 230 um east beside the scheduler. 414 ps of
       wire and three repeaters come before the 16-bit ripple compare of the accumulator (432 ps).
   * - Logic depth
     - ``bfly.s0_im`` 2, ``lane[0].k1_high`` 3, ``bfly.t_im`` 2, ``lane[0].k1_low`` 2, ``out_unit.sum``,
       ``tw_gen.square_b_low``
     - -75.1
     - 16 to 23 gates and 630 to 725 ps of logic between registers 6 to 46 um apart.
   * - Long wire
     - ``bfp.peak1[4]``, 15
     - -22.1
     - Lane 3's ``out_z`` to the stage peak, 254 um.
   * - Fanout
     - ``out_unit.capture``, 6
     - -17.5
     - ``drain_read_set`` selected all 512 drain multiplexers through a decode and 306 ps of buffers.
   * - Long wire with small drivers
     - SRAM ``wd_in``, 2
     - -16.3
     - ``load_wdata`` beside the sample port drives all twelve data SRAMs, 519 um of wire through eleven
       buffers and an AO32 at each macro.

The set multiplexers that drive the channel wires are single AO32x1 cells. Into 13 to 18 fF of channel wire
they take 150 to 210 ps, and a slew of 200 to 260 ps at the pin. In this build they were not on a failing
path (the compute write data paths kept 146 ps).

Changes
-------

Three changes landed, each in a commit of its own:

- The outline is fixed at its size at the RTL freeze, 348.570 x 158.490 um. The floorplan script derived it
  from the cell area, so that any change to the RTL moved the die by whole rows.
- ``buf_banks`` holds the set read in the previous cycle one-hot, in three flops for each bank and port
  (24 flops in place of 4), so each flop selects 128 bits of read data.
- Global placement holds ``peak_beat`` and ``peak_acc`` in a region of 20 x 20 um beside the sample port.

Two further changes were tried and left out. Rewriting the peak as a running maximum of one compare beside the
pair registers, with a plain copy toward the scheduler, removed the peak paths as well. Synthesis then mapped
``compute_loop``, whose RTL is untouched, into 38,521 cells in place of 39,503, with slower lanes and twiddle
generator, and the sizing step left -12 to -71 ps after five of six placements. The commit was reverted.
Registering the load write data once per bank beside its macros (2,655 cells more) or holding the load write
registers in a region under the middle of the macro row (up to 1,729 cells more, mostly repeaters, and a
sizing step that failed at two of three seeds) removed the load paths, which the sizing step closes anyway.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Build
     - Before sizing, WNS / TNS (ps)
     - After sizing, WNS / TNS (ps)
     - Std cells
   * - 490f133
     - -85.4 / -2,562
     - 0 / 0
     - 70,486
   * - e8430d0
     - -47.3 / -611
     - 0 / 0
     - 70,902

The 416 cells more (0.6%) lie within the spread of the seeds below. The starting utilization is 52.05% in
the fixed outline. The equivalence check of the placed netlist with the
RTL (``make -C flow equivalence``) proved it. The testbench passed (``signoff run ... --only bench``, 15 of 15
items, 6,801 and 29,600 cycles as before), and so did the design, coverage and mutant checks of the sign-off
command (``--only design,coverage,mutants``). The floorplan, grid share, SLVT share, cell count and scan shift
checks of ``make placed-checks`` passed on this build.

Placement seeds
---------------

Placement is deterministic for one netlist, but a small change to the netlist or to the placement moves the
worst paths by tens of picoseconds. The same builds were placed again with ``global_placement -random_seed``
set to 2 and 3 in a copy of the placement script.

.. list-table::
   :header-rows: 1
   :widths: 34 8 22 22 14

   * - Build
     - Seed
     - Before sizing (ps)
     - After sizing (ps)
     - Std cells
   * - 490f133
     - 2
     - -124.5 / -890
     - 0 / 0
     - 70,769
   * - 490f133
     - 3
     - -111.5 / -399
     - 0 / 0
     - 71,152
   * - e8430d0
     - 2
     - -61.8 / -640
     - 0 / 0
     - 70,958
   * - e8430d0
     - 3
     - -108.3 / -3,335
     - -25.5 / -55
     - 71,070
   * - 490f133 with the peak region only
     - 1
     - -89.7 / -618
     - 0 / 0
     - 70,423
   * - 490f133 with the peak region only
     - 2
     - -49.3 / -76
     - 0 / 0
     - 70,369
   * - 490f133 with the peak region only
     - 3
     - -112.3 / -630
     - -42.4 / -313
     - 70,335

At seed 1 no endpoint of ``in_unit`` or ``buf_banks`` is among the 42 that fail before sizing. At seeds 2 and 3
the SRAM pins come back, to -62 ps. At seed 2 they are write data pins behind the compute write select, whose
net to 16 multiplexers placement buffers as a chain of x1 inverters. At seed 3 they are address pins, and
write data pins behind ``load_wdata``. Each of these paths ends in an AO32x1 on a channel wire.

What is left
------------

Before the sizing step the worst paths are logic depth in ``compute_loop`` and ``out_unit``. A lane's
``out_z`` (-47.3 ps), the output sums (-44.2 ps), a lane's ``w_diff``, the butterfly's ``p_re`` and ``p_im``
and the twiddle generator's sine terms have 16 to 25 gates and 560 to 700 ps of logic each, with 60 to
160 ps of wire. These files were outside this run. The aim of about -45 ps before sizing is met at seed 1
and missed at seeds 2 and 3.

The sizing step closes these paths only narrowly. It failed at seed 3 both for e8430d0 and for 490f133 with
the peak region alone, while 490f133 unchanged closed at all three seeds, and every path it left is in
``compute_loop``. The later stages repair setup again, but a placement that the sizing step leaves short of
0 is one seed away for any change to this design.

Not checked: the clock tree, routing and sign-off stages on this build. Equivalence of the RTL before and
after the read set change is not proved. The equivalence check of the synthesized netlist of 490f133 against
the new RTL ended without an answer after 27 minutes (exit 2, no relation found between the two encodings of
the read set), so only the testbench covers the change.

Release build at two lanes
--------------------------

The shipped two-lane netlist in the frozen outline (starting utilization 50.20%), placed with the same seed
(release build of run signoff-2, ``place_detail_unsized.rpt``), misses 904 ps by 131.6 ps before the sizing step
(TNS -626.9 ps, 23 endpoints) and meets it after (0 / 0, ``place_detail_summary.rpt``). The six worst endpoints
are address pins of the SRAMs of set 2, banks 0 and 1 (-131.6 to -36.8 ps), the class that the seed runs above
show at seeds 2 and 3: one AO32x1 set multiplexer on a channel wire. Next come a lane's ``out_z`` and ``k3_low``
(-33.3 ps) and the twiddle generator's ``w2_diff6`` (-12.6 ps), logic depth as above. The aim of about -45 ps
before sizing is missed on this build. The figure moves by tens of picoseconds with any netlist change at a fixed
seed, so the record keeps both the best run (-47.3 ps, e8430d0, four lanes) and this one.

What stands against the aim is the channel driver: a register per bank for the write data cost 2,655 cells and
a placement region at the middle of the row cost up to 1,729 cells and failed the sizing step at two of three
seeds, so neither is in the flow. The three attempts on this target are the RTL and region changes of place-2,
the peak region and read-set flops of this run, and the two driver fixes just named.
