r07: area by class, release 4.0 and the releases before it
=========================================================

Release 4.0 routes at 56.34% of the core against the specification's 54%.
This record counts where the standard-cell area comes from, stage by
stage, before anything is changed for release 4.1. The figures come from
``make area-classes`` (``scripts/area_classes.py``), which reads the DEF
of each stage, classes every cell by its name and master, and traces each
hold buffer through its chain to the endpoints that it serves. Its
``eco`` column is the routed ECO layout, whose cells are those of the
final layout.

Layouts read: release 4.0 as commit af73038 builds it (final DEF equal
byte for byte to run ``s17``'s), release 1.0 rebuilt from its commit
9391a93, release 2.0 rebuilt from 83e7b36, and release 3.0's release
build (353c86c). Each rebuild's routed cell area equals its release run's
figure to the hundredth: 8,967.56 um2 for 1.0 (run ``s04``) and
9,159.14 um2 for 2.0 (run ``s09``).

Classes
-------

Synthesis logic and flops are the cells of the netlist; after the
floorplan every flop is its scan twin. Tree buffers are the tree
builder's cells and the SRAM clock taps. Setup buffers are those that
timing-driven global placement and the repairs insert; resizing is the
area by which cells present at the stage before changed size. Hold
buffers are named by the repair; each is followed forward to the pins it
reaches and back to the cell that drives its chain: a scan input is a
scan hop, a path from an input port is a port input, one from an SRAM
output is an SRAM output, one into an SRAM pin an SRAM input, the rest
functional paths. Detailed routing adds no cell, so the ``route`` column
is also the global routes after their repair.

Release 4.0, um2 with the cell count below (run ``r07``):

.. code-block:: text

   class                   swap    spares global_place   place      cts    route      eco
   logic                 3435.0    3435.0    3423.9     3408.1   3371.6   3372.7   3372.7
                        (36341)   (36341)   (36208)    (35945)  (35643)  (35640)  (35640)
   flops                    1.5       1.5       1.5        1.5      1.5      1.5      1.5
   scan flops            4564.4    4564.4    4564.4     4564.4   4564.4   4564.4   4564.4
                        (12522)   (12522)   (12522)    (12522)  (12522)  (12522)  (12522)
   clock gates              4.5       4.5       4.5        4.5      4.5      4.5      4.5
   tie cells                0.1       0.1       0.1        4.0      4.0      4.0      4.0
   taps                     0.0     182.5     182.5      182.5    182.5    182.5    182.5
   spares                   0.0     166.2     166.2      166.2    166.2    166.2    166.2
                            (0)    (1554)    (1554)     (1554)   (1554)   (1554)   (1554)
   tree buffers             0.0       0.0       0.0        0.0    146.4    146.4    146.4
                            (0)       (0)       (0)        (0)    (611)    (611)    (611)
   port buffers             0.0       0.0       0.0       89.1     89.1     89.1     89.1
                            (0)       (0)       (0)     (1019)   (1018)   (1018)   (1018)
   setup buffers            0.0       0.0     362.5      361.8    395.7    409.1    409.1
                            (0)       (0)    (4446)     (3932)   (4519)   (4622)   (4622)
   resizing                 0.0       0.0       8.5       20.1    -29.5      6.4     -0.0
   hold buffers             0.0       0.0       0.0        8.0    323.7    454.7    508.7
                            (0)       (0)       (0)      (108)   (5092)   (7309)   (8236)
   hold: scan hop                                                 307.1    397.5    428.4
                                                                 (4835)   (6372)   (6901)
   hold: port input                                                 3.9      5.5      5.6
   hold: SRAM input                                                 0.1      0.1      0.1
   hold: functional path                                           10.9     46.7     69.8
                                                                  (168)    (772)   (1169)
   hold: mixed                                                      1.6      4.9      4.9
   cells and spares      8005.4    8171.6    8523.1     8607.5   9067.0   9212.5   9266.6
   utilization %          52.88     53.71     54.56      54.76    55.86    56.21    56.34

The synthesis netlist (48,886 cells, 20,852.0 um2 with the macros) holds,
by unit, in um2 of logic and of flops: scheduler 1,350.4 and 1,219.8
(4,183 flops), egress 887.4 and 1,137.9 (3,902), parity 543.3 and 567.2,
delta log 265.2 and 316.4, APB registers and crossings 171.9 and 241.5,
stream 47.9 and 98.9, ingress 29.5 and 65.3, wrappers 46.4 and 6.2 with
the 17 clock gates (4.5), top-level logic 93.1.

Release by release
------------------

Routed ECO layout of each release, um2 (cells):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0
     - 2.0
     - 3.0
     - 4.0
   * - Logic
     - 3,353.4 (35,086)
     - 3,357.6 (35,038)
     - 3,345.6 (34,894)
     - 3,372.7 (35,640)
   * - Scan flops
     - 4,562.5 (12,517)
     - 4,564.3 (12,522)
     - 4,564.4 (12,522)
     - 4,564.4 (12,522)
   * - Spares
     - none
     - 166.2 (1,554)
     - 166.2 (1,554)
     - 166.2 (1,554)
   * - Tree buffers
     - 139.3 (585)
     - 149.6 (625)
     - 144.5 (600)
     - 146.4 (611)
   * - Port buffers
     - 86.0 (983)
     - 86.8 (992)
     - 85.5 (977)
     - 89.1 (1,018)
   * - Setup buffers
     - 354.3 (3,843)
     - 310.5 (3,247)
     - 374.7 (4,320)
     - 409.1 (4,622)
   * - Hold buffers, scan hops
     - 415.7 (6,696)
     - 434.5 (6,924)
     - 426.7 (6,860)
     - 428.4 (6,901)
   * - Hold buffers, functional paths
     - 37.9 (598)
     - 74.0 (1,240)
     - 41.3 (690)
     - 69.8 (1,169)
   * - Hold buffers, other
     - 8.3
     - 5.6
     - 5.6
     - 10.6
   * - Cells and spares
     - 8,967.6
     - 9,159.1
     - 9,164.3
     - 9,266.6
   * - Utilization at placement
     - 54.22%
     - 54.55%
     - 54.67%
     - 54.76%
   * - Utilization, routed
     - 55.62%
     - 56.08%
     - 56.09%
     - 56.34%

Clock gates (4.5 um2), flops outside the chains (the two reset
synchronisers' four cells, 1.5) and tie cells (about 4) are the same in
every release. The growth from placement to the routed layout is 1.40
points in 1.0 and 1.58 in 4.0. Without its spares 4.0 is 132.8 um2 above
1.0: setup buffers +54.8, functional-path hold +31.9, logic +19.3, scan
hops +12.7, tree +7.1, port buffers +3.1. No register capturing from an
SRAM needed a hold buffer in any release, since the SRAMs' clock-to-output
covers their early clock.

Utilization as the floorplan check counts it
--------------------------------------------

Sign-off's ``cell_area_um2`` counts the standard cells and the spares,
without taps and macros. On 4.0's final DEF it reads 9,266.567 um2 (run
``s16``); with the 6,259 taps (182.509 um2) and the twelve macros
(14,044.800 um2) that is 23,493.876 um2 over the core of 41,700.200 um2,
56.3399%. The floorplan check prints 56.34% for the same DEF and sign-off's
``utilisation_pct`` is 56.33997, so the three agree to within 0.001
points. For 1.0 the same sum gives 55.6226% against run ``s04``'s 55.62%.
The goal of 54.00% is 22,518.1 um2, which leaves 8,290.8 um2 for
``cell_area_um2``: 975.8 um2 under 4.0.

Power by group
--------------

Workload power at TT and 1,000 ps, from run ``s16``: clock network 6.23
mW, registers 12.65 mW, combinational 4.67 mW and macros 60.82 mW, 84.37
mW in all. Leakage, 1.67 mW, is counted inside those groups. The macro
figure is the twelve SRAMs' assumed power scaled to 1.0 GHz.

Causes
------

Scan hops take 428.4 um2, 84% of the hold repair. Hold buffers on a scan
hop, counted per hop on 4.0's final DEF:

.. list-table::
   :header-rows: 1

   * - Hop
     - Hops
     - With no buffer
     - With one
     - With two or more
   * - Both flops on one leaf of the tree
     - 6,079
     - 5,419
     - 660
     - 0
   * - Flops on two leaves
     - 6,466
     - 1,760
     - 3,421
     - 1,285

The chains are stitched by location after global placement, before any
tree exists, and half of the hops join flops on two leaves. At FF a hop
from QN straight into SI has about 15 ps of hold slack when both clocks
arrive together (29 ps clock-to-output, 8 ps uncertainty, 6 ps hold), and
the repair aims at 15 ps from the tree stage on, so every hop whose
capturing leaf is later gets delay cells. Functional-path hold (69.8 um2)
grew most on the global routes and in the ECO stage, where the 15 ps
margin meets wire delays that the placement estimate did not have.

Setup buffers come mostly from timing-driven global placement (4,446
cells, 362.5 um2). A trial with that step's own buffering turned off
(``-keep_resize_below_overflow 0``) placed 8,582.6 um2 against 8,607.5:
the placement's slew and capacitance repair then inserted 2,294 buffers on
776 nets, the wide enable and select nets that synthesis leaves to the
layout, so the class is mostly electrical and not a timing choice.
Synthesis at higher effort gave 20,835.4 um2 against 20,852.0 and 894
fewer cells, with worst slack -37.5 ps against -76.5 ps; mapping for area
gave 20,843.9 um2 and -102.3 ps. Neither is large: the netlist already
trades spare time for area.

Targets by stage
----------------

On 4.0's growth (placement to routed ECO +1.58 points, tree +0.48, global
routes +0.13), a routed layout at 54.00% needs at most 52.42% at
placement, 53.52% after the tree and 53.87% on the global routes. A
change to the hold repair changes this growth, so each attempt records its
own figures at every stage, and the goal is judged on the routed layout.

Not run here: power and timing of the rebuilt 1.0, 2.0 and 3.0 layouts
(their release runs hold them); the effort and area trials of synthesis
were not taken through placement.
