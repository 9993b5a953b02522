synth-1: first full-size synthesis
==================================

The first synthesis with every unit at full size (the RTL of 18:20, slow corner, LVT, RVT and SLVT together,
registers kept as written) gave 76,686 cells, 12,273 flip-flops and 10,526 um2 of standard cells, against a
plan of about 50,000 placed cells. The timing estimate met 904 ps by 18 ps.

The per-unit counts showed two causes. About 6,000 cells were multiplexers that hold rarely written
registers (the order and user tables, the staging and assembly registers), because ASAP7 has no flip-flop
with an enable. The order table (64 entries) and the user table (32 entries) alone were about 3,000
flip-flops. The fix was clock gates instantiated in the RTL, one per register group written together (63 in
all), and one 32-entry allocation table in place of the two tables. The cycle model showed no throughput
loss from the smaller table (review entry C1).

synth-2 (commit a90733e) gave 62,087 cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - synth-1 cells
     - synth-2 cells
   * - compute loop with butterfly, generator, lanes, peak
     - 40,747
     - 37,323
   * - scheduler
     - 13,418
     - 6,560
   * - output unit
     - 10,943
     - 8,010
   * - address generator
     - 4,669
     - 3,349
   * - input unit
     - 2,604
     - 2,548
   * - buffers
     - 2,792
     - 2,791
   * - ring node
     - 1,431
     - 1,447
   * - total
     - 76,686
     - 62,087

The estimate of synth-2 misses 904 ps by 19 ps, on the reset-to-port gates (``rst`` to ``desc_ready``), whose
reset net fans out to about 11,000 flip-flops. About 13,000 of the cells are inverters that give each
flip-flop the polarity that the RTL names (the kit's flip-flops with a scan twin have an inverted output). The
size stays open: the plan's 50,000 cells is corrected to the measured figure, as the plan provides, once the
placed count settles. Only four twiddle lanes are built, so the lane count cannot yet steer the size.
