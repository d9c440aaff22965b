Design review
=============

The plan was reviewed against the requirements before design work, by
readers who had no part in it, and a second set of cases was later raised
from the plan alone. Each row gives the failing case, its severity, the fix
now in the specification, and the bench run (``+test=NAME``) or flow run that
covers it. A row whose run has not yet passed says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Power fail with an empty write buffer: no page arrives, so no map page
       is written and ``flush_done`` never rises.
     - high
     - West input ``wb_end``; the flush ends at a page boundary while it is high.
     - ``logfull`` (second phase)
   * - R2
     - Nothing frees log entries in normal operation, so the FTL stalls after
       1,024 appends.
     - high
     - ``RETIRE`` register; map pages only after ``power_fail``.
     - ``logfull``
   * - R3
     - Log full at a stripe boundary deadlocks a waiting map page.
     - high
     - Map pages take any healthy idle die; a stripe opens only with log room
       for its records; records are appended at completion, so a map page
       never waits on data.
     - ``busy`` (second phase), ordering model
   * - R4
     - High-water mark too high for two program times of appends.
     - high
     - Mark at ``1024 - 3*NUM_DIES - 2``, 926 entries at 32 dies (lowered
       again by case C6 below).
     - ``workload``, ``busy``
   * - R5
     - A data page fails and the stripe and map wait for it forever.
     - high
     - Stripe width from healthy dies; a failed data page counts as complete;
       its die leaves later stripes.
     - ``failures``
   * - R6
     - Core-only reset leaves the core on the default budget.
     - high
     - Configuration-needed level from the core; full image after every core
       reset; fields-written mask after an APB reset.
     - ``corereset``, ``apbreset``
   * - R7
     - Synchronous resets behind clock gates with no reset term.
     - medium
     - Every clock gate is enabled while its domain's reset is active.
     - ``corereset`` (ports stalled through reset); four-state reset simulation
   * - R8
     - Budget check misses the stripe's own map page and any reissue.
     - medium
     - Stripe reservation covers its pages, pending and triggered map pages,
       the final map page and one spare.
     - ``budget``
   * - R9
     - Stripe ``s+2`` overwrites undrained parity of stripe ``s``; a failed
       parity page has no source.
     - medium
     - Accumulator released on parity done; the next user waits; failed parity
       issued again from the accumulator.
     - ``busy`` (first phase), ``failures``
   * - R10
     - A registered ready accepts a beat on the edge where reset takes effect;
       completions had no ready.
     - medium
     - Every ready and valid output is ANDed with its raw reset pin;
       ``cpN_ready`` added.
     - ``corereset``, ``apbreset``, ``apb``
   * - R11
     - One IR source point per bump on thin M9 over-estimates drop.
     - medium
     - Bump origin fixed; each pad over two straps of its rail; source points
       along the straps under the pad.
     - Run ``s04`` dropped 1.15% (VSS) at the workload power and 1.44% at
       1.25 times it, against 3%, as ``s02`` and ``s03`` did at 36 dies. An
       estimate, since the SRAM power is assumed and partly counted twice
       (see :doc:`floorplan`, "Power and IR drop").
   * - R12
     - Early SRAM clock of 60 ps leaves too little hold at FF.
     - low
     - Offset about 75 ps at SS; room for a hold buffer on each SRAM input.
     - FF hold after the clock tree. At 36 dies parity pair 0 led by only
       39.1 ps at FF (``s02``), so ``s03`` drove the SRAM taps from BUFx12f.
       In ``s04`` the SRAM clocks lead the registers' mean by 87.7 to
       103.3 ps at SS and 48.9 to 64.8 ps at FF, with hold met (+13.3 ps
       worst at FF, +19.3 ps into an SRAM).
   * - R13
     - Four ports cannot be busy at once, so the stated peak cannot occur.
     - low
     - The finding was wrong. Under back-pressure a port holds the last
       beats of a data page while the next data page, a parity page and a
       map page use the other three. The locked workload keeps every port
       ready and never has four busy, so a bench of our own holds three
       such tails and gives a 2,059 ns window with all four ports busy, and
       sign-off's power and IR checks run on it.
     - ``make peak-power`` (run ``s22``: 81.26 mW, drop 1.62% on VSS at 1.25 times it),
       ``make peak-power-case``
   * - R14
     - The kit's macro model ORs writes.
     - low
     - The project's own behavioural models of both macros.
     - every run
   * - R15
     - Recovery could not find a stripe's pages; a late completion after a
       core reset is taken for a new page.
     - low
     - Stripe record at parity done; completions dropped for idle dies and
       while disarmed.
     - ``failures``, ``corereset``, ``backpressure``

Second review
-------------

The second set of cases was raised later from the plan alone. Each is
fixed in the specification and covered as below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A slow die fails after every other healthy die took a page of the next
       stripe, so its parity page has no die; likewise a failed parity page of
       a full stripe.
     - high
     - Parity, first issue or reissue, takes any healthy idle die when no
       unused one remains.
     - ``failures``
   * - C2
     - A map page completes holding a failed data page's record while the
       stripe's parity page can still fail.
     - high
     - Records are appended at completion; a failed page's record and the
       stripe record only when parity is programmed.
     - ``failures``, ordering model
   * - C3
     - A core reset shorter than a ``pclk`` cycle is missed by the APB side.
     - high
     - Configuration-needed is a level held until an image is taken.
     - ``corereset``
   * - C4
     - A core reset during a flush restores spent budget and lets an old
       completion finish a new page.
     - high
     - The core comes up disarmed, drops completions, and needs software to
       write budget and start page and arm again.
     - ``corereset``
   * - C5
     - The stripe check misses the previous stripe's unissued parity page.
     - medium
     - Each stripe reserves all its pages at opening; new stripes are checked
       against the unreserved budget.
     - ``budget``
   * - C6
     - The high-water mark ignores the whole-stripe reservation, so full rate
       stops.
     - medium
     - Mark counts reserved entries and is lowered to ``1024 - 3*NUM_DIES - 2``
       (926 at 32 dies); the workload crosses it.
     - ``workload``

Spare cells review (release 2.0)
--------------------------------

The plan for release 2.0's spare cells was reviewed by working a
metal-only fix in each region and by going through the test and
equivalence checks and the area, row and chain budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Every spare flop is on ``clk``, so a fix that adds a ``STATUS`` bit
       readable over APB finds no ``pclk`` capture flop, and moving a
       spare's clock to ``pclk`` is a clock edit that puts a ``pclk`` flop
       on a ``clk`` chain.
     - high
     - The six clusters over the APB registers and the crossings hold one
       ``pclk`` and one ``clk`` flop. The ``pclk`` spares join ``pclk``
       before the tree and chain 15, now 496 flops.
     - Floorplan check (``pclk`` spares in ``spare_03``, ``04``, ``17``,
       ``18``, ``31``, ``32``); scan shift through chain 15 with them;
       the fix worked through in run record ``s08`` (``STATUS[11]`` from
       one spare AOI21; this netlist keeps a ``pclk`` capture flop for
       every status bit, so that fix needs none), and made in release 2.1
       from an AND2 and an AOI21 of cluster 19, read over APB through the
       kept ``pclk`` flop (runs ``e03`` and ``s10``)
   * - S2
     - A check that wants every spare input tied and every output open
       rejects the first ECO that uses a spare, and the base release too,
       since a spare flop's clock and scan pins are not on ties.
     - medium
     - The check holds only unused spares (combinational inputs and flop D
       on their own cluster's tie, outputs open), and takes an ECO's list
       of used spares, which must match exactly.
     - ``make check-spares-case`` (cluster removed, input floating, spare
       used off the list, and the same spare passing with its list); the
       first three are also sign-off faults. Release 2.1's layout passes
       with its list of two used spares, and ``make eco-spares-case``
       fails it with one left off
   * - S3
     - About 150 spare flops with no RTL register reach the equivalence
       checks; if they refuse unpaired registers every landing fails, and
       nothing pairs a used spare with its new register.
     - medium
     - Equivalence in CI and in sign-off shown passing on a netlist with
       the spares before the spare stage landed. No tool needed the spares
       taken off a copy. A used spare is paired by name in a later ECO.
     - CI's equivalence of the global placement with the spares
       (EQUIVALENT, exit 0); sign-off's equiv and rtl on the routed layout
       with the spares (runs ``p05`` and ``s09``); release 2.1's ECO
       netlist, with two spares used and the rest unpaired, against the
       patched RTL in ``make eco-equiv`` and in sign-off (runs ``e03`` and
       ``s10``)
   * - S4
     - No clusters in the channel between the facing log banks, so a fix in
       the map page header logic is 25 to 40 um from the nearest spare.
     - low
     - A column of four clusters on the log channel's centre line, 74
       clusters in all.
     - Floorplan check: largest distance from a placed cell to a full
       cluster 14.5 um (bar 15 um)

Both modes in the flow (release 3.0)
------------------------------------

The plan for release 3.0, which times both modes in the flow and holds the
ready and valid outputs to release 1.0's slack, was reviewed against the
constraints, the flow settings and the records of releases 1.0 to 2.1, with
the floors and port figures computed again.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A repair-only budget tighter by the slack that 2.0 lost leaves
       ``cp2_ready`` with +211.5 ps on 2.0's layout, far above the 10 ps
       repair margin, so the repair does nothing; ``wb_tready`` and
       ``delta_ready`` gained in 2.0, so theirs would loosen.
     - high
     - The ports' repair reads each of the ten outputs with the
       specification's budget raised by release 1.0's whole flat slack at
       that port (``flow/repair_ports.sdc``), in the functional mode
       alone; sign-off keeps the specification's budgets.
     - The repair logs of run ``r03`` (ten violating ends at placement);
       flat slack of the ten ports against run ``s04`` and the port check
       against release 1.0's table (runs ``r03``, ``s13`` and ``s14``)
   * - T2
     - With budgets that make the repair act, 2.0's third attempt rebuilt
       the shared core reset tree and left func SS at +124.7 ps and the
       test-mode reset at +75.3 ps, both above the repair margin, so a
       four-scene repair alone would accept the same moves.
     - high
     - The port gate term gets its own copy of the reset gate, found by
       query after placement; while the ports are repaired the register
       reset tree and every cell outside the ports' cones are held; every
       repairing stage compares each scene with its floor and stops
       under it.
     - Per-scene stage reports and ``make check-floors-case`` (run
       ``r02``); sign-off slack in both modes against the floors (runs
       ``s13`` and ``s14``)
   * - T3
     - Two percent of the ``clk`` period is 200 ps in shift mode, the
       shift floor stood at both +200.3 and +223.8 ps, the views' 1.0
       port figures come from run ``s07`` and not ``s04``, and two cell
       baselines were in use.
     - medium
     - Floors in ps: func SS at least +144.4, shift SS at least +200.3, FF
       hold at least +8.0 in each mode (23.5 and 5 ps off run ``s08``);
       flat port figures from ``s04``, the views' from ``s07``
       (``tests/cases/ports_1_0_slow.tsv``); cell baseline 48,080 from the
       sign-off record.
     - Release 3.0's sign-off goals (``signoff/phrae_plp.toml``) and the
       port check (runs ``s13`` and ``s14``)
   * - T4
     - The scene table gave ``shift_fast`` the scan hops, but shift mode
       holds ``scan_en`` at 1 and functional mode leaves it free, so scan
       hops are already timed in ``func_fast``.
     - low
     - The shift scenes add only the test-mode paths from ``rst_n`` and
       ``presetn``; the first four-scene run lists the endpoints they add.
     - Run ``r02``: three endpoints timed only in shift mode, and 12,439
       register inputs that the reset pins reach only in shift mode

The 1.0 GHz grade (release 4.0)
-------------------------------

The plan for release 4.0, which runs ``clk`` at 1,000 ps with every other
limit as before, was reviewed against the egress unit's handshake and the
flow's and sign-off's port figures of release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Registering ``egN_ready`` before the egress clock gate's enable (3.0's
       worst path at the tree stage) makes the output register that holds
       beat k after a stall see last cycle's low ready on the edge where the
       beat is taken, so it keeps beat k and sends it again.
     - medium
     - ``egN_ready`` stays unregistered. The gate's enable is reset, a
       crossbar load, or a beat in the crossbar or skid register, all
       registered, and ``egN_ready`` selects load or hold at the output and
       skid registers' inputs (commit 843919e).
     - The locked bench's backpressure and workload runs on the changed RTL
       (13 of 13 at 1.0 ns); ``eg0_ready``'s path at the tree stage before
       and after, +56.9 ps to the gate enable and +89.1 ps to an output
       register (run ``r06``)
   * - U2
     - The flow read the ready and valid outputs about 30 ps worse than
       sign-off (``eg0_valid`` +313.0 against +342.5 ps), although both read
       the same constraints and reference; moving the flow to another
       reference would part it from sign-off and keep the cause unknown.
     - medium
     - The flow reads its constraints again on the wires that it times, so
       the reference register is picked as sign-off picks it, and reads the
       ports from the reference's late arrival without reconvergence credit,
       as sign-off does; the constraints' reference is unchanged.
     - Run ``r05``: both timers' lines for ``eg0_valid`` at SS, TT and FF on
       release 3.0's layout, and the ten ports within 3.2 ps of sign-off
       (``delta_ready`` 6.6 ps) after the change

Release 4.1
-----------

The plan for release 4.1, an area recovery of the 1.0 GHz grade to the
specification's 54% on the routed layout, was reviewed against release
4.0's sign-off figures and the floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The budget took sign-off's ``cell_area_um2`` to count the taps and
       not the spares; it is the reverse, so a goal of 8,307.1 um2 would
       pass a layout at 54.04%.
     - high
     - ``cell_area_um2`` counts the standard cells and the spares. Its goal
       is 54% of the core less the macros and taps, 8,290.8 um2.
     - Run ``r07``: on 4.0's final layout sign-off's figure plus taps and
       macros is 56.3399% against the floorplan check's 56.34% and
       ``utilisation_pct`` 56.33997; the same sum holds on release 4.1's
       layout (run ``s18``)
   * - V2
     - The floorplan check passed anything from 50% to 58% and printed one
       decimal, so it passed 4.0 at 56.3% and would print 54.04% as 54.0%.
     - high
     - The check fails a layout above 54.00% compared unrounded, keeps the
       50% lower bound, and prints two decimals (commit 4c1dbe6).
     - ``make check-utilization-case`` (CI and the own checks) and the
       sign-off fault ``utilization_above``: copies of the build's own
       layout filled to 54.01% and to 56.34% (4.0's figure) both fail for
       their utilization
   * - V3
     - Ideas judged at placement, before the tree and the hold repair,
       route about 1.5 points higher and spend an attempt.
     - medium
     - Per-stage targets from the trial's growth (52.42% at placement,
       53.52% after the tree, 53.87% on the global routes), and every
       trial taken on to the routed layout, where the goal is judged.
     - Runs ``r07`` (targets) and ``r08`` (utilization of every trial and
       attempt at each stage)
   * - V4
     - A buffer's credit count was offered as a lever, but the egress data
       buffer's 8 beats cover a 5-cycle credit loop and show at
       ``wb_tready`` under backpressure.
     - medium
     - The data buffer keeps 8 beats. Only the record queue is cut, to
       ``NUM_DIES + 2`` entries, with the bound derived in the
       specification and asserted in the scheduler in every bench run
       (sign-off refuses a bench file that binds into the design).
     - Locked bench 13 of 13; ``make port-trace``: every locked bench run's
       ports equal release 4.0's at every edge of both clocks, and
       ``port-trace-case`` fails on a late ``flush_done``; the bound's
       assertion (at most 2 records held in any bench run)
   * - V5
     - The plan put about two points of repair growth after 1.0, but 1.0
       already routed 1.4 points above its placement, and 4.0 without its
       spares is only 132.8 um2 above 1.0.
     - low
     - Causes restated release by release from the sign-off figures; 4.1
       must end at least 677 um2 below 1.0's layout.
     - Run ``r07``'s table of 1.0, 2.0, 3.0 and 4.0 by class; release 4.1
       ends 985.3 um2 below 1.0 (run ``s18``)

Release 4.2
-----------

The plan for release 4.2, clock gating of the armed state to half of
release 4.1's standard-cell power with every 4.1 goal kept, was reviewed
against release 4.1's RTL and sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Gates opened only in reset or from the synchronised ``power_fail``
       lose loads that 4.1 makes while armed: ``free_budget`` loads on the
       edge where the synchroniser rises and the precheck reads it on the
       next, the arm image loads ``budget_left``, and ``DROPPED`` counts
       completions while disarmed.
     - high
     - A gate closes only in cycles in which its registers would reload
       their own value in 4.1, with an enable that ORs the events changing
       the group. The free budget, log use, healthy counts, precheck, open
       checks and ``unpaged_open`` stay on the free clock; ``budget_left``
       is behind the engine gate, which opens on every image; ``DROPPED``
       on every completion.
     - Locked budget, apb and corereset runs (13 of 13); ``make
       port-trace`` against release 4.1's RTL in every locked run; ``make
       equiv-unit``: egress, stream, ingress, delta log and crossings
       proved equal to 4.1's from reset; the scheduler undecided (exit
       2), listed open (run ``r10``)
   * - W2
     - A 2% match on total power is 7.4% of the standard cells, and the
       full-rate window weighs the groups unlike an armed one.
     - medium
     - The logging figure is sign-off's own, from a second configuration
       on the ``logfull`` run's armed window. The project's script is used
       for the quiet profile alone, after it matched sign-off's clock,
       register and combinational groups each within 2% on both windows.
     - Run ``r09``: every group within 0.02% on both windows;
       ``make armed-power-calibrate`` in the own checks
   * - W3
     - A gate per record queue entry adds 33 clock gate pins, about 40 uW,
       while the 34 entries idle together while armed.
     - low
     - One gate for the queue, open on reset, arming or a push; a gate per
       entry only in the egress data buffer (160 bits an entry).
     - Gates table in the specification; armed power by group in runs
       ``r10`` and ``s20`` (the queue's gate is one of 67 gate cells; the
       scheduler takes 0.45 mW quiet)
