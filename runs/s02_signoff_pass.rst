s02: whole sign-off run, SIGNOFF PASS
=====================================

The fixes of ``s01`` and the three scheduler and ingress faults that the
bench found were taken through the flow from commit f59ec2d (synthesis
49,962 cells, worst slack +52.5 ps) to a routed, filled layout and GDS in
about four minutes on 8 threads, and the whole sign-off was run on it with
six jobs. It took 84 minutes and passed every check.

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1 of 40700 compare points rest on 20000
           random cycles (u_scheduler.healthy_count[3])
   PASS  coverage     3 of 3 items passed
   PASS  bench        13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 90 of the die's 450 windows
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS phrae_plp: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +144.8
     - +32.5
   * - func TT
     - +261.4
     - +21.7
   * - func FF
     - +322.6
     - +13.4
   * - shift SS
     - +96.2
     - +32.5
   * - shift TT
     - +337.6
     - +21.7
   * - shift FF
     - +391.8
     - +13.4

The shift-mode figures at TT and FF are the report's
``setup_slack_shift_TT_ns`` and ``setup_slack_shift_FF_ns``; an earlier
version of this record gave +416.1 and +594.8, which the report does not
hold.

The worst setup path is in shift mode, from ``rst_n`` through the test-mode
reset bypass to the scheduler (bounded to one core period). Since
functional mode holds ``test_mode`` low, the flow no longer repairs that
path, and it fell from +337.2 ps in ``s01`` to +96.2 ps. The worst
functional path runs from ``eg2_ready`` to the enable of its port's clock
gate.

Other figures: power 75.6 mW on the workload at TT (56.0 mW of it in the
SRAMs, assumed), static drop 1.16% (VSS) against the limit of 2.4%, and
1.44% at 1.25 times the workload power against 3%. Clock insertion is
236 ps at SS with 47 ps of skew, and port registers lie within 12 ps of
the mean. The project's own checks passed on this layout: utilization
56.2%, SLVT 2.0% of 62,670 cells, all 16 chains shifted and the cut chain
rejected, no control output unknown after reset, and equivalence of the
placed netlist with the RTL (EQUIVALENT, exit 0).

One plan target was missed. The SRAM clock pins of parity pair 0 lead the
register clock by 39.1 ps at FF, against the 40 ps that the plan leaves for
their hold. Hold into the SRAMs is met at every corner, but the tap buffer
was too weak for the longest branch. Run ``s03`` takes the SRAM taps from a
BUFx12f.
