hold-1: hold cells traced to the scan order
===========================================

The release build rel-1 carried 6,175 hold cells: 6,126 named by hold repair and 49 delay cells (HB) that setup
repair placed under its own names. Of these, 2,624 came in the clock tree stage, 113 at global route and 3,434
in the ECO stage. Each cell was classified by the worst early path through it, and the same start and end pins
were then timed on the routed database that the ECO stage starts from (``route.odb`` with ``eco_before.spef``,
SS and FF). The delay of hold cells already on a path was taken out, so that the figures show the path as the
logic and the clock tree left it.

Both steps are one make target, run after the flow::

    make -C flow gds THREADS=8
    make -C flow hold_report THREADS=8

``scripts/hold_paths.tcl`` writes one row per cell (start, end, class, and per corner the slack, launch and
capture latency, reconvergence credit, data delay, hold-cell delay and check) and ``scripts/hold_table.py``
counts them. Slack, skew, data and check in the tables below are medians over the ends at FF, before repair.
Skew is capture latency less launch latency less the reconvergence credit. Check is the library hold time
plus the 8 ps hold uncertainty.

Classes on the release build
----------------------------

.. list-table:: ``build/checks/hold/rel/hold_classes.txt``
   :header-rows: 1

   * - Class
     - Cells
     - CTS
     - Route
     - ECO
     - Ends
     - Ends under 0 / 10 ps
     - Slack (ps)
     - Skew (ps)
     - Data (ps)
     - Check (ps)
   * - scan shift, Q to SI
     - 4,005
     - 1,050
     - 20
     - 2,935
     - 3,125
     - 274 / 1,130
     - +12.7
     - 13.8
     - 39.6
     - 14.2
   * - SRAM inputs
     - 1,355
     - 1,260
     - 57
     - 38
     - 801
     - 80 / 173
     - +29.7
     - 17.8
     - 101.2
     - 58.0
   * - input ports
     - 516
     - 292
     - 10
     - 210
     - 178
     - 131 / 155
     - -32.3
     - -
     - -
     - 12.9
   * - register to register
     - 181
     - 22
     - 26
     - 133
     - 151
     - 0 / 22
     - +19.6
     - 24.4
     - 52.4
     - 12.7
   * - output ports
     - 118
     - 0
     - 0
     - 118
     - 118
     - 0 / 0
     - +25.2
     - -
     - 25.2
     - 8.0

Four hold cells came from the placement stage (input ports). Every cell has its worst path at FF. The scan cells
are all on shift paths, which only shift mode times. The input port cells are on ``smp_data`` (458),
``ring_in_data`` (32), ``scan_in`` (20, shift mode), ``out_ready`` (4) and ``scan_en`` (2, held by case analysis
in both sign-off modes). The register to register cells sit mostly between ``u_addr_gen`` and
``u_compute_loop`` (67), inside ``u_compute_loop`` (56) and from ``u_compute_loop`` to ``u_sched`` (36). There
is no path from an SRAM output among them.

Causes
------

Scan shift paths were the largest class. The chains were stitched after global placement, column by column, and
the tree built later cut its leaf clusters across that order, so 4,001 of the 4,005 scan cells sit between two
flip-flops on different leaf buffers. A shift path is one clock-to-QN hop over a wire of 1.9 um (median), which
gives 39.6 ps at FF, against a median skew of 13.8 ps between the two leaves and a check of 14.2 ps. That leaves
about 12 ps, close to the repair's margin of 10 ps: 1,130 of the 3,125 ends were under it, and most of the rest were
padded by the repair as ends that meet hold narrowly (936 ends in the ECO round alone). One such path
on the routed database, at FF::

    u_sched.g_entry[5].desc_q[26]$_DFF_P_/CLK   177.49  launch, leaf clkbuf_leaf_2_u_sched__02011_
    u_sched.g_entry[5].desc_q[26]$_DFF_P_/QN    215.78
    u_sched.g_entry[7].desc_q[26]$_DFF_P_/SI    215.90  data arrival
    u_sched.g_entry[7].desc_q[26]$_DFF_P_/CLK   206.37  capture, leaf clkbuf_leaf_2_u_sched__02013_
    clock reconvergence pessimism               -16.77
    clock uncertainty, library hold time          8.00, 6.17
    slack                                        12.13

The SRAM inputs need about 50 ps of library hold at every corner, and the macros' clock arrives a median 16 to
18 ps after that of the registers that drive them. Input ports have a minimum input delay of 0 at the clock
arrival of the reference register. At FF that arrival is taken early and the capturing register's late, so the
path must make up their difference as well as the check: for ``smp_data[92]`` the reference register is clocked
at 172.6 ps and ``u_in_unit.smp_word[92]`` at 209.1 ps, and five hold cells (64 ps) were put on the path. Output
ports and most register to register ends met the 10 ps margin before the ECO stage and were padded.

Fix
---

The chains are stitched again right after the clock tree is built (``flow/scan_leaf_order.tcl``, sourced in
``flow/cts.tcl`` before timing repair). The scan flip-flops of each clock are grouped by the leaf buffer that
drives their clock pin. The groups are ordered by their centres in columns of 40 um, up one column and down the
next, and inside a group each flip-flop is followed by its nearest neighbour, after which stretches are reversed
wherever that shortens the walk. The core order is cut into fifteen chains of 739 or 740, matched to ports 0 to
14 by position, and the ``ring_clk`` flip-flops stay chain 15. Each chain runs in the direction that brings both
of its ends nearer their ports. The chain heads keep the ``scan_in`` nets, port buffers included, and the tails
are joined to the buffers that drive the ``scan_out`` ports. Only the steps from one leaf to the next (613 in
all, ``cts_scan_chains.rpt``) can still need hold cells. The hold margins and the uncertainty are unchanged.

Four versions were run from the same placed database, each through the ECO stage and finishing:

.. list-table::
   :header-rows: 1

   * - Version
     - SI wire (mm)
     - Hold cells
     - Setup, flow (ps)
     - Setup, sign-off (ps)
   * - release build, stitched after global placement
     - 18.8
     - 6,175
     - +17.8
     - +27.9
   * - nearest neighbours inside each leaf group
     - 27.7
     - 2,566
     - +3.4
     - not run
   * - and stretches reversed where shorter
     - 26.1
     - 2,585
     - +14.2
     - +18.0
   * - and each chain turned towards its ports (kept)
     - 26.6
     - 2,881
     - +18.0
     - +14.8
   * - chains walked from the group nearest ``scan_in`` to the one nearest ``scan_out``
     - 23.5
     - 2,702
     - +6.9
     - -44.6

The worst setup path of the flow runs from ``scan_en`` to the scan enables of the ring node (release build and
kept version) or through a lane's or the butterfly's arithmetic (the others), and its slack moves as the repair
after the tree takes another course. At sign-off, the worst setup path of every new version that was run there
goes from the tail of chain 6 to ``scan_out[6]``. The release build's worst was the head of chain 5, from
``scan_in[5]``. The chain ports have eleven periods in the layout constraints and one in mission mode, so the
flow never shortens these paths. In the last version, the new tail drove a slew buffer that placement had set
down for the old one, 44.6 ps short. That version was taken back, and the kept one was run again for the figures
below. It reproduced its first run exactly.

Classes after the fix
---------------------

.. list-table:: ``build/checks/hold/hold_classes.txt``
   :header-rows: 1

   * - Class
     - Cells
     - CTS
     - Route
     - ECO
     - Ends
     - Ends under 0 / 10 ps
     - Slack (ps)
     - Skew (ps)
     - Data (ps)
     - Check (ps)
   * - SRAM inputs
     - 1,485
     - 1,418
     - 16
     - 51
     - 814
     - 85 / 171
     - +31.3
     - 17.3
     - 102.6
     - 58.0
   * - input ports
     - 765
     - 458
     - 270
     - 33
     - 178
     - 134 / 159
     - -32.1
     - -
     - -
     - 13.4
   * - scan shift, Q to SI
     - 328
     - 83
     - 23
     - 222
     - 252
     - 16 / 68
     - +13.9
     - 15.2
     - 43.4
     - 13.9
   * - register to register
     - 193
     - 32
     - 15
     - 146
     - 148
     - 1 / 13
     - +20.2
     - 26.7
     - 53.0
     - 12.4
   * - output ports
     - 110
     - 0
     - 0
     - 110
     - 110
     - 0 / 0
     - +25.4
     - -
     - 25.4
     - 8.0

Four of the input port cells again come from placement. Of the 328 scan cells left, 317 sit on a step between
leaves. The input ports gained 270 cells at global route, where the setup repair put 293 hold cells on
``smp_word`` ends of ``u_in_unit`` against a miss of 0.03 ps on global-route parasitics. The release build had
113 cells from that step, and the other versions 52 to 63.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-1
     - hold-1
   * - Hold cells, all stages
     - 6,175
     - 2,881
   * - Hold cells, ECO stage
     - 3,434
     - 562
   * - Hold slack at FF before the ECO stage
     - -8.6 ps
     - -4.6 ps
   * - Hold slack at FF after the ECO stage
     - +9.9 ps
     - +10.2 ps
   * - Setup slack at SS, extracted
     - +17.8 ps
     - +18.0 ps
   * - Cells, cell area
     - 77,703, 11,112 um2
     - 74,296, 10,905 um2
   * - SLVT share
     - 12.5%
     - 14.0%
   * - Router violations
     - 0
     - 0
   * - Setup slack at SS, sign-off, mission mode
     - +27.9 ps
     - +14.8 ps
   * - Setup slack at SS, sign-off, shift mode
     - +443.1 ps
     - +448.6 ps
   * - Hold slack at FF, sign-off, both modes
     - +9.1 ps
     - +10.1 ps

The figures of the flow are those of ``eco_summary.rpt`` and ``finish_summary.rpt``. Sign-off's figures come from
``signoff run signoff/arganil_idft.toml --only timing --out build/so_timing -j 8`` on the new build (electrical,
parasitics, slack and corners passed, slack with 36 of 36 items) and from signoff-1 for the release build. The
run was stopped in its later audit of the timing, after 21 minutes, so it printed no verdict line. ``make routed-checks`` passed
on the new build: the grid share (M6 23.5%, M7 23.2%), the SLVT share, the cell count, the GDS layers and the
scan shift through all sixteen chains (chains 0 to 14 of 739 or 740, chain 15 of 146, 11,232 registers).

Open
----

The SRAM inputs are now the largest class (1,485 cells on 814 pins). Their cause is the macros' library hold
time, which no chain order changes. The 317 scan cells at leaf steps could be cut further by ordering the leaf
groups of a chain from later to earlier clock arrival, which costs SI wire.

Setup at sign-off in mission mode is 13 ps below the release build's, on the path from the tail of chain 6 to
``scan_out[6]``. The layout constraints give the chain ports eleven periods, so neither the restitch nor the
repair sees these paths at their mission-mode budget. Buffers on a tail's path to its port that placement put
in for the old tail stay where they were.

Floorplan, section Scan, still describes the stitch after global placement alone and lists chain lengths of an
older netlist. The ECO stage's repair was not run with sign-off's parasitics.

Release build at two lanes
--------------------------

The restitch first broke the function of the two-lane build. The port buffers that ``flow/cts.tcl`` puts on the
``scan_out`` ports drive the whole net of the last flip-flop of a chain, its functional loads included, and the
restitch moved the buffer's input to the new last flip-flop, loads and all. Sign-off's equivalence and RTL checks
then found 114 registers whose next state differed from the synthesized netlist (the butterfly's real parts and
two ring node words), and the crossings check a path from ``u_ring_node.out_data_q[16]`` on ``ring_clk`` to
``u_ring_node.act_wdata[19]`` on ``core_clk``. The placed netlist was proved equal to the RTL and the netlist after
the tree was not, which put the fault in the clock tree stage. The restitch now puts such loads back on the
buffer's input before it moves the chain's end (commit f4203d5), and the equivalence proof of the routed netlist
runs among the routed checks. On the rebuilt layout the proof, and sign-off's equivalence, RTL and crossings
checks, passed.

The release build (commit 3523b30 content, ``make -C flow hold_report THREADS=4``) holds 2,820 hold cells, 521
of them from the ECO stage:

.. list-table:: ``build/checks/hold/hold_classes.txt``, release build
   :header-rows: 1

   * - Class
     - Cells
     - CTS
     - Route
     - ECO
     - Ends under 0 / 10 ps
   * - SRAM inputs
     - 1,643
     - 1,599
     - 21
     - 23
     - 119 / 193
   * - input ports
     - 473
     - 394
     - 7
     - 71
     - 136 / 141
   * - scan shift, Q to SI
     - 368
     - 108
     - 2
     - 258
     - 21 / 98
   * - register to register
     - 206
     - 72
     - 0
     - 134
     - 0 / 4
   * - output ports
     - 130
     - 95
     - 0
     - 35
     - 0 / 86

Of the 368 scan cells, 367 sit on a step between leaves. The SRAM inputs are now the largest class; their cause
(about 50 ps of library hold on typical-only macro views, and the macros clocked after their drivers) is not
addressed by the chain order and stays open.

At sign-off the worst hold slack at FF is +9.8 ps on the release build (run signoff-2), against +9.1 ps on the
four-lane build with 6,175 hold cells (run signoff-1). The hold uncertainty of 8 ps and the repair margin of
10 ps are unchanged.
