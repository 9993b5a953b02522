tmodel-3: smp_valid setup in the timing model
=============================================

The timing model's setup figure for ``smp_valid`` was 2.8 ps more pessimistic than the block at SS in
release 2.1 (2.0 at TT, 0.7 at FF) and 5.4 ps in the 813.8 ps build of run tmodel-2, both times on the rising
and the falling edge alike. This run took the path apart on release 3.0's routed build (commit 147c997, the
build whose views are committed), read only, with its database, SPEF and views copied into this run's
build folder. On that build the model and the block agree, so no cause could be shown there, and the
builds that had the offset are no longer available. The run lists what the release 3.0 build rules out.

Block and model on release 3.0's build
--------------------------------------

The block was timed with the probe constraints of the timing model check (``set_input_delay 0`` on the port,
no driving cell, propagated clock, 5% OCV, 27 ps setup uncertainty). Every worst path from ``smp_valid``
ends at ``u_in_unit.credit_smp_taken`` through the port buffer, one input of an AND2 and two hold buffers.
The port reaches one other register (``u_in_unit.smp_taken``, from the first hold buffer), whose slack is
29 ps larger. The falling edge at SS::

     1    0.621    0.000    0.000    0.000 v smp_valid (in)
     1    2.101   18.454   38.413   38.450 v port_buffer6098/Y (BUFx4_ASAP7_75t_R)
     1    2.726   22.204   39.021   78.171 v u_in_unit._3988_/Y (AND2x2_ASAP7_75t_R)
     2    2.893   56.257   77.905  156.675 v hold7614/Y (HB2xp67_ASAP7_75t_R)
     1    0.604   17.750   45.871  203.147 v hold9080/Y (HB1xp67_ASAP7_75t_R)
                 17.750    0.036  203.183 v u_in_unit.credit_smp_taken$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    ...
    24   11.998   27.227   31.302 1062.044 ^ clkbuf_leaf_39_core_clk/Y (BUFx8_ASAP7_75t_L)
                 27.528    1.484 1063.528 ^ u_in_unit.credit_smp_taken$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                         -27.000 1036.528   clock uncertainty
                           0.000 1036.528   clock reconvergence pessimism
                         -16.860 1019.669   library setup time
                                  816.485   slack (MET)

The check's setup figure is the data arrival plus the library setup time less the capture clock latency
(ten buffers from ``core_clk``, early derate applied). The model's arc is ``setup_rising`` on ``core_clk``,
one 8 by 8 table per edge, with the clock's slew at the clock port as ``related_pin_transition`` and the
port's slew as ``constrained_pin_transition``. Both axes start at 0 ps, so the check reads the table at its
first entry, with no interpolation.

.. list-table:: ``smp_valid`` setup at ideal edges, release 3.0 build, in ps
   :header-rows: 1

   * - Corner, edge
     - Data arrival
     - Setup time
     - Capture latency
     - Block
     - Model
   * - SS, rise
     - 194.15
     - 23.99
     - 249.73
     - -31.59
     - -31.59
   * - SS, fall
     - 203.18
     - 16.86
     - 249.73
     - -29.69
     - -29.69
   * - TT, rise
     - 128.58
     - 15.51
     - 189.21
     - -45.13
     - -45.13
   * - TT, fall
     - 133.12
     - 10.07
     - 189.21
     - -46.02
     - -46.02
   * - FF, rise
     - 91.75
     - 12.21
     - 154.57
     - -50.60
     - -50.60
   * - FF, fall
     - 94.11
     - 8.74
     - 154.57
     - -51.71
     - -51.71

The block was then timed with ``set_input_transition`` on ``core_clk`` and on ``smp_valid`` at 0, 5, 20 and
80 ps each, on both edges, and set against the table read at the same slews with the check's own lookup. Over
the 32 points of each corner the largest difference is 0.021 ps at SS and 0.022 ps at TT and FF. The check
itself, on the block figures and views of this build, gives 0.0 ps for this figure at every corner and
passes on all 144 figures.

Edits on the path
-----------------

To see whether the model writer follows the block where the offset was suspected, one cell of the path was
changed in memory (``replace_cell``), and the model was written and the block timed with the same change, at
SS. The model written from the unchanged copy equals the build's SS view line for line.

.. list-table:: ``smp_valid`` setup at SS after one change, block / model, in ps
   :header-rows: 1

   * - Change
     - Rise
     - Fall
   * - none
     - -31.59 / -31.59
     - -29.69 / -29.69
   * - capture clock leaf ``clkbuf_leaf_39_core_clk`` BUFx8 to BUFx4
     - -41.80 / -41.80
     - -42.42 / -42.42
   * - capture register to the SLVT SDFHx1
     - -35.95 / -35.95
     - -33.59 / -33.59
   * - ``u_in_unit._3988_`` AND2x2 to AND2x6
     - -36.93 / -36.93
     - -31.47 / -31.47
   * - first hold buffer HB2xp67 to HB1xp67
     - -49.76 / -49.76
     - -55.72 / -55.72
   * - last hold buffer HB1xp67 to HB4xp67
     - 31.74 / 31.74
     - 47.42 / 47.42

The comparison does see a difference where there is one. The model of the changed clock leaf set against
the unchanged block differs by 10.2 ps on the rise and 12.7 ps on the fall. The port buffer could not be
changed because it is marked dont_touch.

What is ruled out
-----------------

On release 3.0's build, none of the following moves the model away from the block: the port's slew, the
clock's slew at the clock port against the propagated one, the capture clock latency and its leaf buffer,
the library setup time and the register's threshold voltage, the AND2 and both hold buffers, the 5% derate,
and the choice between the two registers that the port reaches. The path has the shape that run tmodel-2
named (one AND2 input, two hold buffers, ``credit_smp_taken``), so that shape alone does not give the
offset. Joint switching was already ruled out for release 2.1 by run tmodel-1, where the offset stayed with
it turned off in both the writer and the block.

For release 2.1 only the committed views and table remain. Their setup tables for ``smp_valid`` also start
both axes at 0 ps, so that check too read the tables at their first entry and the offset was not a matter of
interpolation. The model read rise -20.69 and fall -18.65 ps at SS, the block -21.4 ps on its worse edge, and
the table records no path. The offset grew from FF to SS (0.7, 2.0 and 2.8 ps), but that alone does not place
it. The cause of the 2.8 ps in release 2.1 and of the 5.4 ps in run tmodel-2 is therefore not found. It lay
in something of those layouts that release 3.0's layout does not have.

Not checked
-----------

- The layouts of release 2.1 and of run tmodel-2. The offset can only be placed by timing the path and
  writing the model on one of them, as above.
- The edits at TT and FF, and any edit of the port buffer or of the clock tree above the leaf.
- Crosstalk. The flow sets no crosstalk analysis for the writer or for the block, and none was tried.
- The 904 ps grade's SS view, whose ``smp_valid`` tables equal those of the 813.8 ps view. The block's setup
  figure does not depend on the period.
