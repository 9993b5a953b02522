signoff-17: release 3.0's layout rebuilt from empty build folders, 813.8 ps
=========================================================================

A clean clone of commit fe612e8 (the layout and views of 5437ace; the commits after it change records and
documents only), with ``build`` a link to an empty folder and no earlier build anywhere on the machine, ran ``make
signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record``. 34 minutes::

    SIGNOFF OPEN arganil_idft (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, levels, faults, record
    check_abstract: PASS (404 signal pins and the supply pins on their edges and layers, M1 to M7 obstructed
    over the macro field and the keep-out, nothing above M7)
    check_timing_model: PASS (144 figures within 3.0 ps)

The open checks are the locked bench's ``test=enable,halt`` run listed in ``tb/pending`` (run bench-1), which
failed as before at cycle 62,661 of the halt sweep. Every figure of the report equals run signoff-15's: setup
+19.983 ps (``u_tw_gen.cos_digits2[25]`` to ``im_sum3[20]``), hold +7.86 ps at FF (``smp_data[16]``), power
146.12 mW at SS, IR drop 2.401% (15.1 mV) on VDD and 2.233% on VSS, 61,983 placed cells, 772,691 um of wire,
DRC 0 in the default draw. ``--record`` left ``runs/signoff.csv`` unchanged. The ten views that the flow wrote
equal the committed ones byte for byte, and the timing model table differs only in the commit that it names.
The flow therefore repeats from nothing at four threads with the tool versions of ``tools/README.rst``.
