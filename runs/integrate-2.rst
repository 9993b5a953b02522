integrate-2: the re-pipelined RTL with the new placement
=======================================================

Release 2.0 changes the RTL at the causes of run depth-1 and the placement of runs place-5 (the channel mouths)
and the floorplan chapter (the input unit at the west end, the spare stage). This run built them together and
judged four more ideas against the result. Every build ran ``make -C flow place`` or ``make -C flow finish`` at
``THREADS=4`` in a folder of its own. Placement figures are setup slack at SS before the sizing step
(``place_detail_unsized.rpt``) and the setup repair cells of the placed design; routed figures are those of the
ECO and finish stages (``eco_summary.rpt``, ``finish_summary.rpt``) and of ``scripts/cell_classes.py`` on the
routed DEF.

The integrated build
--------------------

Build A holds the RTL of 8058332 (the butterfly's, lanes', bfp's, generator's and control units' changes),
the channel mouths, the input unit's west region, the spare stage, the clock tree stage with the SRAM inputs
left out of hold repair before its setup repair, and the ECO stage's port guard. It passed all twelve runs of the
bench at two lanes. Its finish stage first stopped on one slew::

    hold9245/Y                            320.00  322.46   -2.46 (VIOLATED)
    ERROR: 1 slew, capacitance or fanout violations (finish_summary.rpt)

The ECO stage repaired design rules on the slews of its incremental route, which ran a few percent under the
extracted ones. It now keeps a margin of 10% on slew and capacitance, and the same database then finished::

    eco_summary.rpt
    before setup_wns_ps 32.2 hold_wns_ps -5.5
    after setup_wns_ps 32.2 hold_wns_ps 10.1

    finish_summary.rpt
    setup_wns_ps 32.2
    setup_tns_ps 0.0
    hold_wns_ps 10.1
    router_violations 0

.. list-table:: Routed cells by class (``scripts/cell_classes.py``)
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Release 1.3 (signoff-5)
     - Build A
   * - Logic of the units
     - 51,877
     - 54,229
   * - Clock tree
     - 753
     - 847
   * - Port buffers
     - 182
     - 210
   * - Hold buffers and delay cells
     - 1,130
     - 1,195
   * - Setup repair buffers and rebuilt logic
     - 8,082
     - 4,535
   * - Design-rule repair buffers
     - 382
     - 264
   * - Spare and tie cells
     - 254
     - 266
   * - All standard cells
     - 62,660
     - 61,546

The 4,535 setup repair cells serve, by ``scripts/repair_paths.py``, the SRAM pins (1,260), the drain's capture of
read data (326), the loop's staging of read data (about 470), the output ports (260), the control units (sched
395, addr_gen 130, in_unit 80), the generator (328), the butterfly (271) and the lanes (301). The repair cells that
reach the SRAM pins are driven from the load port's write data (``u_in_unit.load_wdata``, 744 cells in their fan-in
cones), the compute loop's write data (``compute_wdata``, 732) and its half selects (312): the write data cross
from the west edge and from the lanes to twelve macros spread over 262 um in one cycle.

Ideas that were not taken
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 34

   * - Idea (on build A unless named)
     - Placement: WNS before sizing (ps), setup repair cells
     - Routed: setup (ps), setup repair cells, cells
     - Outcome
   * - Synthesis aiming at 0.8 of the period (``SYNTH_AIM``), on the RTL of c729971 without regions
     - -15.1 (-95.3 at 1.0), 8,403 (8,134 at 1.0)
     - not routed
     - Placement repairs as much as before
   * - Synthesis aiming at 0.85 of the period
     - -22.1, not counted
     - +36.4, 4,475, 62,572
     - 1,100 more synthesized cells for 60 fewer repair cells
   * - The output stage (output and skid registers with the logic that feeds them, 1,880 cells) in a region at
       the east edge beside the ``out_*`` pins
     - 0, 4,490
     - not routed
     - The ports lose their 260 repair cells, but the realignment logic pulled east makes the drain's own
       paths long (``u_out_unit`` 597 to 1,380)
   * - The output and skid registers alone at the east edge
     - -1.0, 4,279
     - not routed
     - No gain at placement (4,241 in build A)
   * - Each bank's write data registers held under its three macros during global placement
     - -5.6, 4,140
     - +43.8, 5,112, 61,359
     - More slack, but setup repair rebuilt 542 gates on the paths from the lanes, against 190

The synthesis aim moves slack from placement to synthesis: the paths start with more room, but placement still
buffers the same long wires. The regions for the output stage and the write data move a long wire from one side
of a register to the other, and the repair follows it.

What was not checked
--------------------

The ideas were judged at one placement seed. Build A was not signed off; its layout is that of the release build (runs signoff-6 and signoff-7).
The east-region and aim builds were not taken through the whole backend where the table says so.
