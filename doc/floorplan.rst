Floorplan, pins and power grid
==============================

Phrae-PLP is placed flat on a die of 292.464 by 149.04 um with a core of
288.144 by 144.72 um inside a 2.16 um margin. The twelve SRAMs stand in one
row along the south edge of the core. The logic fills the band above them,
the channels between facing banks, and two columns at the west and east
ends of the row. Data enters on the west edge, leaves on the east edge, and
the APB bus, clocks, resets and scan come in from the north.

Release 2.0 keeps release 1.0's outline, macros, pins, power grid and clock
settings, and adds 74 clusters of spare cells over the standard-cell area,
so that a fix after tape-out can be made in metal and vias alone (see
"Spare cells" below). Release 1.1 kept release 1.0's floorplan exactly; its
ECO placed 285 new cells in free sites of the scheduler's area with every
released cell locked (run ``e02``). Release 2.1 keeps release 2.0's
floorplan exactly and uses two of its spares, ``spare_19_and0`` and
``spare_19_aoi0``, wired in M2 and M3 (run ``e03``); the other 1,552
spares stay tied and open. Release 3.0 keeps release 2.0's floorplan,
with every spare tied and open again; its placement adds one copy of the
core reset gate for the ten ready and valid outputs (``port_gate_root``,
in the north band next to the gate it copies), whose branch runs along the
north band to both edges (run ``r03``). Release 4.0 keeps release 3.0's
floorplan, spares and grid; at 1,000 ps no port's gate reads the core reset
gate, so no copy of it is placed (run ``s16``). Release 4.1 keeps the same
outline, macros, pins, grid and spares, and brings the routed layout from
56.34% down to 53.26% of the core (see "Area by class" below).

Outline
-------

We sized the core from the first synthesis of the full design (run ``p01``,
32 dies), so that the placed design sits at 54% utilization counted as
sign-off counts it (cells, taps and macros over the core area). The outline
was frozen with the RTL. The last column repeats the steps for the frozen
RTL at 32 dies, with the growth that ``p01`` measured for the scan swap and
for placement.

.. list-table::
   :header-rows: 1

   * - Item
     - First synthesis (um2)
     - Frozen RTL (um2)
     - Note
   * - Standard cells after synthesis
     - 6,715
     - 6,772
     - 46,220 and 48,282 cells
   * - After the scan swap
     - 7,903
     - 7,970
     - Scan flops (SDFH) replace the flops, 17.7% more (12,374 and 12,521 flops)
   * - After placement and repair
     - 8,347
     - 8,417
     - Port buffers and repair add 5.6%
   * - Taps and end caps
     - 183
     - 183
     - 6,259 cells
   * - Macros
     - 14,045
     - 14,045
     - 8 of 16.72 by 84 um, 4 of 16.72 by 42 um
   * - Total
     - 22,574
     - 22,645
     -

At 54% the core needs 22,574 / 0.54 = 41,804 um2, which is 144.6 by 289.1 um
at 2:1. The height is rounded to 144.72 um, a whole number of 2.16 um steps,
and the width to 288.144 um, a whole number of 0.432 um steps, for the macro
grid below. That gives 41,700 um2 and 54.1%. The first outline of 282 by
141 um came out 58.4% full on the first synthesis. The frozen RTL comes to
22,645 / 41,700 = 54.3%. Its own layout (run ``s04``) placed at 54.2% and
routed at 55.6%, with 60,552 cells after the clock tree, hold buffers and
repair.

Area by class
~~~~~~~~~~~~~

The outline was sized for 54% at placement, and every release up to 4.0
routed 1.4 to 1.6 points above its placement, because the tree, the port
buffers and the repair come after it. The specification's 54% holds for
the routed layout, so the cells and spares may take 8,290.8 um2 beside the
macros (14,044.8 um2) and taps (182.5 um2). Release 4.1 got there in two
places (runs ``r07`` and ``r08``). The scan chains are ordered leaf by leaf
once the tree is built, so a chain's hop rarely joins two leaves and needs
no delay cells. Synthesis may use the kit's fractional-drive cells, whose
inverting gates build a register's enable and reset with less area than an
AND-OR and an inverter. The record queue also lost 30 of its 64 entries.
``make area-classes`` gives the table below for any build.

.. list-table:: Routed layout, um2
   :header-rows: 1

   * - Class
     - Release 1.0 (``s04``)
     - Release 4.0 (``s16``)
     - Release 4.1 (``s18``)
   * - Logic
     - 3,353.4
     - 3,372.7
     - 2,568.0
   * - Scan flops
     - 4,562.5
     - 4,564.4
     - 4,487.4
   * - Spares
     - none
     - 166.2
     - 166.2
   * - Tree buffers
     - 139.3
     - 146.4
     - 140.9
   * - Port buffers
     - 86.0
     - 89.1
     - 89.8
   * - Setup buffers
     - 354.3
     - 409.1
     - 341.6
   * - Hold buffers on scan hops
     - 415.7
     - 428.4
     - 55.7
   * - Other hold buffers
     - 46.2
     - 80.3
     - 122.8
   * - Clock gates, reset flops, ties
     - 10.2
     - 10.0
     - 10.0
   * - Cells and spares
     - 8,967.6
     - 9,266.6
     - 7,982.3
   * - Utilization at placement
     - 54.22%
     - 54.76%
     - 52.50%
   * - Utilization, routed
     - 55.62%
     - 56.34%
     - 53.26%

Macro row
---------

Every macro is on a grid of 0.432 um in x and 2.16 um in y from the die
origin. The x step is a common multiple of the site width (0.054 um) and the
M5 track pitch (0.048 um). The y step is a common multiple of the row height
(0.27 um) and the M4 track pitch (0.048 um), so every M4 pin of the fakeram
lands on an M4 track. All macro pins are on the left edge of the abstract,
which means an R0 bank has its pins on the west side and an MY bank on the
east side.

.. list-table::
   :header-rows: 1

   * - Banks (west bank first)
     - Orientation
     - West bank x (um)
     - Channel (um)
   * - Parity 4 and 0
     - MY, R0
     - 17.280
     - 13.088
   * - Parity 5 and 1
     - MY, R0
     - 63.936
     - 13.088
   * - Parity 6 and 2
     - MY, R0
     - 110.592
     - 13.088
   * - Parity 7 and 3
     - MY, R0
     - 157.248
     - 13.088
   * - Log 0 and 1 (lower), 2 and 3 (upper)
     - MY, R0
     - 203.904
     - 13.088

Each parity pair has bank 4+i in MY facing bank i in R0, and the pair's
read, XOR and write logic sits in the channel between them, where both
banks' pins are. The pairs run west to east in the order 0 to 3 because
the drain forwarding chain runs that way into the egress. The four log
banks come last, as two stacked facing pairs, so that map page readout is
next to the egress column. The upper log banks sit at y = 45.36 um, which
leaves 1.2 um between the stacked banks because 42 um is not on the 2.16 um
grid. Pairs stand back to back with 0.128 um between them, so no rows are
left between pairs.

The parity rows are flush with the south edge of the core, as are the lower
log banks. The row ends at x = 250.432 um, which leaves 15.12 um for the
ingress column on the west and 39.87 um for the egress column on the east.

Rows are cut within 1.08 um of every macro. That keep-out keeps the M4 pin
edge clear for pin access and keeps cells out of the gaps between abutting
pairs. The channels keep 10.9 um of rows between their keep-outs.

Regions
-------

The north band above the macro row holds the stream stages, the scheduler,
the APB registers and the crossings. The east column holds the egress
crossbar and port registers over the full height. We use no placement
guidance at present. The timing-driven placer puts the pair logic in the
channels and the egress against the east pins by itself. The scheduler,
which maps to 17,739 cells at the frozen RTL, almost twice the planned
size, lands in the north centre between the log, the egress and the
ingress, and the north-west corner stays nearly empty. The worst paths
below are logic depth inside units. The one path that wire shapes, in the
egress, still has 193 ps, so we leave the placer free for now.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Pitch (um)
     - Span (um)
   * - West
     - 231
     - M4 and M6, alternating
     - 0.384
     - y 54.68 to 143.00
   * - East
     - 676
     - M4 and M6, alternating
     - 0.192
     - y 9.71 to 139.34
   * - North
     - 121
     - M5
     - 0.864
     - x 12.01 to 279.61

Pins are 0.6 um deep, of the layer's own width, and each is moved to the
nearest track of its layer. On the west edge the stream comes first from
the north corner down (``wb_tvalid``, ``wb_tready``, ``wb_tlast``,
``wb_end``, ``wb_tuser``, ``wb_tdata``), then the delta port, so the beat
bus meets the north band where the stream stages are.

The east order is written for the channel controllers in
``flow/pins/east_order.txt``, south to north. Each port takes 169 pins in
this order: ``egN_data[0]`` to ``egN_data[127]``, ``egN_valid``,
``egN_ready``, ``egN_last``, ``egN_die``, ``egN_page``, ``egN_kind``, then
``cpN_valid``, ``cpN_ready``, ``cpN_die`` and ``cpN_status``, so the
completion pins sit right above their sideband. Buses run lowest bit first.

.. list-table::
   :header-rows: 1

   * - Port
     - First pin (y um)
     - ``egN_valid`` (y um)
     - ``cpN_valid`` (y um)
     - Last pin (y um)
   * - 0
     - 9.708
     - 34.284
     - 40.656
     - 41.964
   * - 1
     - 42.192
     - 66.768
     - 73.068
     - 74.448
   * - 2
     - 74.604
     - 99.180
     - 105.552
     - 106.860
   * - 3
     - 107.088
     - 131.664
     - 137.964
     - 139.344

The north edge runs, west to east: ``scan_in[0]`` to ``scan_in[14]``; the
APB group (``pclk``, ``presetn``, the ``apb_*`` bus, ``scan_in[15]`` and
``scan_out[15]``) ending just west of the centre; ``clk`` at the centre
(x = 146.22 um), then ``rst_n``, ``power_fail``, ``scan_en``,
``test_mode`` and ``flush_done``; and ``scan_out[0]`` to ``scan_out[14]``
near the north-east corner. Chain 15 is on ``pclk``, so its ends stay with
the APB pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - every row
     - Cell rails
   * - M5
     - vertical
     - 0.12
     - 2.16
     - Local mesh, and across each macro to its M4 supply rails
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - Local mesh
   * - M7
     - vertical
     - 0.544
     - 10.8
     - Coarse mesh shared with signals (10% of the tracks)
   * - M8
     - horizontal
     - 1.6
     - 10.0
     - Power only
   * - M9
     - vertical
     - 1.6
     - 10.0
     - Power only, under the bumps

The two straps of a pair are spread evenly over its pitch. The SRAM
abstracts have horizontal VDD and VSS rails on M4 across their whole width,
and a macro grid puts M5 straps of the same pitch over each bank with vias
down to those rails and up to M6. M1 to M4 are blocked inside the macros, so
M5 to M9 run straight over them. The M6 straps are offset so that none
straddles a macro edge, where its vias to the macro's M5 straps would not
fit.

The bumps are on the chip's 50 um grid, VDD where column plus row is even
and VSS otherwise. The origin is fixed at x = 21.232 um, which centres six
columns on the die, and y = 20 um, so rows fall at y = 20, 70 and 120 um and
a fourth would be off the block. That is 18 bumps, 9 of each rail. The M9
pitch of 10 um divides the bump pitch, and the offset puts the VDD straps
2.5 um east and 7.5 um west of each bump column and the VSS straps 2.5 um
west and 7.5 um east. A 16 um pad therefore covers two straps of each rail
whatever its own rail is. For example, the VDD bump at (21.232, 20) sits over
VDD straps at x = 13.732 and 23.732 um.

``scripts/bump_sources.py`` reads the M9 straps from the grid's DEF and
writes ``signoff/phrae_plp.sources.toml`` with a source point every 2 um
along each strap of the bump's rail under its pad, 162 points a rail. It
fails if a pad covers fewer than two straps of its rail. ``make sources``
regenerates the file after any change to the grid or the bump settings.

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 0.114 um, because the default via arrays break the kit's cut spacing
rules there. M8 and M9 get their resistance from the extraction rules
(8.4e-3 and 8.9e-3) because the platform leaves them at zero.

A vectorless estimate on the first placement (input activity 0.2, slow
corner, no clock tree) drew 63.5 mW, 29.2 mW of it in the macros at their
Liberty values, and dropped 1.35% on VDD and 1.11% on VSS with the bump
sources above.

Power and IR drop
-----------------

The peak is the full-rate flush with all four egress ports busy: two data
pages (one still draining its last beats on a port that is not ready), a
parity page and a map page. The locked workload keeps every port ready, so
it never has four ports busy, and sign-off's main run takes its window of
three (data, parity and map). The peak bench holds three such tails in the
same case and gives a window of 2,059 ns with all four busy, on which the
peak configuration (``make peak-power``) runs sign-off's power and IR
checks. One data source feeds one port at a time, so the fourth port only
holds a tail, and the window draws under 1 mW more than the three-port one,
in the clock network and registers of the held ports. Sign-off computes the
static drop from the window's power at TT with the bump sources above. For each SRAM it counts the macro's
own Liberty internal power and then adds the power that the specification
assumes, 2.6 mW for each 256x128 bank and 1.5 mW for each 256x64 bank. The
assumption alone comes to 8 x 2.6 + 4 x 1.5 = 26.8 mW, but sign-off reports
56.0 mW for the SRAMs, because the 29.2 mW of Liberty power is counted as
well. ``scripts/ir_report.py`` scales the drop to 1.25 times the workload
power and says the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``s04`` (release 1.0, 850 MHz)
     - Run ``s16`` (release 4.0, 1.0 GHz)
     - Run ``s18`` (release 4.1, 1.0 GHz)
     - Run ``s20`` (release 4.2, 1.0 GHz)
     - Run ``s22`` (release 4.3, 1.0 GHz)
   * - Power on the workload, TT
     - 75.7 mW
     - 84.4 mW
     - 83.3 mW
     - 80.6 mW
     - 80.4 mW, and 81.3 mW with all four ports busy
   * - SRAM power as sign-off counts it
     - 56.0 mW
     - 60.8 mW
     - 60.8 mW
     - 60.8 mW
     - 60.8 mW
   * - SRAM power as the specification assumes it
     - 26.8 mW
     - 26.8 mW as locked, standing for 31.5 mW at 1.0 GHz (3.06 and
       1.76 mW a bank)
     - as release 4.0
     - as release 4.0
     - as release 4.0
   * - Liberty power counted on top of the locked assumption
     - 29.2 mW, 39% of the total
     - 34.0 mW, 40% of the total
     - 34.0 mW, 41% of the total
     - 34.0 mW, 42% of the total
     - 34.0 mW, 42% of the total
   * - Static drop at the workload power, VSS and VDD
     - 1.15% (8.07 mV of 0.7 V) and 1.13% (7.89 mV)
     - 1.280% (8.96 mV) and 1.258% (8.80 mV)
     - 1.288% (9.02 mV) and 1.313% (9.19 mV)
     - 1.269% (8.88 mV) and 1.236% (8.65 mV)
     - 1.287% (9.01 mV) and 1.235% (8.64 mV); four ports busy 1.295%
       (9.06 mV) and 1.243% (8.70 mV)
   * - Static drop at 1.25 times that power, VSS and VDD
     - 1.44% and 1.41%, against the limit of 3%
     - 1.60% and 1.57%, against the limit of 3%
     - 1.61% and 1.64%, against the limit of 3%
     - 1.59% and 1.55%, against the limit of 3%
     - 1.61% and 1.54%; four ports busy 1.62% and 1.55%, against the
       limit of 3%

Release 4.2 draws 2.7 mW less than 4.1 on the same full-rate window,
because the gates also close on the flush's idle groups (record queue,
egress buffers that beats bypass, the status image between rounds): clock
network 5.91 against 6.03 mW, registers 10.10 against 12.70,
combinational 3.78 against 3.72.

Release 4.1 draws 1.1 mW less than 4.0, nearly all of it in the
combinational cells (3.72 against 4.67 mW), yet its worst drop is 0.03
points higher and now on VDD. We did not trace which node moved; the
logic of 4.1 takes less area around the same straps.

The specification's 2.6 and 1.5 mW assume an access every cycle at
850 MHz. At 1.0 GHz they stand for 3.06 and 1.76 mW, 31.5 mW for the twelve
banks, and sign-off's SRAM figure, which adds the Liberty internal power to
the locked assumption, stays above that sum. The IR figures are therefore
pessimistic. Static drop is linear in current, so if the drop at the worst
node scales with the block's total current, about 40% of it comes from the
Liberty power counted on top, and at 1.0 GHz the drop at 1.25 times the
workload power would be about 1.0% instead of 1.60%, and still about 1.0%
with the SRAMs at their 31.5 mW. The SRAM current enters along the south row, and the worst node of
each rail lies on a log bank, so the share at the worst node can differ. We
keep the larger figure as the block's own. Every IR figure is an estimate,
because the SRAM power is assumed and the macros have typical views only.

Clock gates
-----------

The tree stage moves every clock gate to the centre of the flops that it
clocks before the tree is built, since placement pulls a gate toward the
logic of its enable (release 4.1's gates sat 27 to 89 um from their
flops). A gate whose flops reach more than 60 um from that centre is
cloned: its flops are split in two by a few rounds of two-means, and each
half gets a copy of the gate on the same clock and enable, down to 32
flops a copy. Release 4.2's 42 gates became 67 cells. The egress data
buffer's eight entries each span the two rows of the crossbar near the
east ports and have two copies each; the ingress and stream stages, whose
flops run from the write buffer's pins on the west across the core, have
three. ``reports/6_cts.gate_place.txt`` lists each gate with its flops,
centre and reach, and each stage's ``*.gates.txt`` gives every gate's
enable slack per scene. On the routed layout the worst enable has
+125.7 ps at SS in functional mode (a die-context group gate), against
+137.0 ps in release 4.1.

Armed power by group is in the specification's section "Armed power" and
runs ``r09`` and ``r10``.

Spare cells
-----------

A cluster of 21 spare cells stands about every 20 um over the standard-cell
area. A fix that needs a few gates or a register then finds them within
about 15 um of the logic it changes, and a metal-only route of that length
costs a few picoseconds, well inside one cycle.

.. list-table::
   :header-rows: 1

   * - Kind (name)
     - Cell
     - In a cluster
     - Use in a fix
   * - ``dff``, ``pdff``
     - SDFHx1 (the flow's scan flop)
     - 2
     - A new register, with scan already in place
   * - ``inv``, ``invh``
     - INVx2, INVx4
     - 2, 1
     - Polarity, a stronger driver
   * - ``buf``
     - BUFx2
     - 2
     - A delay or a split load
   * - ``nand``, ``nor``
     - NAND2xp5, NOR2xp33
     - 2, 2
     - Any small function
   * - ``and``, ``or``
     - AND2x2, OR2x2
     - 1, 1
     - An enable or a gate term
   * - ``aoi``, ``oai``
     - AOI21xp5, OAI21xp5
     - 1, 1
     - A set or clear term
   * - ``ao``
     - AO22x1
     - 1
     - A 2-to-1 select (the kit has no MUX2)
   * - ``xor``, ``xnor``
     - XOR2xp5, XNOR2xp5
     - 2, 1
     - Parity and compare
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     - 1, 1
     - The cluster's own tie-offs

A cluster is 8.32 um of row and 2.25 um2. Its cells are named
``spare_<cluster>_<kind><index>`` (for example ``spare_32_aoi0``), so that an
ECO's frozen check and the floorplan check can name them. The kit has no
NOR2xp5, so the cluster takes NOR2xp33, of the same width. The mix was
checked against the cells of release 1.1's ECO cone (276 cells and 5 flops):
a third of that cone is inverters (88), most of the rest are AND and OR
terms of two to five inputs (104) and AND-OR terms (41), with 12 NAND2, 6
NOR2, 6 XOR2, and 10 adder and majority cells from the budget comparator.
Wide terms are built from the two-input spares and the AOI and OAI cells,
and a comparator would be rebuilt from XOR and AO22 cells, so we kept the
mix as planned. That cone copied whole comparators, which a metal-only fix
would not do; a fix that needs more than one cluster's cells takes them
from the neighbouring clusters.

Placement
~~~~~~~~~

``flow/scripts/spares.tcl`` runs after the taps and before the power grid
and global placement. It finds the regions from the rows and macros: the
north band above the macro row, and the columns beside and between the
macros, which are the west strip, the four parity channels, the log
channel and the east column. Macros that overlap in x after their keep-out,
such as the stacked log banks or two pairs standing back to back, form one
column. Each region is cut into cells of about 20 um and a cluster stands at
the centre of each.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Clusters
     - Spacing (um)
   * - North band
     - 288.1 by 58.4
     - 14 by 3 = 42
     - 20.58 in x, 19.48 in y
   * - West strip
     - 14.0 by 86.3
     - 4
     - 21.57 in y
   * - Parity channels, four
     - 10.9 by 86.3 each
     - 16
     - 21.57 in y
   * - Log channel
     - 10.9 by 86.3
     - 4
     - 21.57 in y
   * - East column
     - 38.8 by 86.3
     - 2 by 4 = 8
     - 19.40 in x, 21.57 in y
   * - All
     -
     - 74
     -

A cluster stands in the fewest rows nearest its centre in which no row
loses more than 35% of its length: one row in the north band and the east
column, two in the west strip (30% of each row) and three in a channel
(25% of each 10.9 um row). Its cells sit side by side about the centre,
widest first into the emptiest row, and step over taps. The script stops if
a spare lands in a macro keep-out or within 2 um of an SRAM pin, and places
every spare FIXED, so the placer and the legalizer work around them. The
tie nets and the combinational spares are marked don't-touch, so repair
leaves them alone.

Every input of a combinational spare, and each flop's D, is on the
cluster's ``spare_<cluster>_low`` net from its own TIELOx1. The outputs are
open, and so is the TIEHIx1's. The flops are joined to the ``clk`` port's net
before the clock tree is built, behind no clock gate, so the tree balances
them with the other sinks and a fix that uses one needs no clock edit. Their
scan enable is on ``scan_en`` and the scan stitch chains them by place like
every other scan flop. In functional mode a spare flop loads 0 on every edge
and drives only the next flop's scan input.

The register file and the APB side of the crossings are on ``pclk``, so the
six clusters that stand over them (``spare_03``, ``spare_04``, ``spare_17``,
``spare_18``, ``spare_31`` and ``spare_32``) hold one ``pclk`` flop
(``pdff0``) in place of their second ``clk`` flop. They are those whose
centre lies in the box of the middle 90% of the ``pclk`` registers in
release 1.0's placement (x 82 to 104 um, y 106 to 144 um), grown by half a
pitch. Six is twice what a three-bit field like the end cause would need if
its ``pclk`` capture flops were missing. In this design they are not: the
status image keeps a ``clk`` and a ``pclk`` flop for every bit of every
status word, including the bits that the RTL holds at zero, so a new
``STATUS`` bit needs no ``pclk`` spare (the run record of release 2.0 works
one through). The ``pclk`` spares serve a fix that needs a new ``pclk``
register, such as a bit that APB writes clear.

.. list-table::
   :header-rows: 1

   * - Chains
     - Release 1.0
     - Release 2.0
   * - 0 to 14 (``clk``)
     - 801 or 802 flops
     - 811 or 812 flops (142 spare flops)
   * - 15 (``pclk``)
     - 490 flops
     - 496 flops (6 spare flops)

Reach and area
~~~~~~~~~~~~~~

The largest grid cells are 20.6 by 21.6 um, whose corners lie 14.9 um from
their centre. The largest distance from a placed standard cell to the
centre of a full cluster is 14.5 um in release 2.0's final layout (20.4 um
measured along x and y), and 14.7 um over the rows, which includes a strip
about a micron tall above the parity banks that belongs to no region. The
floorplan check holds it to 15 um, and with any one cluster removed it
reads over 20 um.

The 1,554 spares take 166.2 um2, 1.9% of the placed standard cells' area.
They are no part of the cell count, which is that of synthesis. Utilization
counted as sign-off counts it (cells, taps and macros over the core area)
is 54.55% after placement with the spares and 54.15% without them, and
56.08% and 55.68% after routing (run ``s09``). The spares leak 1.5 uW at TT
and 13.3 uW at SS from Liberty, 2% of the standard cells' leakage; the
spare flops' clock load costs more, about 0.2 mW at TT at the timer's
default activity.

Checks
~~~~~~

``check_floorplan.py`` counts the clusters and their cells by kind, derives
the grid from the DEF's core and macros by the spare stage's rule and holds
each cluster to its point (within half a cluster in x and three rows in y),
and requires the ``pclk`` flops in exactly the clusters of the box. For every
unused spare it finds each combinational input and flop D on its own
cluster's tie-low, each output open, and each flop on its clock through
buffers and inverters only, on ``scan_en``, and in a chain of its own clock.
A later ECO gives it the list of the spares it uses (``--used``, one name a
line, the same names as the ECO's frozen exceptions), and the check holds
the set of spares that break the unused rules to that list exactly. It
reports the reach and the utilization with and without the spares.
``make check-spares-case`` shows it rejecting copies of a layout with
cluster 63 removed, with ``spare_20_nand0/B`` taken off its tie and with
``spare_47_buf0`` put in series on a functional net, each for its own
reason, and passing the last with a list that names the spare. The
sign-off's fault list plants the same three copies.

Tap cells
---------

Taps stand about 50 um apart in every row, shifted by half that in
alternate rows, so no point of a row is more than 25 um from a tap. The tap
cell also serves as end cap, so every row piece, including the short ones
in the channels, has a tap at each end. ``tapcell.tcl`` checks
every row against the 30 um tap rule and stops the flow if a cell could lie
further from a tap.

Placement flow
--------------

Each stage is a script in ``flow/scripts`` that reads the database of the
stage before and writes its own ``.odb`` and ``.def`` to
``build/phrae_plp``. Make runs a stage again only when the hash of one of
its inputs changes. Settings are in ``flow/settings.tcl``, by stage.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Database
     - Work
   * - ``floorplan``
     - ``floorplan.tcl``
     - ``1_floorplan``
     - Outline, tracks, macros, keep-outs, scan flop swap
   * - ``pins``
     - ``pins.tcl``
     - ``2_pins``
     - Pins on three edges
   * - ``tapcell``
     - ``tapcell.tcl``
     - ``3_tapcell``
     - Taps and end caps, tap rule check
   * - ``spares``
     - ``spares.tcl``
     - ``3_1_spares``
     - Spare clusters, fixed, with their ties
   * - ``pdn``
     - ``pdn.tcl``
     - ``4_pdn``
     - Power grid and its connectivity check
   * - ``global_place``
     - ``global_place.tcl``
     - ``5_1_global``
     - Timing-driven global placement, scan stitch, integration gates
   * - ``place``
     - ``place.tcl``
     - ``5_2_place``
     - Detailed placement, port buffers, the port gate branch, setup repair
       on the four scenes, the ports' repair, reports per scene

From placement on, each stage times both modes as four scenes
(``func_slow``, ``func_fast``, ``shift_slow``, ``shift_fast``) and stops when
a scene falls under its floor in ``flow/floors.tcl`` (run ``r02``).
``make ci-flow`` runs through ``global_place``, whose gates fail on an
unconstrained endpoint in either mode, on a constraint query or exception list that
matches nothing, on a macro that is loose, outside the core, off the grid or
overlapping another, and on an unconnected supply pin or grid shape. It then
runs ``scripts/check_floorplan.py`` on the global placement and the
equivalence check on its netlist. ``make check-floorplan`` runs the same
script on the placed design, and ``make check-floorplan-case`` shows that it
rejects the bad floorplan in ``tests/cases/floorplan_bad.def``. ``make
check-utilization-case`` shows that it rejects two copies of the build's own
layout, filled to 54.01% and to 56.34% (release 4.0's figure); CI makes them
from the global placement, the own checks from the final layout.

``check_floorplan.py`` holds the layout and the settings to these targets:
8 parity and 4 log banks in place, each on the macro grid inside the core;
each pair facing (MY west of R0) across at least 12 um; the parity pairs and
lower log banks flush south and the log banks nearest the east; no row and,
once placement is legal, no cell within the 1.08 um keep-out; utilization
at most 54.00%, compared unrounded, and at least 50%; SLVT at most 32% of the cells; every pin on its
edge and layer with the east pins in the written order; signal layers
within M1 to M7; and 16 chains from ``scan_in[k]`` to ``scan_out[k]``, 0 to
14 on ``clk`` and 15 on ``pclk``, no chain ending on a synchroniser's first
stage, every scan flop in one chain and the ``clk`` chains within 5% of each
other in length.

First placement
---------------

The first full run on the synthesized netlist met every check of
``check_floorplan.py``. Timing is with ideal clocks at the slow corner with
the functional constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - +144.7 ps
   * - Total negative slack
     - 0
   * - Utilization
     - 54.1%
   * - SLVT share
     - 1.2%
   * - Global route overflow
     - 0
   * - Run time, floorplan to placement
     - 52 s

Note that the slack moves by about 70 ps between placements. A run before
the M6 offset was set gave +216 ps with the same netlist and outline.

The worst paths are in the scheduler, from ``queue_read`` through 24 levels
to ``app_data``, with the two ends 36 um apart, so logic depth and not wire
sets them. The first path that wire length shapes is in the egress, from
the read pointer of the data buffer to the stage registers of port 2 (+193
ps). The placer put the buffer's pointers at the middle of the die, just
north of parity pair 2, where the stream arrives, and the path runs 185 um
to the east column through 15 levels. If it gets worse after the clock
tree, a region for ``u_egress`` in the east column is the first guidance we
would add. The delta port enters through 15 levels to ``app_ready``
(+175 ps). The log's address path from its counters in the north band down
to the pins of the lower log bank 0 crosses 95 um (+243 ps), and it will
also lose the early SRAM clock of about 75 ps. The SRAM reads into the XOR
registers keep 594 ps, and no path into the stream stages has less than
337 ps.
