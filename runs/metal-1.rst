metal-1: the metal-only fix of release 1.3 on release 1.2's routed database
==========================================================================

The RTL change of release 1.3 (``eco/metal/rtl.patch``: CTRL[1] halt on error, ID reads 0x1DF70103) was
synthesized with the release settings and wired from the spare cells of release 1.2's routed database by the
metal stages of ``eco/metal/metal.mk``, at four threads, in the working checkout. The release build from a
clean clone is run signoff-5.

Base
----

The base is release 1.2's routed database as ``make eco-full`` builds it. A clean clone of commit 51e4838
rebuilt it at seven threads, and its routed netlist and DEF equalled those of the working checkout byte for
byte. Their digests are ``eco/metal/base.sha256`` (``eco/base_digest.py --write``), and ``make
metal-base-check`` stops the fix unless the base equals them. A copy of the DEF with the enable register of the
ring node moved by one site (54 nm) stopped it::

    base build/eco/layout/final.v: cd27b29caa1e097e as released
    base differs from the release: .../basefail13/final.def: 0579182226cc0134..., released f1ba2e09601d7a0f...

Patch
-----

``eco/metal/spare_patch.py`` compares release 1.2's synthesized netlist with the new one endpoint by
endpoint, as for release 1.2, and proves 6,632 of the 6,635 restructured endpoints equal. The three changed
endpoints are the D pins of ``enable``, ``resp_data[0]`` (the revision bit) and ``resp_data[1]`` (CTRL[1] on a
read), and the new register is ``halt``.

For each of the four register inputs the script looks for nets of the routed base that decide it. All nets of
both netlists are simulated on 65,536 random patterns of register, macro and input values, with the scan
inputs low. A base net whose values equal those of a net in the new input's cone, or their complement, is a
candidate, and the candidates are taken one at a time by the entropy of the input that they leave, until no
two patterns with the same candidate values give a different input. The old input of the register is always
taken first. The truth table over the candidates, with the unseen rows free, is reduced to a sum of products
and mapped by ABC onto a gate library of the spare kinds, with an AO22 that has some inputs tied also offered
as AND2, OR2 and AO21. Each gate then takes a free spare of its kind, chosen by the sum of the distances to
the pins that it connects, in four passes. The new register takes the spare flip-flop nearest the gates. Every
patched input, on the base nets that the gates actually read, is proved equal to the new netlist's by Yosys's
SAT solver. With the NOR2 of the patch made a NAND2, the proof of ``resp_data[1]`` failed (model found), and
the other three passed.

The first patch read ``u_ring_node._0430_``, a decode net with wires on M6 and M7, and the second the output
of the core reset synchronizer, which has wires on M5. Since the fix routes every net that it touches again,
the script now reads no base net with wires on a held layer (``--held-layers M5,M6,M7``, 11,607 nets of the
base). Equal nets lower down served in both cases, at the cost of one inverter.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Base nets read
     - 12 by the gates, and the new register's output (the patch lists the 17 candidates that decide the
       four inputs, some in both polarities, and the mapper used 12 of them)
   * - Spare gates used
     - 9: six AO22, two inverters, one NOR2
   * - Spare flip-flops used
     - 1, ``spare_c5r0_0_sdfh_0`` for ``halt``
   * - Clusters used
     - ``c4r0_0``, ``c4r0_1``, ``c5r0_0``, ``c5r0_1``
   * - Pins connected
     - 46, 28 of them taken off a tie net
   * - Nets touched
     - 31: 10 new, 21 of the base (leaves, moved inputs, the clock leaf, the scan enable and scan link, and the
       tie nets of the used clusters)

The flip-flop's clock pin joins ``clknet_leaf_15_core_clk``, the net of ``u_ring_node.done_q``, the nearest
register that the core clock reaches with no clock gate between. It is stitched into chain 5 between
``u_in_unit.peak_first[0]`` and ``u_in_unit.peak_code[2]``, two registers on that same leaf, so the scan
shift sees no skew. Its scan enable is the scan enable net of ``done_q``.

Routing
-------

The first route kept every other net's wire in the database and added a special-wire copy of it for the
router to keep clear of. The router read both, and reported each held via as a cut short with itself, 758,543
of them. The route stage now works on a scratch copy in which the held nets have only the special wires, and
``eco/metal/splice_def.py`` takes the new routes of the touched nets into the patched DEF of the base, after
checking that the cells stand where they stood and that each net connects the same pins. The finishing stage
reads that DEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - wire
     - 46 pins connected, every spare checked unused first (inputs on a tie net of its cluster, output free)
   * - route
     - 31 nets routed with M4 as the top layer, 67,711 nets held, 0 router violations, 34 s; new shapes on M2
       (228), M3 (258) and M4 (115), with M1 at the pins
   * - finish
     - placement legal, no open, 0 antenna and 0 router violations; final database, DEF, netlist and SPEF

The old and new wires of the 31 nets lie on M1 to M4 with vias V1 to V3, so those masks change and V4, M5, V5,
M6, V6 and M7 are untouched. Sign-off's frozen check holds these six layers (``layers``) and the base layers.

Timing
------

The finishing stage's own extraction, against release 1.2's finishing stage on the same flow:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.2 (ps)
     - Setup, release 1.3 (ps)
     - Setup through touched nets (ps)
     - Hold, release 1.3 (ps)
     - Hold through touched nets (ps)
   * - func, SS
     - +5.3
     - +4.7
     - +93.3
     - +24.6
     - +64.3
   * - func, FF
     - +205.0
     - +204.7
     - +280.8
     - +10.1
     - +22.5
   * - shift, SS
     - +492.7
     - +492.7
     - +6,692.5
     - +24.6
     - +64.3

The worst setup path is release 1.2's ERRORS count, 0.6 ps later because the clock leaf of ``done_q`` carries
one more sink. No buffer or spare inverter was needed for timing.

Checks on the fixed build
-------------------------

The first proof of the routed netlist against the changed RTL (``make metal-equivalence``, 1,800 s allowed)
ended without an answer: no relation between the registers was found, and 7,174 of them stayed unknown. The
checker relates registers through the synthesis hints, which know CTRL[1] as ``u_ring_node.halt$_SDFFE_PP0P_``,
while the layout keeps the spare's name ``spare_c5r0_0_sdfh_0``. With that one cell given the register's name
in the checker's copy of the netlist, the proof passed in under a minute. The equivalence job now renames the
cells that the ``holds`` lines of the patch name (``--rename``), and ``make metal-equivalence`` passed in 70 s
at eight threads. Sign-off's own equiv check pairs renamed registers itself and passed on the unchanged
netlist.

The scan shift simulation traced all 16 chains and 10,486 registers, chain 5 now 691 long, and shifted 1,414
bits through each; 23 spare flip-flops stay off the chains.

A trial sign-off run on this build without the bench (``--only logic,layout,timing,decks,goals``) passed
size, structure, crossings, equiv, frozen (14 items), placement, grid, electrical, parasitics, slack (36
items), corners, lvs, power, macros, rtl, routing, constrained, clocks, sdc and ir. It was stopped in the DRC
check, which takes most of an hour, to free the machine for the release build; run signoff-5 ran every check on
the clean build.
