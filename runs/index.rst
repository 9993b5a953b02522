Runs
====

Each row is a run that decided something. Figures are at the SS corner unless a column says otherwise. WNS
and TNS are setup slack; hold is the worst hold slack over SS and FF. A dash means the stage did not report the
figure. Each run has a record of its own, under its name, with the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 9 9 9 8 7 10 8

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std cells
     - Area (um2)
   * - synth-1
     - RTL of 18:20
     - synthesis
     - +18 (estimate)
     - -
     - -
     - -
     - -
     - 76,686
     - 10,526
   * - synth-2
     - a90733e
     - synthesis
     - -19 (estimate)
     - -
     - -
     - -
     - -
     - 62,087
     - 8,902
   * - place-0
     - stand-in datapath
     - placement
     - -133
     - -
     - -
     - -
     - -
     - 61,565
     - 8,889
   * - route-0
     - stand-in datapath
     - finish
     - +12.7
     - 0
     - +10.0
     - 0
     - 5
     - 64,502
     - 9,287
   * - place-1
     - 51f62e7
     - placement
     - -274.9
     - -11,853
     - -
     - -
     - -
     - 74,201
     - 28,175 (with macros)
   * - place-2
     - 6f7ab08
     - placement
     - -84.5 before sizing, 0 after
     - -2,076, 0
     - -
     - -
     - -
     - 70,503
     - 28,212 (with macros)
   * - rel-1
     - e591681
     - finish
     - +17.8
     - 0
     - +9.9
     - 0
     - 0
     - 77,703
     - 11,112
   * - signoff-1
     - e9bcd0f
     - sign-off, SIGNOFF PASS
     - +27.9
     - 0
     - +9.1
     - 0
     - 0
     - 77,703
     - 11,112
   * - lanes-1
     - 44ffdf9 at 2, 3 and 4 lanes
     - placement
     - -7.1, -47.2, -58.6 after sizing
     - -16, -320, -280
     - -
     - -
     - -
     - 64,017, 66,118, 71,597 (synthesis 55,634, 57,577, 63,027)
     - 8,111, 8,377, 9,066 (synthesis)
   * - place-3
     - e8430d0
     - placement
     - -47.3 before sizing, 0 after
     - -611, 0
     - -
     - -
     - -
     - 70,902
     - 28,264 (with macros)
   * - lanes-2
     - RTL of 59a02a2 at 2 lanes
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - hold-1
     - d0a2c42
     - finish, sign-off timing
     - +18.0
     - 0
     - +10.2
     - 0
     - 0
     - 74,296
     - 10,905
   * - signoff-2
     - 3029acb, two lanes
     - sign-off, SIGNOFF PASS
     - +19.3
     - 0
     - +9.8
     - 0
     - 0
     - 66,923
     - 9,906
   * - release-1
     - 3029acb (release 1.0)
     - sign-off with the release bars, SIGNOFF PASS
     - +19.3
     - 0
     - +9.8
     - 0
     - 0
     - 66,923
     - 9,906
   * - drc-1
     - 3029acb (release 1.0)
     - DRC, four more draws, PASS
     - -
     - -
     - -
     - -
     - 0
     - 66,923
     - 9,906
   * - lanes-3
     - 4d7c42e at 2, 3 and 4 lanes
     - placement at 2 lanes, synthesis at 3 and 4
     - 0 after sizing (-27.1 before) at 2 lanes, -70 and -24 (estimate) at 3 and 4
     - 0 at 2 lanes
     - -
     - -
     - -
     - 61,486 placed at 2 lanes (64,091 before), synthesis 53,082, 57,257, 61,991
     - 7,767, 8,368, 8,973 (synthesis)
   * - hold-2
     - 21ef50d
     - finish, sign-off timing and logic
     - +13.3
     - 0
     - +10.0
     - 0
     - 0
     - 65,199
     - 9,770
   * - polarity-1
     - 348c4ed (registers kept, logic built freely)
     - finish, sign-off logic, slack and electrical PASS
     - +67.5
     - 0
     - +8.8
     - -
     - 0 (router)
     - 65,466
     - 9,788
   * - place-4
     - 3029acb, two lanes, channel mouths, twiddle generator region, padding
     - placement
     - -10.3 before sizing, 0 after
     - -10, 0
     - -
     - -
     - -
     - 60,381
     - -
   * - place-4
     - as above, ECO stage with two rounds
     - sign-off timing, slack passed, electrical FAILED (port buffer)
     - +10.1
     - 0
     - +12.5
     - -
     - 0
     - 65,290
     - -
   * - integrate-1
     - generator, SRAM clock lead, scan outputs in one period (build C)
     - finish, routed checks
     - +15.2
     - 0
     - +10.1
     - -
     - -
     - 62,373
     - -
   * - integrate-1
     - build C with the placement of place-4 (build D)
     - finish, setup FAILED
     - -14.2
     - -122.8
     - +11.8
     - -
     - -
     - 60,961
     - -
   * - signoff-3
     - 61e05e2 (release 1.1)
     - whole sign-off with --record, SIGNOFF PASS
     - +22.3
     - 0
     - +7.6
     - 0
     - 0
     - 62,373
     - 9,405
   * - size-1
     - 3029acb against 61e05e2
     - cells, area and power of both releases
     - -
     - -
     - -
     - -
     - -
     - 66,923 and 62,373
     - 9,906 and 9,405
   * - release-2
     - 61e05e2 (release 1.1)
     - sign-off with the release bars, SIGNOFF PASS
     - +22.3
     - 0
     - +7.6
     - 0
     - 0
     - 62,373
     - 9,405
   * - drc-2
     - 61e05e2 (release 1.1)
     - DRC, two more draws, PASS
     - -
     - -
     - -
     - -
     - 0
     - 62,373
     - 9,405
   * - base-1
     - 61e05e2 (release 1.1), rebuilt twice
     - routed and finished, digests equal
     - -
     - -
     - -
     - 0
     - 0
     - 62,373
     - 9,405
   * - eco-1
     - release 1.1 with the patch of release 1.2
     - ECO patch, spares, route, finish
     - +5.3 (own extraction)
     - 0
     - +10.1 (own extraction)
     - 0
     - 0
     - 62,660
     - 9,436
   * - signoff-4
     - 7fdca67 (release 1.2)
     - whole sign-off with --record, SIGNOFF PASS
     - +19.7
     - 0
     - +7.6
     - 0
     - 0
     - 62,660
     - 9,436
   * - release-3
     - 7fdca67 (release 1.2)
     - sign-off with the release bars, SIGNOFF PASS
     - +19.7
     - 0
     - +7.6
     - 0
     - 0
     - 62,660
     - 9,436
   * - metal-1
     - release 1.2 with the metal fix of release 1.3
     - metal fix: wire, route (top layer M4, every other net held), finish
     - +4.7 (own extraction)
     - 0
     - +10.1 (own extraction)
     - 0
     - 0
     - 62,660
     - 9,436
   * - signoff-5
     - 7751de8 (release 1.3)
     - whole sign-off with --record, SIGNOFF PASS
     - +19.0
     - 0
     - +7.6
     - 0
     - 0
     - 62,660
     - 9,436
   * - release-4
     - 7751de8 (release 1.3)
     - sign-off with the release bars, SIGNOFF PASS
     - +19.0
     - 0
     - +7.6
     - 0
     - 0
     - 62,660
     - 9,436
   * - drc-3
     - 7751de8 (release 1.3)
     - DRC draws of seeds 2 to 5, PASS each
     - -
     - -
     - -
     - -
     - 0
     - 62,660
     - 9,436
   * - depth-1
     - 7751de8 (release 1.3) and 8058332
     - depth of register-to-register paths and setup repair by class
     - -
     - -
     - -
     - -
     - -
     - 62,660
     - 9,436
   * - place-5
     - 582557f (release 1.3's RTL)
     - channel mouths, finish (seed 1)
     - +11.3
     - 0
     - +10.0
     - 0
     - 0
     - 62,539
     - -
   * - integrate-2
     - 8058332 (build A)
     - finish
     - +32.2
     - 0
     - +10.1
     - 0
     - 0
     - 61,546
     - 9,819
   * - pins-1
     - a6e5b1d against 7751de8
     - frozen check of pins, pin order, outline and ports, PASS
     - -
     - -
     - -
     - -
     - -
     - 61,546
     - 9,819
   * - signoff-6
     - a6e5b1d
     - whole sign-off with --record, SIGNOFF FAIL (goals)
     - +38.2
     - 0
     - +5.9
     - 0
     - 0
     - 61,546
     - 9,819
   * - signoff-7
     - 1ed9160 (release 2.0)
     - whole sign-off with --record, SIGNOFF PASS
     - +38.2
     - 0
     - +5.9
     - 0
     - 0
     - 61,546
     - 9,819
   * - release-5
     - 1ed9160 (release 2.0)
     - sign-off with the release bars, SIGNOFF PASS
     - +38.2
     - 0
     - +5.9
     - 0
     - 0
     - 61,546
     - 9,819
   * - v1-1
     - 1ed9160 (release 2.0) and 5d13e82, RTL
     - review bench runs of fault V1 and its workaround (``make v1-check``)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - tmodel-1
     - 1ed9160 (release 2.0), views
     - timing model check on release 2.0's views, three attempts on ring_in_valid hold
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - tmodel-2
     - f3ce832, ring node
     - finish and views at 813.8 ps, timing model check (ring_in_valid agrees, 3 of 144 fail on core ports)
     - -58.6
     - -8130.8
     - +9.7
     - -
     - 0
     - 61,866
     - 9,817
   * - cycles-1
     - 5d13e82, cycle model
     - cycle model against the workload bench at 2, 3 and 4 lanes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - cycles-2
     - 91da31f, cycle model
     - worst mix at three and four lanes on its own case root, model against bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - metal-2
     - 731911c, release 2.0's routed build
     - metal fix of V1 in the working checkout, frozen check failed on V3/M4 then passed
     - +32.2 (finish)
     - 0
     - +10.1 (finish)
     - 0
     - 0 (router)
     - 61,546
     - 9,819
   * - gatecut-1
     - routed netlists of 2.0 and 2.1
     - table_cut at the netlist ports: fails on 2.0, passes on 2.1
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - review21-1
     - fixed RTL and routed netlist of 2.1
     - review of the metal fix, no failing case
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff-8
     - 64aa322 (release 2.1)
     - whole sign-off with --record, SIGNOFF PASS
     - +38.2
     - 0
     - +7.1
     - 0
     - 0
     - 61,546
     - 9,819
   * - release-6
     - 64aa322 (release 2.1)
     - sign-off with the release bars, SIGNOFF PASS (31)
     - +38.2
     - 0
     - +7.1
     - 0
     - 0
     - 61,546
     - 9,819
   * - signoff-9
     - 64aa322 (release 2.1), rebuilt
     - whole sign-off with --record, SIGNOFF PASS (30)
     - +38.2
     - 0
     - +7.1
     - 0
     - 0
     - 61,546
     - 9,819
   * - release-7
     - 64aa322 (release 2.1), rebuilt
     - sign-off with the release bars, SIGNOFF PASS (31)
     - +38.2
     - 0
     - +7.1
     - 0
     - 0
     - 61,546
     - 9,819
   * - drc-4
     - 64aa322 (release 2.1)
     - DRC draws by seed, windows judged by region
     - -
     - -
     - -
     - -
     - 0
     - 61,546
     - -
   * - budget-1
     - RTL of release 2.1 at 813.8 ps
     - finished, sign-off slack only
     - +9.5 (sign-off +15.5)
     - 0
     - +10.0 (sign-off +7.5)
     - 0
     - 0
     - 61,717
     - 9,863
   * - place-6
     - twiddle table east; drain output stage east
     - finished; stopped at finishing
     - +10.6; +18.7
     - 0; 0
     - +11.3; +10.0
     - 0
     - 0
     - 62,659; -
     - 9,853; -
   * - ir-grade-1
     - release 2.1's RTL at 813.8 ps (build of run budget-1)
     - static IR drop of the 1,228.8 MHz grade: fails, 3.41% VDD and 3.33% VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - tmodel-3
     - 147c997 (release 3.0 build), views
     - smp_valid setup paths and model arcs at three corners, in-memory edits at SS (model and block agree)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff-10
     - 25a15ea (release 3.0's layout), 813.8 ps
     - whole sign-off, SIGNOFF FAIL (25 passed; bench, coverage, mutants, gatesim on one bench run)
     - +32.7
     - 0
     - +6.8
     - 0
     - 0
     - 61,742
     - 9,901
   * - bench-1
     - locked bench at 813.8 ps
     - halt sweep does not span the CTRL write's window
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff-11
     - 25a15ea, 904 ps
     - whole sign-off, SIGNOFF PASS (29)
     - +122.9
     - 0
     - +6.8
     - 0
     - 0
     - 61,742
     - 9,901
   * - release-8
     - 25a15ea, 904 ps
     - sign-off with the release bars, SIGNOFF PASS (30)
     - +122.9
     - 0
     - +6.8
     - 0
     - 0
     - 61,742
     - 9,901
   * - ir-grade-2
     - 25a15ea, 813.8 ps
     - own static IR at 6.665 mW per SRAM: fails, 3.39% and 3.31%
     - -
     - -
     - -
     - -
     - -
     - 61,742
     - -
   * - signoff-12
     - d969682 (25a15ea's layout), 813.8 ps
     - whole sign-off, SIGNOFF OPEN (25 passed; the bench run listed)
     - +32.7
     - 0
     - +6.8
     - 0
     - 0
     - 61,742
     - 9,901
   * - drc-5
     - 25a15ea (release 3.0's layout)
     - DRC draws by seed, windows judged by region
     - -
     - -
     - -
     - -
     - 0
     - 61,742
     - -
   * - accuracy-1
     - model of 19d248b
     - SQNR of 100 inputs per length and of every full-scale tone
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - cycles-3
     - 3e6d244, bench with a probe
     - symbol cycles of the carrier cases at 2, 3 and 4 lanes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ir-ss-1
     - a443ead (release 3.0's layout), 813.8 and 904 ps
     - power and IR at SS: VDD 2.60% at 813.8 ps, cause in the band's M5, straps of 0.696 and 0.792 um tried
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
   * - ir-grade-3
     - 63d30f0, 813.8 ps
     - own IR at SS: 3.85% and 3.76%, the router's solver against OpenROAD's on identical inputs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff-13
     - 0a6da85 (63d30f0: band M5 0.696 um), 813.8 ps
     - whole sign-off, FAIL: two scan_in chain heads at -12.3 ps; IR 2.44%
     - -12.3
     - -23.2
     - +9.8
     - 0
     - 0
     - 62,212
     - 9,879
   * - signoff-14
     - 0569376 (67be002: scan_in at one period), 813.8 ps
     - whole sign-off, FAIL: VDD 2.54%, 63,152 placed cells
     - +18.1
     - 0
     - +10.0
     - 0
     - 0
     - 63,152
     - 9,941
   * - signoff-15
     - 5437ace (band M5 0.792 um, chain heads in the ECO), 813.8 ps
     - whole sign-off, SIGNOFF OPEN (25 passed; the bench run listed); IR 2.40%
     - +20.0
     - 0
     - +7.9
     - 0
     - 0
     - 61,983
     - 9,853
   * - signoff-16
     - 5437ace, 904 ps
     - whole sign-off, SIGNOFF PASS (29); IR 2.31%
     - +110.2
     - 0
     - +7.9
     - 0
     - 0
     - 61,983
     - 9,853
   * - release-9
     - 5437ace, 904 ps (clone of signoff-16)
     - release bars, SIGNOFF PASS (30), record 17 of 17
     - +110.2
     - 0
     - +7.9
     - 0
     - 0
     - 61,983
     - 9,853
   * - drc-6
     - 5437ace (release 3.0 layout)
     - DRC draws by seed 2 to 5, 251 of 560 windows judged by five draws
     - -
     - -
     - -
     - -
     - 0
     - 61,983
     - -
   * - signoff-17
     - fe612e8 (layout of 5437ace), 813.8 ps, empty build folders
     - whole sign-off, SIGNOFF OPEN (25 passed; the bench run listed); every figure as signoff-15
     - +20.0
     - 0
     - +7.9
     - 0
     - 0
     - 61,983
     - 9,853
   * - ir-ss-2
     - 64aa322 (release 2.1), 904 ps
     - power and IR at SS: VDD 2.39%, VSS 2.19% of 0.63 V, 139.51 mW
     - -
     - -
     - -
     - -
     - -
     - 61,546
     - -
   * - drc-7
     - fe612e8 (layout of 5437ace)
     - DRC draws by seed 2 to 37, 401 of 560 windows judged by 37 draws
     - -
     - -
     - -
     - -
     - 0
     - 61,983
     - -
   * - scan-1
     - ab675c6 (RTL), against 7ee8dfc
     - scan unit bench with none, one or more clock edges between the resets and the fall of scan_en: 24 of 24
       (96 of 96 in a 32-seed probe), 6 of 24 stop on the RTL before
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff-18
     - ab675c6, 813.8 ps, empty build folders
     - whole sign-off, SIGNOFF OPEN (24 passed, the lock passed in a run of its own; the bench run listed);
       every figure as signoff-15
     - +20.0
     - 0
     - +7.9
     - 0
     - 0
     - 61,983
     - 9,853
   * - signoff-19
     - ab675c6, 904 ps (clone of signoff-18)
     - whole sign-off, SIGNOFF PASS (29); IR 2.31%; every figure as signoff-16
     - +110.2
     - 0
     - +7.9
     - 0
     - 0
     - 61,983
     - 9,853
   * - release-10
     - ab675c6, 904 ps (clone of signoff-19)
     - release bars, SIGNOFF PASS (30), record 17 of 17
     - +110.2
     - 0
     - +7.9
     - 0
     - 0
     - 61,983
     - 9,853
