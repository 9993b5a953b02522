release-6: sign-off of release 2.1 with the release bars
========================================================

``signoff run signoff/arganil_idft_metal.toml --release -j 8 --out /var/cache/arganil/release6`` ran on the
build of run signoff-8 (clean clone of 64aa322), with the ``runs/signoff.csv`` that signoff-8 wrote, and ended
with ``SIGNOFF PASS``: 31 checks passed, among them the record check with 17 of 17 figures equal to that file
and the frozen check; antenna, levels and faults were not applicable. The DRC check judged the default draw
of 112 windows, the same windows as signoff-8's draw.

The machine's build cache, which held this run's folder and signoff-8's build, was emptied before the report
lines were copied, so this record keeps the verdict as the run printed it and no excerpt. Run release-7
repeats the command on the rebuilt build of run signoff-9 (the same commit, built again from a clean clone) and
gives the report lines.
