rel-1: first release build to GDS
=================================

A clean clone of commit e591681 went from RTL to GDS and hand-off views with ``make full THREADS=8`` in
10 minutes, with the grid's VSS edge straps and the port buffers of the backend runs make-4 to make-6. It
reproduced the last backend run to the picosecond.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Note
   * - placement, before the sizing step
     - -85.4
     - -2,562
     - -
     - ``place_detail_unsized.rpt``
   * - placement
     - 0
     - 0
     - -
     - sizing and Vt swap only
   * - clock tree
     - 0
     - 0
     - +10.0
     - placement estimate
   * - global route, after setup repair
     - -7.3
     - -627
     - -48.0
     - no overflow at the end; hold is left for the extracted wires
   * - ECO, extracted
     - +17.8
     - 0
     - +9.9
     - 3,434 hold buffers in the ECO round
   * - finish, extracted
     - +17.8
     - 0
     - +9.9
     - 77,703 cells, 11,112 um2, SLVT 12.5%, no router violation

Clock tree at SS (``finish_clocks.rpt``)::

    core_clk ss registers count 11092 min 308.5 mean 324.3 max 355.2 skew 46.7
    core_clk ss port_registers count 296 farthest_from_mean 11.3
    core_clk ff registers count 11092 min 180.0 mean 190.4 max 208.6 skew 28.6

The data SRAMs are clocked 45 ps before to 1 ps after the register mean at SS and within 15 ps of it at FF,
where their hold is judged. The grid takes 23.5% of M6 and 23.2% of M7. The whole sign-off run on this build
is recorded in signoff-1.
