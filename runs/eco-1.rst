eco-1: the functional patch of release 1.2 on release 1.1's routed database
==========================================================================

The RTL change of release 1.2 (``eco/rtl.patch``: STATUS_CLEAR bit 16 clears ERRORS, ID reads 0x1DF70102) was
synthesized with the release settings and patched into the routed database of release 1.1 (run base-1) by
``make full THREADS=7``. The figures below come from that build in the working checkout; the release build
from a clean clone is run signoff-4.

Patch
-----

Synthesis of the changed RTL moved cells in every unit (53,082 to 53,344 cells; ``ring_node`` 1,417 to 1,409),
since the flat run re-optimizes the whole netlist, so the two netlists cannot be compared by structure.
``eco/make_patch.py`` compares them by function, endpoint by endpoint (register, clock-gate and macro inputs
and output ports), and proves the rest equal:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Same structure
     - Different structure, proved equal
     - Changed
   * - 23,108
     - 16,554
     - 6,537
     - 17

The 17 changed endpoints are the D pins of ``errors[0]`` to ``errors[15]`` and of ``resp_data[1]``, exactly
the registers that the RTL change touches. The patch (``eco/patch.txt``) adds their new cones, 93 cells,
reusing the outputs of 50 cells of the base whose cones the base itself still computes, moves the 17 pins and
removes the 70 gates of the old cones that are left without loads.

Two earlier patches failed and led to the present script. The first reused old nets by the synthesized
netlist alone; the base's repair had rebuilt one of those gates with inverters, so the patched netlist
differed from the new RTL's in 15 ``errors`` registers (sign-off's equiv). The script now reuses an old net
only where the routed base computes the same cone (``--base``). An earlier version of the patch stage missed
setup by 92 ps at the finish stage, which then stopped. The present stage places each new cell at the centre
of its pins before legalization, and the finish stage repairs only the touched paths.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - patch
     - 93 cells added next to their pins (largest legalization move 1.75 um), 70 removed, 152 nets touched;
       every other instance locked
   * - spares
     - 24 clusters, 216 spares and 48 tie cells in free sites; 52 decaps (776 sites) removed for room; no
       cell moved by the legalizer; check_placement passes
   * - route
     - 200 nets routed incrementally (the 152 touched and the 48 tie nets), 0 router violations
   * - finish
     - setup at SS -27.2 ps on ``errors[0]`` to ``errors[15]``, the new count's carry chain; three of its
       new cells changed threshold voltage and the path reached +5.3 ps; fill, 0 router violations, 0
       antenna violations

Timing of the finished database by the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +5.3
     - +24.6
   * - func FF
     - +205.0
     - +10.1
   * - shift SS
     - +492.7
     - +24.6
   * - shift FF
     - +671.9
     - +10.1

The new count is the block's worst path at +5.3 ps, against +15.2 ps by the same measure for release 1.1, so
the ECO's margin on this chain is small; sign-off read +19.7 ps on the same path (run signoff-4). The patch
also puts four more loads on the core reset synchronizer's output (an inverter and three inputs of the new
count's logic), which raises its clock-to-output at SS from 53.5 to 78.3 ps. The late output times of
``desc_ready``, ``smp_ready`` and ``out_valid``, which that reset gates, rise by 20.1, 10.7 and 35.7 ps and
stay within their budgets (integration notes). The rest of the block is timed as in release 1.1.

Checks on the same build: 62,660 placed standard cells (release 1.1: 62,373; +93 - 70 + 264), SLVT share
10.84%, grid share M6 23.5% and M7 23.2%, no shape above M7, the scan shift through all 16 chains with the
24 spare flip-flops off them, and the views within 3 ps of the block (144 figures). The three ECO stages
took under a minute together; the patch script about two minutes, most of it the proof.
