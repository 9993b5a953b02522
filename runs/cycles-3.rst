cycles-3: the design's cycles for the carrier cases
===================================================

The throughput chapter gave only the cycle model's figures for the two carrier cases (four carriers of
3,240 + 36 points, and 1,092 twelve-point allocations), because the bench's ``l4`` run checks their outputs
but prints no cycle count, and no run plays the small allocations at full rate with the output always ready.
``scripts/symbol_probe.sv`` is bound into the bench and prints, for every case, the symbol cycles as the
workload run counts them (first descriptor taken to last output beat). ``make bench-carriers`` builds a case
root in which the workload run plays ``l4_small`` in place of its three symbol mixes, runs it and the ``l4``
run with the probe, and prints the figures.

Commands::

    make bench-carriers LANES=2 THREADS=2          (likewise 3 and 4; the lane runs of this record were made
                                                    with scripts/run_bench.py and the same arguments)

.. list-table::
   :header-rows: 1

   * - Case
     - Model, L = 2, 3, 4
     - Bench, L = 2, 3, 4
   * - 1,092 twelve-point allocations, full rate
     - 17,173, 17,173, 17,173
     - 14,924, 14,924, 14,924
   * - the same, output stalled for 2,000 cycles
     - 19,281 (stall at the first beat)
     - 17,072 (stall after a quarter of the beats), at all three
   * - four carriers, output stalled for 2,000 cycles
     - 28,165, 28,165, 25,573 (stall at the first beat)
     - 28,164, 28,164, 25,572 (stall after the first beat)

Lines from the logs at two lanes::

    probe: case symbol_worst: 14924 symbol cycles
    probe: case l4_big: 28164 symbol cycles
    probe: case l4_small: 17072 symbol cycles

The workload run also printed its own ``FIGURE symbol_cycles 14924`` on that root, the same figure as the
probe. Every run passed its output checks. The design takes 2,249 cycles fewer than the model for the small
allocations at full rate; where the model's bound of 12 drain cycles a user and one descriptor every six
cycles is loose was not studied. The two stalled small-allocation figures are not comparable, because the
model and the bench stall at different beats.
