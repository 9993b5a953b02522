Integration notes
=================

``arganil_idft`` is handed to chip integration as a hardened block on the seven-layer stack (M1 to M7). The
SoC places two instances. The port list and the protocols are in the interface chapter of the specification.
The block ships with two twiddle lanes. Release 3.0 is one layout for two clock plans: 813.8 ps
(1,228.8 MHz, the grade it is closed at) and 904 ps (1,105.92 MHz). The first section gives what changes for
chip integration against release 2.1. The sections after it describe the views and interfaces, which release
3.0 keeps; a figure there comes from release 3.0's build (runs signoff-15 and signoff-16, commit 5437ace) where
the text says so, and otherwise from the build of release 2.1 (run signoff-8) or release 2.0 (run signoff-7).

Release 3.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 3.0 against release 2.1
   * - Function, register map, ports
     - Unchanged; ID reads 0x1DF70103. Erratum V1 is not present: the fix is in ``rtl/`` and ``make v1-check``
       passes on it, so the second core reset of the workaround is no longer needed
   * - Base layers and masks
     - All new: a new placement, clock tree and routing from ``rtl/`` (M1 to M7 and every base layer)
   * - Power grid
     - The band's M5 straps are 0.792 um (0.504 um before); M6, M7, the straps over the macros and the supply
       pins are unchanged
   * - Abstract, pins and pin order
     - Outline, keep-out, signal and supply pins unchanged: 0 of 406 pins and 712 shapes differ from release
       1.3's abstract. The LEF file lists the supply pins after the signal pins
   * - Constraints
     - ``views/arganil_idft_func.sdc`` (813.8 ps) and ``views/arganil_idft_func_1105.sdc`` (904 ps); the shift
       SDC is unchanged. Every bound of one core period follows the grade
   * - Timing models
     - All 144 figures within 3 ps of the block, so ``make signoff``'s model check passes. ``ring_in_valid`` now
       reaches each ring register on one gate input (hold at SS -29.3 ps in the block, -29.4 ps in the model), and
       ``out_ready`` reaches the drain's output registers only at the enable of two new clock gates. The
       ``smp_valid`` setup arc matches the block to within 0.03 ps (run tmodel-3)
   * - Clock insertion at the registers, core clock
     - 299.5 ps at SS, 221.5 ps at TT, 178.1 ps at FF, skew 22.9 ps at SS (release 2.1: 270.7 ps mean at SS)
   * - Power, workload run at SS
     - 146.12 mW at 1,228.8 MHz (run signoff-15); 139.88 mW at 1,105.92 MHz (run signoff-16). Release 2.1:
       139.51 mW at SS, 904 ps (run ir-ss-2)
   * - Static IR drop at SS, sign-off at 6 mW per SRAM
     - VDD 2.40%, VSS 2.23% at 813.8 ps; 2.31% and 2.11% at 904 ps of 0.63 V. Release 2.1 reads 2.39% and 2.19% of 0.63 V at SS, 904 ps (run ir-ss-2)
   * - Setup and hold at SS and FF
     - +20.0 ps and +7.9 ps at 813.8 ps; +110.2 ps and +7.9 ps at 904 ps
   * - Spare cells
     - The same 24 clusters and kinds; every tie net on M1 to M3, so every cluster can serve a metal-only fix

Views
-----

``make full THREADS=4`` builds the GDS and every view below from a clean checkout. ``make handoff-checks``
checks the abstract and the timing views against the routed block, and ``make views-commit`` copies the LEF and
Liberty views into ``views/`` together with the generated tables included below. Sign-off's rebuilt check then
holds the committed copies equal to the views that the run has just built. ``make full`` builds release 2.0
from its commit under ``build/release_2.0/`` and the fix on it under ``build/metal/``. The build of release 2.1
was made in a working tree and again in a clean clone for run signoff-8, with the same DEF and netlist and a
GDS that differs only in its dates (``scripts/gds_digest.py``).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - File
     - Use
   * - Layout
     - ``build/metal/final.gds``
     - Stream-in. The SRAM cells are empty (see the limits below).
   * - Abstract
     - ``views/arganil_idft.lef``
     - Placement and routing of the SoC
   * - Timing models
     - ``views/arganil_idft_MODE_CORNER.lib``, MODE ``func`` or ``shift``, CORNER ``ss``, ``tt`` or ``ff``
     - Timing of the SoC in that mode and corner
   * - Routed netlist
     - ``build/metal/views/arganil_idft.v``
     - Flat timing, simulation and LVS of the SoC. Taps, fillers and decaps are left out, the spare and tie
       cells are in it.
   * - Parasitics
     - ``build/metal/views/arganil_idft_CORNER.spef``
     - Flat timing with the routed netlist (``read_spef -path``)
   * - Constraints
     - ``build/metal/views/arganil_idft_func.sdc``, ``arganil_idft_shift.sdc``
     - The block's own constraints in each mode, for flat timing
   * - Stack
     - ``flow/stack/derive_stack.py``, ``flow/stack/check_stack.py``
     - Seven-layer technology LEF, tracks, RC and extraction rules for the SoC flow

.. list-table:: Views by mode and corner
   :header-rows: 1

   * - Mode
     - Corner
     - Liberty
     - SDC
     - SPEF
     - Checks
   * - Functional
     - SS (0.63 V, 100 C)
     - ``arganil_idft_func_ss.lib``
     - ``arganil_idft_func.sdc``
     - ``arganil_idft_ss.spef``
     - Setup and hold
   * - Functional
     - TT
     - ``arganil_idft_func_tt.lib``
     - ``arganil_idft_func.sdc``
     - ``arganil_idft_tt.spef``
     - Typical timing and power
   * - Functional
     - FF
     - ``arganil_idft_func_ff.lib``
     - ``arganil_idft_func.sdc``
     - ``arganil_idft_ff.spef``
     - Hold
   * - Shift
     - SS, TT, FF
     - ``arganil_idft_shift_CORNER.lib``
     - ``arganil_idft_shift.sdc``
     - as above
     - Setup at SS, hold at SS and FF

Each model is written in a session that holds one mode and one corner, because with several corners loaded
the fast model takes the slow clock-to-output. The session reads the mode's SDC without its
``set_driving_cell`` lines, since a driver on the clock port would be counted into every arc. The written
SDC of each mode has its port budgets resolved to the mean clock arrival at the registers
(``-reference_pin``) and no driving cells. It names internal pins, so it serves flat timing of the block
inside the SoC, where the SoC's own constraints set the drivers.

The shift models are needed because the SoC times its scan paths in shift mode, with ``scan_mode`` and
``scan_en`` at 1. In this build the minimum period of ``core_clk`` at SS is 898.7 ps in both modes, against
the clock's 904 ps and release 1.1's 888.8 ps, so the scan paths set no longer period than the functional
ones. The period is now set by the ERRORS count of the ring node, which the patch rebuilt. The shift models
differ from the functional models only in the minimum pulse width of ``core_clk`` at FF, by 0.2 ps, in single
entries of three other pulse-width tables, by 0.01 ps, and in the minimum periods, by under 0.01 ps. The scan
port arcs are the same in both.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same extraction, made by the flow
with the rules of the derived stack. Sign-off extracts afresh with the kit's rules and its own via
resistances. The total net capacitance is 160.6 pF in the view and 144.0 pF in sign-off's extraction, so
the view is about 12% heavier. Release 1.1's view held 160.4 pF. The Liberty models are timed on the view's
SPEF.

Timing models
-------------

A model's setup and hold constraints include the block's 5% on-chip variation but no clock uncertainty,
which the SoC applies itself. Its clock-to-output arcs carry no variation, and the SoC must
derate the instance like any cell, with ``set_timing_derate -early 0.95 -late 1.05`` on its cell delays.
The model leaves out path exceptions with ``-through`` or ``-to``, so a path under such an exception is
timed tighter than in the block.

``make handoff-checks`` compares each model with the block's own timing (``scripts/check_timing_model.py``).
The block is timed on the routed database with its SPEF, at the same corner and with the mode's clocks,
derates and case analysis, each probed port against its clock at the clock port. The model's tables are read
at ideal edges and at the port's load plus its pin capacitance. A figure that differs by more than 3 ps, a
missing arc or a port without a timed path fails the check. On release 3.0's build all 144 figures lie
within 3 ps (table below). In release 2.1 the check failed on the hold of ``ring_in_valid`` at SS, TT and FF,
where the model asked for 3.8 to 6.9 ps more hold than the block needed: the port reached the gate in front
of ``hold_valid`` on three pins, and the model writer counted them as switching together (run tmodel-1).
Release 3.0 removes the cause in the design (run tmodel-2).

.. include:: ../views/timing_model.rst

Clocks
------

``core_clk`` must come from the 30.72 MHz NR reference multiplied by 36 (1,105.92 MHz, 904 ps). ``ring_clk``
is asynchronous to it and runs at 200 MHz at most. In shift mode both run at 100 MHz. Both clocks enter on the
south edge. The core clock must run while a ring access is crossing. The core clock may stop while the engine
is idle and no ring access is crossing, and the ring clock between ring accesses. Both run while a reset pin
is low.

The SoC tree must balance each clock pin of the block against its own registers at the insertion delay
below, which is the mean arrival at the block's registers with an ideal edge at the clock pin. The port
budgets of the interface count from that mean. The figures come from the clock report of each functional
view session (``build/metal/views/arganil_idft_clocks_CORNER.rpt``). Release 2.1 keeps release 2.0's tree,
and its reports match release 2.0's within 0.1 ps. The tree of release 2.0 is new: it drives
788 more registers than release 1.3's, and its mean insertion delay at SS is 11.1 ps shorter (270.7 against
281.8 ps).

.. list-table:: Insertion delay in ps, build of release 2.0 (run signoff-7)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean
     - Min to max
     - Port registers from the mean
     - SRAM clock pins
   * - ``core_clk``
     - SS
     - 11,134
     - 270.7
     - 259.5 to 290.6
     - 9.7
     - 235.3 to 274.8
   * - ``core_clk``
     - TT
     - 11,134
     - 198.9
     - 186.9 to 215.5
     - 12.3
     - 182.4 to 209.0
   * - ``core_clk``
     - FF
     - 11,134
     - 158.7
     - 144.3 to 173.1
     - 14.2
     - 152.0 to 174.6
   * - ``ring_clk``
     - SS
     - 152
     - 48.6
     - 47.7 to 49.4
     - 0.8
     -
   * - ``ring_clk``
     - TT
     - 152
     - 36.8
     - 36.0 to 37.3
     - 0.8
     -
   * - ``ring_clk``
     - FF
     - 152
     - 30.2
     - 29.4 to 30.6
     - 0.8
     -

Port budgets
------------

The functional SDC gives the equalizer and the demapper 400 ps of input delay and 450 ps of output delay on
``core_clk``, and the ring 2.0 ns each way on ``ring_clk``, all from the mean register arrival. The models
state the block's side of these budgets as below. A negative setup means that data may arrive after the edge
at the clock pin, because the clock reaches the registers later than the data.

.. include:: ../views/budgets.rst

Pins and floorplan
------------------

The outline is 348.57 x 158.49 um. Samples and descriptors enter on the west edge and outputs leave on the
east edge. The ring, clocks, resets and test ports are on the south edge. The table is generated from the
abstract by ``scripts/check_abstract.py``, which also checks every pin against its edge and layer.

.. include:: ../views/pin_map.rst

The north-east corner holds a square keep-out for the SoC's voltage and temperature monitor, from
(308.88, 118.80) to (348.57, 158.49) um, 39.69 um on a side. The layout has a routing blockage there on M1 to
M7 and a placement blockage. The abstract obstructs M1 to M7 over the whole outline, the macro field and the
keep-out included, and has no shape on M8, M9, V7 or V8. Because the abstract is a plain rectangle, the SoC
flow must be allowed to place the monitor inside the keep-out, for example from a copy of the abstract with
the corner cut out of every obstruction.

Power
-----

The supply pins are the ends of the block's M7 straps on the north and south edges and of its M6 straps on
the east and west edges (``VDD`` and ``VSS`` rows of the pin map). The SoC grid, which also ends at M7, must
join the block there. Sign-off fed the IR analysis at exactly these pins, at SS with 6 mW per SRAM, and found
a static drop of 2.40% (15.1 mV) at 813.8 ps and 2.31% (14.6 mV) at 904 ps on the worst rail of release 3.0's layout, against the block's share of 2.5% of
0.63 V (15.75 mV). The SoC's own drop up to the block edge comes on top of it. The power of sign-off's
workload run at SS is 146.12 mW at 813.8 ps (run signoff-15). Release 2.1 reads 2.39% (15.0 mV) of 0.63 V and 139.51 mW at SS, 904 ps (run ir-ss-2).

Clocks and resets
-----------------

The block synchronizes both resets itself, on both edges, so the reset pins may be driven from any domain.
A reset pin must stay low for at least three ``ring_clk`` cycles (15 ns), so that both domains see it, and
both clocks must run during it.

The sample stream carries no framing. The equalizer must therefore restart both its descriptor and its
sample stream at an allocation boundary whenever it asserts the engine's core reset, and must not send the
samples of an allocation that it has cut short.

Control ring
------------

The ring master keeps at most one access outstanding on the whole ring and waits for each completion before
the next request. A completion with status RESET means that the access had no effect and can be sent again
once the core is out of reset. After a ring reset of the block, the master must read back any register that
it was writing when the reset came, because that completion was lost. For TBL_HI, TBL_ADDR has moved on if
the entry was written. If a core reset came as well, the entry is written again. ``ring_id`` is strapped at the SoC
level and is timed like a ring input.

Software sequence after a core reset:

#. Write TBL_ADDR = 0, then TBL_LO and TBL_HI for each of the 256 table entries, each completion OK.
   The table survives later core resets, so this step is needed only after power-up or a change of table.
#. Write CTRL.enable = 1.
#. To change the table later: write CTRL.enable = 0, poll STATUS until idle = 1, then write the table.

On releases 1.0 to 2.0 a core reset must also follow the table writes, before CTRL.enable is set (see
Errata below).

Test
----

``scan_mode`` and ``scan_en`` are 0 in functional operation. In shift mode both clocks run at 100 MHz and
the sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 on ``core_clk``, with 741 or
742 registers each in release 2.1 and 745 or 746 in release 3.0, and chain 15 on ``ring_clk``, with 146,
11,274 registers in all in release 2.1 and 11,326 in release 3.0. The synchronizer
flip-flops and the spare flip-flops are not on any chain. Both models hold
``scan_mode`` and ``scan_en`` by case analysis, so neither has an arc for them. The SoC must settle them
between shift cycles, which the block's layout allows with eleven core periods (8.95 ns at 813.8 ps) of setup.

Stack script
------------

The SoC flow derives the stack from its installed ASAP7 kit with the block's own script and must use the
same derived files::

    python3 flow/stack/derive_stack.py --platform $FLOW_HOME/platforms/asap7 --out STACK
    python3 flow/stack/check_stack.py STACK --platform $FLOW_HOME/platforms/asap7

The first command writes ``asap7_tech_7m.lef``, ``make_tracks.tcl``, ``setRC.tcl`` and
``rcx_patterns.rules`` with M8, M9, their vias and the pad layer removed. It stops on a kit that it does not
recognise: each of the four kit files must have the SHA-256 of the ASAP7 release on which the script was
checked, and the layers it keeps or removes must stand in the expected order. The second command fails if
any derived file still names a removed layer, lacks one of M1 to M7 or V1 to V6, or if the extraction rules
do not count seven layers, and if a cell or SRAM view of the kit draws on a removed layer. The kit's DRC and
LVS decks apply unchanged.

Changes from release 2.0
------------------------

Release 2.1 fixes finding V1 (see Errata) in metal alone. Every cell, the clock tree, the pins, pin order,
outline, ports and the base layers are release 2.0's, which sign-off's frozen check from release 2.0's routed
DEF confirmed with 0 cells added, removed, moved or resized (run signoff-8). The abstract's pins, shapes and
obstructions are unchanged; only the order of the pins in the LEF file differs. Four spare AO22 cells, two
clusters west of the twiddle SRAM, now gate the functional inputs of the compute loop's second read group with
the synchronized core reset, and 11 nets were routed again on M2 and M3.

.. list-table:: Masks of release 2.1 against release 2.0
   :header-rows: 1
   :widths: 40 60

   * - Masks
     - Release 2.1
   * - M1, V1, M2, V2, M3
     - changed: the old and new wiring of the 11 rerouted nets (``make mask-changes``)
   * - V3, M4, V4, M5, V5, M6, V6, M7
     - unchanged (sign-off's frozen check of each layer)
   * - Base layers (wells, diffusion, gate, contacts)
     - unchanged (frozen check, base layers and placement)

.. list-table:: Sign-off figures against release 2.0
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (run signoff-8)
     - Release 2.0 (run signoff-7)
   * - Setup slack, SS, functional and shift mode
     - +38.2 ps, +475.0 ps
     - +38.2 ps, +475.0 ps
   * - Hold slack, worst corner (FF)
     - +7.1 ps
     - +5.9 ps
   * - Placed standard cells, spare and tie cells
     - 61,546, of them 214 unused spares and 48 ties
     - 61,546, of them 218 spares and 48 ties
   * - Wire length
     - 772,162 um
     - 771,919 um
   * - Power, workload run (clock)
     - 144.518 mW (4.05 mW)
     - 144.518 mW (4.05 mW)
   * - Static IR drop, worst rail (TT, 0.7 V)
     - 2.06%
     - 2.06%

The worst hold path is release 2.0's, from ``smp_data[18]`` to ``u_in_unit.smp_word[18]``. Sign-off refers the
port's input delay to the clock pin of a register, and in release 2.1 it took
``u_sched.entry_exponent[127]`` in place of a lane register behind the loop clock gate, whose clock arrives
1.2 ps later at FF. The cells and wires of the path are unchanged. The Liberty views move by at most 0.39 ps against release 2.0's, and the timing model check keeps
release 2.0's three figures on ``ring_in_valid`` (above).

Changes from release 1.3
------------------------

No port, pin, register or behaviour at the ports changed. The abstract keeps every pin of release 1.3 in name,
layer and place, the outline and the keep-out, which sign-off's frozen check from release 1.3's routed DEF
confirmed (run pins-1), and the pin map above holds for both releases. The RTL is re-pipelined inside its units
with every latency kept, and the layout is new: other cells, another clock tree and other wires. The timing
models, the clock insertion delays and the power therefore move, as below.

.. list-table:: Sign-off figures against release 1.3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (run signoff-7)
     - Release 1.3 (run signoff-5)
   * - Setup slack, SS, functional mode
     - +38.2 ps
     - +19.0 ps
   * - Hold slack, worst corner (FF)
     - +5.9 ps
     - +7.6 ps
   * - Clock insertion delay, ``core_clk``, SS, mean and skew
     - 270.7 ps, 31.2 ps
     - 281.8 ps, 21.1 ps
   * - Placed standard cells
     - 61,546
     - 62,660
   * - Cell area
     - 9,819 um2
     - 9,436 um2
   * - Wire length
     - 771,919 um
     - 833,107 um
   * - Power, workload run (clock)
     - 144.5 mW (4.05 mW)
     - 144.5 mW (3.82 mW)
   * - Static IR drop, worst rail (TT, 0.7 V)
     - 2.06%
     - 2.16%
   * - Spare cells, tie cells
     - 218, 48
     - 206 left of 216, 48

The spare cells are inserted by the flow before routing, so they take no decap site, and their kinds follow the
use that release 1.3 made of them: each of the 24 clusters has three AO22 and one NAND2 where release 1.3 had two
and two, and the two clusters next to the ring node have a second scan flip-flop (table below). A metal fix
of release 2.0 starts from this build's routed database (``eco/eco.mk``).

Changes from release 1.2
------------------------

No port changed, and no cell was added, removed, moved or resized. Two registers of the ring node behave
differently:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - Release 1.2
     - Release 1.3
   * - ID (0x00)
     - 0x1DF70102, revision 0x02
     - 0x1DF70103, revision 0x03
   * - CTRL (0x01)
     - [0] enable. Bit 1 reads 0 and ignores writes.
     - [0] enable, [1] halt on error: RW, 0 after a core reset, kept through a ring reset. While it is 1, an
       illegal descriptor clears enable on its count edge, so that no later descriptor is taken and all that
       was taken drains.

Software must read ID[7:0] and rely on the halt only when it is 0x03 or more. The interface chapter of the
specification gives the clear edge and the outcome where it meets a CTRL write, an ERRORS clear, a second
illegal descriptor or either reset.

The change is wired from ten of release 1.2's 216 spare cells, in clusters ``c4r0_0``, ``c4r0_1``,
``c5r0_0`` and ``c5r0_1`` next to the ring node: six AO22, two inverters and a NOR2 give the new inputs of
``enable``, of bits 0 and 1 of the read-data register and of CTRL[1], and the spare flip-flop
``spare_c5r0_0_sdfh_0`` holds CTRL[1]. Its clock pin is on the clock tree leaf of ``u_ring_node.done_q`` and it
stands in scan chain 5, which is now 691 flip-flops long. The 31 nets that the fix touches were routed again
on M1 to M4, and every other net keeps its wire. The fix therefore changes the masks of M1, V1, M2, V2, M3, V3
and M4. The base layers and V4, M5, V5, M6, V6 and M7 are those of release 1.2, which sign-off's frozen check
holds. The cell table counts the used spares as logic and registers of the ring node, and 206 spares and the
48 tie cells are left.

.. list-table:: Sign-off figures against release 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (run signoff-5)
     - Release 1.2 (run signoff-4)
   * - Setup slack, SS, functional mode
     - +19.0 ps (ERRORS count)
     - +19.7 ps
   * - Hold slack, worst corner (FF)
     - +7.6 ps
     - +7.6 ps
   * - Clock latency, skew, port skew (``core_clk``, SS)
     - 293 ps, 28.1 ps, 17.8 ps
     - 293 ps, 28.1 ps, 17.8 ps
   * - Placed standard cells
     - 62,660
     - 62,660
   * - Power, workload run
     - 144.5 mW
     - 144.6 mW

The worst path is still release 1.2's ERRORS count, 0.7 ps later because the clock leaf that the new
flip-flop joins carries one more sink. The timing models move by a fraction of a picosecond, and the minimum
period at SS in the functional model rises from 898.7 to 899.3 ps.

Changes from release 1.1
------------------------

No port changed. The abstract is identical to release 1.1's, so every pin, the outline, the keep-out and the
supply pins stay where they were, and the pin map above holds for both releases. Three registers behave
differently, all in the ring node:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - Release 1.1
     - Release 1.2
   * - ID (0x00)
     - 0x1DF70100, revision 0x00
     - 0x1DF70102, revision 0x02 in ID[7:0]
   * - STATUS_CLEAR (0x03)
     - Bit 8 clears STATUS[8]. A write of bit 16 completes OK and has no effect.
     - Bit 8 clears STATUS[8] and bit 16 clears ERRORS, on the same core edge when both are set
   * - ERRORS (0x04)
     - Cleared by a core reset only
     - Also cleared by STATUS_CLEAR bit 16. An illegal descriptor that counts on the edge of the clear
       counts after it, so ERRORS then reads 1.

Software must read ID[7:0] and rely on the clear only when it is 0x02 or more. The interface chapter of the
specification gives the outcome where a clear meets a count, a saturated count or either reset.

No register was added or removed. The patch gives new input logic to the sixteen ERRORS flip-flops and to bit
1 of the ring node's read-data register, which carries the new revision bit. It adds 93 cells, 92 in the ring
node and one inverter on the output of the core reset synchronizer, and removes the 70 gates of the ring node
that the new logic leaves without loads. Sign-off's frozen check finds every other cell of release 1.1 in its
place and at its size, and the pins and the outline unchanged. Its clock-tree item lists only the 24 spare
flip-flops, whose clock pins are tied low.

The new ERRORS logic takes the synchronized core reset, so the output of the core reset synchronizer drives
four more pins. Its clock-to-output at SS rises from 53.5 to 78.3 ps, and the paths that start there are up to
36 ps later. Among them are the paths to ``desc_ready``, ``smp_ready`` and ``out_valid``, which the reset
holds low. Their late clock-to-output at SS in the timing model table is 20.1, 10.7 and 35.7 ps later than in
release 1.1 (544.3, 579.7 and 610.3 ps), and the budget table above gives the new figures.

.. list-table:: Sign-off figures against release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run signoff-4)
     - Release 1.1 (run signoff-3)
   * - Setup slack, SS, functional mode
     - +19.7 ps (ERRORS count)
     - +22.3 ps
   * - Hold slack, worst corner (FF)
     - +7.6 ps
     - +7.6 ps
   * - Clock latency, skew, port skew (``core_clk``, SS)
     - 293 ps, 28.1 ps, 17.8 ps
     - 293 ps, 28.1 ps, 17.8 ps
   * - Placed standard cells
     - 62,660
     - 62,373
   * - Cell area
     - 9,436 um2
     - 9,405 um2

Spare and tie cells
~~~~~~~~~~~~~~~~~~~

Release 2.0 carries 218 spare cells and 48 tie cells for later metal-only fixes. They are counted in classes
of their own, apart from the logic of the units. The spares are named ``spare_<region>_<cluster>_<kind>_<n>``
and the tie cells ``spare_<region>_<cluster>_tielo`` and ``_tiehi``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Kind
     - Cell
     - Count
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 24 (48 in release 1.3)
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 24
   * - Inverter
     - ``INVx2_ASAP7_75t_R``
     - 48
   * - AO22
     - ``AO22x1_ASAP7_75t_R``
     - 72 (48 in release 1.3)
   * - XOR2
     - ``XOR2x2_ASAP7_75t_R``
     - 24
   * - Scan flip-flop
     - ``SDFHx1_ASAP7_75t_R``
     - 26 (24 in release 1.3)
   * - Tie cells
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 24 + 24

They stand in 24 clusters of nine spares (ten in the two clusters next to the ring node) and two tie cells,
one cluster in each of 19 regions of an 8 by 4 grid over the core, at the centroid of the region's registers,
and five more near the control registers. Every input of a spare is tied to a tie cell of its own cluster, the inputs of the NOR2 high
and all others low, and every output is unconnected. The clock, data and scan pins of the flip-flops are tied
low, so they are no clock sinks and stand on no chain. The spare logic cells and the tie cells, 240 of the
266, are dont_touch in the database, and the flip-flops are not. The cells are in the GDS and in the routed
netlist, so a flat flow of the SoC must keep them although their outputs drive nothing. The floorplan chapter
of the specification gives the reasons for the kinds, the places and the ties.

Earlier releases
~~~~~~~~~~~~~~~~

Each earlier release is built from its own commit: release 1.3 from 7751de8 with ``make metal-full THREADS=7``
(``make release-1.3`` does so in ``build/release_1.3`` from this checkout), release 1.2 from 7fdca67 with
``make eco-full THREADS=7``, and release 1.1 from 61e05e2 with ``make full THREADS=7``; ``make signoff`` in each
commit signs the release off (runs signoff-5, signoff-4 and signoff-3).

Limits of the hand-off
----------------------

- The SRAM macros have a typical Liberty view only. Timing through them at SS and FF uses that view with a
  10% derate, so the block's slack on SRAM paths, the SRAM clock pins' share of the clock tree arcs and the
  power figures of the sign-off run are estimates. The SoC inherits the same estimate through the models.
- The SRAMs have no layout in the kit. Their cells in the GDS are empty, so DRC and LVS inside them, and
  any check that needs their drawn shapes, rest on the SoC's own macro views.
- The SPEF and the models use the flow's extraction, which is about 12% heavier in capacitance than
  sign-off's. There is one RC corner.
- The models have no noise or crosstalk view, and no arc for ``scan_mode`` or ``scan_en``.
- The abstract obstructs the keep-out, as described under Pins and floorplan.
- The check of the models covers 24 ports at the three corners, not every port. The budget table reads every
  port of the models without a block timing run.

Errata
------

Table write after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0, 1.1, 1.2, 1.3 and 2.0 carry this fault (finding V1 of the design review). Release 2.1 carries
the fix. It is a layout revision of release 2.0 with the same register map, so ID still reads 0x1DF70103 and
software cannot tell releases 1.3, 2.0 and 2.1 apart by ID.

The compute loop runs on its own clock gate. It issues the second read group of a window from a register
(``second_read_ce``) that it loads in window cycle 3 and that the core reset does not clear. The core reset
holds the window cycle at 0, so the register keeps the group of a window that the reset cut, or an arbitrary
value after power-up. After the reset nothing clocks the loop in functional mode until the first window of the
next allocation, except a table write (TBL_HI), which clocks it for one cycle. A table write whose core
edge falls in window cycle 0 selects a buffer macro from the stale group, and the loop clock then stops with
that macro selected. The samples of the next allocation that the input unit writes to that macro are written
at the stale row with stale data, and that allocation's output is wrong. From its first window the engine
runs normally again.

The fault needs all of the following:

- A core reset while the engine computes (STATUS[2]), or the power-up reset.
- One or more table writes after that reset and before the next allocation is computed.
- A last table write in window cycle 0, with no table write in window cycle 3 since the reset, which
  clears the register.

The window cycle is a count of core cycles modulo 4 that software can neither see nor choose, since
``ring_clk`` is asynchronous to ``core_clk``. A full table load after power-up will almost always put a write in
window cycle 3, but nothing ensures it.

Workaround
^^^^^^^^^^

Assert the core reset once more after the last table write and before CTRL.enable is set. The sequence
after power-up is then:

#. Both resets, as in the interface chapter.
#. Write TBL_ADDR = 0, then TBL_LO and TBL_HI for each of the 256 entries.
#. Core reset (``core_rst_n`` low for at least three ``ring_clk`` cycles, both clocks running).
#. Write CTRL.enable = 1.

A change of the table later ends with the same core reset before enable is set again. Do not write the table
between that reset and the next allocation. The second reset clears the loop's select flops, and with no
table write after it the first window reloads the group before any macro is selected, as after every core
reset without a table write. The table keeps its contents over the reset. The reset also clears CTRL, ERRORS
and DONE, so software reads them first if it needs their values. Since the engine is idle, no stream is cut.
The sequence is harmless on release 2.1, so software may use it on every release.

No sequence of register accesses alone avoids the fault. Besides the core reset, only a table write clocks
the loop while no allocation computes. A write in window cycle 3 clears the register and one in cycle 1 or 2
clears the selection, but the next write may again fall in cycle 0, and no register shows the state. A first
allocation whose output is dropped would reload the group as well, but its own samples are corrupted and the
equalizer must send it. That variant was not simulated.

Check
^^^^^

``make v1-check`` (in ``make check``) runs two runs of the review bench at two lanes with the window probe:
``table_cut`` repeats a core reset in mid-window and table writes until a write falls in window cycle 0, then
runs a 25-PRB and a 2-PRB user against the model, and ``table_cut_reset`` does the same with the second core
reset of the workaround before enable. ``RTL_DIR`` selects the RTL (run v1-1).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - Release 2.0 (1ed9160)
     - RTL with the fix
   * - ``table_cut``
     - fails: a set 0 macro selected with no window, 75 of 83 output beats differ from the model
     - passes, 83 beats as the model
   * - ``table_cut_reset``
     - passes: the macro selected after the table write, none after the second reset, 83 beats as the model
     - passes, 83 beats as the model

In the run with the workaround, release 1.3's RTL, which runs beside release 2.0's in the bench, gave the same
port values and macro accesses in every cycle. Releases 1.0 to 1.2 have the same loop register and clock gate
enable and were not simulated.
