place-6: floorplan ideas at 813.8 ps
====================================

Run budget-1 found the margin at 813.8 ps set by logic depth, and the wire in the repair: the twelve data SRAMs'
input pins (1,133 setup repair cells), the drain (775, 400 of them on its capture of read data) and the
generator (372). Two floorplan ideas were built against the build they change, each with ``make -C flow finish
THREADS=4`` in a folder of its own, and judged by the worst core-clock path, the repair cells
(``scripts/cell_classes.py``) and the path reports.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Build
     - Before sizing (ps)
     - Finished (ps)
     - Setup repair cells
     - Hold delay cells
     - Placed cells
   * - Release 2.1's RTL and floorplan (budget-1)
     - -4.0
     - +9.5
     - 4,610
     - 848
     - 61,717
   * - A: twiddle table at the east end of the row
     - -58.6
     - +10.6
     - 5,162
     - 1,060
     - 62,659
   * - Release 3.0's RTL, release 2.1's floorplan (0859c72)
     - -60.4
     - +22.8
     - 4,592
     - 805
     - 61,742
   * - B: drain output stage at the east edge
     - -46.3
     - +18.7, stopped
     - 5,522
     - 1,059
     - not finished

A. The twiddle table SRAM sits on the south edge under the middle of the macro row, about 160 um from most of
the generator, which the placer draws to the east end beside the lanes. The table was placed past the east end
of the row (x = 263.5 um, pins facing east). The generator followed it, and pushed the drain's capture
registers away from the macros: before sizing the capture of read data failed by up to 58.6 ps
(``u_out_unit.capture[199]``), and the build took 552 more setup repair and 212 more hold cells for 1.1 ps.
Not taken.

B. The drain's output and skid registers, with the multiplexer in front of them (262 registers and 1,492 cells),
were held in a square of 21.6 um at the east edge beside the ``out_data`` pins (``output_east``, like the input
unit's region at the west edge). The port paths were short, but the wire moved in front of the skid: 930 more
setup repair cells and 254 more hold cells, and 4.1 ps less slack. Hold repair then left one slew violation
(``hold10768/Y``, 330.5 ps against 320 ps) and the finishing stage stopped. Not taken.

Release 2.1's floorplan stays, with one change: the spare clusters' tie nets are held to M2 and M3 (commit
8575a8e, checked in ``make routed-checks`` by ``scripts/tie_layers.py``), so that every cluster can serve a
metal-only fix.

Each figure is from one build, and a single build moves the worst path by some 25 ps (run budget-1), so the
slack alone decides nothing here; the repair and hold cells, which moved by hundreds, decided. The write data
that reaches twelve macros over 262 um in one cycle was not changed: its pins keep 64.9 ps or more of setup at
SS (run budget-1), and of the endpoints within 60 ps only one is a data SRAM's (``wd_in[7]`` of set 2, bank 3).
