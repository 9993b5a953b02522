signoff-4: whole sign-off run of release 1.2
============================================

A clean clone of commit 7fdca67 (release 1.1's RTL, bench and flow, the patches and ECO stages of ``eco/``, the
views committed by ``make views-commit`` from an earlier build of the same content, run eco-1) was built and
judged with ``make signoff THREADS=7 SIGNOFF_ARGS=--record``: the base and its check against the release's
digests, the synthesis of the patched RTL and the patch, the ECO stages, GDS and views, the four-state reset
check, the routed checks, the hand-off checks and the whole sign-off command with the ECO's configuration, in
62 minutes, of which the sign-off command took 47. The verdict is the last line::

    SIGNOFF PASS arganil_idft_eco: 30 passed; not applicable: antenna, levels, faults, record

Lines of the report::

    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  bench        16 of 16 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 390 s
    PASS  frozen       7 of 7 items passed, 454 s
            note: placement: frozen.except allows 70 changes
            note: clock_tree: frozen.except allows 24 changes
    PASS  equiv        6 of 6 items passed, 454 s
    PASS  slack        36 of 36 items passed, 1069 s
    PASS  rtl          7 of 7 items passed, 1696 s
            note: not a full proof: 1189 of 33401 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 2031 s
    PASS  ir           2 of 2 items passed, 2170 s
    PASS  drc          3 of 3 items passed, 2743 s
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
            note: 179934 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2824 s
    PASS  goals        7 of 7 items passed, 0 s
            note: cells_added = 357, with no bound
            note: cells_removed = 70, with no bound
            note: nets_rerouted = 323, with no bound

The frozen check compared the routed DEF with the base's (``build/pnr/final.def``, release 1.1) and kept the
placement, the clock tree, the pins, their order, the outline and the ports. Its figures: 357 cells added (93
of the patch, 216 spares, 48 tie cells), 70 removed (the gates of the old cones that ``eco/patch.txt`` lists,
each named in the configuration), 0 resized, 0 moved, 323 nets routed anew. The goals of the ECO's
configuration hold: no cell moved or resized, at most 63,000 placed cells, the die area of the locked limits,
and both workload figures. equiv proved the patched netlist equal to the new RTL's synthesized netlist, and rtl
checked it against the patched RTL.

.. list-table:: Main figures (``runs/signoff.csv`` and the report), against signoff-3 (release 1.1, 61e05e2)
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-3
   * - Setup slack, SS, functional mode
     - +19.7 ps (the new ERRORS count)
     - +22.3 ps
   * - Hold slack, worst corner (FF)
     - +7.6 ps
     - +7.6 ps
   * - Power, workload run
     - 144.6 mW, of which 117.9 mW in the macros
     - 144.6 mW, of which 117.9 mW in the macros
   * - Static IR drop, worst rail
     - 2.16% (15.1 mV)
     - 2.16% (15.1 mV)
   * - Placed cells, synthesized cells
     - 62,660, 53,344
     - 62,373, 53,082
   * - Die, core, cell area
     - 55,245 um2, 54,154 um2, 9,436 um2
     - 55,245 um2, 54,154 um2, 9,405 um2
   * - Wire length
     - 832,582 um
     - 832,002 um
   * - transform_cycles, symbol_cycles (bench)
     - 7,449, 34,540
     - 7,449, 34,540

The figures of the shift mode, the coverage and the mutant scores were not printed by the run, and its
report was emptied by the release run on the same build (run release-3), which reads them again.

The project's own checks passed on the same build, in the same make call: the four-state reset check on the
patched RTL (3,061 core and 553 ring cycles), the equivalence proof of the routed netlist against the patched
RTL, the grid share (M6 23.5%, M7 23.2%), the SLVT share (10.84%), the cell count and the cells by class
(62,660 standard cells, every component classed), no shape on M8, M9, V7 or V8 in the GDS, the spare
distances, the scan shift through all sixteen chains of the routed netlist (10,485 registers, the 24 spare
flip-flops off the chains), the abstract's pins and obstructions, and the timing models against the block
(144 figures within 0.5 ps). The base check found the rebuilt release 1.1 netlist and DEF equal to the
release's digests, and the committed patch equal to the regenerated one. The build is identical byte for byte
to the working-tree build of run eco-1 (routed netlist, DEF, SPEF, views), and the GDS differs only in its time
stamps.

Spare distances of this build, from the registers of each unit to the nearest spare of each kind (um,
Manhattan between cell origins, maximum / mean; ``scripts/spare_distance.py``)::

    Unit          Registers  AO22 (48)    INV (48)     NAND2 (48)   NOR2 (24)    SDFH (24)    XOR2 (24)
    in_unit             637  39.3 / 18.6  39.0 / 18.6  40.1 / 19.1  40.4 / 19.5  40.8 / 19.0  39.7 / 19.2
    sched              2005  25.7 / 12.5  25.3 / 12.4  25.2 / 12.5  27.3 / 13.0  26.5 / 12.8  25.9 / 12.9
    addr_gen            638  25.5 / 11.9  25.6 / 11.5  25.7 / 11.5  25.9 / 11.7  26.8 / 12.4  26.0 / 12.0
    compute_loop       2961  38.7 / 19.0  39.2 / 19.0  38.8 / 19.0  38.7 / 19.5  39.4 / 19.4  39.0 / 19.5
    bfly_wfta5          810  36.0 / 16.0  35.4 / 15.7  35.2 / 15.4  36.6 / 16.6  35.4 / 15.9  36.5 / 16.2
    tw_gen             1029  35.9 / 16.7  35.6 / 16.7  36.7 / 16.9  36.3 / 17.4  36.0 / 17.4  36.3 / 17.3
    tw_lane             584  35.4 / 19.7  35.5 / 19.6  37.3 / 19.9  37.9 / 20.4  36.9 / 19.9  36.6 / 19.8
    bfp                 149  28.2 / 15.6  28.6 / 15.8  28.6 / 15.6  29.7 / 16.3  28.4 / 16.0  28.7 / 15.8
    buf_banks            24  27.8 / 16.3  27.3 / 16.3  26.1 / 15.7  28.4 / 16.8  27.8 / 16.7  28.4 / 16.4
    out_unit           1233  28.1 / 12.9  26.6 / 12.4  28.1 / 12.8  28.1 / 13.1  28.2 / 13.0  27.8 / 13.0
    ring_node           417  26.9 / 14.6  28.7 / 15.6  26.7 / 14.3  26.4 / 14.6  27.3 / 15.2  27.9 / 15.6
    top                  10  29.9 / 15.5  29.6 / 15.2  29.5 / 15.4  31.5 / 15.7  28.0 / 15.9  29.9 / 15.9
    all units         10497  39.3 / 15.9  39.2 / 15.8  40.1 / 15.9  40.4 / 16.4  40.8 / 16.3  39.7 / 16.3

Two trial runs on the working-tree build came first. The first named the ECO's layout by a wrong folder and
judged only the bench, coverage and mutants (all passed). The second failed the frozen check on the clock tree
(``24 changes: spare_c0r0_0_sdfh_0 (added) ...``): the check counts every added flip-flop, although the spare
flip-flops' clocks are tied low, so the configuration now names the 24 under ``except`` with the removed gates.
An earlier frozen check could not read the base as a database of the layout tool's newer schema, so the start
is the base's DEF. The second trial was stopped after its timing, power, IR and gate-simulation checks had
passed, to leave the machine to this run.

What the run did not judge: the DRC deck ran on a fifth of the die's windows; the SRAMs have typical timing views
only, so paths through them are estimates with a 10% derate, and their power is what Liberty and the
specification's 6 mW state; ASAP7 has no antenna rules; 1,189 of 33,401 compare points of the RTL check rest on
random cycles (the lanes' multiplier halves), while the equivalence check with the synthesized netlist and the
project's proof of the routed netlist are full proofs.
