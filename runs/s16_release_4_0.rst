s16 and s17: sign-off of release 4.0 at 1.0 GHz
================================================

Release 4.0 is the layout that commit af73038 builds: release 3.0's RTL
with the egress gate enabled from registered state (run ``r06``), the
constraints at 1,000 ps, and the flow with the floors, repair margins and
synchroniser lead of 1,000 ps, the ports read as sign-off reads them (run
``r05``) and the port gate split only where a port's gate reads the
register reset tree's root. The views of commit b503580 were built from it.

The flow, stage by stage
------------------------

Slack in ps from the flow's own reports (8 threads), with the SLVT share of
the placed cells. Floors: ``func_slow`` 0, ``shift_slow`` +24.3, FF hold
+8.0 in each mode; hold is not judged at placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - func_slow setup
     - shift_slow setup
     - FF hold, each mode
     - SLVT share
   * - Placement
     - +99.4
     - +121.3
     - not judged
     - 2.6%
   * - Tree
     - +62.5
     - +130.0
     - +15.0
     - 5.2%
   * - Global routes, after repair
     - +70.7
     - +139.3
     - +15.0
     - 5.0%
   * - Routed, extracted
     - +73.2
     - +152.0
     - +9.8
     - 5.0%
   * - Routed ECO
     - +73.1
     - +152.0
     - +13.6
     - 5.0%

At 1,000 ps synthesis gates the ten ready and valid outputs in shapes that
change with the netlist: after the egress change no port's gate reads the
register reset tree's root (an AND2x4 that reaches 17 loads through
buffers), so no branch was split off, and the check after each repair found
the root in no port's cone. The synchroniser's clock moved to the tree net
nearest 30 ps ahead of the register mean on the global routes (29.0 ps on
the routed layout), under the 38 ps at most that the 50 ps port skew bar
leaves.

Run s16
-------

The whole sign-off with ``--record`` (``make signoff
SIGNOFF_FLAGS=--record`` on commit b503580, the build above):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 941 s
   PASS  clocks       16 of 16 items passed, 1569 s
   PASS  drc          3 of 3 items passed, 2012 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 78 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS phrae_plp-4.0: 30 passed; not applicable: frozen, antenna, levels, record

``period_clk_ns`` 1.0, functional setup +79.3 ps at SS, shift setup
+152.2 ps at SS, hold +13.6 ps at FF in each mode. Every own check passed,
with the check scripts of commit 5e35dd7, in which the views' read-back
times its placeholder top at the design's period (before it, the read-back
took the longest period that the limits allow, 1.176 ns). The floorplan
check (74 clusters free and tied, SLVT 5.0%, utilization 56.3%) and its
cases, the floor case, the clock report, the scan shift through all 16
chains and its cut case, the four-state reset check and its case, the
views' read-back (98 items, every interface within 2.6 ps of flat sign-off)
and its two cases, and ``check-ports`` with its case:

.. code-block:: text

   clk period: release 1.0 1176 ps, now 1000 ps
   port            slack release 1.0  slack now  arrival change
   wb_tready                  +292.9     +195.1           -78.2
   delta_ready                +296.4     +221.3          -101.0
   eg2_valid                  +305.1     +181.4           -52.3
   PASS  every ready and valid output arrives no later than in release 1.0

Run s17
-------

One ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
59d9bc6, which holds run s16's figures in ``runs/signoff.csv``. The flow
rebuilt the layout from the RTL byte for byte (the final DEF equals run
s16's), and sign-off gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2117 s
   PASS  mutants      2 of 2 items passed, 2250 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 73 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS phrae_plp-4.0: 31 passed; not applicable: frozen, antenna, levels

Every own check passed as in run s16, with the same figures (views'
read-back within 2.6 ps of flat sign-off, ``check-ports`` 52.3 to 101.0 ps
earlier than release 1.0), and make exited 0.

Before and after
----------------

Release 3.0 at 850 MHz (run ``s14``) and release 4.0 at 1.0 GHz (run
``s16``); slack in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0, 850 MHz
     - 4.0, 1.0 GHz
   * - Setup, func SS / TT / FF
     - +193.7 / +297.7 / +352.9
     - +79.3 / +160.4 / +204.6
   * - Setup, shift SS / TT / FF
     - +278.3 / +357.0 / +400.7
     - +152.2 / +216.8 / +252.1
   * - Hold, both modes, FF / TT / SS
     - +13.2 / +21.6 / +32.6
     - +13.6 / +20.9 / +35.3
   * - ``wb_tready``, ``delta_ready``: arrival against release 1.0 (views'
       read-back, SS; negative is earlier)
     - -75.8, -65.2
     - -78.2, -101.0
   * - ``cp0_ready`` to ``cp3_ready``
     - -85.1, -73.3, -45.3, -50.2
     - -78.9, -99.1, -65.6, -59.6
   * - ``eg0_valid`` to ``eg3_valid``
     - -50.1, -49.3, -53.8, -56.5
     - -60.8, -76.1, -52.3, -65.5
   * - Port skew of ``clk`` at SS (limit)
     - 38.9 ps (58.8 ps)
     - 42.0 ps (50 ps)
   * - Cells after synthesis
     - 48,087
     - 48,886
   * - Placed cells, SLVT share
     - 62,618, 5.8%
     - 64,316, 5.0%
   * - Cell area (um2), utilization routed
     - 9,164.3, 56.1%
     - 9,266.6, 56.3%
   * - Wire length (um)
     - 543,495
     - 553,186
   * - Power on the workload, TT (mW)
     - 75.93 at 850 MHz
     - 84.37 at 1.0 GHz
   * - Static drop, workload and 1.25 times (VSS)
     - 1.145%, 1.43%
     - 1.280%, 1.60%

The shift-mode figure at SS is the test-mode reset from ``rst_n``, whose
bound is one functional period in both modes; it moved by the 176 ps by
which the period did, less what the repair gave back, and its goal
(+24.3 ps) moved by the same 176 ps. The 3.0 port figures are its views'
read-back (run ``s15``) against release 1.0's table at the same period.
Power at 850 MHz was not measured on the 4.0 layout.

Not run: sign-off at 1.176 ns on the 4.0 layout. The limits allow that
period, and every bar there is the same as or looser than at 1.0 ns.
