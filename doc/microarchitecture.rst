Microarchitecture
=================

The engine inside ``arganil_idft`` is built from six units on the core clock and the ring node, which
crosses into the ring clock. Samples enter through ``in_unit`` and are written into one of three buffer sets
(``buf_banks``). The scheduler (``sched``) groups allocations into batches, hands their stages one at a time
to the address generator (``addr_gen``), and the compute loop (``compute_loop``) reads, transforms and writes
back one vector butterfly every four cycles. When a batch is complete, ``out_unit`` reads each allocation in
descriptor order, applies the final radix-4 across the slots and sends the beats. This chapter gives the
timing of each unit, the rules by which sets and users are scheduled, and what a core reset does inside the
engine. The arithmetic is in the arithmetic chapter and the ports in the interface chapter.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Contents
   * - ``arganil_idft``
     - Reset synchronizers, window phase counter, clock gates of the compute loop and of the drain, status
       flops for the ring node, scan ports
   * - ``in_unit``
     - Descriptor inspection and decode (``len_rom``), sample port, load queue, load writes, input peak
   * - ``sched``
     - Set roles, batches, allocation table (32 entries), stage issue, stage results, drain jobs
   * - ``addr_gen``
     - Stage set-up, window iteration, word placement, per-bank access lists, twiddle phase
   * - ``compute_loop``
     - Bank port schedule, word staging, slot feed with the input shift, ``bfly_wfta5``, ``tw_gen``,
       ``TWIDDLE_LANES`` instances of ``tw_lane`` with their input select, word assembly, ``bfp``, loop checks
   * - ``buf_banks``
     - Twelve ``sram_256x128`` (three sets of four banks), owner select per macro, read set select
   * - ``out_unit``
     - Drain reads, radix-4 across the slots, rounding, realignment, output and skid registers
   * - ``bank_placement``, ``bfp_shift``
     - Bank of a word index, shift rule of block floating point (shared by several units)

Word placement
--------------

An allocation with M = N/4 words occupies a region of ceil(M/4) whole rows in a set, starting at a base row.
Word ``w`` of the allocation is in row ``base + floor(w/4)`` of bank

.. math::

   b(w) = (w + \lfloor w/A_1 \rfloor + \lfloor w/A_2 \rfloor) \bmod 4

where A1 and A2 are powers of two (or absent) chosen per length and given by ``len_rom``. Because A1 and
A2 are powers of two, each term is a bit pair of ``w`` and ``bank_placement`` is two small adders. The four
words of a row always lie in four different banks, rotated by ``b(4j)``. The reference model checks for every
legal length that no vector butterfly reads or writes more than two of its words in one bank.

Loading
-------

``in_unit`` keeps a registered copy of ``desc_data`` and of "``desc_valid`` and not taken" every cycle. An
offered descriptor is decoded in one cycle (``len_rom``, start plus length, number of rows and beats) and
presented to the scheduler, which decides from registered state whether it can be placed: an illegal one needs
a free entry of the allocation table, a legal one a free entry and room in the open batch of the load set. A
granted descriptor raises ``desc_ready`` for exactly one cycle; because the source holds it, the transfer takes
place at the end of that cycle, and the scheduler commits the table entry and the region on the same edge.
The decoded descriptor does not change from the edge before the scheduler sees the offer until the take, so
the scheduler reads its error bit from three registered copies, which share the bit's hundred-odd loads, and
writes the entry's base row from the one registered at the grant.
``desc_ready_q`` is set only while CTRL.enable is 1, and ``desc_ready`` is ``desc_ready_q & ~rst``, so the
last descriptor that can be taken after enable is cleared is taken in the first cycle in which enable reads 0,
on the core edge after the one that clears it. A grant that meets a cleared enable is dropped and nothing is
committed.

An offer that nothing holds up passes through fixed edges. Let k be the edge that registers ``desc_valid``
with ``desc_ready`` low. The descriptor is decoded on k+1, which happens only when enable was 1 before that
edge, the scheduler registers the offer on k+2 and grants it on k+3, ``desc_ready_q`` is set on k+4 and the
transfer takes place on k+5. A legal descriptor that finds no open batch first opens one, which adds two
edges. A decoded offer that sees enable at 0 without a grant returns to idle, and is decoded again after
enable is set. The registered copy is 0 on a taking edge T, because ``desc_ready`` was high before it, so the
next descriptor has k = T+1 at the earliest. ``desc_ready_q`` is therefore set no earlier than T+5, and two
descriptors are taken at least six core edges apart. A descriptor that waits at the port while enable is 0 has
its copy registered already, so after the edge W that sets enable it is decoded on W+1 and taken on W+5 at the
earliest.

The sample port counts credits, the beats of taken allocations not yet received. ``smp_ready`` is raised
for the next cycle only when the credits still exceed the beats that may already be in flight, so the port
never takes a beat that has no allocation. That test compares with at most two, so it counts the credits
and the beats of a descriptor being taken only up to three. The beats of the decoded descriptor hold for at
least three cycles before its take, so their forms for the credit update are registered a cycle after the
decode. Beats are matched to allocations in order through a two-entry load queue. The bank and row of the
next beat, whether the next beat is the allocation's last, and the row of the current word are all kept one
beat ahead, and the write goes to the buffers two cycles after the transfer (one register for the port and
one on the long write data path along the macro row). Beats of an illegal allocation, and all its
``3 len`` beats, are taken and dropped.

The peak of each beat (largest magnitude of I or Q) is built over two register stages, and the next stage
registers the beat's shift with the limit of the first radix. The shift never falls as the peak grows, so the
shift of the allocation is the largest shift of its beats. One cycle after the last beat's shift the user
entry gets that largest shift and its first exponent.

Sets, batches and users
-----------------------

Each set has one role at a time.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Role
     - Meaning
   * - FREE
     - Holds no user that is still to be drained
   * - LOAD
     - Load set of the open batch; new allocations are placed in it
   * - CLOSED
     - Load set of a closed batch that waits for a compute partner
   * - COMPUTE
     - Load set of the batch being computed
   * - PARTNER
     - Second set of the batch being computed
   * - DRAIN
     - Holds finished users that are still to be drained

A legal descriptor that finds no open batch opens one in the lowest FREE set, unless a closed batch is
waiting: a freed set goes first to the oldest closed batch as its partner. The open batch stops taking new
allocations (it is closing) when the next allocation does not fit in its remaining rows, when the allocation
table is full, or when the compute pair is free (no batch computing or closed, and a FREE set). It closes once
every allocation placed in it has been loaded. A closed batch starts computing as soon as no batch computes
and a FREE set exists; that set becomes its partner. The batch is complete four cycles after the result of
its last stage, which is after the last write; each of its two sets then becomes DRAIN if one of its users
ended there, and FREE otherwise. A DRAIN set becomes FREE when the drain of its last user has been read.
With three sets at most one batch is open, one closed and one computing, so the sets cannot all be held by
batches that wait for each other.

The allocation table (32 entries) holds every taken allocation, legal or not, in descriptor order: the
descriptor word, an error bit, the base row, the current set, the stage index, the next input shift and the
exponent, with flags for a stage in flight, computed and ready to drain. It is circular: entries are written
when descriptors are taken and freed in the same order when the drain takes them, so it is both the order
of the output headers and the users' compute state. An illegal allocation's entry is marked computed and ready
to drain when it is written. A batch is a contiguous range of entries. A full table lowers only
``desc_ready``; the samples of every taken descriptor can always be loaded.

Stage issue
-----------

Users of the computing batch are issued stage by stage, round robin from the user after the last one issued.
A user is a candidate when it belongs to the batch, has stages left, and has no stage in flight. The choice
is registered: one cycle picks the user, one reads its entry into a request, and the request waits until the
address generator can take it. The pointer of the round robin is held as a mask of the users at or after it,
and the pick is the lowest candidate in the mask, or else the lowest candidate, found in one search over both. The user's current set is then set to the destination of that stage (the other
set of the pair), and the user stays in flight until the result of the stage returns with its peak. Stages of
different users therefore fill the loop turnaround. A user alone waits for its own result: the first reads of
its next stage come 36 cycles (nine windows) after the first reads of its last window, so 32 cycles pass
after the window's own four. A length of four stages or fewer is set up sooner, and there 28 cycles pass.
This costs the lone 3,240-point transform 160 cycles over its five turnarounds, which the cycle model books
the same way (throughput chapter).

The result of a stage arrives three cycles after its last lane output (the latency of ``bfp``). The
scheduler registers it, computes the next shift from the peak and the limit of the next stage (or of the
drain), and one cycle later updates the user's stage, shift and exponent. After the last stage the user is
counted in the set where its data ended.

Address generator
-----------------

A stage request (user, length, stage index, base row, source and destination sets, shift) is taken into a
one-entry slot and set up while the previous stage is still issuing. The set-up reads ``len_rom`` and walks
the stages once, one radix a cycle, to form the stride ``s`` (product of the earlier radices), the distance
``D = M / r`` (product of the other radices) and the twiddle step ``s R_N mod 2^32``. The radix and the stage
tests of each set-up cycle are registered a cycle ahead of it, and the decode of the stage to be loaded
(radix, passes, last stage, code of the following stage) is registered while the set-up runs. The multiples of
``D`` and ``s`` follow in one more cycle. A new stage becomes active when the previous one has issued its last
window.

One vector butterfly is issued every four cycles, in window cycle 0. Within a stage ``q`` runs fastest and ``p``
slowest, so the read base ``q + s p`` simply counts up, and the read words are that base plus ``k D``. The
write base ``q + s r p`` counts up with ``q`` and jumps by ``1 + (r-1) s`` when ``q`` wraps; the write words are
that base plus ``k s``. The twiddle phase of slot ``t`` is ``(4p + t) s R_N``: a base that grows by ``4 s R_N``
when ``q`` wraps, plus ``t`` steps. A dual radix-2 stage pairs ``q`` and ``q+1`` in one window (four words); when
``s`` is odd the last window holds one butterfly. The tests of the next step (``q`` wraps, last window, a window
of one butterfly) and the step of the write base are registered in the cycles between steps, and from the
values that a load writes when a stage is loaded, since its first step follows the load directly. The phase
base after the next wrap is added in halves in window cycles 1 and 2. The window is formed over three cycles: word indices, then
banks, rows and groups, then per-bank access lists. A word goes to the second access cycle of the window when
an earlier word of the same window uses its bank, so each access cycle touches each bank at most once.

In a two-pass stage the window counters hold over the first pass, so the second pass presents the same
word indices, banks, rows and twiddle phase with the pass bit set. The read lists hold all r words in both
passes. The write lists and the count that ``bfp`` uses hold only the words of the pass, and each write
names the assembly position of its word: position k for output k in a first pass, position k - L for output
k in a second pass, and with two lanes positions 3 and 2 for outputs 2 and 3 of a dual radix 2. The write
groups are formed over the written words alone. The stage's last flag is set on the second pass of its last
window.

Twiddle lanes and passes
------------------------

The design ships with two twiddle lanes. The lane count L is the parameter ``TWIDDLE_LANES`` of
``arganil_idft`` (2, 3 or 4), whose default is the define ``ARGANIL_TWIDDLE_LANES`` (2). A build at three or
four lanes defines it, for the simulator on its command line (``+define+ARGANIL_TWIDDLE_LANES=3``) and for
synthesis and the equivalence proof in a file read ahead of the RTL (``make synth-lanes LANES=3``), so no
instance overrides the parameter.

A radix-r butterfly has r - 1 twiddled outputs. A stage whose r - 1 exceeds L issues every window twice,
back to back, as two ordinary windows that differ only in their pass bit. Here lanes are numbered k = 0 to
L - 1, and the twiddles are named by the power they carry for radix 3 to 5, W to W^4.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Pass
     - Outputs written
     - Lane k takes
   * - 0
     - 0 to L (output 0 direct)
     - Output k + 1 with W^(k+1), for k = 0 to L - 1
   * - 1
     - L + 1 to r - 1
     - Output L + 1 + k with W^(L+1+k), for k = 0 to r - 2 - L. The other lanes run, but their results are not
       written.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Radix
     - L = 4
     - L = 3
     - L = 2 (shipped)
   * - 2 (dual)
     - one pass
     - one pass
     - one pass
   * - 3
     - one pass
     - one pass
     - one pass
   * - 4
     - one pass
     - one pass
     - two passes
   * - 5
     - one pass
     - two passes
     - two passes

Both passes read the same r words from the source set and feed the butterfly exactly the same slots, so
the butterfly computes the same outputs twice and each pass keeps its own share. The write lists of a pass
name only the words of that pass, a subset of the window's words, so each access cycle still touches each
bank at most once. The twiddle generator is given the same phase and the pass bit in both passes.

A dual radix 2 has three twiddled outputs. Outputs 1 and 3 take W and output 2 takes exactly 1.0
(arithmetic chapter). With three or four lanes, lane k takes output k + 1 and the generator's output k + 1 as
for any single-pass radix. In this mode the generator sends W on its first and third outputs and 1.0 on its
second and fourth, so lane 1 returns output 2 unchanged. With two lanes, output 2 bypasses the lanes through
a second three-cycle delay beside that of output 0, and lane 1 takes output 3 with W.

With two lanes the generator has one output per lane and puts on it the power that the lane needs in the
pass (twiddle generator, below), so the lanes select only the butterfly output. Lane 1 selects among three
outputs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Window, at L = 2
     - Lane 0 takes
     - Lane 1 takes
   * - First pass, or radix 3
     - Output 1 with W
     - Output 2 with W^2
   * - Second pass
     - Output 3 with W^3
     - Output 4 with W^4
   * - Dual radix 2
     - Output 1 with W
     - Output 3 with W

The dual radix 2 therefore stays single-pass at every lane count. The bench runs every legal length bit for
bit at two lanes, which holds the dual radix 2 of every length with an odd power of two to the model.

The source words of a stage are never written while the stage runs, so the second pass reads what the first
read. The argument is made per region and not per set. A stage reads its user's region in one set of the
pair and writes the same rows of the other set, and the regions of the users of a batch are disjoint. The
source set itself can be written during the stage: the last writes of another user's stage reach it up to 15
cycles after that stage's last window started, while the next stage may start reading the same set four
cycles after it. Those writes go to the other user's rows. The address generator asserts that the source and
destination sets of every window differ. The compute loop asserts that a second pass follows its first pass
directly with the same source set, read lists and twiddle phase, and that no write in the two write cycles
after a window's reads reaches a word that the window read (the same bank and row of its source set), which
holds a first pass's words until its second pass has read them.

The block floating point peak takes only the words written in a pass. A stage's peak is the maximum over
every pass of every window, and the stage's last flag rides on the second pass of its last window. Because
each pass is an ordinary window, the 14-cycle read-to-write loop, the phase rule (reads in window cycles 0
and 1, writes in 2 and 3) and the four-entry context ring are unchanged, and so is a user's wait for its own
result between its stages (stage issue). A two-pass stage simply has twice as many windows. The arithmetic
does not depend on L, so every lane count produces bit for bit the same outputs.

Butterfly
---------

``bfly_wfta5`` takes one scalar butterfly a cycle and returns its five outputs four cycles later
(``LATENCY``). Each stage is registered at the end of its cycle:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Registered at the end of the cycle
   * - 1
     - Inputs in their positions for the radix, with the round bits of the input shift
   * - 2
     - Input sums t, f and g, differences d and e, and p0 with its round bit
   * - 3
     - u0 and the products m1 to m4, each coefficient with a product of its own, selected by radix after
       rounding
   * - 4
     - Output sums y0 to y4, each with its operands zeroed or inverted by radix ahead of the sum

The four-operand sums t, f and g are reduced in three levels of full adders to a sum word and a carry
word, with the eight round bits placed in the free bit 0 of the carry words. The two words are then added
in two halves split at bit 9. The upper half is formed both with and without the carry of the lower half,
and that carry selects between them, so no carry runs through more than ten bits.

Twiddle generator
-----------------

``tw_gen`` takes one phase a cycle and returns its twiddles eight cycles later (``TW_LATENCY``). The phase
of slot 0 is given in the cycle in which the address generator presents the window, and slots 1 to 3 follow
in the next three cycles, so the generator runs every cycle while windows follow each other. Cycles are
counted from the one in which the phase is given (cycle 0).

Products and wide sums cross a register as two words. Their rows are reduced in full adders to a sum word
and a carry word, and the carry chain of the two runs in the next cycle. A product is formed from the
radix-4 Booth digits of one operand, nine rows for 18 bits. The first four cycles are the same at every lane
count:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Registered at the end of the cycle
   * - 0
     - Table entry nearest to the phase (the macro's output register), quadrant, fine angle theta as two
       words of the five shifted copies of delta and the rounding half
   * - 1
     - Quadrant fold (a negated field is kept inverted, with its negate bit), theta, and the Booth digits of
       s16 and c16 for cycle 2, each digit as its one, two and sign bits, with the rounding bit of each field
       to 18 bits as the low bit of the digits
   * - 2
     - W_re and W_im as two words each: the Booth rows of theta times s16 or c16, the field and the
       rounding constants of both roundings
   * - 3
     - W

With three or four lanes the generator forms every power in every cycle:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Registered at the end of the cycle
   * - 3
     - Also W_re + W_im and W_re - W_im, from the upper 18 bits of the words of cycle 2 and the carries out
       of their lower 26
   * - 4
     - Squarer rows of W^2, (re + im)(re - im) and 2 re im, as two words each
   * - 5
     - W^2, its sum and its difference
   * - 6
     - Three products of W^3 and the squarer of W^2 (W^4), as three words per component
   * - 7
     - Output registers: W, W^2, W^3 and W^4, or W, 1.0, W and 1.0 for a dual radix 2

With two lanes each pass needs only two powers, and the second pass of a phase reaches the generator exactly
four cycles after its first. The generator therefore has one squarer and one three-product cube, shared by
the passes:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - First pass, radix 3, dual radix 2
     - Second pass
   * - 4
     - Operands: W, W_re + W_im and W_re - W_im
     - Operands: W with its sum and difference, and the W^2 that the first pass left in the second output
       register, with its sum and difference
   * - 5
     - Squarer products of W^2 as two words each (the cube's products are not used)
     - Squarer products of W^4, the three cube products of W^2 W, as two words each
   * - 6
     - Lane twiddles W and W^2 (W and W for a dual radix 2), each component as the upper 18 bits of two
       words and the carry out of their lower 16
     - Lane twiddles W^3 and W^4 in the same form
   * - 7
     - Output registers
     - Output registers

The first pass's W^2 stands in the second output register during exactly the cycle in which the second
pass's W is in its cycle 4, which is why a second pass must follow its first pass by four cycles. The compute
loop asserts that a second pass follows its first pass directly with the same twiddle phase, and the
generator asserts that every second pass had a first pass, other than a dual radix 2, four cycles before. The
operands are registered after the pass select, so that no multiplexer stands in front of a multiplier, and
the cube has its own copy of the kept W^2, so that each operand register feeds one multiplier. The cube's
products (W_re - W_im) W2_re and (W_re + W_im) W2_im are formed negated, so that both of its components are
sums. The lane twiddles are selected in cycle 6, before their registers, and cycle 7 only completes the carry
of the upper words. Outputs 3 and 4 are tied to zero. The products and their rounding are those of the
arithmetic chapter at every lane count.

A core reset clears the generator's valid bits, and every stage starts in its first pass (reset, below), so
after a reset no second pass reaches the generator without its first. A table write is accepted only while the
engine is idle, which includes an empty twiddle pipeline, so both passes of a window read the same table.

Compute loop
------------

The loop of one window, counted from its first read cycle W (window cycle 0):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Action
   * - W-1
     - The address generator presents the window; port, staging selects and window context are registered
   * - W
     - Reads of the first group (at most one word a bank), from the source set
   * - W+1
     - Reads of the second group; first-group data pass the set and bank select into the staging registers
   * - W+2
     - Second-group data into the staging registers. The word select, shift and radix of slot 0 are registered
       from the window context.
   * - W+3 to W+6
     - Slots 0 to 3 fed to the butterfly, each through its registered word select and the input shift, whose
       round bit (round half up) the butterfly adds in its input adders. The selects of the next slot are
       registered in the same cycle. Slot 3 comes from a shadow copy because the next window's staging starts
       at W+5.
   * - W+7 to W+10
     - Butterfly outputs of slots 0 to 3 enter the lanes with the twiddles of ``tw_gen`` (phase of slot 0
       given at W-1, TW_LATENCY = 8), each lane through a select of the output by the pass bit, and with
       three or four lanes of the twiddle as well
   * - W+10 to W+13
     - Lane outputs and the delayed output 0 are assembled into words and fed to ``bfp``
   * - W+13
     - Write data of the first group selected per bank and registered, slot 3 straight from the lanes
   * - W+14
     - Writes of the first group, to the destination set; write data of the second group registered
   * - W+15
     - Writes of the second group

Every read cycle is followed by its write exactly 14 cycles later, so reads fall in window cycles 0 and 1 and
writes in window cycles 2 and 3. Two windows never use a bank in the same cycle, and a stage of one user
can follow a stage of another directly, whichever sets they use. A four-entry ring of window contexts holds
what the later cycles need (write lists, radix, shift, user). Assertions check that reads happen only in
window cycles 0 and 1, writes only in 2 and 3, that every write cycle had a read 14 cycles before, that the
twiddles are valid when the lanes take them, that the word select, shift and radix registered for the slot feed
agree with the window context, and that a peak only follows the last slot of a stage. For the
passes they check that a second pass directly follows its first pass with the same source set, read lists,
words and twiddle phase, and that no write in the window cycles 2 and 3 after a window's reads reaches one
of the words it read.
``buf_banks`` asserts that no macro is addressed by two ports in one cycle.

The lane select is a 2:1 multiplexer (3:1 for lane 1 with two lanes) between the butterfly's output
register and the lane's first stage, driven by the pass bit of the slot control. With three or four lanes the
pass bit selects the twiddle as well, while with two lanes the generator's output goes straight to the lane.
Output 0 takes a three-cycle delay beside the lanes, and with two lanes so does output 2 of the butterfly.
A second pass neither writes output 0 nor counts it in the peak, so output 0 is cleared as it enters its
last delay register, and ``bfp`` takes the assembled words as they are.

A lane forms both parts of its product as sums of rows modulo 2^32. Each of the nine radix-4 digits of
a twiddle part selects 0, y or 2y of a sample part, negated for a negative digit, and each part of the product
has 18 such rows and one row of constants (the rounding half, the sign corrections and the +1 of the two top
digits). No carry crosses more than a nibble before the last stage:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Lane cycle
     - Registered at the end of the cycle
   * - 1
     - Six rows for each part, after three levels of 3:2 compression of the 19 rows (``re_rows``,
       ``im_rows``, only the bits that can be set)
   * - 2
     - Three more levels leave two rows. The sum of each nibble of the two, its carry out, and whether it
       passes a carry in on (``re_sums``, ``im_sums``)
   * - 3
     - The carries between the nibbles are resolved, and the upper 16 bits of each part are registered
       (``out_z``)

``bfp`` compares components by the key {v xor s, s} of a component v with sign s, which orders components as
their magnitudes do, and compares two keys by their bytes. The magnitude is the key's upper 15 bits plus its
lowest bit.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bfp cycle
     - Registered at the end of the cycle
   * - 1
     - The larger key of each counted word, 0 for a word that is not counted
   * - 2
     - The larger key of words 0 and 1, and the largest key of words 2 to 4
   * - 3
     - The running maximum of the stage, and at the last slot of the stage the peak key

The increment of the peak key follows the peak register, on the path to the scheduler's result register,
so the peak still reaches the scheduler three cycles after the last lane output.

The macros lie up to 260 um from the loop, so nothing is decoded between the port registers and the
macro pins. Each macro has its own select flops, one for enable and address and one for each 16 bits of the
write data, and the drain has one select flop per macro as well. The write data of each bank is registered in
the cycle before its write, from a one-hot word select, and this register is placed beside the bank's
three macros. Only the set multiplexers under the macros lie between these flops and the pins. On the read
side, the set read in the previous cycle is held one-hot in flops of each bank, for the compute port and the
drain port alike, so that each flop selects 128 bits of read data.

The loop runs on its own clock gate (``u_loop_clock_gate``), enabled while a window is in flight, the
twiddle pipeline is busy, a table write is pending, or the core is in reset.

Drain
-----

The drain takes jobs from the scheduler in descriptor order. A legal allocation is drained once its batch is
complete; an illegal one as soon as it reaches the head. A job issues one token a cycle: first the header,
then for each quarter ``u`` (0 to 3) the reads of rows 0 to ceil(M/4)-1 of the allocation's region, one aligned
row (four banks) per read. The pipeline after a read is:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Action
   * - 0
     - Row address and the select flops of the user's final set at the macros
   * - 1
     - Read data of the four banks put back in word order (the row's rotation) and registered, with the
       inversion of each slot for quarter ``u`` and the rounding constant of the drain shift
   * - 2
     - For each word the radix-4 sum across its slots for quarter ``u`` with the rounding constant, reduced in
       one carry-save tree to a sum and a carry word
   * - 3
     - Sum and carry words added, shift, then realignment: the four new samples join up to three left over
       from the previous read, and a beat is formed when four are present

Quarter ``u`` of word ``k`` is output sample ``k + uM``, so when M is not a multiple of 4 a quarter starts in the
middle of a beat, and the realignment register carries the remainder into the next quarter. The last row of
a quarter gives fewer than four samples; every other read gives one beat.

The output register drives the port, and one skid register behind it takes a beat while the port is held.
A beat that finds both full is dropped, and its row and quarter, carried with each token, are issued again;
the younger tokens are discarded. Reads are repeatable because the set is not freed until the job is
finished, and the realignment state is only updated by beats that are kept. A new job starts only when the
previous job's tokens have left the pipeline, so a replay never crosses jobs. With ``out_ready`` high the drain
sends one beat a cycle and never replays.

Clock gates
-----------

Register groups that are written only now and then sit behind ``clk_gate`` instances (test enable
``scan_en | scan_mode``), which replaces a hold multiplexer per bit by one gate per group. Groups under
about 16 bits keep plain enables.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Instance
     - Registers and enable
   * - ``u_loop_clock_gate`` (top)
     - All of ``compute_loop``: a window in flight, twiddle pipeline busy, table write, peak, reset
   * - ``u_out_clock_gate`` (top)
     - All of ``out_unit``: a job offered or in progress, a pulse to the scheduler, reset
   * - ``g_entry[i].u_entry_clock_gate`` (sched)
     - Descriptor, error bit and base row of table entry ``i``: the entry is written at a take
   * - ``u_decode_clock_gate``, ``u_next_clock_gate`` (in_unit)
     - Decoded descriptor while no descriptor is being placed; second load queue slot at a push
   * - ``u_next_clock_gate``, ``u_setup_clock_gate``, ``u_product_clock_gate``, ``u_active_clock_gate``,
       ``u_count_clock_gate``, ``u_word_clock_gate``, ``u_bank_clock_gate``, ``u_phase_clock_gate`` (addr_gen)
     - Stage request, length decode, stage products, active stage, window counters, word indices, banks and
       rows, phase base after the next wrap
   * - ``g_stage[k].u_stage_clock_gate``, ``u_shadow_clock_gate``, ``g_ring[i].u_ring_clock_gate``,
       ``u_twiddle_clock_gate``, ``g_slot[t].u_slot_clock_gate``, ``u_write_clock_gate`` (compute_loop)
     - Staged word ``k``, slot 3 copy, window context ``i``, twiddle phase accumulator, assembled slot ``t``,
       write data
   * - ``u_capture_clock_gate``, ``u_sum_clock_gate``, ``u_left_clock_gate``, ``u_skid_clock_gate``,
       ``u_data_clock_gate``, ``u_frame_clock_gate`` (out_unit)
     - Drain read data, radix-4 sums, realignment samples, skid register, output data register and output
       valid, header and last flags (loaded while the output register is empty or ``out_ready`` is high, and at
       reset for the flags), so that ``out_ready`` reaches them only at a gate's enable

Register-to-register depth
--------------------------

Release 2.0 moves registers inside each unit so that placement has room for its wires. Every latency, the
14-cycle loop and every output bit are those of release 1.3. The table gives, for each unit, the deepest
register-to-register path of the synthesized netlist in gates and its delay at SS with the cells and their pin
loads and no wires (run depth-1, release 1.3 from the build of 7751de8 and release 2.0 from the RTL of 8058332).

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Unit
     - Release 1.3 (gates, ps)
     - Release 2.0 (gates, ps)
     - Change
   * - ``bfly_wfta5`` and the slot feed
     - 29, 783
     - 25, 733
     - Word select, shift and radix registered a cycle ahead; the round bit of the input shift enters the
       input adders as a carry; a product for each coefficient, chosen by radix after rounding
   * - ``tw_gen``
     - 30, 798
     - 19, 679
     - Theta, W and every power cross their registers as carry-save words of radix-4 Booth rows, with the
       carry chain in the next cycle; the lane twiddles are selected before the last register
   * - ``tw_lane``
     - 23, 794
     - 13, 731
     - Each part of the product as Booth digit rows compressed over two stages, the carries between nibbles
       in the third
   * - ``bfp``
     - 21, 758
     - 14, 629
     - Keys compared byte by byte; the increment to the magnitude follows the peak register
   * - ``sched``
     - 24, 789
     - 14, 605
     - Registered copies of the placing error for its hundred loads; lowest-bit search of a registered
       round-robin mask
   * - ``addr_gen``
     - 23, 769
     - 16, 649
     - Set-up decodes and the tests of the next window step registered ahead; the phase base added in halves
   * - ``in_unit``
     - 19, 783
     - 16, 706
     - Credits counted up to three for the ready test; queue end and row a beat ahead; the allocation's shift
       as the largest of the per-beat shifts
   * - ``out_unit``
     - 18, 772
     - 17, 678
     - The radix-4 sum kept as sum and carry words, added in stage 3 before the shift
   * - ``compute_loop`` (own logic)
     - 18, 773
     - 20, 710
     - Both sums of the twiddle phase formed ahead of the first-slot select

Endpoints with a worst path of 16 gates or more fell from 1,045 to 187, 148 of them in the butterfly, whose
17- and 18-bit sums are ripple chains behind adder trees in each of its four stages. Synthesis builds a path
that has time to spare from its smallest cells, so the slowest paths stay near 700 to 800 ps.

Release 3.0 runs the same RTL at 813.8 ps. Its first placement on release 2.1's floorplan (run budget-1)
failed before sizing in the butterfly's input sums (``f_im``, -18.4 ps), the generator's cycle 2
(``re_sum3``, -15.2 ps) and the address generator's step product (``product_step``, -3.8 ps). Two changes
shorten the first two with every latency, the loop and every output bit kept:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Unit
     - Release 2.1 (gates, endpoints of 16 or more)
     - Release 3.0 (gates, endpoints of 16 or more)
     - Change
   * - ``bfly_wfta5``
     - 27, 148
     - 23, 74
     - Input sums t, f and g as three levels of full adders and a sum split at bit 9 (butterfly, above)
   * - ``tw_gen``
     - 17, 1
     - 18, 4
     - Booth digits of s16 and c16 coded in cycle 1, so that cycle 2 starts with the row selects

The deepest path of ``tw_gen`` is now ``out_tw2``, which did not change, and its changed endpoints are shorter:
``re_sum3`` from 14 to 12 gates and ``im_sum3`` from 15 to 13. The gains show at placement and global route
more than in the gate counts, because synthesis still fills the time that a shorter sum leaves with smaller
cells (run budget-1). The step product of ``addr_gen`` is unchanged.

Reset
-----

``core_rst`` comes from ``reset_sync`` (both edges through two flops) and is the synchronous reset of every
control register of the core domain: set roles, batches, the table's pointers, count and flags, the offer state, the
load queue, credits, the address generator's pending and active stage valid bits, window valid bits, the
context ring, the compute port's second read group, the drain tokens and the output and skid valid bits. Data registers (staging, assembly, sums, table contents) are not reset; nothing reads them
before a valid bit marks them. Both clock gates are enabled while ``core_rst`` is high, so the gated registers
see the reset. ``desc_ready``, ``smp_ready`` and ``out_valid`` are their flops ANDed with ``~core_rst``, so no
transfer completes from the first reset cycle on, and in the first cycle after the reset the ready flops
still hold 0.

A core reset drops all work in flight: the buffer contents stay in the SRAMs but no region refers to them,
and the first descriptor after the reset opens a new batch in set 0. The pass bit is not reset, because
every stage starts in pass 0: the bit is cleared whenever a stage is loaded into the address generator, so
a reset between the two passes of a window leaves no second pass behind. The pass checks of the compute loop
compare each window with the one before it only, and take a new one in every window slot (with its valid
bit reset), so a pass that a reset cut off leaves nothing for them to wait on. An allocation in the middle of its
output ends without ``out_last``. The twiddle table in ``tw_gen`` keeps its contents, because the reset does
not write the SRAM. The ring node is reset by its own synchronizer and does not affect the engine.
