place-0: first placement of the designed floorplan
==================================================

This run placed a full-size netlist in which the butterfly, lanes, twiddle generator and peak unit were
still stand-ins, so its timing is not the design's. It decided one step of the placement flow.

Timing-driven global placement left about 500 late buffers over the macros, and legalizing moved them up to
93 um, after repair had sized the nets for their first places. Repair before legalizing gave WNS -284 ps and
slew violations. ``flow/place_detail.tcl`` now legalizes before ``repair_design``, which cleared the slew
violations and gave WNS -133 ps. The cause in global placement is not fixed.

The worst paths were the sample write data from ``u_in_unit`` to the write data pins of all twelve SRAMs
(-133 ps) and the input peak accumulator (-105 ps). A private global route ended with no overflow at 18% mean
use; the tightest spot, 122%, was at the south-west corner of the twiddle SRAM.
