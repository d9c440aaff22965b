p01: first placement
====================

The first complete RTL (commit 9ac285e, 32 dies) was synthesised and taken
through floorplan, pins, taps, power grid, global placement with the scan
stitch, detailed placement and repair. Synthesis gave 46,287 cells, with the
scheduler at 17,203 against the 9,000 of the plan. The core of 288.1 by
144.7 um came out at 54.1% utilization, so the outline derived in the
floorplan page holds.

The worst paths were RTL depth, not wire: the scheduler's record queue
(``queue_read`` through 24 levels to ``queue_entry``), the delta port's valid
input into the log's room logic, and the stripe reservation adders. The one
path that wire shapes runs from the egress data buffer's read pointer,
placed in the middle of the die, 185 um east to port 2.

.. code-block:: text

   wns_ps 157.1
   tns_ps 0.0
   utilization_pct 54.1
   standard_cells 50734
   overflow_tracks 0

Not run: clock tree, routing, hold, and the equivalence of this netlist
(run later on the 36-die netlist).
