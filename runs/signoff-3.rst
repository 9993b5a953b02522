signoff-3: whole sign-off run of release 1.1
============================================

A clean clone of commit 61e05e2 (two twiddle lanes with the generator sized to them, the SRAM clock lead, the
views committed by ``make views-commit`` from an earlier build of the same content at seven threads) was built
and judged with ``make signoff THREADS=7 SIGNOFF_ARGS=--record``: the flow to GDS and the hand-off views, the
four-state reset check, the routed checks, the hand-off checks and the whole sign-off command, in 71 minutes,
of which the sign-off command took 52. The verdict is the last line::

    SIGNOFF PASS arganil_idft: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lines of the report::

    PASS  rebuilt      7 of 7 items passed, 6 s
    PASS  bench        15 of 15 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 618 s
    PASS  slack        36 of 36 items passed, 1102 s
    PASS  rtl          7 of 7 items passed, 1520 s
            note: not a full proof: 1191 of 33401 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1717 s
    PASS  gatesim      22 of 22 items passed, 2315 s
    PASS  drc          3 of 3 items passed, 3116 s
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
            note: 179830 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3120 s
    PASS  goals        5 of 5 items passed, 0 s

.. list-table:: Main figures (``runs/signoff.csv`` and the report), against signoff-2 (release 1.0, 3029acb)
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-2
   * - Setup slack, SS, functional mode
     - +22.3 ps
     - +19.3 ps
   * - Setup slack, SS, shift mode
     - +501.7 ps
     - +496.8 ps
   * - Hold slack, worst corner (FF)
     - +7.6 ps
     - +9.8 ps
   * - Clock latency, skew, port skew (core_clk, SS)
     - 293 ps, 28.1 ps, 17.8 ps
     - 301 ps, 25.8 ps, 11.9 ps
   * - Static IR drop, worst rail
     - 2.16% (15.1 mV)
     - 2.21% (15.5 mV)
   * - Power, workload run
     - 144.6 mW, of which 117.9 mW in the macros
     - 145.9 mW, of which 117.9 mW in the macros
   * - Placed cells, synthesized cells
     - 62,373, 53,082
     - 66,923, 55,557
   * - Die, core, cell area
     - 55,245 um2, 54,154 um2, 9,405 um2
     - 55,245 um2, 54,154 um2, 9,906 um2
   * - Coverage, lines and branches
     - 99.9%, 99.5%
     - 99.9%, 99.5%
   * - Mutants caught, all and control draws
     - 86.7%, 90.0%
     - 86.7%, 90.0%
   * - transform_cycles, symbol_cycles (bench)
     - 7,449, 34,540
     - 7,449, 34,540

The goals hold: the die area of the locked limits (55,244.9 um2), both workload figures, and the project's own
bound of 63,000 placed cells. The starting utilization in the frozen outline is 49.54%.

The project's own checks passed on the same build, in the same make call: the four-state reset check (3,061 core
and 553 ring cycles), the equivalence proof of the routed netlist against the RTL, the grid share (M6 23.5%, M7
23.2%), the SLVT share (10.89%), the cell count and the cells by class (62,373 standard cells, every component
classed), no shape on M8, M9, V7 or V8 in the GDS, the scan shift through all sixteen chains of the routed netlist
(10,485 registers), the abstract's pins and obstructions, and the timing models against the block (144 figures
within 0.5 ps). The level is flat, so flat timing across a hierarchy does not apply. The build is identical byte
for byte to the earlier one from which the views were committed (synthesized and routed netlists, routed DEF,
Liberty and LEF).

Hold at FF is 2.2 ps below release 1.0, with 1,130 hold cells against 2,820 (``make -C flow hold_report`` on the
same content: 397 at input ports, 325 in scan shift, 205 at SRAM inputs, 187 between registers, 16 at output
ports). The 8 ps hold uncertainty, the FF corner, the 5% on-chip variation and the flow's 10 ps repair margin are
those of release 1.0. The worst FF end lies where the flow's own extraction reads a few picoseconds more slack
than sign-off's (run hold-2).

What the run did not judge: the DRC deck ran on a fifth of the die's windows; the SRAMs have typical timing views
only, so paths through them are estimates with a 10% derate, and their power is what Liberty and the
specification's 6 mW state; ASAP7 has no antenna rules; 1,191 of 33,401 compare points of the RTL check rest on
random cycles (the lanes' multiplier halves), while the equivalence check with the synthesized netlist and the
flow's proof of the routed netlist are full proofs. The surviving mutants are those that the verification chapter
explains.
