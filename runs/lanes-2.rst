lanes-2: the RTL checks at the shipped two lanes
================================================

Two twiddle lanes became the default of the lane define, so every build without a define, the sign-off
checks among them, now has radix 4 and 5 in two passes. This run repeated the sign-off's RTL checks on the
two-lane RTL, with the bench extended by a lone 3,072-point transform and by core resets between the two
passes of a window::

    signoff run signoff/arganil_idft.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_fn
    make bench-lanes THREADS=4

Results
-------

The sign-off run ended ``SIGNOFF PARTIAL`` with all five checks passing (the others were not run):

.. code-block:: text

    PASS  bench        15 of 15 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 83 s
    PASS  mutants      2 of 2 items passed, 538 s
    figures: bench_transform_cycles=7449 bench_symbol_cycles=34540

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Four lanes (signoff-1)
     - Two lanes
     - Bar
   * - transform_cycles
     - 6,801
     - 7,449
     - 7,600
   * - symbol_cycles
     - 29,600
     - 34,540
     - 39,400
   * - lines covered
     - 99.9%
     - 99.9% (1,885 of 1,887)
     - 90%
   * - branches covered
     - 99.5%
     - 99.5% (614 of 617)
     - 90%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26, 14

The six survivors are the ones that the verification chapter shows to be unobservable. ``make bench-lanes``
passed every run at 2, 3 and 4 lanes, with the figure check at each count. The lone 3,072-point transform
took 8,115 cycles at two lanes and 5,043 at three and four (cycle model 8,028 and 4,956).

The new core-reset sweep passed at every count. Where its 16 cuts land was seen with a probe of the window
interface in a copy of the bench that was not kept. The sweep failed at two and three lanes on the RTL with
the pass bit kept when a stage is loaded. With the reset of the pass check's valid bit removed, the sweep
still passed: the check takes a new window in every window slot, so what it held before a reset never meets
a write after it.

Not run
-------

No synthesis, layout or sign-off of the layout at two lanes: the two-lane design was last placed in run
lanes-1 and has not been routed.
