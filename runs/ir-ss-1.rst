ir-ss-1: static IR drop at SS, and the band's M5 straps
=======================================================

The specification's IR bar (2.5% per rail with 6 mW per SRAM at full load) stands under the targets at SS
(0.63 V, 100 C), and its locked limits now name ``corner = "SS"`` in ``[power]``. Sign-off had measured power
and drop at its default, the typical corner (0.7 V). ``signoff run --only power,ir`` on release 3.0's layout
(built from commit a443ead at eight threads; its DEF is the layout of 25a15ea's flow), each configuration with
its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Grade
     - Power at SS
     - VDD
     - VSS
   * - 813.8 ps
     - 146.09 mW
     - **2.60%, 16.4 mV** at ``rebuffer4995`` (154.1, 72.1 um)
     - 2.41%, 15.2 mV at ``clkbuf_0_sram_clock_6`` (158.5, 72.4 um)
   * - 904 ps
     - 139.85 mW
     - 2.46%, 15.5 mV
     - 2.27%, 14.3 mV

Both worst points lie in the middle of the cell band just south of the macro row, which is fed from the pins
at the strap ends on the die edges: the SRAMs draw 122 of the 146 mW.

Cause
-----

``scripts/ir_what_if.tcl`` solves one rail on the sign-off run's database with the instance powers of its
power report (``power/instances.tsv``, 6 mW added to each SRAM) and the sheet resistances of the stack's RC
set-up; it gives 16.1 mV on VDD where sign-off gives 16.4 mV. Halving the resistance of one layer at a time
shows where the drop is:

=====================  ==================  =================
Resistance halved      worst VDD drop      change
=====================  ==================  =================
none                   16.1 mV
M7                     12.1 mV             -4.0 mV
M5                     14.1 mV             -2.0 mV
M6                     14.8 mV             -1.3 mV
all vias               14.9 mV             -1.2 mV
M4 (SRAM pin bars)     15.2 mV             -0.9 mV
V1 to V3               15.6 mV             -0.5 mV
V4                     15.7 mV             -0.4 mV
M1 and M2              15.7 mV             -0.4 mV
V5, V6                 15.9 mV each        -0.2 mV
=====================  ==================  =================

M7 and M6 cannot take more: their straps are 0.544 um, the widest width of their layers' width tables, they
end in the block pins, which stay as release 1.3's abstract, and each layer is within 1.5 to 1.8 points of the
25% track limit, too little for another strap pair per pitch. M5 has no track limit. Rebuilding the VDD M5
straps at 0.696 um in the what-if gave 15.1 mV in the band alone, 15.9 mV over the macros alone, and 14.9 mV
in both, so the band's straps carry the gain.

Fix and runs
------------

The core grid's M5 straps (the band and the cell area east of the macros) are 0.696 um; the SRAM grid's M5
stays 0.504 um. Two layouts were run from floorplan to GDS at four threads, with band straps of 0.696 um and
0.792 um:

.. list-table::
   :header-rows: 1

   * - Band M5
     - Global route
     - Finish setup / hold (flow)
     - Sign-off VDD, VSS at SS, 813.8 ps
   * - 0.504 um (before, eight threads)
     - 0 overflow
     - +22.8 / +10.4 ps
     - 2.60%, 2.41%
   * - 0.696 um
     - 0 overflow
     - +16.2 / +10.1 ps
     - 2.44% (15.4 mV), 2.25% (14.2 mV)
   * - 0.792 um
     - 0 overflow
     - +11.6 / +10.3 ps
     - 2.40% (15.1 mV), 2.23% (14.0 mV)

0.696 um was taken first, since 0.792 um gained 0.04 points for 4.6 ps of flow slack. On the whole sign-off
runs it left too little margin: 2.44% in run signoff-13, and 2.54% in run signoff-14 after a change of the
scan input constraints moved the SRAM clock root buffers below the macro row. The band's straps are therefore
0.792 um (commit c4df729), and the layout of 5437ace reads VDD 2.40% (15.1 mV) and VSS 2.23% (14.1 mV) at
813.8 ps, 2.31% and 2.11% at 904 ps (runs signoff-15 and signoff-16). M5's grid share by track length over the
die rises from 34.2% to 44.2% (``scripts/grid_share.py --layers M5``), M5 routing uses about 12% of its
capacity at global route, and the M6 and M7 shares stay 23.5% and 23.2%.

Commands::

    signoff run signoff/arganil_idft.toml --only power,ir -j 4 --out build/signoff/ir_ss_813
    signoff run signoff/arganil_idft_1105.toml --only power,ir -j 4 --out build/signoff/ir_ss_1105
    env ODB=... POWERS=.../power/instances.tsv SET_RC=build/stack/setRC.tcl VOLTS=0.63 MACRO_MW=6 NET=VDD \
      SCALE=M7=0.5 openroad -no_splash -exit -threads 2 scripts/ir_what_if.tcl

The halving table was made with an earlier form of the script that set the same sheet resistances as
numbers; the committed script reproduces its first row (16.1 mV) and the band row (15.1 mV).

Not checked: the what-if keeps the via arrays of the narrower straps, and it was run on VDD only. The margin at
813.8 ps is 0.35 mV on VDD.
