p04: 32 dies
============

This is an RTL change after the freeze. Its reason is the synthesis sizing
report: the specification sets ``NUM_DIES`` to the multiple of 4 whose
synthesis comes nearest the planned 48,000 cells, and at the synthesis
setting in use since the freeze (``test_mode`` held low in functional mode,
run ``p03``) that is 32, not 36. The requirements also name 32 dies and a
stripe of 31 data pages plus parity. The change is the default of the top's
``NUM_DIES`` parameter from 36 to 32; the ports do not change, because each
egress and completion port carries a 4-bit die number within its channel
pair.

Synthesis of the frozen RTL at the three sizes, at SS, with the same script
(mapped cells, the 12 macros and the port inverters included, before scan,
clock tree and repair):

.. list-table::
   :header-rows: 1

   * - ``NUM_DIES``
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack (ps)
   * - 32
     - 48,294
     - 12,521
     - 20,816
     - +66.2
   * - 36
     - 49,962
     - 12,867
     - 21,024
     - +52.5
   * - 40
     - 51,530
     - 13,210
     - 21,240
     - +5.7

Cells by unit, 32 dies against the 36 that was signed off in ``s03``:

.. list-table::
   :header-rows: 1

   * - Unit
     - 32 dies
     - 36 dies
   * - Scheduler
     - 17,739
     - 19,237
   * - Egress
     - 13,191
     - 13,316
   * - Parity
     - 7,315
     - 7,330
   * - Delta log
     - 3,676
     - 3,651
   * - APB registers and CDC
     - 2,891
     - 2,898
   * - Stream
     - 833
     - 846
   * - Ingress
     - 508
     - 507
   * - Wrappers
     - 619
     - 625
   * - Top
     - 1,510
     - 1,540
   * - Total
     - 48,282
     - 49,950

The scheduler shrinks by about 375 cells a die, as the specification's
sizing section expects. It is still about twice its planned size.

Placement and the first route at 32 dies (commit of this record, 8 threads)
stayed in the frozen outline, die 292.464 x 149.04 um:

.. code-block:: text

   wns_ps 273.5
   tns_ps 0.0
   utilization_pct 54.2
   slvt_pct 2.6
   standard_cells 52569
   overflow_tracks 0
   final slow setup_wns_ps 133.0 setup_tns_ps 0.0 hold_wns_ps 26.6 hold_tns_ps 0.0
   final fast setup_wns_ps 317.5 setup_tns_ps 0.0 hold_wns_ps 13.7 hold_tns_ps 0.0

The outline was kept. The rule set at the freeze shrinks it only if the
design places below 53%; 32 dies place at 54.2% (54.8% at 36), because the
twelve macros are a third of the core and do not change. The floorplan, scan
shift and reset checks passed on this layout, with 60,552 cells routed at
55.6%, and the SRAM clocks lead the register mean by 48.9 ps or more at FF.
