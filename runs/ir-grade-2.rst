ir-grade-2: the project's IR run on release 3.0's layout
========================================================

``make ir-grade`` on the build of run signoff-10 (``IR_PNR`` its ``pnr`` folder): the workload on the routed
netlist at 813.8 ps (144,142 core cycles, 7,449 and 34,540 cycles, activity for all 267,642 pins), then the flow's
static analysis with every SRAM at 6.665 mW (6 mW scaled by 904/813.8) and the 152 VDD and 156 VSS feed points of
the sign-off configuration. A second run took the same activity with 6 mW per SRAM (``IR_MACRO_SCALE=0.9002``)
to set it beside sign-off's own analysis of the same layout::

    rail    worst mV  % of supply  limit %  verdict  worst pin (x, y um)
    VDD        23.71         3.39     2.50  FAIL     u_buf_banks.g_set\[0\].g_bank\[2\].u_sram.u_macro (140.2, 115.3)
    VSS        23.18         3.31     2.50  FAIL     u_buf_banks.g_set\[2\].g_bank\[1\].u_sram.u_macro (123.3, 115.3)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Analysis
     - Power (mW)
     - VDD
     - VSS
   * - Project's run, 6.665 mW per SRAM
     - 116.75
     - 3.39%
     - 3.31%
   * - Project's run, 6 mW per SRAM
     - 108.10
     - 3.10%
     - 3.03%
   * - Sign-off, 6 mW per SRAM (run signoff-10)
     - 151.46
     - 2.25%
     - 2.10%

The 1,228.8 MHz grade misses 2.5% by the project's own analysis. At the same SRAM power and with less total power,
that analysis reads 1.4 times sign-off's drop on the same layout and grid, with the worst pins on the SRAMs in
the middle of the macro row in both. Run ir-grade-1 found the flow's solver and OpenROAD's in agreement and
the layer and via resistances equal to sign-off's, so the gap lies in how the two spread the SRAM current over
the macros' pins or in the grid model, which was not traced. The figure is listed as missed, not corrected
toward sign-off's.
