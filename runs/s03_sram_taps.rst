s03: stronger SRAM clock taps, SIGNOFF PASS
===========================================

In ``s02`` the SRAM clock pins of parity pair 0, at the west end and the
farthest from the clock root, led the register clock by only 39.1 ps at FF,
against the 40 ps the plan keeps for the SRAMs' input hold. Every SRAM tap
already hung on the root net (70 ps at SS), so an earlier tap was not
available. The delay was in the BUFx6f tap buffer driving about 150 um of
clock wire. The taps are now BUFx12f (``sram_tap_buffer`` in the flow
settings, commit f6bc01c). The RTL is unchanged (frozen at f59ec2d).

.. list-table::
   :header-rows: 1

   * - SRAM clock lead over the register mean (ps)
     - s02 SS
     - s02 FF
     - s03 SS
     - s03 FF
   * - Parity pair 0
     - 65.8
     - 39.1
     - 84.8
     - 45.0
   * - Parity pair 1
     - 68.2
     - 41.3
     - 88.1
     - 48.2
   * - Parity pair 2
     - 80.8
     - 52.8
     - 101.8
     - 60.8
   * - Parity pair 3
     - 101.8
     - 73.3
     - 124.0
     - 82.9
   * - Log banks
     - 90.9
     - 61.9
     - 112.3
     - 70.3

The whole sign-off run on this layout passed every check again
(SIGNOFF PASS, 28 checks, 56 minutes with six jobs).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 90 of the die's 450 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS phrae_plp: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup s02 (ps)
     - Setup s03 (ps)
     - Hold s02 (ps)
     - Hold s03 (ps)
   * - func SS
     - +144.8
     - +145.0
     - +32.5
     - +29.1
   * - func TT
     - +261.4
     - +260.8
     - +21.7
     - +21.3
   * - func FF
     - +322.6
     - +319.9
     - +13.4
     - +13.6
   * - shift SS
     - +96.2
     - +127.7
     - +32.5
     - +29.1
   * - shift TT
     - +337.6
     - +340.0
     - +21.7
     - +21.3
   * - shift FF
     - +391.8
     - +398.4
     - +13.4
     - +13.6

The shift-mode figures at TT and FF are the sign-off report's
``setup_slack_shift_TT_ns`` and ``setup_slack_shift_FF_ns``. An earlier
version of this record gave +416.1 and +594.8 (``s02``) and +442.9 and
+617.5 (``s03``), which no figure of either report holds.

Other figures: 62,684 cells routed, utilization 56.3%, SLVT 1.8%, power
75.7 mW on the workload at TT (56.0 mW in the SRAMs, assumed), static drop
1.15% (VSS), and 1.44% at 1.25 times the workload power. Clock insertion is
239 ps at SS with 52 ps of skew. The project's own checks passed on this
layout (floorplan and chains, scan shift with the cut chain rejected, reset
check with the broken clock gate rejected, equivalence of the placed
netlist).
