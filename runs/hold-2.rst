hold-2: SRAM clocks led ahead of the registers that write them
================================================================

The release build (content of 3029acb, run signoff-2) carried 2,820 hold cells, and 1,643 of them sat on
paths into the SRAMs (runs/hold-1.rst, section Release build at two lanes). This run moves the SRAM clocks
ahead of the register tree by a bounded amount and leaves the hold repair of the SRAM inputs to the ECO stage.
The new build was made with ``make full THREADS=4`` from the placed database of the release build, whose
stages before the clock tree it shares, and both builds were classified with ``make -C flow hold_report
THREADS=4``.

Cause
-----

Every macro input has 50 ps of library hold at every corner, and the clock tree stage balanced each SRAM,
behind its own buffer, with the registers. On the routed release build the SRAM clock pins arrived between
14.7 ps before and 12.0 ps after the register mean at FF.

Of the 1,643 cells, 1,599 came from the clock tree stage, whose estimate prices the last SRAM clock wire far
slower than it routes. That wire runs about 85 um up the channel and is routed on M7, while the estimate takes
the resistance of M5 for every leaf clock net. The clock path to set 1, bank 0 at FF, from the estimate of
``cts.odb`` and then from the extraction of ``final.odb``::

     1   42.4    8.6   14.1  168.9 ^ clkbuf_0_sram_clock_4/Y (BUFx16f_ASAP7_75t_L)
               189.3   83.5  252.3 ^ u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro/clk (fakeram_256x128)

     1   35.5    7.4   13.3  166.9 ^ clkbuf_0_sram_clock_4/Y (BUFx16f_ASAP7_75t_L)
                75.4   33.1  200.0 ^ u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro/clk (fakeram_256x128)

The estimate put the macros of banks 0 to 2 between 30 and 50 ps later at FF than they routed, and these
nine macros got 1,160 of the cells (297 on set 1, bank 0). With the delay of the hold cells taken out, the 906
routed SRAM input ends that carried hold cells had a median hold slack of +29.1 ps at FF. Of the 193 ends under
the 10 ps margin, 159 lay on bank 3 of sets 1 and 2 and on the twiddle table, which were clocked 6.6 to
12.0 ps after the register mean (worst -32.3 ps, ``wd_in`` of set 2, bank 3).

Fix
---

``flow/cts.tcl`` now takes two steps after the tree is built (doc/clocking.rst, section SRAM clock lead).

1. Each SRAM buffer is moved up the tree, one level at a time, to the input of the tree buffer that drives it,
   where every load of that buffer is an SRAM buffer. It stops once the next step would gain more than 45 ps at
   SS at the buffer input. Emptied tree buffers are removed. Every register keeps its clock path.
2. The SRAM input pins are taken out of the stage's hold repair by a hold false path, which is removed after the
   repair. The ECO stage repairs them on extracted wires with the flow's 10 ps margin.

The bound comes from the paths into the SRAMs. Their worst setup slack at SS on the release build was 61.9 ps
(``wd_in`` of set 1, bank 3, hold cells included), and 45 ps less still lies above the flow's worst path of
13.3 ps. The read paths gain what the input paths lose. The routed lead at the clock pins is 9 to 25 ps at FF
and 16 to 42 ps at SS. For banks 0 to 2 it falls short of the estimate at the buffer input, because the SRAM
buffer then takes the slower edge of a higher net.

A second version also let the lead pass tree buffers that drive registers as well. No SRAM had such a step
within 45 ps, so it gave the same database and was dropped. A third raised the bound to 56 ps and let the lead
pass such a buffer where the SRAM buffer lay within 40 um of it. Only the twiddle table moved (42.1 ps at the
buffer input), while the next step of set 0, bank 3 stayed above the bound on the estimate. It was stopped
after the clock tree stage and not carried through.

Hold cells by class
-------------------

Ends under 0 and under 10 ps are taken on the routed database before the ECO stage, with the delay of the hold
cells on the path taken out.

.. list-table:: ``build/checks/hold/hold_classes.txt``
   :header-rows: 1

   * - Class
     - Cells, release
     - Cells, hold-2
     - Clock tree, route, ECO (hold-2)
     - Ends under 0 / 10 ps, release
     - Ends under 0 / 10 ps, hold-2
   * - SRAM inputs
     - 1,643
     - 146
     - 17, 51, 78
     - 119 / 193
     - 4 / 44
   * - input ports
     - 473
     - 465
     - 348, 2, 114
     - 136 / 141
     - 135 / 139
   * - scan shift, Q to SI
     - 368
     - 379
     - 106, 8, 265
     - 21 / 98
     - 20 / 103
   * - register to register
     - 206
     - 192
     - 74, 0, 118
     - 0 / 4
     - 0 / 5
   * - output ports
     - 130
     - 129
     - 13, 0, 116
     - 0 / 86
     - 0 / 13
   * - all
     - 2,820
     - 1,311
     - 558, 61, 691
     - -
     - -

Of the 146 SRAM cells left, 73 are on the twiddle table, 65 of them on ``wd_in``. Its lead is 14.5 ps at FF,
and the next step up the gated clock would pass 45 ps at SS. The input port class includes one cell from
placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release (signoff-2)
     - hold-2
   * - Hold cells, all stages
     - 2,820
     - 1,311
   * - Hold cells, ECO stage
     - 521
     - 691
   * - Hold slack at FF before and after the ECO stage
     - -4.5 ps, +10.4 ps
     - -6.6 ps, +10.0 ps
   * - Setup slack at SS, flow extraction
     - +13.3 ps
     - +13.3 ps
   * - Worst setup slack into an SRAM, SS
     - +61.9 ps (set 1, bank 3, ``wd_in``)
     - +85.8 ps (set 2, bank 2, ``wd_in``)
   * - Worst setup slack of an SRAM address, SS
     - +73.1 ps (twiddle table)
     - +117.6 ps (set 2, bank 0)
   * - Worst setup slack from an SRAM read, SS
     - +79.3 ps (twiddle table)
     - +100.6 ps (twiddle table)
   * - Cells, cell area
     - 66,923, 9,906 um2
     - 65,199, 9,770 um2
   * - SLVT share
     - 7.9%
     - 8.7%
   * - Router violations
     - 0
     - 0
   * - Setup slack at SS, sign-off, mission mode
     - +19.3 ps
     - +24.3 ps
   * - Setup slack at SS, sign-off, shift mode
     - -
     - +496.4 ps
   * - Hold slack at FF, sign-off, both modes
     - +9.8 ps
     - +1.9 ps
   * - SRAM input ends under 10 ps at FF, sign-off extraction
     - -
     - 10 (none under 0)

The SRAM slacks come from the finished database with the flow's extraction. The input paths gained setup
although their clock came earlier, because most of their hold cells are gone. The sign-off figures come
from ``signoff run signoff/arganil_idft.toml --only timing,logic --out build/so_check -j 4`` on the new
build. All thirteen groups that it ran passed (size, structure, equivalence, crossings, electrical,
parasitics, slack with 36 of 36 items, corners, rtl, exceptions, constrained, clocks and sdc), in 33 minutes,
and it ended as it must with the other groups left out::

    figures: synth_cells=55557 period_ns=0.904 setup_slack_ns=0.024288 hold_slack_ns=0.001856 ...
    SIGNOFF PARTIAL arganil_idft (not signed off): 13 passed; not applicable: frozen; not run: lock, ...

The worst setup path at SS in mission mode now lies inside the butterfly
(``u_compute_loop.u_bfly.m1_re[1]``). ``make routed-checks`` passed: the equivalence proof of the routed
netlist, the grid share (M6 23.5%, M7 23.2%), the SLVT share, the cell count, the GDS layers and the scan
shift through all sixteen chains.

The worst hold slack at sign-off fell from +9.8 to +1.9 ps, on ``wd_in[52]`` of set 0, bank 3, which has the
smallest lead (9.2 ps at FF)::

    u_compute_loop.compute_wdata[436]$_DFF_P_/CLK   153.1  launch
    u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro/wd_in[52]   247.4  data arrival
    u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro/clk         193.3  capture
    clock uncertainty, reconvergence pessimism, library hold    8.0, -5.7, 50.0
    slack                                                        1.9

The flow's extraction gives the same path +12.1 ps (capture at 186.8 ps, data at 251.2 ps), so the ECO
stage left it alone. Sign-off's extraction puts the SRAM clock 6.5 ps later and the data 3.8 ps earlier.
Timed again with sign-off's FF parasitics on the finished database, which gives the same +1.9 ps, ten SRAM
input ends lie under 10 ps (two on set 0, bank 3, and eight on ``wd_in`` of the twiddle table) and none under 0.
On the release build the SRAM inputs kept the surplus of the hold cells that the clock tree stage had put in
against its slow estimate.

Open
----

The twiddle table keeps most of the SRAM cells. Its write data comes from the ring's register file, and a
lead for that macro alone would need a bound of its own.

The SRAM inputs are now repaired to the 10 ps margin on the flow's extraction, and sign-off's extraction
gives up to 10.2 ps less on them. A larger lead for set 0, bank 3 (its next step up the tree is a slow
``BUFx4`` shared with banks 3 of sets 1 and 2), or an ECO stage that times the route with sign-off's
parasitics, would restore the sign-off hold slack at these ends. Neither was tried.

The whole sign-off run, with DRC, LVS, IR drop and the bench on the new netlist, was not run, and the
hand-off views in ``views/`` and the insertion delays in the integration notes still belong to the release
build. The reports of the clock tree stage show the SRAM inputs as the estimate sees them and before their
repair, with a worst hold slack of -11.3 ps at FF in ``cts_summary.rpt``.
