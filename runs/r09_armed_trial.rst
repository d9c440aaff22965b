r09: armed power of release 4.1
================================

Release 4.1's sign-off power (83.28 mW at TT) is the full-rate flush. The
engine spends the drive's life armed, so this trial measures release 4.1's
standard-cell power in the two armed profiles of the specification
(section "Armed power") before any change: *logging*, the locked
``logfull`` run from 200 to 6,700 ns (armed at 153.5 ns, ``power_fail``
at 6,714.5 ns), and *quiet*, 20,000 ``clk`` cycles armed with no FTL
traffic. Everything below was run on release 4.1's RTL and on its routed
layout (commit 3492909, final DEF sha 1372d8ee).

Logging power from sign-off
---------------------------

``signoff/phrae_plp.logging.toml`` includes the locked limits and sets the
power workload to the ``logfull`` window. It was run on 4.1's final
netlist with ``--only bench,placement,power,goals`` (the locked limits'
goals need the bench's and the placement's figures):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 62 s
   PASS  bench        13 of 13 items passed, 63 s
           fail cell_power_mw: 12.111 (at most 6.055)
   figures: ... power_mw=72.779 cell_power_mw=12.111
   SIGNOFF FAIL phrae_plp-4.1-logging (not signed off): 3 passed; failed: goals

The goal is the one that release 4.2 must meet, so it fails on 4.1 as it
should. Sign-off's groups in mW:

.. list-table::
   :header-rows: 1

   * - Window
     - Clock network
     - Registers
     - Combinational
     - Standard cells
     - Macros
   * - Full rate (run ``s18``)
     - 6.030
     - 12.704
     - 3.716
     - 22.450
     - 60.826
   * - Logging
     - 4.114
     - 7.514
     - 0.483
     - 12.111
     - 60.668

The three groups hold the cells' leakage (1.64 mW in all, macros
included); sign-off gives no standard-cell leakage apart. The logging
goal is therefore on their sum, at half of 12.111 mW.

By unit and group
-----------------

``make power-groups`` (``scripts/power_groups.py``) splits sign-off's
per-instance table by unit and by group, with each flop classed by
tracing its clock pin back through the tree to a gate or to the root.
Its totals equal sign-off's to 0.1 mW (flops 7.479 against 7.514 in the
logging window, the rest leakage counted apart). Logging window, mW:

.. code-block:: text

   unit           clock tree  gated flops  ungated flops  combinational  leakage   total
   top                 4.102        0.000          0.180          0.064    0.029   4.375
   u_egress            0.002        0.000          2.500          0.000    0.025   2.527
   u_scheduler         0.003        0.000          1.773          0.004    0.021   1.802
   u_delta_log         0.002        0.308          1.085          0.337    0.005   1.737
   u_cdc               0.000        0.000          0.528          0.015    0.006   0.549
   u_stream            0.000        0.000          0.425          0.000    0.002   0.427
   u_parity            0.002        0.000          0.357          0.000    0.010   0.369
   u_ingress           0.000        0.000          0.281          0.000    0.002   0.283
   u_apb_regs          0.000        0.000          0.035          0.001    0.001   0.036
   all                 4.111        0.308          7.171          0.421    0.101  12.111

Full-rate window, mW:

.. code-block:: text

   unit           clock tree  gated flops  ungated flops  combinational  leakage   total
   top                 6.006        0.000          0.180          0.433    0.025   6.644
   u_egress            0.008        2.240          2.585          1.016    0.023   5.872
   u_parity            0.010        2.827          0.459          1.514    0.008   4.818
   u_scheduler         0.003        0.002          1.758          0.002    0.021   1.788
   u_delta_log         0.000        0.000          1.066          0.121    0.006   1.194
   u_stream            0.000        0.000          0.626          0.507    0.002   1.135
   u_cdc               0.000        0.000          0.528          0.015    0.006   0.549
   u_ingress           0.000        0.000          0.356          0.052    0.002   0.410
   all                 6.028        5.069          7.600          3.660    0.093  22.451

The tree's cells are top-level instances. Shared out over the flops and
macros below each tree cell, the tree's 4.11 mW in the logging window
serves the ungated flops of the egress (1.27 mW), scheduler (0.90), delta
log (0.53), crossings (0.27), stream (0.22), parity (0.19) and ingress
(0.16), the spares and top flops (0.12), the SRAM taps (0.19), and the
trunks above the 17 gates (0.24). In the logging window 94% of the
standard-cell power is the clock reaching flops, and the 5,549 ``clk``
flops behind no gate take 7.17 mW of it.

Quiet power and the script's calibration
----------------------------------------

The quiet profile has no locked run. ``verif/plp_quiet_tb.sv`` resets both
domains, configures with the ``logfull`` case's values, arms (settled at
204.4 ns) and holds every FTL input still from 1,000 to 21,000 ns while
the status image handshake runs. ``make armed-power``
(``scripts/armed_power.py`` with ``scripts/armed_power.tcl``) simulates
the final netlist with the kit's cell models, takes the activity of every
net over the window, and runs the router's power report at TT with the
layout's TT parasitics from sign-off, classing cells as sign-off does
(macros, then cells with a clock on an output, then registers).

Before its figures are used, ``make armed-power-calibrate`` runs the same
script on the full-rate window and on the logging window and compares
each group with sign-off's (review row W2). Release 4.1, mW:

.. list-table::
   :header-rows: 1

   * - Window
     - Group
     - Sign-off
     - Script
     - Difference
   * - Full rate, 32,887 to 34,946 ns
     - Clock network
     - 6.0304
     - 6.0305
     - 0.00%
   * -
     - Registers
     - 12.7043
     - 12.7052
     - +0.01%
   * -
     - Combinational
     - 3.7160
     - 3.7166
     - +0.02%
   * - Logging, 200 to 6,700 ns
     - Clock network
     - 4.1141
     - 4.1140
     - 0.00%
   * -
     - Registers
     - 7.5144
     - 7.5143
     - 0.00%
   * -
     - Combinational
     - 0.4826
     - 0.4826
     - 0.00%

Both windows annotate all 214,264 pins, sign-off's count. The script
starts the netlist's registers at 0, since a four-state start left 542 to
1,319 nets unknown, which it refuses; sign-off starts from random values,
and the match shows no difference on these windows. ``make
armed-power-case`` gives the script an activity file that covers 3.2 of
the 6.5 us window, and it stops with ``FAIL  activity file ... covers
3200000 ps, the window is 6500000 ps``. A missing activity file, a router
that writes no report and a tolerance of 0.001% each gave ``FAIL`` and
exit 1 when tried by hand.

Release 4.1 in the quiet profile, mW at TT:

.. list-table::
   :header-rows: 1

   * - Clock network
     - Registers
     - Combinational
     - Standard cells
     - Of which leakage
   * - 3.9705
     - 7.1197
     - 0.0779
     - 11.1680
     - 0.1023

By unit: top 4.170 (3.963 of it the tree, 0.18 spare flops), egress
2.527, scheduler 1.794, delta log 1.006, crossings 0.550, stream 0.427,
parity 0.369, ingress 0.283, APB registers 0.035. The macros' own figure
from the kit's typical models is reported apart and not used.


Register loads
--------------

``make load-shares`` simulates the RTL of release 4.1 in each window with
a bound module that dumps every register, and counts for each flop group
the ``clk`` edges on which any of its flops takes a new value. Groups and
their flop counts come from synthesis's register list (12,315 bits);
whether a flop sits behind a gate comes from 4.1's final netlist. On
average 4,342 of the 11,823 ``clk`` flops are in a group that loads on an
edge at full rate, 676 while logging and 2 while quiet.

.. code-block:: text

   unit         group                              flops  gate            full  logging  quiet
   u_egress     data buffer entry k (each of 8)      160  none           0.00%   0.00%  0.00%
   u_egress     parity buffer entry 0, 1        160 each  none          49.4%    0.00%  0.00%
   u_egress     map buffer entry 0, 1           160 each  none          21.76%   0.00%  0.00%
   u_egress     parity and map buffer pointers        12  none          99.42%   0.00%  0.00%
   u_egress     port p payload (p = 0..3)       477 each  port gate p   43.6-99.0%  0.00%  0.00%
   u_egress     port p valid and owner            5 each  none          0.24-0.34%  0.00%  0.00%
   u_egress     completions and credit                29  none           0.39%   0.00%  0.00%
   u_parity     parity pair p (p = 0..3)        415 each  pair gate p   99.81%   0.00%  0.00%
   u_parity     parity beat and skid                 259  none          98.88%   0.00%  0.00%
   u_parity     drain and insert control              26  none          99.27%   0.00%  0.00%
   u_scheduler  die contexts group g            320 each  group gate g  0-0.24%  0.00%  0.00%
   u_scheduler  record queue                         304  none           0.49%   0.00%  0.00%
   u_scheduler  status words                         254  none           0.29%  79.69%  0.00%
   u_scheduler  budget and log accounting            143  none           0.39%  80.00%  0.00%
   u_scheduler  completion pipeline and drops         93  none           0.58%   0.00%  0.00%
   u_scheduler  stripe accumulators                  125  none           0.73%   0.00%  0.00%
   u_scheduler  map page state                        89  none           0.15%   0.00%  0.00%
   u_scheduler  die pick                             211  none           2.23%   0.00%  0.00%
   u_scheduler  delta append                          65  none           0.19%   0.00%  0.00%
   u_scheduler  flush state and counters             128  none           0.44%   0.00%  0.00%
   u_delta_log  staging slot b (each of 4)            72  staging gate   0.05%  19.89%  0.00%
   u_delta_log  delta port registers                  70  none           0.00%  79.94%  0.00%
   u_delta_log  append input stage                   150  none           0.19%  79.69%  0.00%
   u_delta_log  map page read-out                    432  none          99.51%   0.00%  0.00%
   u_delta_log  log pointers and counts              145  none          43.37%  80.43%  0.00%
   u_ingress    beat register                        142  none         100.00%   0.00%  0.00%
   u_ingress    page sideband, handshake          65, 17  none       0.10, 100%   0.00%  0.00%
   u_stream     stage 1, output stage           170, 169  none         100.00%   0.00%  0.00%
   u_cdc        configuration take, core side         89  none           0.00%   0.25%  0.00%
   u_cdc        status image, core side              254  none           0.29%   2.89%  0.00%
   u_cdc        handshake and synchronisers            9  none          20.06%  20.18% 20.00%
   pclk side    APB registers, images, status words  498  none (pclk)    0-1.7%  0.6-14.5%  0.00%

The events that load each group, read from the RTL:

* Egress buffers: a push writes the entry at the write pointer; the data
  buffer is bypassed while empty, so no run loads it. Pointers move on a
  push or a pop. All clear on reset.
* Parity unit outside the pairs, ingress, stream, map page read-out,
  stripe accumulators, map page state, die pick, flush state: the flush
  alone (arming clears the counters).
* Record queue: reset, arming, a record pushed, the head loaded or taken.
* Status words, budget and log accounting: recomputed on every edge from
  the state, log counts, budget, page counters and drop count; they change
  with every append and retirement. ``free_budget``, ``log_used``, the
  precheck and the open checks are among them.
* Delta port registers and append input stage: the data fields load
  ``delta_data`` on every edge, valid or not. The quiet bench holds the
  bus still, so they stay; an FTL bus that moves while idle would load
  them in the quiet profile too.
* Completion pipeline and drops: each completion; ``DROPPED`` counts in
  every state and clears on arming.
* Crossings: the configuration take on each image, the status image at
  each handshake round (about every 10 ``clk``), the synchronisers always.

Clock gate enables
------------------

``make gate-enables`` (``scripts/gate_enables.tcl``) reads the routed
layout with its parasitics and gives each gate's worst setup and hold
slack at its enable in each scene. Release 4.1, worst gate per scene:

.. code-block:: text

   final func_slow  gate_enable_setup_wns_ps 137.0 at u_scheduler/g_group[5].u_gate/u_icg
   final func_fast  gate_enable_setup_wns_ps 498.2 at u_scheduler/g_group[5].u_gate/u_icg
   final shift_slow gate_enable_setup_wns_ps 322.2 at u_scheduler/g_group[5].u_gate/u_icg
   final shift_fast gate_enable_setup_wns_ps 626.0 at u_scheduler/g_group[5].u_gate/u_icg

Every gate, setup slack at its enable per scene and the worst hold at FF
(ps), with the startpoint of the worst functional setup path at SS:

.. code-block:: text

   gate                                     func_slow func_fast shift_slow shift_fast  hold FF  worst func_slow startpoint
   u_delta_log/u_gate                           341.5     624.1      520.0      740.6    108.8  u_core_reset/stage[1]$_DFF_PN1_/QN
   u_egress/g_port[0].u_port_gate               169.2     531.2      394.4      661.9    158.5  u_egress/u_data_buffer/read_pointer[0]$_SDFFE_PP0P_/QN
   u_egress/g_port[1].u_port_gate               168.7     532.7      378.2      661.0    162.9  u_egress/u_data_buffer/read_pointer[2]$_SDFFE_PP0P_/QN
   u_egress/g_port[2].u_port_gate               166.6     531.7      415.7      672.2    147.4  u_egress/g_port[2].skid_valid$_SDFFE_PP0P_/QN
   u_egress/g_port[3].u_port_gate               202.1     543.5      427.9      674.6    130.9  u_egress/u_parity_buffer/read_pointer$_SDFFE_PP0P_/QN
   u_parity/g_pair[0].u_gate                    274.9     582.6      485.2      721.4    172.9  u_core_reset/stage[1]$_DFF_PN1_/QN
   u_parity/g_pair[1].u_gate                    301.4     600.3      468.7      712.1    175.8  u_core_reset/stage[1]$_DFF_PN1_/QN
   u_parity/g_pair[2].u_gate                    403.5     652.9      573.8      765.4    131.7  u_core_reset/stage[1]$_DFF_PN1_/QN
   u_parity/g_pair[3].u_gate                    433.2     658.7      646.7      800.6    144.5  u_core_reset/stage[1]$_DFF_PN1_/QN
   u_scheduler/g_group[0].u_gate                165.7     522.2      398.5      667.4    109.4  u_scheduler/complete_die[13]$_SDFF_PP0_/QN
   u_scheduler/g_group[1].u_gate                139.6     527.0      337.9      643.8    119.0  u_scheduler/head_token[6]$_SDFFE_PP0P_/QN
   u_scheduler/g_group[2].u_gate                158.3     532.3      380.0      664.8    116.6  u_scheduler/g_group[5].g_member[0].u_context/busy$_SDFFE_PP0P_/QN
   u_scheduler/g_group[3].u_gate                157.4     517.0      335.7      640.7    111.4  u_core_reset/stage[1]$_DFF_PN1_/QN
   u_scheduler/g_group[4].u_gate                186.8     525.8      404.9      675.6    113.4  u_scheduler/pick_state[1]$_SDFFE_PP0P_/QN
   u_scheduler/g_group[5].u_gate                137.0     498.2      322.2      626.0    112.5  u_core_reset/stage[1]$_DFF_PN1_/QN
   u_scheduler/g_group[6].u_gate                146.7     498.8      331.7      626.4    107.7  u_core_reset/stage[1]$_DFF_PN1_/QN
   u_scheduler/g_group[7].u_gate                170.2     518.0      360.3      641.7    120.0  u_scheduler/g_group[5].g_member[0].u_context/busy$_SDFFE_PP0P_/QN

The worst hold at an enable is +107.7 ps at FF (die group 6). The die
groups' enables (+137.0 to +186.8 ps at SS, from the core reset
synchroniser and the pick state) are the worst, then the egress port gates
(+166.6 to +202.1 ps, from the buffers' read pointers and the skid
registers); the pair gates and the staging gate have over 270 ps.

Targets
-------

From these figures, release 4.2 must bring the logging window's standard
cells to at most 6.055 mW (sign-off's second configuration) and the quiet
window's to at most 5.584 mW (``make armed-power``). The flops that only a flush moves (egress buffers, parity unit
outside the pairs, ingress, stream, map read-out, the scheduler's flush
state, about 3,900 flops and 3.5 mW of flop power with their share of the
tree while logging) can be gated from the flush's registered state. The
status words, budget and log accounting, delta port and append stage
load on most logging edges and gain little from a gate in that profile.
