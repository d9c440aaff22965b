s20 and s21: sign-off of release 4.2, the armed state clock-gated
=================================================================

Release 4.2 is the layout that commit fc43d35 builds (the RTL freeze of
release 4.2): release 4.1's flow with every clock gate moved to its flops'
centre and cloned where its flops lie apart, and the RTL with 42 clock
gates in place of 17. The views of commit 9c80d1d were built from it; the
LEF is byte for byte release 4.1's. The final DEF's SHA-256 begins
072243dc0eb8.

The flow, stage by stage
------------------------

Slack in ps from the flow's own reports (8 threads). Floors as in 4.1:
``func_slow`` 0, ``shift_slow`` +24.3, FF hold +8.0 in each mode. The last
column is the worst setup slack at a clock gate's enable (``func_slow``).

.. list-table::
   :header-rows: 1

   * - Stage
     - func_slow setup
     - shift_slow setup
     - FF hold, each mode
     - SLVT share
     - Utilization
     - Gate enable
   * - Placement
     - +110.8
     - +109.3
     - not judged
     - 4.9%
     - 52.57%
     - +261.2
   * - Tree
     - +55.8
     - +108.8
     - +15.0
     - 6.1%
     - 53.65%
     - +108.4
   * - Global routes, after repair
     - +69.2
     - +171.5
     - +15.0
     - 6.5%
     - 53.81%
     - +90.2
   * - Routed ECO
     - +79.7
     - +175.1
     - +14.1
     - 6.5%
     - 53.85%
     - +125.7

At every stage the worst gate enable is one of the die-context group
gates that release 4.1 already had; none of the new gates is the worst.

Run s20: whole sign-off with ``--record``
-----------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on that layout, one invocation:
the whole run, the logging configuration's run, the IR report, the views
and every own check. A first start was stopped after its ``rebuilt`` check
failed on release 4.1's committed timing models; the views were committed
(9c80d1d) and the run started again.

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 98 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS phrae_plp-4.2: 30 passed; not applicable: frozen, antenna, levels, record

   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=65.02 cell_power_mw=4.3521
   SIGNOFF PARTIAL phrae_plp-4.2-logging (not signed off): 4 passed

Own checks, all passing: the floorplan (utilization 53.85%, SLVT 6.5%, 74
spare clusters free and tied, 16 chains) with its cases, the floor case,
the clock report, the scan shift through chains of 797, 798 and 496 flops
and its cut case, the four-state reset check and its case, the views'
read-back (78 interface figures, each within 2.2 ps of flat sign-off)
with its cases, ``check-ports`` and its case, the port trace against
release 4.1's RTL (9 of 9 runs equal) and its case, the lost-stripe bench
and its case, the queue depth (32 of 34) and its case, the quiet profile
at 3.218 mW (at most 5.584) with its cut-activity and open-gates cases
(6.306 mW with the data buffer's gates held open), and the script's
calibration on both windows (every group within 0.02% of sign-off).

Run s21: one make signoff with ``--release`` from a clean checkout
------------------------------------------------------------------

A first release run, from a clean checkout of commit c75cd4b, failed only
sign-off's ``record`` check: that checkout predated the commit of run
``s20``'s rows in ``runs/signoff.csv`` (``runs/signoff.csv has no row for
phrae_plp-4.2``). It was stopped and run again from a clean checkout of
commit a6d4c5a, with ``make signoff SIGNOFF_FLAGS=--release`` as one
invocation. The layout was rebuilt from the RTL byte for byte (final DEF
equal to run ``s20``'s), and:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 76 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS phrae_plp-4.2: 31 passed; not applicable: frozen, antenna, levels

The logging configuration's run ended SIGNOFF PARTIAL with its goals
passing (``cell_power_mw`` 4.3521), and every own check passed with the
figures of run ``s20`` (quiet 3.218 mW, calibration within 0.02%, outputs
62.9 to 92.3 ps earlier than 1.0, port trace 9 of 9 equal). Make exited 0
after 3,359 s. The gate activity check (commit 008fbc1) came after that
checkout and was run on the same RTL separately: 41 of 42 gates shut in
the quiet window, the status image's gate 667 edges of 20,000.

Release 4.1 against 4.2
-----------------------

Sign-off figures of runs ``s18`` and ``s20``, armed power from run
``r09`` and this run, and the area by class of ``make area-classes`` on
each layout (um2):

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.1 (``s18``, ``r09``)
     - 4.2 (``s20``)
   * - Logging, standard cells (sign-off's second configuration): clock
       network, registers, combinational
     - 12.111 mW: 4.114, 7.514, 0.483
     - 4.352 mW: 1.860, 2.021, 0.471
   * - Quiet, standard cells (``make armed-power``): clock network,
       registers, combinational
     - 11.168 mW: 3.971, 7.120, 0.078
     - 3.218 mW: 1.627, 1.506, 0.086
   * - Workload power at TT: clock network, registers, combinational,
       macros (leakage inside them)
     - 83.28 mW: 6.03, 12.70, 3.72, 60.83 (1.64)
     - 80.61 mW: 5.91, 10.10, 3.78, 60.81 (1.66)
   * - Clock gates in the RTL, gate cells in the layout
     - 17, 17
     - 42, 67
   * - Registers; ``clk`` flops behind no gate
     - 12,315; 5,549
     - 12,316; 1,052
   * - Logic
     - 2,568.0
     - 2,570.3
   * - Scan flops
     - 4,487.4 (12,311)
     - 4,487.8 (12,312)
   * - Clock gates
     - 4.5 (17)
     - 17.6 (67)
   * - Tree buffers
     - 140.9
     - 208.0 (828)
   * - Setup buffers
     - 341.6
     - 386.8
   * - Hold buffers on scan hops, other hold buffers
     - 55.7, 122.8
     - 93.1, 201.7
   * - ``cell_area_um2``
     - 7,982.3
     - 8,226.4
   * - Utilization: placement, tree, global routes, routed
     - 52.50, 53.02, 53.25, 53.26%
     - 52.57, 53.65, 53.81, 53.85%
   * - Cells after synthesis, placed
     - 41,935, 51,642
     - 42,323, 54,300
   * - Setup slack, functional mode, SS / TT / FF
     - +59.9 / +151.8 / +201.3 ps
     - +82.8 / +161.0 / +201.1 ps
   * - Setup slack, shift mode, SS / TT / FF
     - +153.5 / +216.7 / +251.0 ps
     - +175.6 / +234.6 / +266.6 ps
   * - Hold slack, each mode, FF / TT / SS
     - +13.0 / +20.3 / +31.2 ps
     - +13.6 / +21.9 / +33.9 ps
   * - Ready and valid outputs, arrival against 1.0 at SS
     - 32.0 (``cp1_ready``) to 85.1 ps (``delta_ready``) earlier
     - 62.9 (``cp2_ready``) to 92.3 ps (``cp1_ready``) earlier
   * - ``clk`` at the port registers, SS / TT / FF
     - 226 / 169 / 137 ps
     - 283 / 215 / 178 ps
   * - Port skew, clock skew
     - 38.2, 55.2 ps
     - 42.7, 62.1 ps
   * - SRAM clock lead over the register mean at FF
     - 54.3 to 66.7 ps
     - 39.7 (log bank 0) to 85.2 ps
   * - SLVT share of the placed cells
     - 4.7%
     - 6.5%
   * - Static drop at the workload power and at 1.25 times it
     - 1.313% and 1.64% (VDD)
     - 1.269% and 1.59% (VSS)
   * - Wire
     - 507,957 um
     - 514,063 um

The ten ports' arrival against release 1.0 at SS, in ps (a negative change
is earlier): ``wb_tready`` -82.5, ``delta_ready`` -90.9, ``cp0_ready`` to
``cp3_ready`` -91.9, -92.3, -62.9, -68.2, ``eg0_valid`` to ``eg3_valid``
-68.5, -65.1, -65.0, -82.1.

The gated branches put a gate and its own subtree between the trunk and
most flops, so the insertion delay at the registers grew by 41 to 57 ps
at each corner, and the tree and the hold repair that follows it took
67 and 116 um2 more. The routed layout stays under 54% by 0.15 points.
The register mean moved later at FF by more than the SRAM taps, which the
tree stage chooses at SS: log bank 0 is now clocked 39.7 ps ahead of the
register mean at FF, 0.3 ps short of the plan's 40 ps, and log bank 1 40.3
ps. Sign-off's hold check into the SRAMs passes (worst hold +13.6 ps over
the whole block), so the shortfall is against the plan's margin and not
against a limit; it is listed open.

Not run for 4.2: power at 850 MHz, and the DRC deck beyond the draws of
run ``d08``.
