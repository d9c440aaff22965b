p05 and p06: the first layout with spare cells, checked before the spare stage landed
=====================================================================================

The first flow of release 2.0 ran from the RTL with the end cause in it
(commit a154a8b) and the spare stage as committed in ab92378, with 8
threads. Synthesis gave 48,092 cells; the spare stage placed 74 clusters,
1,554 cells and 166.2 um2, with the largest share of a row 30%; the scan
stitch made ``clk`` chains of 811 and 812 flops and chain 15 of 496. The
flow's own final report read +158.0 ps setup at SS and +14.1 ps hold at FF,
62,348 cells and 56.1% utilization. Rebuilt later from commit bf5fa4a in an
empty folder, the flow gave the same final DEF byte for byte.

Before the spare stage was committed, the checks that the spares could
break were run on this layout:

* CI's equivalence check of the global placement's netlist, which holds the
  148 spare flops without an RTL register: EQUIVALENT, exit 0. The check
  takes registers as free and needed no copy without the spares.
* ``p05``: ``signoff run --only size,structure,equiv,rtl,crossings`` on the
  routed layout. ``equiv`` and ``rtl`` compare the final netlist with the
  spares against synthesis and the RTL.

.. code-block:: text

   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  crossings    9 of 9 items passed, 132 s
   PASS  rtl          6 of 6 items passed, 221 s
   SIGNOFF PARTIAL phrae_plp (not signed off): 5 passed

* ``p06``: the layout and timing groups and gatesim, in a run of their own
  (``--only gatesim,placement,macros,grid,routing,power,ir,corners,``
  ``parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``).
  Every check passed but ``goals``, which could not read the bench's
  figures because the bench was not in the run; the slack goals held.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 842 s
   PASS  slack        42 of 42 items passed, 1175 s
   PASS  routing      5 of 5 items passed, 3230 s
   PASS  ir           2 of 2 items passed, 3832 s
   PASS  gatesim      18 of 18 items passed, 3924 s
   PASS  clocks       16 of 16 items passed, 4215 s
   ERROR goals        5 of 7 items passed, 0 s
           error bench_sustained_beats_per_kcycle: this run measured no figure ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``s04``)
     - First 2.0 layout (``p06``)
   * - Setup slack, func SS
     - +134.4 ps
     - +167.9 ps
   * - Setup slack, shift SS
     - +182.1 ps
     - +223.8 ps
   * - Hold slack, FF (both modes)
     - +13.3 ps
     - +13.0 ps
   * - ``clk`` insertion at SS, skew
     - 239.3 ps, 36.5 ps
     - 232.6 ps, 20.5 ps
   * - Placed cells
     - 60,552
     - 62,348 (1,554 spares)
   * - Utilization
     - 55.6%
     - 56.1% (55.7% without the spares)
   * - Wire length
     - 548,196 um
     - 539,447 um
   * - Power on the workload, TT
     - 75.68 mW
     - 75.91 mW
   * - Static drop at the workload power
     - 1.152%
     - 1.145%

We read the setup gain as placement variation rather than an effect of
the spares: one netlist's slack has moved by about 70 ps between
placements before (floorplan document, "First placement"). The worst
setup path at SS is now the input ``eg0_ready`` into port 0's clock gate
(+167.9 ps). The hold figure lost 0.4 ps, inside the release's goal of 5 ps. The spare flops add 148 sinks to the clock tree, and clock power rose
from 5.12 to 5.30 mW.

Nothing was left unchecked on this layout that the spares touch, but the
DRC and LVS decks, the faults and the record were not run here; the whole
runs of release 2.0 take them.
