route-0: first pass from placement to GDS
=========================================

The clock tree, routing and finishing stages were first run on the netlist of place-0 (stand-in datapath), so
that the stages existed before the design's netlist. The runs decided the clock structure.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - cts-1
     - SRAM clock pins hung on the nearest register leaf
     - SRAM clock 412 ps against at most 268 ps at registers (84 um leaf wire); 7,867 hold buffers; rejected
   * - cts-2
     - one ``BUFx8`` per SRAM at its channel mouth, fed from the parent of the nearest leaf
     - SRAMs 76 to 99 ps after the register mean; 1,313 hold buffers
   * - gr-1
     - routing capacity of M2, M3 and M4 to M7 cut by 0.35, 0.25 and 0.15
     - SRAM clock wires took M3; 5,700 hold buffers at global route; rejected
   * - gr-2
     - SRAM clock nets held to M5 to M7
     - SRAMs 34 to 67 ps after the register mean; 1,067 hold buffers
   * - full-1
     - routed with double width and spacing on the clock trunks
     - WNS +25.2 ps, hold +9.0 ps, 5 router violations; the router wrote 7,758 of 8,126 rule segments as plain
       wire, because ASAP7's vias on M4 to M7 are only as wide as the least width
   * - full-2
     - double spacing only
     - WNS +12.7 ps, TNS 0, hold +10.0 ps, no overflow, 5 router violations, rule kept

The five router violations of full-2 were M4 spacing between the backs of neighbouring macro pairs, which
stood 0.02 um apart. The floorplan now leaves two sites (0.108 um) between pairs. An estimate of static drop
in the route stage, with the router's default feed, read 5.8% on VDD, above the 2.5% limit; the sign-off ir
check with the edge feed is still to be run.
