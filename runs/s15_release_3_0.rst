s13, s14, s15: release 3.0 signed off
=====================================

Run ``s13`` was the first whole sign-off of release 3.0 with ``--record``
(commit 55dfb89's layout, six jobs). It failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1696 s
           fail port_skew/func/SS/clk: 0.084564 ns (at most 0.0588), u_core_reset/stage[1]$_DFF_PN1_/CLK at 0.1449, mean 0.2295; 1 of 1613 port registers over
   SIGNOFF FAIL phrae_plp-3.0 (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record

The synchroniser's clock tap, chosen at the tree stage, had put its second
stage 84.6 ps ahead of the port registers' mean; run record ``r03`` gives
the cause and the fix (commit def8df6). The figures that ``s13`` wrote to
``runs/signoff.csv`` were dropped. Its own checks ran while the layout was
being rebuilt and are not counted.

Run ``s14``, the whole run with ``--record`` on the layout of commit
e01f2fc (``make signoff SIGNOFF_FLAGS=--record``, six jobs, 00:55 to 01:46),
passed every check and wrote release 3.0's figures:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 77 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS phrae_plp-3.0: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed: the floorplan check with the 74 spare clusters
(none used, every input on its tie, largest distance to a full cluster
14.5 um) and its bad floorplan and three spare cases, the floor case (the
tree stage stopped at ``func_slow`` +169.7 ps under a floor of +1,000 ps),
the clock report, the scan shift through all 16 chains (811 or 812 flops,
chain 15 496) and its cut-chain case, the four-state reset check and its
case, the views' read-back (98 of 98, every interface within 2.2 ps of flat
sign-off) with its two cases, and the ready and valid outputs against
release 1.0's table with its case.

Run ``s15`` is the release run: a clean clone of commit 353c86c, with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release`` once
(8 threads, six jobs, 01:47 to 02:31). It rebuilt the layout from the RTL
byte for byte (its final DEF equals the one ``s14`` signed off) and gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 58 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS phrae_plp-3.0: 31 passed; not applicable: frozen, antenna, levels

Every figure lay within the record of ``s14`` (the same figures to the
digits shown), and every own check passed again with its bad-input cases,
the ready and valid outputs against release 1.0 among them. ``make
signoff`` exited 0.

Before and after
----------------

Releases 1.0 (``s04``, ports from ``s07``), 2.0 (``s08``), 2.1 (``s11``)
and 3.0 (``s14``); slack in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 2.0
     - 2.1
     - 3.0
   * - Setup, func SS / TT / FF
     - +134.4 / +254.0 / +316.4
     - +167.9 / +278.5 / +338.8
     - +168.5 / +280.0 / +338.8
     - +193.7 / +297.7 / +352.9
   * - Setup, shift SS / TT / FF
     - +182.1 / +368.9 / +415.0
     - +223.8 / +373.5 / +416.7
     - +223.8 / +373.5 / +416.7
     - +278.3 / +357.0 / +400.7
   * - Hold, both modes, FF / TT / SS
     - +13.3 / +19.3 / +27.1
     - +13.0 / +17.0 / +22.5
     - +13.0 / +18.4 / +23.2
     - +13.2 / +21.6 / +32.6
   * - ``wb_tready``, ``delta_ready`` (views' read-back, SS)
     - +292.9, +296.4
     - +309.5, +298.0
     - +307.1, +295.6
     - +368.7, +361.6
   * - ``cp0_ready`` to ``cp3_ready``
     - +319.2, +332.6, +374.5, +364.9
     - +284.0, +296.0, +294.4, +330.5
     - +281.6, +293.6, +292.0, +328.1
     - +404.3, +405.9, +419.8, +415.1
   * - ``eg0_valid`` to ``eg3_valid``
     - +291.9, +299.2, +305.1, +291.3
     - +268.9, +270.1, +276.0, +272.5
     - +266.5, +267.7, +273.6, +270.1
     - +342.0, +348.5, +358.9, +347.8
   * - Cells after synthesis
     - 48,282
     - 48,080
     - 48,087 (patched copy)
     - 48,087
   * - Placed cells
     - 60,552
     - 62,348
     - 62,348
     - 62,618
   * - Cell area (um2), utilization routed
     - 8,967.6, 55.6%
     - 9,159.1, 56.1%
     - 9,159.1, 56.1%
     - 9,164.3, 56.1%
   * - Wire length (um)
     - 548,196
     - 539,447
     - 539,571
     - 543,495
   * - Power on the workload, TT (mW)
     - 75.68
     - 75.91
     - 75.91
     - 75.93
   * - Static drop, workload and 1.25 times
     - 1.152%, 1.44%
     - 1.145%, 1.43%
     - 1.145%, 1.43%
     - 1.145%, 1.43%

Release 2.1's port figures are 2.0's read-back less the 2.4 ps by which its
reference register moved (run ``e03``); they were not read back port by
port. In flat sign-off 3.0's ports read within 0.8 ps of the read-back
(``eg0_valid`` +342.5 ps, ``cp0_ready`` +404.7 ps).

Functional setup gained 26 ps on 2.0 because the flow's setup repair now
aims at 160 ps and runs again after hold repair. Shift setup at TT and FF
fell by 16 ps and stays far above the SS figure that binds. Sign-off's
clock skew of ``clk`` rose from 20.5 ps in 2.0 to 57.0 ps: the earliest
register is now the synchroniser's second stage, clocked on purpose
44.3 ps ahead of the register mean at SS (clock report), and the port
skew check, which bounds it, reads 38.9 ps against 58.8 ps.
