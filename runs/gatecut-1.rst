gatecut-1: V1's table write after a cut on the routed netlists of releases 2.0 and 2.1
======================================================================================

Fault V1 (design review, review of the re-pipelined RTL) leaves a macro of set 0 selected by the unreset second
read group of the compute loop after a core reset that cuts a window and a table write in window cycle 0.
Release 2.0 (1ed9160) carries it, and release 2.1 gates the D inputs of ``u_compute_loop.second_read_ce[0..3]``
with the core reset through four spare AO22 cells in metal. The review bench shows V1 on the RTL with run
``table_cut``, which finds its cut and its table writes by looking into the RTL. This run plays the same case on
the routed netlists, which only the ports can steer and observe.

Bench
-----

``tests/unit/review/gate_cut_tb.sv`` is ``review_tb``'s ``table_cut`` on the ports alone, with ``scan_mode``,
``scan_en`` and ``scan_in`` low. Built with ``GATE_CUT_PEEK`` on the RTL, it cuts where ``review_tb`` does
(window cycle 1, set 0 read, a second read group selected) and writes table entries until one falls in window
cycle 0 with none in window cycle 3, and it records the core cycle of each cut and the number of entries
written after it. On a netlist it replays that schedule. Both write a port log of every ring access with its
status and data, every descriptor and output beat with its core cycle, and every reset edge. The judged case is
``cuts`` of ``tests/unit/review/cases.py`` (a 25-PRB and a 2-PRB user, 83 output beats), played once more after
the last cut and compared beat by beat with the model, and ERRORS must read 0 after it. An unknown value on
``desc_ready``, ``smp_ready`` or ``out_valid`` out of reset fails the run.

``tests/unit/review/gate_cut.py`` writes the cases, records the schedule on release 2.0's RTL and requires that
recording to show V1, copies the netlist into the build folder and simulates it with the kit's cell models (the
RVT models stand in for LVT and SLVT, as in the scan shift check) and ``tb/models/fakeram_*.sv``. It passes
only if the netlist's port log up to the judged case equals the recording's, every output beat equals the
model's and the simulator exits 0. A missing netlist, model, case or verdict, or a simulation past 30 minutes,
is a failure. ``make table-cut-netlist NETLIST=...`` runs it with the project's simulator (macro ``simulate``),
in ``build/checks/table_cut_netlist``.

Netlists
--------

.. list-table::
   :header-rows: 1
   :widths: 12 58 20

   * - Release
     - Routed netlist
     - SHA-256 (first 16)
   * - 2.0
     - ``build/release_2.0/src/build/pnr/final.v``
     - 7eeabee40316bde6
   * - 2.1
     - ``build/metal/final.v``, after the metal build ended with ``EXIT 0``
     - efb0e273af62e68e

Commands, on copies of the two netlists in the build folder::

    make table-cut-netlist NETLIST=build/net/release_2.0_final.v
    make table-cut-netlist NETLIST=build/net/release_2.1_final.v

Results
-------

The recording on release 2.0's RTL made two cuts, at core cycles 25,756 (one entry written after it) and
26,097 (three entries), and the last writes fell in window cycles 2, 1 and 0. The compute port then selected
set 0 bank 0 with no window in flight, and beats 1 to 75 of the case differed from the model, the count that
the review bench gives on the same RTL::

    rtl 1ed9160: 75 of 83 output beats differ, 2 cuts (25756 1, 26097 3), exit 1, 1 s
      table cut: window cycles of the table writes after the last cut (3 to 0) 0111, the compute port then selects 000000000001

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 12 10 22

   * - Design
     - Beats that differ
     - Port sequence
     - Simulation
     - Verdict
     - Note
   * - Release 2.0, RTL (recording)
     - 75 of 83
     - reference
     - 1 s
     - shows V1
     - beats 1 to 75
   * - Release 2.0, routed netlist
     - 76 of 83
     - as recorded (537 events)
     - 33 s
     - FAIL
     - beats 0 to 75
   * - Release 2.1, routed netlist
     - 0 of 83
     - as recorded (537 events)
     - 43 s
     - PASS
     -
   * - Release 2.1's RTL (rtl/), replay by hand
     - 0 of 83
     - as recorded
     - 1 s
     - pass
     - compute port selects nothing after the cut

::

    netlist build/net/release_2.0_final.v: 76 of 83 output beats differ, port sequence as recorded (537 events), exit 0, 33 s
    beats that differ on the netlist and not on the RTL: [0], on the RTL and not on the netlist: none
    FAIL   GATE CUT FAIL at cycle 27159: output beat 0 is 10000000000000000000000Xx000000c8, the model gives 1000000000000000000000006000000c8
    table_cut netlist: FAIL

    netlist build/net/release_2.1_final.v: 0 of 83 output beats differ, port sequence as recorded (537 events), exit 0, 43 s
    table_cut netlist: PASS

Each make call took 38 s (2.0) and 49 s (2.1) of wall time, the RTL recording included, at under 0.34 GB
resident. The corrupted beats are unknown in both simulations, because the stale write data comes from
registers that were never written. The one beat more on release 2.0's netlist is the header (beat 0), whose
block exponent field (bits 39:32) is unknown at gate level where the RTL gives the model's 6. The exponent is
taken from the largest magnitude of the corrupted stage, and the RTL's comparisons pass over an unknown value
where the gates propagate it, so the netlist's count is the RTL's plus that header.

Checks of the check
-------------------

======================================================  ==========================================================
Input                                                   Result
======================================================  ==========================================================
Release 2.1's netlist with the four flip-flops' D pins  FAIL, the same 76 beats as release 2.0's netlist
taken back to their old nets (the patch undone)
Release 2.1's netlist with the inverter that drives     FAIL, the port sequence leaves the recording at its first
``ring_out_data[0]`` made a buffer                      line, and ERRORS reads 00000001 after the case
A netlist path that does not exist                      FAIL (cannot judge: no netlist)
A simulator command that does not exist                 FAIL (cannot judge: no verdict in the RTL recording)
======================================================  ==========================================================

Not covered
-----------

The netlists run with zero delays and no SDF, so the run shows the logic of the fix, not its timing. Both designs
start from unknown values in four states, and the RTL recording exits 1 on the ``buf_banks`` assertion of one
owner per macro, which sees unknown selects for about 200 core cycles early in the table load (the verdict
does not use that exit). One schedule is played, the first that the RTL finds: two cuts, at two lanes,
and it is recorded on release 2.0's RTL, whose cycles release 2.1's replay confirms. The netlist's internal
state is not observed, so that release 2.1's pass rests on the same port sequence as release 2.0's fail, and on
the replay on release 2.1's RTL that does see the write in window cycle 0. Scan mode and the other review runs
were not played on the netlists.

Rerun on the final patch
------------------------

The runs above used the first patch of run metal-2, whose fourth gate was a spare of cluster ``c2r0_0``. After
the patch moved that gate to ``c1r0_1``, ``make table-cut-netlist`` ran again on both netlists of the working
build, whose DEF and netlist equal those of run signoff-8::

    netlist /work/main/build/metal/final.v: 0 of 83 output beats differ, port sequence as recorded (537 events), exit 0, 42 s
    table_cut netlist: PASS

and on release 2.0's routed netlist it failed as before::

    netlist build/release_2.0/src/build/pnr/final.v: 76 of 83 output beats differ, port sequence as recorded (537 events), exit 0, 36 s
    table_cut netlist: FAIL

The kit's cell models
---------------------

While this check was written, a faulty version of the shared wrapper function overwrote the kit's Verilog
model file of the RVT SIMPLE cells (``asap7sc7p5t_SIMPLE_RVT_TT_201020.v`` under ``$FLOW_HOME/platforms/asap7``)
for about nine minutes. The file was rebuilt from a copy of the same file found outside this machine, 15,980
bytes with all 56 cells. Its 56 modules were then proved equal to the functions of the kit's Liberty file of
those cells (``asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib``) by a Yosys miter and SAT proof of each, and the same
proof failed on a copy with the NAND2 made an AND2. The rebuilt file has no specify blocks and its bytes could
not be compared with the original. The netlist simulations of the project read it (scan shift, this check, the
review benches), with zero delays; sign-off's run folders name no file of the kit's Verilog models.

The shared wrapper function is ``write_wrappers`` of ``scripts/scan_shift.py``, which writes the RVT stand-ins
of the LVT and SLVT cells. Commit a3e6935 made it a function of its own, and commit 182d219 made
``tests/unit/review/gate_cut.py`` its second caller. No version of it in the repository's history writes under
the kit's folder. In every commit it writes only the path that its caller passes, and each caller passes one in
the build folder, so the faulty version was never committed and no commit fixes it. Commit 5c19b9e adds
``scripts/check_install_writes.py`` to ``make test``. It fails on a make rule or script that writes under
``$FLOW_HOME``, ``$PLATFORM_DIR``, ``$PDK_ROOT`` or ``/opt/``, including a call of ``write_wrappers`` with a
target in the kit's model folder.
