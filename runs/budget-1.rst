budget-1: release 2.1's RTL and floorplan at 813.8 ps
=====================================================

Release 2.1's RTL (``rtl/`` of 609b99c) was synthesized at 813.8 ps and taken through the flow on release 2.1's
floorplan, with scan flip-flops, clock gates, 5% OCV and the 27 ps setup uncertainty, timed at SS. The
constraints were those of commit 91da31f (the core period from ``CORE_PERIOD``) and then of e75fda8 (below).
Every build ran ``make -C flow finish THREADS=4``; each took about five minutes.

Synthesis
---------

Synthesis built 55,205 cells, 11,286 of them registers, and its own estimate of the layout missed the clock by
76 ps (``FLOW-040``). The depth table of the synthesized netlist (``scripts/depth_paths.tcl`` and
``scripts/depth_table.py``, cells and pin loads only, no wires) beside release 2.0's at 904 ps (run depth-1):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Unit
     - Release 2.0 at 904 ps: deepest (gates, ps), endpoints of 16 gates or more
     - Release 2.1's RTL at 813.8 ps
     - Release 3.0's RTL at 813.8 ps
   * - ``bfly_wfta5``
     - 25, 733; 148
     - 27, 686; 148
     - 22, 652; 70
   * - ``tw_gen``
     - 19, 679; 14
     - 17, 621; 1
     - 15, 617; 0
   * - ``tw_lane`` (worse of two)
     - 13, 731; 0
     - 13, 635; 0
     - 13, 680; 0
   * - ``bfp``
     - 14, 629; 0
     - 12, 602; 0
     - 12, 623; 0
   * - ``sched``
     - 14, 605; 0
     - 15, 625; 0
     - 15, 590; 0
   * - ``addr_gen``
     - 16, 649; 2
     - 17, 632; 7
     - 15, 609; 0
   * - ``in_unit``
     - 16, 706; 1
     - 15, 638; 0
     - 15, 622; 0
   * - ``out_unit``
     - 17, 678; 17
     - 17, 616; 2
     - 16, 625; 5
   * - ``compute_loop`` (own logic)
     - 20, 710; 5
     - 17, 612; 1
     - 17, 646; 2

At the shorter clock synthesis builds each path from faster cells, so the deepest paths take 60 to 100 ps less
than at 904 ps while their depth hardly moves. The last column is the build of commit 0859c72 (the changes of
the microarchitecture chapter, "Register-to-register depth"), given here for comparison.

The scan enable and the crossing bound
--------------------------------------

The first build met the core clock in the layout's own timing but missed by 45.5 ps after the clock tree and by
65.4 ps at global route, on paths from ``scan_en`` to the ring chain's registers (``u_ring_node.req_wdata``,
``out_data_q``, ``hold_data``)::

    400.0  716.2 v input external delay      scan_en
                   ...
    813.8          max_delay
    -45.5          slack (VIOLATED)

With scan left free for layout, the one-period bound of the ring-to-core crossings held these paths to the core
period; at 904 ps they had met it. Sign-off holds ``scan_en`` constant in both modes and never times them.
Commit e75fda8 gives the scan test inputs eleven core periods to the ring clock's registers too, as they already
had to the core clock's. The repair that these paths had drawn went elsewhere. All later builds carry it.

Timing by stage
---------------

The build of release 2.1's RTL with the bound (the spare tie nets held to M2 and M3 as well), worst core-clock
setup path of each stage at SS, from the stage's path report:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Worst slack
     - Path
   * - Placement, before sizing
     - -4.0 ps
     - ``u_in_unit.beat_shift[0]`` (two endpoints fail)
   * - Placement, after sizing
     - +29.8 ps
     - ``u_bfly.g_im[1]`` to ``m2_re[17]``
   * - Clock tree
     - +16.3 ps
     - ``u_bfly.p_im[4][0]`` to ``g_im[16]``
   * - Global route
     - +8.6 ps
     - ``u_bfly.p_re[2][0]`` to ``f_re[17]``
   * - Finished (flow extraction)
     - +9.5 ps, hold +10.0 ps
     - ``u_bfly.round_re[4]`` to ``f_re[17]``, 23 gates, 14 um
   * - Sign-off, ``--only slack``
     - setup +15.5 ps (func, SS), hold +7.5 ps (FF)
     - the same path; 36 of 36 items passed

Placed timing at SS is within 5% of the period before any RTL change. A build of the same RTL without the tie
net layers gave +35.3 ps finished, so a single build moves the worst path by some 25 ps.

Failing and near endpoints by unit and cause
--------------------------------------------

No core-clock endpoint fails after sizing. ``scripts/endpoint_causes.tcl`` lists every core-clock setup endpoint
within 60 ps of failing on the finished database at SS and gives it a cause: port, SRAM pin, clock gate
enable, wire (start and end more than 100 um apart) or logic depth.

.. list-table:: Endpoints within 60 ps at SS
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cause
     - Endpoints
   * - ``bfly_wfta5``
     - logic depth
     - 141
   * - ``tw_gen``
     - logic depth
     - 95
   * - ``tw_lane`` (both)
     - logic depth
     - 22
   * - ``out_unit``, ``addr_gen``, ``sched``, ``in_unit``
     - logic depth
     - 10
   * - Twiddle table and bank 3 of set 2
     - SRAM pin
     - 3
   * - Ports
     - port
     - 1

The margin is set by depth in the butterfly's 17- and 18-bit sums and the generator's sum3 words, not by wire.
The wire shows in the repair instead: of 4,610 setup repair cells (``scripts/repair_paths.py``), 1,133 serve
the SRAM address, write data and enable pins, 775 the drain (400 of them on the capture of read data), 416 the
scheduler and 372 the generator. Port buffers number 209.

SRAM clock lead
---------------

``scripts/sram_budget.tcl`` on the finished database gives each macro's lead (the register mean less its clock
arrival) and the worst setup of its input pins at SS and hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macros
     - Lead at SS
     - Lead at FF
     - Input setup, SS
     - Input hold, FF
   * - Banks 0 to 2 of the three sets (9)
     - 24.4 to 49.5 ps
     - -1.8 to 15.8 ps
     - 100.2 to 130.5 ps
     - 12.5 to 40.7 ps
   * - Bank 3 of the three sets
     - 16.3 to 36.1 ps
     - 2.1 to 12.2 ps
     - 64.9 to 109.2 ps
     - 19.9 to 32.0 ps
   * - Twiddle table
     - 5.3 ps
     - 2.2 ps
     - 47.4 ps
     - 31.3 ps

The flow's bound of 45 ps at SS (run hold-2, sized at 904 ps) still holds at 813.8 ps. The input paths keep 47 ps
or more of setup, so a lead 45 ps larger than today's on any macro would leave them above zero, and the
smallest input hold at FF is 12.5 ps, above the 10 ps margin. The read paths from the macros keep 132 to 256 ps
of setup at SS and over 200 ps of hold at FF.

What was not checked
--------------------

Each figure comes from one build. The causes are given by a rule of distance, not by reading each path. The
first build's reports were overwritten by the second; its figures above were read from them before.
