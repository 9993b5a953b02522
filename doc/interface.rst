Interface
=========

Arganil-IDFT is seen from outside through three streams on the core clock, a control ring on its own clock,
two resets, and the test ports. This chapter gives everything that a testbench or an integrator needs to
drive the block and to predict its outputs. The arithmetic that defines the output values is in the
arithmetic chapter of the specification, and the internal timing in the microarchitecture chapter.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1,105.92 MHz (0.904 ns)
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 200 MHz, asynchronous to the core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``desc_valid``
     - in
     - 1
     - core
     - Descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - core
     - Descriptor ready
   * - ``desc_data``
     - in
     - 32
     - core
     - Descriptor word
   * - ``smp_valid``
     - in
     - 1
     - core
     - Sample beat valid
   * - ``smp_ready``
     - out
     - 1
     - core
     - Sample beat ready
   * - ``smp_data``
     - in
     - 128
     - core
     - Four complex input samples
   * - ``out_valid``
     - out
     - 1
     - core
     - Output beat valid
   * - ``out_ready``
     - in
     - 1
     - core
     - Output beat ready
   * - ``out_data``
     - out
     - 128
     - core
     - Header or four complex output samples
   * - ``out_hdr``
     - out
     - 1
     - core
     - The beat is a header
   * - ``out_last``
     - out
     - 1
     - core
     - Last beat of an allocation
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - Ring word valid
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - Ring word valid
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - Ring word
   * - ``ring_id``
     - in
     - 4
     - static
     - Node number, strapped at the SoC level
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - Scan chain outputs

Every core port is registered at the boundary. A transfer on a stream takes place on a rising edge of
``core_clk`` at which valid and ready are both high. A source must hold valid and data until the transfer
takes place, and the engine does the same on the output stream. A source must raise valid without waiting
for ready: ``desc_ready`` rises only for an offered descriptor.

Stream formats
--------------

A complex sample is 32 bits, with I in the low half and Q in the high half, both in two's complement. A
128-bit beat holds four samples, sample ``t`` in bits ``[32t+31:32t]``.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - carrier
     - Carrier number, 0 to 3
   * - 29:21
     - user
     - User number within the carrier, 0 to 511
   * - 20:12
     - start
     - First PRB of the allocation
   * - 11:3
     - length
     - Allocation length in PRBs (``len``); the transform has N = 12 len points
   * - 2:0
     - reserved
     - Ignored, and sent as 0 in the header

A descriptor is legal when ``len`` lies between 1 and 270 and has no prime factor other than 2, 3 and 5,
and when ``start + len`` is at most 273. This gives 53 legal lengths, from 12 to 3,240 points. Each
descriptor, legal or not, is followed on the sample stream by exactly ``3 len`` beats, the N frequency-domain
samples in order, beat ``j`` holding samples ``4j`` to ``4j+3``. The two streams are independent: the
descriptor of an allocation may be taken before or after some of the samples of the previous one, but every
sample beat belongs to the oldest allocation whose samples are not yet complete. A descriptor is taken only
when it can be placed, so a sample beat may wait for its descriptor. A descriptor is taken at most one
allocation ahead of the samples: the next descriptor waits while two taken allocations still wait for
samples, so a source must not hold back sample beats for a later descriptor to be taken.

Output
~~~~~~

Allocations leave in descriptor order. Each starts with one header beat (``out_hdr`` high) and, for a legal
descriptor, continues with ``3 len`` data beats. ``out_last`` is high on the last data beat, or on the header
of an illegal descriptor, which has no data.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - descriptor
     - The descriptor word as received, reserved bits 0
   * - 39:32
     - exponent
     - Block exponent E of the allocation; 0 for an illegal descriptor
   * - 40
     - error
     - The descriptor was illegal and its samples were dropped
   * - 127:41
     -
     - 0

Data beat ``b`` holds output samples ``4b`` to ``4b+3`` in natural order. Output sample ``n`` is the
inverse DFT of the allocation's input, scaled by the block exponent:

.. math::

   out[n] \approx 2^{-E} \sum_{k=0}^{N-1} x[k]\, e^{+j 2 \pi n k / N}

The exact rounding is fixed by the arithmetic chapter, and the reference model reproduces every output bit.

Control ring
------------

The ring carries 32-bit words, one for each ``ring_clk`` cycle in which valid is high, from node to node
around the SoC. The block holds one node. It forwards every word that it does not consume to
``ring_out`` one ring cycle later, and inserts its own completions there. ``ring_out`` comes from flip-flops.

Packets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Packet
     - Words
     - Header fields
   * - Write request
     - header, data
     - [31:28] 4'h1, [27:24] node, [23:8] 0, [7:0] register address
   * - Read request
     - header
     - [31:28] 4'h2, [27:24] node, [23:8] 0, [7:0] register address
   * - Completion
     - header, data
     - [31:28] 4'hC, [27:24] node, [23:20] status, [19:16] opcode of the request, [15:8] 0, [7:0] address

The words of a packet travel in consecutive ring cycles. A node consumes a request whose node field equals
``ring_id``, together with the data word of a write. Every consumed request, including a refused one,
produces exactly one completion from that node. Its data word holds the register value for a read with
status OK, and 0 for a write and for every completion whose status is not OK.

.. list-table:: Completion status
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - The access took effect
   * - 1
     - REFUSED
     - A table write that was not allowed (see below); the sticky bit STATUS[8] is set
   * - 2
     - RESET
     - The core was in reset, or its reset overlapped the access; the access had no effect
   * - 3
     - BAD_ADDRESS
     - Unmapped address, or a write to a read-only register; no effect

The ring master keeps at most one access outstanding on the whole ring, and sends the next request only
after the completion of the previous one has arrived. Under this rule no word is ever lost or reordered.
What the node does when the rule is broken is given in the ring chapter of the specification.

Registers
~~~~~~~~~

The registers live in the core clock domain. A ring access crosses into it by a request and acknowledge
handshake with held data, and a completion returns once the core side has acted.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x1DF70103
     - [31:8] block identification (0x1DF701), [7:0] revision
   * - 0x01
     - CTRL
     - RW
     - 0
     - [0] enable, [1] halt on error (halt)
   * - 0x02
     - STATUS
     - RO
     - 0x00000001
     - [0] idle, [1] loading (a descriptor offered with enable set, or samples of a taken allocation still to
       come), [2] computing (a batch closed or computing), [3] draining (an allocation ready to drain or being
       sent), [8] table write refused (sticky)
   * - 0x03
     - STATUS_CLEAR
     - WO
     -
     - Writing 1 to bit 8 clears the sticky bit STATUS[8]. Writing 1 to bit 16 clears ERRORS
   * - 0x04
     - ERRORS
     - RO
     - 0
     - [15:0] illegal descriptors received, saturating at 65,535
   * - 0x05
     - DONE
     - RO
     - 0
     - [15:0] allocations whose header was sent, wrapping. A header counts on the second core edge after its
       transfer
   * - 0x06
     - TBL_ADDR
     - RW
     - 0
     - [7:0] next twiddle table entry
   * - 0x07
     - TBL_LO
     - RW
     - 0
     - Low 32 bits of the next entry
   * - 0x08
     - TBL_HI
     - WO
     -
     - Writes entry TBL_ADDR with {data, TBL_LO}, then increments TBL_ADDR
   * - 0x09
     - SCRATCH
     - RW
     - 0
     - Free for software

STATUS[0] (idle) is high when nothing is loading, computing or draining and the twiddle pipeline is empty.
The STATUS bits follow the engine two core edges late, so STATUS[0] rises on the second core edge after the
last output beat is taken when nothing else is in flight.
Bits of a register that the table does not name read as 0 and ignore writes. A read of a write-only register
completes OK with data 0.

Release 1.3 reads revision 0x03 in ID[7:0], release 1.2 reads 0x02, and releases 1.0 and 1.1 read 0x1DF70100
(revision 0x00). Releases before 1.3 have no halt on error. There a write of CTRL[1] completes OK and has no
effect, CTRL[1] reads 0, and an illegal descriptor never clears CTRL.enable. Releases before 1.2 also have no
ERRORS clear, so a write of STATUS_CLEAR bit 16 completes OK and ERRORS keeps its value. Software checks that
ID[7:0] is at least 0x02 before it relies on the clear, and at least 0x03 before it relies on halt.

An illegal descriptor counts in ERRORS on the third rising edge of ``core_clk`` after the edge that takes it
(its count edge). A write to STATUS_CLEAR takes effect on one core clock edge (its clear edge), which comes
after the ring edge that takes the write's data word from ``ring_in`` and before the completion header leaves
on ``ring_out``. Both bits of the write act on that edge. The position of the clear edge within that window
depends on the two clocks' phase, so an illegal descriptor whose count edge falls inside the window may or
may not be counted in the value after the clear. Every descriptor that counts before the data word is taken
is cleared, and every one that counts after the completion header leaves is counted. Since the ring master
sends a request only after the completion of the previous one, every read that follows a clear's completion
sees the clear.

Operation
---------

After reset the engine is disabled and its twiddle table holds no defined value. Software loads the 256
entries of the table (the format is in the arithmetic chapter) by writing TBL_ADDR once and then TBL_LO and
TBL_HI for each entry, and sets CTRL.enable. From then on the engine takes descriptors and samples and returns
transforms without further attention.

Where requests meet
-------------------

Each reset pin must stay low for at least three ``ring_clk`` cycles (15 ns), so that both domains see it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Illegal descriptor
     - Taken like a legal one. Its ``3 len`` sample beats are taken and dropped, ERRORS increments, and an
       error header with ``out_last`` high is sent in descriptor order.
   * - Output back-pressure
     - The engine holds the beat. Once every buffer set holds work waiting to drain, ``desc_ready`` falls, and
       ``smp_ready`` falls at the end of the samples of the allocations already taken. No data is lost.
   * - Allocation table full (32 allocations taken and not yet in the drain, error headers included; the drain holds up to three more)
     - Only ``desc_ready`` falls. The samples of every descriptor already taken can always finish loading.
   * - Set full or no set free
     - A descriptor whose allocation does not fit the set being loaded closes that batch, and waits in front
       of the port (``desc_ready`` low) until a set is free for loading. A freed set goes first to the oldest
       closed batch as its compute partner.
   * - CTRL.enable cleared with work in flight
     - The write takes effect on one core edge before its completion leaves the node. A descriptor whose
       ``desc_ready`` was raised on that edge is still taken, on the next core edge, and it is the only one
       taken after the edge. From then on ``desc_ready`` stays low until enable is set again. The samples of
       the descriptors already taken are still taken, and everything taken is computed and drained. STATUS[0]
       rises when all of it has left.
   * - ERRORS cleared (STATUS_CLEAR bit 16) on the count edge of an illegal descriptor
     - The clear acts first and the descriptor counts after it, so ERRORS reads 1. No illegal descriptor is
       lost to a clear, and none that counted before it is kept.
   * - ERRORS cleared while it holds 65,535
     - ERRORS is 0 and counts again from the next illegal descriptor.
   * - STATUS_CLEAR write with bits 8 and 16 both set
     - STATUS[8] and ERRORS are both cleared in the same cycle. Each bit acts alone when only one is set.
   * - TBL_HI write while the engine is enabled or not idle
     - Refused with status REFUSED. STATUS[8] is set and stays set until cleared. The table and TBL_ADDR do not
       change. Only TBL_HI is checked, so writes of TBL_ADDR and TBL_LO complete OK at any time.
   * - Core reset alone (``core_rst_n`` low), at any time
     - The reset is registered by a two-flop synchronizer on both edges, and ends on the second rising edge of
       ``core_clk`` after the pin rises. From the first core cycle in which the
       synchronized reset is high, ``desc_ready``, ``smp_ready`` and ``out_valid`` are low, and no transfer on
       any core port takes place. All work in flight is dropped: an allocation in the middle of its output ends
       without ``out_last``. Registers return to their reset values, so CTRL.enable is 0. The twiddle table
       keeps its contents. A ring access that reaches the core side during the reset completes with RESET.
   * - First core cycle after the core reset ends
     - ``desc_ready`` and ``smp_ready`` are still low in that cycle, so a descriptor or beat offered then waits
       one cycle and is taken from the second cycle on (once CTRL.enable is set again). The next descriptor
       and the next sample beat start a fresh allocation: the sample stream has no framing, so the equalizer
       must restart both streams at an allocation boundary together with the engine's core reset.
   * - Ring reset alone (``ring_rst_n`` low)
     - Clears the ring node's ring side only. Like the core reset it is synchronized on both edges, and it ends
       on the second rising edge of ``ring_clk`` after the pin rises. ``ring_out_valid`` is low and ring words are
       ignored while it lasts, so it can cut a packet on ``ring_out`` after its first word. The master treats a
       completion header without its data word as a lost completion, and a node that receives a write header
       without its data word answers BAD_ADDRESS (below). Registers, the table and all traffic on the streams are unaffected. An access in progress loses
       its completion; it may or may not have taken effect, so the master reads back what it needs. No access is
       performed twice.
   * - First ring cycle after the ring reset ends
     - A request offered then is taken and completed normally. If the core side had not yet finished an
       access that was cut by the reset, the new request waits in the node until the core side is free.
   * - Write request header without its data word in the next ring cycle
     - Consumed and answered BAD_ADDRESS with no effect, by the ring side alone, in the first ring cycle after
       the missing data word in which no word arrives.
   * - Ring master breaks the one-outstanding rule
     - A request for the node while it holds an access is forwarded unchanged, neither performed nor answered, so
       the master sees it come back. A word that arrives while a completion leaves is held for one cycle. No word
       is dropped, no access is repeated, and the node does not hang.
   * - Ring access in the first ring cycles after a core reset ends
     - The ring side sees the core reset two or three ring cycles late, and answers RESET with no effect until
       then. The master sends the access again.
   * - A ring access crossing a core reset
     - Completes with RESET, or with OK if the core side had already acted before the reset reached it. It is
       never repeated after the reset.
   * - ERRORS clear and a core reset
     - A clear that completes OK before the reset and the reset itself both leave ERRORS at 0. A clear that
       reaches the core side during the reset completes with RESET and has no effect, and ERRORS is 0 from the
       reset anyway. After the reset ends, ERRORS counts the illegal descriptors taken since, and a clear acts
       normally once the ring side has seen the reset end (see above).
   * - ERRORS clear and a ring reset
     - As for any access: if the ring reset cuts the write, its completion is lost and the clear may or may
       not have taken effect. It never takes effect twice, so a read of ERRORS after the ring reset returns
       either the count since the clear or the count without it.

Halt on error
-------------

Firmware that traces a fault in the descriptor stream sets CTRL.halt together with CTRL.enable (a write of
0x3 to CTRL). While halt is 1, the first illegal descriptor stops the intake, so that DONE, ERRORS and the
output end at that descriptor. halt is 0 after a core reset, and keeps its value through a ring reset and
through every halt, so the engine stops again at the next illegal descriptor once enable is set again.

An illegal descriptor clears CTRL.enable on its count edge, the third rising edge of ``core_clk`` after its
taking edge, when halt was 1 before that edge. The clear depends on the taking edge alone. It takes place
whether or not ERRORS counts the descriptor (ERRORS may be saturated at 65,535), and it does not depend on the
ring side, so a count edge that falls during a ring reset clears enable as well. From then on the engine
behaves as after a write that clears enable. The samples of the descriptors already taken, the illegal one's
included, are still taken, everything taken is computed and drained, and STATUS[0] rises when all of it has
left.

Unless a CTRL write is in flight at the count edge, no descriptor after the illegal one is taken until software
sets enable again. A write that clears enable lets one more descriptor be taken on the edge after its write
edge, but only when ``desc_ready`` was raised on the write edge itself. The input unit raises ``desc_ready``
only on an edge before which enable was 1, and for a following descriptor no earlier than the fifth core edge
after a taking edge (microarchitecture chapter, Loading). That edge comes after the count edge, so
``desc_ready`` stays low from the illegal descriptor's taking edge on. When in addition software sets enable
only after STATUS[0] rises, the last header sent by then is the illegal descriptor's error header, DONE
includes it, and CTRL reads 0x2. ERRORS includes it unless ERRORS was saturated on its count edge or was
cleared after it.

A CTRL write takes effect on one core edge (its write edge) inside the same window as a STATUS_CLEAR write
(Registers, above). On that edge halt always takes bit 1 of the written data. An illegal descriptor whose count
edge comes after the write edge uses the written halt. On the count edge itself the clear acts on the halt held
before the edge and wins over the written enable bit. A write edge after the count edge sets enable to bit 0
of the written data. The table gives what CTRL reads once the write has completed and the descriptor has
counted.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - CTRL before, then the write
     - Count edge before the write edge
     - Count edge on the write edge
     - Count edge after the write edge
   * - 0x3, then 0x3 (sets enable)
     - 0x3
     - 0x2
     - 0x2
   * - 0x3, then 0x1 (clears halt)
     - 0x1
     - 0x0
     - 0x1
   * - 0x1, then 0x3 (sets halt)
     - 0x3
     - 0x3
     - 0x2

The position of the write edge within its window depends on the two clocks' phase. A descriptor that counts
before the ring edge that takes the write's data word gives the first column, one that counts after the
completion header leaves gives the last, and one that counts inside the window may give any of the three.
An illegal descriptor that is taken while a write that sets halt is in flight (between the ring edge that
takes its data word and its completion header) counts in ERRORS as usual, and halt reads 1 after the
completion. The descriptor stops the engine when the write edge comes before its count edge, which always holds
for a write edge between its taking edge and its count edge, and it does not when the write edge is its count
edge or a later one. At the ports either outcome can occur, depending on the phase, and if the engine is not
stopped, the next illegal descriptor stops it. Software reads CTRL back after a write that can meet a count
edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ERRORS cleared (STATUS_CLEAR bit 16) on the count edge, or in a window that holds it
     - The clear has no effect on halt or enable, and enable is cleared on the count edge as usual. ERRORS
       follows the rule of the Registers section, so a clear on the count edge leaves it at 1.
   * - Second illegal descriptor
     - Two descriptors are never taken on the same edge, so no other descriptor counts on the halting one's
       count edge. An illegal descriptor behind the halting one waits at the port while enable is 0. It is
       taken once enable is set again, and with halt still 1 it clears enable on its own count edge.
   * - Core reset at any point of a halt, the count edge included
     - The reset wins. CTRL (halt and enable) and ERRORS are 0 after it, and the work in flight is dropped as
       for any core reset. halt must be set again.
   * - Ring reset while the engine drains after a halt
     - The core side is unaffected. The drain goes on, STATUS[0] rises, and ERRORS and DONE keep their values.
       CTRL keeps 0x2 unless a CTRL write cut by the ring reset took effect. Such a write may or may not have
       taken effect, as for any access, so software reads CTRL back.
   * - First descriptor offered after enable is set again
     - The descriptor that follows the halting one in the stream, held at the port by the source, is the
       first taken, once, and its allocation is placed and sent like any other. The input unit decodes it
       again from the edge after the write edge, so it is taken on the fifth core edge after the write edge
       at the earliest (microarchitecture chapter, Loading). The write edge is at the earliest the fourth core
       edge after the ring edge that follows the one that takes the write's data word. At the ports the
       descriptor is therefore taken no earlier than the ninth core edge after that ring edge, and it can be
       taken before the write's completion leaves the node. Its samples follow as usual.
   * - Table load after a halt
     - Only a TBL_HI write is checked. It is accepted when, on its write edge, enable is 0 and STATUS[0]
       already reads 1. After a halt this holds once the illegal descriptor's samples have been taken and
       everything taken has left, and it lasts until software sets enable again. halt need not be cleared. A
       TBL_HI write sent after a read of STATUS that returned STATUS[0] = 1 is accepted, and one that takes
       effect earlier is refused. Writes of TBL_ADDR and TBL_LO complete OK at any time, during the drain
       included, so TBL_ADDR can be set before STATUS[0] rises.

Test mode
---------

``scan_mode`` and ``scan_en`` are 0 in functional operation. Either one high opens every clock gate, so every
register behind a gate loads on every core clock edge. The ring node and the registers of the register table
have no clock gate. With ``scan_en`` high every flip-flop other than the synchronizers shifts along its
chain from ``scan_in`` to ``scan_out`` on the rising edge of its own clock: chains 0 to 14 on ``core_clk``
and chain 15 on ``ring_clk``, both run at the shift mode's 10 ns with both resets inactive (high). The
integration notes give the chains' lengths and the pin map.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Behaviour
   * - ``scan_mode`` raised, ``scan_en`` low, entered with STATUS[0] high (idle) and before any shift, streams
       idle
     - The ring node and the registers work as in functional operation: every access completes with the
       status and data that the register table gives, and STATUS reads idle while ``desc_valid`` and
       ``smp_valid`` stay low. The engine's function is not defined with its clock gates open, so the streams
       must stay idle, and their outputs have no defined value (``out_ready`` may take any value).
   * - ``scan_en`` high (shift)
     - No output other than ``scan_out`` has a defined value, and the ring and stream inputs must be idle.
       Once a shift has taken place the registers, the twiddle table and the buffers hold no defined value,
       and every output stays undefined until the exit below has ended.
   * - Leaving test mode
     - Both resets are asserted while ``scan_en`` is still high. Then ``scan_en`` and ``scan_mode`` fall, and
       both resets stay asserted for at least three ``ring_clk`` cycles after that. From then on the block
       behaves as after any reset, except that the twiddle table must be loaded again before CTRL.enable is
       set.
