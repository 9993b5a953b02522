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
header. The accuracy bar is an SQNR of at least 60 dB for full-scale random input at every legal length,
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

The release build at two twiddle lanes (run signoff-2) has 66,923 placed standard cells, not counting
3,488 tap cells and the decap and fill cells. The units hold 53,588 of them, including 10,672 registers
and 4,809 inverters behind register outputs, since the scan flip-flops have an inverting output (QN) only.
Repair after placement adds 12,341 buffers and cells, 9,042 of them for setup.

Since that build the twiddle generator forms only the two powers of each pass at two lanes (run lanes-3),
which takes 2,026 cells out of it in synthesis and leaves the design at 53,082 synthesized and 61,486 placed
cells, before the clock tree and routing. The tables below stay those of the release build until the next
layout.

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
     - 637
     - 469
     - 2
     - 1,262
     - 2,370
   * - ``sched``
     - 2,005
     - 525
     - 32
     - 3,794
     - 6,356
   * - ``addr_gen``
     - 638
     - 421
     - 7
     - 2,296
     - 3,362
   * - ``compute_loop``
     - 2,960
     - 954
     - 16
     - 5,469
     - 9,399
   * - ``bfly_wfta5``
     - 810
     - 556
     - 0
     - 4,230
     - 5,596
   * - ``tw_gen``
     - 1,205
     - 629
     - 0
     - 8,108
     - 9,942
   * - ``tw_lane``
     - 584
     - 206
     - 0
     - 4,882
     - 5,672
   * - ``bfp``
     - 149
     - 137
     - 0
     - 721
     - 1,007
   * - ``buf_banks``
     - 24
     - 37
     - 0
     - 2,710
     - 2,771
   * - ``out_unit``
     - 1,233
     - 536
     - 4
     - 3,880
     - 5,653
   * - ``ring_node``
     - 417
     - 333
     - 0
     - 668
     - 1,418
   * - top level
     - 10
     - 6
     - 2
     - 24
     - 42
   * - All units
     - 10,672
     - 4,809
     - 63
     - 38,044
     - 53,588

The compute loop row holds the loop's own logic, without the butterfly, generator and lanes below it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Class
     - Placed cells
   * - Logic of the units
     - 53,588
   * - Clock tree
     - 814
   * - Port buffers
     - 180
   * - Hold buffers
     - 1,275
   * - Hold delay cells
     - 1,474
   * - Repair buffers resized into delay cells by hold repair
     - 71
   * - Setup repair buffers
     - 7,393
   * - Setup repair rebuilt logic
     - 1,649
   * - Design-rule repair buffers
     - 479
   * - Standard cells
     - 66,923
   * - Tap cells
     - 3,488
   * - SRAM macros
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
