depth-1: the paths that placement buffers, by unit
==================================================

Release 1.3 (build of 7751de8, run signoff-5) carries 8,082 setup repair buffers and rebuilt gates, and its worst
setup path keeps +19.0 ps. This run lists, from that netlist and its routed placement, the classes of path that
the repair serves, with their depth in gates and their delay at SS, and measures the same for the re-pipelined RTL
of release 2.0.

Method
------

``scripts/depth_paths.tcl`` times the synthesized netlist at SS with the cells and their pin loads and no wires, and
writes the worst path of every register endpoint with its number of gates. ``scripts/depth_table.py`` groups the
endpoints by unit and by register class (a register less its bit index). ``scripts/repair_paths.py`` follows every
setup repair buffer and rebuilt gate of a placed or routed DEF forward to the registers, macros and ports that it
reaches, and gives a cell reaching k classes 1/k to each. A cell on a net that also feeds the scan input of the next
register of its chain is therefore partly counted under "register scan and clock pins".

Release 1.3
-----------

The 8,082 setup repair cells of the routed design serve these classes (each class rounded, so the column adds up
to 8,056):

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Paths served
     - Cells
     - Deepest synthesized path (gates, ps)
   * - Address, write data and enable pins of the twelve data SRAMs, through their set multiplexers
     - 3,182
     - 5, 367
   * - Read data captured by the drain (``u_out_unit.capture``)
     - 538
     - 4, 422
   * - Read data staged by the compute loop (``g_stage[*].word_q``, ``g_slot[*].slot_q``)
     - 629
     - 3, 446
   * - Write data of the compute loop (``compute_wdata``)
     - 500
     - 3, 490
   * - Drain sums, realignment, output and skid registers
     - 362
     - 18, 772
   * - Datapath: butterfly, twiddle generator, lanes and bfp
     - 1,285
     - 30, 814
   * - Loop control, addresses and window context
     - 156
     - 18, 773
   * - Control units and ports
     - 575
     - 24, 789
   * - Nets that also feed the scan input of the next register, and clock gate enables
     - 829
     - -

Most of the repair serves wires, not depth. Timing-driven placement drew each SRAM's set multiplexers toward the
registers that drive them, up to 207 um from their macro, and the compute loop's write data registers stood up to
160 um east of the macros of their bank. The deep paths are those of the datapath, where 1,045 endpoints have a
worst path of 16 gates or more:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Deepest path (gates, ps)
     - Slowest path (gates, ps)
     - Endpoints of 16 gates or more
   * - ``bfly_wfta5``
     - 29, 783
     - 27, 812
     - 411
   * - ``tw_gen``
     - 30, 798
     - 27, 814
     - 319
   * - ``tw_lane`` (each of two)
     - 23, 794
     - 23, 794
     - 83 and 94
   * - ``bfp``
     - 21, 758
     - 16, 779
     - 92
   * - ``sched``
     - 24, 789
     - 24, 789
     - 2
   * - ``addr_gen``
     - 23, 769
     - 23, 769
     - 10
   * - ``in_unit``
     - 19, 783
     - 19, 783
     - 10
   * - ``out_unit``
     - 18, 772
     - 16, 790
     - 18
   * - ``compute_loop`` (own logic)
     - 18, 773
     - 18, 773
     - 6

Release 2.0
-----------

The RTL of release 2.0 (commit 8058332) was changed unit by unit at the causes above, with every latency, the
14-cycle loop and every output bit kept (microarchitecture chapter, "Register-to-register depth"). The same
scripts on its synthesized netlist:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Deepest path (gates, ps)
     - Slowest path (gates, ps)
     - Endpoints of 16 gates or more
   * - ``bfly_wfta5``
     - 25, 733
     - 24, 739
     - 148
   * - ``tw_gen``
     - 19, 679
     - 8, 801
     - 14
   * - ``tw_lane`` (each of two)
     - 13, 731
     - 10, 744
     - 0 and 0
   * - ``bfp``
     - 14, 629
     - 13, 644
     - 0
   * - ``sched``
     - 14, 605
     - 11, 659
     - 0
   * - ``addr_gen``
     - 16, 649
     - 13, 703
     - 2
   * - ``in_unit``
     - 16, 706
     - 16, 706
     - 1
   * - ``out_unit``
     - 17, 678
     - 14, 683
     - 17
   * - ``compute_loop`` (own logic)
     - 20, 710
     - 20, 710
     - 5

Endpoints of 16 gates or more fell from 1,045 to 187. The slowest paths fell less than the depth, because synthesis
builds a path that has time to spare from its smallest cells, a ripple adder among them, until it takes about
700 to 800 ps. The butterfly keeps 148 deep endpoints: each 17- and 18-bit sum of its four stages is a ripple chain
behind an adder tree, and a shorter stage would need a fifth. The layout of these netlists is in run integrate-2.

What was not checked
--------------------

Depth was measured without wires and at one synthesis of each netlist. Synthesis moves a path by up to about three
gates and 100 ps between runs of unchanged logic, so a difference of that size between the two tables is not a
change of the RTL.
