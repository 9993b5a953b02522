Throughput
==========

The butterfly issues one scalar butterfly a cycle, so a vector butterfly (four slots) takes a window of four
cycles. A radix-r stage of an allocation with M words has M / r windows. It takes 4 M / r cycles in one
pass, and 8 M / r cycles when it runs in two passes (r - 1 greater than the lane count L: radix 4 and 5 at the
shipped two lanes, radix 5 at three). The radix-2 stage issues the two butterflies q and q + 1 together and
takes 4 ceil(M / 4) cycles at every lane count, because the last window holds one butterfly when M / 2 is odd.

A user's next stage, or its drain, starts only after the result of its stage has come back with the peak.
In the RTL the first reads of the next stage come 36 cycles after the first reads of the stage's last
window, so 32 cycles pass after that window's own four (stage issue, microarchitecture chapter). The cycle
model books 16 cycles for this turnaround (the 14-cycle read-to-write loop and the peak). The scheduler fills
the wait with stages of other users of the batch, taken round robin, so only a lone user or the last user of a
batch sees all of it.

The drain reads one row a cycle. A user costs one header cycle plus 4 ceil(M / 4) cycles, which is M beats
plus one to three cycles for the beats that straddle a quarter boundary when M is not a multiple of 4.

The figures come from the cycle model in model/cycles.py, which follows the batch and set-rotation rules of
the plan (three sets, one compute pair, a freed set going first to the oldest closed batch, a 32-entry user
table and a 32-entry allocation table that holds every allocation between intake and output). They were
produced by::

    python3 -m model.cycles --lanes 2
    python3 -m model.cycles --lanes 3
    python3 -m model.cycles --lanes 4

(``make model-figures LANES=N`` runs the same). The model adds three pipeline allowances: 4 cycles from the
last loaded word to the first stage, 4 cycles from the last peak of a batch to its completion, and 4 cycles
from completion to the first drain beat.

Figures
-------

Model cycles at each lane count L, with the bench's figures from the workload run (``make bench-lanes``):

===============================================  ======  ======  ======  ======
case                                             L = 2   L = 3   L = 4   target
===============================================  ======  ======  ======  ======
transform_cycles (lone 3,240 points), model      7,348   7,348   6,700   7,600
transform_cycles, bench                          7,449   7,449   6,801   7,600
lone 3,072 points, model                         8,028   4,956   4,956
lone 3,072 points, bench                         8,115   5,043   5,043
symbol_cycles (worst mix at the count), model    33,822  29,689  29,222  39,400
symbol_cycles (largest of three mixes), bench    34,540  30,140  29,600  39,400
four carriers of 3,240 + 36 points               27,775  27,775  25,183  39,400
same, 2,000-cycle output stall                   27,775  27,775  25,183
1,092 twelve-point allocations                   8,152   8,152   8,152   39,400
same, 2,000-cycle output stall                   10,071  10,071  10,071
===============================================  ======  ======  ======  ======

The transform figure runs from the last input beat to the last output beat. The lone 3,240-point transform
(M = 810, stages 5, 3, 3, 3, 3, 2) spends 648 + 4 x 1,080 + 812 = 5,780 cycles in its stages at four lanes,
96 in the model's turnarounds, 12 in pipeline allowances and 813 in the drain. These add up to 6,701 cycles.
The model gives 6,700, because the figure is the difference of the cycle numbers of two beats, so the
drain's first cycle is not counted. With two or three lanes its radix-5 stage runs in two passes and takes
1,296 cycles, 648 more (7,348). The bench runs 101 cycles above the model at every lane count: 16 cycles at
each of the six stages, where the RTL's turnaround is 32 against the model's 16, and 5 cycles in the pipeline
allowances. At two and three lanes that leaves 151 cycles (2.0%) to the target.

The symbol figure runs from the first input beat to the last output beat with the inputs at full rate and the
output always ready. Both stall cases start the stall at the first output beat. The output is not the
bottleneck of four large carriers, so the stall costs nothing there, while the many small users lose about
the length of the stall. On the symbol mixes the bench runs 1.4% to 3.3% above the model, because the
scheduler hides most of the turnaround behind other users.

Longest lone transform
----------------------

The requirement's bound of 7,600 cycles names the lone 3,240-point transform, and that transform stays within
it at every lane count. At two lanes the longest lone transform is not the longest length. The model was run
for a lone allocation of every legal length at each lane count:

=====  =====================================  ==============  ==============
L      longest lone transform                 model           bench
=====  =====================================  ==============  ==============
2      3,072 points (256 PRBs)                8,028           8,115
3      3,240 points (270 PRBs)                7,348           7,449
4      3,240 points (270 PRBs)                6,700           6,801
=====  =====================================  ==============  ==============

A 256-PRB allocation (M = 768, stages 4, 4, 4, 4, 3) has four radix-4 stages, which run in two passes at two
lanes and take 1,536 cycles each, against 1,024 for the radix-3 stage: 7,168 cycles of compute against 6,428
for 3,240 points. With the 769-cycle drain, five turnarounds and the allowances, a lone 3,072-point
transform takes 8,115 cycles on the bench at two lanes, 515 cycles (6.8%) above 7,600. The design is not
changed for it, because the bound is met for the transform that it names, and the worst symbol mix with
256-PRB users still clears 39,400 cycles by 12.3%. The figure is carried as an open item.

Worst mix
---------

The compute load per point is the sum of p/r over the stages (p passes). At three and four lanes it is
largest for M = 3^k, so a 243-PRB allocation (six radix-3 stages, 5,832 cycles, 2.00 a point) is the
heaviest user. At three lanes a 270-PRB allocation comes close (6,428 cycles, 1.98 a point). At two lanes a
radix-4 stage costs 1/2 a point, so a 256-PRB allocation (7,168 cycles, 2.33 a point) is heavier than either.

The search in model/cycles.py tries every assignment of thirteen carrier patterns (heavy radix-3 users, a
3,240-point user, 256-PRB users, 30, 17 or 273 one-PRB users, and their orders) to the four carriers, with
descriptors carrier by carrier. The worst found at each lane count is:

=====  ==============================================================  ====================
L      carriers, allocations in PRBs in order                          vector case
=====  ==============================================================  ====================
2      256 then 17 x 1; 17 x 1 then 256; the same two again             ``symbol_worst2``
3      270, 3; 30 x 1 then 243; the same two again                      ``symbol_worst3``
4      243 then 30 x 1; 3, 27, 243; 243, 27, 2, 1; 30 x 1 then 243      ``symbol_worst``
=====  ==============================================================  ====================

Each mix is heavy at both ends: the last heavy user can start only when its samples are in and its compute
and drain are exposed after the input ends, while the one-PRB users fill the allocation table and split
batches. The mix at four lanes has no two-pass stage at any lane count, so it gives nearly the same figure
at every count, while the two-lane mix runs its radix-4 stages in two passes at two lanes. The workload run
plays all three mixes at every lane count and reports the largest as symbol_cycles, which at two lanes is
``symbol_worst2`` (bench 34,540, model 33,822).
