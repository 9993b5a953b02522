release-1: release 1.0
======================

Release 1.0 is commit 3029acb, the two-lane configuration with the views regenerated from its
own build. Two whole sign-off runs judged one clean build of a fresh clone of that commit:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Command
     - Verdict
   * - signoff-2
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels, faults, record
   * - release
     - ``signoff run signoff/arganil_idft.toml --release -j 8`` on the same build, after signoff-2 had written
       ``runs/signoff.csv``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults

The release run applied the release bars, under which an open item fails; there is no pending list, and its
record check compared the seventeen main figures with those that signoff-2 wrote (17 of 17 within 2%). Its
other lines equal those of signoff-2, including the same draw of 112 DRC windows (181,708 stock markers,
0 violations)::

    PASS  rebuilt      7 of 7 items passed, 6 s
    PASS  mutants      2 of 2 items passed, 3090 s
    PASS  drc          3 of 3 items passed, 3155 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS arganil_idft: 30 passed; not applicable: frozen, antenna, levels, faults

Views of the release build, written by ``make full`` under ``build/pnr/views/`` (the GDS is
``build/pnr/final.gds``):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - View
     - Files
   * - GDS
     - ``final.gds``
   * - LEF abstract, derived seven-layer stack (also in ``views/``)
     - ``arganil_idft.lef``
   * - Liberty, functional and shift mode, SS, TT, FF (also in ``views/``)
     - ``arganil_idft_{func,shift}_{ss,tt,ff}.lib``
   * - Routed netlist
     - ``arganil_idft.v``
   * - SPEF, each corner
     - ``arganil_idft_{ss,tt,ff}.spef``
   * - SDC, each mode
     - ``arganil_idft_{func,shift}.sdc``
   * - Stack script
     - ``flow/stack/derive_stack.py`` and ``check_stack.py``

Sign-off's rebuilt check held the committed abstract and Liberty models equal to those of the build (7 of 7).
The project's hand-off checks passed in the same ``make signoff``: the abstract's pins, edges, layers and
obstructions, and the timing models against the block's own timing at SS, TT and FF (144 figures within 3 ps).
The figures of the release are those of run signoff-2; what stays open is in the README.
