Integration notes
=================

These notes are for the SoC team that places the two instances of ``arganil_idft``. The port list and the
protocols are in the interface chapter of the specification.

Views
-----

The hand-off views are the GDS, a LEF abstract, a Liberty timing model for each corner, the routed netlist,
its SPEF and the SDC of each mode, all on the seven-layer stack. ``make handoff`` builds them from a clean
checkout. The stack script (``flow/stack/``) derives the seven-layer technology LEF, track set-up and RC
set-up from the installed ASAP7 kit, and the SoC flow must use the same derived files. The kit's DRC and LVS
decks apply unchanged. The block has no shape on M8, M9 or their vias.

Clocks and resets
-----------------

``core_clk`` must come from the 30.72 MHz NR reference multiplied by 36. ``ring_clk`` is asynchronous to it
and runs at 200 MHz at most. Both enter on the south edge. The block synchronizes both resets itself, on both
edges, so the reset pins may be driven from any domain. A reset must last at least three cycles of its own
clock to be seen, and the clock must run during it.

The sample stream carries no framing. The equalizer must therefore restart both its descriptor and its
sample stream at an allocation boundary whenever it asserts the engine's core reset, and must not send the
samples of an allocation that it has cut short.

Control ring
------------

The ring master keeps at most one access outstanding on the whole ring and waits for each completion before
the next request. A completion with status RESET means that the access had no effect and can be sent again
once the core is out of reset. After a ring reset of the block, the master must read back any register that
it was writing when the reset came, because that completion was lost.

Software sequence after a core reset:

#. Write TBL_ADDR = 0, then TBL_LO and TBL_HI for each of the 256 table entries, each completion OK.
   The table survives later core resets, so this step is needed only after power-up or a change of table.
#. Write CTRL.enable = 1.
#. To change the table later: write CTRL.enable = 0, poll STATUS until idle = 1, then write the table.

Floorplan and power
-------------------

Samples and descriptors enter on the west edge and outputs leave on the east edge; the ring, clocks, resets
and test ports are on the south edge. The north-east corner holds a square keep-out on all layers, a quarter of
the block height on a side, for the SoC's voltage and temperature monitor.

The block's supply pins are the ends of its M7 straps on the north and south edges and of its M6 straps on
the east and west edges. The SoC grid, which also ends at M7, must join the block there. The static IR drop
limit of 2.5% is the block's own share; the SoC's drop up to the block edge comes on top of it.

Test
----

``scan_mode`` and ``scan_en`` are 0 in functional operation. In shift mode both clocks run at 100 MHz and
the sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 on ``core_clk`` and chain 15
on ``ring_clk``. The synchronizer flip-flops are not on any chain.
