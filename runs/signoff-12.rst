signoff-12: release 3.0's layout at 813.8 ps with the bench's halt sweep listed
===============================================================================

The clean clone of run signoff-10, brought to commit d969682 (``tb/pending`` with the locked bench's halt sweep,
run bench-1, and the bench runner that passes the grade's period), ran ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` again. No input of the layout had changed, so the make call rebuilt nothing, reran the
reset checks and the project's checks of the routed design, and the sign-off command took 27 minutes::

    SIGNOFF OPEN arganil_idft (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, levels, faults, record

The four open checks are those of signoff-10, each failing on ``test=enable,halt`` alone and each now shown with
its row of ``tb/pending``. Every other check passed with signoff-10's figures. ``make signoff`` then ran the
checks of the views and ended without an error::

    check_abstract: PASS (404 signal pins and the supply pins on their edges and layers, M1 to M7 obstructed
    over the macro field and the keep-out, nothing above M7)
    check_timing_model: PASS (144 figures within 3.0 ps)

The reset check passed on the RTL and on the routed netlist at 813.8 ps (3,637 core and 592 ring cycles) and the
routed netlist was proved equal to ``rtl/`` with no register renamed. ``SIGNOFF OPEN`` is not a sign-off, so
release 3.0 is not declared.
