signoff-15: release 3.0's layout with the IR bar at SS, 813.8 ps
================================================================

A clean clone of commit 5437ace (band M5 straps of 0.792 um, ``scan_in`` timed at one period in the ECO stage
and the finish, views committed from that build), with ``build`` a link to an empty folder, ran ``make signoff
THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record``, beside run signoff-16 on a second clone. 34 minutes::

    SIGNOFF OPEN arganil_idft (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, levels, faults, record

The four open checks are the locked bench's ``test=enable,halt`` run listed in ``tb/pending`` (run bench-1).
``make signoff`` then ran the checks of the views and ended without an error::

    check_abstract: PASS (404 signal pins and the supply pins on their edges and layers, M1 to M7 obstructed
    over the macro field and the keep-out, nothing above M7)
    check_timing_model: PASS (144 figures within 3.0 ps)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-15
     - signoff-10 (25a15ea, IR at TT)
   * - Setup, SS, functional
     - +20.0 ps (``u_tw_gen.cos_digits2[25]`` to ``im_sum3[20]``)
     - +32.7 ps
   * - Hold, FF
     - +7.9 ps
     - +6.8 ps
   * - Power (corner)
     - 146.12 mW (SS), 122.17 mW in the SRAMs
     - 151.46 mW (TT)
   * - Static IR drop, VDD and VSS
     - 2.40% (15.1 mV) and 2.23% (14.1 mV) of 0.63 V
     - 2.25% and 2.10% of 0.7 V
   * - Placed cells (goal at most 62,660)
     - 61,983
     - 61,742
   * - DRC, default draw
     - 0
     - 0

The ECO stage found the two chain heads of run signoff-13 at -50.7 and -19.8 ps with ``scan_in`` at one period
and repaired them (flow's ECO report, ``before setup_wns_ps -50.7``, ``after setup_wns_ps 0.4``); sign-off's
worst ``scan_in`` path is now at +133.6 ps at TT. The reset checks passed on the RTL and the routed netlist, the
routed netlist was proved equal to ``rtl/`` with no register renamed, and scan shift passed through the 16
chains. DRC was drawn only by default.
