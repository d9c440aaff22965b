r08: scan order, hold margin and synthesis cells, first attempt at 54%
=====================================================================

The trial (run ``r07``) put release 4.0's excess over the 8,290.8 um2
budget at 975.8 um2 and found two classes that the flow, not the design,
makes: delay cells on scan hops (428.4 um2) and the repair after
placement. The synthesis netlist itself was the third place to look. Each
idea was run through the flow in a scratch build and judged at placement
and after the tree against the targets of ``r07``; all of them were taken
on to the routed ECO, which costs a few minutes.

Scan hops
---------

The stitch after global placement orders each chain by location, before
the tree exists, so half of the hops joined flops on two leaves. A hop from
QN into SI has about 15 ps of hold at FF when both flops share a leaf, and
the repair aims at 15 ps, so nearly every hop whose capturing leaf came
later got one to three delay cells. ``flow/scripts/scan_order.tcl`` now
runs in the tree stage, after the SRAM taps and before any repair. It
walks every chain from its ``scan_in`` to its ``scan_out`` port, groups
the flops by the leaf net on their clock pins, keeps each group in the
stitch's order, and lays the groups out by their mean place along the
chain. The flops of a chain, its ends, its length and so the sense of its
``scan_out`` driver do not change, and a synchroniser's first stage stays
right before the flop it feeds. On 4.0's placement:

.. code-block:: text

   scan order chain  0:   811 flops on  42 leaves, leaf changes  437 ->   41,   4663 ->   3326 um between flops
   ...
   scan order chain 15:   496 flops on  23 leaves, leaf changes  306 ->   26,   2815 ->   1529 um between flops
   scan order: hops between leaves 6538 -> 863, 10 idle buffers removed

The flop-to-flop distance summed over all chains grew from 35.8 to 43.9
mm, about 1.5% of the routed wire. The scan-shift check now simulates the
final netlist, since the placed one still has the stitch's order.

Hold cells per scan hop on the routed ECO layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - One leaf, no cell
     - One leaf, cells
     - Two leaves, no cell
     - Two leaves, cells
   * - 4.0 (``r07``)
     - 5,419
     - 660
     - 1,760
     - 4,706
   * - 4.0's placement, chains ordered (trial B)
     - 10,953
     - 830
     - 307
     - 468
   * - First attempt (below)
     - 11,223
     - 340
     - 314
     - 470

Trial B took scan-hop hold cells from 428.4 to 89.3 um2 and the routed
layout from 56.34% to 55.46% (8,897.6 um2), with the flow reading +63.6
ps of functional setup at SS and +13.6 ps of hold at FF.

Hold margin
-----------

The hold repair aims at 15 ps on placement and global-route parasitics and
at 8 ps in the ECO stage on extracted wires. With 10 ps (trial C, on trial
B) the route stage stopped at its floor check: after detailed routing the
shift scene read 5.6 ps at FF against the 8.0 ps floor. With 12 ps and the
other changes of trial D it stopped the same way at 5.9 ps. Wire delays
taken on after the global routes move hold by more than 4 ps, so the 15
ps margin stays.

Placement's buffers
-------------------

Timing-driven global placement inserted 4,446 buffers (362.5 um2) and
kept them. With ``-keep_resize_below_overflow 0`` (trial A) it keeps none,
and the placement's own slew and capacitance repair then buffers 776 wide
nets with 2,294 cells: 8,582.6 um2 at placement against 8,607.5, and +105.3
ps of functional setup against +99.4. The flow keeps this setting.

Setup repair
------------

On trial B's tree stage, the router's power recovery (all spare slack
given to area and power, setup margin 40 ps) resized 2,828 cells, 1,878 of
them to another threshold voltage, and took 14 um2 off (23,034 to 23,020
um2 of cells and macros) for 4.6 ps of functional setup at SS. Setup
buffers and upsizing are not where the area lies, so the repair stages
keep their margins: setup 40 ps above the highest floor, as in 4.0, and
hold 15 ps until the ECO stage's 8 ps, for the reason above. The floors
(functional setup 0, shift setup +24.3 ps, hold +8.0 ps at FF) and the
planted floor case are unchanged.

Synthesis cells
---------------

Synthesis had the kit's fractional-drive cells (the ``xp`` sizes) barred,
as the stock platform bars them for layout. Without them, every register's
enable and reset takes an AND-OR gate and most registers an inverter on
QN; 10,535 inverters sat on a flop's output in 4.0. With them allowed,
synthesis of the same RTL and clock came out at 19,986.9 um2
against 20,852.0, and 43,456 cells against 48,898; at high effort as well
at 19,905.4 um2 and 41,708 cells. High effort alone gave 20,835.4 um2. The
layout repair still keeps to the full-drive cells. On the layout (trial E:
fractional-drive cells with trial B, A and a 12 ps hold margin) placement
read 52.84% with +97.2 ps of functional setup, and the routed ECO 53.57%
(8,111.6 um2) with +65.9 ps at SS and +11.3 ps of hold at FF in the
flow. Trial F, the same at high effort, routed at 53.27%. The router
reported no violation on either, and the flow keeps medium effort, whose
cell count is the nearer to the plan's.

First attempt
-------------

Commit 65b6e21: the chains ordered with the tree, placement without its
own buffers, fractional-drive cells in synthesis, and the record queue at
``NUM_DIES + 2`` entries (commit 4c5f1e8); hold margins as in 4.0.
Synthesis: 41,564 standard cells, 12,315 registers, 19,835.6 um2 with the
macros, worst slack -187.6 ps by ideal clocks.

.. list-table:: Utilization by stage
   :header-rows: 1

   * - Layout
     - Scan swap
     - Placement
     - Tree
     - Global routes
     - Routed ECO
     - Cells and spares (um2)
   * - 4.0 (``r07``)
     - 52.88%
     - 54.76%
     - 55.86%
     - 56.21%
     - 56.34%
     - 9,266.6
   * - Trial B
     - 52.88%
     - 54.76%
     - 55.24%
     - 55.43%
     - 55.46%
     - 8,897.6
   * - Trial C
     - 52.88%
     - 54.76%
     - 55.12%
     - stopped
     -
     -
   * - Trial D
     - 52.84%
     - 54.57%
     - 55.07%
     - stopped
     -
     -
   * - Trial E
     - 50.80%
     - 52.84%
     - 53.38%
     - 53.54%
     - 53.57%
     - 8,111.6
   * - Trial F
     - 50.61%
     - 52.61%
     - 53.07%
     - 53.25%
     - 53.27%
     - 7,985.2
   * - First attempt
     - 50.40%
     - 52.49%
     - 53.11%
     - 53.33%
     - 53.34%
     - 8,016.8
   * - Release layout
     - 50.44%
     - 52.50%
     - 53.02%
     - 53.25%
     - 53.26%
     - 7,982.3

Area by class on the routed ECO layout, um2 (cells):

.. list-table::
   :header-rows: 1

   * - Class
     - 4.0
     - First attempt
   * - Logic
     - 3,372.7 (35,640)
     - 2,554.0 (29,111)
   * - Scan flops
     - 4,564.4 (12,522)
     - 4,487.4 (12,311)
   * - Spares
     - 166.2 (1,554)
     - 166.2 (1,554)
   * - Tree buffers
     - 146.4 (611)
     - 143.1
   * - Port buffers
     - 89.1 (1,018)
     - 89.6
   * - Setup buffers
     - 409.1 (4,622)
     - 362.2
   * - Hold buffers, scan hops
     - 428.4 (6,901)
     - 58.2
   * - Hold buffers, functional paths
     - 69.8 (1,169)
     - 133.7
   * - Hold buffers, other
     - 10.6
     - 12.5
   * - Clock gates, other flops, ties
     - 10.0
     - 10.0
   * - Cells and spares
     - 9,266.6
     - 8,016.8

The release layout is the first attempt's flow on the RTL of commit
e4b2f1e, which also releases two lost stripes a cycle apart (a hang found
while the queue's bound was derived; see the specification). Its synthesis
gave 41,947 cells, 12,315 registers and 19,849.0 um2, and its routed ECO
53.26% with +58.1 ps of functional setup at SS, +154.1 ps in shift mode and
+14.0 ps of hold at FF in the flow.

The first attempt reaches the 54.00% goal on the routed layout with 274.0
um2 to spare; the flow reads +51.8 ps of functional setup at SS, +155.7 ps
in shift mode and +14.6 ps of hold at FF. Functional-path hold cells grew
by 63.9 um2: the smaller gates give shorter minimum paths. The sign-off
figures of this layout are in the release record.
