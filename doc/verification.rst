Verification
============

The top-level testbench is ``tb/arganil_idft_tb.sv``, release 1.3's bench, which the specification now holds
locked with its cases in ``tests/cases/``. It drives
``arganil_idft`` at its ports only and checks it against the interface chapter of the specification and against the reference model. The model writes the
stimulus and the expected output of every case into ``tests/cases/``, and the bench compares every output
beat with it exactly, in order. Everything else the bench checks (framing, headers, handshakes, registers,
the ring protocol, the reset rules) it derives from the specification itself, so a fault in the vectors is
found as well as one in the design.

Testbench
---------

The bench instantiates the block once as ``dut`` with its default parameters, and reaches nothing inside it.
The lane count is the default of ``TWIDDLE_LANES``, set by the define ``ARGANIL_TWIDDLE_LANES`` (2 unless the
build defines it), so the sign-off checks, which build without defines, run the shipped two lanes and the
bench runner builds three and four lanes with ``+define+ARGANIL_TWIDDLE_LANES=N`` (lane counts, below).
``core_clk`` takes its period
from the plusarg ``+period_ns`` (0.904 ns), and ``ring_clk`` runs at 5.0 ns with a first edge 1.3717 ns
after time zero, so the two clocks never keep a fixed phase. ``ring_id`` is strapped to a different value
in each run. ``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0 outside the test-mode run (below), and
``scan_out`` is never checked, because after chain stitching it carries the last flip-flop of each chain.

The bench drives every input and samples every output at the falling edge of the clock of its interface.
A transfer is counted at the falling edge before the rising edge that takes it, when valid and ready are
both high. Because nothing changes on the rising edge itself, the same bench runs unchanged on a netlist
whose clock tree adds delta cycles.

.. list-table:: Parts of the testbench
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Function
   * - Descriptor and sample drivers
     - Two independent sources that play ``desc.hex`` and ``smp.hex`` in order. Each can leave random gaps
       in valid, and holds valid and data until the beat is taken. Between beats the data inputs carry
       random words.
   * - Output checker
     - Drives ``out_ready`` (always high, random with a set percentage, or held low for a stall), compares
       each beat with ``out.hex``, and checks framing and header fields from the descriptors.
   * - Ring master
     - Sends one request at a time, waits for its completion, checks its form and status, and loads the
       twiddle table from ``tests/cases/twiddle_table.hex``.
   * - Ring monitor
     - Accepts on ``ring_out`` only the completion of the access in progress and the words sent for
       another node, and checks the timing of both.
   * - Watchdogs
     - A run fails after 60,000 core cycles without any transfer while work is pending, after a ring
       access without completion for 600 ring cycles, and after 1,500,000 core cycles in all.

Every run starts with both resets low for 12 ring cycles, reads ID, STATUS and CTRL, passes one read and
one write for another node through the ring, loads the 256 table entries (TBL_ADDR once, then TBL_LO and
TBL_HI for each, every completion OK), reads TBL_ADDR and TBL_LO back and sets CTRL.enable. The enable run
does the same steps one at a time between its register checks. Every run ends by reading ID, CTRL, DONE,
ERRORS and STATUS. A plusarg ``+test=A,B`` plays run A and then run B after a single start, the start of A.

Vector files
------------

A case is a folder of four files, read with ``$readmemh``. Before it plays a case, the bench checks that
the files agree with each other and with the descriptor rules: ``3 len`` sample beats per descriptor, one
header per descriptor with the descriptor word (reserved bits 0) and the error bit that the bench itself
derives, and data beats with ``out_last`` on the last one only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents, one value a line
   * - ``count.hex``
     - Three lines of 8 hex digits: descriptors, sample beats, output beats
   * - ``desc.hex``
     - Descriptor words, 8 hex digits
   * - ``smp.hex``
     - Sample beats, 32 hex digits
   * - ``out.hex``
     - Output beats, 33 hex digits: the first is ``{2'b00, out_last, out_hdr}``, then ``out_data``

A missing or short file fails the run.

The case ``peak_limits`` holds the shift rule of the arithmetic chapter to its edges. For a next stage with
limit L, the least peak that needs a shift above s is L for s = 0 and L 2^s - 2^(s-1) above it. Each
allocation holds exactly one peak, of that edge or one less, and zeros elsewhere. The peak is either a
loaded sample or output 0 of one butterfly of the first stage, which is an exact sum and is never twiddled,
so the model confirms it to the unit. It is placed once in slot 1 on I and once in slot 2 on Q with a
negative sign, so that it falls on either parity of the cycles of its stage.

.. list-table:: Edges in ``peak_limits``
   :header-rows: 1
   :widths: 24 16 24 36

   * - Peak of
     - Lengths (PRB)
     - Next stage
     - Shifts whose edges are tested
   * - Loaded samples
     - 1, 4, 5
     - Radix 3, 4, 5
     - 0, 1, 2
   * - First stage output
     - 1
     - Drain
     - 0, 1
   * - First stage output
     - 2
     - Radix 2
     - 0, and 1 from below
   * - Second stage output
     - 2
     - Drain
     - 0
   * - First stage output
     - 3, 4, 5
     - Radix 3 (after 3, 4 and 5)
     - 0, 1
   * - First stage output
     - 16
     - Radix 4
     - 0, 1
   * - First stage output
     - 20
     - Radix 5
     - 0, 1, 2

The other edges cannot be reached this way. The drain's edge for s = 2 (32,766) lies above any value that a
stage can write, and the edges of radix 3 and 4 for s = 2 after a stage, and of radix 2 for s = 1 from
above, need a twiddled output close to full scale.

Two cases serve the ERRORS clear. ``errors_small`` holds three illegal descriptors of three kinds between
two legal users, for exact counts. ``errors_burst`` holds 1,500 illegal descriptors with a one-PRB user after
every tenth. Seven in ten have length zero and no samples, so that they count every few core cycles and many
count edges fall inside the window of a clear. The others drop samples: a length with a prime factor above
5, an allocation that ends past PRB 273, and three of length 271.

Three cases serve the halt on error. ``halt_stream`` holds 20 descriptors, eight of them illegal and of every
kind, among legal users of one to six PRBs. Counted from 0, the illegal ones are descriptors 3, 6, 7, 10, 12,
15, 17 and 18, so two pairs stand back to back, and descriptor 12 has a length of 271 PRBs (813 sample
beats). ``halt_sweep`` repeats 48 times an illegal descriptor of length zero followed by two one-PRB users,
so that each unit places one count edge against one register write. ``halt_small`` holds one illegal
descriptor of length zero (descriptor 1) between legal users. ``python3 -m model.gen_vectors NAME ...`` writes
the named cases alone and leaves every other folder, the table and the case list as they are.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Fails when
   * - Output data
     - A beat differs in any bit of ``out_data``, ``out_hdr`` or ``out_last`` from ``out.hex``, or comes
       after the last expected beat.
   * - Output framing
     - An allocation does not start with a header, a header's descriptor field, error bit, exponent of an
       error header or bits [127:41] are wrong, or ``out_last`` is not on the last data beat or the error
       header.
   * - Output hold
     - ``out_valid`` falls, or the beat changes, while ``out_ready`` is low (except across a core reset).
   * - Sample order
     - A sample beat is taken before the descriptor it belongs to was taken at an earlier edge.
   * - Sample intake
     - A sample beat of a taken descriptor is offered for 3,000 cycles and not taken.
   * - Disabled intake
     - A descriptor is taken between the completion of a write that clears CTRL.enable and the next write
       that sets it, or between a core reset and the write that sets it.
   * - Reset ports
     - ``desc_ready``, ``smp_ready`` or ``out_valid`` is high from the second core edge after
       ``core_rst_n`` falls to the second edge after it rises, or ``ring_out_valid`` likewise for
       ``ring_rst_n``.
   * - Completion form
     - A completion names another node, opcode or address, has a status above 3, has no data word in the
       next ring cycle, or carries data for a write or with a status other than OK.
   * - Ring words
     - A word appears on ``ring_out`` that is neither the completion of the access in progress nor a word
       that the node must not consume, or such a word does not appear unchanged exactly one ring cycle later
       (two when it meets a completion's data word). The node consumes only read and write requests for its
       own number, so a word for another node, or a word for this node with another opcode, must pass.
   * - Descriptor spacing
     - Two descriptors are taken less than six core edges apart (microarchitecture chapter, Loading).
   * - Halted intake
     - After an illegal descriptor taken while CTRL.halt is known to be 1, ``desc_ready`` is high or a
       descriptor is taken before a CTRL write that sets enable again has been sent, or the first descriptor
       after that write is taken before the ninth core edge after the ring edge that follows the one that
       takes the write's data word.
   * - Registers
     - ID differs from 0x1DF70103 (0x1DF70102 on release 1.2), CTRL from both bits of the last value
       written (enable cleared by a halt, both bits by a core reset), DONE from the headers received since
       the last core reset (modulo 2^16), ERRORS from the illegal descriptors taken since the last core reset
       or clear (saturating), or STATUS from idle with the expected sticky bit.

Runs
----

Each run is one set of plusargs. The design review findings that a run covers are named by their
identifiers in the design review table.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Run
     - Stimulus
     - Checks beyond every run's
     - Covers
   * - ``test=workload``
     - Case ``lone3240``, then ``lone3072`` (the longest lone transform at two lanes), then ``symbol_worst``,
       ``symbol_worst3`` and ``symbol_worst2`` (one symbol each of a heavy four-carrier mix, the worst at two
       lanes in ``symbol_worst2``), all at full input rate with ``out_ready`` always high. With
       ``+cases=tests/cases/worst_mix_lanes34`` the three symbol cases are each one symbol of the worst mix
       at three and four lanes.
     - Prints the two throughput figures (below), and the cycles of the lone 3,072-point transform, which
       have no limit.
     - O1, O3, B5, L2, T2, T3
   * - ``test=lengths``
     - Case ``lengths``: one allocation of each of the 53 legal lengths at full rate.
     - Every length's output bit for bit.
     - O1, L2
   * - ``test=mix +seeds=1,2``
     - Case ``mix_random`` once for each seed, with random valid gaps of 10 to 40% and ``out_ready`` high 50
       to 90% of cycles, both taken from the seed.
     - Hold rules under random back-pressure.
     - R1
   * - ``test=prb273``
     - Case ``prb273``: 273 one-PRB allocations in one carrier.
     - Every header, including the 9-bit user field.
     - O4
   * - ``test=l4``
     - Cases ``l4_big`` (four carriers of 3,240 and 36 points) with ``out_ready`` held low for 2,000 cycles
       after the first header, and ``l4_small`` (1,092 allocations of 12 points) with the same stall after a
       quarter of its output.
     - No deadlock (watchdog), sample intake under a full engine.
     - L4, R1, R4
   * - ``test=illegal``
     - Case ``illegal`` with 15% input gaps and 70% ``out_ready``. Then the same case followed by 65,540
       descriptors of length zero, with the output held for the first 6,000 cycles. Then case ``halt_small``
       with CTRL = 0x3 while ERRORS holds 0xFFFF. Then an ERRORS clear and case ``errors_small``.
     - ERRORS equals the illegal descriptors exactly, then saturates at 0xFFFF. DONE wraps. The samples of
       the loaded allocations finish while error headers fill the order table. The saturated count still
       halts the intake at the illegal descriptor (halt checks, below). The clear at 0xFFFF leaves 0 in the
       first read after it, and ERRORS then counts 3.
     - R4, H6
   * - ``test=fullscale``
     - Case ``fullscale``: full-scale DC and a full-scale tone at every legal length. Then case
       ``peak_limits``: 98 short allocations, each with one peak placed on one side of a shift edge of the
       block floating point (below).
     - No overflow (exact output). Every shift decision at its edge, seen in the exponent and the data.
     - L1
   * - ``test=core_reset``
     - Case ``reset_after``. A core reset in the middle of the samples of its longest allocation, with a
       CTRL write and a SCRATCH read during the reset. After the release a SCRATCH write in the first ring
       cycle, then ``reset_after`` from its start with its first descriptor and beat offered from the first
       cycle of the reset on. A second core reset in the middle of the output of the longest allocation,
       with ``out_ready`` at 80% and a SCRATCH write crossing the reset, and ``reset_after`` again. Then 49
       TBL_HI writes of a wrong table entry 0, each crossed by a core reset asserted 48 down to 0 core cycles
       after its data word, with the right entry written back after every OK, and ``reset_after`` once more.
       Then case ``reset_pass`` (a 16-PRB user in one batch, a 25-PRB user in the next) cut by a core reset
       at 16 points, eight consecutive cycles in the second radix-4 stage of the first user and eight in the
       second radix-5 stage of the second, counted from the first input beat, each followed by
       ``reset_pass`` from its start.
     - Ring accesses during the reset complete with RESET. The access after the reset is OK with effect, or
       RESET without effect and then OK when sent again. Registers are back at their reset values (CTRL 0, ERRORS, DONE, TBL_ADDR, SCRATCH 0),
       so the crossing access is not repeated. Nothing is taken until CTRL.enable is written. The following
       allocations are exact without reloading the table. The table writes get both OK and RESET, and a
       write answered RESET has left the table unchanged (the last ``reset_after`` is exact). Every
       ``reset_pass`` after a cut is exact, with no assertion of the passes firing.
     - L3, R2, R3, T5
   * - ``test=ring_reset``
     - Case ``mix_random`` with gaps and back-pressure. During it, ring resets that cut a SCRATCH write
       between its header and data word and then at every ring cycle of the access, a read sent while the
       ring reset is held, and an ID read in the first ring cycle after each reset.
     - No completion of a cut access ever appears. The request during the reset is ignored. The first read
       completes OK. SCRATCH holds the old or the new value, the new one when the completion had arrived.
       CTRL stays set and the stream is exact.
     - R3, R5
   * - ``test=enable`` (first part of ``test=enable,halt``)
     - Register map checks and a table write while enabled and idle. Then case ``enable_mix`` with only its
       first two descriptors offered, CTRL.enable cleared in the middle of the second one's samples with the
       output held, and the remaining descriptors offered while the engine is disabled.
     - Writes to read-only and unmapped addresses, and a write header without its data word, give
       BAD_ADDRESS with no effect. Words for this node with each of the 14 opcodes that are not requests
       (a completion header with its data word) pass unchanged, unanswered and without effect. Unnamed bits and write-only registers read 0, and CTRL[1] reads back as written. A request sent while the node
       holds another comes back unchanged one ring cycle later and the first completes. A word for another
       node that arrives as a completion leaves comes out one cycle late, behind the completion. A table write
       while enabled, or while work is held, gives REFUSED, sets STATUS[8] and leaves TBL_ADDR. Once STATUS
       shows idle, with exactly the two allocations taken before the write drained, the same write is
       accepted and TBL_ADDR advances. A STATUS_CLEAR write with bit 8 at 0 leaves the sticky bit, and one
       with bit 8 at 1 clears it.
       After enabling again the rest of the case is exact.
     - L5
   * - ``test=halt`` (second part of ``test=enable,halt``)
     - Case ``halt_stream`` with halt at 0, with 20% input gaps and 80% ``out_ready``. Then the same case
       under halt, four sweeps of ``halt_sweep`` and core resets around a halt in ``halt_small`` (halt on
       error, below).
     - With halt at 0 every illegal descriptor passes and CTRL reads 0x1. Under halt every check of the
       section below.
     - H1 to H5, H7 to H9
   * - ``test=errors``
     - Case ``errors_small`` and STATUS_CLEAR writes with neither bit, bit 16, bit 8 and both, the sticky bit
       set by a table write while enabled. Case ``errors_burst`` without gaps, then with 30% gaps and 70%
       ``out_ready``, with a clear after every 20 to 80 ring cycles of intake (below). A clear completed just before a core
       reset, clears crossed by a core reset 48 down to 0 core cycles after their data word in steps of 3, and
       a clear as the first access after a reset, each followed by ``errors_small``. Ring resets that cut a
       clear between its header and data word and at every ring cycle of the access, each after
       ``errors_small``.
     - ERRORS is read as the first access after every clear. Each bit acts alone, and a write without it
       leaves its register. Every clear in the burst drops a count within its window (below). ERRORS is
       0 after every core reset and then counts exactly the descriptors taken since. A clear crossing a core
       reset completes OK or RESET, and both are seen. After a cut clear ERRORS reads 0 or the count before
       it, 0 when its completion had arrived, both are seen, and the exact count that follows shows that no
       clear acted twice.
     -
   * - ``test=test_mode``
     - Case ``errors_small``, then test mode (below), then ``errors_small`` again.
     - With ``scan_mode`` alone every access completes as in functional operation and STATUS reads idle.
       After leaving test mode every register reads its reset value and the case is exact.
     -

The clears of the errors run are checked against the timing in the register section of the interface
chapter. An illegal descriptor counts on the third core edge after the edge that takes it, and the bench
knows that edge. A clear acts on a core edge between the ring edge that takes its data word and the one that
launches its completion header, which the bench cannot see. So it drops at least the descriptors whose count
edge comes before the first of these ring edges, and at most those whose count edge comes before the second.
After each clear the descriptor stream pauses until everything taken has counted, and the count then read
gives the number dropped exactly. A read is held to the same kind of window, between the ring edge that
takes its request and the one that launches its completion. On the RTL the window of a clear is 25 ns
(five ring cycles), and the run fails unless at least four clears of each pass have a count edge inside it. Which side of the clear
such a descriptor falls on is not visible, so a clear that loses the descriptor counting on its own edge,
instead of counting it after the clear, passes every run of this bench.

That case is held by the ring node's own unit bench (``tests/unit/errors/run.sh``, in ``make unit-test``),
which reads the node's inner signals to find the clear edge. It places an error pulse so that its count edge
falls one edge before, on and one edge after the clear edge of a bit 16 and of a bits 8 and 16 write, from
counts of 0, 5, 65,534 and 65,535, and checks ERRORS in the register and through the ring (0, 1 and 1). It
then runs 600 rounds of random pulse trains around clears and reads against a count kept by the chapter's rule.
It failed on three faulty copies of the node: a clear that wins over a count on its edge, a clear that drops
that count at 65,535, and bit 8 alone clearing ERRORS.

Halt on error
-------------

The halt checks follow the section on halt on error of the interface chapter. The bench keeps its own copy of
CTRL, taken from every write that completes OK. An illegal descriptor taken while the copy holds halt = 1 is
the halting descriptor. From its taking edge on, ``desc_ready`` must stay low and no descriptor may be taken
until a CTRL write that sets enable again has been sent. The first descriptor after that write must come no
earlier than the ninth core edge after the ring edge that follows the one that takes the write's data word.
After each halt the bench reads STATUS until STATUS[0] rises, and then requires that exactly the descriptors up
to the halting one were taken, with all of their samples and all of their output beats (the last one the
error header), and that CTRL reads 0x2 and DONE, ERRORS and STATUS read as in every run.

The halt part of ``test=enable,halt`` runs ``halt_stream`` under halt (CTRL = 0x3) first. Each of its eight
illegal descriptors halts the intake, and CTRL = 0x3 starts it again. Around the halts the run does the
following:

* The samples of the first halting descriptor are held back after five beats and the output is held. A
  TBL_ADDR and a TBL_LO write complete OK, and TBL_HI is refused while the samples are missing and again while
  only the output is held. Once STATUS[0] has risen, the same TBL_HI write is accepted without clearing halt,
  and TBL_ADDR advances.
* A ring reset of seven ring cycles falls while the second halt drains with the output held. CTRL still reads
  0x2 and DONE and ERRORS keep their values.
* Descriptor 7 waits behind the halting descriptor 6, is the first taken after CTRL = 0x3 and halts again.
* A ring reset is held from before descriptor 10 is offered until two core cycles after its count edge, and
  the descriptor still halts the intake.
* With halt kept, software writes CTRL = 0x2 while nothing is in flight, and the illegal descriptor 12 that
  is offered after the completion is not taken.
* The last four halts, two of them back to back, come with 25% input gaps and 70% ``out_ready``.

Four sweeps then play ``halt_sweep``, each with one register write for each of its 48 units. The illegal
descriptor of unit n is offered n - 12 core cycles after the write is started, so that its count edge moves
from before the write's window to after it. CTRL is read once the write has completed and the descriptor has
counted. A CTRL write edge comes no earlier than the fourth core edge after the ring edge that follows the one
that takes the write's data word, and before the ring edge that launches its completion header. A count edge up
to the third core edge after that ring edge must give the first column of the chapter's table, one at or after
the completion edge the last column, and one in between any of the three columns and no other value. For the
ERRORS clear the window opens at the ring edge of the data word, as in the Registers section of the chapter.
Whenever CTRL reads enable at 0, no descriptor after the illegal one may have been taken.

.. list-table:: Sweeps of the halt run
   :header-rows: 1
   :widths: 26 22 52

   * - CTRL before, then the write
     - Accepted values
     - Seen in the sign-off bench check (run times, below): units before, inside and after the window
   * - 0x3, then CTRL = 0x3
     - 0x3, inside 0x3 or 0x2, 0x2
     - 22, 20 and 6 units. CTRL read 0x3 22 times and 0x2 26 times
   * - 0x3, then CTRL = 0x1
     - 0x1, inside 0x1 or 0x0, 0x1
     - 26, 18 and 4 units. CTRL read 0x1 47 times and 0x0 once
   * - 0x1, then CTRL = 0x3
     - 0x3, inside 0x3 or 0x2, 0x2
     - 25, 18 and 5 units. CTRL read 0x3 26 times and 0x2 22 times
   * - 0x3, then STATUS_CLEAR bit 16
     - CTRL 0x2. ERRORS 0, inside 0 or 1, 1
     - 16, 27 and 5 units. ERRORS read 0 and 1 24 times each

A sweep fails unless at least two units fall before the window, eight inside it and two after it. Last, a
core reset is asserted at eleven points of a halt in ``halt_small``, from before the illegal descriptor is
taken to past its count edge, and once while the engine drains with the output held (six of the eleven came
after the taking edge). CTRL, ERRORS and DONE must read 0 after each reset, and with CTRL = 0x1 alone the case
then runs through.

The edge of the clear cannot be seen at the ports. A clear one edge early, a clear that uses the halt written
on its own edge, and a CTRL write that wins over the clear on the same edge change CTRL only when the count
edge lies inside the window, where every column is accepted, so they pass this bench. A clear one edge late is
caught only when a write edge falls on its earliest core edge, one edge after a count edge, which depends on
the phase. The unit bench of the ring node below checks the edge itself.

The unit bench ``tests/unit/halt`` (in ``make check``) drives the ring node of release 1.3 alone, from its
ring port and its registered illegal-descriptor pulse, and compares ``reg_enable``, ``halt`` and ERRORS with a
model of the chapter's rules after every core edge. Directed parts place a CTRL write from three edges before
to three edges after the count edge for five pairs of old and written values, clear ERRORS on, before and
after a halting count edge from 5 and from 65,535, and put ring and core resets around a count edge; a random
part runs 1,000 rounds of writes, clears, reads, resets and pulse trains. It failed on nine faulty copies of
the node: the halt ignored, the clear one edge late, the clear one edge early, a clear that uses the halt
written on its own edge, a CTRL write that wins over the clear, halt cleared by a ring reset, no clear at a
saturated ERRORS, and no clear when ERRORS is cleared on the count edge. The third, fourth and fifth of these
pass the top-level bench.

Test mode
---------

The test-mode run follows the test mode section of the interface chapter. It raises ``scan_mode`` with the
engine idle and the streams idle, and holds ``out_ready`` low. With ``scan_mode`` alone it reads ID, CTRL,
DONE, ERRORS and STATUS, writes and reads SCRATCH, passes a write for another node and an overlapped request,
gets BAD_ADDRESS for a write to ERRORS, sets and clears the sticky bit, clears ERRORS, and writes one table
entry with CTRL.enable at 0. The stream ports are not judged, because the engine's function is not defined
with its clock gates open. Both clocks then run at the shift mode's 10 ns, and ``scan_en`` is raised with
random bits on ``scan_in`` for 800 cycles of each clock with ``scan_mode`` high and 800 more with it low.
The longest chain holds 689 flip-flops. Both resets are asserted before ``scan_en`` falls, the clocks return
to their functional periods, and the resets stay low for 16 more ring cycles as at power-up. The table is
then loaded again.

In a netlist with scan chains a shift loads every flip-flop from its chain, so any output can change and the
SRAMs can be written. The bench therefore stops judging the stream ports when ``scan_mode`` rises and the
ring output when ``scan_en`` rises, and starts again only after both resets have been held for 12 ring
cycles, with the reset port checks first. The RTL has no chains (``scan_out`` is tied to 0), so there the
run only opens the clock gates.

The unit bench ``tests/unit/scan`` (in ``make unit-test``) enters the shift with work in flight or from idle,
which the test-mode run does not, and leaves it with no edge, one edge or more of each clock between the resets
and the fall of ``scan_en``. For eight seeds at two, three and four lanes it loads the table and sets
CTRL.enable. About half the seeds then offer four allocations of random legal lengths at random rates and,
100 to 3,000 core cycles later and once the engine computes, drop the streams and ``out_ready``; the others
enter from idle. It waits two core cycles, stops both clocks, raises ``scan_mode`` and 10 ps later
``scan_en``, and shifts for 1 to 400 cycles at 10 ns with random bits on ``scan_in``. It leaves test mode as
the interface chapter gives, the exit by seed:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Seeds
     - Between the fall of the resets and the fall of ``scan_en``
   * - 1, 5
     - Both clocks run on at 10 ns; the resets fall 100 ps after a core edge and ``scan_en`` falls before the
       next one, with no or one ring edge between.
   * - 2, 3, 4, 6
     - Both clocks stopped; then none or one cycle of each clock at 10 ns (0 and 0, 1 and 0, 0 and 1, 1 and 1
       core and ring edges), and ``scan_en`` falls 10 ps to 5.9 ns after the last edge.
   * - 7, 8
     - As above with two to eight core and two to four ring edges (seed 7), and none of the core clock with two
       to four of the ring clock (seed 8).

The bench counts the edges of each clock in that gap and fails if they differ from the plan. Both clocks then
run three cycles at 10 ns, the resets stay low for 3 to 9 more ring cycles at the functional periods, and the
bench reads the reset values of CTRL, STATUS, ERRORS, DONE and TBL_ADDR, loads the table again and compares
lone3240 or lone3072 with its expected output.

The RTL's assertions are held off under the synchronized core reset, while ``scan_en`` or ``scan_mode`` is
high, and while the core reset pin is low. The synchronizer raises ``rst`` two core edges after the pin falls,
and after a shift it holds a shifted value until then, so when ``scan_en`` falls within those two edges the
clock gates close on the shifted state with ``rst`` possibly low; the pin holds the checks off over that gap.

Figures
-------

The workload run prints two lines that the sign-off bench check reads.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Figure
     - Window, in core cycles
     - Limit
   * - ``transform_cycles``
     - From the edge that takes the last sample beat of the lone 3,240-point allocation to the edge that
       takes its last output beat
     - 7,600
   * - ``symbol_cycles``
     - From the edge that takes the first descriptor or sample beat of a symbol to the edge that takes
       its last output beat, the largest over the three symbol cases
     - 39,400

Run times
---------

All runs pass on the RTL of release 1.3. The bench check of run signoff-5 at two lanes measured 21.6 s of
simulation for the twelve runs together (20.3 s in a bench check of the working checkout, whose CPU times are
below)
(Verilator 5.046, one thread each), inside the 40 s it allows. The illegal run is the longest, because of its
65,540 error headers. The two mix seeds share one run, and the halt run follows the enable run in one run, so
that the bench stays within the twelve runs that the sign-off design check allows. On the same machine the
illegal run of the bench without the halt checks took 7.1 s, against 3.2 s recorded for release 1.2, so most
of the rise comes from the machine.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20

   * - Run
     - Core cycles
     - CPU (s)
   * - ``test=workload``
     - 140,920
     - 2.0
   * - ``test=lengths``
     - 140,450
     - 2.1
   * - ``test=mix +seeds=1,2``
     - 80,848
     - 1.1
   * - ``test=prb273``
     - 32,977
     - 0.3
   * - ``test=l4``
     - 74,454
     - 0.9
   * - ``test=illegal``
     - 436,091
     - 5.7
   * - ``test=fullscale``
     - 258,248
     - 3.0
   * - ``test=core_reset``
     - 73,962
     - 1.0
   * - ``test=ring_reset``
     - 53,304
     - 0.8
   * - ``test=enable,halt``
     - 86,528
     - 1.2
   * - ``test=errors``
     - 97,291
     - 1.4
   * - ``test=test_mode``
     - 61,908
     - 0.9

At the shipped two lanes the workload run gave transform_cycles = 7,449 and symbol_cycles = 34,540, and a
lone 3,072-point transform took 8,115 cycles. In the coverage check of run signoff-7 at two lanes the bench
reaches 2,158 of the 2,159 lines of the RTL of release 2.0 (99.95%) and 644 of its 647 branches (99.54%), against
100% and 99.7% on release 1.3. The line left is the factor 4 of a small multiplication that the address
generator's set-up now registers ahead, which no legal length uses. The branches left are a request that
waits in the ring node for the acknowledge of a request cut by a ring reset, a completion that waits for a free
ring cycle, and that multiplication's case.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic. On the RTL of release
2.0 the runs above catch 27 of 30 and 18 of 20 at two lanes (bars 26 and 14, run signoff-7); release 1.3 gave
26 of 30 and 18 of 20. The draw moved with the RTL change, and two mutants that the check proved equivalent
were replaced. The five survivors are release 1.3's, less the address generator's step bit, which left the
draw; they are listed below. Four mutants
that survived an earlier draw are caught by tests added for them:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Test that catches it
   * - ``bfp_shift``: bit 6 of the rounded peak inverted, for the shift of 2
     - ``peak_limits``, radix-5 edge for s = 2 (fullscale run)
   * - ``bfp``: bit 5 of the running peak inverted
     - ``peak_limits``, several edges (fullscale run)
   * - ``ring_node``: response status loaded in every cycle but the one that performs the access
     - TBL_HI writes crossed by a core reset (core_reset run)
   * - ``ring_node``: every opcode taken for a request
     - Words for this node with other opcodes (enable run)

The survivors cannot be caught by any stimulus that the specification allows:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Why no test sees it
   * - ``sched``: reset value of ``req_src`` bit 0
     - The address generator takes ``req_src`` only with ``req_valid``, and the scheduler writes it in the
       same cycle in which it raises ``req_valid``
   * - ``sched``: reset value of ``place_grant`` set to 1
     - The stray grant comes in the first cycle after a core reset, while CTRL.enable is 0, and the input unit
       acts on a grant only for a descriptor it has decoded while enabled
   * - ``out_unit``: no reset of the drain token register after the first
     - Only a synchronized reset of one cycle shows it. A core reset must last at least three cycles
       (integration notes), and the first token register, which is reset, is copied into it in the second
   * - Test input of the clock gate of allocation table entry 7 held at 0
     - In the test-mode run no port differs from the RTL in any cycle. The entry's registers are written
       before they are read, and with ``scan_en`` high nothing is judged
   * - ``scan_mode`` held at 0 in ``scan_en | scan_mode``
     - With ``scan_mode`` alone the clock gates stay shut, and in the test-mode run the only port that differs
       is ``out_data`` while ``out_valid`` is low, which holds the last beat where the RTL loads 0. The
       specification defines neither that value nor the stream ports in test mode. The check sets both
       mutants aside only when its analysis finishes, which it does not on this design

Three survivors of earlier draws left the draw when the RTL changed, and are unobservable as well: bit 28
of the address generator's step held at 0 before a multiplication by 5 (the step is at most 0x0444_4450 for
every legal length), bit 9 of
the rounding base in the radix-3 product sum (C0 for radix 3 is -6 times 2^12, so the low twelve bits of the
sum are the constant 2,048 and the inverted bit never carries into the kept bits), and the compute loop's clock
gate enable held at 1 (it only clocks idle registers).

Review benches
--------------

``tests/unit/review/run.sh`` (``make review-bench``) holds the review of release 2.0's re-pipelined RTL. Release
1.3's RTL, with its modules renamed, runs beside the RTL under test in every run of the top-level bench and in
directed cases from the model, and every port, every access and write of the twelve data macros, every stage
result and the engine status are compared in every cycle. A probe holds every access of the compute port to
the window that the address generator presented (reads in W and W+1, writes in W+14 and W+15), allows no read
of a word whose write is still due, and compares each stage's peak with the largest magnitude that the stage
wrote. The butterfly, the lanes, ``bfp`` and the twiddle generator are compared with release 1.3's units on
random inputs, and ``check_clock_gates.py`` holds the clock gate table of the microarchitecture chapter to the
RTL (also in ``make check``). The run ``table_cut`` writes the twiddle table after a core reset in mid-window
(finding V1 of the design review). It is judged by its own checks alone, since release 1.3 keeps the fault.
The run ``table_cut_reset`` does the same and then asserts the core reset once more before enable, as the
workaround of the integration notes (Errata) asks. The probe sets apart what it sees from the first table
write after the cut to the end of that reset, since no allocation is loaded or computed in between, and
prints their count.

``make v1-check``, in ``make check``, runs these two runs alone on case ``cuts`` with the probe, in about a
minute at four threads (``RTL_DIR`` selects another RTL). ``table_cut`` fails on release 2.0's RTL with 75 of 83
output beats that differ from the model, and ``table_cut_reset`` passes there. Both pass on the fix, where
the whole review bench with ``table_cut_reset`` passed again (run v1-1).

On the RTL of the commit after release 2.0, which fixes V1, every run passed at two lanes in 11 minutes: the
twelve runs of the bench and the three cases in lockstep with no mismatch, the core reset sweep over 516
cycles, the halt and ERRORS clear during the longest transforms, the units for about a million cycles each,
and the clock gate table. ``table_cut`` failed in that run on the assertions of release 1.3's copy alone, and its
log passed once the bench's judge left those out (the bench now does). On release 2.0's own RTL ``table_cut`` fails, as V1 records. The runs
at three and four lanes were made on release 2.0's RTL only.

Four-state reset check
----------------------

``scripts/reset_xcheck/reset_xcheck_tb.sv`` starts the block from power-up, with every register and SRAM
output unknown, and every input idle and known (``out_ready`` high). Both resets are held low for eight ring
cycles and released together. After at least 2,000 core and 400 ring cycles the core reset is asserted alone for
20 core cycles, and after 500 more core cycles the ring reset alone for four ring cycles. From the fourth ring
cycle on, while both resets are still low, the testbench samples ``desc_ready``, ``smp_ready``, ``out_valid``,
``out_hdr`` and ``out_last`` at every falling edge of the core clock and ``ring_out_valid`` at every falling
edge of the ring clock. It fails on any unknown value, and also when fewer than 3,000 core or 500 ring cycles
were checked.

The core period is the ``core_clk`` period of the design file named by ``DESIGN_JSON`` (``design.json`` by
default), passed as ``+core_period_ns``, and the testbench stops without it. The ring clock runs at 5 ns. The
pass line gives the cycles checked and the core period measured between the first and the last sample.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Design and period
   * - ``make reset-check`` (in ``make check`` and ``make signoff``)
     - RTL at 813.8 ps (``design.json``)
   * - ``make reset-check-1105`` (in ``make check`` and ``make signoff-1105``)
     - RTL at 904 ps (``design_1105.json``)
   * - ``make reset-check-netlist NETLIST=FILE`` (in the routed checks on ``build/pnr/final.v``)
     - Layout netlist at the period of ``DESIGN_JSON``

The netlist run uses the kit's RVT cell models from the flow platform (``verilog/stdcell``) and the SRAM models
in ``tb/models/``. The LVT and SLVT cells get wrappers onto their RVT models, written into the build folder by
``scripts/reset_xcheck/netlist_files.py``. The models' delays are zero, so the run checks reset values and the
spread of unknowns, not timing. Their timing checks stay on, and with zero limits no notifier fires.

The clock gate model holds its enable in a latch, which is unknown at power-up. In a routed netlist of
``rtl/`` laid out at 813.8 ps, all 64 gated clocks are unknown at the first core edge, 63 at the second and 29
at the third. From the fourth edge on none is, because the core reset has by then made every enable known.
This is long before the first sample, and no control output was unknown in the checked cycles, in the
netlist as in the RTL.

.. list-table:: Reset check results (four threads)
   :header-rows: 1
   :widths: 34 14 14 14 10 14

   * - Design
     - Core period
     - Core cycles
     - Ring cycles
     - Result
     - Wall time
   * - RTL
     - 813.8 ps
     - 3,637
     - 592
     - pass
     - 1.0 s
   * - RTL
     - 904 ps
     - 3,330
     - 602
     - pass
     - 0.8 s
   * - Routed netlist, layout at 813.8 ps
     - 813.8 ps
     - 3,637
     - 592
     - pass
     - 6.0 s
   * - Routed netlist, layout at 813.8 ps
     - 904 ps
     - 3,330
     - 602
     - pass
     - 6.3 s

The check was seen to fail on three bad inputs, none of them kept in the repository. An RTL copy whose
``out_unit`` leaves ``out_valid_q`` out of its reset gives ``out_valid`` unknown in 3,589 of 3,637 core
cycles, from the first cycle after the core reset is released. A copy of the routed netlist with the input of
``u_core_reset_sync.pin_meta`` tied high gives all five core outputs unknown in all 3,637 core cycles. A copy
with the input of ``u_ring_reset_sync.pin_meta`` tied high gives ``ring_out_valid`` unknown in all 592 ring
cycles. A run without ``+core_period_ns`` stops with exit 1.

Lane counts
-----------

The arithmetic does not depend on the lane count, so every lane count uses the same vectors and the same
expected outputs. The sign-off checks and ``make bench`` run the shipped two lanes. The runs at each count
are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Runs
   * - ``make bench LANES=N``
     - Every run of the bench at N lanes (``scripts/run_bench.py``, N = 2 by default), then the figure check
       on the workload run
   * - ``make bench-worst-mix``
     - The workload run on the case root ``tests/cases/worst_mix_lanes34`` at 3 and 4 lanes, with the figure
       check and ``--worst-mix``
   * - ``make bench-lanes``
     - ``make bench`` at 2, 3 and 4 lanes, then ``make bench-worst-mix``
   * - ``make bench-lanes-short`` (in ``make check``)
     - The workload and lengths runs at 3 and 4 lanes, with the figure check, then ``make bench-worst-mix``
       (about 45 seconds a count). The sign-off bench check in ``make check`` runs every run at two lanes on
       the 904 ps configuration, where no run of the bench, coverage or mutant check is pending, so CI covers
       every count and each of these checks can fail it
   * - ``make bench-carriers LANES=N``
     - The workload run on a case root that plays ``l4_small`` in place of the symbol mixes, and the ``l4``
       run, both with ``scripts/symbol_probe.sv`` bound into the bench, which prints every case's symbol
       cycles (throughput chapter)

The figure check (``scripts/bench_figures.py``) compares transform_cycles and symbol_cycles of the workload
run with the cycle model at the same lane count and fails when a figure lies more than 3% above or 1% below
the model, or above its target. The model runs the descriptors of the cases that the run played, read from
the case root (``--cases``, ``tests/cases`` by default): ``lone3240`` for the transform figure and the
largest of the three symbol cases for the symbol figure. With ``--worst-mix`` it also fails unless every
symbol case holds the mix that model/cycles.py keeps as the worst at that lane count. It was seen to fail
on the logs in ``tests/cases/bench_figures`` (``tests/test_bench_figures.py``), among them the figures
measured on the worst mix, which fail against the lighter mixes of ``tests/cases``, and the figures of
``tests/cases``, which fail against the worst mix. The runner takes another case root with ``--cases``
(``BENCH_CASES`` in make) and adds the root's name to the log's name. The assertions of the two passes were seen to fail on the RTL with the
window counters advanced between the passes (a second pass that reads other words) and with the first write
group sent to the source set (a write to a word that a second pass reads again).

The bench cannot see where a core reset of ``reset_pass`` lands, because it stays at the ports. Where the cuts
land was seen once with a probe of the window interface in a copy of the bench that was not kept, because
the sign-off design check allows no probe inside the design. At two lanes all 16 cuts, and at three lanes the
eight in the radix-5 stage, fall in two-pass stages. At each of these counts some cuts reach the core after
a first pass and before its second, and some while the address generator holds the second pass still to be
issued. At four lanes the cuts fall in single-pass stages. The sweep was seen to fail at two and three lanes
on the RTL with the pass bit kept when a stage is loaded (a second pass without its first, caught by the
compute loop's assertion). A change of the stage timing can move the cuts off the passes without any
failure, so the probe must be repeated when the timing of the scheduler or the address generator changes.

.. list-table:: Workload figures by lane count (``make bench-lanes``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - L = 4
     - L = 3
     - L = 2
     - Target
   * - transform_cycles
     - 6,801
     - 7,449
     - 7,449
     - 7,600
   * - symbol_cycles
     - 29,600
     - 30,140
     - 34,540
     - 39,400
   * - symbol_cycles, ``worst_mix_lanes34``
     - 30,840
     - 30,840
     - not run
     - 39,400

Running the bench
-----------------

The sign-off bench check builds the bench with Verilator (``--binary --timing``) and runs each set of
plusargs from the repository root, with ``+period_ns`` added. A run passes when its last line is
``BENCH PASS``. Every failed check prints a line starting ``BENCH FAIL`` with the run, the case, the time,
the core cycle and the first mismatching beat, and a run stops after eight of them. The plusarg
``+cases=DIR`` reads the vectors from another folder.

Each check was seen to fail at least once: on a behavioural model of the ports, kept out of the
repository, with one fault injected at a time (a header bit, a reset gate left out, forwarding a cycle
late, a completion for another address, a table write not refused, a beat withdrawn under back-pressure,
intake while disabled, a sample before its descriptor, CTRL kept through reset, ERRORS wrapping, no RESET
answer, a completion after a ring reset, ``out_last`` missing, a stuck ``desc_ready``, ``ring_out_valid``
not gated, a completion without its data word, samples refused while output is pending). On the RTL, a
single bit changed in one twiddle table entry fails the lengths run, and a single bit changed in one
expected output beat fails the prb273 run at that beat. The checks added for the mutants above fail on the
mutants named there, the final ``reset_after`` of the core_reset run fails when entry 0 is left wrong, the
sweep fails when it is cut to its first six points (no OK), and a STATUS_CLEAR write with bit 8 set in place
of the one without fails the enable run.

The checks of release 1.2 were seen to fail on copies of the RTL with one fault each. An ERRORS clear that
never acts fails the errors, illegal and test-mode runs, and one that ignores a full count fails the illegal
run. A clear on bit 8, a clear on any STATUS_CLEAR write, bit 16 clearing STATUS[8] as well, and a clear
delayed by 24 core cycles (past its completion, so the exact reads still pass) fail the errors run, the last
at the window of the second clear in the burst. The old ID fails every run, and a
RESET completion with data 1 fails the core_reset and errors runs. In the test-mode run, a ring output shut
while ``scan_mode`` is high, and ``out_valid`` held high once ``scan_en`` has risen, fail, and outputs that
toggle at random while ``scan_en`` is high pass. A clear that loses the descriptor counting on its own edge
passes, as described above.

The halt checks of release 1.3 were seen to fail on copies of its RTL with one fault each in the ring node,
kept out of the repository. Each copy ran ``test=halt``,
``test=enable`` and ``test=illegal`` with the bench above.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Fault
     - Runs that fail
     - First failure
   * - Halt ignored
     - halt, illegal
     - ``desc_ready`` high while descriptor 3 of ``halt_stream`` holds the intake halted, and descriptor 4
       taken
   * - Enable cleared two core edges late
     - halt
     - ``desc_ready`` high after the halting descriptor 6
   * - Enable cleared one core edge late
     - halt
     - Unit 24 of the sweep 0x3, then 0x3: count edge 7.6 ns after the data word (first column), CTRL reads
       0x2. The same unit of the sweep 0x3, then 0x1 reads 0x0
   * - halt kept through a core reset
     - halt
     - CTRL reads 0x2 after a core reset
   * - halt cleared by the halt itself
     - halt, illegal
     - CTRL reads 0x0 after the first halt
   * - halt cleared by a ring reset
     - halt
     - CTRL reads 0x0 after the ring reset during the drain
   * - halt cleared by an ERRORS clear
     - halt
     - CTRL reads 0x0 in the ERRORS sweep
   * - CTRL reads enable alone
     - halt, enable, illegal
     - CTRL reads 0x1 after a write of 0x3
   * - Enable also cleared by every header sent under halt
     - halt
     - Watchdog, after the intake stopped behind the legal descriptor 9
   * - No clear while ERRORS is saturated
     - illegal
     - ``desc_ready`` high while descriptor 1 of ``halt_small`` holds the intake halted
   * - Enable cleared one core edge early
     - none
     - Not visible at the ports (above)
   * - Clear uses the halt written on its edge
     - none
     - Not visible at the ports (above)
   * - CTRL write wins over the clear on its edge
     - none
     - Not visible at the ports (above)

The test-mode run passes on the synthesized netlist of release 1.2 in sign-off's gate simulation, from three
random starts and from all ones, where the netlist has no chains yet. It also passes on a copy of that
netlist, kept out of the repository, with a multiplexer in front of the D input of every flip-flop but the 12
synchronizer stages, stitched into 15 chains of 689 flip-flops on ``core_clk`` and one of 146 on
``ring_clk``. There the shift raises ``out_valid`` in about half of its core cycles and ``ring_out_valid`` in
about half of its ring cycles, and the run fails at once when the monitors are left on while shifting.
