Design review
=============

The plan was reviewed before design work against the requirements and the plan alone. Each finding below gives the case that fails, its severity, the fix taken into the
specification, and the test or run that covers it. A second review of the plan added the cases R1 to R5,
and C1 records a later change of the architecture with the cases that were checked for it. Every covering test
or run named in those sections exists and passed on the signed-off design (run signoff-1 and the CI checks of
its commit). A review of the lane change added T1 to T7, and C2 records that change; C3 records the generator change, whose review found no failing case. The covering tests and
runs of T1 to T7 passed on release 1.0 (run signoff-2), and those of C3 on release 1.1 (run signoff-3). A review
of the change of release 1.2 added E1 to E10, whose tests and runs passed on release 1.2 (run signoff-4 and the
unit benches of ``make check``). A review of the halt on error of release 1.3 added H1 to H9, and a review
of the re-pipelined RTL of release 2.0 added V1 and V2. The review of the metal fix of V1 in release 2.1 found
no failing case, and neither did the review of release 3.0's RTL changes.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - At 3,240 points (M = 810, 2 mod 4) the quarters u = 1 and 3 start two words into a row. A drain beat of
       four consecutive words then meets the radix-5 rotation with two words in one bank (beat 203, bank 2),
       about 400 beats collide and the lone transform grows to about 7,910 cycles.
     - high
     - The drain reads one aligned row a cycle and keeps the leftover words in a realignment register. Only
       the three wrap beats of an allocation cost a cycle.
     - Model check of the drain as it reads, all 53 lengths (``tests/test_model.py``); bench
       ``test=workload`` figure transform_cycles.
   * - O2
     - A loop of 12 or 13 cycles breaks the read and write phase rule: a user issued at cycle 0 writes its
       words while another user issued at cycle 12 reads the same bank.
     - medium
     - The loop is fixed by assertion (see R1 for how it is counted).
     - RTL assertions on the loop length and on banks never read and written in one cycle, active in every
       bench run.
   * - O3
     - Starting the drain during the last stage clashes with block floating point, because the header carries
       the exponent, known only after the last stage's peak.
     - medium
     - No early drain. Radix-2 stages issue two butterflies a cycle instead.
     - Model cycle figure and bench ``test=workload`` figure transform_cycles.
   * - O4
     - An 8-bit user field cannot number 273 one-PRB allocations of a carrier.
     - low
     - The user field is 9 bits (descriptor [29:21]), and the header carries the descriptor word.
     - Bench ``test=prb273`` (every header checked).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The loop list left out the second read cycle and the slot feed, so 14 cycles left only 4 for the
       butterfly and the lane, which need 5 to 7 at the slow corner.
     - high
     - The loop counts both. Slot select shares the staging cycle with the input shift, rounding and peak
       share the lane's last cycle, word assembly shares the write register: 7 cycles remain for butterfly
       and lane.
     - First synthesis and placed timing at SS with the loop at 14 (runs/); the loop assertion of O2.
   * - B2
     - With 14 um channels the macro row needs 284.6 um, but a 317 x 144 um outline leaves only 281 um west of
       the keep-out.
     - high
     - Channels of about 10 um that hold routing only, pins escaping over the macros on M5 and M7, buffers at
       the channel mouths. The outline script checks that the row fits with 5 um to spare.
     - CI floorplan check (``scripts/check_floorplan.py``) and the first placement's congestion map.
   * - B3
     - Feeding the IR analysis over every M7 strap shows under 1% and proves nothing; without M8 and M9 the SoC
       grid joins the block only at its edges. An edge-fed estimate gave 3.5% for the SRAMs alone.
     - medium
     - The analysis feeds each rail at the M7 strap ends on the north and south edges and the M6 strap ends on
       the east and west edges. M5 and lower layers carry more of the grid.
     - Sign-off ir with those power sources; the grid-share script for M6 and M7.
   * - B4
     - With single radix-2 issue only four lanes met 7,600 cycles, so the lane count could not steer the size.
     - medium
     - Dual radix-2 keeps every lane count within 7,600 cycles. The cell budget per unit and the levers are in
       the plan.
     - Cell count per unit at the first synthesis (runs/).
   * - B5
     - The two throughput figures used different windows.
     - medium
     - The specification defines both windows: the lone figure from the last input beat, the symbol figure
       from the first.
     - Bench ``test=workload`` prints both figures.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The drain's radix-4 overflows at full scale: at 12 points with every sample 32,767, each slot holds
       24,575 after the radix-3 stage and X[0] = 98,301 does not fit 16 bits.
     - high
     - The drain's radix-4 is a block-floating-point stage with its own input shift, counted in the exponent.
     - Model and bench ``test=fullscale``: full-scale DC and tone at all 53 lengths.
   * - L2
     - The drain straddle of O1, found independently.
     - high
     - As O1.
     - As O1.
   * - L3
     - A core reset alone in mid-traffic leaves descriptors and samples out of step, and boundary ready flops
       with a synchronous reset still read 1 at the first reset edge, so the equalizer completes a transfer
       that the engine drops.
     - high
     - The same registered reset that resets the logic gates the ready and valid outputs. After a core reset
       the next beats start a fresh allocation, and the integration notes require the equalizer to restart
       both streams with it. A framing tag was not taken, because the ports are the equalizer's existing
       interface.
     - Bench ``test=core_reset``: reset mid-allocation and mid-output, no transfer during reset, a descriptor
       in the first cycle after reset, later allocations correct.
   * - L4
     - Handing sets over could deadlock (four carriers of 3,240 + 36 leave three sets holding closed batches),
       and the user table had no bound.
     - high
     - A freed set goes first to the oldest closed batch. A batch closes when the allocation table is full.
       The table holds ``desc_ready`` low when full (see C1 for its size).
     - Bench ``test=l4`` (both cases under a 2,000-cycle output stall); model cycle run of the same cases.
   * - L5
     - A table write after clearing enable mid-batch takes the table's only port, and the remaining stages mix
       old and new twiddles.
     - medium
     - Table writes need enable clear and the engine idle. A refused write sets a sticky bit.
     - Bench ``test=enable``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Counting 14 cycles from the first read address to the last write puts the writes in window phases 1
       and 2. A butterfly of another user issued 12 cycles later reads in the same cycle, and if it reads the
       set that the first one writes, one bank gets a read and a write.
     - high
     - The loop is counted from each read cycle to its matching write cycle: reads in cycles 0 and 1, writes
       in 14 and 15, which are window phases 2 and 3.
     - RTL assertions of O2; bench runs with several users in a batch (``test=mix``, ``test=l4``).
   * - R2
     - An asynchronous reset assertion reaches synchronous logic and, through the port gating, the
       neighbours' handshake inputs inside their setup window.
     - high
     - Reset assertion is synchronized as well as release. The one registered reset drives the logic and the
       port gating, so the ports close in the cycle in which the logic enters reset.
     - Bench ``test=core_reset``; sign-off crossings (reset scheme) and timing of the gating paths.
   * - R3
     - A reset of one side of the ring handshake repeats or invents a register access.
     - high
     - Each domain's reset state is synchronized into the other. The core side ignores a request line that is
       already high after its reset until it has seen it low, and answers it RESET. The ring side answers
       RESET while it sees the core in reset.
     - Ring unit test (``tests/unit/ring``) and bench ``test=ring_reset`` and ``test=core_reset``.
   * - R4
     - A full order table lowers ``smp_ready`` before an accepted allocation has loaded, and the batch that
       would free the table can never close.
     - high
     - A full order table lowers only ``desc_ready``. A descriptor is taken only when it can be placed, and the
       samples of a taken descriptor can always finish loading.
     - Bench ``test=illegal`` (many error headers behind a loaded user) and ``test=l4``.
   * - R5
     - The ring has no back-pressure, but one access takes several ring cycles, so a second write sent at once
       is dropped or overwrites held data.
     - medium
     - One access outstanding on the whole ring; every access, refused ones included, returns a completion.
     - Ring unit test and every bench run (the bench waits for each completion and checks its status).

Changes after the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Change and the case checked
     - Severity
     - Reason
     - Covered by
   * - C1
     - The 64-entry order table and the 32-entry user table become one 32-entry allocation table in descriptor
       order, for legal and illegal allocations alike. Checked cases: the worst symbol mix, four carriers of
       3,240 + 36 points, and 1,092 twelve-point allocations with a 2,000-cycle output stall, in the cycle model
       with both sizes. None loses throughput, and the deadlock argument of L4 and R4 is unchanged, because a
       full table still lowers only ``desc_ready``.
     - low
     - The two tables were about 3,000 flip-flops, some 8,000 cells with their multiplexers, against a budget
       of 50,000 cells.
     - Model cycle figures (throughput chapter); bench ``test=l4``, ``test=illegal`` and ``test=prb273``.

Review of the lane change
-------------------------

The lane change (C2) was reviewed apart from its design: the review read only the requirements and the changed
chapters, and worked concrete cases through them at two, three and four lanes. Each finding gives the case, its
severity, the fix and the covering test, as above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At two lanes and 24 points (stages 3 then 2), output 3 of the dual radix 2 must take W. The lane table
       gave lane 1 the generator's second output, which is exactly 1.0 in dual mode, and the arithmetic
       chapter numbered the lanes 1 to 4, so word 4, slots 1 to 3, would have been written without a twiddle.
     - high
     - The specification now states what the RTL does: at two lanes output 2 bypasses the lanes, and lane 1
       takes output 3 with the generator's third output, which is W in dual mode. The lanes are numbered 0
       to L - 1 throughout, with a table of lane sources at two lanes. The RTL was already right.
     - Bench ``test=lengths`` at two lanes: every legal length bit for bit, among them every length with a
       dual radix 2 (the sign-off bench check).
   * - T2
     - The throughput chapter gave 4 M / r cycles for every stage and the largest cost per point for M = 3^k,
       which is false at two lanes (256 PRBs: 7,168 cycles, 2.33 a point). The verification chapter named no
       bench runner, define or figure at two or three lanes.
     - medium
     - The throughput chapter gives 8 M / r for a two-pass stage, the heaviest user and the worst mix at each
       lane count from the cycle model (``symbol_worst2`` and ``symbol_worst3``), and the bench figures. The
       verification chapter describes the lane define, the bench runner and the runs at each count.
     - Cycle model at 2, 3 and 4 lanes; bench ``test=workload`` at each count (``make bench-lanes``), whose
       figures the figure check holds to the model.
   * - T3
     - At two lanes a lone 3,072-point (256-PRB) transform takes about 8,050 cycles, above 7,600, and is
       slower than the 3,240-point one.
     - medium
     - The design is not changed. The throughput chapter gives the longest lone transform at each lane count
       from the model (at two lanes 3,072 points, 8,112 cycles in run cycles-1) and states that the requirement's bound names
       the 3,240-point transform, which holds at every count (7,449 cycles at two lanes). The 3,072-point
       figure is an open item.
     - Cycle model over every legal length; bench ``test=workload``, which times a lone 3,072-point
       transform (8,115 cycles at two lanes).
   * - T4
     - The chapters gave a turnaround of 16 cycles between a user's stages, while stage issue gives 36 cycles
       from first reads to first reads, and the throughput sum of 6,700 added up to 6,701.
     - low
     - The cycle model follows the stage issue of the RTL (pick, request slot, set-up of one cycle a stage,
       window boundary), so a lone user waits 32 cycles after a stage of a five- or six-stage length and 28
       after a shorter one, as in the RTL. In run cycles-1 the model gives 6,802 and 7,450 for the bench's
       6,801 and 7,449. The throughput chapter adds the costs up to the model's figure.
     - Bench ``test=workload`` at each count against the model (``scripts/bench_figures.py``).
   * - T5
     - A core reset between the two passes of a window: the reset list named no pass bit, so a kept bit would
       issue the first window after the reset as a second pass, and the check that holds a first pass's
       words could wait for a second pass that never comes.
     - low
     - The pass bit is cleared whenever a stage is loaded, and the active and pending stages are reset, so a
       stage always starts in pass 0. The pass checks compare each window with the one before it only, and
       their valid bit is reset. The reset section states both. The RTL was already right.
     - Bench ``test=core_reset``: 16 core resets across two-pass stages, each followed by a fresh batch
       checked bit for bit. It fails on the RTL with the pass bit kept across a stage load.
   * - T6
     - At three lanes another user's last writes reach the source set of a two-pass stage while the stage
       runs, so a check written from "its source is never written while the stage runs" fails on a legal
       case.
     - low
     - The argument is made per region: the source words of a stage are never written during the stage,
       because the users' regions are disjoint, while the set itself can be written.
     - The compute loop's assertion on the words a window read, in every bench run at two lanes.
   * - T7
     - Four-lane statements left in the plan's unit table, the module table and the arithmetic chapter, a
       pass-1 row that named outputs up to L + 1 + k for every lane, and the lane count called a parameter
       where builds set it by a define.
     - low
     - The tables and the arithmetic chapter speak of L lanes, the pass-1 row stops at k = r - 2 - L, and the
       chapters name both the parameter and the define that sets its default.
     - Review of the chapters; ``make synth-lanes`` and ``make bench LANES=N`` use the define.

Changes after the review of the lane change
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Change and the case checked
     - Severity
     - Reason
     - Covered by
   * - C2
     - The lane count becomes a parameter with a define for its default, and two lanes ship. Radix 4 and 5
       run in two passes at two lanes, radix 5 at three. Checked: every bench run at 2, 3 and 4 lanes, the
       equivalence proof of the netlist at each count, and both throughput targets at each count.
     - low
     - Two lanes give the fewest cells (55,634 synthesized, 64,017 placed, against 63,027 and 71,597 at four)
       while the lone 3,240-point transform (7,449 cycles) and the worst symbol (34,540) stay within their
       targets.
     - Run lanes-1; bench at 2, 3 and 4 lanes (``make bench-lanes``); the sign-off bench, coverage and mutant
       checks at two lanes.
   * - C3
     - At two lanes the twiddle generator builds only the powers of each pass: W and W^2 in the first, W^3 and
       W^4 in the second, which squares the W^2 kept from the first pass and multiplies it by W. Three and
       four lanes keep the full form. Checked: the bench bit for bit at 2, 3 and 4 lanes, the generator
       window bench, and the equivalence proof of the two-lane netlist.
     - low
     - The generator was the largest unit (9,942 placed cells) and built four powers where two lanes use
       two. It drops from 10,160 to 8,134 synthesized cells.
     - Run lanes-3; ``tests/unit/twiddle/run.sh``; bench at 2, 3 and 4 lanes (``make bench-lanes``).

Review of the generator change
------------------------------

The twiddle generator sized to the lanes (C3) was reviewed apart from its design, from the requirements, the
changed sections of the microarchitecture and arithmetic chapters, and the RTL of the generator and the compute
loop. The review worked these cases at two lanes, and the last one at three and four: both passes of a radix-5
window, a radix-4 stage, the dual radix 2 and radix 3, a core reset between the two passes of a window, a table
load through the ring while stages run, back-to-back windows of different radices with a single-pass window
after a two-pass one, and the full form. It found no case that fails, so this review adds no finding. The cases
are held by tests that stay in the unit tests:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Covered by
   * - Both passes of radix 4 and 5, radix 3, dual radix 2, and windows of random radix, phase and step,
       back to back or with gaps, at 2, 3 and 4 lanes
     - Generator window bench (``tests/unit/twiddle/run.sh``): 980 windows in compute-loop order, every
       twiddle against the model bit for bit; the top-level bench at each lane count
   * - A core reset between the two passes of a window
     - The window bench cuts about one window in ten with a core reset, at every slot, and the next window
       starts in the first cycle after it; the top-level ``test=core_reset`` cuts 14 of its 59 resets between
       two passes, and a probe bound into that run fails unless at least one reset does
   * - A second pass alone, or one cycle late
     - The generator's assertion on the pass spacing; the window bench must catch both faults
   * - A table write beside a twiddle request
     - The generator's table assertion; the window bench must catch the fault, and the ring's ``test=enable``
       shows that the ring refuses the write while work runs

Review of the ERRORS clear and test mode
----------------------------------------

The change of release 1.2 (STATUS_CLEAR bit 16 clears ERRORS, ID[7:0] is the revision, and the interface
chapter gains a test-mode section) was reviewed apart from its design, from the requirements and the changed
interface chapter alone. The review worked through these cases: a clear on the count edge of an illegal
descriptor, a clear at 65,535, a clear just before, just after and across a core reset, a ring reset during
the write, a read of ERRORS first after the clear, bits 8 and 16 in one write, a read of ID on each release,
and test mode with ``scan_mode`` alone, with ``scan_en``, and on leaving it. The faults it showed were fixed in
the chapter before the bench was written from it:

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A clear while illegal descriptors flow: neither the cycle in which a descriptor counts nor the cycle
       in which the clear acts was tied to a port event, so the value after the clear could not be predicted.
     - high
     - A descriptor counts on the third core edge after the edge that takes it. The clear acts on one core
       edge between the ring edge that takes its data word and the ring edge of its completion header, and a
       descriptor that counts inside that window may or may not be cleared.
     - Bench ``test=errors`` (70 clears in two passes of ``errors_burst``, each checked against its window);
       the ring node's unit bench ``tests/unit/errors/run.sh`` for the clear and the count on one edge
   * - E2
     - Test mode with ``scan_mode`` alone: the rule that the registers work as usual contradicted the open
       clock gates and the undefined state after a shift, and had no entry condition.
     - high
     - The ring node and the registers have no clock gate. The rule holds when test mode is entered idle and
       before any shift, with the streams idle and their outputs undefined.
     - Bench ``test=test_mode`` (register, table and clear accesses with ``scan_mode`` high)
   * - E3
     - A shift: the shift clocks, their phase and the reset levels were not given, so ``scan_out`` could not
       be predicted.
     - high
     - Both clocks run at the shift mode's 10 ns with both resets inactive, each chain on its own clock, and
       the integration notes give the chains.
     - Scan shift simulation through every chain of the placed and the routed netlist
       (``scripts/scan_shift.py``); bench ``test=test_mode`` (800 shift cycles with ``scan_mode`` high and low)
   * - E4
     - Leaving test mode: with the resets asserted after ``scan_mode`` falls, the block runs for some cycles
       from the shifted state and may take a descriptor or drive the ring.
     - medium
     - Both resets are asserted while ``scan_en`` is still high and stay asserted for three ring cycles after
       the test inputs fall.
     - Bench ``test=test_mode`` (reset values read back, table reloaded, case ``errors_small`` exact)
   * - E5
     - A core reset of 2.7 ns can fall between two ring edges and is then never seen on the ring side, and
       "the first cycle after a reset" had no reference edge.
     - medium
     - Each reset pin stays low for at least three ring cycles (15 ns). A reset ends on the second rising
       edge of its clock after the pin rises.
     - Bench ``test=core_reset`` and ``test=ring_reset`` (accesses and transfers in the first cycle after
       each reset, resets of 20 core cycles or more)
   * - E6
     - A ring reset that falls while a completion leaves cuts it after its header, which the chapter did not
       allow for.
     - medium
     - The chapter states the cut, and that the master treats a header without its data word as a lost
       completion.
     - Bench ``test=ring_reset`` and ``test=errors`` (ring resets at every ring cycle of a write)
   * - E7
     - The data word of a read completion whose status is not OK was not given.
     - medium
     - It is 0.
     - The bench's ring monitor, in every run
   * - E8
     - A clear in the first ring cycles after a core reset: one row said it acts normally, another that the
       ring side still answers RESET.
     - low
     - The clear acts normally once the ring side has seen the reset end.
     - Bench ``test=errors`` (a clear as the first access after a reset)
   * - E9
     - The register table said that the clear sets ERRORS to 0, where a count on the same edge leaves 1.
     - low
     - The table says that bit 16 clears ERRORS, and the outcome on a count edge stands in one place.
     - As E1
   * - E10
     - The revision wording said that every later release reads 0x02, and gave software no way to detect the
       clear on older releases.
     - low
     - Release 1.2 reads revision 0x02, and software checks that the revision is at least 0x02 before it
       relies on the clear.
     - Every bench run reads ID (0x1DF70102 on release 1.2, 0x1DF70103 on release 1.3)

Review of halt on error
-----------------------

The change of release 1.3 (CTRL[1] halt on error, ID 0x1DF70103) was reviewed from the interface chapter, the
plan and the sections Loading and Core side of the microarchitecture and ring chapters, without the RTL or the
bench. Taking edge T0, count edge T0+3 and write edge W are those of the interface chapter. The review worked
the three collision rows of the CTRL table cell by cell, an ERRORS clear on the halting count edge, two illegal
descriptors back to back, a core reset during the drain and the ID rules of every release, and found them
consistent. The exact edge of the clear cannot be seen at the ports, so a check of it needs the ring node's
unit bench, as for the ERRORS clear. The faults below were fixed in the chapters, with every number taken from
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A descriptor taken at T0 with the next one offered in the following cycle: the interface chapter took
       descriptors at least six core edges apart, Loading about five cycles from offer to transfer, and the
       bound that no descriptor follows the illegal one rested on the disputed figure.
     - medium
     - Loading gives the offer edge by edge. ``desc_ready_q`` is set no earlier than T0+5, so takes are at
       least six edges apart, and the spacing is stated there only. The bound needs only that edge to come
       after T0+3.
     - Bench ``test=enable,halt`` (no descriptor taken after the halting one, takes at least six core edges apart)
   * - H2
     - A descriptor waiting at the port after a halt, with enable set again on W: the bound "fifth core edge
       after the write edge" had no stated basis and W cannot be seen at the ports.
     - medium
     - A waiting descriptor is decoded again from W+1 and taken on W+5 at the earliest. W is at the earliest
       the fourth core edge after the ring edge that follows the one taking the write's data word, so the take
       comes no earlier than the ninth core edge after that ring edge.
     - Bench ``test=enable,halt`` (first descriptor after enable is set again, against the ring edge of the data
       word)
   * - H3
     - A grant raises ``desc_ready`` on the edge W on which software clears enable: the descriptor is taken
       on W+1, which the row on clearing enable forbade.
     - medium
     - The row allows exactly this one take, on the edge after the write edge. Halt on error shows that it
       cannot follow a count edge, because ``desc_ready`` is raised no earlier than T0+5.
     - Bench ``test=enable,halt`` (no descriptor taken after the completion of a write that clears enable). The take
       on W+1 is not observable at the ports.
   * - H4
     - CTRL = 0x1, an illegal descriptor taken at T0 and a write of 0x3: "sets halt while an illegal
       descriptor lies between its taking edge and its count edge" read both as a write edge inside that
       interval (always a stop) and as a write in flight (a stop that depends on the phase).
     - medium
     - The case is a descriptor taken while the write is in flight, between the ring edge of its data word
       and its completion header. A write edge before the count edge (T0 to T0+2) always stops the engine,
       and one on the count edge (T0+3) or later does not.
     - Bench ``test=enable,halt`` (both outcomes accepted, no other). The edge rule is not observable at the ports.
       The ring node's unit bench (``tests/unit/halt``) places the write edge from three edges before to three
       after the count edge and checks each outcome.
   * - H5
     - A write of TBL_ADDR = 0 during the drain after a halt: the table-write row read as if it were refused,
       where the ring chapter accepts writes of TBL_ADDR and TBL_LO at any time.
     - medium
     - Both table rows state that only TBL_HI is checked, and that TBL_ADDR and TBL_LO writes complete OK at
       any time, during the drain included.
     - Bench ``test=enable,halt`` (TBL_ADDR written during the drain, the table load after STATUS[0] rises)
   * - H6
     - ERRORS at 65,535, then CTRL = 0x3 and an illegal descriptor: the clear was tied to the count, which a
       saturated ERRORS does not make, and "ERRORS includes it" was false at saturation and after a clear.
     - medium
     - Enable is cleared on T0+3 whether or not ERRORS saturates. ERRORS includes the descriptor unless it
       was saturated on the count edge or cleared after it.
     - Bench ``test=illegal`` (a halt with ERRORS at 65,535), and the unit bench ``tests/unit/halt`` (the clear at 65,535 on its edge)
   * - H7
     - A re-enabling write cut by a ring reset during the drain: the row said that CTRL keeps 0x2 and also
       that the cut write may have taken effect, and it let an illegal descriptor count during the drain.
     - low
     - CTRL keeps 0x2 unless a CTRL write cut by the reset took effect. The halt's independence of the ring
       side is stated once, with the mechanism.
     - Bench ``test=enable,halt`` (ring reset during the drain, CTRL read back)
   * - H8
     - A write that clears halt on the count edge halts with CTRL = 0x0, and a write after it lets later
       descriptors be taken: the chapter and the plan stated the outcome of a halt without condition.
     - low
     - Both hold unless a CTRL write is in flight at the count edge, and the final CTRL value also needs
       enable to be set only after STATUS[0] rises.
     - Bench ``test=enable,halt`` (CTRL writes across the count edge, each outcome of the table accepted)
   * - H9
     - "sets enable to the written bit 0 again" read as "sets enable to 0 again", against a read of 0x3 in the
       first column of the table.
     - low
     - The chapter says bit 0 and bit 1 of the written data.
     - As H8

Review of the re-pipelined RTL
------------------------------

The RTL of release 2.0, re-pipelined for the 904 ps clock, was reviewed apart from its design, from the
requirements, the RTL of this release and of release 1.3 (commit 9ac3358), and the chapters that describe the
change. Release 1.3's RTL ran beside the current one on the same inputs in every run of the top-level bench at
two, three and four lanes, and every port, every access and write of the twelve data macros, every stage result
and the engine status were compared in every cycle. They never differed. A probe bound into the block held every
access of the compute port to the window that the address generator had presented (reads in W and W+1 from
the source set, writes in W+14 and W+15 to the destination set), allowed no read of a word whose write was
still due, and compared the peak of every stage, in W+16 after its last window, with the largest magnitude
among the words that the stage wrote. The butterfly with the input shift, the lanes, ``bfp`` and the twiddle
generator were compared with release 1.3's units on random inputs that draw full-scale values often. The
review then worked the seven cases listed further down. It found the two faults below, and V1 is older than
this release, since release 1.3's RTL fails in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A core reset cuts a window of the first stage after its reads of set 0, and a twiddle table entry is
       then written while the engine is idle. A table write that falls in window cycle 0 clocks the compute
       loop, whose select flops take the second read group of the cut window from a register that the reset
       does not clear, and the loop clock then stops with a macro of set 0 selected. The samples of the next
       allocation that go to that bank are written at the cut window's row with the loop's stale write data,
       and 75 of the 83 output beats of a 25-PRB and a 2-PRB user differ from the model. The Reset section of
       the microarchitecture chapter states that a core reset drops all work in flight and that nothing reads an
       unreset register before a valid bit marks it.
     - high
     - The compute loop clears its second read group (``second_read_ce``) with ``core_rst``, which the loop
       clock gate passes, so that a loop clock edge in window cycle 0 before the first window selects no
       macro. The Reset section names it with the window valid bits. The fix is in the RTL after the commit
       of release 2.0, whose layout keeps the fault. Release 2.1 lays it out in metal from four spare cells
       of release 2.0's layout and is signed off (runs metal-2 and signoff-8).
     - Review bench run ``table_cut`` (``tests/unit/review/run.sh``), which fails on release 2.0's RTL and on
       release 1.3's. It is judged by its own checks without the lockstep, since release 1.3 keeps the fault.
       ``make v1-check`` runs it in ``make check`` with the probe, beside run ``table_cut_reset``, which adds
       the core reset of the workaround in the integration notes (Errata) and passes on release 2.0's RTL and
       on the fix (run v1-1). ``make table-cut-netlist`` runs the case at the ports of the routed netlist: it
       fails on release 2.0's and passes on release 2.1's (run gatecut-1)
   * - V2
     - The clock gates of the RTL against the table of the Clock gates section of the microarchitecture
       chapter: the address generator's ``u_phase_clock_gate``, which holds the phase base after the next
       wrap (``phase_sum``) and opens at a stage load and in window cycles 1 and 2, is missing from the table.
       The clock tree chapter counts 61 gates, where release 1.3 has 63 and this release 64.
     - low
     - The row of ``addr_gen`` in the table names ``u_phase_clock_gate`` with the phase base after the next
       wrap, and the clock tree chapter gives 64 gates (both in the chapters of release 2.0).
     - ``tests/unit/review/check_clock_gates.py`` in ``tests/unit/review/run.sh`` and ``make check``, which
       failed on the chapter as reviewed and passes on release 1.3's RTL and chapter

The cases that pass are held by runs of ``tests/unit/review/run.sh`` at two, three and four lanes, each in
lockstep with release 1.3's RTL and with the probe, and by the scan check of the placed design:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Covered by
   * - A radix-5 stage of one user followed directly by a dual radix 2 stage of another
     - Cases ``order`` and ``pairs`` from the model (radix-5 users of 10 to 250 PRBs beside dual radix 2 users
       of 2 to 250 PRBs), bit for bit through the top-level bench, with two or three such windows at every
       lane count. The run fails if none occurs.
   * - A second pass four cycles after its first through the shared squarer and cube, also where the first
       pass follows another user's stage directly
     - The same cases (714 and 984 second passes at two lanes, 14 and 13 of them right after a stage change),
       every run of the top-level bench, and the twiddle generator against release 1.3's for a million cycles
       of random phases at two and four lanes
   * - The last window of a stage and the first window of the next on the set that it writes
     - The probe in every run, with 6 and 10 such stage changes in the two cases and 33 in ``test=lengths``:
       every write 14 cycles after its read, and no read of a word before its write
   * - A core reset in mid-window
     - Review bench run ``cuts``: a core reset at each of the 516 cycles from the first window to the last
       output beat of a 25-PRB and a 2-PRB user, each followed by the whole case bit for bit, and no access,
       write or peak of a window presented before the reset. With a table write after the reset the case fails
       (V1).
   * - A peak after the last slot of a stage
     - The probe in every run: each stage's peak comes in W+16 after its last window, three cycles after the
       last lane output, for every radix and the half window of a dual radix 2, and equals the largest
       magnitude that the stage wrote. Case ``longest`` holds the six stages of the 270-PRB transform.
   * - A halt (CTRL[1]) and an ERRORS clear during the longest transforms
     - Review bench run ``halt`` on the 256-PRB and the 270-PRB transform: an illegal descriptor taken under
       CTRL = 0x3 while the transform computes halts the intake (CTRL 0x2, ERRORS 1), the clear gives ERRORS 0
       before the transform's first beat leaves, the next descriptor waits until enable is set again, and
       every beat matches the model
   * - Scan shift and capture through the new registers and clock gates
     - ``scripts/scan_shift.py`` on the placed netlist of this release shifts all 16 chains (11,274
       registers, among them ``phase_sum`` behind ``u_phase_clock_gate``). Each of the 64 clock gates of the
       netlist takes its test enable from ``scan_mode`` or ``scan_en``, so the gates stay open for capture,
       and ``test=test_mode`` runs in lockstep with release 1.3.

Review of the metal fix of release 2.1
--------------------------------------

Release 2.1 is release 2.0's routed database with the fix of V1 made in metal: four spare AO22 cells, each used
as an AND2, gate the functional input of one register of ``second_read_ce`` with the inverted core reset. The fix
was reviewed apart from its design, from the requirements, the Reset section of the microarchitecture chapter,
the resets, registers and test mode in the interface chapter, the RTL change (commit 0ee3ae8), the patch,
and the routed netlists of releases 2.0 and 2.1. The routed netlist of release 2.1 ran beside the fixed RTL on the
same inputs, from random register values, and its ports and the select, write enable, row and write data of the
twelve data macros were compared with the RTL's in every cycle. The review worked the cases below and found
none that fails, so it adds no finding.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Covered by
   * - A core reset whose first cycle falls in window cycle 0, 1, 2 and 3, each after 2, 30 and 60 windows of a
       25-PRB and a 2-PRB user with a second read group loaded, then table writes until one falls in window
       cycle 0 with none in cycle 3, then the case again
     - Run ``window_cuts`` (``tests/unit/review/run_netlist.sh``, ``make review-netlist``): after each of the 12
       resets the second read group is clear, no macro is selected after the writes, and the 83 output beats
       match the model, on the fixed RTL and on release 2.1's netlist with no difference from the RTL. On
       release 2.0's RTL it fails with a macro selected after the writes and 75 beats that differ, and on the
       netlist with the patched inputs forced back to their base nets (``+unpatched``) it fails as well
   * - Random register values at power-up, then the table load of the bench
     - Every run above starts from random values. Release 2.0's RTL selects a macro at the first table write in
       window cycle 0 of the load, which its assertions report, and the fix does not
   * - TBL_HI writes of a wrong entry while the 270-PRB transform computes, in every window cycle
     - Run ``refused_writes``: 133 writes, at least 29 in each window cycle, each completes REFUSED, STATUS[8]
       is set, TBL_ADDR keeps its value, and the output of the transform and of a second pass of the case
       match the model, on the fixed RTL and on release 2.1's netlist with no difference from the RTL
   * - A core reset alone and a ring reset alone in mid-traffic, and an access in the first cycle after each
     - The locked testbench's ``test=core_reset`` (among its resets one across a TBL_HI write at 49 points) and
       ``test=ring_reset`` on release 2.1's netlist, every beat as the model and no difference from the fixed
       RTL
   * - Scan shift and capture through ``second_read_ce`` and the loop clock gate
     - ``scripts/scan_shift.py`` on release 2.1's netlist shifts all 16 chains (11,274 registers), and
       ``test=test_mode`` runs on that netlist. The AO22 cells feed the D pin of the scan flip-flops, whose
       scan multiplexer is inside the cell, so shift never passes them. Their reset input comes from the two
       plain flip-flops of the core reset synchronizer through four inverters, with no term of ``scan_mode``
       or ``scan_en``, so it is the synchronized core reset in functional mode, in shift and in capture, and
       capture loads exactly what the fixed RTL gives
   * - The patch against release 2.0's netlist
     - ``tests/unit/review/check_metal_patch.py``: only the four spares and the D pins of the four registers
       differ, and only the four new nets are added. Each spare had its inputs on its own tie-low net and its
       output unconnected in release 2.0, and each patched D is the inverted core reset AND the base's D, as
       in the fixed RTL

Release 3.0
-----------

Release 3.0 changes the RTL of release 2.1 (commit 64aa322) in four units for the 813.8 ps grade: the ring
node's input decode without ``ring_in_valid``, the drain's output registers behind ``u_data_clock_gate`` and
``u_frame_clock_gate``, the butterfly's input sums in full adders with a split final sum, and the twiddle
generator's Booth digits coded and registered in cycle 1. These changes were reviewed apart from their design,
from the requirements, the interface chapter and the difference of ``rtl/`` against release 2.1. Each changed
unit and the whole block ran beside release 2.1's copy on the same inputs, and every output was compared in
every cycle. No case failed, so the review adds no finding.

``make review-30`` runs ``tests/unit/review/run_release30.sh``. It extracts release 2.1's RTL with its modules
renamed, and runs two benches in the simulator:

- ``release30_units_tb.sv`` compares the butterfly, the twiddle generator and the ring node with release 2.1's
  for a million core cycles. The butterfly and the generator get random operands that often take full-scale
  values, every radix code and both passes, with butterfly resets at random. The ring node gets random packets
  on both clocks with core and ring resets at random. All outputs and the ring node's state, request, framing,
  hold and completion registers are compared.
- ``release30_tb.sv`` runs the block beside release 2.1's. It compares every port, every access and write of
  the twelve data macros, the butterfly and generator outputs and the drain's valid, skid and done flags in
  every cycle, and it checks every output beat against the model.

A run fails on any difference, on a beat that differs from the model, on a case that did not occur, and on a
hang. It also fails on an assertion that the current RTL raises and release 2.1's copy does not raise in the
same instant. The same runs are repeated on copies of the RTL with one fault in each changed unit (the
completion header sent over a forwarded word, a carry lost in the butterfly's upper half, the sign of the
generator's Booth digits, and the data gate enabled by ``out_ready`` alone). Each copy must fail, and they
fail 4 to 7 of the 7 runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - Latency and reset of each changed unit
     - The butterfly takes 4 cycles and the generator 8, as in release 2.1. The drain's flags and the ring
       node's registers follow release 2.1's in every cycle through each reset of the unit benches and of the
       block runs.
   * - The 14-cycle loop at radix 2, 3, 4 and 5
     - Case ``radices`` (PRB lengths 16, 2, 5, 8, 240, 1, 25 and 4 on three carriers) at 813.8 ps and 904 ps
       presents 32 dual radix 2, 2,164 radix-3, 3,144 radix-4 and 1,416 radix-5 windows in run ``radices``.
       Every macro access, and so every write 14 cycles after its read, is the same as in release 2.1.
   * - out_ready held high, toggling every cycle, random, and low for 1,500 of every 1,800 cycles
     - Run ``radices`` plays the case once under each pattern, with 3,644 beats checked against the model.
   * - A core reset alone in mid-traffic, out_ready low at its release, and a descriptor, a sample beat and a
       ring access in the first cycle after it
     - Run ``core_resets``, with 23 resets in steps of 29 cycles over case ``cuts`` and 7 over case
       ``radices``, with stray ring traffic. The streams offer their first words from the edge that releases
       the pin, and no transfer takes place during the reset or in the first cycle after it.
   * - A ring reset alone in mid-traffic and inside a packet, and an access in the first ring cycle after it
     - Run ``ring_resets``, with 6 ring resets while case ``radices`` plays under random out_ready. Each
       cuts a read of the master, and the stream output stays equal to the model.
   * - Every ring input case of the changed decode
     - The ring node unit bench. It covers headers for this node and for another, data words, completions
       passing, idle cycles, back-to-back packets, requests during an access and during a completion, words
       behind a held word, a write header without its data, the RESET status, and ring resets inside and
       between packets. A word forwarded while the output is free leaves one ring cycle later.
   * - Scan capture and shift through the new clock gates
     - Run ``scan``. With ``scan_mode`` high and ``scan_en`` low, and then in shift, both gates and the drain
       clock pass every core edge with out_ready low and toggling. Ring accesses complete as in functional
       operation, and after the exit of the interface chapter the case plays again bit for bit.
       ``scripts/scan_shift.py`` on a routed netlist of this RTL (both new gates, the coded digit registers)
       shifts all 16 chains (11,326 registers). Both gates take the test enable net of the other gates of
       ``out_unit``.

Both copies raise the buffer assertion (two ports on one macro) for about 100 core cycles in four-state
simulation at 813.8 ps. This starts at the first table write after the first reset, which clocks the compute
loop while its select flops hold unknown values. The two releases behave the same, it is outside the changed
units, and no port or model check fails, so it is recorded here as an open item and not as a finding.
In run ``scan`` at 813.8 ps the selects are known again from the third table write on, and the assertions do
not occur in the run at 904 ps. Software loads all 256 entries before it sets CTRL.enable, so a legal
start-up always clears them. A start-up that enables the engine after fewer than three table writes was not
run.

Faults in the plan of release 3.0
---------------------------------

Five faults were found in the plan of the 1,228.8 MHz grade before its layout. Each is handled by the run or test
named.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault in the plan
     - Handled by
   * - The grade's period in the bench, the netlist simulations and the power workload: the design file held
       904 ps, the project's bench runner passed no period, and the four-state reset check had 904 ps written in
       its testbench
     - A design file for each grade (``design.json`` at 0.8138 ns, ``design_1105.json`` at 0.904 ns), which
       sign-off's bench, netlist simulations and power workload read (run signoff-10). ``scripts/run_bench.py``
       passes the design file's period (``tests/test_run_bench.py``), and at 813.8 ps it shows the locked
       bench's halt sweep failing to span its window (run bench-1). The reset check takes the period from the
       design file (``make reset-check``, ``make reset-check-1105``)
   * - IR drop at the faster clock: sign-off analyses the specification's 6 mW per SRAM, full load at
       1,105.92 MHz
     - The project's own run at 6.67 mW per SRAM with the workload's activity at 813.8 ps, at SS (``make
       ir-grade``, runs ir-grade-1 to ir-grade-3)
   * - The SRAM clock lead of up to 45 ps, sized at 904 ps from the write pins' setup slack
     - ``scripts/sram_budget.tcl`` at 813.8 ps: input setup 47.4 ps or more at SS, input hold 12.5 ps or more
       at FF, so the bound stands (run budget-1)
   * - The supply pins at the block's edges, which a new floorplan could move
     - ``scripts/check_pins.py`` in ``make routed-checks`` holds all 406 pins, VDD and VSS included, and their
       712 shapes to release 1.3's abstract (run signoff-10); the grid and its feed points are release 2.0's
   * - The ring's cycle timing under the timing model fix: a register in front of ``ring_in_valid`` would
       delay every forwarded word
     - The ring node's change keeps the port on one gate input without a register; ``make ring-equivalence``
       proves it equal to release 2.1's from the resets, ``tests/unit/ring/run.sh`` and the locked bench's ring
       runs pass, and the review's ring run checks a forwarded word one ring cycle later (run tmodel-2, section
       above)
