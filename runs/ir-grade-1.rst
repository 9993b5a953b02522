ir-grade-1
==========

The first static IR analysis of the 1,228.8 MHz grade, ``make ir-grade``, on the routed build of commit
91da31f at 813.8 ps (the integration build ``b2``). The workload ran on the routed netlist at 813.8 ps and
passed, 144,142 core cycles with both figures of the bench (``FIGURE transform_cycles 7449``, ``FIGURE
symbol_cycles 34540``). Its dump of the netlist's nets was 7.3 GB and took 43 minutes, and the analysis four.

Lines of the report::

    rail    worst mV  % of supply  limit %  verdict  worst pin (x, y um)
    VDD        23.86         3.41     2.50  FAIL     u_buf_banks.g_set\[0\].g_bank\[2\].u_sram.u_macro (140.2, 115.3), 572471 pins
    VSS        23.32         3.33     2.50  FAIL     u_buf_banks.g_set\[2\].g_bank\[1\].u_sram.u_macro (123.3, 115.3), 572471 pins

    supply 0.7 V, cells 30.30 mW at the workload's activity, SRAMs 86.65 mW (12 x 6.665 mW fakeram_256x128, 1 x 6.665 mW fakeram_256x64), total 116.95 mW
    activity from the workload for 100.0% of the pins (vcd 267547, unannotated 0)

    IR GRADE FAIL: VDD drops 23.86 mV, 3.41% of 0.7 V (at most 2.5%); VSS drops 23.32 mV, 3.33% of 0.7 V (at most 2.5%)

The cells drew 30.30 mW, which is release 2.1's 26.5 mW of cell power at 904 ps scaled to the shorter period.
The worst cell is an SRAM clock buffer just under the centre of the macro row (23.31 mV on VDD), the median cell
sees 5.2 mV, and 7.2% of the VDD pins and 5.7% of the VSS pins see more than 17.5 mV.

The feed shapes were first squares of strap width at the feed points. With the SRAMs at 6.665 mW and the
cells at no switching activity, VDD then dropped by 3.70% and VSS by 3.54%; with each feed shape run along its
strap to the nearest via of its net, 3.36% and 3.29%. The squares on the block's own pin stubs gave nearly the
same figures as the squares at the feed points, and a single feed point per rail gave a drop of about
3 V, so the feed points are taken. The router's and OpenROAD's solvers gave 10.9% and 10.0% on VDD for one
database and the same power (the cells at a switching activity of 0.1, 278 mW in all), read as a database and
as its DEF.

.. list-table:: Runs of the analysis on this build
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - SRAM power
     - Total
     - VDD
     - VSS
     - Verdict
   * - 6.665 mW each (the grade)
     - 116.95 mW
     - 3.41%
     - 3.33%
     - fail (exit 1)
   * - 20 times (133.3 mW each)
     - 1,763.21 mW
     - 58.73%
     - 57.56%
     - fail (exit 1)
   * - a tenth (0.667 mW each)
     - 38.96 mW
     - 1.44%
     - 1.37%
     - pass (exit 0)

The runs with other SRAM powers (``IR_MACRO_SCALE=20`` and ``0.1``) show that the verdict follows the drop
both ways. With a tenth of the SRAM power the worst pin is an SRAM clock buffer under the macro row, so the
cells alone take 1.44% of the 2.5%.

Sign-off found 2.06% with 144.5 mW on release 2.1 at 904 ps (run signoff-8), on the same grid. This run finds
3.41% with 117 mW, so the two analyses differ by about a factor of two in drop per milliwatt. The cause is not
known. Sign-off's ``ir`` check has not been run on this build, and that comparison is the next step, before
the grid is changed for this figure. Sign-off also adds its macro power to the SRAMs' Liberty power, 3.4 mW
each here, which would raise this run's drop.

Not checked: the strap between each feed point and its first via (at most 2.6 um) is left out of the drop, and
activity from a simulation without cell delays counts no glitches.
