Control ring node
=================

The block's node on the control ring (``ring_node``) has a ring side clocked by ``ring_clk`` and a core side
clocked by ``core_clk``. The ring side forwards traffic and turns a request addressed to the node into an
access. The access crosses to the core side by a four-phase request and acknowledge handshake with held data,
and the core side performs it on the register file and returns a response, from which the ring side builds the
completion. Packet formats, status codes and the register map are in the interface chapter.

Ring side
---------

Every ring word that the node does not consume leaves on ``ring_out`` one ring cycle later, unchanged: a word
taken at ring edge k is on ``ring_out`` after edge k. ``ring_out_data`` comes from a flip-flop and
``ring_out_valid`` from a flip-flop gated by the synchronized ring reset.

The node follows packet framing on the ring. A write request header and a completion header are each followed,
in the next cycle, by a second word, and that word is never decoded. The data word of another node's write, or a
read value in another node's completion, therefore cannot be taken for a request even when it looks like one.

A request header is consumed when its opcode is 4'h1 (write) or 4'h2 (read), its node field equals ``ring_id``,
it is not the second word of a packet, and the node holds no other access. A write also consumes the word of
the next cycle as its data. The node then holds the access until its completion has left.

The completion is inserted into the outgoing stream. Its header leaves in a cycle in which no word arrives to
be forwarded, and its data word leaves in the cycle after. Under the one-outstanding rule nothing else is on the
ring at that time, and the completion header leaves five or six ring cycles after the edge that took a read
header (one more for a write, whose data word comes a cycle later).

Input decode
~~~~~~~~~~~~

The decode of a word on ``ring_in`` is built without ``ring_in_valid``: the header match (request opcode, node
field equal to ``ring_id``, not the second word of a packet, node idle), the data state of a write, and the
forwarding condition that follows from both. Each ring register then takes ``ring_in_valid`` on one input of its
next state.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Registers
     - Next state
   * - ``hold_valid``, ``tail_next``
     - ``ring_in_valid`` AND a term without it
   * - ``out_valid_q``
     - ``ring_in_valid`` AND the forwarding condition, OR the cycles in which a completion or a held word leaves
   * - ``ring_state[2:1]``, ``cpl_status``, ``cpl_data``
     - ``ring_in_valid`` (or its complement) ANDed with, or ORed into, a term without it
   * - ``ring_state[0]``, ``out_data_q``, ``req_write``, ``req_addr``, ``req_wdata``
     - A choice between two terms, since ``ring_in_valid`` can move these either way

This keeps the block's timing model exact on the port. Where ``ring_in_valid`` reached one gate by several
paths, the model counted those paths as switching together and asked for up to 6.9 ps more hold than the block
needs (run tmodel-1). ``make ring-valid-pins`` checks the synthesized netlist for every register of the first
three rows, and ``make ring-equivalence`` proves the node equal, cycle for cycle from the resets, to the node
of release 2.1.

Crossing
--------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Signal
     - From
     - Use
   * - ``req``
     - ring
     - Request line, through ``sync_2ff`` into the core domain
   * - ``req_write``, ``req_addr``, ``req_wdata``
     - ring
     - Held request, stable from before ``req`` rises until the completion has been built
   * - ``ack``
     - core
     - Acknowledge line, through ``sync_2ff`` into the ring domain
   * - ``resp_status``, ``resp_data``
     - core
     - Held response, loaded as ``ack`` rises and stable while it is high
   * - ``core_rst``
     - core
     - Core reset state, through ``sync_2ff`` into the ring domain
   * - ``ring_rst``
     - ring
     - Ring reset state, through ``sync_2ff`` into the core domain

The ring side raises ``req`` only while it sees ``ack`` low, and drops it when it sees ``ack`` high, taking the
response at that edge. On the core side a rising edge of the synchronized ``req`` captures the held request into
core flip-flops, the access is performed from them in the next core cycle, and ``ack`` rises together with the
response at the edge that ends that cycle. ``ack`` falls in the core cycle after the synchronized ``req`` is seen
low. Every rising edge of ``req`` is therefore acted on exactly once. ``ack`` rises three to five core cycles
after ``req`` and falls two to four core cycles after it. The held data of either direction is loaded only at an
edge qualified by the synchronized line of its own domain (crossing schemes synchroniser and qualified), so it
only needs to arrive within one core period.

The edge detector, ``ack`` and the response are left out of the core reset, so that the core side answers a
request in reset or not.

The design relies on the core clock being at least four times as fast as the ring clock (it is 5.5 times). A
request that a ring reset cuts was raised at least one ring cycle before the edge that clears it. If the core
side acts on it, its ``ack`` falls within four core cycles of the clearing edge, before the next ring edge. The
response of a new request is taken no earlier than the third ring edge after the clearing edge, from an ``ack``
sampled at the first edge or later, so a stale ``ack`` is never taken for it. The core clock must run while a
request is crossing.

Core side
---------

An access is decoded from ``req_addr`` and ``req_write``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Access
     - Status
     - Effect
   * - Read of a mapped register
     - OK
     - Data is the register value; write-only registers (STATUS_CLEAR, TBL_HI) read 0
   * - Write of CTRL, STATUS_CLEAR, TBL_ADDR, TBL_LO, SCRATCH
     - OK
     - Register written at the edge at which ``ack`` rises
   * - Write of TBL_HI with CTRL.enable = 0 and STATUS.idle = 1
     - OK
     - ``tbl_we`` is high for one core cycle with ``tbl_addr`` = TBL_ADDR and ``tbl_data`` = {data, TBL_LO};
       TBL_ADDR increments, wrapping from 255 to 0
   * - Write of TBL_HI otherwise
     - REFUSED
     - STATUS[8] is set; table and TBL_ADDR unchanged
   * - Write of ID, STATUS, ERRORS, DONE
     - BAD_ADDRESS
     - None
   * - Any access to 0x0A to 0xFF
     - BAD_ADDRESS
     - None
   * - Any access seen while the core is in reset
     - RESET
     - None
   * - Any access seen while the ring side is in reset
     - RESET
     - None, and the completion is lost with the ring side's state

The engine's status inputs are registered, so STATUS and the TBL_HI check see them one core cycle late. Each
``err_pulse`` and ``done_pulse`` cycle is registered and counted; ERRORS stops at 0xFFFF and DONE wraps.
While CTRL[1] (halt) is 1, a registered ``err_pulse`` also clears CTRL.enable on the edge on which it counts,
saturated or not, and this clear wins over a CTRL write performed on the same edge.
``tbl_we`` can be high in the first core cycle of a core reset, for a write that was performed in the cycle
before it, so the table memory must take that write.

Resets
------

Each domain has its own two-flop ``reset_sync``. Its output ``rst`` resets that side of the node, and the other
side sees it through a ``sync_2ff``.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring side returns to idle, with no access held, and ``ring_out_valid`` is low while the synchronized reset is
high. Words that arrive then are neither forwarded nor consumed. The register file and the core side are not
affected. An access that the node held loses its completion. If its request had already been raised it is
performed once by the core side, before the reset reaches it, or not at all, so the master reads back what it
needs. A completion that was leaving when the reset came can lose its data word after its header has gone out.

The first ring cycle after the synchronized reset falls is a normal cycle: a request header taken at that edge
is consumed and completed. If the core side has not yet dropped ``ack`` for a cut request, the new request waits
in the node until it has.

Core reset alone
~~~~~~~~~~~~~~~~

The registers return to their reset values, and the table memory keeps its contents. A request that the ring
side holds but has not yet raised is answered RESET at once, without crossing, for as long as the ring side sees
the core in reset. A request already raised is answered by the core side: RESET if the core side first sees it
while in reset, or the status of the access if it was performed before the reset. A request line that is still
high when the reset ends has been answered already and is not acted on again, so no access is repeated.

The ring side sees the end of a core reset two or three ring cycles late. A request that reaches the node in that
window is answered RESET without effect, and the master sends it again.

Accesses that break the rule
----------------------------

The master keeps at most one access outstanding on the whole ring. When it does not, the node neither hangs nor
repeats or invents an access, and it drops no word.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A request for this node while it holds an access
     - Forwarded unchanged with its data word, not performed and not answered; the master sees its own request
       come back
   * - A word to forward arrives in the cycle of a completion's data word
     - Held in a one-word register, so it and the words right behind it leave one cycle later than usual, until
       the first cycle in which no word arrives
   * - Words to forward in every cycle while a completion waits
     - The completion waits for the first cycle without one
   * - A write header without a data word in the next cycle
     - Consumed and answered BAD_ADDRESS with no effect; a word arriving later is decoded as a new word
   * - A packet whose first word arrived during a ring reset
     - Its second word, if it arrives after the reset, is decoded as a new word, so the master sends nothing
       while it holds the ring in reset

Verification
------------

``tests/unit/ring/run.sh`` lints the ring's RTL, elaborates it in Yosys and runs two testbenches in Verilator,
and exits non-zero if any step fails. ``wrappers_tb`` checks the synchronizer latency, reset assertion and
release, the clock gate with either enable, and the SRAM models (whole-word writes, old data on a read during a
write, no data with ``ce`` low). ``ring_node_tb`` checks:

* every register's reset value, reads and writes, read-only and unmapped addresses, STATUS against the engine
  inputs, ERRORS saturating and DONE wrapping;
* table writes with address wrap, refusal while enabled and while busy, the sticky bit and its clearing;
* forwarding of 400 random packets of other nodes, including second words that look like requests for this node;
* the cases of the table above;
* a ring reset at 48 points spread over an access, of one and of several cycles, each followed by a request in
  the first ring cycle after the reset, checking that the cut TBL_HI write took effect at most once and that no
  completion of it appears later;
* a core reset at 48 points spread over an access, long and short, checking that the status matches the effect
  (OK with one table write, RESET with none), that a TBL_HI write in the first core cycle after the reset
  completes with no repeat of the cut one, and that the registers are at their reset values;
* an access during a core reset, answered RESET by the ring side within five ring cycles.
