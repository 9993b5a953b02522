place-5: set multiplexers held at the channel mouths
====================================================

Release 1.3 carried 8,082 setup repair buffers and rebuilt gates, and 3,186 of them served the address, write
data and enable pins of the twelve data SRAMs. This run places the set multiplexers of each macro pair at the
mouth of its channel again, as run place-4 did, compares the ideas of that run on the present netlist, and
takes the decided placement through the backend. Every build was made with ``THREADS=4`` from the netlist of
582557f (53,486 synthesized cells, two lanes), in a build folder of its own, with only ``flow/place.tcl``
differing between the builds of one table. Placement figures are setup slack at SS from
``place_detail_unsized.rpt`` (before sizing) and ``place_detail_summary.rpt`` (after it), the cell count
from ``place_detail_cells.rpt``, and setup repair cells from ``scripts/cell_classes.py`` and
``scripts/repair_paths.py`` on the placed or routed DEF.

Cause
-----

On the present flow the worst endpoint before sizing is ``wd_in[125]`` of set 2, bank 2 (-54.7 ps). Each
address, write data and enable pin of a data SRAM has a gate of its own that chooses between the compute, load
and drain ports, and timing-driven placement draws these gates toward the registers that drive them. Measured
from the channel-side corner of its macro, the median multiplexer of the present flow stands 18.4 um away, one
in ten stands beyond 99.1 um and the farthest at 207.1 um. The 1,656 pin wires then carry 765 repair buffers
between gate and pin, and 4,124 of the 8,569 setup repair cells of the placed design serve these pins.

Fix
---

The placement script finds the cells of each mouth from the macro pins. It follows the fan-in of the address,
write data and enable pins of the two macros of a channel and takes every cell whose loads all lie in that
mouth or on those pins, up to and including registers. Each mouth so holds 340 cells, 20 of them registers
(the write half-select flops of the compute port, the compute select and drain select flops of each macro).
The script stops when such a pin is driven from outside its mouth. The cells are put in a group whose box
spans the channel and 5 um under each macro at the south edge of the row, sized for their area at the
placement density of 0.55 (20.0 x 3.8 um, 42.2 um2 of cells).

The groups are dissolved after global placement. Every buffer that repair inserts joins the group of the cell
it serves. With the boxes kept (idea A) placement's repair put 260 buffers into one mouth and the clock tree
stage 11 to 190 hold buffers into four others, so that the mouths' cells filled 58 to 82% of their boxes. The
ECO stage inserted more, and its legalization stopped with the utilization over 100%, 13 sites short.
Legalization without the groups keeps each cell where global placement left it, and after it the median
multiplexer stands 5.3 um from its macro corner, 90% within 17.5 um, and 365 buffers remain between gate and
pin.

The ECO stage keeps its repair off every cell between a port and the logic (set_dont_touch) and buffers any
port that meets logic before the reroute, as the clock tree stage does, so that a port whose only cell is a
repair buffer or a flop-output inverter cannot lose it. A port that still meets logic stops the stage. The
stage's port procedure and its mending lines were run on a copy of the decided route with the port buffer of
``out_valid`` taken out, so that the port met the rebuilt gate ``remap6853``. They found that one port and
buffered it::

    before: 398 port-facing cells, 1 ports meet logic: out_valid
    after: 1 port buffers added, 0 ports meet logic

On the decided builds of all three seeds no port met logic and the stage added no buffer (``port buffers added
0`` in ``eco_summary.rpt``).

Ideas at placement
------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 12 10 10 10

   * - Idea
     - Placement
     - WNS / TNS before sizing (ps)
     - WNS / TNS after sizing (ps)
     - Cells after sizing
     - Setup repair cells
     - Of them at SRAM pins
   * - present
     - ``input_peak`` only
     - -54.7 / -486.8
     - -3.4 / -3.4
     - 62,070
     - 8,569
     - 4,124
   * - A
     - a box at each channel mouth, kept through the flow
     - -22.2 / -123.0
     - 0 / 0
     - 57,752
     - 4,333
     - 1,044
   * - F
     - A and the twiddle generator in three boxes 1 um clear of its table (60.4 x 50 um less the table)
     - -40.2 / -520.4
     - 0 / 0
     - 57,623
     - 4,283
     - 884
   * - G
     - F and one site of padding on each side of every cell
     - -6.7 / -36.1
     - 0 / 0
     - 58,053
     - 4,701
     - 1,008
   * - A with padding
     - A and one site of padding on each side of every cell
     - -25.9 / -231.8
     - 0 / 0
     - 57,986
     - 4,545
     - 1,121
   * - decided
     - A with the boxes dissolved after global placement
     - -22.0 / -133.2
     - 0 / 0
     - 57,754
     - 4,333
     - 1,044

The mouths halve the setup repair cells of the placed design, and the present flow's worst path moves from an
SRAM pin to the butterfly (``p_im[4][15]``, -22.0 ps). On the present netlist the twiddle generator has 8,235
cells against 10,160 in run place-4, and its boxes no longer help. In F the generator's cube terms
(``g_shared.cube_k1_high`` and ``cube_k1_low``) missed by up to 40.2 ps inside the boxes, and the butterfly
went east of the table while the lanes stayed west of it. Padding raised the setup repair cells by 212 to 418.

Placement seeds
---------------

The present flow and the decided placement were placed again with ``global_placement -random_seed`` 2 and 3 in
a copy of the placement script.

.. list-table::
   :header-rows: 1
   :widths: 14 8 24 14 14 14

   * - Placement
     - Seed
     - WNS / TNS before sizing (ps)
     - After sizing (ps)
     - Cells after sizing
     - Setup repair cells
   * - present
     - 2
     - -113.3 / -931.4
     - 0
     - 62,287
     - 8,887
   * - present
     - 3
     - -28.0 / -151.8
     - 0
     - 62,090
     - 8,627
   * - decided
     - 2
     - -98.8 / -1,044.5
     - 0
     - 57,819
     - 4,403
   * - decided
     - 3
     - -12.8 / -13.5
     - 0
     - 57,747
     - 4,351

At seed 2 the worst paths of the decided placement are the generator's ``g_shared.cube_k3_high`` (-98.8 ps)
and ``u_out_unit.sum`` (-70.0 ps), logic depth that sizing closes. No SRAM pin is among the 50 worst ends
before sizing at any of the three seeds.

Backend
-------

``make -C flow finish THREADS=4`` took each placement through the clock tree, routing, the ECO stage and
finishing. The ECO stage did not lose setup on any decided build, so no second repair round was added to it.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 14 10 13 13

   * - Build
     - ECO before, setup / hold (ps)
     - Finish, setup WNS / hold (ps)
     - Router violations
     - Std cells
     - Setup repair cells
     - Hold cells
   * - present, seed 1
     - -0.5 / -1.4
     - +2.5 / +10.1
     - 0
     - 63,257
     - 8,231
     - 1,273
   * - A, seed 1
     - +17.4 / +4.2
     - legalization failed in the ECO stage
     - -
     - -
     - -
     - -
   * - F, seed 1
     - -
     - stopped in detailed routing
     - 11,708
     - -
     - -
     - -
   * - decided, seed 1
     - +11.3 / -2.3
     - +11.3 / +10.0
     - 0
     - 62,539
     - 5,812
     - 2,970
   * - decided, seed 2
     - +11.9 / -3.3
     - +11.9 / +10.4
     - 0
     - 60,882
     - 5,890
     - 1,458
   * - decided, seed 3
     - +26.2 / -7.2
     - +26.2 / +11.4
     - 0
     - 61,374
     - 5,827
     - 2,254

Setup TNS is 0 at the finish stage of every completed build. F met no overflow in the global route, but
detailed routing began at 81,350 violations and still had 11,708 after its tenth pass, against 25,349 and 0
by the seventh pass for the decided placement, so it was stopped. The decided build of seed 1::

    eco_summary.rpt
    before setup_wns_ps 11.3 hold_wns_ps -2.3
    port buffers added 0
    after setup_wns_ps 11.3 hold_wns_ps 10.0

    finish_summary.rpt
    setup_wns_ps 11.3
    setup_tns_ps 0.0
    hold_wns_ps 10.0
    cells 62539
    router_violations 0

Routed cells by class
---------------------

.. list-table:: Placed cells of the routed design by class (``scripts/cell_classes.py``, seed 1)
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Present flow
     - Decided
   * - Units (logic, registers, flop-output inverters, clock gates)
     - 52,243
     - 52,406
   * - Clock tree
     - 816
     - 1,002
   * - Port buffers
     - 186
     - 179
   * - Hold buffers and delay cells
     - 1,273
     - 2,970
   * - Setup repair buffers
     - 7,601
     - 4,850
   * - Setup repair rebuilt logic
     - 630
     - 962
   * - Design-rule repair buffers
     - 505
     - 168
   * - All standard cells
     - 63,257
     - 62,539

.. list-table:: Setup repair cells of the routed design by the registers they serve (``scripts/repair_paths.py``)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Register class
     - Release 1.3
     - Present flow
     - Decided
     - Deepest synthesized path (gates, ps)
   * - SRAM pins of ``u_buf_banks``
     - 3,186
     - 3,225
     - 1,296
     - -
   * - ``u_out_unit.capture``
     - 542
     - 471
     - 388
     - 4, 422
   * - ``u_compute_loop.compute_wdata``
     - 502
     - 519
     - 122
     - 3, 490
   * - ``u_compute_loop.g_stage[*].word_q``
     - 462
     - 476
     - 482
     - 2 or 3, 430 to 446
   * - ``u_compute_loop.g_slot[*].slot_q``
     - 169
     - 170
     - 40
     - 0, 166
   * - All classes
     - 8,082
     - 8,231
     - 5,812
     -

Of the cells left at the SRAM pins, followed back to the cell that drives their chain, about 470 carry the
load port's write data from ``load_wdata`` at the west edge to all twelve mouths, about 450 are driven by the
multiplexers and their decoders and stand up the channels, and most of the rest carry the compute port's
registers to the mouths. The read data captured in ``u_out_unit`` and staged in the compute loop converge from
all twelve macros on registers 130 to 160 um east of the first channel, and the mouths do not shorten those
wires.

The hold cells of seed 1 rose by 1,697. Followed forward, 1,618 of the 2,970 end at an SRAM pin, against 143 in
the present flow, and 2,479 were inserted in the clock tree stage. That stage's setup repair also repaired hold,
and it runs before the hold exception on the SRAM inputs is set, so the SRAM pins were repaired there on the
estimated clock wires. At seed 2 the same stage inserted 707 hold cells and the routed design has 1,458.

A copy of the clock tree script that sets the hold exception on the SRAM inputs before its setup repair took
the same placement of seed 1 through the backend. The clock tree stage then inserted 423 hold cells, and the
routed design has 1,303 hold cells (163 of them at SRAM pins), 5,069 setup repair cells and 60,311 standard
cells, with setup at +15.4 ps and hold at +8.9 ps at the finish stage and no router violation. The flow's clock
tree script is not changed by this run.

Sign-off
--------

``signoff run signoff/arganil_idft.toml --only slack,electrical -j 3`` on the decided build of seed 1 passed
both groups, the port buffer item among them::

    PASS  electrical   13 of 13 items passed, 846 s
    PASS  slack        36 of 36 items passed, 849 s
    figures: period_ns=0.904 setup_slack_ns=0.019261 hold_slack_ns=0.008236

The worst setup path at SS runs from ``u_sched.entry_computed[29]`` to ``u_sched.pick_index[0]`` (+19.3 ps),
and the worst hold path at FF from lane 0's ``out_z[24]`` to a scan input of ``u_out_unit.sum[51]`` (+8.2 ps).
Every port meets a buffer or an inverter.

What failed and what was not checked
------------------------------------

Setup repair takes 5,812 cells on the routed design at seed 1 (5,827 and 5,890 at seeds 3 and 2), against
8,231 for the present flow on the same netlist and 8,082 in release 1.3, and short of the release's aim of
3,000. The setup slack at sign-off is +19.3 ps, and the finish stage's own figure is +11.3 ps at seed 1 and
+26.2 ps at seed 3. Keeping the boxes through the flow (A) failed in the ECO stage's legalization, and the
generator boxes (F) failed in detailed routing. The hold cells rose at every seed, and the clock tree stage's
hold repair of the SRAM pins stays as it was. The build with the changed copy of the clock tree script was not
signed off and was run at seed 1 only.

The routed netlist of the decided build at seed 1 was proved equal to the RTL (``make -C flow
equivalence_routed``), and the scan shift traced all 16 chains and 10,486 registers. Its SLVT share is 10.24%,
the grid takes 23.5% of M6 and 23.2% of M7, and the cell count check passes. The RTL was not changed, so the
testbench and the unit benches were not run. The other sign-off groups, the GDS and the hand-off views were not
run on any build of this run, seeds 2 and 3 were not signed off, and the ECO stage's port check was tried on a
copy of the route only.
