r04: trial of release 3.0 at 1,000 ps
=====================================

Release 4.0 runs the core clock at 1,000 ps in functional mode. Before
anything in the RTL or the flow's settings changes, the release 3.0 RTL
(freeze 9082330) went through synthesis and the flow to the global routes
with the constraints at 1,000 ps: the functional period set once in the
constraints (``constraints/phrae_plp.period.tcl``) and every bound that
follows it derived from that value, ``design.json`` at 1.0 ns, and the
repair-only port budgets less the 176 ps by which the period shrank. The
flow ran on 8 threads with 3.0's settings (setup margin 160 ps, port
margin 10 ps, synchroniser lead 35 ps and at most 45 ps) and with no floors
(``FLOW_FLOORS=flow/floors_report.tcl``), so that every stage reported its
scenes and none stopped.

Two changes were needed for the flow to run at all, and one for the
record:

* At 1,000 ps synthesis merges the reset term of ``delta_ready`` into an
  OR3 and gates ``eg2_valid`` and ``eg3_valid`` from ``rst_n`` and an OAI21
  of their own, so no gate is common to all ten ports. The port gate split
  now takes any gate of two or more inputs and the gate that reads the
  synchroniser and most ports (8 of 10 here), and records the other two as
  gated apart. The old root drives nothing but the port gates in this
  netlist (its register reset tree is one cell and one net), so the split
  changes little at this period.
* Every stage that reports its scenes now writes ``*.classes.txt``: the
  SLVT share, and the failing setup endpoints of ``func_slow`` and
  ``shift_slow`` (worst path per endpoint) classed by unit and cause, with
  count, worst slack and the worst path of each class stage by stage, and
  the worst slack of the three loops that the specification names. The
  placement and the global routes also write the same before their repair
  (``5_2_place_unrepaired``, ``7_global_unrepaired``).

Synthesis
---------

.. code-block:: text

   cells 48426
   registers 12526
   worst slack -76.8320
   total negative slack -10154.6130
   SLVT 1108 of 48414 cells, 2.3%

Release 3.0 synthesized to 48,087 cells at 1,176 ps, so the shorter period
costs 339 cells in synthesis. Each of the 30 worst endpoints in the
synthesis report runs from ``eg3_ready`` to an egress output register of
port 3, through the select of the output and skid registers' load (an
INVx4 with 130 loads and an AND2 with 35):

.. code-block:: text

   590.0000   590.0000   input delay and latency
    37.8285   686.2895 v  3    u_egress/_09301_/B -> Y (AO21x1_ASAP7_75t_SL)
   141.9565   828.2460 ^  130  u_egress/_09359_/A -> Y (INVx4_ASAP7_75t_SL)
   133.1280   961.3741 ^  35   u_egress/_09733_/B -> Y (AND2x2_ASAP7_75t_L)
    61.5184  1022.8925 ^  1    u_egress/_14217_/A2 -> Y (AO332x1_ASAP7_75t_L)
             -76.8320   slack (violated)

Figures per stage
-----------------

Slack in ps, WNS with TNS in parentheses where it is negative. Hold is not
judged at placement, where clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Stage
     - func_slow setup
     - shift_slow setup
     - func_fast hold
     - shift_fast hold
     - SLVT share
   * - Placement, before repair
     - -172.5 (-1,045.6)
     - -158.1 (-925.5)
     - not judged
     - not judged
     - 4.2%
   * - Placement, after
     - +102.7
     - +123.0
     - not judged
     - not judged
     - 2.2%
   * - Tree, before repair
     - +7.0
     - +123.0
     - -48.9 (-5,383.9)
     - -48.9 (-5,383.8)
     - not read
   * - Tree, after
     - +30.7
     - +97.8
     - +15.0
     - +15.0
     - 6.3%
   * - Global routes, before repair
     - +30.3
     - +128.2
     - -11.7 (-91.2)
     - -11.7 (-91.2)
     - 6.3%

Failing endpoints by class
--------------------------

Only the unrepaired placement has failing setup endpoints. After the
placement's repair, after the tree and on the global routes no endpoint of
either slow scene is under zero.

.. list-table::
   :header-rows: 1

   * - Stage and scene
     - Unit
     - Cause
     - Endpoints
     - Worst (ps)
   * - Placement before repair, func_slow
     - ``u_core_reset``
     - port
     - 8
     - -172.5
   * -
     - ``u_scheduler``
     - logic depth
     - 1
     - -1.0
   * - Placement before repair, shift_slow
     - top ports
     - port
     - 8
     - -158.1

The port class is the ready and valid outputs of the eight split ports,
from the synchroniser's second stage (and from ``rst_n`` under its bound in
shift mode) through the branch gate, placed at the old root and driving
its eight loads 122 ps of wire away, before any buffer:

.. code-block:: text

   worst u_core_reset port -172.5 ps from u_core_reset/stage[1]$_DFF_PN1_/QN to eg0_valid
      196.1 AO32x1_ASAP7_75t_SL            port_gate_root/Y fanout 8
      122.4 wire                           _3991_/A
      108.8 AND2x2_ASAP7_75t_SL            _3991_/Y fanout 1
       36.6 BUFx3_ASAP7_75t_SL             output6842/Y fanout 0

The logic-depth endpoint runs from ``healthy_count`` to ``precheck_ok`` in
the scheduler, 1.0 ps short before repair and met after it.

On the global routes, before their repair, the 298 endpoints of
``func_slow`` under +60 ps are all in one class: ``egN_ready`` into the
egress unit, 294 of them at output and skid register inputs (291 from
``eg3_ready``) and 4 at the enables of the port clock gates. The worst is
the gate enable of port 3, where hold repair had also put a 58 ps delay
cell on the input ahead of its port buffer:

.. code-block:: text

   worst u_egress port 30.3 ps from eg3_ready to u_egress/g_port[3].u_port_gate/u_icg/ENA
       58.3 HB3xp67_ASAP7_75t_L            hold11115/Y fanout 1
       22.2 BUFx3_ASAP7_75t_SL             input6460/Y fanout 3
       24.7 OR2x2_ASAP7_75t_SL             u_egress/remap16025/Y fanout 1
       11.6 NOR2x2_ASAP7_75t_SL            u_egress/remap16179/Y fanout 2
        7.1 INVx2_ASAP7_75t_SL             u_egress/g_port[3].u_port_gate/remap16182/Y fanout 1
        8.2 OAI21x1_ASAP7_75t_SL           u_egress/g_port[3].u_port_gate/remap16184/Y fanout 1
       25.3 OR2x6_ASAP7_75t_SL             u_egress/g_port[3].u_port_gate/remap9521/Y fanout 1

No endpoint of the wire, fanout, clock gate enable (apart from the four
above, which the port class takes first) or SRAM access classes failed or
came within 60 ps at any stage.

The named loops
---------------

Worst ``func_slow`` setup slack (ps) at the pins that end each loop.

.. list-table::
   :header-rows: 1

   * - Stage
     - Scheduler die pick
     - Parity fold (read, XOR, write register)
     - Parity bank select (SRAM address and enables)
   * - Placement, before repair
     - +137.5
     - +178.3
     - +443.6
   * - Placement, after
     - +192.9
     - +259.7
     - +442.0
   * - Tree, after
     - +180.9
     - +237.2
     - +314.1
   * - Global routes, before repair
     - +172.0
     - +235.1
     - +288.5

What it decides
---------------

The release 3.0 RTL reaches the global routes at 1,000 ps with every scene
above zero, and the one class that binds is the egress ready input into the
port clock gates and the output registers (review row U1). The RTL change
for 4.0 is therefore the egress clock gate enabled from registered state
alone, with ``egN_ready`` selecting load or hold at the registers' inputs.
No unit needs a region or bound for wire, no loop needs a stage, and the
scheduler's one logic-depth endpoint is met by the placement's repair.

What did not run: the route stage stopped after its setup and hold repair
on the global routes, at the ports' repair, whose check of the port gate
branch read only the inputs of each port's gate, while the repair had
remapped ``delta_ready``'s AND3 into two AND2 gates and an OAI21 (``port
gate: delta_ready is not gated from port_gate_root``). The check now reads
each port's whole combinational cone. No detailed route, extraction or
sign-off ran on this trial.
