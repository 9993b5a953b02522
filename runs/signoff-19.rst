signoff-19: the RTL with the mended assertions, 904 ps
======================================================

On the clean clone of run signoff-18 (commit ab675c6), with the specification lock beside the clone
(read-only), ``make signoff-1105 THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` took the layout of that run
as built (no stage redone), ran the four-state reset check at 904 ps and the whole sign-off command on the
904 ps configuration. 62 minutes::

    SIGNOFF PASS arganil_idft_1105: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lock check passed (0 of 89 locked files missing or changed). Every figure equals run signoff-16's (the
build of 5437ace): setup +110.2 ps at SS (shift +514.9 ps), hold +7.9 ps at FF, power 139.88 mW at SS
(118.00 mW in the SRAMs), static drop VDD 2.31% (14.6 mV at the SRAM of set 0, bank 2) and VSS 2.11%
(13.3 mV), coverage 99.95% of lines (2,190 of 2,191) and 99.70% of branches (656 of 658), mutants 27 of 30 and
18 of 20 control mutants caught (90.0% each), DRC 0 in the default draw. ``--record`` left
``runs/signoff.csv`` unchanged.
