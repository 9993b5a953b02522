place-4: placement from the data flow
=====================================

The release build (run signoff-2) missed 904 ps by 131.6 ps before the placement stage's sizing step, and
the later stages added 9,042 setup repair buffers and rebuilt gates. This run derives placement regions from
the data flow, judges each idea at placement, and takes the decided one through the backend. Placement figures
are setup slack at SS from ``place_detail_unsized.rpt`` (before sizing) and ``place_detail_summary.rpt``
(after it), and cell counts from ``place_detail_cells.rpt``, each of ``make -C flow place THREADS=4`` on the
release netlist of 3029acb (two lanes) in the frozen outline. Every idea was placed in a build folder of its
own, and only ``flow/place.tcl`` differs between them.

Starting point
--------------

In the release build the worst endpoints were the address pins of set 2, bank 1. The set multiplexer of
``addr_in[5]`` is an AO332x1 of ``buf_banks``. Placement put it at x = 262 um beside the compute loop, whose
registers drive most of its inputs, while its macro stands at x = 115 um. The gate and six repeaters then
carried the address 147 um west along the row::

    u_compute_loop.compute_select[9]$_SDFF_PP0_/QN  SDFHx1   x 250.8  y 55.6   arrival  88.2
    u_buf_banks._6179_/Y                            AO332x1  x 262.1  y 70.5   arrival 466.0
    load_slew18600/Y                                BUFx3    x 220.1  y 72.4   arrival 771.5
    rebuffer13037/Y                                 INVx1    x 111.9  y 72.9   arrival 925.1
    u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro/addr_in[5]                    arrival 958.6  slack -131.6

Every address, write data and enable pin of a data SRAM has such a multiplexer of its own, one gate that
chooses between the compute, load and drain ports. The remedy is to hold these gates at the mouth of their
channel, so that each drives a few micrometres and the long wires start at registers.

Ideas at placement
------------------

.. list-table::
   :header-rows: 1
   :widths: 7 45 11 11 9 17

   * - Idea
     - Regions added to the release placement
     - WNS (ps)
     - TNS (ps)
     - Failing ends
     - Cells after sizing
   * - release
     - none (``input_peak`` only)
     - -131.6
     - -626.9
     - 23
     - 64,091
   * - A
     - a region at each channel mouth for the logic that serves its two macros alone
     - -80.5
     - -1,461.9
     - 41
     - 59,817
   * - B
     - A, the whole input unit in a strip 14 um wide at the west edge, and the twiddle generator in one box
       over its table SRAM
     - -126.6
     - -1,196.7
     - 50 or more
     - 60,433
   * - C
     - A and the twiddle generator in one box of 66.7 x 50 um over its table
     - -36.4
     - -758.1
     - 45
     - 59,994
   * - D
     - A and the whole input unit at the west edge
     - -163.3
     - -8,315.7
     - 50 or more
     - 60,232
   * - E
     - C with the box sized from the generator's cell area at density 0.55 (70.9 x 50 um)
     - -17.6
     - -38.6
     - 10
     - 60,106
   * - F
     - E in three boxes about the table, 1 um clear of it
     - -17.9
     - -79.1
     - 10
     - 60,041

Every idea met 904 ps after the sizing step. Idea A took the SRAM pins off the failing list. The worst paths
left were in the twiddle generator (``square_b_low``, a squarer of 17 gates), which placement had moved
70 to 150 um east of its table beside the scheduler, and in lane 0 (``w_diff``). Holding the generator
around its table (C, E) put it back beside the twiddle lanes and the butterfly. The whole input unit at the
west end (B, D) failed worse than the release. In D an output unit gate was drawn 200 um west and the
header path to ``header_data`` crossed the band twice (-163.3 ps). In B part of the scheduler's shift update
stood 140 um west of its registers (``update_shift``, -126.6 ps). The input unit's descriptor side serves
the scheduler, so it is left free. Its sample path (``smp_word``, ``load_wdata`` and the peak) stands at the west edge in C and F without a
region.

Idea E at seed 2 missed by 202.0 ps before sizing and by 30.2 ps after it. Its worst path ran through full
adders of the twiddle generator that legalization had pushed onto the east edge of the table SRAM, which lay
inside the single box (cells at x = 141.26 um, the table ending at 140.11 um). Idea F keeps the table out of
the region, and the same seed then gave -29.2 ps.

Placement seeds
---------------

Placement is deterministic for one netlist and seed, but a small change moves the worst paths by tens of
picoseconds, so the candidates were placed again with ``global_placement -random_seed`` set to 2 and 3 in a
copy of the placement script.

.. list-table::
   :header-rows: 1
   :widths: 10 10 25 25 15

   * - Idea
     - Seed
     - Before sizing, WNS / TNS (ps)
     - After sizing, WNS / TNS (ps)
     - Cells after sizing
   * - C
     - 2
     - -48.7 / -160.5
     - 0 / 0
     - 59,989
   * - C
     - 3
     - -10.8 / -11.4
     - 0 / 0
     - 59,969
   * - E
     - 2
     - -202.0 / -2,080.9
     - -30.2 / -114.9
     - 60,022
   * - E
     - 3
     - -80.6 / -226.4
     - 0 / 0
     - 60,030
   * - F
     - 2
     - -29.2 / -99.0
     - 0 / 0
     - 60,130
   * - F
     - 3
     - -22.2 / -46.2
     - 0 / 0
     - 60,019

Idea F is within the aim of about 45 ps before sizing at all three seeds, and the sizing step closes each.
At seed 3 the scheduler's ``update_shift`` (-16.1 ps) is the only path outside ``compute_loop`` among the
worst three.

Decided placement
-----------------

Idea F is in ``flow/place.tcl``, with the padding of idea G below, and the floorplan chapter describes its
regions. Each mouth holds 338 or 339
cells at the start of placement, 18 or 19 of them registers (the eight write half-select flops of the compute
port and the drain select flop of each macro, and in channel 0 one compute select flop). The twiddle
generator's 10,160 cells fill its boxes to about 55%, the target density of global placement. The placement script stops when an SRAM's address, write data or enable pin is driven from outside its
mouth. With the collection cut to no level, it stopped at once::

    channel mouth 0: 0 cells, 0 of them registers
    Error: place.tcl, 284 u_buf_banks.g_set\[0\].g_bank\[0\].u_sram.u_macro/wd_in[0] is driven from outside channel mouth 0

The ten failing endpoints before sizing are the generator's ``out_tw3`` (-17.9 ps, 24 gates between
registers 26 um apart, from ``cube_k1_low``), two port outputs, the input unit's ``load_shift``, and logic
depth in ``bfp``, ``tw_gen`` and ``bfly``. No SRAM pin fails at any of the three seeds, so the address and
write data were not registered again at the channel mouths in the RTL, and the 14-cycle loop and the
testbench are untouched.

Backend
-------

``make full THREADS=4`` took placement F through the clock tree, routing, the ECO stage and finishing in
15.5 minutes, and stopped at the finish stage. Up to routing the build met setup. The ECO stage found setup
+33.5 ps and hold -1.0 ps on its own extraction, so it repaired hold with the flow's margin of 10 ps. It
resized 238 cells, inserted 910 hold buffers and then 36 more, legalized and rerouted. Legalization moved
2,775 cells by 1 um or more, 165 of them by 10 um or more, most in the dense lanes at the south-west of the
band (lane 0's full adders ``_4090_`` and ``_4099_`` went 13 um west). After the reroute setup missed by
107.0 ps (TNS -1,040.6 ps) at lane 0's ``k1_low``, a path of 24 gates that had 50.1 ps of slack before the
ECO::

    eco_summary.rpt
    before setup_wns_ps 33.5 hold_wns_ps -1.0
    after setup_wns_ps -107.0 hold_wns_ps 12.9

The finish stage then stopped on one slew violation (``hold14007/Y``, 334.9 ps against 320 ps). The ECO
stage now runs a second round when its first leaves setup short: setup repair on an incremental route,
design-rule repair, legalization and a reroute. In a copy of the build from the same routed database it
could only resize 37 cells on the lane paths, and setup ended at -58.0 ps (TNS -398.5 ps) with hold at
+12.9 ps. That build finished, with no slew violation and no router violation, and wrote its GDS.

.. list-table:: Placed cells by class (``scripts/cell_classes.py``)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - Release (signoff-2)
     - F, routed
     - G, routed
   * - Units (logic, registers, flop-output inverters, clock gates)
     - 53,588
     - 55,287
     - 54,346
   * - Clock tree
     - 814
     - 913
     - 836
   * - Port buffers
     - 180
     - 188
     - 176
   * - Hold buffers and delay cells
     - 2,820
     - 4,253
     - 3,589
   * - Setup repair buffers and rebuilt logic
     - 9,042
     - 5,044
     - 6,185
   * - Design-rule repair buffers
     - 479
     - 150
     - 158
   * - All standard cells
     - 66,923
     - 65,835
     - 65,290

For F, setup repair cells fell from 9,042 to 5,044, short of the aim of 3,000. Of the 5,044, 4,518 were already in
the placed design, where timing-driven global placement adds them before the unsized report. The hold cells
rose by 1,433. Followed along their chains, 1,876 of them end at a set multiplexer or an SRAM pin, 759 in
``compute_loop``, 580 in ``in_unit``, 470 at scan inputs and 140 at ports. The release build had 1,643 at
the SRAM inputs (run hold-1, which classed cells by their worst path, so the figures are not strictly
comparable). The restitched scan chains take 712 steps between clock leaves against 590 in the release. The
cause of the rise was not traced further.

Sign-off
--------

``signoff run signoff/arganil_idft.toml --only logic,timing -j 4`` ran on each routed build. On the build of
one ECO round the logic checks passed (size, structure, equivalence, crossings, rtl), and timing failed::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst hold14007/Y 0.3225 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.090643 ns (at least 0), u_compute_loop.g_lane[0].u_lane.x_sum[4]$_DFF_P_/QN
            to u_compute_loop.g_lane[0].u_lane.k1_low[26]$_DFF_P_/D; 16 of 23072 endpoints miss, by 0.7512 ns in all

The other timing checks of that run passed (parasitics, corners, exceptions, constraints, clocks, SDC). Its
hold slack was +12.7 ps at FF, and the extracted wire capacitance 141.7 pF against 150.8 pF in the release.

On the build of two ECO rounds only the slack check failed, electrical included among the passes::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.038777 ns (at least 0), u_compute_loop.g_lane[0].u_lane.x_sum[4]$_DFF_P_/QN
            to u_compute_loop.g_lane[0].u_lane.k1_low[26]$_DFF_P_/D; 9 of 23072 endpoints miss, by 0.1834 ns in all

Its hold slack was +12.7 ps at FF. On the same build ``make routed-checks THREADS=4`` passed. The routed
netlist was proved equal to the RTL, the grid takes 23.5% of M6 and 23.2% of M7, the SLVT share and cell
count pass, the GDS has no shape above M7, and the scan shift traced all 16 chains and 10,660 flip-flops.

Room in the lanes
-----------------

Idea G is F with one site of padding on each side of every cell in global placement
(``global_placement -pad_left 1 -pad_right 1``), so that legalization after the ECO stage's hold repair
finds room near each cell. It was placed at three seeds and taken through the backend at seed 1 with the
ECO stage of two rounds (``make -C flow gds``) in a build folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 10 10 25 25 15

   * - Idea
     - Seed
     - Before sizing, WNS / TNS (ps)
     - After sizing, WNS / TNS (ps)
     - Cells after sizing
   * - G
     - 1
     - -10.3 / -10.3
     - 0 / 0
     - 60,381
   * - G
     - 2
     - -9.0 / -9.0
     - 0 / 0
     - 60,315
   * - G
     - 3
     - -29.6 / -307.6
     - 0 / 0
     - 60,174

In the backend the ECO stage found setup +34.0 ps and hold +5.1 ps, and its first round again left setup
short (-91.6 ps). The second round brought it to -3.0 ps (TNS -5.9 ps) with hold at +12.9 ps, and the
finish stage passed with 65,290 cells and no router violation. Setup repair took 5,097 buffers and 1,088
rebuilt gates, hold 3,589 cells (table above).

The sign-off run on this build (``--only logic,timing``) passed every slack item, with setup at +10.1 ps
at SS (lane 0's ``out_z``) and hold at +12.5 ps at FF. It failed one electrical item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: out_valid

Setup repair rebuilt the logic at ``out_valid``, which is now driven by ``remap8396`` (the build has 176 port buffers against 180 in
the release), which the next change must mend, for example by keeping repair off the port buffers.

The routed builds compare as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 14 16

   * - Build
     - Finish stage setup WNS / TNS (ps)
     - Sign-off setup WNS / TNS (ps)
     - Sign-off hold (ps)
     - Std cells
   * - Release (signoff-2)
     - -
     - +19.3 / 0
     - +9.8
     - 66,923
   * - F, one ECO round
     - -107.0 / -1,040.6
     - -90.6 / -751.2
     - +12.7
     - 65,835
   * - F, two ECO rounds
     - -58.0 / -398.5
     - -38.8 / -183.4
     - +12.7
     - 65,835
   * - G, two ECO rounds
     - -3.0 / -5.9
     - +10.1 / 0
     - +12.5
     - 65,290

What failed and what was not checked
------------------------------------

Placement G is in ``flow/place.tcl``: the channel mouths, the twiddle generator around its table and a site
of padding on either side of every cell. It meets the placement aim at three seeds (-10.3, -9.0 and
-29.6 ps before sizing). Routed with the ECO stage of two rounds it meets setup and hold at sign-off, but
the sign-off run failed on the missing port buffer at ``out_valid``. Setup repair still takes 6,185 cells
(5,097 buffers and 1,088 rebuilt gates) against the aim of 3,000, and 4,797 of the buffers are already in the
placed design. Hold takes 3,589 cells against 2,820 in the release, and the rise was not traced.

Placement F alone (without padding) missed setup at sign-off by 90.6 ps with one ECO round and by 38.8 ps
with two. The loss came in the ECO stage, where hold repair and the legalization and reroute after it
pushed apart the dense lane logic.

The RTL was not changed, so the testbench and the 14-cycle loop were not run again. The hand-off views were
not built from any of these routed builds (``make full`` stopped at the finish stage for F, and the other
builds ran ``make -C flow gds`` only). ``make routed-checks`` ran on F with two ECO rounds only, not on G.
The whole sign-off, IR drop, DRC and LVS were not run. Placement seeds other than 1 were judged at placement
only.

Integration
-----------

With the sized twiddle generator and the SRAM clock lead (run integrate-1, build D), the regions, the padding
and the second ECO round placed within 31.1 ps before sizing and cut the routed design to 60,961 cells, but the
ECO stage's hold repair again moved the lane logic and left setup at -14.2 ps after its second round. The
placement of release 1.1 is therefore that of release 1.0, and this run's changes to ``flow/place.tcl`` and
``flow/eco.tcl`` are not in the flow. What stands against them is the legalization after hold repair in dense
logic, and the sign-off electrical fault at ``out_valid`` seen on build G.
