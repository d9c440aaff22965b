p02: die count
==============

The specification sets ``NUM_DIES`` to the multiple of 4 from 24 to 48 whose
synthesis comes nearest 48,000 cells. Synthesis at 32, 36 and 40 dies on the
same RTL gave:

.. list-table::
   :header-rows: 1

   * - Dies
     - Cells
     - Worst slack in synthesis (ps)
   * - 32
     - 46,275
     - -27.8
   * - 36
     - 47,952
     - -69.0
   * - 40
     - 49,327
     - -115.4

Synthesis reports slack from its own wire estimate, and each step of four
dies cost it about 45 ps on the scheduler's reservation adders. We set 36
(commit 3c11c25) and placed it. The placement kept +121.6 ps with
ideal clocks; the worst path now starts at a die context's busy flag and ends
in the scheduler's budget reservation adder, which grows with the die count.

.. code-block:: text

   wns_ps 121.6
   tns_ps 0.0
   utilization_pct 54.7
   standard_cells 52452
   overflow_tracks 0

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - 32 dies (p01)
     - 36 dies (p02)
   * - Placed cells
     - 50,734
     - 52,452
   * - Utilization
     - 54.1%
     - 54.7%
   * - WNS (ps)
     - +157.1
     - +121.6
