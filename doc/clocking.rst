Clock trees
===========

The block has two clock trees. ``core_clk`` (904 ps) clocks about 11,100 registers, the twelve data SRAMs
and the twiddle SRAM, most of the registers through the 64 integrated clock gates of the RTL (63 in release 1.3).
``ring_clk`` (5 ns) clocks the 152 registers of the ring side of ``ring_node``. Both clock pins enter at the middle of the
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

A tree builder that puts the macros on a branch of their own does not balance them against the
registers that write them, so their clock arrival is left to chance. Before the tree is built, the clock pin of each of the thirteen SRAMs is therefore taken off its net and driven by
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
clock gates of that netlist, and none of them lies near the macro row. Fed beside the nearest leaf, the macros came
40 to 70 ps late, and one whose nearest leaf hung off the root came 189 ps early. Both cost hold
buffers on the macro pins.

SRAM clock lead
~~~~~~~~~~~~~~~

Every macro input has a library hold time of 50 ps at every corner, so a macro clocked with the
registers that write it needs hold buffers on most of its data pins. After the tree is built, each
SRAM buffer is therefore moved up the tree, one level at a time, to the input of the tree buffer that
drives it. A step is taken only where every load of that tree buffer is an SRAM buffer, so every
register keeps its clock path, and only while the SRAM buffer input gains at most 45 ps at SS on the
estimate. A tree buffer left without loads is removed. ``cts_srams.rpt`` lists the net that feeds
each SRAM buffer and the lead it gained.

The lead is taken from the setup slack of the paths into the SRAMs and given to the read paths. On
the release build the worst setup slack at SS into an SRAM was 61.9 ps (``wd_in`` of set 1, bank 3,
with its hold cells), so a lead of 45 ps keeps these paths above the worst path of the flow
(13.3 ps). Hold on the read paths is not at risk, because the macro's clock-to-output time is
218 ps.

In the build of release 1.1 (run signoff-3) the tree builder feeds banks 0 to 2 of every set and the twiddle
table from leaf nets that also clock registers, so their buffers take no step. Bank 3 of each set gains 25 to
32 ps at its buffer input. Every SRAM clock pin still arrives before the register mean, as the table gives
from the finish stage's clock report (``finish_clocks.rpt``).

.. list-table:: SRAM clock lead at the buffer input and arrival at the clock pin from the register mean,
   build of release 1.1
   :header-rows: 1

   * - SRAMs
     - Lead, estimate, SS (ps)
     - Pin from mean, SS (ps)
     - Pin from mean, FF (ps)
   * - banks 0 to 2 of every set
     - 0
     - -26.4 to -32.9
     - +0.7 to -6.6
   * - bank 3 of set 0
     - 31.9
     - -35.7
     - -10.8
   * - bank 3 of sets 1 and 2
     - 24.8 to 25.4
     - -20.1 to -22.7
     - -5.2 to -8.2
   * - twiddle table
     - 0
     - -3.6
     - -3.6

The estimate before routing prices the SRAM clock wires far slower than they route. Each wire runs
about 85 um up the channel, on M7 once routed, but the estimate takes the resistance of M5 for every
leaf clock net. For set 1, bank 0 at FF it gives 83.5 ps from the last tree buffer to the macro pin,
against 33.1 ps extracted, and puts most macros 30 to 50 ps later than they route. The clock tree
stage therefore leaves the SRAM input pins out of its hold repair, through a hold false path that
is taken back after the repair. Their hold is repaired in the ECO stage on extracted wires, with the
same 10 ps margin.

The clock slew at the data SRAM pins reaches 73 ps at the typical corner. That lies well within the
macro's own table (227 ps), and sign-off holds only register clock pins to its 60 ps limit.

Timing after the tree
---------------------

Port budgets count from the mean clock arrival at the registers, so after the tree the stage sets
``::clock_tree_built``, reads the SDC again and repairs setup at SS and hold at SS and FF (10 ps hold margin)
with both corners loaded, hold at the SRAM inputs excepted. Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the
dont-use list otherwise bars together with the other sub-unit cells. Detailed placement then legalizes the
new cells. On global routes only setup is repaired, since they show about twice the clock skew that the
routed tree extracts. Hold is repaired again on extracted wires in the ECO stage.

Results
-------

Measured on the routed layout of release 1.1 (run signoff-3) with the flow's own extraction, midway between early and late arrival (``finish_clocks.rpt``). Release 1.2 keeps this tree, its cells, places and sinks, as sign-off's frozen check holds (run signoff-4).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock, corner
     - Least (ps)
     - Mean (ps)
     - Most (ps)
     - Port registers from mean (ps)
   * - ``core_clk`` SS
     - 286.3
     - 296.0
     - 307.4
     - 9.1
   * - ``core_clk`` FF
     - 164.5
     - 173.7
     - 185.9
     - 11.7
   * - ``ring_clk`` SS
     - 88.6
     - 89.9
     - 90.9
     - 1.3
   * - ``ring_clk`` FF
     - 47.7
     - 48.9
     - 49.7
     - 1.2

The data SRAM clock pins arrive 20 to 36 ps (SS) and up to 11 ps (FF) before the register mean of
``core_clk``, and the twiddle SRAM 3.6 ps before it at both corners. The largest register clock slew at
the typical corner is 27 ps.
