tmodel-2: ring_in_valid on one gate input
==========================================

The ring node was rewritten so that ``ring_in_valid`` reaches each register of the ring side on one input of
the last gate in front of it (doc/ring.rst, input decode). Run tmodel-1 had found that the timing model asked
for 3.8 to 6.9 ps more hold on the port than the block, because the AO32 in front of ``hold_valid`` received
the port on three pins (A2, A3, B2) and the model writer counted them as switching together.

Synthesis
---------

``scripts/port_reconvergence.py`` follows the D cone of each register back to its last gate, through buffers
and inverters, and lists the inputs of that gate that the port reaches. On release 2.1's RTL (synthesized in
this build folder from commit 91da31f before the change) and on the new RTL::

    release 2.1  FAIL u_ring_node.hold_valid$_SDFFE_PP0P_: ring_in_valid reaches u_ring_node._2238_ (AO32x1_ASAP7_75t_R) on 3 pin(s) A2 A3 B2
    release 2.1  FAIL u_ring_node.ring_state[2]$_SDFFE_PP0P_: ring_in_valid reaches u_ring_node._2051_ (AO33x2_ASAP7_75t_R) on 3 pin(s) A2 B2 B3
    release 2.1  FAIL u_ring_node.cpl_status[1]$_DFFE_PP_: ring_in_valid reaches u_ring_node._1949_ (AO32x1_ASAP7_75t_R) on 3 pin(s) A2 A3 B2
    new          ok u_ring_node.hold_valid$_SDFF_PP0_: ring_in_valid reaches u_ring_node._2155_ (AND3x1_ASAP7_75t_R) on 1 pin(s) C
    new          ok u_ring_node.cpl_status[1]$_DFF_P_: ring_in_valid reaches u_ring_node._1989_ (OA22x2_ASAP7_75t_R) on 1 pin(s) A1

.. list-table:: Registers that ring_in_valid reaches, by pins on the last gate
   :header-rows: 1

   * - Registers
     - Release 2.1
     - This change
   * - ``hold_valid``
     - 3
     - 1
   * - ``out_valid_q``, ``tail_next``
     - 1
     - 1
   * - ``ring_state[2:1]``
     - 3 and 2
     - 1
   * - ``cpl_status[1:0]``
     - 3 and 2
     - 1
   * - ``cpl_data[31:0]``
     - 2
     - 1
   * - ``ring_state[0]``
     - 1
     - 3
   * - ``out_data_q``, ``req_write``, ``req_addr``, ``req_wdata``
     - 2
     - 2

``make ring-valid-pins`` checks the first five rows (37 registers) and fails on release 2.1's netlist. The last
two rows are choices that ``ring_in_valid`` can move either way, which no gate of the library takes on one pin.
``ring_state[0]`` went from one pin to three, and none of them is the port's worst path after layout (below).

Function
--------

``make ring-equivalence`` proves release 2.1's ring node (the reference) equal to the netlist of the new one,
and the new RTL equal to that netlist, both sequential from ``ring_rst`` and ``core_rst`` with registers free
(mode replace, exit 0). The proof by paired registers ended undecided (exit 2, registers that no name pairs)
even for the new RTL against its own netlist, so it says nothing about the change. The node has the same 418
registers. A copy of the new node without ``RING_SEND`` in ``out_busy`` was found not equivalent (exit 1).

Layout and views
----------------

``make -C flow finish THREADS=3`` and ``make -C flow views`` on commit f3ce832, with the functional SDC at its
default 813.8 ps, then the check as the ``timing-model-check`` target runs it, pointed at this build::

    check_timing_model: FAIL func ss smp_valid setup: block -19.0 ps, model -13.6 ps
    check_timing_model: FAIL func ss out_ready hold: block 166.9 ps, model 172.0 ps
    check_timing_model: FAIL func tt out_ready hold: block 129.5 ps, model 132.8 ps
    check_timing_model: FAIL (3 of 144 figures differ by more than 3.0 ps)

.. list-table:: Hold of ring_in_valid, block / model, in ps
   :header-rows: 1

   * - Build
     - SS
     - TT
     - FF
   * - Release 2.1 at 904 ps (views/timing_model.rst)
     - -56.4 / -49.5
     - -31.8 / -26.9
     - -20.1 / -16.3
   * - This change at 813.8 ps
     - -29.6 / -29.5
     - -14.9 / -14.9
     - -9.3 / -9.3

The three ``ring_in_valid`` figures now agree within 0.1 ps. The block's own hold figure rose by 26.8 ps at SS,
since the port now reaches ``tail_next`` and ``hold_valid`` through a single AND gate. The ring's 2.0 ns input
delay on a 5.0 ns clock leaves that far from any limit.

Open
----

The three figures that fail are on core ports, which this change does not touch, and come from this build's
layout at 813.8 ps. ``out_ready`` is the load enable of the 128 ``out_data`` registers, and each reaches its
AO32 on two pins (enable and its complement), in release 2.1's netlist as well. The model asks for 5.1 ps more
hold than the block at SS, the effect of tmodel-1 on another port. ``smp_valid`` setup differs by 5.4 ps on
its rising and on its falling edge alike (block -19.0 and -22.4 ps, model -13.6 and -17.1 ps at SS), both to
``u_in_unit.credit_smp_taken`` through one AND2 input and two hold buffers, so the cause lies on the side
common to both edges and not in the joint switching of the data path. It was 2.7 ps in release 2.1. The
build was not signed off and the views were not committed.
