Throughput
==========

The butterfly issues one scalar butterfly a cycle, so a vector butterfly (four slots) takes a window of four
cycles. A radix-r stage of an allocation with M words takes 4 M / r cycles, or 8 M / r when the stage runs
in two passes (r - 1 greater than the lane count L: radix 5 with three lanes, radix 4 and 5 with two). The
radix-2 stage issues the two
butterflies q and q + 1 together and takes 4 ceil(M / 4) cycles, because the last window holds one butterfly
when M / 2 is odd. Each stage of a user is followed by a turnaround of 16 cycles (the 14-cycle read-to-write
loop and the peak) before the same user's next stage or its drain can start. The scheduler fills the
turnaround with stages of other users of the batch, taken round robin.

The drain reads one row a cycle. A user costs one header cycle plus 4 ceil(M / 4) cycles, which is M beats
plus one to three cycles for the beats that straddle a quarter boundary when M is not a multiple of 4.

The figures come from the cycle model in model/cycles.py, which follows the batch and set-rotation rules of
the plan (three sets, one compute pair, a freed set going first to the oldest closed batch, a 32-entry user
table and a 32-entry allocation table that holds every allocation between intake and output). They were
produced by::

    python3 -m model.cycles --lanes 4
    python3 -m model.cycles --lanes 3
    python3 -m model.cycles --lanes 2

(``make model-figures LANES=N`` runs the same).

The model adds three pipeline allowances that the RTL will fix exactly: 4 cycles from the last loaded word to
the first stage, 4 cycles from the last peak of a batch to its completion, and 4 cycles from completion to the
first drain beat.

Figures
-------

Model cycles at each lane count L:

===============================================  ======  ======  ======  ======
case                                             L = 4   L = 3   L = 2   target
===============================================  ======  ======  ======  ======
transform_cycles (lone 3,240 points)             6,700   7,348   7,348   7,600
symbol_cycles (worst mix of 13,104 subcarriers)  29,222  29,689  33,822  39,400
four carriers of 3,240 + 36 points               25,183  27,775  27,775  39,400
same, 2,000-cycle output stall                   25,183  27,775  27,775
1,092 twelve-point allocations                   8,152   8,152   8,152   39,400
same, 2,000-cycle output stall                   10,071  10,071  10,071
===============================================  ======  ======  ======  ======

The transform figure runs from the last input beat to the last output beat. The lone 3,240-point transform
(M = 810, stages 5, 3, 3, 3, 3, 2) spends 648 + 4 x 1,080 + 812 = 5,780 cycles in its stages at four lanes,
96 in turnarounds, 12 in pipeline allowances and 813 in the drain. With two or three lanes its radix-5 stage
runs in two passes and takes 1,296 cycles, 648 more. The symbol figure runs from
the first input beat to the last output beat with the inputs at full rate and the output always ready. Both
stall cases start the stall at the first output beat. The output is not the bottleneck of four large carriers,
so the stall costs nothing there, while the many small users lose about the length of the stall.

Worst mix
---------

The compute load per point is the sum of p/r over the stages (p passes), largest for M = 3^k at four lanes,
so a 243-PRB allocation (six radix-3 stages, 2 cycles a point) is the heaviest user. A carrier holds one of
them and 30 PRBs of smaller users. With two lanes a radix-4 stage costs 1/2 a point, so a 256-PRB allocation
(M = 768, four radix-4 stages and one radix-3 stage, 2.33 cycles a point) is heavier. The search in
model/cycles.py tries every assignment of thirteen carrier patterns (heavy radix-3 users, a 3,240-point
user, 256-PRB users, 30, 17 or 273 one-PRB users, and their orders) to the four carriers, with descriptors
carrier by carrier. The worst found at four lanes is:

=========  ==============================
carrier    allocations in PRBs, in order
=========  ==============================
0          243, then 30 x 1
1          3, 27, 243
2          243, 27, 2, 1
3          30 x 1, then 243
=========  ==============================

It is heavy at both ends: the last 243-PRB user can start only when its samples are in and its compute and
drain are exposed after the input ends, while the one-PRB users fill the allocation table and split batches. The
vector case tests/cases/symbol_worst plays this mix.

With three lanes the worst mix alternates carriers of 270 + 3 PRBs with carriers of 30 x 1 then 243
(tests/cases/symbol_worst3), and with two lanes carriers of 256 then 17 x 1 with carriers of 17 x 1 then 256
(tests/cases/symbol_worst2). The workload run plays all three mixes at every lane count and reports the
largest as symbol_cycles.
