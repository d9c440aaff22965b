s18 and s19: sign-off of release 4.1, the 1.0 GHz grade at 53.26%
=================================================================

Release 4.1 is the layout that commit 3492909 builds: release 4.0's flow
with the scan chains ordered leaf by leaf in the tree stage and no buffers
kept by global placement, synthesis with the fractional-drive cells, and
the RTL of commit e4b2f1e (record queue at ``NUM_DIES + 2`` entries, two
lost stripes released a cycle apart). The views of commit 15be0a2 were
built from it; their LEF is byte for byte 4.0's.

The flow, stage by stage
------------------------

Slack in ps from the flow's own reports (8 threads). Floors as in 4.0:
``func_slow`` 0, ``shift_slow`` +24.3, FF hold +8.0 in each mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - func_slow setup
     - shift_slow setup
     - FF hold, each mode
     - SLVT share
     - Utilization
   * - Placement
     - +101.8
     - +95.8
     - not judged
     - 3.2%
     - 52.50%
   * - Tree
     - +50.0
     - +125.7
     - +15.0
     - 4.8%
     - 53.02%
   * - Global routes, after repair
     - +60.3
     - +148.5
     - +15.0
     - 4.7%
     - 53.25%
   * - Routed, extracted
     - +58.1
     - +154.1
     - +9.7
     - 4.7%
     - 53.25%
   * - Routed ECO, extracted
     - +58.1
     - +154.1
     - +14.0
     - 4.7%
     - 53.26%

Run s18
-------

``make signoff SIGNOFF_FLAGS=--record`` on the layout above:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 59 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS phrae_plp-4.1: 30 passed; not applicable: frozen, antenna, levels, record

The own checks then stopped at the views' read-back, which looked for
sign-off's timing in the folder of ``phrae_plp-4.0``: the Makefile's
``SIGNOFF_OUT`` still named it. Commit 41fd8a7 names 4.1's folder, and
``make ir-report views own-checks`` on the same layout passed every own
check: the floorplan (53.26%, at most 54.00%) and its cases, the spares
and their cases, the floor case, the clock report, the scan shift through
all 16 chains of the final netlist and its cut case, the four-state reset
check and its case, the views' read-back (every interface within 3.5 ps
of flat sign-off) and its cases, ``check-ports`` and its case, and the
port trace and lost-stripe benches with their cases.

.. code-block:: text

   port            slack release 1.0  slack now  arrival change
   wb_tready                  +292.9     +184.1           -67.1
   delta_ready                +296.4     +205.5           -85.1
   cp1_ready                  +332.6     +188.6           -32.0
   eg2_valid                  +305.1     +168.1           -39.0
   PASS  every ready and valid output arrives no later than in release 1.0

Run s19
-------

One ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
3492909, which holds run s18's figures in ``runs/signoff.csv``, in 43.5
minutes on 8 threads. The flow rebuilt the layout from the RTL byte for
byte (the final DEF equals run s18's), and sign-off gave:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 65 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS phrae_plp-4.1: 31 passed; not applicable: frozen, antenna, levels

Every own check passed with the same figures as after run s18 (utilization
53.26%, read-back within 3.5 ps, scan shift through chains of 797, 798 and
496 flops, port trace 9 of 9 runs equal), and make exited 0.

Release 4.0 against 4.1
-----------------------

Sign-off figures of runs ``s16`` and ``s18``, and the area by class of
``make area-classes`` on each layout (um2):

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 (``s16``)
     - 4.1 (``s18``)
   * - Logic
     - 3,372.7
     - 2,568.0
   * - Scan flops
     - 4,564.4 (12,522)
     - 4,487.4 (12,311)
   * - Spares
     - 166.2
     - 166.2
   * - Tree buffers
     - 146.4
     - 140.9
   * - Port buffers
     - 89.1
     - 89.8
   * - Setup buffers
     - 409.1
     - 341.6
   * - Hold buffers on scan hops
     - 428.4 (6,901)
     - 55.7
   * - Other hold buffers
     - 80.3
     - 122.8
   * - ``cell_area_um2``
     - 9,266.6
     - 7,982.3
   * - Utilization: scan swap, placement, tree, global routes, routed
     - 52.88, 54.76, 55.86, 56.21, 56.34%
     - 50.44, 52.50, 53.02, 53.25, 53.26%
   * - Cells after synthesis, placed; registers
     - 48,886, 64,316; 12,526
     - 41,935, 51,642; 12,315
   * - Setup slack, functional mode, SS / TT / FF
     - +79.3 / +160.4 / +204.6 ps
     - +59.9 / +151.8 / +201.3 ps
   * - Setup slack, shift mode, SS / TT / FF
     - +152.2 / +216.8 / +252.1 ps
     - +153.5 / +216.7 / +251.0 ps
   * - Hold slack, each mode, FF / TT / SS
     - +13.6 / +20.9 / +35.3 ps
     - +13.0 / +20.3 / +31.2 ps
   * - Ready and valid outputs, arrival against 1.0 at SS
     - 52.3 (``eg2_valid``) to 101.0 ps (``delta_ready``) earlier
     - 32.0 (``cp1_ready``) to 85.1 ps (``delta_ready``) earlier
   * - Port skew, clock skew
     - 42.0, 60.5 ps
     - 38.2, 55.2 ps
   * - SLVT share of the placed cells
     - 5.0%
     - 4.7%
   * - Workload power at TT: clock network, registers, combinational,
       macros (leakage inside them)
     - 84.37 mW: 6.23, 12.65, 4.67, 60.82 (1.67)
     - 83.28 mW: 6.03, 12.70, 3.72, 60.83 (1.64)
   * - Static drop at the workload power and at 1.25 times it
     - 1.280% and 1.60% (VSS)
     - 1.313% and 1.64% (VDD)
   * - Wire
     - 553,186 um
     - 507,957 um

The ten ports' arrival against release 1.0 at SS, in ps (a negative change
is earlier):

.. list-table::
   :header-rows: 1

   * - Port
     - 4.0
     - 4.1
   * - ``wb_tready``
     - -78.2
     - -67.1
   * - ``delta_ready``
     - -101.0
     - -85.1
   * - ``cp0_ready`` to ``cp3_ready``
     - -78.9, -99.1, -65.6, -59.6
     - -44.4, -32.0, -50.1, -45.4
   * - ``eg0_valid`` to ``eg3_valid``
     - -60.8, -76.1, -52.3, -65.5
     - -48.7, -43.9, -39.0, -54.6

The functional setup slack at SS fell by 19.4 ps, and the outputs leave 10
to 67 ps later than in 4.0, though all still earlier than 1.0's. The
smaller cells drive less, and the flow's setup margin of 40 ps above the
floors was kept, so we did not trade the margin for area. Hold at FF is
0.6 ps lower, the SRAM clock leads at FF are 54.3 to 66.7 ps (at least 40
ps by plan), and the core reset synchroniser's second stage is 42.7 ps
ahead of the register mean at SS.

Not run for 4.1: power at 850 MHz, and the DRC deck beyond the five draws
of run ``d07``.
