pins-1: the pins of release 2.0 against release 1.3
===================================================

Release 2.0 is a new layout of the same block, so chip integration's view of it must not change. The floorplan
places every signal pin at the layer and rectangle of the committed abstract, and two checks compare the result
with release 1.3.

``make pins-frozen`` built release 1.3 from ``git archive 7751de8`` in ``build/release_1.3`` with that commit's
``make metal-full THREADS=7`` (its base check confirmed release 1.1's netlist and DEF as released, and every
stage's inputs equalled those of the build of run signoff-5, so its routed DEF is that build's), then ran
sign-off's frozen check with ``signoff/arganil_idft_pins.toml`` on the routed DEF of the release 2.0 build
(the working-tree build of commit a6e5b1d, whose layout is that of run signoff-6)::

    PASS  frozen       4 of 4 items passed, 262 s

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result
   * - pins
     - 0 changes
   * - pin_order
     - 0 changes
   * - outline
     - 0 changes
   * - ports
     - 0 changes

The check's other figures show a new layout, as expected: 13,657 cells added, 14,771 removed, 34,424 resized and
47,879 moved, and 76,654 nets routed anew.

``scripts/check_pins.py`` compares a DEF or abstract with release 1.3's committed abstract by name, layer and
rectangle, and runs among the placed and routed checks. On the same build it found 0 differences in 406 pins
and 712 shapes for the placed DEF, the routed DEF and the new abstract. Its test fails it on a case with one pin
moved and one renamed.
