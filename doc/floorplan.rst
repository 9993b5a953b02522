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

The last column gives the extent of the pin centres along their edge in the release build.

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
     - y 1.16 to 72.30 (164 pins)
   * - ``out_*``
     - East
     - M4
     - South of the keep-out
     - y 41.68 to 54.25 (132 pins)
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - South
     - M5
     - 16 um about the middle of the edge
     - x 176.46 to 182.22
   * - ``ring_in_*``, ``ring_out_*``, ``ring_id``
     - South
     - M5
     - East of the twiddle SRAM to 60 um east of the middle
     - x 173.00 to 181.74 (70 pins)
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
   * - M5
     - 0.504
     - 3.072
     - Vertical current and the SRAM supply pins (M4 bars)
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
and the M6 to M7 cuts stand on a 78 nm pitch for the cut spacing rule. M5 has no such limit and carries 40.6%
of its tracks; over the channels it has no straps, which leaves them to the macro pins.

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

Placement regions
-----------------

Global placement holds the beat and accumulator registers of the input peak (``peak_beat`` and ``peak_acc``
in ``in_unit``, 32 flip-flops) in the region ``input_peak``, 20 um square, 15 um to 35 um east of the core's
west edge. The accumulator compares each beat with its own value, so the two registers must stand together.
Left free, the accumulator was placed 230 um east, near the scheduler that reads it, and the path from the
beat register through the compare carried that wire (run place-3). The placement script stops when the
region does not hold exactly these 32 registers.

The region is centred on the middle of the ``smp_data`` pins, but its top must stay 1 um under the macro
row, and it is lowered when the pins stand higher than that allows. In the release build the ``smp_data``
pins span 60.01 um to 72.20 um, so the region is lowered by 3.72 um.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Region
     - Lower left (um)
     - Upper right (um)
   * - ``input_peak``
     - 16.080, 52.392
     - 36.080, 72.392

Cells that repair inserts can join the group. In the release build it holds the 32 registers, one hold
buffer and one setup repair buffer.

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
ends nearer their ports.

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

Release 1.2 carries 216 spare cells and 48 tie cells in its base layers, so that a later fix can be made in the
metal layers alone. They stand in 24 clusters, each of nine spares with one TIELO and one TIEHI cell of its
own. ``eco/spares.tcl`` inserts them. The ECO runs it on the routed database of release 1.1 once the patch is
in, and the fresh flow on the placed database of the new RTL. The figures below come from the build of release 1.2
(run signoff-4); on release 1.1's own placed database the script places the same 24 clusters.

The fixes expected are in the control logic of ``ring_node``, ``sched``, ``in_unit``, ``out_unit`` and
``addr_gen``: a decode of an address or a state, an enable or a clear, a select in front of a register, a
counter or compare bit, and at most a state bit more. The change of release 1.2, which clears the error count
on a write to the status clear register, is of this kind. The kinds follow from that. All are of the regular
threshold voltage, like 89% of the control logic.

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 46

   * - Kind
     - Cell
     - Count
     - Use in a fix
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 48
     - Decodes, and with an inverter any two-input AND or OR
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 24
     - Decodes of active-low terms
   * - Inverter
     - ``INVx2_ASAP7_75t_R``
     - 48
     - The inverted select of a multiplexer, an inverted condition, or a buffer for a longer connection
   * - AO22
     - ``AO22x1_ASAP7_75t_R``
     - 48
     - A 2:1 multiplexer with its select and an inverted select, since the kit has no MUX2 cell
   * - XOR2
     - ``XOR2x2_ASAP7_75t_R``
     - 24
     - A counter bit, an equality compare or a parity
   * - Scan flip-flop
     - ``SDFHx1_ASAP7_75t_R``
     - 24
     - A state bit or a pipeline stage, with its scan pins ready to be stitched
   * - Tie cells
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 24 + 24
     - The inputs of the cluster, and a constant of either value for a fix

A cluster holds one flip-flop, one XOR2, two AO22, two NAND2, one NOR2 and two inverters. Every cluster can
thus make two multiplexer bits with their inverted select, a decode and a register bit.

Placement
~~~~~~~~~

The core is divided into a grid of 8 by 4 regions of 43.30 x 39.08 um, named ``c0r0`` at the south-west corner
to ``c7r3`` at the north-east corner. Every region whose rows cover at least a sixth of its area takes one
cluster at the centroid of its rows. These are the 16 regions of the logic band and three east of the macro
row (``c6r2``, ``c7r2`` and ``c6r3``). The macro row leaves no free rows elsewhere, and the keep-out leaves
``c7r3`` too few.

Five more clusters go where the control logic lies. The registers of the five control units are found by
instance name and counted in bins of 5 um. One cluster at a time is placed on the bin that most shortens the
distance from those registers to their nearest cluster. In the release 1.1 placement this gives a second
cluster to ``c4r0``, ``c5r0``, ``c6r0``, ``c6r1`` and ``c7r0``. These five follow the placement that the
script is given, and the 19 others the rows alone. The cells of a cluster take the free sites nearest its
centre, and none lies more than 4.3 um from it.

Every existing instance is locked while detailed placement legalizes the new cells, and its own status is set
back afterwards. The new cells are placed on free sites by the script, so the legalizer moves none of them, and
``check_placement`` passes on both databases. The routed database is filled, so its fillers are removed first
and the finish stage fills the rows again. The route stage has also filled up to 30% of the free sites with
decaps where the static drop is largest, and left some regions with no free stretch as wide as a flip-flop near
the cluster centre. A cell that finds no free site within 5 um of its centre therefore takes decap sites, and
those decaps are removed. On the routed database of release 1.1 these are 52 of its 28,771 decaps (776 sites).
The tie nets of the ECO are left for its route stage.

Cells are named ``spare_<region>_<cluster>_<kind>_<n>`` (``spare_c6r0_1_ao22_0``), the ties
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
origins to the nearest spare of each kind. In the build of release 1.2 (run signoff-4) the control units read as
follows (maximum and mean, in um); the record of that run has every unit.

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
     - 637
     - 39.3 / 18.6
     - 39.0 / 18.6
     - 40.1 / 19.1
     - 40.4 / 19.5
     - 40.8 / 19.0
     - 39.7 / 19.2
   * - ``sched``
     - 2,005
     - 25.7 / 12.5
     - 25.3 / 12.4
     - 25.2 / 12.5
     - 27.3 / 13.0
     - 26.5 / 12.8
     - 25.9 / 12.9
   * - ``addr_gen``
     - 638
     - 25.5 / 11.9
     - 25.6 / 11.5
     - 25.7 / 11.5
     - 25.9 / 11.7
     - 26.8 / 12.4
     - 26.0 / 12.0
   * - ``out_unit``
     - 1,233
     - 28.1 / 12.9
     - 26.6 / 12.4
     - 28.1 / 12.8
     - 28.1 / 13.1
     - 28.2 / 13.0
     - 27.8 / 13.0
   * - ``ring_node``
     - 417
     - 26.9 / 14.6
     - 28.7 / 15.6
     - 26.7 / 14.3
     - 26.4 / 14.6
     - 27.3 / 15.2
     - 27.9 / 15.6
   * - All units
     - 10,497
     - 39.3 / 15.9
     - 39.2 / 15.8
     - 40.1 / 15.9
     - 40.4 / 16.4
     - 40.8 / 16.3
     - 39.7 / 16.3

The farthest registers are those of the sample word of ``in_unit``, in the north-west corner of the band next
to the ``smp_data`` pins, about 40 um from the cluster of ``c0r1``.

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
least 93 ps of setup slack at SS in the fix's own timing (run metal-1), so the choice of places held. The choice of kinds did not quite: the logic of a register change is a
select in front of a register, ANDed with its conditions, and it maps onto AO22 rather than onto NAND2.
Regions ``c4r0`` and ``c5r0`` now have one AO22 left each, and the farthest ring node register is 53.8 um from
an unused AO22 where it was 26.9 um. A new set of base layers should therefore give each cluster three AO22 and
one NAND2 in place of two and two, and the two control clusters of ``c4r0`` and ``c5r0`` a second flip-flop.
The kinds and counts of release 1.2's spares stay as they are, since a metal fix cannot change them. The
distances to the spares left are in the record of run signoff-5.

Cell count
~~~~~~~~~~

Spare and tie cells are placed standard cells, so the placed-cell goal of 63,000 counts all 264 of them. Only
tap, decap and fill cells are left out of it. With them the 62,373 cells of release 1.1 become 62,637, and the
patch of release 1.2 adds about a hundred more. The cell classes list them as two classes of their own (spare
cells and spare tie cells), apart from the units and from the cells that the flow inserts.

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF and the flow scripts to this chapter: outline and frozen
die, starting utilization (on the DEF written after the scan swap), keep-out, macro row order, orientation,
channels and spare length, pin edges, chains and routing layers. The chains it reads are those stitched by
location, since it runs on the DEF of detailed placement. ``scripts/grid_share.py`` reports the share of M6
and M7 tracks that the grid takes. Both exit with 1 on a missed target and 2 when their inputs cannot be
read. On the release build both pass, with a starting utilization of 50.20% and the grid on 23.5% of M6 and
23.2% of M7 in the routed DEF.

The restitched chains are checked on the routed netlist by ``scripts/scan_shift.py``, which shifts a pattern
of 1,434 bits through every chain in the simulator. On the release build it traces all 16 chains and
10,660 flip-flops, with chains 10 and 15 non-inverting because of their even length.
