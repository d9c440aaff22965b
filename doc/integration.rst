Integration notes
=================

Phrae-PLP is the power-loss-protection flush engine of the controller, a flat
hard block ``phrae_plp`` of 292.464 by 149.04 um in ASAP7 with twelve SRAM
macros inside. The write-buffer manager and the FTL connect on its west edge,
the four channel controllers on its east edge, and the APB bus, clocks,
resets, power fail and scan on its north edge. When ``power_fail`` rises it
streams the write buffer to the flash dies as 16 KB pages with XOR parity,
writes its map log after them, and raises ``flush_done``.

These notes are written for the owner of the controller's top level. They
describe release 4.3. Figures that belong to a layout come from run
``s22``, the record run of release 4.3, repeated by its release run
``s23``; where a section gives an older release's figure, it names that
release's run. Ports, pins, outline, bump grid, power grid, modes and port
budgets are those of releases 1.0 to 3.0.

Release 4.3
-----------

Release 4.3 is release 4.2 with its RTL repaired. For the top level it is
release 4.2's block with new timing models and a new GDS:

* Ports, pins, pin order, outline, bump grid, power grid, modes, port
  budgets and the constraints are those of release 4.2. The LEF abstract
  is byte for byte 4.2's.
* The ports behave as the specification and the interface notes now state,
  which differs from release 4.2 where the repairs act:

  * ``delta_ready`` is low from the cycle after each page completion until
    that completion's records are in the log, six cycles for a programmed
    data page, so an engine record comes before every delta taken after
    its completion; a delta taken in the completion's own cycle comes
    before those records.
  * After a core reset alone, ``STATUS[5]`` and ``STATUS[2]`` rise however
    short the reset was, an ARM written before ``STATUS[2]`` has fallen is
    never taken, and the status registers never show a cleared image.
    Before the first image after power-on ``STATUS`` reads 0x24 (release
    4.2 read 0x04).
  * A flush starts no earlier than seven ``clk`` cycles after the last
    configuration image.
  * Parity, map and data pages go to other dies and ports than in release
    4.2 where the die picks were repaired, and two lost stripes are
    released oldest first. Release 4.2 could hang, or stall the stream, in
    those cases.

  No locked testbench run shows release 4.2's value on every port at every
  edge any more: compared with release 4.2's RTL, each of the nine runs
  first differs at ``delta_ready`` after a completion or at ``STATUS``
  after reset. What holds is that every locked run passes with release
  4.2's totals and figures (1,000 beats per 1,000 cycles, latency 5), and
  that each repair's directed runs pass on this RTL and fail on release
  4.2's (``make repairs`` and ``make repairs-case``, run ``r11``).
* Timing models. All three were rebuilt from the new layout and replace
  release 4.2's. Read back in a placeholder top at 1,000 ps, every
  interface's worst setup and hold slack lies within 2.7 ps of the
  block's flat timing (see "Views").
* Outputs. The ten ready and valid outputs leave earlier than in release
  1.0, counted from the budget's reference at SS, by 53.2 ps
  (``cp2_ready``) to 72.2 ps (``cp0_ready``); release 4.2 gave 62.9 to
  92.3 ps.
* Insertion delay. The mean ``clk`` arrival at the port registers is
  239 ps at SS (179 ps at TT, 147 ps at FF), against 283, 215 and 178 ps
  in release 4.2, with every port register within 15.5 ps of it at SS. A
  top that balances its registers to the block's clock pin must take the
  new insertion from the models.
* SRAM clocks. The twelve macros are clocked 86 to 100 ps ahead of the
  register mean at SS and 49.9 to 63.1 ps at FF.
* Power. The full-rate flush takes 80.4 mW at TT on the locked workload's
  window and 81.3 mW with all four ports busy (see "Power"); the static
  drop at 1.25 times the four-port power is 1.62%. While armed, the
  standard cells take 4.43 mW logging and 3.34 mW quiet (release 4.2:
  4.35 and 3.22 mW), nearly all of the difference in the clock network.

Release 4.2
-----------

Release 4.2 is release 4.1 with the armed state clock-gated. For the top
level it is release 4.1's block with new timing models and a new GDS:

* Ports, pins, pin order, outline, bump grid, power grid, modes, port
  budgets and the constraints are those of release 4.1. The LEF abstract
  is byte for byte 4.1's.
* Registers and ports behave as in release 4.1: every run of the locked
  testbench shows the same value on every port at every edge of ``clk``
  and ``pclk`` on both releases' RTL.
* Armed power. While the engine is armed and the FTL logs deltas, the
  block's standard cells take 4.35 mW at TT (release 4.1: 12.11 mW), and
  3.22 mW armed with no FTL traffic (4.1: 11.17 mW); the SRAMs are
  reported apart. The specification's section "Armed power" defines both
  profiles. Power on the full-rate flush is 80.6 mW (4.1: 83.3 mW), the
  figure that sizes the grid.
* 42 clock gates in the RTL (4.1: 17), placed at their flops and cloned
  where the flops lie apart, 67 gate cells in the layout. Scan: each gate
  passes the clock while ``scan_en`` is high, so shift is unchanged; the
  chains keep their ports, with a new order inside, and a tester's scan
  patterns must be generated again from the final netlist.
* Insertion delay. The gated branches add a stage of the tree: the mean
  ``clk`` arrival at the registers is 283 ps at SS (215 ps at TT, 178 ps
  at FF), against 226, 169 and 137 ps in release 4.1; ``pclk`` 100 ps at
  SS. The port registers of ``clk`` lie within 42.7 ps of their mean at SS
  (at most 50 ps). A top that balances its own registers to the block's
  clock pin must take the new insertion from the models.
* Timing models. All three were rebuilt from the new layout and replace
  release 4.1's. Read back in a placeholder top at 1,000 ps, every
  interface's worst setup and hold slack lies within 2.2 ps of the
  layout's flat sign-off.
* Outputs. The ten ready and valid outputs leave earlier than in release
  1.0, counted from the budget's reference at SS, by 62.9 ps
  (``cp2_ready``) to 92.3 ps (``cp1_ready``); release 4.1 gave 32.0 to
  85.1 ps.
* SRAM clocks. The twelve macros' clock pins stay ungated and are
  clocked 86 to 136 ps ahead of the register mean at SS and 39.7 (log bank
  0) to 85.2 ps at FF; the plan asked for at least 40 ps at FF, and
  sign-off's hold checks into the macros pass.
* The static drop is 1.269% at the workload power, an estimate as before.

Release 4.1
-----------

Release 4.1 is release 4.0's 1.0 GHz grade in less area: its routed
layout fills 53.26% of the core against 4.0's 56.34%. For the top level it
is release 4.0's block with new timing models and a new GDS:

* Ports, pins, pin order, outline, bump grid, power grid, modes, port
  budgets and the constraints are those of release 4.0. The LEF abstract
  is byte for byte 4.0's.
* Registers and ports behave as in release 4.0: every run of the locked
  testbench shows the same value on every port at every edge of ``clk``
  and ``pclk`` on both releases' RTL. One case that the testbench does not
  reach is now handled: when both parity accumulators have lost their
  parity page as the flush drains, release 4.0 queued only one of the two
  stripe records and never raised ``flush_done``; release 4.1 appends the
  older stripe's record first and the newer one a cycle later, and ends.
  The lost-stripe bench hangs the same way on the RTL of releases 1.0,
  2.0 and 3.0 and on the patched RTL of 1.1 and 2.1, so every release
  before 4.1 carries the hang.
* Inside, the record queue holds 34 entries in place of 64, synthesis may
  use the kit's fractional-drive cells, and the scan chains are ordered
  leaf by leaf after the tree is built. The chains keep their ports, but
  hold 797 or 798 flops (0 to 14) and 496 (15), with a new order inside.
  A tester's scan patterns must be generated again from the final
  netlist.
* Timing models. All three were rebuilt from the new layout and replace
  release 4.0's. Read back in a placeholder top at 1,000 ps, every
  interface's worst setup and hold slack lies within 3.5 ps of the
  layout's flat sign-off.
* Outputs. The ten ready and valid outputs leave earlier than in release
  1.0, counted from the budget's reference at SS, by 32.0 ps
  (``cp1_ready``) to 85.1 ps (``delta_ready``), less early than in 4.0
  (52.3 to 101.0 ps) but still within every budget the top was given.
* The reference register of the port budgets: the slow model gives 196.6
  and 231.9 ps early and late for ``clk`` (release 4.0: 202.2 and
  240.6 ps).
* Insertion delay. The mean ``clk`` arrival at the port registers is
  226 ps at SS (169 ps at TT, 137 ps at FF); ``pclk`` 87 ps at SS. The port
  registers of ``clk`` lie within 38.2 ps of their mean at SS (at most
  50 ps).
* Power on the workload is 83.3 mW at TT and 1.0 GHz (4.0: 84.4 mW), of
  which sign-off puts 60.8 mW in the SRAMs as before. The static drop is
  1.313% at the workload power and 1.64% at 1.25 times it, on VDD. Power
  and drop are estimates.

Release 4.0
-----------

Release 4.0 is the 1.0 GHz speed grade of the block. For the top level it
is release 3.0's block with a faster core clock, new timing models and a
new GDS:

* The grade. ``clk`` runs at 1,000 ps in functional mode, with 35 ps of
  setup and 8 ps of hold uncertainty and 5% derate as before. ``pclk`` and
  both clocks in shift mode are unchanged. The port budgets stay in ps
  (530, 470, 590 and 530 ps, APB 2.0 ns), so the block's share of each
  interface path is 176 ps shorter than at 850 MHz. The bounds that follow
  the core period (``power_fail`` and ``rst_n`` to their synchronisers,
  ``rst_n`` to the ready and valid outputs, both crossings) are one
  functional period, 1,000 ps, in both modes. The constraints hold the
  period in one place (``constraints/phrae_plp.period.tcl``).
* The 850 MHz grade is the same layout. The limits allow a ``clk`` period
  of up to 1.176 ns, and every bar at 1.176 ns is the same as or looser than
  at 1.0 ns. A top at 850 MHz may use these views with its own period.
  Power at 850 MHz was not run again for release 4.0.
* Registers and ports behave exactly as in release 3.0. Inside, each egress
  port's clock gate is now enabled from registered state alone, and
  ``egN_ready`` selects load or hold at the output and skid registers, so
  a late ready meets a flop's setup rather than the gate's earlier clock.
  ``egN_ready`` still takes a beat in the cycle in which it is high.
* The LEF abstract is byte for byte that of releases 2.0 to 3.0.
* Timing models. All three were rebuilt from the new layout with the
  1,000 ps constraints and replace release 3.0's. Read back in a
  placeholder top at 1,000 ps, every interface's worst setup and hold
  slack lies within 2.6 ps of the layout's flat sign-off.
* Outputs. The ten ready and valid outputs (``wb_tready``,
  ``delta_ready``, ``cpN_ready``, ``egN_valid``) leave earlier than in
  release 1.0, counted from the budget's reference at SS: by 52.3 ps
  (``eg2_valid``) to 101.0 ps (``delta_ready``) in the views' read-back. An
  output's arrival does not depend on the period, so no output budget that
  the top was given back is taken away.
* The reference register of the port budgets changed: the slow model gives
  202.2 and 240.6 ps early and late for ``clk`` (release 3.0: 199.5 and
  232.8 ps). A top that balances its clock to the header should take the
  new figures.
* Insertion delay. The mean ``clk`` arrival at the port registers is
  235 ps at SS (177 ps at TT, 145 ps at FF); ``pclk`` 92 ps at SS. The port
  registers of ``clk`` lie within 42.0 ps of their mean at SS (at most
  50 ps, 5% of the period).
* Scan chains are those of release 3.0: chains 0 to 14 hold 811 or 812
  flops and chain 15 holds 496.
* Power on the workload is 84.4 mW at TT and 1.0 GHz. The specification's
  2.6 and 1.5 mW for each 256x128 and 256x64 bank stand for 3.06 and
  1.76 mW at 1.0 GHz (31.5 mW for the twelve banks); sign-off's SRAM share,
  which also counts the SRAMs' Liberty internal power, is 60.8 mW and stays
  above that sum. The static drop is 1.280% at the workload power and 1.60%
  at 1.25 times it. Power and drop are estimates.

Release 3.0
-----------

Release 3.0 is a new base-layer release of the block. For the top level
it is release 2.1 with new timing models and a new GDS:

* ``STATUS[11]`` (parity lost) is now part of the RTL and behaves exactly
  as in release 2.1. The other registers are unchanged.
* The LEF abstract is byte for byte that of releases 2.0 and 2.1.
* Timing models. All three were rebuilt from the new layout and replace
  release 2.1's. Read back in a placeholder top, every interface's worst
  setup and hold slack lies within 2.2 ps of the layout's flat sign-off.
  The ten ready and valid outputs (``wb_tready``, ``delta_ready``,
  ``cpN_ready``, ``egN_valid``) leave earlier than in every earlier
  release: against release 1.0's read-back they keep +45.2 ps
  (``cp2_ready``) to +85.0 ps (``cp0_ready``) more setup slack at SS, so
  no output budget that the top was given back is taken away. Their
  worst path now starts at the core reset synchroniser's second stage,
  which is clocked about 40 ps ahead of the other port registers, through
  a copy of the reset gate that serves these ten outputs alone (run
  record ``r03``).
* The reference register of the port budgets changed again: the slow
  model gives 199.5 and 232.8 ps early and late for ``clk`` (release 2.1:
  202.8 and 236.0 ps). A top that balances its clock to the header should
  take the new figures.
* Insertion delay. The mean ``clk`` arrival at the port registers is
  230 ps at SS (171 ps at TT, 140 ps at FF), 3 ps earlier than in release
  2.0; ``pclk`` 97 ps at SS. The port registers of ``clk`` lie within
  38.9 ps of their mean at SS (at most 58.8 ps, 5% of the period).
* Scan chains 0 to 14 hold 811 or 812 flops and chain 15 holds 496, as in
  release 2.0.
* Power on the workload is 75.9 mW at TT, as in release 2.1. The static
  drop is 1.145% at the workload power and 1.43% at 1.25 times it.

Release 2.1
-----------

Release 2.1 adds one read-only bit, ``STATUS[11]``, parity lost. It is set
when the engine gives up a stripe's parity page and held until the next arm
or a core reset; firmware reads it after ``flush_done`` to learn, without
reading the map log back, whether every stripe of the flush has its parity
page. The specification's section "Parity lost" describes it, and the
interface description has the register. Releases up to 2.0 read 0 in the
bit.

The change is made in M2, M3, V1 and V2 alone, with two of the block's spare
cells (``spare_19_and0`` and ``spare_19_aoi0``). Every cell, the placement,
the clock tree, the pins and the power grid are those of release 2.0, and
M1 and every layer from V3 up are unchanged (run ``e03``). For the top
level:

* The LEF abstract is byte for byte that of release 2.0. The block's GDS is
  new, with the four changed masks.
* Timing models. All three were rebuilt from the ECO layout. Their table
  values differ from 2.0's by at most 0.03 ps. The register whose arrival
  the models' header gives, and from which the port budgets count, changed
  from ``u_egress/cp_ready[0]`` to ``u_scheduler/queue_entry[291]`` because
  the mean ``clk`` arrival moved by 1 fs: the slow model now gives 202.8
  and 236.0 ps early and late, against 200.4 and 238.4 ps. A top that
  balances its clock to the header should take the new figures. Read back
  against the budgets, every ready and valid output shows 2.4 ps less setup
  slack than with 2.0's models, from that change of reference alone (README,
  open items).
* Scan chains, clocks, insertion delay, power and IR drop are as in release
  2.0; run ``s10`` gives the measured figures.

Release 2.0
-----------

For the top level, release 2.0 is release 1.1's block with new views. The
ports, pin positions and layers, pin order, outline, bump grid, power grid,
clocks, modes and port budgets are unchanged, and the LEF abstract is byte
for byte that of releases 1.0 and 1.1. ``STATUS[10:8]`` reads the end cause
as in release 1.1. What changed:

* Spare cells. 74 clusters of 21 cells stand about every 20 um inside the
  block (floorplan document, "Spare cells"), so that a later fix can be made
  in the block's metal and vias alone. They take 166 um2 and leak 1.5 uW at
  TT. Nothing outside the block sees them, but a later metal-only release
  of the block brings a new GDS and new timing models with the same LEF.
* Timing models. All three were rebuilt from the new layout and replace
  release 1.1's. Every interface's worst setup and hold slack in them lies
  within 2 ps of the 2.0 layout's flat sign-off. The ready and valid
  outputs (``wb_tready``, ``delta_ready``, ``cpN_ready``, ``egN_valid``),
  whose worst setup path starts at the core reset synchroniser, keep at
  least +266.9 ps against their budgets at SS, but ``cpN_ready`` and
  ``egN_valid`` leave 19 to 81 ps later than in release 1.0 (``cp2_ready``
  +292.4 ps against +373.3 ps); ``wb_tready`` leaves 16 ps earlier. This
  misses the release's target of keeping release 1.0's output timing and is
  open (README).
* Insertion delay. ``clk`` reaches the port registers 233 ps after its pin
  at SS (174 ps at TT, 142 ps at FF), 6 ps earlier than in releases 1.0
  and 1.1, with 20 ps of skew; ``pclk`` 91 ps at SS. The models carry the
  new figures (see "Clocks and port timing").
* Scan chains. The 148 spare flops are in the chains: chains 0 to 14 hold
  811 or 812 flops (801 to 803 in release 1.1) and chain 15 holds 496
  (490). The longest load takes 812 cycles.
* Power and IR drop. Power on the workload is 75.9 mW at TT (75.7 mW in
  release 1.0); the spare flops add 0.2 mW of clock power. The static drop
  is 1.14% at the workload power and 1.43% at 1.25 times it (see "Power").

Release 1.1
-----------

Release 1.1 adds one read-only field, ``STATUS[10:8]``, the flush end cause:
0 none, 1 ``wb_end``, 2 the last page's ``wb_tuser[32]``, 3 budget, 4 log
room, 5 healthy dies. Codes 1 and 2 mean that the write buffer was drained,
3 to 5 that it may have been cut short. The specification's section "End
cause" gives its order where causes meet and its reset, and the interface
description has the register. Firmware reads it after ``flush_done`` when the
supply recovers. Release 1.0 reads 0 in these bits.

The ECO kept every pin, the pin order, the outline, the placement and the
clock tree of release 1.0 (run ``e02``). For the top level:

* The LEF abstract is byte for byte that of release 1.0.
* The timing models were rebuilt from the ECO layout, and must replace
  release 1.0's. Every interface's worst setup and hold slack in them lies
  within 2.3 ps of the ECO's flat sign-off. The ready and valid outputs
  (``wb_tready``, ``cpN_ready``, ``egN_valid``), whose
  worst setup path starts at the core reset synchroniser, leave up to
  41.6 ps later at SS (29.5 ps at TT, 21.3 ps at FF) than in release 1.0,
  because the patch loads the synchroniser's output net; they keep at
  least +248.6 ps of setup slack against their budget at SS. Inside the block the
  worst shift-mode path, from the test-mode reset input ``rst_n``, lost
  6.4 ps (+175.7 ps at SS), and the worst hold at FF is +12.9 ps (+13.3 ps in
  1.0).
* ``clk`` insertion is unchanged to a tenth of a picosecond (239.3 ps at SS,
  178.7 ps at TT, 145.4 ps at FF, skew 36.5 ps), and so is ``pclk``'s; five
  flops joined two ``clk`` leaves.
* Scan chains 2 to 5 are one flop longer (803 flops); the longest load now
  takes 803 cycles.
* Power on the workload and the IR drop are unchanged to the figures given
  (75.7 mW; 1.15% at the workload power, 1.44% at 1.25 times).

Views
-----

``make views`` writes the views of release 4.3 to
``build/phrae_plp/views``, and ``make views-commit`` copies the LEF abstract
and the three timing models to ``views/``, where they are kept with the
source. Sign-off compares the committed copies with those built from the
layout. The views of earlier releases are built in a checkout of their own
commits (README, "Releases").

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``phrae_plp.lef``, also in ``views/``
     - LEF abstract: outline, signal pins, VDD and VSS pins with the M9
       straps under the bumps, and blockages on every layer the block uses
   * - ``phrae_plp_slow.lib``, ``phrae_plp_typical.lib``,
       ``phrae_plp_fast.lib``, also in ``views/``
     - Timing models at SS (0.63 V, 100 C), TT and FF in functional mode,
       each written from its own corner's parasitics, with the block's clock
       tree in every arc. The first line of each gives the clock arrival of
       ``clk`` and ``pclk`` at the reference register of the port budgets,
       early and late.
   * - ``phrae_plp.v``
     - Routed netlist with scan and clock tree, without taps and fillers
   * - ``phrae_plp_slow.spef``, ``phrae_plp_typical.spef``,
       ``phrae_plp_fast.spef``
     - Parasitics of the routed layout, extracted for each corner with the
       kit's rules and via resistances, as sign-off extracts them
   * - ``phrae_plp.gds``
     - Layout with the kit's cells. The SRAMs stay abstract, because the kit
       has no layout for them, so the chip's merge must supply them.
   * - ``phrae_plp_func.sdc``, ``phrae_plp_shift.sdc``
     - Constraints of each mode, written from the routed block with the port
       budgets resolved against the reference register (``-reference_pin``)
   * - ``ir.rpt``
     - Static drop of the last whole sign-off run at 1.25 times the workload
       power, written by ``make signoff`` and copied by ``make views``

The constraints that the block was built with are
``constraints/phrae_plp.func.sdc`` and ``constraints/phrae_plp.shift.sdc``.
Both source ``constraints/phrae_plp.common.tcl``, which takes the mean clock
arrival from the sign-off command's SDC helper (``at_mean_arrival``). The
two SDC files among the views are already resolved and need no helper, so a
top should read those.

ASAP7's extraction rules hold a single RC model, so the three SPEF files
carry the same wires and no corner has maximum or minimum RC. The corners
differ in their cells only, as they do in sign-off.

``make check-views`` reads the committed views back as a top would. It
compares the LEF and each model with the netlist's ports, holds every pin to
the pin rules and to the floorplan document, and checks that each model has
the clocked arcs of every budgeted port. It then instantiates each model in
a placeholder top, with the budgets counted from the reference arrival and
the block's derates on the instance, and compares the worst setup and hold
slack of every interface in each direction with the flat timing of the
sign-off run at the same corner. A model more than 5 ps from flat timing
fails. Sign-off's endpoint table names each endpoint's worst start only,
so where a model reads more than 5 ps below it, the block's own flat path
from or to that port is timed in the router from the views' netlist,
parasitics and constraints, and decides. In run ``s22`` this was the case
for the slow model's ``cp`` inputs: ``cp3_valid`` to ``delta_ready``'s
register reads +156.0 ps in the model and +158.0 ps flat, while the table's
worst ``cp`` input start was +210.0 ps. ``make check-views-case`` shows
that the check rejects a LEF with one pin moved, a model with one arc
dropped and a model with one arc 40 ps tighter than the block's own flat
path.

.. list-table::
   :header-rows: 1

   * - Read-back of the views
     - Run ``s22`` (release 4.3)
   * - Checks passed
     - 98 of 98
   * - Ports in the LEF and in each model
     - 1,028, none missing, extra or turned
   * - Pins on the edge, layer and position the rules give
     - 231 west, 676 east, 121 north, none wrong
   * - Interface slack, model against flat timing, SS, TT and FF
     - 78 comparisons, all within 2.7 ps (5 ps allowed)

Placement and pins
------------------

The block is placed in R0. Pin positions below are pin centres in um from
the block's lower-left corner. Every pin is 0.6 um deep, as wide as its
layer's wire, and on a track of its layer. Buses run lowest bit first.

West edge
~~~~~~~~~

The west pins run from the north down at a pitch of 0.384 um, on M4 and M6
in turn, starting with M4 at ``wb_tvalid``. Their centres are at x = 0.3 um.

.. list-table::
   :header-rows: 1

   * - Pins, north to south
     - Count
     - y (um)
   * - ``wb_tvalid``, ``wb_tready``, ``wb_tlast``, ``wb_end``
     - 4
     - 143.004 to 141.840
   * - ``wb_tuser[0]`` to ``wb_tuser[32]``
     - 33
     - 141.468 to 129.180
   * - ``wb_tdata[0]`` to ``wb_tdata[127]``
     - 128
     - 128.784 to 80.028
   * - ``delta_valid``, ``delta_ready``
     - 2
     - 79.632 to 79.260
   * - ``delta_data[0]`` to ``delta_data[63]``
     - 64
     - 78.864 to 54.684

East edge
~~~~~~~~~

The east order is written for the channel controllers. Port 0 is at the
south and port 3 at the north, and each port's completion pins sit right
above its sideband. The pins run from y = 9.708 um north at a nominal pitch
of 0.192 um, on M4 and M6 in turn, with centres at x = 292.164 um. A port
takes 169 pins, an odd number, so ports 0 and 2 start on M4 and ports 1 and
3 on M6.

.. list-table:: Port 0
   :header-rows: 1

   * - Pins, south to north
     - Count
     - y (um)
   * - ``eg0_data[0]`` to ``eg0_data[127]``
     - 128
     - 9.708 to 34.128
   * - ``eg0_valid``, ``eg0_ready``, ``eg0_last``
     - 3
     - 34.284 to 34.668
   * - ``eg0_die[0]`` to ``eg0_die[3]``
     - 4
     - 34.896 to 35.436
   * - ``eg0_page[0]`` to ``eg0_page[23]``
     - 24
     - 35.664 to 40.044
   * - ``eg0_kind[0]``, ``eg0_kind[1]``
     - 2
     - 40.272 to 40.428
   * - ``cp0_valid``, ``cp0_ready``
     - 2
     - 40.656 to 40.812
   * - ``cp0_die[0]`` to ``cp0_die[3]``
     - 4
     - 41.040 to 41.580
   * - ``cp0_status[0]``, ``cp0_status[1]``
     - 2
     - 41.808 to 41.964

.. list-table:: Port 1
   :header-rows: 1

   * - Pins, south to north
     - Count
     - y (um)
   * - ``eg1_data[0]`` to ``eg1_data[127]``
     - 128
     - 42.192 to 66.540
   * - ``eg1_valid``, ``eg1_ready``, ``eg1_last``
     - 3
     - 66.768 to 67.152
   * - ``eg1_die[0]`` to ``eg1_die[3]``
     - 4
     - 67.308 to 67.920
   * - ``eg1_page[0]`` to ``eg1_page[23]``
     - 24
     - 68.076 to 72.528
   * - ``eg1_kind[0]``, ``eg1_kind[1]``
     - 2
     - 72.684 to 72.912
   * - ``cp1_valid``, ``cp1_ready``
     - 2
     - 73.068 to 73.296
   * - ``cp1_die[0]`` to ``cp1_die[3]``
     - 4
     - 73.452 to 74.064
   * - ``cp1_status[0]``, ``cp1_status[1]``
     - 2
     - 74.220 to 74.448

.. list-table:: Port 2
   :header-rows: 1

   * - Pins, south to north
     - Count
     - y (um)
   * - ``eg2_data[0]`` to ``eg2_data[127]``
     - 128
     - 74.604 to 99.024
   * - ``eg2_valid``, ``eg2_ready``, ``eg2_last``
     - 3
     - 99.180 to 99.564
   * - ``eg2_die[0]`` to ``eg2_die[3]``
     - 4
     - 99.792 to 100.332
   * - ``eg2_page[0]`` to ``eg2_page[23]``
     - 24
     - 100.560 to 104.940
   * - ``eg2_kind[0]``, ``eg2_kind[1]``
     - 2
     - 105.168 to 105.324
   * - ``cp2_valid``, ``cp2_ready``
     - 2
     - 105.552 to 105.708
   * - ``cp2_die[0]`` to ``cp2_die[3]``
     - 4
     - 105.936 to 106.476
   * - ``cp2_status[0]``, ``cp2_status[1]``
     - 2
     - 106.704 to 106.860

.. list-table:: Port 3
   :header-rows: 1

   * - Pins, south to north
     - Count
     - y (um)
   * - ``eg3_data[0]`` to ``eg3_data[127]``
     - 128
     - 107.088 to 131.436
   * - ``eg3_valid``, ``eg3_ready``, ``eg3_last``
     - 3
     - 131.664 to 132.048
   * - ``eg3_die[0]`` to ``eg3_die[3]``
     - 4
     - 132.204 to 132.816
   * - ``eg3_page[0]`` to ``eg3_page[23]``
     - 24
     - 132.972 to 137.424
   * - ``eg3_kind[0]``, ``eg3_kind[1]``
     - 2
     - 137.580 to 137.808
   * - ``cp3_valid``, ``cp3_ready``
     - 2
     - 137.964 to 138.192
   * - ``cp3_die[0]`` to ``cp3_die[3]``
     - 4
     - 138.348 to 138.960
   * - ``cp3_status[0]``, ``cp3_status[1]``
     - 2
     - 139.116 to 139.344

North edge
~~~~~~~~~~

The north pins are on M5 at a pitch of 0.864 um, with centres at
y = 148.74 um. Chain 15 shifts on ``pclk``, so its ends stay with the APB
pins.

.. list-table::
   :header-rows: 1

   * - Pins, west to east
     - Count
     - x (um)
   * - ``scan_in[0]`` to ``scan_in[14]``
     - 15
     - 12.012 to 24.108
   * - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 5
     - 71.916 to 75.372
   * - ``apb_paddr[0]`` to ``apb_paddr[11]``
     - 12
     - 76.236 to 85.740
   * - ``apb_pwdata[0]`` to ``apb_pwdata[31]``
     - 32
     - 86.604 to 113.388
   * - ``apb_prdata[0]`` to ``apb_prdata[31]``
     - 32
     - 114.252 to 141.036
   * - ``apb_pready``, ``apb_pslverr``, ``scan_in[15]``, ``scan_out[15]``
     - 4
     - 141.900 to 144.492
   * - ``clk``, ``rst_n``, ``power_fail``, ``scan_en``, ``test_mode``,
       ``flush_done``
     - 6
     - 146.220 to 150.540
   * - ``scan_out[0]`` to ``scan_out[14]``
     - 15
     - 267.516 to 279.612

Clocks and port timing
----------------------

``clk`` runs at 1.0 GHz (1.000 ns), or at 850 MHz (1.176 ns) on the same
layout, and ``pclk`` at up to 200 MHz, with no
phase relation between them. In scan shift both run at 100 MHz. Each is
balanced inside the block from its north pin, so the top delivers it to that
pin only. The block was timed with each clock driven by a BUFx8.

Every port budget counts from the mean arrival of its clock at the
registers behind the ports, not from the clock pin, so the top should
balance its tree to that point. The insertion changes with every layout,
so the top takes it from the timing models of the release it uses (their
first line gives the reference register's arrival). In release 4.3 (run
``s22``) the mean arrival of ``clk`` at the port registers at SS is 239 ps
after the pin, with every port register within 15.5 ps of it. If the top
drives the block's ``clk`` pin 239 ps ahead of the clock pins of the
neighbouring registers, both sides see one edge, and the neighbours get the
budgets below in full.

.. list-table::
   :header-rows: 1

   * - Insertion in release 4.3, mean at the port registers (ps)
     - SS
     - TT
     - FF
   * - ``clk``
     - 239
     - 179
     - 147
   * - ``pclk``
     - 96
     - 72
     - 59

Each timing model also carries the shortest and longest clock path of
``clk`` and ``pclk`` at its own corner (``min_clock_tree_path`` and
``max_clock_tree_path``), so the top's tree builder has the spread at every
corner from the models.

The models' arcs start at the block's clock pins, while the budgets count
from the reference register, the register nearest the mean arrival. The top
therefore reads that register's arrival from the model's first line and
counts its budgets from there. The models' clock-to-output arcs carry no
on-chip-variation derate, so the top must apply the block's 5% cell and net
derates to the block's instance (``set_timing_derate -early 0.95`` and
``-late 1.05``), as the read-back check does. Without them the outputs read
10 to 25 ps better than flat timing. The setup and hold arcs of the inputs
already contain the derates.

The block was closed against the budgets below. Each is the time that logic
outside the block may take, in both directions, at SS in both modes. The
block assumed that every input is driven by a BUFx4 and that every output
drives 5 fF, or 10 fF on the east edge, where the channel controllers sit
across a routing channel.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside (ps)
   * - Write-buffer stream
     - ``wb_*``
     - ``clk``
     - 530
   * - Map-delta port
     - ``delta_*``
     - ``clk``
     - 470
   * - Egress
     - ``eg0_*`` to ``eg3_*``
     - ``clk``
     - 590
   * - Completions
     - ``cp0_*`` to ``cp3_*``
     - ``clk``
     - 530
   * - Flush done
     - ``flush_done``
     - ``clk``
     - 530
   * - APB
     - ``apb_*``
     - ``pclk``
     - 2,000
   * - Scan chains 0 to 14, functional mode
     - ``scan_in[0:14]``, ``scan_out[0:14]``
     - ``clk``
     - 530
   * - Scan chain 15, functional mode
     - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 2,000
   * - Scan chains, shift mode
     - ``scan_in``, ``scan_out``
     - ``clk``, ``pclk``
     - 4,000

Every output leaves from a register. The ready and valid outputs
(``wb_tready``, ``delta_ready``, ``cpN_ready``, ``egN_valid`` and
``apb_pready``) are also gated by their domain's reset pin, so they fall
as soon as the reset does. ``power_fail``, ``rst_n``, ``presetn``,
``scan_en`` and ``test_mode`` are asynchronous to both clocks. Inside the
block ``power_fail`` and ``rst_n`` reach their synchronisers within one core
period, ``presetn`` and ``scan_en`` within 5 ns, and the path from ``rst_n``
to the gated outputs takes at most one core period.

Resets and start-up
-------------------

``rst_n`` resets the core and ``presetn`` the APB registers. Both are active
low, assert at once and are released through a two-stage synchroniser in
their own domain. Either can be asserted at any time, for any length, with
or without the other. No port accepts or offers a transfer while the logic
behind it is in reset, and the ready and valid outputs stay low until two
edges of the domain's clock after the reset rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Core alone
     - The log is emptied, every die is idle and the engine is disarmed. A
       flush in progress is abandoned. Completions are dropped and counted
       until software arms the engine again. The APB registers keep their
       values.
   * - APB alone
     - The APB registers return to their reset values and an image on its
       way to the core is abandoned. The core keeps its configuration, state and log, and a
       flush in progress continues. Status reads are current again within
       a microsecond.

After reset, software starts the engine in this order:

#. Wait until ``STATUS`` (0x020) reads bit 2 low. After power-on it reads
   0x24 while the core is still in reset. After a core reset alone it keeps
   the last image, with bits 5 and 2 set, until the core sends a new one.
#. Write ``BUDGET`` (0x008) with the number of pages the hold-up energy
   covers, ``START_PAGE`` (0x00C) with the first free page of every die, and
   ``DIE_MASK_LO`` (0x010) with the dies present. With 32 dies
   ``DIE_MASK_HI`` is ignored.
#. Write 1 to ``CTRL`` (0x004). The engine is armed when ``STATUS[1:0]``
   reads 1.

In normal operation the FTL appends map deltas on the delta port and frees
entries it has saved by writing their number to ``RETIRE`` (0x018). After a
core reset alone, software must first confirm that every die is idle and
then repeat the steps above with the remaining budget and the next free
page, because the engine does not arm itself again.

When ``power_fail`` rises while the engine is armed, the engine starts a
flush once the level has passed its two-stage synchroniser, and no earlier
than seven ``clk`` cycles after the last configuration image reached the
core. It takes pages
from the write buffer at one beat per cycle and sends each to a die through
that die's channel pair. Every stripe gets a parity page (a stripe holds 31
data pages while all 32 dies are healthy), and the map log is written as map
pages once the pages it describes are programmed. The flush stops taking
data when ``wb_end`` is high, after the page marked last in ``wb_tuser[32]``,
or when the budget cannot cover another stripe, and it never issues more
pages than the budget. When the final map page is programmed, or is lost
for lack of budget (``STATUS[4]``), ``flush_done`` rises and stays high
until the next core reset. The top must keep ``clk``, the supply and the
channel controllers running until then. ``pclk`` may stop during a flush;
status reads are current again within a microsecond of its return. A fall of ``power_fail`` during a
flush does not stop it. While the engine is disarmed ``power_fail`` is
ignored and ``STATUS[6]`` is set.

Channel controllers
-------------------

A beat accepted on the west edge leaves on an east port five cycles later
when the port is ready, and never more than six, so the controllers'
buffers can be sized to six cycles. All four ports can carry beats at once:
a data page may still drain on one port while the next data page starts on
another. Each channel pair
has eight dies, so ``egN_die`` runs from 0 to 7 and the flash die is
``4*egN_die + N``. A controller returns one completion for every page, on
the completion port of the same pair, in any order. A completion for a die
without a page in flight, or with ``cpN_die`` of 8 or more, is dropped and
counted in ``DROPPED`` (0x034).

Scan
----

The block has full scan in 16 chains, from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``,
so no chain crosses a domain. The two flops of each reset synchroniser are
the only registers outside the chains. The spare flops are in the chains of
their own clock like every other scan flop (142 on ``clk``, 6 on ``pclk``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length in release 2.0 (flops)
   * - 0, 2, 5, 7, 10 and 12
     - ``clk``
     - 811
   * - 1, 3, 4, 6, 8, 9, 11, 13 and 14
     - ``clk``
     - 812
   * - 15
     - ``pclk``
     - 496

``scan_en`` high selects the scan input of every flop and opens every clock
gate. ``test_mode`` high takes both internal resets straight from their
pins. Shift is timed with both held high and both clocks at 100 MHz, so a
load of the longest chain takes 812 cycles, 8.12 us. The tester and the
chip's scan routing have 4 ns of each 10 ns shift cycle on either side of
the block. The scan flops have an inverting output, and every chain holds an
even number of inverting stages (a chain of odd length ends in an
inverter), so ``scan_out`` repeats ``scan_in`` exactly one chain length later. In functional operation the top must hold ``scan_en``
and ``test_mode`` low.

Power
-----

The block's grid ends in M9 straps under the chip's bumps. The bumps are on
a 50 um checkerboard, VDD where column plus row is even and VSS otherwise.
The block assumes a VDD bump at (21.232, 20.0) um from its lower-left
corner, which gives six columns and three rows, 18 bumps of 16 um, nine on
each rail. Each pad then lies over two M9 straps of its own rail. The top
must place the block so that its bump grid falls there. Any other origin
changes the sign-off sources, and the drop must be computed again. M8 and M9
inside the block carry power only.

Peak power is the full-rate flush with all four egress ports busy, from
32,887 to 34,946 ns of the peak bench's run of the workload case (``make
peak-power``): two data pages, one of them draining its last beats on a
port that is not ready, a parity page and a map page. The floorplan
document, "Power and IR drop", gives the three-port window of the locked
workload beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``s22`` (release 4.3)
   * - Power in the window, TT
     - 81.3 mW, 60.8 mW of it in the SRAMs as sign-off counts them
   * - 1.25 times that power
     - 101.6 mW
   * - Static drop at the window's power, VSS and VDD
     - 9.06 mV (1.295% of 0.7 V) and 8.70 mV (1.243%)
   * - Static drop at 1.25 times the power, VSS and VDD
     - 1.62% and 1.55%, against the limit of 3%
   * - Share of the limit that the block uses
     - 54%

The drop is counted from the bumps, and the drops of the levels add. The
block's 1.62% therefore leaves 1.38% of the supply (about 9.7 mV) for the
top's grid, the bumps and the package.

Estimates and open items
------------------------

These figures rest on estimates:

* The SRAMs have typical views only. Their timing is derated by 10% at every
  corner, so the SRAM paths, their hold and the timing models around them
  are estimates.
* The SRAM power is assumed at 2.6 mW for each 256x128 bank and 1.5 mW for
  each 256x64 bank, 26.8 mW in all. Sign-off counts each macro's Liberty
  internal power as well, 34.0 mW at 1.0 GHz in run ``s22``, so it reports
  60.8 mW for the SRAMs. The IR figures above are pessimistic by those
  34.0 mW, which is 42% of the power. If the drop follows the total
  current, it would be about 0.95% at 1.25 times the power. We keep the
  larger figure until the SRAM power is known.

These items are open:

* The DRC deck runs on 90 of the die's 450 windows in each draw, as the
  sign-off command picks them. On release 4.3 sign-off's default draw
  found no marker outside the rules that stock ASAP7 blocks also break; no
  further draw was run on this layout (release 3.0's five draws covered an
  estimated 38.7% of the die, run ``d05``). The kit has no LVS
  deck, so LVS traces metal and vias to the cells' pins without extracting
  devices.
* ASAP7 has one RC model, so the slow and fast corners of the views and of
  sign-off share their wires (see "Views").
* The models' clock-to-output arcs carry no on-chip-variation derate, which
  the top must add on the block's instance (see "Clocks and port timing").
