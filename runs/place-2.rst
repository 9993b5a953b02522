place-2: long paths of the first placement
==========================================

Run place-1 missed 904 ps by 274.9 ps at placement. Each run below changed one thing on top of the one
before it, was placed with the flow's stages in a build folder of its own, and was read at the worst paths.
Placement is deterministic, but a small netlist change moves the worst path between units by about 40 ps, so
single runs are read with that spread in mind.

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 10 20

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Worst path after it
   * - base
     - commit 51f62e7
     - -274.9
     - -11,853
     - compute set decode to the SRAM write pins, 140 loads
   * - t1
     - one registered select per macro; write data registered per bank a cycle before each write, inside the
       14-cycle loop; scan ports given eleven core periods of setup in the layout constraints only
     - -130.1
     - -3,089
     - a lane's final sum
   * - t2
     - drain sums as one carry-save sum with the rounding constant
     - -69.9
     - -3,414
     - twiddle generator, second adder behind W
   * - t3
     - write data select split per slot
     - -61.5
     - -1,929
     - write data select decode
   * - t4 to t7
     - one-hot word select per bank; a drain select flop per macro; twiddle base a stage early; butterfly C0
       and C1 as shifts and adds; write select per 16 bits
     - -76 to -131
     - -1,847 to -4,798
     - select flops placed far from their macros
   * - t8
     - input peak as the largest of four from six parallel compares
     - -72.5
     - -2,682
     - twiddle generator, W sums
   * - t9
     - W, its sum and difference from the upper bits plus the carries of the low bits
     - -84.5
     - -2,076
     - input peak to its accumulator, flip-flops placed 100 um apart
   * - t10
     - placement ends with a sizing and Vt-swap repair, no new logic
     - 0
     - 0
     - none; 14,144 cells resized, 5 hold buffers

Two tries that did not help: more setup uncertainty in synthesis (x, -77.2 ps), and a higher synthesis effort
(x2), which gave a byte-identical netlist. A 10% derate on synthesis's layout estimate (x3, x4) halved TNS
but left one outlier pin; it is not in the flow. Part of the remaining gap is that synthesis times plain
flip-flops while layout swaps in scan flip-flops with about 118 ps of clock-to-output.

The RTL of t9 with the sizing step of t10 is commit 6f7ab08. The remaining placed misses before sizing come
from drivers left at synthesis size on long wires, not from logic depth, so the target of about -45 ps before
repair is missed by 40 ps and met after the sizing step.
