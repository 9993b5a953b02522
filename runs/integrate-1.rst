integrate-1: the changes of release 1.1 together
===============================================

The sized twiddle generator (run lanes-3), the SRAM clock lead (run hold-2), the synthesis register policy (run
polarity-1) and the placement regions (run place-4) were each measured on their own, mostly on the release
netlist. This run built them together with ``make full`` and judged which go into release 1.1. Cell counts are
those of ``scripts/cell_classes.py`` on the routed DEF, timing that of the flow's ``place_detail_unsized.rpt``,
``eco_summary.rpt`` and ``finish_summary.rpt`` (setup at SS, hold over SS and FF).

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 14 16 10 10

   * - Build
     - Contents
     - Threads
     - Placed WNS / TNS before sizing (ps)
     - Finish setup / hold (ps)
     - Setup repair cells
     - Standard cells
   * - release
     - release 1.0 (run signoff-2)
     - 8
     - -131.6 / -627
     - +13.3 / +10.4
     - 9,042
     - 66,923
   * - A
     - generator and SRAM clock lead
     - 4
     - -27.1 / -224
     - +24.7 / +10.0
     - 8,561
     - 62,648
   * - B
     - A and the free register policy
     - 8
     - -140.4 / -259
     - +35.2 / +10.3
     - 7,770
     - 63,570
   * - C
     - A with scan outputs timed in one period in layout (release 1.1)
     - 7
     - -27.1 / -224
     - +15.2 / +10.1
     - 8,082
     - 62,373
   * - D
     - C and the placement regions with padding and the second ECO round of place-4
     - 8
     - -31.1 / -113
     - -14.2 / +11.8
     - 5,729
     - 60,961

C is release 1.1. The register policy of B cost 781 synthesized cells on this netlist (run polarity-1), so
synthesis keeps the registers paired. D has 1,412 fewer cells than C, most of them setup repair buffers that
timing-driven placement no longer adds (4,766 against 8,453 in the placed design), but it misses setup. The
ECO stage found +18.2 ps of setup and -7.8 ps of hold on its extraction. Its hold repair and the legalization
after it moved the dense lane logic, the first round ended at -121.0 ps, and the second round, which could only
resize 37 cells, left -14.2 ps on lane 1's ``k1_low``. The placement regions are therefore not in the flow of
release 1.1 (see place-4).

Placer buffering off
--------------------

Of C's 8,082 setup repair cells, 8,453 buffers and inverter pairs were already in the placed design: timing-driven
global placement keeps the buffering of its own repair passes. With ``global_placement -keep_resize_below_overflow
0`` on build A the placer left the netlist alone. Before sizing the design then missed by 320.1 ps (TNS
-55,021 ps), after sizing by 155.0 ps (TNS -8,723 ps) on the lanes' ``out_z`` and the butterfly's ``p_re`` and
``p_im``. The repair after the tree inserted 3,100 buffers, removed 1,182 and ended at -64.9 ps, and the first
global routes overflowed on 18,338 gcell edges, with 7,509 tracks still short in the incremental route. The run
was stopped in detailed routing with about 30,000 violations at the ninth iteration. The placer's buffering
serves real paths of 16 to 25 gates in the compute loop, so it stays.

What was not checked
--------------------

Builds A, B and D were not signed off. Thread counts differ between the builds, so their layouts are not
comparable cell for cell; synthesis gives the same netlist at any count.
