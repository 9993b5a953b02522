place-1: first placement of the whole design
============================================

A clean clone of commit 51f62e7, run as CI runs it (``bash .ci/run``), reached placement in 21 minutes with
every check passing: equivalence of the placed netlist with the RTL proved, the early sign-off run PARTIAL with
lock, placement (taps), sdc, constrained and exceptions passing, the floorplan, grid-share, SLVT and scan-shift
checks passing. The placed design holds 74,201 standard cells (SLVT 8.6%), 3,471 taps and 13 macros, 52%
utilization, and sixteen chains of 707 or 708 flip-flops (146 on ``ring_clk``).

Placed timing at SS, before any timing repair::

    wns max -274.86
    tns max -11853.39
    Startpoint: u_compute_loop.compute_set[0]$_DFFE_PP_
    Endpoint: u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro
                                -274.9   slack (VIOLATED)
    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_compute_loop.compute_addr[3]$_DFFE_PP_
                                -250.7   slack (VIOLATED)

Two causes stand out. The compute side's address, write enable and write data leave registers in the centre
of the band and pass the set and bank multiplexers on their way to twelve macros spread over 260 um, with no
register near the macros. And layout times ``scan_en`` at the functional period, because the layout
constraints leave it free so that hold repair sees the shift paths, although in functional mode it is held at
0 and in shift mode the period is 10 ns. Both are being fixed (RTL registers at the macro inputs within the
14-cycle loop, and a setup exception from ``scan_en`` for layout only).
