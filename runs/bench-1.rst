bench-1: the locked bench at the grade's period
===============================================

Sign-off's bench check on the build of release 3.0 at 813.8 ps (run signoff-10) failed one run of the locked
bench, ``test=enable,halt``, and with it the coverage, mutant and netlist simulation checks, which play the same
run::

    FAIL  bench        15 of 16 items passed
            fail run/test=enable,halt: BENCH FAIL test=enable,halt case=halt_sweep t=51006.372ns cycle=62661:
            CTRL 0x1 written over a halt: the sweep did not span the window

The project's own bench runner (``scripts/run_bench.py``, ``make bench``) had passed the same RTL, because it
never gave the bench a period: every run took the bench's default of 904 ps whatever the design file said.
It now passes ``+period_ns`` from the design file's ``core_clk`` entry (``tests/test_run_bench.py`` fails on the
old runner), and at 813.8 ps it fails the same run in the same cycle as sign-off.

Cause
-----

The halt part of the bench sweeps the count edge of an illegal descriptor across the window of a CTRL write
that arrives over the ring, in 48 units from the case ``halt_sweep``, and asks for at least two units before the
window, eight inside it and two after it. The window's place is set by the ring write's passage into the core,
which is fixed in ring cycles, so at 813.8 ps it lies about six units later than at 904 ps, and the last units of
the sweep fall inside it:

.. list-table:: Units before, inside and after the window (``make bench``, two lanes)
   :header-rows: 1
   :widths: 40 30 30

   * - Sweep
     - 904 ps
     - 813.8 ps
   * - CTRL 0x3 written over a halt
     - 22, 20, 6
     - 26, 20, 2
   * - CTRL 0x1 written over a halt
     - 26, 18, 4
     - 28, 20, 0
   * - CTRL 0x3 written from 0x1
     - 25, 18, 5
     - 28, 19, 1
   * - ERRORS cleared over a halt
     - 16, 27, 5
     - 15, 30, 3

Every CTRL and ERRORS value read in the sweep was one that the interface chapter allows. Release 2.1's RTL
(commit 64aa322 with only its design file's period set to 0.8138 ns) fails in the same cycles under sign-off's
bench check, and release 3.0's RTL passes all sixteen items of it at 904 ps (configuration
``signoff/arganil_idft_1105.toml``), so the design's change is not the cause. The guard is the bench's: its
case is locked with 48 units, and the bench is held as released in release 1.3.

Outcome
-------

The five items are listed in ``tb/pending``, which the lock allows for any item of the bench while it is held as
released. At 813.8 ps sign-off can therefore give at most ``SIGNOFF OPEN``, not ``SIGNOFF PASS``, until the
bench's halt sweep spans the window at that period. The other eleven runs of the bench pass at 813.8 ps, with
7,449 and 34,540 cycles.

Not checked: a longer sweep, which needs a change of the locked case and bench.
