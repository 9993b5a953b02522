signoff-18: the RTL with the mended assertions, built from empty build folders, 813.8 ps
========================================================================================

Commit ab675c6 changes the RTL's assertions alone (run scan-1); its synthesized netlist is byte-identical to
that of 5437ace's RTL. A clean clone of ab675c6, with ``build`` a link to an empty folder, ran ``make signoff
THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record``: the flow to GDS and the views, the four-state reset check
at 813.8 ps on the RTL and the routed netlist, the routed checks with the equivalence proof of the routed
netlist against ``rtl/`` (eqcheck exit 0, no difference), then the whole sign-off command and the hand-off
checks. 76 minutes, of which the sign-off command took 60::

    SIGNOFF OPEN arganil_idft (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
    not applicable: lock, frozen, antenna, levels, faults, record
    check_abstract: PASS (404 signal pins and the supply pins on their edges and layers, M1 to M7 obstructed
    over the macro field and the keep-out, nothing above M7)
    check_timing_model: PASS (144 figures within 3.0 ps)

The clone lay in a folder with no specification lock beside it, so the lock check had nothing to compare and
reported itself not applicable. With the lock placed beside the clone (read-only), ``signoff run
signoff/arganil_idft.toml --only lock --out build/signoff/lock813`` on the same clone gave ``PASS lock 3 of 3
items passed``. Run signoff-19 judged the 904 ps configuration with the lock beside the clone.

The open checks are the locked bench's ``test=enable,halt`` run listed in ``tb/pending`` (run bench-1), which
fails as before at cycle 62,661 of the halt sweep. Every figure equals run signoff-15's (the build of 5437ace):
setup +19.983 ps at SS (shift +514.9 ps), hold +7.86 ps at FF, power 146.12 mW at SS (122.17 mW in the
SRAMs), IR drop 2.401% (15.1 mV) on VDD and 2.233% (14.1 mV) on VSS, 61,983 placed cells, 772,691 um of wire,
router violations 0, DRC 0 in the default draw (112 of 560 windows), grid share 23.5% on M6 and 23.2% on M7,
SLVT 6.94%, 0 of 406 pins against release 1.3's abstract, 16 scan chains through 11,326 registers.

The ten views that the flow wrote equal the committed ones byte for byte; the pin map, the timing model table
and the budgets differ only in the commit that they name and were committed from this run (b75ddb2), as was
the layout picture. ``--record`` left ``runs/signoff.csv`` unchanged.
