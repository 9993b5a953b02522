==========================
Arganil-IDFT specification
==========================

Arganil-IDFT is the uplink de-precoder of a 5G base-station baseband SoC. For every user allocation of an
OFDM symbol it returns the inverse DFT of the allocation's equalized subcarriers, in natural order, to the
soft demapper. One instance serves four 100 MHz NR carriers (13,104 subcarriers a symbol), and the SoC holds
two. The block is one flat hardened level, ``arganil_idft``, on ASAP7 with a seven-layer metal stack (M1 to
M7), clocked at 1,105.92 MHz, with about 67,000 placed standard cells and 13 SRAM macros.

Function
========

An allocation has ``len`` PRBs of 12 subcarriers, so its transform length is N = 12 ``len`` with ``len`` a
product of powers of 2, 3 and 5 up to 270. The 53 legal lengths run from 12 to 3,240 points. The engine
computes

.. math::

   y[n] = \sum_{k=0}^{N-1} x[k]\, e^{+j 2 \pi n k / N}, \qquad out[n] \approx 2^{-E} y[n]

with 16-bit I and Q samples in and out, and a block exponent E per allocation that is sent in the output
header. The accuracy bar is an SQNR of at least 60 dB on average over full-scale uniform random inputs at every
legal length,
and no overflow at full-scale DC or a full-scale tone.

The transform is split so that the memories only ever move whole 128-bit words of four samples. With
N = 4M, word ``j`` of an allocation holds samples ``4j`` to ``4j+3``, one in each slot ``t``. The four slots are
the four polyphase components of the input, and

.. math::

   y[k + uM] = \sum_{t=0}^{3} W_4^{tu}\, W_N^{tk}\, Y_t[k], \qquad Y_t = \mathrm{DFT}_M\{x[4j+t]\}

with W = exp(+j 2 pi / N). The M-point transforms of the four slots run in lockstep as a decimation-in-frequency
Stockham sequence over word indices, with radix-4, 5, 3 and 2 stages in that order (at most one radix 2,
always last). The cross-slot twiddle W_N^(tk) is folded into the stage twiddles, and a multiplier-free
radix-4 across the slots in the drain gives the outputs in natural order. The exact arithmetic, including
every width and rounding, is in the arithmetic chapter; the reference model (``model/``) reproduces every
output bit.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Function
   * - ``in_unit``
     - Descriptor and sample intake, length check and decode, region allocation, load writes (one word a
       cycle), input peak
   * - ``buf_banks``
     - Three sets of four ``sram_256x128`` (4,096 samples a set), set and bank multiplexers, write select
   * - ``addr_gen``
     - Stage, load and drain addresses and bank placement
   * - ``bfly_wfta5``
     - One radix-5 Winograd small-DFT datapath with semi-complex multipliers; radix 2 (two at once), 3 and 4
       by zeroed inputs and unit or zero coefficients
   * - ``tw_lane``
     - Complex multiplier after the butterfly outputs, ``TWIDDLE_LANES`` lanes (two ship, three or four by a
       define); with fewer than r - 1 lanes a radix-r stage runs every window in two passes
   * - ``tw_gen``
     - Twiddle generator: quarter-circle table in one ``sram_256x64``, fine-angle correction, powers W to W^4
       (with two lanes, the two powers of each pass from one squarer and one cube product)
   * - ``bfp``
     - Peak of each stage's output for block floating point
   * - ``sched``
     - Batch and user tables, set rotation, interleaving of users' stages
   * - ``out_unit``
     - Drain reads with row realignment, final radix-4, header, output stream
   * - ``ring_node``
     - Control ring node (ring clock), register file and table loading (core clock), handshake crossing

The wrappers ``sram_256x128``, ``sram_256x64``, ``clk_gate``, ``sync_2ff`` and ``reset_sync`` hold the
macros, the integrated clock gates and the synchronizers.

Size
====

The build of release 2.0 at two twiddle lanes (run signoff-7) has 61,546 placed standard cells, not counting
3,488 tap cells and the decap and fill cells, against the plan's 50,000. The units hold 54,229 of them, including
11,286 registers and 5,052 inverters behind register outputs, since the scan flip-flops have an inverting output
(QN) only and sign-off pairs every register with the RTL at its own polarity (run polarity-1). The re-pipelined
RTL has 788 more registers than release 1.3 (the lanes' compressed rows, the generator's carry-save words, the
butterfly's registered selects and the control units' look-ahead registers), and repair adds 5,994 buffers and
cells, 4,535 of them for setup. The 218 spare cells and their 48 tie cells count in full. Release 1.3 (run
signoff-5) had 62,660 placed cells, 8,082 of them setup repair; runs depth-1 and integrate-2 give the classes of
paths that the repair serves in both.

.. list-table::
   :header-rows: 1
   :widths: 24 16 18 12 15 15

   * - Unit
     - Registers
     - Flop-output inverters
     - Clock gates
     - Other logic
     - Total
   * - ``in_unit``
     - 650
     - 543
     - 2
     - 1,297
     - 2,492
   * - ``sched``
     - 2,035
     - 563
     - 32
     - 3,974
     - 6,604
   * - ``addr_gen``
     - 696
     - 496
     - 8
     - 2,473
     - 3,673
   * - ``compute_loop``
     - 3,042
     - 1,091
     - 16
     - 5,204
     - 9,353
   * - ``bfly_wfta5``
     - 870
     - 684
     - 0
     - 4,929
     - 6,483
   * - ``tw_gen``
     - 1,184
     - 506
     - 0
     - 6,276
     - 7,966
   * - ``tw_lane``
     - 800
     - 99
     - 0
     - 5,164
     - 6,063
   * - ``bfp``
     - 149
     - 126
     - 0
     - 756
     - 1,031
   * - ``buf_banks``
     - 24
     - 47
     - 0
     - 2,812
     - 2,883
   * - ``out_unit``
     - 1,408
     - 539
     - 4
     - 4,233
     - 6,184
   * - ``ring_node``
     - 418
     - 350
     - 0
     - 686
     - 1,454
   * - top level
     - 10
     - 8
     - 2
     - 23
     - 43

The compute loop row holds the loop's own logic, without the butterfly, generator and lanes below it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Class
     - Release 1.1
     - Release 1.0
   * - Logic of the units
     - 51,844
     - 53,588
   * - Clock tree
     - 753
     - 814
   * - Port buffers
     - 182
     - 180
   * - Hold buffers
     - 617
     - 1,275
   * - Hold delay cells
     - 511
     - 1,474
   * - Repair buffers resized into delay cells by hold repair
     - 2
     - 71
   * - Setup repair buffers
     - 7,600
     - 7,393
   * - Setup repair rebuilt logic
     - 482
     - 1,649
   * - Design-rule repair buffers
     - 382
     - 479
   * - Standard cells
     - 62,373
     - 66,923
   * - Tap cells
     - 3,488
     - 3,488
   * - SRAM macros
     - 13
     - 13

Both tables are the output of ``scripts/cell_classes.py`` on the routed DEF with the synthesized hierarchy.

Throughput
==========

The engine must finish a lone 3,240-point transform within 7,600 cycles, counted from the last input beat to
the last output beat (the load before it is paced by the equalizer and overlaps earlier work), and must clear
any allocation mix over four carriers within one 30 kHz symbol, 39,400 cycles, counted from the first input
beat of the symbol to its last output beat with inputs at full rate and outputs always ready. The bench
reports both as ``FIGURE transform_cycles`` and ``FIGURE symbol_cycles``. The budget and the cycle model's
figures are in the throughput chapter.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - ``core_clk``
     - 0.904 ns
     - 10 ns
     - Everything but the ring side of the ring node
   * - ``ring_clk``
     - 5.0 ns
     - 10 ns
     - Ring side of ``ring_node``; asynchronous to ``core_clk``

The core clock is 36 times the 30.72 MHz NR base rate. The only crossings are inside ``ring_node``: a request
and acknowledge handshake with held data, and each domain's reset state synchronized into the other.

Each reset pin is synchronized in its own domain by two flip-flops on both edges, so that assertion and
release are both registered. The synchronized reset is a synchronous reset for all logic of the domain,
because no ASAP7 scan flip-flop has an asynchronous reset, and it also gates the domain's handshake outputs,
so that no port takes a transfer while the logic behind it is in reset. What a reset of each domain alone
does is given in the interface chapter.

The modes are functional (``func``) and scan shift (``shift``). Every flip-flop except the synchronizers is
a scan flip-flop; chains are formed by clock domain, fifteen balanced chains on ``core_clk`` and one on
``ring_clk``. Clock gates are integrated clock-gating cells whose test enable is ``scan_en`` or
``scan_mode``.

Releases
========

Release 1.0 (commit 3029acb) was the first signed-off layout, and release 1.1 (commit 61e05e2) sized the
twiddle generator to the lanes. Release 1.2 changes the register interface only, and is made as an ECO on the
routed database of release 1.1. Release 1.3 changes it again, as a metal-only change on the routed database of
release 1.2.

ERRORS counts illegal descriptors and saturates at 65,535. Before release 1.2 only a core reset cleared it,
and a core reset also ends all traffic on the streams, so software could not restart the count of a running
engine. Writing 1 to bit 16 of STATUS_CLEAR now clears it. ID[7:0] becomes the revision (0x02), so that
software can tell a block with the clear from one without. Nothing else changes: the vectors and the SRAM
models are those of release 1.1, and the data function is the same bit for bit. The interface chapter gives the
registers, the outcome where the clear meets a count or a reset, and what test mode does.

The RTL, the bench and the flow of release 1.1 stay as they are, so that the flow rebuilds its routed
database, which is checked against the release before anything is patched in. The change is a patch to a copy
of the RTL and of the bench (``eco/``). A script compares the synthesized netlists of the two RTLs and writes
the cells and connections to add and remove, and the ECO stages place them in free sites with every other cell
held, route the touched nets and repair only the paths that need it. Release 1.2 also carries spare cells for
later metal-only fixes (floorplan chapter). Its own sign-off configuration holds the placement, the clock tree,
the pins and the outline of release 1.1 frozen.

Firmware that traces a fault in the equalizer's descriptors needs the engine to stop taking allocations at the
first illegal one, so that DONE, ERRORS and the output show where the stream went wrong. In release 1.3,
CTRL[1] (halt on error) makes an illegal descriptor clear CTRL.enable on its count edge, with the effect of
software clearing it, and ID[7:0] becomes 0x03. Nothing else changes. The change is wired from the spare cells
of release 1.2 (``eco/metal/``). The interface chapter gives the register, shows that no descriptor after the
illegal one is taken until software sets enable again unless a CTRL write is in flight at its count edge, and
gives the outcome where the halt meets a register write or a reset.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Corners
     - Setup at SS (0.63 V, 100 C); hold at SS and FF
   * - Setup uncertainty
     - 27 ps on ``core_clk``, 150 ps on ``ring_clk``
   * - Hold uncertainty
     - 8 ps
   * - Port budgets
     - 400 ps in and 450 ps out on the streams; 2.0 ns in and out on the ring; 3.0 ns in shift mode
   * - On-chip variation
     - 5% derate, early and late, on cells and nets; 10% on the SRAMs, which have typical views only
   * - SLVT share
     - At most 28% of cells
   * - Static IR drop
     - At most 2.5% per rail, with 6 mW per SRAM macro
   * - Grid on M6 and M7
     - At most 25% of each layer's tracks; no geometry above M7
   * - Throughput
     - 7,600 cycles for a lone 3,240-point transform; 39,400 cycles for a symbol

.. include:: interface.rst

.. include:: arithmetic.rst

.. include:: microarchitecture.rst

.. include:: ring.rst

.. include:: throughput.rst

.. include:: floorplan.rst

.. include:: clocking.rst

.. include:: verification.rst
