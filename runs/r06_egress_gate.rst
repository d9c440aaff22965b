r06: egress port gate enabled from registered state
===================================================

The trial at 1,000 ps (run ``r04``) left one class of near-critical
endpoints: ``egN_ready`` into the egress unit, worst at the enable of each
port's clock gate. The gate is clocked about 80 ps ahead of the registers
that it feeds and has a 43 ps setup, so a 590 ps input budget left little
for the ready term's OR into the enable. A registered ready is not an
option, because the output register loads on the edge on which its beat
is taken and would send a held beat twice (review row U1).

Commit 843919e enables the gate from reset, a crossbar load, or a beat in
the crossbar or skid register, all registered. Every output or skid load
needs one of those, so the gate is open whenever a register may load, and
when it is closed every gated register's input already equals its output.
``egN_ready`` now picks between two candidates at each output and skid
register input, both worked out from registered state, so it meets a
flop's setup at the registers' own clock. Behaviour is the same cycle for
cycle. A formal equivalence run of release 3.0's ``plp_egress`` against
the new one, with the gates modelled as register enables, proved every
register and output equal, and failed with ``skid_valid`` left out of the
enable; neither script is part of the repository. The bench fails
backpressure without ``skid_valid`` and workload, backpressure and core
reset without ``stage_valid``.

The gate now also opens in cycles where the skid register is full, ready
is low and nothing loads. Counted in an instrumented copy of the bench,
that is no extra cycle in the workload run and 25% more open cycles in
the backpressure run (from 18 to 21% of cycles per port to 22 to 27%).

Paths
-----

``eg0_ready`` at the tree stage, ``func_slow``, placement parasitics.
Before, on the trial's layout (3.0 RTL):

.. code-block:: text

   264.5  264.5   clock network delay (propagated)
   590.0  854.5 v input external delay
    20.0  876.2 v input6457/Y (BUFx3_ASAP7_75t_SL)
    45.1  921.3 v u_egress/hold10670/Y (HB2xp67_ASAP7_75t_L)
    34.3  955.6 v u_egress/remap9438/Y (AO21x2_ASAP7_75t_SL)
    42.5  998.1 v u_egress/g_port[0].u_port_gate/_02_/Y (OR3x1_ASAP7_75t_SL)
     1.7  999.8 v u_egress/g_port[0].u_port_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
   134.4 1134.4   clock network delay (propagated)
   -42.7 1056.7   library setup time
          56.9   slack (MET)

After, on the 4.0 layout (build of commit 843919e with the 4.0 flow):

.. code-block:: text

   255.0  255.0   clock network delay (propagated)
   590.0  845.0 v input external delay
    20.1  866.7 v input6768/Y (BUFx3_ASAP7_75t_SL)
    68.2  934.9 v u_egress/hold9981/Y (HB3xp67_ASAP7_75t_L)
    22.7  957.5 ^ u_egress/_09241_/Y (INVx3_ASAP7_75t_SL)
    32.1  989.6 ^ u_egress/remap15573/Y (OR2x6_ASAP7_75t_SL)
     9.9  999.5 v u_egress/_09248_/Y (INVx3_ASAP7_75t_SL)
    23.4 1022.9 v u_egress/rebuffer15628/Y (BUFx12f_ASAP7_75t_SL)
    52.0 1075.0 v u_egress/_11831_/AO332x1_ASAP7_75t_L -> out_data[29]/D
   217.8 1217.8   clock network delay (propagated)
   -18.7 1164.1   library setup time
          89.1   slack (MET)

No path runs from ``egN_ready`` to a clock gate enable any more. Worst
setup slack from each ready input at the tree stage (ps):

.. list-table::
   :header-rows: 1

   * - Input
     - Before (gate enable)
     - After (output or skid register)
   * - ``eg0_ready``
     - +56.9
     - +89.1
   * - ``eg1_ready``
     - +54.7
     - +63.0
   * - ``eg2_ready``
     - +36.8
     - +71.4
   * - ``eg3_ready``
     - +30.7
     - +62.5

Whole layout, per scene (8 threads; the 3.0 RTL with the flow settings of commit e31e8fd, the new RTL with the flow of commit af73038; slack in ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - func_slow setup, 3.0 RTL
     - func_slow setup, new RTL
   * - Tree, after repair
     - +31.5
     - +62.5
   * - Global routes, after repair
     - +29.9
     - +70.7
   * - Routed, extracted
     - +32.6
     - +73.2

The named loops
---------------

Worst ``func_slow`` setup slack (ps) at the pins that end each loop, on
the 4.0 layout, against the trial's figure on the global routes (run
``r04``). The map-ordering condition of the scheduler enters the die pick
through its candidate masks (dies without a page in the stripe, dies that
hold a map page), so its paths end at the pick's ``candidates`` registers
and count with the pick.

.. list-table::
   :header-rows: 1

   * - Stage
     - Scheduler die pick
     - Parity fold
     - Parity bank select
   * - Trial, global routes before repair
     - +172.0
     - +235.1
     - +288.5
   * - 4.0, placement
     - +199.4
     - +280.8
     - +412.0
   * - 4.0, tree
     - +186.0
     - +216.2
     - +296.5
   * - 4.0, global routes before repair
     - +185.2
     - +175.5
     - +255.6
   * - 4.0, global routes after repair
     - +122.9
     - +175.5
     - +255.6
   * - 4.0, routed and extracted
     - +133.1
     - +177.3
     - +275.1

The loops keep more than 120 ps at every stage. They read less than in the
trial because the 4.0 flow's setup repair aims at 40 ps instead of 160 ps
and no longer lifts paths that are already well above the floors.

Cells
-----

Synthesis at 1,000 ps gives 48,898 cells against 48,426 for the 3.0 RTL
(+472). The egress unit has 232 fewer cells (13,206), while the scheduler,
whose RTL did not change, grew by 592 cells: with the ready paths gone, its
``open_acc`` to ``in_stripe`` path became synthesis's worst (-76.5 ps) and
took the mapping effort. Synthesis's total negative slack fell from
-10,155 to -3,672 ps, and the worst ``egN_ready`` path from -77.2 to
-0.7 ps; synthesis times with ideal clocks, so the gate's earlier clock
shows only from the tree stage on.

Checks on the changed RTL
-------------------------

The locked bench, 13 of 13 at 1.0 ns (1,000 beats in 1,000 cycles,
latency 5); 129 model tests; coverage 100% of lines and 99.64% of branches;
mutants 30 of 30 and 20 of 20; the four-state reset check, and its case,
whose patch now removes the reset term from the new enable. No mutant
survived, so no case was added.
