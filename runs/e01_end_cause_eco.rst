e01, e02: the end-cause ECO on the routed release 1.0
=====================================================

Release 1.1 adds ``STATUS[10:8]``, the reason why the flush stopped taking
data (specification, "End cause"). It is a functional ECO on release 1.0's
final database: the RTL, constraints, flow scripts and synthesis script of
1.0 stay as tagged, ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to
a copy in ``build/eco/src``, and ``make eco-layout`` runs the ECO scripts in
``eco/`` on ``build/phrae_plp/final.odb``. Release 1.0 has no spare cells, so
this is an all-layer ECO: new cells are placed in the rows and every layer
may be routed again.

The ECO
-------

The patched copy is synthesized with the release's script. Its netlist has
five registers more than 1.0's (12,526 against 12,521): ``end_cause[2:0]``
and the two stripe-check reasons ``precheck_no_dies`` and
``precheck_no_budget``, all in ``u_scheduler``. Three released registers get
a new next state, ``status_words[10:8]``, which 1.0 held at zero with tie
cells. ``eco/cones.py`` walks back from the data input of each of these eight
registers in the flattened patched netlist to registers, macros and ports,
skipping buffers, and writes the cone as edits for the router.

.. code-block:: text

   cones: 8 registers (5 new), 276 cone cells, 282 nets, 255 boundary pins
   ECO sweep: 3 cells removed: u_scheduler/status_words\[10\]$_DFF_P__6607, ...
   ECO scan: u_scheduler/end_cause\[0\]$_SDFFE_PP0P_ into chain 5 after ...stripe\[5\] (23.1 um)
   ECO scan: u_scheduler/end_cause\[2\]$_SDFFE_PP0P_ into chain 5 after ...end_cause\[0\] (0.4 um)
   ECO scan: u_scheduler/end_cause\[1\]$_SDFFE_PP0P_ into chain 4 after ...busy (12.6 um)
   ECO scan: u_scheduler/precheck_no_budget$_SDFF_PP0_ into chain 3 after ...pick_state\[2\] (1.1 um)
   ECO scan: u_scheduler/precheck_no_dies$_SDFF_PP0_ into chain 2 after ...status_words\[6\] (6.3 um)
   ECO hold: 1 delay cells on patch paths

The edit stage (``eco/edit.tcl``) creates the 276 cone cells and the five
flops as their scan twins (SDFHx1), connects them to the released nets, moves
the three data inputs, and removes the three tie cells that then drive
nothing. New cells start at the mean place of the cells they connect to and
are legalized with every released cell locked. Each new flop joins the clock
leaf of the nearest released flop that ``clk`` reaches with no clock gate on
the way (``clknet_leaf_62_clk`` and ``clknet_leaf_63_clk``). The flops go into
chains 2 to 5 after the nearest released flop whose output feeds the next
scan input directly; chains 3, 4 and 2 took one flop each and got an inverter
after it, so that every chain still repeats ``scan_in`` unchanged. The clk
chains are now 801 to 803 flops long, within the two flops that the ECO
allows. Every net whose pins changed loses its wires and is routed again
incrementally.

The repair stage (``eco/repair.tcl``) repairs setup with every released cell
untouchable (nothing to repair) and hold by hand: the one patch endpoint under
the 8 ps margin at FF, the scan link from ``end_cause[1]`` to
``stripe[0]`` at +5.9 ps, got one delay cell and reads +13.5 ps. The first
attempt let the timer's own hold repair run, and it put 82 delay cells on
released scan and SRAM paths across the die that it read under the margin on
the incremental routes; those paths were signed off without them, so the
stage now buffers only paths through the patch. The release's finish script
fills the rows and writes the final database.

The equivalence check (``make eco-equiv``) proved the ECO netlist, written
after the scan stitch, equal to the patched RTL (EQUIVALENT, exit 0) before
and after the fix below.

Run e01: the first sign-off of the ECO
--------------------------------------

``signoff run signoff/phrae_plp_eco.toml --only logic,timing,layout,decks``
on the layout of commit 96928b5:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 596 s
   FAIL  electrical   12 of 13 items passed, 1011 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Everything else passed. The patch's reset cone (the test-mode reset bypass)
read ``rst_n`` and ``test_mode``, and the cone copy took ``rst_n`` straight
from the port net, beside its port buffer. Commit 1f375b4 makes a cone meet
an input port behind its port buffer, as the released logic does.

Run e02: the whole sign-off of the ECO
--------------------------------------

``make eco-signoff SIGNOFF_FLAGS=--record`` on the layout of commit 1f375b4,
with the ECO's views in ``views/``:

.. code-block:: text

   FAIL  lock         0 of 1 items passed, 4 s
           fail files: 1 of 46 locked files are missing or changed: flow/scripts/picture_placement.py
   PASS  rebuilt      4 of 4 items passed, 9 s
   PASS  frozen       7 of 7 items passed, 617 s
           note: placement: frozen.except allows 3 changes
           note: clock_tree: frozen.except allows 5 changes
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL phrae_plp-eco (not signed off): 29 passed; failed: lock; not applicable: antenna, levels, faults, record

Every check but the lock passed. The lock failed because the placement
picture script, one of release 1.0's locked flow scripts, had been given an
option to draw the ECO's cells on top; commit a416668 restored it as
tagged. The run's figures were recorded, and every own check passed on the
ECO layout: floorplan, clock report, scan shift through all 16 chains (801
to 803 flops on ``clk``, 490 on ``pclk``) and its cut-chain case, the
four-state reset check of the patched RTL, and the read-back of the views
(every interface within 2.3 ps of flat sign-off) with its two cases. The
whole sign-off from a clean checkout follows as run ``s06``.

Frozen figures (sign-off, against release 1.0's final DEF): 285 cells added
(276 cone cells, 5 flops, 3 chain inverters, 1 delay cell), 3 removed (the
tie cells), 0 resized, 0 moved, 612 nets routed again. The pins, pin order,
outline and placement of the release are kept, and the clock tree but for
its five new sinks.

Before and after
----------------

Release 1.0 is run ``s04`` (the same figures as its release run ``s05``),
the ECO is run ``e02``. Slack in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``s04``)
     - 1.1 ECO (``e02``)
   * - func SS setup / hold
     - +134.4 / +27.1
     - +133.5 / +27.0
   * - func TT setup / hold
     - +254.0 / +19.3
     - +253.9 / +19.3
   * - func FF setup / hold
     - +316.4 / +13.3
     - +316.1 / +12.9
   * - shift SS setup / hold
     - +182.1 / +27.1
     - +175.7 / +27.0
   * - shift TT setup / hold
     - +368.9 / +19.3
     - +364.4 / +19.3
   * - shift FF setup / hold
     - +415.0 / +13.3
     - +411.7 / +12.9
   * - Cells placed
     - 60,552
     - 60,834
   * - Utilization, routed
     - 55.6%
     - 55.7%
   * - ``clk`` insertion at SS / FF, skew
     - 239.3 / 145.4 ps, 36.5 ps
     - 239.3 / 145.4 ps, 36.5 ps
   * - Power on the workload, TT
     - 75.68 mW
     - 75.68 mW
   * - IR drop at the workload, 1.25 times (VSS)
     - 1.152%, 1.440%
     - 1.152%, 1.440%
   * - Stock DRC markers in the default draw
     - 100,124
     - 100,354

The worst shift-mode setup path is still the test-mode reset path from
``rst_n`` to ``u_scheduler/app_data[16]``; it lost 6.4 ps to the load that
the patch's reset cone adds behind the port buffer. The worst hold path at FF
is now ``status_words[0]`` to the scan input of ``port_found[0]`` at +12.9 ps,
a released path that was not among 1.0's three worst (+13.8 ps or more); the
ECO did not route its net again, so the loss of about a picosecond comes from
its surroundings (the clock leaves that took the new flops, or neighbouring
wires). The new scan link from ``end_cause[2]`` to ``complete_stripe[13]`` reads +13.7 ps.
Every figure meets the ECO's goals (setup at most 23.5 ps and hold at most
5 ps worse than 1.0 in each mode).

One interface change shows only in the views' read-back, not in the worst
slacks. The worst output setup path of the ready and valid outputs
(``wb_tready``, ``cpN_ready``, ``egN_valid``) starts at the core reset
synchroniser ``u_core_reset/stage[1]``, which gates them in reset. The patch's
reset cone takes that register's output as it stands in the patched netlist,
so the ECO hung one more load, with a wire to the scheduler's area, on the
synchroniser's own output net (three loads before, four after). These outputs
now read +248.6 to +249.9 ps of setup slack at SS against their budget, up
to 41.6 ps less
than in release 1.0 (29.5 ps less at TT, 21.3 ps at FF); flat sign-off and
the rebuilt models agree on it within 0.5 ps. A cone that joined the reset's
buffer tree nearer its own cells would have avoided it; that was found after
the ECO's sign-off and is left as it is, since the outputs keep a large
margin.

Bench, coverage and mutants on the patched RTL
----------------------------------------------

The nine bench runs pass (1,000 beats per 1,000 cycles, latency 5 cycles).
Coverage is 99.85% of lines and 98.90% of branches: the new lines not
reached are the cause taken when the stripe check after the reservation
fails, a branch that no run reaches in 1.0 either, because it needs the
budget or log room to change in the four cycles between the two checks.
Mutants: 30 of 30 and 20 of 20 caught. Four planted faults in the new logic
were tried on a scratch copy of the RTL: wb_end ahead of the last-page flag,
budget and log codes swapped, and the dies check ignored were each caught by
the budget, busy or core-reset runs. The fourth, a cause not cleared on
arming, cannot be seen at the ports: a flush only leaves done through a core
reset, which clears the cause, so the cause is always zero when an arm
happens.

What the bench found
--------------------

Two findings of the bench's author were settled in the documents, not in
the RTL:

* After a core reset alone, ``STATUS`` keeps the last image from the core
  until the core sends a new one; only bits 5 and 2 come from the APB side.
  The interface description said the register reads 0x24 while the core is
  in reset, which holds only after power-on. Release 1.0 behaves the same.
  The text is corrected, and the bench accepts the old cause or 0 in the
  first read after a core reset and requires 0 once a new image has come.
* The next stripe's check runs while the page that filled the open stripe
  still streams. When that page is the last one, or ``wb_end`` is high at
  the next boundary, a failed check still gives 3, 4 or 5, so firmware is
  told "cut short" for a drained buffer (case ``last_page_fills_stripe``).
  The answer errs on the safe side, and codes 1 and 2 always mean drained;
  the specification says so.

Not checked
-----------

The DRC deck draws 90 of 450 windows a run; which draws held the new cells
and rerouted nets is in run ``d02``. The SRAM figures rest on typical-only
models and assumed power, as in release 1.0.
