cycles-1: the cycle model follows the stage issue
=================================================

The cycle model booked a fixed 16 cycles between two stages of a user, and 4-cycle allowances for the intake,
the batch's completion and the drain. The bench ran 101 cycles above it on the lone 3,240-point transform and
0.3% to 3.3% above it on the symbol mixes. Traces of the workload run (a bound probe on the scheduler, the
address generator and the ports, kept out of the repository) showed where the cycles went on the RTL of
release 2.0::

    P 30371 last window of stage 0
    P 30393 update user 0 final 0        (last window + 22)
    P 30394 pick user 0
    P 30396 push user 0 stage 1
    P 30406 active_load phase 3
    P 30407 first_step user 0            (last window + 36)

The turnaround is not a constant. The user becomes a candidate 19 cycles after the end of its stage's last
window, the push follows two cycles later, the set-up takes three cycles plus one for each stage of the
length, and the stage starts on a window boundary. A lone user therefore waits 32 cycles when its length has
five or six stages and 28 otherwise. With other users in the batch, the pick is made while one stage issues
and one waits in the address generator's slot, so a user whose result comes back late loses its turn.
Outside the compute loop the traces showed four rules that the model lacked: a descriptor at most every six
cycles into a load queue of two allocations, a batch that is closed when a descriptor finds the allocation
table full, a table entry freed when its drain job is taken, and seven idle output cycles between two drain
jobs, since a job starts only once the previous one has left the read pipeline.

Fix
---

``compute_batch`` in model/cycles.py now issues stages through the pick, the request slot and the set-up,
with the latencies of the trace. ``simulate`` takes descriptors with the spacing and the load queue above,
closes a batch on a full table, and drains with the job latencies. The symbol figure now runs from the first
descriptor taken, as the bench counts it. The model's tests check the lone user's wait of 32 and 28 cycles,
a second user that hides the wait, and the model against the bench figures below within three windows. That
test fails on the model before the change (lone 3,240 points: model 6,700, bench 6,801).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 12 12

   * - Case
     - L
     - Model before
     - Model after
     - Bench
   * - lone 3,240 points
     - 2, 3, 4
     - 7,348, 7,348, 6,700
     - 7,450, 7,450, 6,802
     - 7,449, 7,449, 6,801
   * - lone 3,072 points
     - 2, 3, 4
     - 8,028, 4,956, 4,956
     - 8,112, 5,040, 5,040
     - 8,115, 5,043, 5,043
   * - ``symbol_worst``
     - 2, 3, 4
     - 29,222 at each
     - 29,593 at each
     - 29,600 at each
   * - ``symbol_worst3``
     - 2, 3, 4
     - 29,689, 29,689, 28,393
     - 30,133, 30,133, 28,837
     - 30,140, 30,140, 28,844
   * - ``symbol_worst2``
     - 2, 3, 4
     - 33,822, 21,534, 21,534
     - 34,529, 22,241, 22,241
     - 34,540, 22,252, 22,252

The model's symbol figures before the change count one cycle more than the bench's definition (first and last
beat both counted). The remaining differences, one to eleven cycles, are the window phase of each batch's first
pick, which depends on the cycle count since the core reset. The bench figures are the same before and after,
since neither the RTL nor the bench changed, and the sign-off goals transform_cycles and symbol_cycles are
still taken from the bench's FIGURE lines.

The model now costs 1,092 one-PRB users 17,173 cycles (8,152 before), which is bound by the drain's 12 cycles
a user and the intake's six cycles a descriptor. It still clears 39,400 by 56%.

The worst-mix search now finds another mix at three and four lanes (243 then 30 x 1, followed by three
carriers of 30 x 1 then 243) at 30,933 cycles, above the kept mixes' 30,133 and 29,593. At two lanes it finds
the kept mix (34,529). ``make model-figures`` therefore fails at three and four lanes::

    symbol_cycles 30933 (worst mix found: 243,1,...,1 | 1,...,1,243 | 1,...,1,243 | 1,...,1,243)
    worst mix differs from the one kept for 4 lanes

The vectors and the workload run were not changed, so they still play the kept mixes.

Commands::

    make bench LANES=2 BENCH_TESTS=workload THREADS=3        (likewise 3 and 4)
    make model-figures LANES=2                               (likewise 3 and 4)
    python3 -m pytest -q tests

Not checked: the model's drain under an output stall keeps one beat a cycle outside the stall and was not
compared with the bench, which has no stalled workload case. The window phase is not modelled.
