signoff-16: release 3.0's layout with the IR bar at SS, 904 ps
==============================================================

A second clean clone of commit 5437ace ran ``make signoff-1105 THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record``
beside run signoff-15. Its layout is the same (the flow repeats at four threads). 35 minutes::

    SIGNOFF PASS arganil_idft_1105: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +110.2 ps at SS, hold +7.9 ps at FF, power 139.88 mW at SS, static drop VDD 2.31% (14.6 mV at the SRAM of
set 0, bank 2) and VSS 2.11% (13.3 mV), coverage 99.95% of lines and 99.70% of branches, mutants 27 of 30 and
18 of 20 control mutants caught (90.0% each), DRC 0 in the default draw. These are the checks that CI's
``make check`` now judges on this configuration (bench, coverage and mutants).
