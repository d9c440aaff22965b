r02: both modes in the flow, four scenes
=========================================

Up to release 2.1 the flow's stages read the functional constraints alone,
at SS and FF. From commit 0d0cc41 on, every stage that times or repairs
reads both modes as four scenes (``func_slow``, ``func_fast``,
``shift_slow``, ``shift_fast``), repairs setup and hold on all of them
together, writes per-scene figures and worst paths
(``reports/*.scenes.txt``, ``reports/*.paths.rpt``) and stops when a scene
falls under its floor. The floors are the release goals of run ``s08``:
func SS setup at least +144.4 ps, shift SS setup at least +200.3 ps, FF
hold at least +8.0 ps in each mode. Placement is judged on setup alone,
since its clocks are ideal.

What the first runs showed
--------------------------

The first four-scene run on the folded RTL stopped at the tree stage:

.. code-block:: text

   cts func_slow setup_wns_ps 117.1 setup_tns_ps 0.0 hold_wns_ps 25.3 hold_tns_ps 0.0
   FLOOR FAIL cts func_slow setup 117.1 ps under its floor of 144.4 ps

Its worst path ran from ``eg0_ready`` to the enable of the egress port's
clock gate, as in 2.0, but hold repair had sized 5,172 cells and taken
setup slack from it, and the setup repair had stopped at its 10 ps margin
far above zero. Routed with the floors lifted, the same layout read
+135.1 ps in the flow and +139.0 ps in sign-off (``--only
slack,electrical``), so the flow's own timing, with a gate's inputs now
timed one at a time as sign-off times them, stood within 4 ps of
sign-off. Two more causes were found on the way:

* At placement, the ports' repair (see ``r03``) let the router size every
  cell together for slack and area, which took ``func_slow`` from +208 to
  +126 ps. Holding every cell outside the ports' cones during that repair
  kept it at +237 ps.
* A floor above the repair margin protects nothing by itself. Setup repair
  now aims at 160 ps after the tree, on the global routes and in the
  routed ECO (``flow/settings.tcl``), and runs again after each hold
  repair.

Figures per stage
-----------------

The flow of commit def8df6, on 8 threads, before and after each stage's
repair (slack in ps). It repeats exactly: a second run from synthesis gave
the same final DEF. The synchroniser's clock tap (run ``r03``) is chosen
on the global routes.

.. list-table::
   :header-rows: 1

   * - Stage
     - func_slow setup
     - shift_slow setup
     - func_fast hold
     - shift_fast hold
   * - Placement, before repair (ideal clocks)
     - -146.5
     - -156.8
     - not judged
     - not judged
   * - Placement, after
     - +236.7
     - +258.9
     - not judged
     - not judged
   * - Tree, before repair
     - +162.4
     - +258.9
     - -29.8
     - -29.8
   * - Tree, after
     - +169.7
     - +227.8
     - +15.0
     - +15.0
   * - Global routes, before repair
     - +145.4
     - +229.3
     - -3.7
     - -3.7
   * - Global routes, after
     - +181.5
     - +258.3
     - +15.0
     - +15.0
   * - Detailed route, extracted
     - +195.0
     - +281.7
     - +9.6
     - +9.6
   * - Routed ECO, before repair
     - +191.2
     - +281.7
     - +7.0
     - +7.0
   * - Routed ECO, after
     - +191.5
     - +281.7
     - +13.8
     - +13.8

Sign-off read the same layout at +193.7 ps (func SS), +278.3 ps (shift
SS) and +13.2 ps (FF hold in each mode), within 4 ps of the routed ECO's
figures.

The two fast scenes read the same hold figure at every stage: the worst
hold paths are scan hops and SRAM inputs, which both modes time alike. The
shift scenes' setup figure is the test-mode reset from ``rst_n``, which
2.0's flow never timed; it stays above +225 ps from the tree on.

Endpoints that the shift scenes add
-----------------------------------

From ``reports/5_place.shift_endpoints.rpt`` of the placement:

.. code-block:: text

   endpoints timed at func_slow: 39917
   endpoints timed at shift_slow: 27227
   endpoints timed at shift_slow and not at func_slow: 3
     added u_scheduler/_12589_/B1 837.8
     added _3965_/A1 1073.1
     added port_gate_root/A1 1118.9
   endpoints reached from rst_n and presetn at func_slow: 22
   endpoints reached from rst_n and presetn at shift_slow: 12455, of them not at func_slow: 12439

Shift mode holds ``scan_en`` at 1, so it times fewer endpoints than
functional mode. What it adds is the test-mode reset: 12,439 register
inputs that ``rst_n`` and ``presetn`` reach only with ``test_mode`` at 1
(scheduler 4,103, egress 3,906, parity 1,949, delta log 1,086, crossings
692, stream 339, ingress 224, APB registers 138), and three gate pins on
the reset path where a case-analysis constant ends the functional path.
Scan hops are timed in both modes, since functional mode leaves
``scan_en`` free.

The floor check
---------------

``make check-floors-case`` runs the tree stage on a copy of the placed
database with ``func_slow``'s floor at +1,000 ps:

.. code-block:: text

   FLOOR FAIL cts func_slow setup 162.1 ps under its floor of 1000.0 ps
   the tree stage stopped on the scene under its floor, as it must

The global placement's gates check both modes for untimed endpoints and
for constraints that match nothing. ``make check-modes-case``, which CI
runs, gives them a copy of the shift constraints without the scan
outputs' delays:

.. code-block:: text

   shift mode: Warning: There are 15 unconstrained endpoints.
   FAIL: unconstrained endpoints in shift mode
   the global placement failed the endpoints untimed in shift mode, as it must

Not checked
-----------

The hold floors are not judged before the tree. Placement and global
routes read estimated wires; only the detailed route and ECO stages read
extracted ones.
