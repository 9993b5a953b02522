signoff-1: first whole sign-off run
===================================

The release build rel-1 (commit e591681, flow inputs unchanged at e9bcd0f, which adds the IR feed points to
the sign-off configuration) was run through ``make reset-check routed-checks`` and then the whole sign-off
command with ``--record``, at 8 threads, in 53 minutes. The verdict is the last line::

    SIGNOFF PASS arganil_idft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of the report::

    PASS  bench        15 of 15 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 569 s
    PASS  lvs          7 of 7 items passed, 754 s
    PASS  slack        36 of 36 items passed, 1113 s
    PASS  rtl          7 of 7 items passed, 1729 s
            note: not a full proof: 1533 of 35642 compare points rest on 20000 random cycles
    PASS  gatesim      22 of 22 items passed, 2174 s
    PASS  ir           2 of 2 items passed, 2850 s
    PASS  mutants      2 of 2 items passed, 3114 s
    PASS  drc          3 of 3 items passed, 3183 s
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
            note: 180471 markers lie in 15 rules that stock blocks break too, and are not judged

.. list-table:: Main figures (``runs/signoff.csv`` and the report)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, functional mode
     - +27.9 ps
   * - Hold slack, worst corner (FF)
     - +9.1 ps
   * - Clock latency, skew, port skew (core_clk, SS)
     - 321 ps, 44.9 ps, 27.5 ps
   * - Clock slew at the registers, TT
     - 26.7 ps
   * - Static IR drop, worst rail
     - 2.19% (15.3 mV)
   * - Power, workload run
     - 143.6 mW, of which 117.4 mW in the macros
   * - Placed cells, synthesized cells
     - 77,703, 62,573
   * - Die, core, cell area
     - 55,245 um2, 54,154 um2, 11,112 um2
   * - Coverage, lines and branches
     - 99.9%, 99.5%
   * - Mutants caught, all and control draws
     - 86.7%, 90.0%

The project's own checks passed on the same build: the four-state reset check, the grid share (M6 23.5%,
M7 23.2%), the SLVT share of the routed design, the placed cell count, no shape on M8, M9, V7 or V8 in the GDS,
and the scan shift through all sixteen chains of the routed netlist. The level is flat, so flat timing across a
hierarchy does not apply.

What the run did not judge: the DRC deck ran on a fifth of the die's windows, as the command does at this
size; the SRAMs have typical timing views only, so paths through them are estimates with a 10% derate; their
power is what Liberty and the specification's 6 mW state; ASAP7 has no antenna rules; and 1,533 of 35,642 compare
points of the RTL check rest on random cycles (the lanes' multiplier halves), although the equivalence check
with the synthesized netlist is a full proof. Six mutants survive within the bars; the verification chapter
gives each one's reason.

Two pictures were made from this build afterwards with ``make picture``: the floorplan with the cells by unit
(``doc/layout.png``, shown in the README) and the routed signal layers M2 to M5 (``layout-routed.png``). The
grid's M6 and M7 straps are left out of the second, since they would cover the signal routing.
