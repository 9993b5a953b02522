scan-1: leaving test mode with no clock edge between the resets and the fall of scan_en
=========================================================================================

The interface chapter's row "Leaving test mode" asserts both resets while ``scan_en`` is high, then lets
``scan_en`` and ``scan_mode`` fall, and gives no count of clock edges between the two. The scan unit bench
(``tests/unit/scan``) had kept at least two edges of each clock there, since with fewer an assertion of the
RTL could fire on the shifted state.

Cause. The assertion blocks of ``compute_loop``, ``addr_gen``, ``tw_gen`` and ``buf_banks`` were qualified by
the synchronized core reset ``rst`` and by ``test_enable``. When ``scan_en`` and ``scan_mode`` fall, the clock
gates close on the shifted state at once, but the reset synchronizer, whose two flip-flops are shifted too,
raises ``rst`` only on the second core edge after the pin fell. On the edges between, ``rst`` holds a shifted
value, and where it is 0 the assertions judge scanned registers.

Mend (commit ab675c6). The four modules take the core reset pin as ``rst_pin_n``, and every assertion block
also needs it high. The input feeds the assertions alone: the synthesized netlist (``1_synth.v``,
``1_synth.hier.v``, ``1_synth.sdc``, ``1_synth.registers.tsv``) is byte-identical to that of 7ee8dfc,
compared with ``cmp`` after ``make synth THREADS=4`` and ``THREADS=8`` in two clones.

Bench. The exit is planned by seed (the verification chapter's table): clocks running and ``scan_en``
falling before the next core edge, or clocks stopped and then 0/0, 1/0, 0/1, 1/1 or more core/ring cycles.
The bench counts the edges in the gap and fails if they differ from the plan.

Commands (Verilator, as ``make unit-test`` runs it)::

    RTL_DIR=<rtl of 7ee8dfc> bash tests/unit/scan/run.sh     167 s
    bash tests/unit/scan/run.sh                               168 s
    SCAN_SEEDS="1 ... 32" bash tests/unit/scan/run.sh         201 s, 96 runs

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Result
   * - 7ee8dfc (before the mend)
     - seeds 1 to 8 at 2, 3 and 4 lanes
     - 18 passed, 6 stopped: seed 2 at 2 and 3 lanes (``compute_loop: second pass reads other words than
       its first pass``), seed 3 at 2 lanes and seed 8 at 2 lanes (``tw_gen: second pass without a first pass
       four cycles before``), seed 3 at 3 and 4 lanes (``addr_gen: three reads in bank 3``); each with no or
       one core edge in the gap
   * - ab675c6
     - seeds 1 to 8 at 2, 3 and 4 lanes
     - 24 passed
   * - ab675c6
     - seeds 1 to 32 at 2, 3 and 4 lanes
     - 96 passed: 24 with the clocks running and no core edge, 12 each of 0/0, 1/0, 0/1 and 1/1 core/ring
       edges, 24 with two or more edges of either clock; 60 of the 96 entered the shift from idle

Before the mend, the seeds that entered the shift from idle (1, 4, 5, 6 and 7) passed at every lane count,
and the six stops all entered with work in flight. A likely reason, not checked: a shift of 1 to 400 cycles is
shorter than the longest chain (689 flip-flops), so after a shift from idle most registers still hold idle
values.
