metal-2: the metal-only fix of V1 on release 2.0's routed database
=================================================================

Review finding V1 is fixed in ``rtl/compute_loop.sv`` (commit 0ee3ae8): the core reset clears the compute
port's second read group, ``second_read_ce``. Release 2.1 lays that change out from the spare cells of release
2.0, with every cell and every base layer kept. This run made the fix in the working checkout at four threads
(``make metal-patch-commit``, ``make metal-full``); the release build from a clean clone is run signoff-8.

Base
----

The base is release 2.0's routed build as commit 1ed9160 builds it at four threads. The build of run
signoff-7, made from a clean clone of that commit, was copied under ``build/release_2.0/src/build`` beside a
``git archive`` of the commit, ``make -C build/release_2.0/src/flow finish`` found every stage current, and
the digests of its routed netlist and DEF were written to ``eco/metal/release_2.0.sha256`` before anything was
patched. ``make eco-base-check`` stops the fix unless the base equals them::

    base build/release_2.0/src/build/pnr/final.v: 7eeabee40316bde6 as released
    base build/release_2.0/src/build/pnr/final.def: 024eed8aa25fc77f as released

Patch
-----

``eco/metal/spare_patch.py`` compared release 2.0's synthesized netlist with that of ``rtl/``, synthesized with
the release settings, endpoint by endpoint. The first call stopped at once, because the four registers of
``second_read_ce`` had vanished from the new netlist: with a reset, synthesis names them ``$_SDFFE_PP0P_``
where release 2.0's cells are ``$_DFFE_PP_``. The script now pairs a register that is missing from the new
netlist with one new register of the same base name and cell, gives it the base cell's name, and lists the
pair in the patch (``renamed``); a pair of different cells stops it (``tests/test_spare_patch.py``).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Endpoints compared
     - 24,689; 7,336 structurally different, 7,332 of them proved equal
   * - Changed endpoints
     - 4, the D pins of ``u_compute_loop.second_read_ce[0]`` to ``[3]``; no new register
   * - Spare gates used
     - 4 AO22, each as an AND2 (B1 and B2 left on the cluster's tie-low net) of the old D input and the
       inverted core reset (``rebuffer3623/Y``, one of five equal nets in the base)
   * - Spare flip-flops used
     - none, so the clock tree gains no sink
   * - Clusters used
     - ``c2r1_0`` (three AO22, 16 to 18 um from the registers that they feed, Manhattan) and ``c1r0_1``
       (one, 39 um), chosen by the sum of the distances to the pins that each gate connects
   * - Proof
     - each of the four patched inputs equal to the new netlist's, by SAT

The patch reads no base net with wires on M4 to M7 (23,656 nets of the base), so the fix can route on M1 to
M3 with V3 and every layer above held.

Frozen layers
-------------

The first patch took its fourth gate from cluster ``c2r0_0``. The fix routed cleanly on M2 and M3, but
sign-off's frozen check failed on two of its 15 items::

    fail layer/V3: 1 changes: spare_c2r0_0_lo (VIA34 gone from 104.769 25.788)
    fail layer/M4: 1 changes: spare_c2r0_0_lo (VIA34 gone from 104.769 25.788)

A used spare leaves its cluster's tie net, which is then routed again, and that tie net reached M4 in the
base. Eleven of the 24 clusters have a tie net with wires on M4 or above (``c1r0_2``, ``c1r1_0``, ``c2r0_0``,
``c3r0_0``, ``c3r1_0``, ``c4r0_1``, ``c4r0_2``, ``c4r1_0``, ``c5r1_0``, ``c6r2_0``, ``c7r1_0``). The script now
takes no spare from such a cluster and names them in the patch; the fourth gate moved to ``c1r0_1``, and the
frozen check then passed all 15 items (base layers, placement, clock tree, pins, pin order, outline, ports,
V3, M4, V4, M5, V5, M6, V6, M7) with 0 cells added, removed, moved or resized and 11 nets rerouted.

Routing
-------

The first route stopped before it began: the global router checks the pins of every net it routes against
the top layer, and an unused output of the twiddle SRAM, a net with no wire and a pin on M4 alone, was
not held. The route stage now holds every unwired net as well (``eco/metal/route.tcl``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - wire
     - 4 spares connected, each checked unused first (inputs on its cluster's tie nets, output free)
   * - route
     - 11 nets rerouted (the four new D nets, the four old D nets, the reset net that the gates read and the
       tie-low nets of the two clusters), every other net held; 149 um on M2 and 107 um on M3, nothing on M1
       or M4 and above, 0 router violations
   * - finish
     - placement legal, no open, 0 antenna and 0 router violations; final database, DEF, netlist and SPEF

Timing of the finishing stage's own extraction, against release 2.0's finishing stage:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release 2.0 (ps)
     - Setup, release 2.1 (ps)
     - Setup through the rerouted nets (ps)
     - Hold, release 2.1 (ps)
     - Hold through the rerouted nets (ps)
   * - func, SS
     - +32.2
     - +32.2
     - +145.4
     - +27.7
     - +185.9
   * - func, FF
     - +236.1
     - +236.1
     - +485.1
     - +10.1
     - +85.2
   * - shift, SS
     - +464.0
     - +464.0
     - +9,241.4
     - +27.7
     - +185.9

The worst paths are release 2.0's; the rerouted nets have at least 145 ps of setup slack.

Checks on the working build
---------------------------

The routed netlist against ``rtl/`` (``make metal-equivalence``, with the four renames): equivalent, in 90 s
at four threads. The checker relates free registers through the synthesis hints, which name the four registers
``$_SDFFE_PP0P_`` while the routed netlist keeps release 2.0's ``$_DFFE_PP_``. Without the renames (``make
metal-equivalence EQ_RENAME=``) the same job ended without an answer::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1371 s;
    no-proof no relation between the registers was found

so the project's proof of release 2.1's netlist rests on the renames and is listed as a miss, as for release
1.3. Sign-off's own equivalence check passed on the unchanged netlist (run signoff-8). The review bench's
``table_cut`` case at the ports of the routed netlists (``make table-cut-netlist``, run gatecut-1): release
2.0's fails with 76 of 83 output beats wrong, release 2.1's passes with all 83 as the model gives them.
