review21-1: review of the metal fix of release 2.1
==================================================

Release 2.1 fixes V1 of the design review in metal on release 2.0's routed database. The fix in the RTL (commit
0ee3ae8) clears ``second_read_ce`` with ``core_rst``. The patch (``eco/metal/patch.txt`` of the metal fix) uses
four spare AO22 cells as AND2 gates, each between the base's D net of one ``second_read_ce`` register and its D
pin, with the other input on ``net3623``. The review tried to break it on the RTL and on the routed netlists of
releases 2.0 (``build/release_2.0/src/build/pnr/final.v``) and 2.1 (``build/metal/final.v``). No case failed.

Netlists
--------

``tests/unit/review/check_metal_patch.py`` reads both netlists cell by cell. Of 61,559 cells, 8 differ: the four
spares ``spare_c2r0_0_ao22_0`` and ``spare_c2r1_0_ao22_0`` to ``_2`` and the D pins of the four registers. Every
other pin of every cell is on the same net, and the declarations differ only by the four new nets
``eco21_second_read_ce0_d`` to ``3_d``. In release 2.0 the four spares had all four inputs on their cluster's
tie-low net and no output net. In release 2.1 each has B1 and B2 on that tie-low net, A2 on the base's D net
(the AO32 enable multiplexer of the register) and A1 on ``net3623``.

``net3623`` is the output of four inverters (``rebuffer3623``, ``3592``, ``3602``, ``3607``) and a buffer behind
the QN pin of ``u_core_reset_sync.rst``, whose D is the QN of ``pin_meta`` through two inverters, and whose
``pin_meta`` takes ``core_rst_n`` through the port buffer. Both are plain DFFHQN cells, on no chain and with no
``scan_mode`` or ``scan_en`` term, so ``net3623`` is the inverted synchronized core reset in functional mode, in
shift and in capture. The registers are SDFHx1 cells: the cell model selects SI with SE high and D with SE low,
so the AND acts only in capture and functional mode, where it gives the fixed RTL's next state, and shift is
unchanged. The registers are clocked by the loop clock gate, which is open during a core reset.

::

    \u_compute_loop.second_read_ce[0]$_DFFE_PP_: D = net3623 (not reset, 5 inversions) AND \u_compute_loop._08869_ (base D), through spare_c2r0_0_ao22_0
    ...
    8 cells changed: 4 spares, 4 registers; 0 faults

Benches
-------

``tests/unit/review/reset_window_tb.sv`` reuses the ring master and streams of the review bench and has two runs:

- ``window_cuts``: the core reset pin falls so that the first cycle with ``core_rst`` high is window cycle 0, 1,
  2 or 3, each after 2, 30 and 60 windows of case ``cuts`` (a 25-PRB and a 2-PRB user) while a second read
  group is loaded. Table entries are then written one at a time until one falls in window cycle 0 with none in
  cycle 3 (up to 16 cuts for each point), and the case runs again against the model. The run checks the window
  cycle of the reset, the second read group after the reset, the compute select after the writes, and every
  beat.
- ``refused_writes``: TBL_HI writes of an inverted entry 1 while the 270-PRB transform of case ``longest``
  computes. Each must complete REFUSED, at least one must act in each window cycle, STATUS[8] must be set and
  TBL_ADDR keep 1, and the case must match the model, also a second time after STATUS[8] is cleared and enable
  is set again.

``tests/unit/review/run_netlist.sh`` runs them on the RTL alone (``NETLIST=rtl``, Verilator) or on a routed
netlist (``make review-netlist``) in lockstep with the RTL under review (``netlist_lockstep.sv``): the netlist
drives the ports, and its ports and the ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` pins of the twelve data
macros are compared with the RTL's every cycle. On a netlist it also runs ``test=core_reset``, ``ring_reset``
and ``test_mode`` of the locked testbench. The registers of both start from random values. The netlist runs
use the simulator (the macro ``simulate_netlist`` of the tools include), which ran about 240 core cycles a
second on this netlist. Verilator took 15 minutes to build it and then ran under 35 cycles a second, so it was
given up for the netlist.

Commands::

    python3 tests/unit/review/check_metal_patch.py build/release_2.0/src/build/pnr/final.v build/metal/final.v \
      --registers 'second_read_ce\['
    REVIEW_BUILD=build/rtlfix NETLIST=rtl bash tests/unit/review/run_netlist.sh
    REVIEW_BUILD=build/rtl20 RTL_DIR=build/rel20_rtl NETLIST=rtl bash tests/unit/review/run_netlist.sh
    make review-netlist REVIEW_NETLIST=build/metal/final.v
    make review-netlist REVIEW_NETLIST=build/metal/final.v RUNS=window_cuts TB_TESTS= PLUSARGS=+unpatched

and ``scripts/scan_shift.py`` on ``build/metal/final.v`` with the options and simulator command of its line in
``make routed-checks``.

Release 2.0's RTL came from ``git show 1ed9160:rtl/FILE``. The passing netlist runs were started by hand, one
simulator job each, with the command of ``simulate_netlist`` on the same file lists that the script writes, while
the script was finished. The run with ``+unpatched`` and the RTL runs went through the script as above.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Release 2.0's RTL
     - Fixed RTL
     - Release 2.1's netlist with the RTL
   * - ``window_cuts``
     - FAIL: second read group 0010 after the reset, the port selects set 0 bank 1 with no window, 75 of 83
       beats differ; the first table write of the start in window cycle 0 already trips the loop's assertion
       from the random start, which also fails ``refused_writes``
     - pass, 12 of 12 cuts, 83 beats each as the model
     - pass, 12 of 12 cuts, 996 beats, 0 mismatches with the RTL in 51,537 cycles
   * - ``window_cuts`` with ``+unpatched``
     -
     -
     - FAIL: 331 mismatches, the first at 23,773 ns (set 0 bank 1 selected on the netlist alone), 75 beats
       differ from the model
   * - ``refused_writes``
     -
     - pass, 133 refused writes (31, 29, 32 and 41 in window cycles 0 to 3)
     - pass, the same 133 writes, 1,622 beats (both passes), 0 mismatches with the RTL in 42,500 cycles
   * - ``test=core_reset``
     -
     -
     - BENCH PASS, 2,491 beats, 0 mismatches in 74,189 cycles
   * - ``test=ring_reset``
     -
     -
     - BENCH PASS, 3,928 beats, 0 mismatches in 53,594 cycles
   * - ``test=test_mode``
     -
     -
     - BENCH PASS, 0 mismatches in the 59,024 cycles compared (second run, after the change below)
   * - Scan shift
     -
     -
     - PASS, 16 chains, 11,274 registers, 26 spare flip-flops off the chains

From the logs::

    window cuts: reset in window cycle 3 after 60 windows, table write in cycle 0, 83 beats, as the model
    window cuts: 12 of 12 cuts followed by a table write in window cycle 0
    REVIEW PASS window_cuts
    lockstep: 51537 core cycles, 618444 macro cycles, 996 beats compared, 0 netlist mismatches

    NETLIST MISMATCH at 23773000: set 0 bank 1 ce, we, addr, write data is 000000000000020f6220ccd7621ceded on
    the netlist, the RTL gives 00000000000000540000000000000000
    REVIEW FAIL window_cuts: 75 failures

    core reset across a TBL_HI write at 49 points: 39 OK, 10 RESET
    core reset in two-pass stages: 16 cuts, each followed by a fresh batch
    BENCH PASS
    lockstep: 74189 core cycles, 890268 macro cycles, 2491 beats compared, 0 netlist mismatches

The first ``test=test_mode`` run on the netlist gave 9 mismatches, all at 43,912 ns, the first core cycle after
``scan_en`` fell with both resets asserted: nine data macros were read on the netlist at rows that the chains had
shifted into their select flops, and none on the RTL, which has no chains. The interface chapter leaves the
buffers undefined after a shift and the outputs until the exit has ended, and a read changes no macro, so this
is no fault of the block. The lockstep now compares nothing from a scan until four cycles of the exit reset.

Seen to fail
------------

``window_cuts`` failed on release 2.0's RTL and on release 2.1's netlist with the patch forced back to the base
nets (``+unpatched``), as above. ``check_metal_patch.py`` failed (exit 1) with release 2.0's netlist as both
inputs (no patched register) and on a copy of release 2.1's netlist with A1 of ``spare_c2r1_0_ao22_1`` moved to
``net3592``, the core reset itself (A1 is the core reset, not its inverse), and gave exit 2 on a missing file.

Not checked
-----------

The check of the patch takes the synchronizer's register as holding the reset, which was read from the netlist
by hand (its D is ``pin_meta`` inverted twice). Capture in test mode was worked from the cell models and run only
as far as ``test=test_mode`` goes, which checks the block after test mode, not a captured pattern. Timing and
the electrical checks of the patched nets (``net3623`` now drives five pins) are left to the fix's sign-off
run. Only two lanes were run, as the layout has. The runs on release 2.0's netlist were not made, since the forced
patch gives its function on the same layout.
