polarity-1: inverters behind the flip-flop outputs
==================================================

The release build (run signoff-2, 3029acb) has 4,809 inverters fed by a flip-flop output. Every scan
flip-flop of the kit (SDFH and SDFL) has an inverting output only, and synthesis keeps each register at the
polarity of the RTL, so a register whose value is read true needs an inverter behind QN unless its readers
absorb the inversion. The run looked for places where a register can hold the complement instead, or where
the inversion can be absorbed, while the equivalence proofs of the flow and sign-off's ``rtl`` and ``equiv``
checks still pass. The synthesis settings named below are given in ``tools/README.rst`` (Synthesis).

Counts in the synthesized netlist use the rule of ``scripts/cell_classes.py`` (an inverter whose input is a
QN, directly or through buffers), applied to the flat netlist by a script outside the repository. Counts of
the routed design are those of ``scripts/cell_classes.py`` on ``build/pnr/final.def``. Every build ran in the
worktree's own build folder at ``THREADS=4``.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Attempt
     - Inverters, synthesis
     - Inverters, routed
     - Result
   * - Release build (registers paired with the source, own polarity)
     - 5,458
     - 4,809
     - reference
   * - 1. Complements allowed, registers still paired with the source
     - 5,458
     - -
     - The netlist is byte for byte the release one. Registers that are paired with the source by name
       are never stored inverted, whether complements are allowed or not.
   * - 2. Logic built freely, every register kept at its own polarity
     - 5,154
     - 4,567
     - All proofs and sign-off's ``logic``, ``slack`` and ``electrical`` checks pass. No register holds
       its complement, but the logic between the registers absorbs more of the inversions. Taken back on the two-lane
       generator's netlist (see the last section); the scan output constraint below stays.
   * - 3a. Registers free to merge and to hold the complement
     - 5,313
     - -
     - 2,693 registers hold their complement, 252 are merged and 89 more removed (10,331 of 10,672 left).
       The synthesized netlist is proved equal to the RTL (exit 0). Not laid out, because sign-off cannot
       follow merged registers, nor, as 3b shows, complemented ones.
   * - 3b. Complement stored at the scan swap
     - 5,458 (4,372 after the swap)
     - 3,992
     - Sign-off's ``equiv`` and ``rtl`` fail, and the flow's proof of the placed netlist ends without an
       answer. Not kept.

At high synthesis effort both register settings left more inverters (5,920 with the logic built freely,
with 53,122 cells, and 5,951 with the registers paired). An area goal with the registers paired gave 5,403.

Complement at the scan swap
---------------------------

Attempt 3b changed ``flow/scan_swap.tcl`` so that a flip-flop whose QN feeds one inverter alone, and whose D
comes from an inverter, takes that inverter's input on D and drives the net behind the output inverter from
QN. The output inverter goes, and the data inverter as well where nothing else reads it. This is the
register-to-register move (in the routed release netlist, 1,347 inverters behind a QN feed a D pin). At the
swap 1,015 flip-flops stored their complement and 1,607 inverters went. A second form, which replaces the
gate before D by its inverting twin where only the flip-flop reads it (AO21 and AOI21, XOR2 and XNOR2 and
so on, no xp cells), raised that to 1,726 flip-flops and 2,318 inverters at the swap. It was not laid out.

The layout with the first form reached 64,522 placed cells (66,923 in the release) and met timing at the finish
stage, but sign-off's checks refused it::

    FAIL  equiv        3 of 6 items passed, 303 s
            fail registers: 7709 of 10673 registers' next states differ from the synthesised netlist
    FAIL  rtl          3 of 6 items passed, 552 s
            fail registers: 7687 of 10633 registers' next states differ from the RTL

Sign-off pairs registers by name and compares their next states at the same polarity. One complemented
register changes the next state of every register that reads it, hence 7,709 points and not 1,015. The
checks have no setting for a register that holds its complement, and listing these registers under
``[[retimed]]`` would leave most of the design to random runs. The flow's proof of the placed netlist,
which matches registers freely, ended without an answer (exit 2) after 1,776 s, having found no relation
between the registers. The proof of the synthesized netlist of 3a, guided by the same synthesis, had passed
within two minutes. A proof that pairs registers one to one and accepts inverted pairs cannot be used,
because the open values of the RTL can only be matched with free registers. A proof of the second form on
the netlist after the swap was stopped at 1,440 s without an answer.

Before and after
----------------

Inverters fed by a flip-flop output, by unit. The synthesized columns count the flat netlist, the routed
ones ``final.def``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesis, release
     - Synthesis, attempt 2
     - Routed, release
     - Routed, attempt 2
     - Routed, attempt 3b
   * - in_unit
     - 587
     - 560
     - 469
     - 435
     - 327
   * - sched
     - 539
     - 435
     - 525
     - 436
     - 479
   * - addr_gen
     - 452
     - 451
     - 421
     - 440
     - 327
   * - compute_loop
     - 1,269
     - 1,192
     - 954
     - 859
     - 649
   * - bfly_wfta5
     - 584
     - 561
     - 556
     - 560
     - 472
   * - tw_gen
     - 687
     - 692
     - 629
     - 637
     - 474
   * - tw_lane
     - 299
     - 315
     - 206
     - 252
     - 212
   * - bfp
     - 129
     - 132
     - 137
     - 136
     - 133
   * - buf_banks
     - 24
     - 24
     - 37
     - 41
     - 49
   * - out_unit
     - 547
     - 446
     - 536
     - 426
     - 533
   * - ring_node
     - 336
     - 340
     - 333
     - 338
     - 332
   * - top
     - 5
     - 6
     - 6
     - 7
     - 5
   * - all units
     - 5,458
     - 5,154
     - 4,809
     - 4,567
     - 3,992

Placed cells by class and timing, from ``cell_classes.py`` and the flow's reports
(``place_detail_unsized.rpt``, ``finish_summary.rpt``). The setup figures are those of the flow's finish
stage, not of sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release
     - Attempt 2
     - Attempt 3b
   * - Synthesized standard cells
     - 55,557
     - 55,319
     - 55,557
   * - Logic of the units
     - 53,588
     - 54,449
     - 53,167
   * - Setup repair buffers
     - 7,393
     - 7,206
     - 7,597
   * - Setup repair rebuilt logic
     - 1,649
     - 215
     - 285
   * - Hold buffers and delay cells
     - 2,820
     - 2,168
     - 2,109
   * - Clock tree, port and design-rule buffers
     - 1,473
     - 1,428
     - 1,364
   * - All placed standard cells
     - 66,923
     - 65,466
     - 64,522
   * - Setup WNS before the placement sizing step
     - -131.6 ps
     - -146.8 ps
     - -68.4 ps
   * - Setup WNS at finish
     - +13.3 ps
     - +37.5 ps
     - +12.5 ps
   * - Hold WNS at finish
     - +10.4 ps
     - +10.2 ps
     - +10.2 ps
   * - SLVT share
     - 7.9%
     - 10.7%
     - 9.3%

Attempt 2 takes 242 inverters off the routed design and 1,457 cells in all, most of them from the setup
repair's rebuilt logic and from hold cells. The placed WNS before sizing moved the other way by 15 ps,
within the tens of picoseconds that any netlist change brings (run place-3).

Proofs and checks on attempt 2
------------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make -C flow equivalence_synth`` (synthesized netlist, run in a side build folder on the same
       netlist byte for byte)
     - exit 0, 72 s
   * - ``make -C flow equivalence`` (placed netlist)
     - exit 0, 76 s
   * - ``make routed-checks THREADS=4`` (routed proof, grid share, SLVT share, cell count, classes, GDS
       layers, scan shift through 16 chains)
     - exit 0, every check PASS
   * - The flow's proof job on a copy of the first layout's routed netlist with the data of
       ``u_out_unit.drain_select[0]`` inverted, to see that the proof fails on a polarity fault
     - exit 1 after about 6 minutes (a difference at an SRAM enable)
   * - ``signoff run signoff/arganil_idft.toml --only logic --out build/so_logic -j 4``
     - SIGNOFF PARTIAL (the verdict of a run with ``--only``). Size, structure, equiv, crossings and rtl
       passed, rtl with 7 of 7 items and 1,272 of 33,926 compare points on random cycles (1,268 in the
       release).

Sign-off timing of attempt 2
----------------------------

The first layout of attempt 2 failed sign-off's slack check on one output port
(``signoff run signoff/arganil_idft.toml --only slack,electrical --out build/so_slack -j 4``)::

    FAIL  slack        35 of 36 items passed, 859 s
            fail output_setup/func/SS: -0.040397 ns (at least 0), u_compute_loop.g_slot[1].slot_q[35]$_DFF_P_/QN to scan_out[6]; 1 of 182 endpoints miss, by 0.0404 ns in all

Every path between registers met setup. The failing path ran from the last flip-flop of chain 6, which also
has nine functional readers, through a pair of inverters and a buffer that repair placed, to ``scan_out[6]``
(arrival 787 ps against 747 ps required). Layout timed the scan outputs of the core chains over eleven
periods (``SCAN_FREE`` in ``constraints/func.sdc``), while sign-off's functional mode times them within one
period and the 450 ps output delay, so repair never saw the path. The release build met it only by where
its chain ends were placed.

The eleven periods now apply to the test inputs alone, and layout times ``scan_out`` as sign-off does. The
netlist from synthesis is unchanged. The layout was built again and judged by the same command::

    PASS  electrical   13 of 13 items passed, 1012 s
    PASS  slack        36 of 36 items passed, 1015 s
    figures: period_ns=0.904 setup_slack_ns=0.067495 hold_slack_ns=0.008752

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release (signoff-2)
     - Attempt 2, scan outputs over eleven periods
     - Attempt 2, scan outputs within one period
   * - Setup slack, SS
     - +19.3 ps
     - -40.4 ps (``scan_out[6]``)
     - +67.5 ps
   * - Hold slack, worst corner
     - +9.8 ps
     - +9.6 ps
     - +8.8 ps
   * - Placed standard cells
     - 66,923
     - 65,580
     - 65,466
   * - Inverters behind flip-flop outputs
     - 4,809
     - 4,576
     - 4,567

The tables above and the proofs below are of the second layout.

What was not checked
--------------------

The whole sign-off was not run on attempt 2, so IR drop, DRC, LVS, the gate-level simulation, the
benches and the rebuilt check of the views are open. The views committed in ``views/`` belong to the release build and
differ from those of this netlist. The README and the size table of ``doc/plan.rst`` still give the
release figures. The second form of attempt 3b was counted at the swap only.

On the two-lane generator's netlist
-----------------------------------

Attempt 2 was measured on the release netlist. With the sized twiddle generator (run lanes-3) and the SRAM clock
lead (run hold-2) in the same tree, the same setting went the other way in synthesis, which gives the same
netlist at any thread count:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Registers paired (``keep``)
     - Logic built freely (attempt 2)
   * - Synthesized cells (``synth_units.txt``)
     - 53,082
     - 53,863
   * - Inverters behind flip-flop outputs, routed
     - 4,798
     - 4,604
   * - Placed standard cells, routed
     - 62,648 (``THREADS=4``)
     - 63,570 (``THREADS=8``)

The free policy took 194 inverters off and added 781 cells elsewhere, so synthesis keeps the registers paired
with the source. The inverters behind flip-flop outputs stay an open item: sign-off pairs registers by name and
polarity, so the complement cannot be stored (3a, 3b), and building the logic freely does not pay on the
shipped netlist.
