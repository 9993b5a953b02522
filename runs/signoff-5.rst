signoff-5: whole sign-off run of release 1.3
============================================

A clean clone of commit 7751de8 (release 1.1's RTL, bench and flow, release 1.2's patches and ECO stages in
``eco/``, the metal fix in ``eco/metal/``, the views committed by ``make views-commit`` from the working-tree
build of run metal-1) was built and judged with ``make signoff THREADS=7 SIGNOFF_ARGS=--record``: release 1.1's
base and its check, release 1.2's patch and ECO stages and their check against release 1.2's digests, the
synthesis of the changed RTL, the patch onto the spares and the metal stages, GDS and views, the four-state
reset check, the routed checks, the hand-off checks and the whole sign-off command with the metal fix's
configuration, in 79 minutes, of which the sign-off command took 53. The verdict is the last line::

    SIGNOFF PASS arganil_idft_metal: 30 passed; not applicable: antenna, levels, faults, record

Lines of the report::

    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  coverage     3 of 3 items passed, 425 s
    PASS  equiv        6 of 6 items passed, 460 s
    PASS  bench        16 of 16 items passed, 478 s
    PASS  frozen       14 of 14 items passed, 493 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  slack        36 of 36 items passed, 758 s
    PASS  rtl          7 of 7 items passed, 2400 s
            note: not a full proof: 1192 of 33404 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 2501 s
    PASS  drc          3 of 3 items passed, 3288 s
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
            note: 179934 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3354 s
    PASS  goals        9 of 9 items passed, 0 s
            note: nets_rerouted = 31, with no bound

The frozen check compared the routed DEF with release 1.2's (``build/eco/layout/final.def``). Each of its
items found no change: base layers (the same cells in the same places, fill and decaps too), placement, clock
tree, pins, pin order, outline, ports and the wires and vias of V4, M5, V5, M6, V6 and M7. The clock tree item
passed with the one exception listed, the spare flip-flop that joins a clock leaf. Its figures: 0 cells added,
removed, resized or moved, and 31 nets routed anew. The goals hold: no cell added, removed, moved or resized, at
most 63,000 placed cells (62,660), the die area of the locked limits, and both workload figures. equiv proved
the fixed netlist equal to the changed RTL's synthesized netlist, pairing the spare flip-flop with the
register ``halt`` of the ring node itself, and rtl checked it against the changed RTL.

.. list-table:: Main figures (``runs/signoff.csv`` and the report), against signoff-4 (release 1.2, 7fdca67)
   :header-rows: 1

   * - Figure
     - signoff-5
     - signoff-4
   * - Setup slack, SS, functional mode
     - +19.0 ps (the ERRORS count of release 1.2)
     - +19.7 ps
   * - Setup slack, SS, shift mode
     - +499.4 ps
     - +502.3 ps (release-3)
   * - Hold slack, worst corner (FF)
     - +7.6 ps
     - +7.6 ps
   * - Power, workload run
     - 144.5 mW, of which 117.9 mW in the macros
     - 144.6 mW, of which 117.9 mW in the macros
   * - Static IR drop, worst rail
     - 2.16% (15.1 mV)
     - 2.16% (15.1 mV)
   * - Placed cells, synthesized cells
     - 62,660, 53,486
     - 62,660, 53,344
   * - Die, core, cell area
     - 55,245 um2, 54,154 um2, 9,436 um2
     - 55,245 um2, 54,154 um2, 9,436 um2
   * - Wire length
     - 833,107 um
     - 832,582 um
   * - Coverage (lines, branches), mutants (all, control)
     - 100%, 99.7%; 86.7%, 90.0%
     - 99.9%, 99.5%; 86.7%, 90.0% (release-3)
   * - transform_cycles, symbol_cycles (bench)
     - 7,449, 34,540
     - 7,449, 34,540

The setup slack fell by 0.7 ps on the ERRORS path because the clock leaf that the new flip-flop joins carries
one more sink; the fix's own paths are not among the worst. The synthesized cell count is that of the new RTL's
synthesis, which the layout does not use beyond the patch.

The project's own checks passed on the same build, in the same make call: the four-state reset check on the
changed RTL (3,061 core and 553 ring cycles), the equivalence proof of the routed netlist against the changed
RTL (with the spare flip-flop given the register's name in the checker's copy), the grid share (M6 23.5%, M7
23.2%), the SLVT share (10.84%), the cell count and the cells by class (62,660 standard cells, every component
classed, the used spares as cells of the ring node), no shape on M8, M9, V7 or V8 in the GDS, the spares used
and left and their distances, the scan shift through all sixteen chains of the routed netlist (10,486
registers, chain 5 now 691 long, the 23 unused spare flip-flops off the chains), the abstract's pins and
obstructions, and the timing models against the block (144 figures within 3 ps). Release 1.1's base and
release 1.2's build matched their digests, and the committed patches of both releases equalled the regenerated
ones. The routed netlist, DEF, SPEF and views equal byte for byte those of the working-tree build of run
metal-1.

Spares used and left by region and kind (``scripts/spare_distance.py``)::

    ===========  ======  ======  ======  ======  ======  ======
    Region       AO22    INV     NAND2   NOR2    SDFH    XOR2
    ===========  ======  ======  ======  ======  ======  ======
    c4r0          3 / 1   1 / 3   0 / 4   0 / 2   0 / 2   0 / 2
    c5r0          3 / 1   1 / 3   0 / 4   1 / 1   1 / 1   0 / 2
    all regions  6 / 42  2 / 46  0 / 48  1 / 23  1 / 23  0 / 24
    ===========  ======  ======  ======  ======  ======  ======

Distances from the registers of each unit to the nearest spare left of each kind (um, Manhattan between cell
origins, maximum / mean)::

    ============  =========  ===========  ===========  ===========  ===========  ===========  ===========
    Unit          Registers  AO22 (42)    INV (46)     NAND2 (48)   NOR2 (23)    SDFH (23)    XOR2 (24)
    ============  =========  ===========  ===========  ===========  ===========  ===========  ===========
    in_unit             637  40.3 / 19.8  39.0 / 18.7  40.1 / 19.1  40.4 / 20.0  40.8 / 19.3  39.7 / 19.2
    sched              2005  25.7 / 12.5  25.3 / 12.4  25.2 / 12.5  27.3 / 13.0  26.5 / 12.8  25.9 / 12.9
    addr_gen            638  41.4 / 14.2  25.6 / 11.5  25.7 / 11.5  40.1 / 14.0  40.3 / 14.3  26.0 / 12.0
    compute_loop       2961  47.6 / 20.4  39.2 / 19.0  38.8 / 19.0  44.4 / 20.1  44.2 / 20.1  39.0 / 19.5
    bfly_wfta5          810  36.0 / 16.1  35.4 / 15.7  35.2 / 15.4  36.6 / 16.6  35.4 / 15.9  36.5 / 16.2
    tw_gen             1029  54.3 / 17.5  35.6 / 16.7  36.7 / 16.9  36.3 / 17.5  36.0 / 17.5  36.3 / 17.3
    tw_lane             584  35.4 / 19.7  35.5 / 19.6  37.3 / 19.9  37.9 / 20.4  36.9 / 19.9  36.6 / 19.8
    bfp                 149  28.2 / 15.6  28.6 / 15.8  28.6 / 15.6  29.7 / 16.3  28.4 / 16.0  28.7 / 15.8
    buf_banks            24  27.8 / 16.3  27.3 / 16.3  26.1 / 15.7  28.4 / 16.8  27.8 / 16.7  28.4 / 16.4
    out_unit           1233  40.5 / 18.3  26.6 / 12.5  28.1 / 12.8  28.1 / 13.9  28.2 / 14.1  27.8 / 13.0
    ring_node           418  53.8 / 28.9  29.8 / 16.3  26.7 / 14.3  33.9 / 15.9  35.2 / 16.7  27.9 / 15.6
    top                  10  47.4 / 35.3  29.6 / 15.5  29.5 / 15.4  44.5 / 27.9  45.7 / 27.9  29.9 / 15.9
    all units         10498  54.3 / 17.8  39.2 / 15.9  40.1 / 15.9  44.5 / 16.9  45.7 / 16.8  39.7 / 16.3
    ============  =========  ===========  ===========  ===========  ===========  ===========  ===========

Against signoff-4 the ring node's farthest register moved from 26.9 to 53.8 um from an AO22 and from 27.3 to
35.2 um from a flip-flop, since the fix took six of the eight AO22 and one of the two flip-flops in ``c4r0`` and
``c5r0``; the AO22 distances of ``addr_gen`` (25.5 to 41.4 um) and ``out_unit`` (28.1 to 40.5 um) grew for the same reason.
