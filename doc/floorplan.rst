Floorplan
=========

The block is a rectangle 2.2 times as wide as it is high. Twelve data SRAMs stand in one row along the north
edge, the logic band lies beneath them, and a square keep-out for the SoC's voltage and temperature monitor
takes the north-east corner. Samples and descriptors enter on the west edge and output leaves on the east
edge, so data crosses the band from west to east under the memories that buffer it. The outline has been
fixed since the RTL freeze. The floorplan script sets it, derives the other sizes from the synthesized netlist
and the macro views, places each object by query, and fails when a size does not fit. The figures in this
chapter come from the build of release 1.0 at two twiddle lanes, run signoff-2, unless another run is named.
Release 1.1 keeps this floorplan and placement, and its smaller netlist starts at 49.54% (run signoff-3).
Release 2.0 keeps the outline, the macro row, the grid and the pins of release 1.3. It places the input unit's
sample path and load side at the west end and inserts the spare cells in the flow itself.
Release 3.0, the 1,228.8 MHz grade, keeps release 2.0's floorplan and holds the spare clusters' tie nets to M2
and M3 (section Release 3.0 below).

Outline
-------

The starting utilization is the standard-cell area of the scan-inserted netlist plus the macro area, over
the core area less the part of the keep-out that lies in the core:

.. math::

   u = \frac{A_{cells} + A_{macros}}{(W - 2m)(H - 2m) - (H/4 - m)^2} = 0.52, \qquad W = 2.2\, H

with a core margin m of 1.08 um (four rows). The script counts each flip-flop that the scan swap will replace
at the area of its scan twin. Up to the RTL freeze it sized the outline for u = 0.52, solving the quadratic
for H and rounding both core sides to whole rows of 0.27 um, so that the keep-out edges fall on the row and
site grid. The frozen netlist, with four twiddle lanes, started at 52.02% (run signoff-1).

Since the freeze the floorplan script sets the die to 348.570 x 158.490 um, and the floorplan check fails on
any other outline. A smaller netlist lowers the starting utilization, and the script stops only when a
netlist would start above 53%. The shipped netlist has two twiddle lanes where the frozen one had four, and a
lane is about 2,900 cells and 292 flip-flops (run lanes-1). Its cells take 8,883 um2, against about
9,840 um2 that 52.02% gives for the frozen netlist, so it starts at 50.20%.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Standard cells after the scan swap
     - 8,883 um2 (10,660 scan flip-flops)
   * - Macros (12 x 16.72 x 84 um, 1 x 16.72 x 42 um)
     - 17,556 um2
   * - Die
     - 348.570 x 158.490 um (2.1993:1)
   * - Core
     - 346.410 x 156.330 um, 1.08 um inside the die
   * - Core less the keep-out
     - 52,664 um2
   * - Starting utilization
     - 49.54% in release 1.1, 50.20% in release 1.0 (52.02% at the freeze)
   * - Keep-out
     - 39.69 um square at the north-east corner (H/4 = 39.62 um, rounded up to whole rows)
   * - Logic band under the macro row
     - 72.31 um high

The keep-out is a hard placement blockage and a routing blockage on each of M1 to M7. Rows are trimmed to end
1 um west of it, and the power grid is cut at its edges.

Macro row
---------

The data SRAMs (fakeram_256x128) are ordered by bank and then by set, so that bank 0 of sets 0, 1 and 2
comes first, then bank 1, and so on. Each set multiplexer then sits under the three macros of its bank.
All pins of the macro lie on one long edge on M4, with the read data at the south end, nearest the logic.
The macros are mirrored in pairs: the western macro of a pair is flipped about its vertical axis (MY, FN in
the DEF) and the eastern one is not (R0, N in the DEF), so both pin edges face a shared channel.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 16 36

   * - Position
     - Bank, set
     - Orientation
     - West edge (um)
     - Faces
   * - 0, 1
     - 0/0, 0/1
     - MY, R0
     - 1.080, 27.810
     - channel 0
   * - 2, 3
     - 0/2, 1/0
     - MY, R0
     - 44.658, 71.388
     - channel 1
   * - 4, 5
     - 1/1, 1/2
     - MY, R0
     - 88.236, 114.966
     - channel 2
   * - 6, 7
     - 2/0, 2/1
     - MY, R0
     - 131.814, 158.544
     - channel 3
   * - 8, 9
     - 2/2, 3/0
     - MY, R0
     - 175.392, 202.122
     - channel 4
   * - 10, 11
     - 3/1, 3/2
     - MY, R0
     - 218.970, 245.700
     - channel 5

The row is flush with the west edge of the core. Its south edge is at 73.392 um on the 0.048 um pin grid,
which leaves the macro tops 0.018 um under the north edge of the core. A channel is 10 um wide and holds
routing only.
It has no rows and carries a hard placement blockage from the macros' south edge to the die edge, so that
no short untapped rows arise there. The pins escape on M4 into the channel and run south on M3, M5 and M7,
also over the macros, whose obstructions end at M4.

The backs of neighbouring pairs stand at least two sites (0.108 um) apart. Placed on the site grid alone they
came 0.02 um apart, and the M4 bars of the two macros then broke the M4 spacing rule across the gap. The row
is 261.34 um long: 200.64 um of macros, six channels of 10.01 um and five gaps of 0.128 um between pairs,
since every macro is placed on the 0.054 um site grid. It ends 46.46 um west of the keep-out, and the
floorplan script stops when less than 5 um would be left.

The twiddle SRAM (fakeram_256x64) stands upright on the south edge of the core under the middle of the macro
row, where the twiddle generator is placed, with its pins facing east (MY). Its west edge is at 123.390 um.

Pins
----

Every signal pin stands exactly where the abstract of release 1.3 has it, so that chip integration's view of
the block does not change between releases. The floorplan script reads each pin's layer and rectangle from
the committed abstract (``views/arganil_idft.lef``) and places the pin there, and it stops when a port of the
netlist has no pin in the abstract, a pin of the abstract has no port, or the abstract's size differs from the
die. The pin placer, which placed the pins up to release 1.3 within the spans below, would give another
netlist other places (382 of the 406 pins moved for the RTL of release 1.3). The supply pins come from the
grid and are unchanged with it. The last column gives the extent of the pin centres along their edge in the
abstract of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 24 14 8 30 24

   * - Ports
     - Edge
     - Layer
     - Span
     - Placed (um)
   * - ``desc_*``, ``smp_*``
     - West
     - M4
     - Logic band, under the macro row
     - y 1.16 to 72.20 (164 pins), ``smp_data`` y 59.82 to 72.11
   * - ``out_*``
     - East
     - M4
     - South of the keep-out
     - y 47.72 to 60.30 (132 pins)
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - South
     - M5
     - 16 um about the middle of the edge
     - x 174.54 to 182.22
   * - ``ring_in_*``, ``ring_out_*``, ``ring_id``
     - South
     - M5
     - East of the twiddle SRAM to 60 um east of the middle
     - x 176.27 to 185.96 (70 pins)
   * - ``scan_*``
     - South
     - M5
     - Anywhere on the edge
     - x 0.78 to 347.72 (34 pins)
   * - ``VDD``, ``VSS``
     - North and south, east and west
     - M7, M6
     - Ends of the M7 and M6 straps
     - 107 and 109 on M7, 45 and 47 on M6

No signal pin is placed along the twiddle SRAM or the keep-out.

Power grid
----------

The grid has no ring, since the product has no layer above M7 and the SoC grid joins the block at its edges.
Every layer carries VDD and VSS straps in alternation.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Layer
     - Width (um)
     - Pair pitch (um)
     - Purpose
   * - M1, M2
     - 0.018
     - 0.54 (rows)
     - Cell rails
   * - M5, cell band
     - 0.792
     - 3.072
     - Vertical current in the band and the cell area east of the macros
   * - M5, macros
     - 0.504
     - 3.072
     - Vertical current over the macros and their supply pins (M4 bars)
   * - M6
     - 0.544
     - 6.144
     - Horizontal current, fed at the east and west edges
   * - M7
     - 0.544
     - 6.144
     - Vertical current, fed at the north and south edges

A strap of 0.544 um keeps signal wires off its own tracks and those within the wide-metal spacing of
0.072 um, 11 tracks of 64 nm, so a pair every 96 tracks takes 22.9% of M6 and of M7, within the
specification's 25%. The M2 to M5 via stacks are two cuts wide to leave M3 and M4 open under the M5 straps,
and the M6 to M7 cuts stand on a 78 nm pitch for the cut spacing rule. M5 has no such limit. Over the channels
it has no straps, which leaves them to the macro pins, and the grid takes 44.2% of its track length over the
die (``scripts/grid_share.py --layers M5``).

The static drop at SS peaks in the middle of the band just south of the macro row, where the current of the
SRAMs (122 of the 146 mW of the workload) and of the band has the longest way from the edge pins. Halving one
layer's resistance in turn lowers the worst VDD drop by 4.0 mV for M7, 2.0 mV for M5, 1.3 mV for M6 and
1.2 mV for all vias together (run ir-ss-1). M6 and M7 cannot take more metal: their straps have the widest
width of their layers' width tables, the pins fix their positions, and the 25% limit leaves no room for
another pair per pitch. The band's M5 straps are therefore widened: at 0.696 um the worst VDD drop fell by
1.0 mV, while wider straps over the macros would gain 0.2 mV, but the drop then moved between 2.44% and 2.54%
with the placement of the SRAM clock root buffers below the macro row (runs signoff-13 and signoff-14). At
0.792 um it leaves the margin below.

The block pins are 1 um stubs at the strap ends: M7 on the north and south edges and M6 on the east and west
edges. The IR analysis must feed each rail at these points alone, since a feed along the whole of every M7
strap shows a drop that the SoC cannot deliver.

The supply of a block pin runs along its own strap to the first crossing of its net before it spreads. With
the two nets half a pitch apart, that crossing lay 1.5 to 3 um inside the core for VDD but 4.6 to 6 um for
VSS at every edge, which made the VSS drop about 40% larger than the VDD drop (3.04% against 2.19% in the first
sign-off analysis). At every edge where a net's first strap of the other direction lies more than 2.5 um
inside the core, one more strap of that net now runs along the edge. On the frozen outline these are four VSS
straps, on M6 along the south and north edges (1.744 and 155.736 um above the core origin) and on M7 along the
west and east edges (0.322 and 345.320 um east of it). The grid then takes 23.5% of M6 and 23.2% of M7.

Static IR drop
~~~~~~~~~~~~~~

The specification's bar is 2.5% of the SS supply (15.75 mV of 0.63 V) per rail, with 6 mW per SRAM at full
load. Sign-off's ``ir`` check analyzes it at SS: each SRAM draws its Liberty power at the workload's activity
plus the 6 mW, the cells the workload's power on the routed netlist at the configuration's period, and each
rail is fed at the ``power.sources`` points of the sign-off configuration, the block pins. The worst points lie
in the middle of the band, just south of the macro row.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Grade
     - Power at SS
     - VDD
     - VSS
   * - 813.8 ps
     - 146.12 mW
     - 2.40%, 15.1 mV at the SRAM of set 0, bank 2 (140.2, 115.3 um)
     - 2.23%, 14.1 mV at ``clkbuf_0_sram_clock_9`` (115.0, 72.4 um)
   * - 904 ps
     - 139.88 mW
     - 2.31%, 14.6 mV at the same SRAM
     - 2.11%, 13.3 mV at the same buffer

The figures are from runs signoff-15 and signoff-16 (commit 5437ace). Before the band's M5 straps were widened,
the drop at 813.8 ps was 2.60% on VDD and 2.41% on VSS (run ir-ss-1).

The 1,228.8 MHz grade also has the project's own static analysis, ``make ir-grade`` (``scripts/ir_grade.tcl`` and
``scripts/ir_grade.py``), on the routed database of the fresh flow (``IR_PNR`` names another build). Each SRAM
draws 6 mW x 904/813.8 = 6.665 mW in place of its Liberty power. The standard cells draw their SS power with
the extracted parasitics and the functional constraints at 813.8 ps, at the switching activity of the
testbench's workload run on the routed netlist at that period. Sign-off's power check keeps no VCD or SAIF file
that could be reused, so the run simulates the workload itself and dumps the nets of the netlist. Each rail is
fed at the ``power.sources`` points of the sign-off configuration, which the run reads from the configuration
and the files that it includes. Because the solver takes a source only where it covers a node of the grid, and
the nodes lie at the vias, each feed shape runs along its strap from the point to the nearest via of its net.
The strap between the block edge and that via, at most 2.6 um, is therefore left out of the drop.

The run passes when the worst drop of each rail, over every pin of the net, is at most 2.5% of the 0.63 V
supply (15.75 mV). It fails above that, when the workload fails on the netlist, when the dump gives the
activity of fewer than 95% of the pins, and when any input, output or report line is missing.
``build/ir_grade/report.txt`` holds the figures. On the layout of commit 63d30f0 (run ir-grade-3) it fails on
both rails, VDD at 24.26 mV (3.85%) and VSS at 23.68 mV (3.76%), worst at the SRAMs of banks 1 and 2, with
111.25 mW. The run uses the router's IR solver, which on the same layout, powers, resistances and feeds reads
36.0 mV where OpenROAD's, which sign-off runs, reads 15.1 mV (tools notes). Its figures therefore stand beside
sign-off's and not in place of them, and which solver is right has not been settled.

Placement regions
-----------------

Global placement holds the sample path and the load side of the input unit in the region ``input_west`` at the
west edge, beside the ``smp_data`` pins. Its members are found by query. They are the registers of ``in_unit``
whose names begin with ``smp_``, ``peak_``, ``done_``, ``head_`` or ``load_``, and ``credit``, together with the
logic inside the unit that feeds them, back to the registers and ports. These are the sample word, the input
peak, the load handshake and its credit, the queue head and the load port. The descriptor side (``desc_*``,
``pending_*``, ``next_*``, ``place_rows``) serves the scheduler and is left free. The placement script stops
when a name pattern matches no register.

The region is a square at the west edge of the core whose area holds its cells at the placement density of
0.55. It is centred on the middle of the ``smp_data`` pins, but its top must stay 1 um under the macro row, so
it is lowered when the pins stand higher than that allows. Cells that repair inserts can join the group.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Region
     - Members
     - Lower left (um)
     - Upper right (um)
   * - ``input_west``
     - 487 registers and 1,427 logic cells, 310.7 um2
     - 1.080, 48.623
     - 24.849, 72.392

The set multiplexers of each macro pair, with the select flops that serve them alone, are held at the mouth of
the pair's channel during global placement. Every address, write data and enable pin of a data SRAM has a gate
of its own that chooses between the compute, load and drain ports. Left free, timing-driven placement drew
these gates toward the registers that drive them, up to 207 um from their macro, and 4,124 of the 8,569 setup
repair cells of the placed design then served the pin wires (run place-5). The placement script finds the
members of each mouth from the address, write data and enable pins of the two macros: every cell whose loads
all lie on those pins or in the mouth, up to the registers (340 cells, 20 of them registers, per mouth). It
stops when such a pin is driven from outside its mouth. The box spans the channel and 5 um under each macro at
the south edge of the row, sized for its cells at the placement density (20.0 x 3.8 um). The groups are
dissolved after global placement, because repair adds its buffers to the group of the cell they serve, and
hold buffers then filled a mouth until legalization failed. Legalization keeps the cells where global placement
left them.

Up to release 1.3 a smaller region, ``input_peak``, held the 32 beat and accumulator registers of the peak
alone, since the accumulator, left free, had gone 230 um east toward the scheduler that reads it (run
place-3). The whole unit in a strip at the west edge drew part of the scheduler and an output unit gate west
(run place-4, ideas B and D). With the descriptor side free, the scheduler follows the input unit west
instead, as the next section shows.

Units along the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~

Samples and descriptors enter on the west edge, the samples are written into the macro row, the compute loop
reads and writes them in place, and the output unit drains them to the east edge. The scheduler takes each
descriptor from the input unit and starts the address generator, which drives the address multiplexers of all
twelve SRAMs. The table gives where placement puts these units (the middle 80% of each unit's cells along the
band, and the median), read from the spare stage's DEF at seed 1 and from the layout picture of
``scripts/layout_picture.py``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Unit
     - Without a region for the input unit (um)
     - With ``input_west`` (um)
   * - ``in_unit``
     - x 8 to 251, median 43
     - x 5 to 23, median 15
   * - ``sched``
     - x 273 to 308, median 288
     - x 47 to 82, median 59
   * - ``addr_gen``
     - x 262 to 301, median 287
     - x 97 to 149, median 109
   * - ``out_unit``
     - x 222 to 318, median 243
     - x 168 to 238, median 192
   * - ``tw_gen``
     - x 54 to 163, median 76
     - x 212 to 314, median 298

Without the region the scheduler and the address generator stand at the east end, beside the keep-out and
opposite the descriptor pins. The descriptor side of the input unit then lies mid-band, every descriptor
crosses the band to the scheduler, and the compute addresses come back west to the macros of banks 0 and 1,
up to 280 um. This is against the data flow. With ``input_west`` the scheduler stands beside the input unit
at the west end and the address generator under the west half of the row, next to the twiddle SRAM, within
about 150 um of every macro. Both now follow the flow. The output unit stands south of the middle of the
band, between the compute loop and the butterfly, so its output wires run 110 to 180 um east to the
``out_*`` pins through the butterfly and the twiddle generator, which take the east end. The twiddle
generator has changed ends with the scheduler, and its median stands 160 um east of its table SRAM (x 123 to
140). Its worst paths before sizing (0, -30.5 and 0 ps at the three seeds below) were no worse than beside its
table (-30.9, -67.1 and -51.0 ps). The channel-mouth regions and the region about the
table (run place-4, ideas A, F and G) would hold the generator and the SRAM multiplexers, and are left for the
re-pipelined RTL.

Placement figures
~~~~~~~~~~~~~~~~~

The figures come from ``make -C flow place`` on the RTL of release 1.3 with release 1.3's pins, at three seeds
of global placement (``-random_seed`` 1, 2 and 3), each in a build folder of its own. Setup is at SS, before
sizing from ``place_detail_unsized.rpt`` and after it from ``place_detail_summary.rpt``. Setup repair cells
are those of ``scripts/cell_classes.py`` on ``place_detail.def``, placed cells those of
``place_detail_cells.rpt`` (without taps, macros and the 266 spare and tie cells), and the overflow is that
of global placement at its end. Each cell gives seeds 1, 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 12 14 14 8

   * - Placement
     - Before sizing, WNS (ps)
     - Before sizing, TNS (ps)
     - After sizing, WNS (ps)
     - Setup repair cells
     - Placed cells
     - Overflow
   * - No region for the input unit (``input_peak`` only)
     - -51.6, -70.1, -160.5
     - -1,049, -1,339, -612
     - -8.5, -39.0, 0
     - 8,472, 8,588, 8,532
     - 61,957, 62,022, 62,044
     - 0.098 to 0.099
   * - Sample path alone in ``input_west`` (``smp_word``, ``load_wdata``, ``peak_pair``, ``peak_beat``, ``peak_acc``)
     - -26.5, -67.5, -75.7
     - -197, -257, -1,623
     - 0, 0, -5.5
     - 8,666, 8,681, 8,786
     - 62,049, 62,015, 62,242
     - 0.099
   * - Sample path and load side in ``input_west`` (the flow)
     - -2.1, -49.2, -136.4
     - -5, -405, -671
     - 0, -9.9, 0
     - 7,892, 7,532, 8,120
     - 61,252, 60,911, 61,528
     - 0.098 to 0.099
   * - As the flow, with the load port registers under the middle of the row
     - -17.3, -181.8, -147.7
     - -35, -1,431, -340
     - 0, 0, 0
     - 8,132, 8,449, 8,228
     - 61,499, 61,790, 61,638
     - 0.099

The worst endpoint before sizing is an SRAM address or write data pin in most builds, reached through the
set multiplexers of the macro row from the load port, from ``compute_half_select`` of the compute loop or from
a bank decode, and otherwise a deep path of the butterfly, the lanes or the twiddle generator. A seed moves
these by tens of picoseconds either way, more than any region does. The figure that follows the region is the
count of setup repair cells, which the flow's region lowers by 410 to 1,060 at every seed, with 520 to 1,110
fewer placed cells. Sizing closes every path but one (-9.9 ps at seed 2). The load port registers under the
middle of the row shorten their own wires, but their bank decode still crosses the row, and the repair cells
come out between those of the flow and those without a region. The whole input unit at the west edge was judged only with the pins of the pin placer, where it
missed by 79.0, 160.9 and 25.1 ps before sizing (the output unit at seed 2, as in run place-4) and needed
8,812, 7,696 and 8,450 setup repair cells.

Before the pins were fixed, the flow of release 1.3 on its own RTL (the pins of the pin placer, ``input_peak``
alone) placed as follows, at seeds 1, 2 and 3: before sizing -54.7, -113.3 and -28.0 ps (TNS -487, -931 and
-152 ps), after sizing -3.4, 0 and 0 ps, with 8,569, 8,887 and 8,627 setup repair cells and 62,070, 62,287 and
62,090 placed cells.

Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7.

Scan
----

After the floorplan, every flip-flop except the 12 stages of ``sync_2ff`` and ``reset_sync`` is replaced by its
scan twin (``DFFHQN`` by ``SDFH`` of the same drive, ``DFFLQN`` by ``SDFL``). The scan flip-flops have only an
inverting output, so each chain inverts at every stage, and none has an asynchronous reset, which the RTL
avoids. ``SE`` of every scan flip-flop is tied to ``scan_en``, which gets its buffer tree from the design
repair after placement.

The chains are stitched twice. After global placement the flip-flops are stitched by location. They are
ordered column by column in columns of 4.32 um, up one column and down the next, and the core order is cut
into fifteen chains whose lengths differ by one at most. The chains are matched to ports 0 to 14 in order of
their position along the south edge, and the ``ring_clk`` flip-flops form chain 15. A chain starts at the end
nearer its ``scan_in`` port. No chain mixes clocks, so no lockup latch is needed.

Right after the clock tree is built, the chains are restitched by clock leaf. The flip-flops of each clock
are grouped by the leaf buffer that drives their clock pin. The groups are ordered by their mean position in
columns of 40 um (about one leaf cluster), up one column and down the next, and inside a group each
flip-flop is followed by its nearest neighbour. A stretch of the walk is then reversed wherever that
shortens it. The core order is cut into fifteen balanced chains again and matched to the ports by position,
chain 15 keeps the ``ring_clk`` flip-flops, and each chain is stitched in the direction that brings both its
ends nearer their ports. The restitch leaves out the spare flip-flops, whose clock pin is on a tie net until a
fix takes them.

The restitch is there for hold in shift mode. A shift path is a single clock-to-QN hop, and the skew between
two leaves (up to 30 ps at FF) was enough to make most of them need a hold cell. In build rel-1, stitched by
location, 4,001 of the 4,005 scan hold cells sat between flip-flops on different leaves (run hold-1). Along
one leaf the launch and capture clocks are the same net, so only the step from one leaf to the next can still
need a hold cell.

A port buffer on ``scan_out`` can also feed functional loads of the chain's last flip-flop. Before the
chain's end moves, these loads are put back on the buffer's input, so that they stay on the flip-flop that
drove them. Buffers left driving nothing but a former ``SI`` net are removed (one in the
release build).

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Chain
     - Clock
     - Length
     - Steps between leaves
   * - 0 to 9, 11 to 14
     - ``core_clk``
     - 701
     - 30 to 55 a chain
   * - 10
     - ``core_clk``
     - 700
     - 29
   * - 15
     - ``ring_clk``
     - 146
     - 6

The sixteen chains hold 10,660 flip-flops and take 590 steps between leaves in all (the clock tree stage's
chain report of the release build). The stitch by location gives the same lengths.

Spare cells
-----------

The base layers carry spare cells and tie cells, so that a later fix can be made in the metal layers alone.
They stand in 24 clusters, each of nine spares with one TIELO and one TIEHI cell of its own, and two clusters
hold a second flip-flop, which makes 218 spares and 48 tie cells. The spare stage of the flow
(``flow/spares.tcl``) inserts them into the database of detailed placement, before the clock tree and before
the route stage lays its decaps, so they are placed with the design and checked with it from then on.

Releases 1.2 and 1.3 carry 216 spares and 48 tie cells of the earlier kinds, which ``eco/spares.tcl`` placed on
the routed database of release 1.1 once the patch of release 1.2 was in. The route stage had already filled
the free sites with decaps there, so the spares took the sites of 52 decaps (776 sites). The kinds and places
of those spares stay as they are, since a metal fix cannot change them. The figures below come from the
placement of the flow on the RTL of release 1.3 at seed 1 (see Placement figures).

In release 3.0 each cluster's TIELO and TIEHI nets are routed on M2 and M3 only (``set_net_routing`` in the
spare stage). A metal-only fix holds M4 and above and reroutes the tie net of every spare it takes, and in
release 2.0 eleven of the 24 clusters had a tie net on M4, so none of their spares could serve such a fix (run
metal-2). ``scripts/tie_layers.py`` in ``make routed-checks`` fails on a tie net with a wire or via above M3; on
the build of release 3.0 all 48 tie nets lie on M1 to M3.

The fixes expected are in the control logic of ``ring_node``, ``sched``, ``in_unit``, ``out_unit`` and
``addr_gen``: a decode of an address or a state, an enable or a clear, a select in front of a register, a
counter or compare bit, and at most a state bit more. The change of release 1.2, which clears the error count
on a write to the status clear register, and the halt on error of release 1.3 are of this kind. The kinds
follow from that. All are of the regular threshold voltage, like 89% of the control logic.

.. list-table::
   :header-rows: 1
   :widths: 18 26 12 44

   * - Kind
     - Cell
     - Count (release 1.2)
     - Use in a fix
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 24 (48)
     - Decodes, and with an inverter any two-input AND or OR
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 24 (24)
     - Decodes of active-low terms
   * - Inverter
     - ``INVx2_ASAP7_75t_R``
     - 48 (48)
     - The inverted select of a multiplexer, an inverted condition, or a buffer for a longer connection
   * - AO22
     - ``AO22x1_ASAP7_75t_R``
     - 72 (48)
     - A 2:1 multiplexer with its select and an inverted select, since the kit has no MUX2 cell, and an AND or
       AO21 with inputs on the tie nets
   * - XOR2
     - ``XOR2x2_ASAP7_75t_R``
     - 24 (24)
     - A counter bit, an equality compare or a parity
   * - Scan flip-flop
     - ``SDFHx1_ASAP7_75t_R``
     - 26 (24)
     - A state bit or a pipeline stage, with its scan pins ready to be stitched
   * - Tie cells
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 24 + 24 (24 + 24)
     - The inputs of the cluster, and a constant of either value for a fix

A cluster holds one flip-flop, one XOR2, three AO22, one NAND2, one NOR2 and two inverters. Every cluster can
thus make three multiplexer bits with their inverted select, a decode and a register bit. Release 1.2 had two
AO22 and two NAND2 a cluster. The metal fix of release 1.3 showed that a register change maps onto AO22 rather
than NAND2 (see Use in release 1.3), so one NAND2 became an AO22. The kinds themselves stay, since the patch
generator of the metal fix maps its logic onto exactly these six.

Placement
~~~~~~~~~

The core is divided into a grid of 8 by 4 regions of 43.30 x 39.08 um, named ``c0r0`` at the south-west corner
to ``c7r3`` at the north-east corner. Every region whose rows cover at least a sixth of its area takes one
cluster at the centroid of the registers in it, or of its rows where it holds no register. These are the 16
regions of the logic band and three east of the macro row (``c6r2``, ``c7r2`` and ``c6r3``). The macro row
leaves no free rows elsewhere, and the keep-out leaves ``c7r3`` too few. Up to release 1.3 the clusters stood
at the centroid of the rows. At the centroid of the registers the mean distance from a register to the
nearest spare of a kind fell from 15.8 to 16.6 um to 14.4 to 15.0 um on the same placement, with the maximum
within 1.5 um.

Five more clusters go where the control logic lies. The registers of the five control units are found by
instance name and counted in bins of 5 um. One cluster at a time is placed on the bin that most shortens the
distance from those registers to their nearest cluster. The two of these control clusters nearest the ring
node's registers on average take a second flip-flop, since the metal fix of release 1.3 needed a new state bit
of the ring node. In the placement of the flow the control clusters went to ``c1r0`` (two), ``c1r1`` and
``c4r0`` (two), and both clusters of ``c4r0`` hold two flip-flops. The cells of a cluster take the free sites
nearest its centre, within 2.2 um in all clusters but one. The centre of the cluster of ``c0r1`` falls inside
the region ``input_west``, which keeps other cells out, so its cells lie up to 9.4 um from it.

Every existing instance is locked while detailed placement legalizes the new cells, and its own status is set
back afterwards. The new cells are placed on free sites by the script, so the legalizer moves none of them, and
``check_placement`` passes. The new cells are then fixed, so that the legalization after each repair of the
later stages leaves the clusters where they stand. The route stage lays its decaps around them, and no decap
site is taken.

Cells are named ``spare_<region>_<cluster>_<kind>_<n>`` (``spare_c4r0_1_sdfh_1``), the ties
``spare_<region>_<cluster>_tielo`` and ``_tiehi`` and their nets ``spare_<region>_<cluster>_lo`` and ``_hi``.

Tied inputs and dont_touch
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare is tied to a tie cell of its own cluster and every output is left unconnected. The
inputs of the NOR2 go to TIEHI and all other inputs to TIELO, since a NAND2 with both inputs low and a NOR2
with both inputs high leak half as much as in the other state or less (54 against 101 pW and 31 against
107 pW at the typical corner). The clock, data, scan enable and scan input of each flip-flop are tied low, so that it is no
clock sink and stands on no scan chain. A fix that uses a flip-flop also stitches it into a chain.

The spare logic cells and the tie cells are dont_touch, so that repair neither removes nor resizes them and
leaves the tie cells' fanout as it is. The flip-flops are not, since the clock tree builder stops at a
dont_touch instance, and their tied clock keeps them out of the tree instead. The tie nets are not dont_touch
either, so that a fix can take a pin off them. A fix clears the dont_touch of the cells it takes before it
connects them.

Distance to the registers
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/spare_distance.py`` gives, for the registers of each unit, the Manhattan distance between cell
origins to the nearest spare of each kind. In the release build (run signoff-7) the control units read as
follows (maximum and mean, in um), with release 1.2's figures (run signoff-4) for all units in the last row.
The routed-design checks print every unit.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 12 12 12 12

   * - Unit
     - Registers
     - AO22
     - INV
     - NAND2
     - NOR2
     - SDFH
     - XOR2
   * - ``in_unit``
     - 650
     - 37.7 / 15.5
     - 36.8 / 15.2
     - 37.3 / 16.0
     - 38.4 / 16.3
     - 37.4 / 15.7
     - 37.2 / 15.8
   * - ``sched``
     - 2,035
     - 29.1 / 11.1
     - 28.6 / 11.4
     - 30.0 / 11.8
     - 28.9 / 11.8
     - 30.1 / 11.8
     - 29.0 / 11.8
   * - ``addr_gen``
     - 696
     - 37.0 / 15.6
     - 37.6 / 15.7
     - 38.8 / 16.4
     - 36.8 / 16.1
     - 38.6 / 16.1
     - 37.4 / 16.0
   * - ``out_unit``
     - 1,408
     - 36.0 / 14.9
     - 35.6 / 15.0
     - 35.9 / 15.7
     - 36.6 / 15.8
     - 36.1 / 15.6
     - 36.7 / 15.7
   * - ``ring_node``
     - 418
     - 21.3 / 9.7
     - 22.4 / 9.9
     - 21.5 / 10.1
     - 21.3 / 9.9
     - 22.1 / 9.7
     - 22.4 / 10.2
   * - All units
     - 11,286
     - 39.3 / 14.8
     - 40.1 / 14.9
     - 41.5 / 15.5
     - 41.0 / 15.5
     - 40.2 / 15.4
     - 40.3 / 15.4
   * - All units, release 1.2
     - 10,497
     - 39.3 / 15.9
     - 39.2 / 15.8
     - 40.1 / 15.9
     - 40.4 / 16.4
     - 40.8 / 16.3
     - 39.7 / 16.3

The farthest registers are the compute loop's, about 40 um from a spare. The ring node's registers are at
most 21.3 um from an AO22, against 53.8 um after the metal fix of release 1.3 and 26.9 um before it.

Use in release 1.3
~~~~~~~~~~~~~~~~~~

The metal fix of release 1.3 (halt on error) is the first use of the spares. It needs a register and new
input logic for three registers of the ring node, whose control registers lie in ``c4r0`` and ``c5r0``. The
patch generator maps that logic onto the spare kinds, and every gate takes the free spare of its kind nearest
the pins it connects. It took ten spares from four clusters, two of them the extra clusters placed for the
control logic.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Kind
     - Used
     - As
   * - AO22
     - 6
     - A 2:1 multiplexer (1), an AND2 with B1 and B2 on TIELO (2), an AO21 with B2 on TIEHI (2) and an
       AND of the old input with an OR (1)
   * - Inverter
     - 2
     - The register's true value from its QN, and one inverted decode
   * - NOR2
     - 1
     - A decode of an active-low select
   * - Scan flip-flop
     - 1
     - CTRL[1], clocked from the leaf of the nearest ring node register and stitched into chain 5
   * - NAND2, XOR2
     - 0
     -

The longest connection of a used spare spans 50 um between cell origins, and the patched paths keep at
least 93 ps of setup slack at SS in the fix's own timing (run metal-1), so the choice of places held. The
choice of kinds did not quite. The logic of a register change is a select in front of a register, ANDed with
its conditions, and it maps onto AO22 rather than onto NAND2. Regions ``c4r0`` and ``c5r0`` have one AO22 left
each, and the farthest ring node register is 53.8 um from an unused AO22 where it was 26.9 um. The spare stage
of the flow therefore gives each cluster three AO22 and one NAND2 in place of two and two, and the two control
clusters nearest the ring node a second flip-flop. The distances to the spares left are in the record of run
signoff-5.

Cell count
~~~~~~~~~~

Spare and tie cells are placed standard cells, so the placed-cell goal of 63,000 counts all 266 of them. Only
tap, decap and fill cells are left out of it. Releases 1.2 and 1.3 carry 264 (62,660 placed cells in release
1.3 with the ten spares that its fix uses). The cell classes list them as two classes of their own (spare
cells and spare tie cells), apart from the units and from the cells that the flow inserts.

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF and the flow scripts to this chapter: outline and frozen
die, starting utilization (on the DEF written after the scan swap), keep-out, macro row order, orientation,
channels and spare length, pin edges, chains and routing layers. The chains it reads are those stitched by
location, since it runs on the DEF of detailed placement or of the spare stage. A flip-flop whose clock pin is
on a spare cluster's TIELO net is a spare and is left off the chains, and the check fails when such a
flip-flop does not carry a spare's name or has its data, scan enable or scan input elsewhere.
``scripts/grid_share.py`` reports the share of M6 and M7 tracks that the grid takes. Both exit with 1 on a
missed target and 2 when their inputs cannot be read. On the release build both pass, with a starting
utilization of 50.20% and the grid on 23.5% of M6 and 23.2% of M7 in the routed DEF. On the flow's placement of
the RTL of release 1.3 the floorplan check passes on both DEFs, with a starting utilization of 49.63%.

``scripts/check_pins.py`` compares the pins of a new abstract or DEF with those of a reference, by name, layer
and rectangle, and exits with 1 on any difference and 2 when an input cannot be read. The reference is the
abstract of release 1.3 (``git show 7751de8:views/arganil_idft.lef``). The DEF of the spare stage matches it in
all 406 pins and 712 shapes, and so does the routed DEF of the same placement.

The restitched chains are checked on the routed netlist by ``scripts/scan_shift.py``, which shifts a pattern
of 1,434 bits through every chain in the simulator. On the release build it traces all 16 chains and
10,660 flip-flops, with chains 10 and 15 non-inverting because of their even length.

Release 3.0
-----------

At 813.8 ps the margin is set by logic depth in the butterfly and the twiddle generator, and the wire shows in
the repair: the SRAM input pins, the drain's capture of read data and the generator (run budget-1). Two changes
of the floorplan were built against the layout they change and judged by the repair and hold cells, which
moved by hundreds, since a single build moves the worst path by some 25 ps (run place-6).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Idea
     - Figure it moved
     - Decision
   * - Twiddle table past the east end of the macro row, beside the generator and the lanes
     - Capture of read data -58.6 ps before sizing; 552 more setup repair and 212 more hold cells
     - Not taken
   * - Drain output and skid registers in a region at the east edge beside the ``out_data`` pins
     - 930 more setup repair and 254 more hold cells, 4.1 ps less slack, one slew violation after hold repair
     - Not taken
   * - Spare tie nets on M2 and M3
     - Clusters able to serve a metal-only fix: 24 of 24 (13 of 24 in release 2.0)
     - Taken

The outline, the macro row, the pins and their order, the keep-out, the grid and its supply pins at the edges
are release 2.0's, so the power feed points of the sign-off configuration are unchanged. The pins, supply pins
included (406 pins, 712 shapes), are checked against release 1.3's abstract in ``make routed-checks``. The
write data that reaches twelve macros over 262 um in one cycle was not changed: its pins keep 64.9 ps or more of
setup at SS.

