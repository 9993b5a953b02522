Throughput
==========

The butterfly issues one scalar butterfly a cycle, so a vector butterfly (four slots) takes a window of four
cycles. A radix-r stage of an allocation with M words has M / r windows. It takes 4 M / r cycles in one
pass, and 8 M / r cycles when it runs in two passes (r - 1 greater than the lane count L: radix 4 and 5 at the
shipped two lanes, radix 5 at three). The radix-2 stage issues the two butterflies q and q + 1 together and
takes 4 ceil(M / 4) cycles at every lane count, because the last window holds one butterfly when M / 2 is odd.

A user's next stage, or its drain, starts only after the result of its stage has come back with the peak.
The scheduler picks a user while two stages are ahead of the pick, one issuing and one set up in the address
generator's slot (stage issue, microarchitecture chapter). A user is a candidate again 19 cycles after the
last window of its stage, when its entry has been updated. The pick, the entry read and the push take two
more cycles, the set-up three cycles plus one for each stage of the length, and a stage starts on a window
boundary. A lone user therefore waits 32 cycles after each stage when its length has five or six stages, and
28 cycles when it has four or fewer. The first reads of its next stage come 36 or 32 cycles after the first
reads of its last window. The scheduler fills the wait with stages of other users of the batch, taken round
robin, so only a lone user or the last user of a batch sees all of it. A batch is complete 23 cycles after
the last window of its last stage.

The drain reads one row a cycle. A user costs one header cycle plus 4 ceil(M / 4) cycles, which is M beats
plus one to three cycles for the beats that straddle a quarter boundary when M is not a multiple of 4. A
drain job is taken one cycle after its batch is complete, and its header leaves six cycles later. The next
job is taken two cycles after the last beat of the previous one, since a job starts only once the previous
one has left the read pipeline, so every user costs seven idle cycles on the output.

The figures come from the cycle model in model/cycles.py, which follows the batch and set-rotation rules of
the plan (three sets, one compute pair, a freed set going first to the oldest closed batch, a 32-entry
allocation table that holds every allocation between intake and its drain job) and the stage issue above.
The intake takes a descriptor at most every six cycles, into a load queue of two allocations, and the first
beat of an allocation comes two cycles after its descriptor. A batch's first pick comes eight cycles after
its last sample beat. They were produced by::

    python3 -m model.cycles --lanes 2
    python3 -m model.cycles --lanes 3
    python3 -m model.cycles --lanes 4

(``make model-figures LANES=N`` runs the same).

Figures
-------

Model cycles at each lane count L, with the bench's figures from the workload run of runs cycles-1 and
cycles-2 (``make bench LANES=N BENCH_TESTS=workload``, and ``make bench-worst-mix`` for the worst mix at
three and four lanes):

===============================================  ======  ======  ======  ======
case                                             L = 2   L = 3   L = 4   target
===============================================  ======  ======  ======  ======
transform_cycles (lone 3,240 points), model      7,450   7,450   6,802   7,600
transform_cycles, bench                          7,449   7,449   6,801   7,600
lone 3,072 points, model                         8,112   5,040   5,040
lone 3,072 points, bench                         8,115   5,043   5,043
symbol_cycles (worst mix at the count), model    34,529  30,933  30,933  39,400
symbol_cycles (worst mix at the count), bench    34,540  30,840  30,840  39,400
symbol_cycles (largest of three mixes), model    34,529  30,133  29,593  39,400
symbol_cycles (largest of three mixes), bench    34,540  30,140  29,600  39,400
four carriers of 3,240 + 36 points, model        28,165  28,165  25,573  39,400
same, 2,000-cycle output stall, model            28,165  28,165  25,573
same, bench's stall after the first beat, bench  28,164  28,164  25,572
1,092 twelve-point allocations, model            17,173  17,173  17,173  39,400
1,092 twelve-point allocations, bench            14,924  14,924  14,924  39,400
same, 2,000-cycle output stall, model            19,281  19,281  19,281
same, bench's stall at a quarter, bench          17,072  17,072  17,072
===============================================  ======  ======  ======  ======

The transform figure runs from the last input beat to the last output beat. The lone 3,240-point transform
(M = 810, stages 5, 3, 3, 3, 3, 2) spends 5,780 cycles in its stages at four lanes (648 + 4 x 1,080 + 812).
To these come 20 cycles from the last input beat to its first window (8 to the first pick, 2 to the push,
9 for the set-up and the window boundary), 160 in five turnarounds of 32, 23 to the batch's completion, 7 to
the header and 812 from the header to the last of the 813 drain beats. These add up to 6,802 cycles. With two
or three lanes its radix-5 stage runs in two passes and takes 1,296 cycles, 648 more (7,450). The bench takes
one cycle less at every lane count, because its first window starts 19 cycles after the last input beat
against the model's 20. The window phase at the first pick of a batch depends on the cycle count since the
core reset, which the model does not follow, so the first window of each batch can start up to three cycles
apart from the model's.
At two and three lanes the transform leaves 151 cycles (2.0%) to the target.

The model rows are the cycle model's estimates, and the design can be faster than them. The symbol figure
runs from the first descriptor taken to the last output beat with the inputs at full rate and the output
always ready, as the bench counts it. The model's stall cases start the stall at the first output beat. The
bench's figures of the two carrier cases come from run cycles-3: the 1,092 allocations at full rate from the
workload run on a case root that plays ``l4_small`` in place of the symbol mixes, and the stalled cases from
the bench's ``l4`` run, which stalls the output for 2,000 cycles after the first beat of the large carriers
and after a quarter of the beats of the small ones. The output is not the bottleneck of four large carriers,
so the stall costs nothing there, while the many small users lose about the length of the stall. The model
bounds the 1,092 one-PRB users by the drain, which costs 12 cycles a user (header, one row and seven idle
cycles between jobs), and by the intake of one descriptor every six cycles. The design takes 14,924 cycles at
every lane count, 2,249 fewer than the model. On the three bench mixes the bench runs 7 to 11 cycles (at most 0.05%) above the
model, which is the window phase of the batches' first picks. On the worst mix at three and four lanes it
runs 93 cycles (0.3%) below the model, at both counts and in all three plays of the mix. The model forms 12
batches for that mix, so the window phase (at most three cycles a batch) does not explain the difference,
and its cause has not been found (run cycles-2). The figure check accepts it, because it allows the bench
1% below the model.

Longest lone transform
----------------------

The requirement's bound of 7,600 cycles names the lone 3,240-point transform, and that transform stays within
it at every lane count. At two lanes the longest lone transform is not the longest length. The model was run
for a lone allocation of every legal length at each lane count:

=====  =====================================  ==============  ==============
L      longest lone transform                 model           bench
=====  =====================================  ==============  ==============
2      3,072 points (256 PRBs)                8,112           8,115
3      3,240 points (270 PRBs)                7,450           7,449
4      3,240 points (270 PRBs)                6,802           6,801
=====  =====================================  ==============  ==============

A 256-PRB allocation (M = 768, stages 4, 4, 4, 4, 3) has four radix-4 stages, which run in two passes at two
lanes and take 1,536 cycles each, against 1,024 for the radix-3 stage: 7,168 cycles of compute against 6,428
for 3,240 points. With the 769-cycle drain, four turnarounds of 32 and the pipeline latencies, a lone 3,072-point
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

=====  ==============================================================  ===========================
L      carriers, allocations in PRBs in order                          vectors
=====  ==============================================================  ===========================
2      256 then 17 x 1; 17 x 1 then 256; the same two again             ``symbol_worst2``
3, 4   243 then 30 x 1; then three carriers of 30 x 1 then 243          ``worst_mix_lanes34``
=====  ==============================================================  ===========================

The mix at three and four lanes costs 30,933 cycles in the model at either count and clears 39,400 by
21.5%. It has no two-pass stage, since its users are all radix 3. ``make model-figures LANES=N`` fails when
the search finds another mix than the one kept in model/cycles.py for that count.

The workload run plays the cases ``symbol_worst``, ``symbol_worst3`` and ``symbol_worst2``. The first two
hold the mixes that the search found at four and three lanes before the model followed the stage issue and
the drain jobs (243 then 30 x 1; 3, 27, 243; 243, 27, 2, 1; 30 x 1 then 243, and 270, 3; 30 x 1 then 243;
the same two again). They are 1,340 and 800 cycles lighter than the worst mix at four and three lanes, and
like the bench, they are locked. The worst mix at three and four lanes is played from its own case
root, ``tests/cases/worst_mix_lanes34``, which holds it under all three symbol names (verification chapter,
Lane counts).

Each mix is heavy at both ends: the last heavy user can start only when its samples are in and its compute
and drain are exposed after the input ends, while the one-PRB users fill the allocation table and split
batches. The mix at three and four lanes has no two-pass stage at any lane count, so it gives the same
figure at every count, while the two-lane mix runs its radix-4 stages in two passes at two lanes. The
workload run reports the largest figure of its three symbol cases as symbol_cycles, which at two lanes is
``symbol_worst2`` (bench 34,540, model 34,529) and on the case root of the worst mix 30,840 at three and
four lanes (model 30,933).
