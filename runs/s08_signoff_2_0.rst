s08: release 2.0, whole sign-off, the ready and valid outputs, and a spare fix on paper
=====================================================================================

The layout of commit 3bee4f4 (flow unchanged since the spare stage of
ab92378) was rebuilt in an empty folder with 8 threads, byte for byte the
DEF of runs ``p05`` and ``p06``, and signed off whole with
``make signoff SIGNOFF_FLAGS=--record`` (six jobs, 10:15 to 11:05).

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 277 s
   PASS  lvs          7 of 7 items passed, 776 s
   PASS  rtl          6 of 6 items passed, 1364 s
   PASS  slack        42 of 42 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 2699 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 102 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS phrae_plp-2.0: 30 passed; not applicable: frozen, antenna, levels, record

The faults include the three planted spare faults (a cluster removed, a
spare input floating, a spare used off the list), each failing the
floorplan check as it must. The own checks then passed: floorplan with the
spares, the spare cases, the clock report, scan shift through all 16
chains with the spare flops and its cut-chain case, the four-state reset
check and the read-back of the views (98 of 98, every interface within
2.0 ps of flat sign-off) with its two cases. The last own check, on the
ready and valid outputs, failed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``s04``, ``s07``)
     - 1.1 (``s06``, ``s07``)
     - 2.0 (``s08``)
   * - Setup slack, func SS / TT / FF (ps)
     - +134.4 / +254.0 / +316.4
     - +133.5 / +253.9 / +316.1
     - +167.9 / +278.5 / +338.8
   * - Setup slack, shift SS (ps)
     - +182.1
     - +175.7
     - +223.8
   * - Hold slack, FF / TT / SS (ps)
     - +13.3 / +19.3 / +27.1
     - +12.9 / +19.3 / +27.0
     - +13.0 / +17.0 / +22.5
   * - Cells after synthesis
     - 48,282
     - 48,092 (patched copy)
     - 48,092
   * - Placed cells (with spares)
     - 60,552
     - 60,834
     - 62,348 (60,794 without the 1,554 spares)
   * - Utilization, routed
     - 55.6%
     - 55.7%
     - 56.1% (55.7% without the spares)
   * - Wire length (um)
     - 548,196
     - 550,410
     - 539,447
   * - ``clk`` insertion at SS, skew (ps)
     - 239.3, 36.5
     - 239.3, 36.5
     - 232.6, 20.5
   * - Power on the workload, TT
     - 75.68 mW
     - 75.68 mW
     - 75.91 mW (clock 5.30 mW against 5.12)
   * - Static drop, workload and 1.25 times
     - 1.152%, 1.44%
     - 1.152%, 1.44%
     - 1.145%, 1.43%
   * - Scan chains 0 to 14, chain 15 (flops)
     - 801 to 802, 490
     - 801 to 803, 490
     - 811 to 812, 496
   * - Spares: clusters, cells, area, leakage at TT
     - none
     - none
     - 74, 1,554, 166.2 um2, 1.5 uW
   * - Largest distance to a full cluster
     -
     -
     - 14.5 um

The ready and valid outputs
---------------------------

The check holds ``wb_tready``, ``delta_ready``, ``cpN_ready`` and
``egN_valid`` to release 1.0's setup slack at SS in the views' read-back.
Flat sign-off gives the same picture:

.. list-table::
   :header-rows: 1

   * - Output
     - 1.0, flat (ps)
     - 2.0, flat (ps)
     - 2.0, models (ps)
   * - ``wb_tready``, ``delta_ready``
     - +291.5, +295.8
     - +307.8, +296.7
     - +309.5, +298.0
   * - ``cp0_ready`` to ``cp3_ready``
     - +318.0, +331.4, +373.3, +363.6
     - +282.0, +294.0, +292.4, +328.5
     - +284.0, +296.0, +294.4, +330.5
   * - ``eg0_valid`` to ``eg3_valid``
     - +290.7, +297.9, +303.8, +290.0
     - +266.9, +268.1, +274.0, +270.5
     - +268.9, +270.1, +276.0, +272.5

Every one of these paths starts at the core reset synchroniser
``u_core_reset/stage[1]``, whose level gates the outputs in reset. In 1.0
repair had made the synchroniser and the AO32 after it SLVT and the AO32
twice as strong, with two inverters to the east ports' AND gates; in 2.0
they are LVT, the AO32 is x1 and four inverters lead east, so the east
outputs leave up to 77 ps later in the flow's timing. The repair never
looked at them, because they keep over 260 ps against their budgets.

Three repairs were tried, each judged in the flow and then by sign-off's
slack check:

#. The routed stage's ECO repaired setup with these ten outputs' budgets
   raised by release 1.0's slack, so that anything short of 1.0 counted as
   a violation. It resized 14 cells and stopped 53 ps short on
   ``cp2_ready``, reporting that further steps gained less than they cost.
#. The same, with the repair's area weight raised to its largest useful
   value. Nothing changed.
#. The same targets in the repairs after the tree and on the global routes
   as well (commit 8848a71). Sign-off (``--only slack,electrical``) found
   every output at or above 1.0 (``cp2_ready`` +400.9 ps, ``eg0_valid``
   +325.3 ps) and func SS at +124.7 ps, but the repair had rebuilt the core
   reset's buffer tree, and the test-mode reset path from ``rst_n`` to the
   parity registers, which the flow never times because functional mode
   holds ``test_mode`` low, fell to +75.3 ps in shift mode at SS, against
   the release goal of at least +158.6 ps.

The third layout fails a release goal, so commit 578fc0f returned the flow
to the first layout, and the outputs' target is open in
``signoff/pending``. A fix that held both would time shift mode in the
flow's repairs too; it was not tried in this session.

A metal-only fix through the spares, on paper
---------------------------------------------

To see what a register-map fix costs on the 2.0 spares, one was worked
through this layout with ``scripts/spare_fix.tcl``: ``STATUS[11]``, parity
lost, set when the scheduler gives up a stripe's parity page
(``decide_parity_lost``) and held until the next arm, readable over APB.
Synthesis keeps every register of the status image, including those that
the RTL holds at zero, so ``u_scheduler/status_words[11]`` (``clk``, D on a
tie-low), ``u_cdc/status_image[11]`` (``clk``), ``u_cdc/pstatus_words[11]``
(``pclk``) and the APB read multiplexer's input for bit 11 are all in the
layout. The fix therefore needs no spare flop of either clock: one spare,
``spare_32_aoi0`` (AOI21xp5, cluster 32 over the APB registers), computes
``~(rst | arm_now) & (status_words[11] | decide_parity_lost)`` into the
flop's D.

.. list-table::
   :header-rows: 1

   * - Pin
     - Before
     - After
     - Wire (um)
   * - ``spare_32_aoi0/A1``
     - ``spare_32_low``
     - QN of ``status_words[11]``
     - 4.3
   * - ``spare_32_aoi0/A2``
     - ``spare_32_low``
     - ``u_scheduler/_10694_`` (the inverse of ``decide_parity_lost``)
     - 52.9
   * - ``spare_32_aoi0/B``
     - ``spare_32_low``
     - ``net6804`` (a buffered ``rst | arm_now``)
     - 10.0
   * - ``spare_32_aoi0/Y``
     - open
     - ``status_words[11]/D``, whose tie-low is cut off
     - 6.0

The wire is 73.2 um along x and y between placed pins; the next AOI21
spares would need 92 and 98 um. With the four changed nets estimated from
placement and everything else extracted, the new path arrives at 957.1 ps
against 1,338.6 ps required at SS (+381.5 ps), hold at FF is +34.2 ps, and
the paths that the tapped inverter already drove keep over 250 ps. The same
edit on a scratch copy of the final database, routed incrementally, added
71.0 um of wire with no router or antenna violation and read +397.5 ps. The
equivalence check of that copy against the patched RTL gave no answer
(exit 2), no bench or sign-off ran on it, and the net names hold for this
netlist only, so this shows that the spares can build the fix, not that the
fix is done. A later ECO would give the floorplan check ``spare_32_aoi0`` as
its one used spare.

The spares leak 1.53 uW at TT and 13.3 uW at SS by Liberty (1.55 uW in the
power report of this layout, 2% of the standard cells' leakage and 0.1% of
the block's); the 148 spare flops' clock load is about 0.2 mW at TT
(``scripts/spare_power.py``, ``scripts/spare_power.tcl``).

Unchecked
---------

DRC ran in its default draw here; further seeds are in ``d03``. The fix
above is on paper and in a scratch trial only.
