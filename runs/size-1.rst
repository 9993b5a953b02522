size-1: cells, area and power of release 1.1 against release 1.0
==================================================================

Release 1.0 is the build of 3029acb (run signoff-2). Release 1.1 is the build of 61e05e2 (run signoff-3), with
the twiddle generator sized to the lanes (run lanes-3), the SRAM clock lead (run hold-2) and the scan outputs timed
within one period in layout (run polarity-1). Placement and synthesis settings are those of release 1.0 (runs
place-4, polarity-1 and integrate-1 give the attempts that were not taken). Cells are counted by
``scripts/cell_classes.py`` on the routed DEF with the synthesized hierarchy, and area, utilization and power are
the figures of each sign-off run (``report.json``). Power is that of the workload run of the bench at TT, as
sign-off computes it, with the SRAMs at the power their views and the specification state.

Cells by unit
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Unit
     - Registers, 1.0
     - Registers, 1.1
     - Flop-output inverters, 1.0
     - Flop-output inverters, 1.1
     - Other logic, 1.0
     - Other logic, 1.1
     - Total, 1.0
     - Total, 1.1
   * - ``in_unit``
     - 637
     - 637
     - 469
     - 462
     - 1,262
     - 1,302
     - 2,370
     - 2,403
   * - ``sched``
     - 2,005
     - 2,005
     - 525
     - 555
     - 3,794
     - 3,911
     - 6,356
     - 6,503
   * - ``addr_gen``
     - 638
     - 638
     - 421
     - 426
     - 2,296
     - 2,322
     - 3,362
     - 3,393
   * - ``compute_loop``
     - 2,960
     - 2,961
     - 954
     - 1,035
     - 5,469
     - 5,500
     - 9,399
     - 9,512
   * - ``bfly_wfta5``
     - 810
     - 810
     - 556
     - 570
     - 4,230
     - 3,924
     - 5,596
     - 5,304
   * - ``tw_gen``
     - 1,205
     - 1,029
     - 629
     - 501
     - 8,108
     - 6,423
     - 9,942
     - 7,953
   * - ``tw_lane``
     - 584
     - 584
     - 206
     - 246
     - 4,882
     - 4,662
     - 5,672
     - 5,492
   * - ``bfp``
     - 149
     - 149
     - 137
     - 137
     - 721
     - 719
     - 1,007
     - 1,005
   * - ``buf_banks``
     - 24
     - 24
     - 37
     - 47
     - 2,710
     - 2,722
     - 2,771
     - 2,793
   * - ``out_unit``
     - 1,233
     - 1,233
     - 536
     - 533
     - 3,880
     - 4,274
     - 5,653
     - 6,044
   * - ``ring_node``
     - 417
     - 417
     - 333
     - 303
     - 668
     - 688
     - 1,418
     - 1,408
   * - top level
     - 10
     - 10
     - 6
     - 5
     - 24
     - 17
     - 42
     - 34
   * - All units
     - 10,672
     - 10,497
     - 4,809
     - 4,820
     - 38,044
     - 36,464
     - 53,588
     - 51,844

Clock gates are 63 in both. The generator's unit holds 1,989 fewer cells, 176 of them registers.

Cells by class
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Class
     - Release 1.0
     - Release 1.1
     - Change
   * - Logic of the units (above)
     - 53,588
     - 51,844
     - -1,744
   * - Clock tree
     - 814
     - 753
     - -61
   * - Port buffers
     - 180
     - 182
     - +2
   * - Hold buffers
     - 1,275
     - 617
     - -658
   * - Hold delay cells
     - 1,474
     - 511
     - -963
   * - Repair buffers resized into delay cells
     - 71
     - 2
     - -69
   * - Setup repair buffers
     - 7,393
     - 7,600
     - +207
   * - Setup repair rebuilt logic
     - 1,649
     - 482
     - -1,167
   * - Design-rule repair buffers
     - 479
     - 382
     - -97
   * - Standard cells
     - 66,923
     - 62,373
     - -4,550

Area and power
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Placed standard cells (sign-off)
     - 66,923
     - 62,373
   * - Synthesized cells
     - 55,557
     - 53,082
   * - Standard cell area (um2)
     - 9,905.5
     - 9,404.7
   * - Utilization of the core, sign-off (%)
     - 50.90
     - 49.97
   * - Die area (um2), frozen outline
     - 55,244.9
     - 55,244.9
   * - Power on the workload (mW)
     - 145.9
     - 144.6
   * - of which SRAM macros (mW)
     - 117.9
     - 117.9
   * - of which logic (mW)
     - 28.0
     - 26.6
   * - Logic: clock / sequential / combinational (mW)
     - 4.0 / 8.8 / 15.2
     - 3.8 / 8.6 / 14.2
   * - Leakage (mW)
     - 1.74
     - 1.75

The frozen outline holds both releases. The utilization of the core is sign-off's figure for the routed design, with
the macros; ``scripts/check_floorplan.py`` gives the starting utilization of the placed netlist in the outline, 50.20%
for release 1.0 and 49.54% for release 1.1.

What stays open
---------------

The plan's 50,000 placed cells are missed by 12,373 (+24.7%). The largest classes left are the setup repair
buffers, most of which timing-driven global placement adds on paths of 16 to 25 gates in the compute loop (run
integrate-1), and the 4,820 inverters behind flip-flop outputs (run polarity-1).
