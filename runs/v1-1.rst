v1-1: fault V1 in make check, and the erratum's workaround
===========================================================

Fault V1 of the design review (a table write after a core reset in mid-window) is now held by ``make
v1-check``, a prerequisite of ``make check``. It builds the review bench alone, with release 1.3's RTL beside
the RTL under test and the window probe bound in, generates case ``cuts`` from the model, and runs two runs at
two lanes:

- ``table_cut``: a core reset cuts a first-stage window after its reads of set 0, and table entries are
  written until one falls in window cycle 0 with none in window cycle 3. A 25-PRB and a 2-PRB user then run
  against the model. The bench fails if no write lands in cycle 0, if a macro stays selected with no window,
  or if a beat differs.
- ``table_cut_reset``: the same, then a second core reset before enable, as the workaround of the
  integration notes (Errata) asks. The probe counts its objections from the first table write after the cut
  to the end of that reset apart and prints the count.

Release 2.0's RTL came from ``git show 1ed9160:rtl/FILE`` for each of its 20 files into
``build/rel20_rtl``. The fix is the RTL of 5d13e82 (that of 0ee3ae8, the only RTL change since release 2.0).

Commands, first side by side at two threads each, then one at a time at four::

    make v1-check THREADS=2 BUILD=/var/cache/arganil/v1ci/fixed
    make v1-check THREADS=2 BUILD=/var/cache/arganil/v1ci/rel20 RTL_DIR=/var/cache/arganil/v1ci/rel20_rtl
    make v1-check
    make v1-check RTL_DIR=build/rel20_rtl BUILD=/var/cache/arganil/v1ci/rel20b
    make review-bench

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Release 2.0 (1ed9160)
     - Fix (5d13e82)
   * - ``table_cut``
     - FAIL: 76 bench failures (the select and 75 of 83 beats), 151 probe errors, 19 two-port assertions in
       the buffers
     - pass, 83 beats, probe clean
   * - ``table_cut_reset``
     - pass, 83 beats, probe clean after the second reset (27 objections set apart before it)
     - pass, 83 beats, probe clean
   * - ``make v1-check``, wall time at two and at four threads
     - fails (make exits 2), 83.7 s and 56.7 s
     - passes, 80.4 s and 53.0 s

From the logs of release 2.0::

    table cut: 2 cuts until a table write fell in window cycle 0, the compute port then selects 000000000001
    REVIEW FAIL at cycle 26611: the compute port selects 000000000001 (row 0000000f) with no window in flight
    REVIEW FAIL table_cut: 76 failures
    PROBE FAIL: 151 errors

    table cut: 2 cuts until a table write fell in window cycle 0, the compute port then selects 000000000001
    table cut: second core reset after the table writes, the compute port then selects 000000000000
    lockstep: 27356 core cycles, 480 macro writes, 5 peaks, 83 beats compared, 0 mismatches
    probe: 91 windows, 397 reads, 237 writes, 5 of 5 stage peaks, 4 core resets
    probe: 27 objections set apart by the bench around a known fault

In the run with the workaround, release 1.3's copy matched release 2.0's in every cycle, so it gave the
model's output as well. On the fix the lockstep differs from release 1.3's copy (333 and 28 mismatches),
which keeps the fault. Both runs are judged without the lockstep for that reason.

Both runs take about 3 s each. The rest is the build of the bench (78 s and 81 s at two threads side by
side). Both runs at four threads gave the same lines as at two.

The whole review bench (``make review-bench``, three jobs) then passed on the fix in 299 s with the runs
made selectable and ``table_cut_reset`` in its default list: the twelve runs of the bench and the three cases
in lockstep with no mismatch, ``cuts`` over 516 resets, both halt runs, both table runs, the units and the
clock gate table.

Seen to fail
------------

Besides release 2.0's RTL, the check failed with exit 1 on an RTL folder that does not exist (``FAIL no RTL``),
on an RTL with a syntax error and with an older simulator on the path that rejects one of the bench's
options (both ``FAIL build of review_L2``), on an unknown case name (``FAIL cases``) and when no part runs
(``FAIL nothing ran``).

Not checked
-----------

Releases 1.0 to 1.2 were not simulated. Their compute loop has the same register and clock gate enable. The
power-up case, where the register holds an arbitrary value, was reasoned from the RTL and not simulated,
because the bench starts from zero. The other workaround named in the erratum, a first allocation whose
output is dropped, was not run.
