s06: release 1.1, release 1.0 and its ECO signed off from a clean checkout
=========================================================================

A clean checkout of commit 84734c6, with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``. The make
first rebuilt release 1.0 from its locked RTL and scripts, signed it off
with ``signoff/phrae_plp.toml`` (without the release bars, which belong to
the newest release) and ran its own checks; then it applied the patches,
built the ECO on 1.0's final database, signed it off with
``signoff/phrae_plp_eco.toml --release`` and ran the ECO's own checks. Both
DEFs are byte for byte those of the working builds that runs ``s04`` and
``e02`` signed off.

Release 1.0:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 51 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS phrae_plp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure repeated run ``s04``'s exactly (func SS setup +134.4 ps, FF
hold +13.3 ps, 75.7 mW, IR 1.152%). ``rebuilt`` is now not applicable to
1.0, because the committed views are those of release 1.1. Its own checks
passed: floorplan, clock report, scan shift through all 16 chains (801 and
802 flops on ``clk``), the four-state reset check and the read-back of its
own views (within 1.8 ps of flat sign-off), each bad-input case rejected as
it must be.

Release 1.1 (the ECO):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 6 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  frozen       7 of 7 items passed, 428 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS phrae_plp-eco: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release run, with nothing open. Every check
passed: lock, rebuilt (the committed views equal those built from the ECO
layout), design, bench, coverage (99.85% lines, 98.90% branches), mutants,
gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, goals and record (every figure
within 2% of run ``e02``'s). The figures repeated ``e02``'s exactly: func SS
setup +133.5 ps, shift SS setup +175.7 ps, FF hold +12.9 ps, 285 cells
added, 3 removed, none moved or resized, 612 nets routed again, 100,354
stock DRC markers in the default draw. The ECO's own checks ran after it on
the same build; their results are below.

.. list-table::
   :header-rows: 1

   * - Own check on the ECO
     - Result
   * - Floorplan, utilization, Vt share, pins and chains of the final DEF
     - pass: utilization 55.7%, SLVT 2.0%, clk chains 801 to 803 flops
   * - Clock report
     - ``clk`` and ``pclk`` insertion and the SRAM clock leads as in
       release 1.0, within 0.1 ps
   * - Scan shift through all 16 chains, and a cut chain
     - pass; the cut chain rejected
   * - Four-state reset check of the patched RTL
     - pass
   * - Read-back of the committed views, a moved pin and a dropped arc
     - pass, every interface within 2.3 ps of flat sign-off; both cases
       rejected

Nothing failed. Not checked: the DRC deck's windows beyond the draws of run
``d02``, and the SRAM figures rest on typical-only models and assumed power.
