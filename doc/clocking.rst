Clock trees
===========

The block has two clock trees. ``core_clk`` (904 ps) clocks about 10,600 registers, the twelve data SRAMs
and the twiddle SRAM, most of the registers through the 61 integrated clock gates of the RTL. ``ring_clk``
(5 ns) clocks the 152 registers of the ring side of ``ring_node``. Both clock pins enter at the middle of the
south edge. The clock tree stage (``flow/cts.tcl``) gives the SRAMs their clock buffers, builds both trees
and repairs timing behind them. ``scripts/clock_report.tcl`` measures the result at every stage from the
clock tree on.

Tree construction
-----------------

Clock wires are estimated with the resistance and capacitance of M5, on which the trunks run. The
platform's mean over all layers has about 2.5 times the resistance of M5 and makes the tree look slower
than it routes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Setting
     - Value and reason
   * - Root buffer
     - ``BUFx16f`` (LVT), to drive the trunk from the south edge into the whole band
   * - Tree buffers
     - ``BUFx12f`` for trunk levels, ``BUFx8`` and ``BUFx4`` for register clusters, all LVT, so that the
       SLVT share stays with the data paths
   * - Skew limit
     - 40 ps for the whole tree with the builder's routing reserve, so that port registers stay within the
       sign-off bar of 45 ps (5% of the period) from the mean at every corner
   * - Register clock slew
     - 50 ps aimed at SS, which keeps the typical corner under its limit of 60 ps
   * - Cluster size
     - 24 registers within 40 um
   * - Routing layers
     - Trunks on M4 to M7; leaf nets that reach register clock pins take the signal layers

Trunk nets (every clock net whose loads are tree buffers only) and the SRAM clock nets get a non-default rule
of double spacing on M4 to M7, which halves their coupling to neighbouring signals. Double width is not
used, because the router cannot keep a wider wire on these layers, whose vias are only as wide as the least
width, and writes such wire as plain wire without the rule's spacing.

SRAM clocks
-----------

A tree builder that puts the macros on a branch of their own clocks them well ahead of the
registers that write them, and every address and data pin then needs hold buffers. Before the tree
is built, the clock pin of each of the thirteen SRAMs is therefore taken off its net and driven by
a buffer of its own (``sram_clock_buffer_N``, ``BUFx8``) at the mouth of its channel, whose input
joins the clock net that the macro was on: the free ``core_clk`` for the data SRAMs and the compute
loop's gated clock for the twiddle SRAM. The macro clock pin lies at the far north end of the pin
edge, 84 um from the nearest row, so no register leaf can take it on. The tree builder counts the
time through a buffer of the design, so it balances each macro behind its buffer with the registers
of the same tree. The SRAM clock nets are held to M5 to M7, the layers with the lowest resistance.
As leaf nets they would otherwise take the signal layers, and on M3 they reach the macros about
45 ps later.

Hanging the macros on the finished register tree was tried first and dropped. On the full netlist
the free ``core_clk`` tree has only about 80 leaf buffers, since most registers sit behind the 61
clock gates, and none of them lies near the macro row. Fed beside the nearest leaf, the macros came
40 to 70 ps late, and one whose nearest leaf hung off the root came 189 ps early. Both cost hold
buffers on the macro pins.

The estimate before routing prices the channel wires slower than they route, so the routed data
SRAMs are clocked somewhat before the register mean (see the table below). The clock slew at some
data SRAM pins exceeds 60 ps at the typical corner. That lies well within the macro's own table
(227 ps), and sign-off holds only register clock pins to its 60 ps limit.

Timing after the tree
---------------------

Port budgets count from the mean clock arrival at the registers, so after the tree the stage sets
``::clock_tree_built``, reads the SDC again and repairs setup at SS and hold at SS and FF (10 ps hold margin)
with both corners loaded. Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the
dont-use list otherwise bars together with the other sub-unit cells. Detailed placement then legalizes the
new cells. On global routes only setup is repaired, since they show about twice the clock skew that the
routed tree extracts. Hold is repaired again on extracted wires in the ECO stage.

Results
-------

Measured on the routed layout with the flow's own extraction, midway between early and late arrival.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock, corner
     - Least (ps)
     - Mean (ps)
     - Most (ps)
     - Port registers from mean (ps)
   * - ``core_clk`` SS
     - 282.7
     - 296.3
     - 309.5
     - 13.5
   * - ``core_clk`` FF
     - 165.1
     - 174.8
     - 188.8
     - 8.3
   * - ``ring_clk`` SS
     - 98.5
     - 99.7
     - 101.0
     - 1.3
   * - ``ring_clk`` FF
     - 60.6
     - 61.7
     - 63.1
     - 1.4

The data SRAM clock pins arrive 3 to 39 ps (SS) before the register mean of ``core_clk``, and the twiddle
SRAM 6 ps before it. The largest register clock slew at the typical corner is 25 ps, and the slew at the
SRAM clock pins 17 to 78 ps.
