r01: first routed layout
========================

The RTL of commit b31ddb4 (36 dies) was taken through the clock tree,
global and detailed routing, a scripted hold ECO on the routed database, and
fill. The figures are the flow's own timing with both corners loaded, not
the sign-off's extracted timing, which has not been run on this layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - Clock tree
     - +146.4
     - +25.1
     - +328.2
     - +14.3
   * - Detailed route
     - +186.0
     - +6.4
     - +342.8
     - +4.3
   * - After ECO and fill
     - +186.0
     - +23.3
     - +342.8
     - +14.0

The SRAM clock pins arrive 88 to 107 ps ahead of the register mean at SS
(247 ps) and 55 to 74 ps at FF, which leaves the macros' hold margin the
plan asked for. Routing left no overflow and no antenna violation; the ECO
rerouted 1,316 nets. The routed design holds 60,418 cells at 56.2%
utilization. Not run: the whole sign-off (extracted timing, power, IR, DRC,
LVS), so the DRC count stands as not judged.
