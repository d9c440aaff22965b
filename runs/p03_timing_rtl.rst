p03: RTL changes for timing
===========================

After p02 the worst paths at placement were all in the RTL: the delta port's
valid input went through the log's room logic in the same cycle (470 ps of
the period are outside the block), and the stripe reservation was added to
the budget and log counters in the cycle it was decided. Both were moved a
cycle earlier without changing what is seen at the ports. The delta port is
now registered, with ``delta_ready`` computed a cycle ahead for both values
of the next cycle's valid, and the reservation is registered before the
adders. The same commit holds the ready outputs low until the synchronised
reset releases, which adds a gate on the output paths.

.. list-table::
   :header-rows: 1

   * - Path (ps)
     - p02
     - p03
   * - Whole design
     - +121.6
     - +269.4
   * - ``delta_valid`` input
     - +129.6
     - +375.8
   * - Budget reservation
     - +121.6
     - +299.2
   * - Log reservation
     - +151.8
     - +288.2
   * - Record queue
     - +246.6
     - +305.4
   * - Egress port 2 stage
     - +226.6
     - +272.2

.. code-block:: text

   wns_ps 269.4
   tns_ps 0.0
   utilization_pct 54.8
   slvt_pct 0.8
   standard_cells 52898

Synthesis grew from 47,952 to 48,566 cells. The worst path is now the
``eg0_valid`` output, gated by the reset release. Not run here: clock tree,
routing and hold.
