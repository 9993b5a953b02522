tmodel-1: hold of ring_in_valid in the timing models
====================================================

The timing model check of release 2.0 (commit 1ed9160, run signoff-7) failed on three of its 144 figures, the
hold of ``ring_in_valid`` at SS, TT and FF, where the model asks for 3.8 to 6.9 ps more than the block. This
run found the cause on a copy of the release build's routed database, SPEF and views. The views written again
by ``flow/views.tcl`` from that copy equal the release build's models line for line, and the check on them
gave the same three failures. No change to the views or to the check removed the difference without moving
other figures past the bound, so the models and the check are left as they are.

Cause
-----

The rise constraint of the model equals the block's (-62.81 ps at SS, to ``ring_state[1]`` of the ring node).
The fall constraint lies 6.85 ps above the block's worst falling path at SS, and by the same amount at every
point of the table. The block was timed with ``set_input_transition`` on the port and on ``ring_clk`` from 0 to
160 ps, and the offset stayed between 6.84 and 6.85 ps on both axes. The slews are therefore not the cause,
and neither is the way the check reads the two arcs.

The block's worst path from a falling ``ring_in_valid`` at SS::

     8    6.20   30.10   41.57   41.60 v port_buffer5959/Y (BUFx4_ASAP7_75t_R)
                 30.57    1.93   43.53 v u_ring_node._1987_/B (AND3x1_ASAP7_75t_R)
     3    1.38   19.23   32.00   75.53 v u_ring_node._1987_/Y (AND3x1_ASAP7_75t_R)
                 19.24    0.10   75.63 v u_ring_node._2112_/A3 (AO32x1_ASAP7_75t_R)
     1    0.73   14.66   38.22  113.85 v u_ring_node._2112_/Y (AO32x1_ASAP7_75t_R)
                 14.66    0.05  113.90 v u_ring_node.hold_valid$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                          4.32   65.54   library hold time
                                 48.36   slack (MET)

``ring_in_valid`` is both the data and the enable of ``hold_valid``, so the AO32 in front of that register
receives it on three pins. A falling edge reaches A3 through ``_1987_`` at 75.6 ps, B2 through ``_2110_`` at
107.2 ps and A2 through ``_2110_`` and ``_2111_`` at 159.6 ps (SS). The model writer times each input port on its
own, and it counts these three pins as one signal that switches at once, which makes the fall through A3
6.85 ps faster than the edge of A3 alone. The block's timer counts joint switching
only for pins on one net, and these three edges are 30 to 85 ps apart.

Two experiments place the whole difference there. With the router's multi-input switching turned off, the
writer gives exactly the block's fall constraint at all three corners. With A2 and B2 of ``_2112_`` moved to
undriven nets in both sessions (``make_net``, ``disconnect_pin``, ``connect_pin``, in memory only), the model and
the block agree as well:

.. list-table:: Hold of ``ring_in_valid``, fall, in ps (block / model)
   :header-rows: 1

   * - Netlist
     - SS
     - TT
     - FF
   * - routed database
     - -56.36 / -49.51
     - -31.85 / -26.85
     - -20.11 / -16.31
   * - A2 and B2 of ``_2112_`` cut
     - -56.36 / -56.36
     - -31.85 / -31.85
     - -20.11 / -20.11

Disabling the timing arcs of those branches (``set_disable_timing``) moved the model by 0.3 ps at most, so the
writer judges this from the netlist's structure. ``desc_valid``, which is also data and enable, shows the same effect
on a small scale (model hold 0.4 ps above the block at SS, 0.0 with joint switching off). ``ring_in_data[0]``
agrees because its joint switching is real. A2 and A3 of its AO32 (``_1904_``) hang on the net of the port's
buffer, and both timers count that (hold -7.0 ps with joint switching, -17.3 ps without).

Attempts
--------

1. ``flow/views.tcl`` wrote the models with multi-input switching turned off. ``ring_in_valid`` then agreed
   within 0.1 ps, but the models lost the joint switching of tied pins that the block counts, and nine figures
   failed, all with the model on the optimistic side. Examples are ``ring_in_data[0]`` hold (-17.3 against
   -7.0 ps at SS) and ``out_ready`` setup (8.2 against 18.2 ps at SS).
2. The slews at which the model is written and the block probed. The offset is constant along both axes
   of the table (above), so no choice of slew closes it.
3. The way the hold arc is taken. The writer keeps the largest margin over all ends for each input edge, as
   the block's worst slack does, and the rise arcs agree to 0.01 ps. The check takes the worse of the rise and
   fall constraints at ideal edges, as the block's figure covers both edges. Compared edge by edge the fall
   figures still differ by 6.85 ps, so only a rule for this one arc would remove it.

With multi-input switching off in both the writer and the block's session, all 144 figures agree within
2.8 ps. That only shows that the cause is isolated. It was not committed, because the block would no
longer be timed as the flow times it, and the model of ``ring_in_data[0]`` would then ask for 10.3 ps less
hold than the block's own timing at SS.

Results
-------

.. list-table:: Figures in ps, block / model, and the check's verdict
   :header-rows: 1

   * - Figure
     - Release 2.0 views
     - Attempt 1
     - Joint switching off on both sides
   * - ``ring_in_valid`` hold, SS
     - -56.4 / -49.5
     - -56.4 / -56.4
     - -56.4 / -56.4
   * - ``ring_in_valid`` hold, TT
     - -31.8 / -26.9
     - -31.8 / -31.9
     - -31.8 / -31.9
   * - ``ring_in_valid`` hold, FF
     - -20.1 / -16.3
     - -20.1 / -20.1
     - -20.1 / -20.1
   * - Largest difference over all ports
     - 6.9 (``ring_in_valid`` hold, SS)
     - 10.3 (``ring_in_data[0]`` hold, SS)
     - 2.8 (``smp_valid`` setup, SS)
   * - Next largest
     - 2.8 (``smp_valid`` setup, SS)
     - 10.0 (``out_ready`` setup, SS)
     - 2.0 (``smp_valid`` setup, TT)
   * - Verdict
     - FAIL, 3 of 144
     - FAIL, 9 of 144
     - PASS, 144

The check was run with its bound of 3 ps, two-sided, as the ``timing-model-check`` target runs it::

    python3 scripts/check_timing_model.py --views VIEWS --database pnr/final.odb --spef pnr/final.spef \
      --runner "RUNNER" --build "release 2.0 build" --budget-load 4 --out checks/timing_model

``RUNNER`` is the target's layout command, and ``VIEWS`` the folder that ``make -C flow views`` writes, here
filled by the six sessions of ``flow/views.tcl`` called directly, so that make did not rebuild the layout.
The attempts reused the block figures of the first run through ``--block``.

The check still fails on a bad input. A copy of the release views with the hold tables of ``smp_data[0]``
in the functional TT model moved up by 5 ps failed on that figure (block 136.1 ps, model 141.1 ps) beside the
three known ones. ``python3 -m pytest -q tests -k timing`` passes 9 tests. The doctored case lowers a hold by
20 ps, and ``test_hold_moved_either_way`` moves the hold tables of ``desc_valid`` by +5 and -5 ps (both fail)
and by +2 and -2 ps (both pass). With the bound loosened to 6 ps, or made one-sided, these tests fail.

Open
----

The release 2.0 models keep the 6.9 ps of extra hold on ``ring_in_valid``, which errs on the safe side: an SoC
may add up to that much hold delay on the port that the block does not need. The check keeps failing on the
three figures until the model writer counts joint switching only where the block's timer does, or the ring
node no longer brings ``ring_in_valid`` onto one gate by three paths. Neither is in the views script or the
check. The remaining ``smp_valid`` setup difference of 2.8 ps at SS does not come from joint switching (it
stays with switching off on both sides), lies close to the bound and was not explained.
