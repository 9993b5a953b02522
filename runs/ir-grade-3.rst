ir-grade-3: the project's IR run at SS, and the solver behind its gap
=====================================================================

``make ir-grade THREADS=4`` on the build of commit 63d30f0 (the band's 0.696 um M5 straps), now at the SS
corner (SS Liberty, 0.63 V): the workload on the routed netlist at 813.8 ps (49 minutes, activity for every
pin), every SRAM at 6.665 mW, the 152 VDD and 156 VSS feed points of the sign-off configuration::

    rail    worst mV  % of supply  limit %  verdict  worst pin (x, y um)
    VDD        24.26         3.85     2.50  FAIL     u_buf_banks.g_set\[0\].g_bank\[2\].u_sram.u_macro (140.2, 115.3)
    VSS        23.68         3.76     2.50  FAIL     u_buf_banks.g_set\[2\].g_bank\[1\].u_sram.u_macro (123.3, 115.3)

    supply 0.63 V, cells 24.60 mW at the workload's activity, SRAMs 86.65 mW, total 111.25 mW

Sign-off's analysis of the same layout with 146.1 mW reads 15.4 mV on VDD, and at that SRAM 15.2 mV where this
run reads 24.3 mV. Run ir-grade-2 left the cause of that gap open. The layer resistances are not it: the
router's database holds the same sheet and cut resistances as the stack's RC set-up gives (M1 1.268, M5 0.463,
M7 0.401 ohm per square, V1 17.2 ohm a cut). ``scripts/ir_what_if.tcl`` was then run with identical inputs in
both tools: the same layout (the router's database, and for OpenROAD the one that sign-off reads from its
DEF), the instance powers of sign-off's power report with 6 mW added to each SRAM
(146 mW in all), the same resistances and the block pins as feeds, with the router's own command for an
instance's power (tools notes). The router's solver reads a worst VDD drop of 36.0 mV and an average of
10.0 mV, where OpenROAD's reads 15.1 mV and 6.6 mV. The gap lies in the solvers,
not in the project's inputs. Which solver is right was not established, since no third solver was run.

The figure stays open in the README. The sign-off command, which runs OpenROAD's solver, is the project's
sign-off of the IR bar.
