Phrae-PLP specification
=======================

Phrae-PLP is the power-loss-protection flush engine of an enterprise SSD
controller. In normal operation it keeps a log of the FTL's map deltas. When
``power_fail`` rises, it drains the write buffer as 16 KB SLC pages across the
flash dies, builds XOR parity over each stripe, writes the map log as a map
page once the pages it describes are programmed, and stops before the energy
budget set over APB runs out. The block is ``phrae_plp``, hardened flat in
ASAP7 at 1.0 GHz (release 4.0; the same layout also serves the 850 MHz
grade) with twelve SRAM macros. Ports and registers are in
:doc:`interface`; the reasons behind several rules below are in
:doc:`design_review`.

Terms
-----

page
   1,024 beats of 128 bits, sent to one die on one egress port.
die ``d``
   One of ``NUM_DIES`` flash dies, reached through egress port ``d mod 4``.
   A die is *present* if its bit in the die mask is set, *failed* once it has
   reported a program failure on a data page, and *healthy* if present and
   not failed. It is *busy* from the first beat of a page until that page's
   completion.
stripe
   One page on each healthy die: the data pages and one parity page that is
   the XOR of them.
record
   A 64-bit log entry written by the engine (see "Log records").
budget
   The number of pages that the flush may still program, loaded from
   ``BUDGET`` when the engine is armed.

Engine states
-------------

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Behaviour
   * - Disarmed
     - Core reset
     - Configuration images are applied, ARM requests wait for a later image.
       ``power_fail`` is ignored, every completion is dropped, ``wb_tready``
       and ``delta_ready`` are low.
   * - Armed
     - An image with ARM, taken while disarmed or armed
     - The FTL appends deltas and retires them. ``power_fail`` starts a flush.
   * - Flushing
     - Synchronised ``power_fail`` high while armed, no earlier than seven
       cycles after the last configuration image
     - Pages are written as below. Configuration fields are no longer taken.
   * - Done
     - Flush end, see "Ending a flush"
     - ``flush_done`` is high. Only a core reset leaves this state.

On arming, the budget is loaded from the image, each die's page pointer is set
to ``START_PAGE``, the failed marks and status counters are cleared, and the
map sequence number restarts at zero. The log is kept. The first stripe
check reads the budget, die mask and log room that an image sets only some
cycles after the image, so the flush starts no earlier than seven cycles after
the last image taken, whatever that image carried. This adds at most six
cycles to the start.

Log
---

The log is a circular buffer of 1,024 64-bit entries in four 256x64 banks;
entry ``e`` lives in bank ``e mod 4`` at address ``e div 4``. The log has a
head (oldest live entry), a count of live entries, and a count of *reserved*
entries that issued pages and open stripes will need. An entry can be appended
only while ``live + reserved < 1024``, or, for an engine record, into its own
reservation.

In the armed state the FTL appends deltas through the delta port, and frees
the oldest entries by writing their number to ``RETIRE``. No map page is
written while armed. During a flush the engine appends its own records, the
FTL may go on appending deltas until the final map page is started, and
entries are freed only when a map page holding them reports program done.
From the start of the final map page ``delta_ready`` stays low, because a
delta taken after that snapshot would be in no map page.

Log records
~~~~~~~~~~~

Bits ``[63:62]`` give the kind. FTL deltas carry ``00`` and are stored as they
come.

.. list-table::
   :header-rows: 1

   * - Kind
     - Record
     - Fields
   * - ``01``
     - Data page programmed
     - ``[61:56]`` die, ``[55:48]`` stripe number modulo 256, ``[47:32]`` page
       offset from ``START_PAGE``, ``[31:0]`` logical page number
   * - ``10``
     - Data page failed, rebuild from parity
     - as kind ``01``
   * - ``11``
     - Stripe closed
     - ``[61:56]`` parity die, ``[55:48]`` stripe number modulo 256,
       ``[47:32]`` parity page offset, ``[31:26]`` data pages in the stripe,
       ``[25]`` parity lost, other bits zero

A data page's record is appended when its completion arrives, not when it is
issued. A programmed page's record goes in at once, six cycles after its
completion and ahead of every delta taken after that completion, because
``delta_ready`` stays low from the cycle after the completion until the
record is in. A delta taken in the completion's own cycle goes in ahead of
the record. A failed data page's record, and its stripe's record, go in only
when the stripe's parity page reports program done, because until then the
failed page cannot be rebuilt.
A data page that fails after its stripe's parity page is programmed has its
record appended at once.
So every entry in the log describes a page that is already durable, and any
map page built from the log can be issued at once without an ordering check.
This is the rule that keeps map pages after the data they cover; the
ordering model (``make model``) checks it.

Map page
~~~~~~~~

A map page is built from a *snapshot* of the log: the live entries at the
moment it is started, from the head onwards. Beat 0 is the header, beats 1 to
512 hold the entries two per beat (entry ``2k`` in bits ``[63:0]`` of beat
``k+1``, entry ``2k+1`` in bits ``[127:64]``), and every beat beyond the last
entry is zero up to beat 1,023.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[127:96]``
     - 0x504C504D
   * - ``[95:80]``
     - Sequence number, from 0 after arming, one more for each new map page
       (a reissue keeps its number)
   * - ``[79:64]``
     - Entry count of the snapshot
   * - ``[63:48]``
     - Log index of the first entry
   * - ``[47:32]``
     - Stripes closed so far (stripe records appended before the snapshot)
   * - ``[31:0]``
     - Zero

A map page is started during a flush in two cases:

* the *high-water* case: ``live + reserved >= 1024 - 3*NUM_DIES - 2`` (926 for
  32 dies), no map page is waiting or in flight, the free budget is at
  least 3 (this page, the final map page and the spare), and at least one
  die is healthy;
* the *final* case, described under "Ending a flush".

When it reports program done, its snapshot's entries are freed. When it
reports program fail, the same snapshot is issued again on another die, if the
budget allows (see "Reissue"). A high-water map page that cannot be issued
again is dropped, and its entries stay live for the final map page. A
high-water map page that has not been issued when the flush ends becomes the
final one, with a new snapshot: the log drops the readout it had prepared and
starts again from the live entries.

Die scheduler
-------------

Data pages
~~~~~~~~~~

Each page from the write buffer becomes a data page of the open stripe. The
die for the next page is chosen while the current page streams. It must be
healthy, not busy, and hold no page of the open stripe. A closed stripe's
remaining die is kept for its parity page. Among such dies the engine prefers
one whose port no parity or map page is using or is about to use (the
remaining die of a stripe whose parity page is due); beyond that the choice is
free. The page goes to the die's page pointer, which then advances by one.
Every data page is also folded into the stripe's parity accumulator.

Stripes
~~~~~~~

A stripe is opened for the first data page after the previous stripe is full.
With ``H`` healthy dies at that moment, it plans ``K = H - 1`` data pages. A
stripe opens only if all of these hold:

* ``H >= 2``;
* the free budget (budget left, less what open stripes reserved) is at least
  ``K + 1`` for the stripe, plus 1 for a map page already started but not
  issued, plus 1 if ``live + reserved + K + 1`` reaches the high-water mark,
  plus 1 for the final map page, plus 1 spare for a parity or map page that
  must be issued again;
* the log has ``K + 1`` free entries (its ``K`` data records and its stripe
  record);
* its accumulator (stripe ``s`` uses accumulator ``s mod 2``) has been released.

Opening a stripe reserves ``K + 1`` pages of budget and ``K + 1`` log entries.
Each page issued for the stripe takes one page from the budget and from the
reservation. The first three conditions are checked before the accumulator:
if one of them fails, the flush ends; if only the accumulator is not yet
released, the stripe waits and ``wb_tready`` stays low. While it waits it
holds no reservation, and the first three conditions are checked again until
it opens; if one fails meanwhile, the flush ends.

The next stripe is checked once the page that fills the open stripe has
started. The engine does not wait for the stripe's first page. While
``wb_end`` is low it opens the stripe, with its reservation, as soon as the
previous one is full, and picks the die for that page. If ``wb_end`` rises instead, the pick
is withdrawn and the stripe, which has no data page, is cancelled.

The stripe is full when no healthy die without a page of it remains but one.
That die takes the parity page once the last data page has been folded in and
the die is idle. If no such die remains, or it is busy with another page, the
parity page goes to any healthy idle die, at its next page. Whether the
remaining die is busy is judged when the parity page's die is picked. When
two closed stripes keep the same remaining die, it goes to the older
stripe's parity page. A stripe that ends early chooses its parity die the
same way. A stripe counts as closed when its stripe record is appended.
A stripe closed with fewer data pages than planned, because the flush ended
or a die failed, returns the unused part of its reservation at once and gets
its parity page over the pages written. A failure that makes the open stripe
full cancels a data pick already made for it. If the page for that die has
not begun, ``wb_tready`` stays low at the page boundary until the pick is
withdrawn, and the page then goes to the next stripe. A page whose first beat
was taken before the engine acted on the failure keeps its die. A stripe with
no data page is cancelled, also when a failure leaves it full.

Parity completion releases the accumulator and appends the stripe record
together with the records of any of the stripe's data pages that failed. A
failed parity page is issued again from the same accumulator on any healthy
idle die. If no budget is left for that, the accumulator is released at the
end of the flush and the stripe record is appended with ``parity lost`` set.

Failures
~~~~~~~~

A data page that reports program fail counts as complete. Its die is marked
failed and takes no further page of any kind. A parity page or map page that
reports program fail is issued again on another die, or on the same die when
no other die is healthy. The die that failed it stays healthy.

Map pages
~~~~~~~~~

A started map page takes any healthy, idle die, other than the one already
picked for the next data page. The die is chosen when the page is picked,
preferring a port that no other page is using; on a busy port the page waits
for that port's next page boundary. A port whose data page has been taken
from the stream but still drains counts as free, and the map page follows
that page. That die later takes its stripe page as usual.
Only one map page is in flight at a time. The parity die is chosen with the
same exclusion. Pages are picked one at a time, the map page first, then
parity, then data. A page whose pick finds no die is tried again only after
every other page that is due has had its pick, so a die that it cannot take
still goes to a page that can. When several sources want one port at a page
boundary, the map page goes first, then parity, then data.

Reissue
~~~~~~~

A failed parity or map page is issued again only if, after it, the free
budget still covers the final map page (when that is not the page being
issued again). Otherwise a parity page is lost and a high-water map page is
dropped, so the final map page keeps its page. A failed parity page that the
budget cannot cover is given up when it would next be issued. A lost parity page's stripe record has
``parity lost`` set and names the die and page of its last attempt, and the
stripe's failed data records are appended with it. Note that the spare page in the stripe check covers one
reissue; a second one in the same flush can lose a parity page. With no
healthy die left, a parity or map page cannot be issued and is lost. A parity
page lost before its first issue has no attempt to name, so its stripe record
carries die 0 and page offset 0, and the page it had reserved goes back to the
free budget at once. Every lost parity page sets ``STATUS[11]`` (see "Parity
lost").

Both accumulators can hold a lost stripe at the same time, because a stripe
waits to be released until no page is in flight and no map page is started.
A newer lost stripe also waits while the older stripe's parity page is still
to be issued, in flight or waiting for its reissue decision, so its records
follow the older stripe's whether that parity page is programmed or lost.
When that point comes, the older stripe is released first and the newer one a
cycle later, so the older stripe's records (its failed data records and its
stripe record) always come before the newer one's in the log. The final map
page starts once both are appended. For example, with eight dies and a budget
of 18, stripe 0's parity page fails twice and stripe 1's once while data page
13 is still programming. Both parity pages are lost, and when page 13
completes, stripe 0's record is appended and then stripe 1's, and the final
map page holds both.

Ending a flush
~~~~~~~~~~~~~~

Between pages, the flush stops taking data when ``wb_end`` is high, when the
last page had ``wb_tuser[32]`` set, or when a stripe cannot open for lack of
budget, log room or healthy dies. The open stripe is then closed with parity
over the pages written. Once every page issued has completed, every parity
page is programmed or lost, the records of those completions are in the log,
and no map page is in flight, the final map page is started from the whole
log and issued. When it reports program done (or cannot be issued again for
lack of budget, which sets ``map_lost``), the engine enters the done state
and ``flush_done`` rises. With no budget left for the final map page,
``map_lost`` is set and the engine goes to done at once. So with a budget of
zero the first stripe cannot open, no page is taken from the stream, and
``flush_done`` rises at once with ``map_lost`` set, whether or not
``wb_end`` is high. A map page takes its sequence number when it is first
issued, so a final map page that is never issued takes none.

End cause
~~~~~~~~~

``STATUS[10:8]`` tells firmware why the flush stopped taking data. After a
brown-out, when ``flush_done`` has risen and the supply comes back, firmware
reads it to learn whether the write buffer was drained or cut short, because
in the second case the rest of the buffer must still be saved.

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
     - Drained?
   * - 0
     - None: no flush since arming, or the flush is still taking data
     - n/a
   * - 1
     - ``wb_end`` high at a page boundary
     - Yes
   * - 2
     - The last page had ``wb_tuser[32]`` set
     - Yes
   * - 3
     - A stripe could not open for lack of budget
     - No
   * - 4
     - A stripe could not open for lack of log room
     - No
   * - 5
     - A stripe could not open for lack of healthy dies (fewer than two)
     - No

Codes 6 and 7 are never given. The engine takes the first cause it acts on
and keeps it until the next arm. A core reset clears it to 0, and so does
arming; it is then 0 until the flush stops taking data, and the code stays
through the done state. The code reaches ``STATUS`` with the status image,
like the other status fields, so it shows there within a microsecond of the
stop. After a core reset, ``STATUS`` keeps the last image, old code included,
until the core's first image after the reset arrives; firmware should wait
for the state to read disarmed before it trusts the code.

Where two causes meet, the code is chosen in this order:

#. the last page's ``wb_tuser[32]``, which ends the stream at that page's last
   beat, before ``wb_end`` is looked at, so a final page with ``wb_end`` high
   behind it gives 2;
#. ``wb_end``;
#. healthy dies, then budget, then log room, for a stripe check that fails
   on more than one count.

The stream's end is seen ahead of the stripe check: once the stream has
ended, no stripe is opened, so a stripe check that fails in the same cycle
as the stream's end is not counted. The stripe check also runs in the first
cycle of a flush, before the stream is enabled, so with a budget of zero the
code is 3 whether or not ``wb_end`` is high. A parity page that is lost
(see "Reissue") also stops the flush: the code is then 5 when no healthy die
is left and 3 otherwise.

FTL deltas taken while the next stripe is checked count in that check. A
delta that leaves the log without room for the stripe gives 4. A delta that
brings the log, with the stripe's entries, to the high-water mark makes the
stripe need one more page of budget, which gives 3 when that page is not
free. For example, with eight dies, 10 free pages and 917 entries live or
reserved, stripe 1 needs 10 pages and opens. One delta during its check brings the
log with stripe 1's eight entries to 926, so the stripe needs 11 pages and
the flush ends with 3.

Note that the stripe check for the next stripe runs as soon as the open
stripe is full, while the page that filled it may still be streaming. If
that check fails, its code is taken even when that page turns out to carry
``wb_tuser[32]``, or ``wb_end`` is high at the next boundary, so such a flush
reads 3, 4 or 5 although the buffer was drained. The answer errs towards
"cut short": firmware then finds no page left to save. Codes 1 and 2 always
mean that the write buffer had no further page.

Parity lost
~~~~~~~~~~~

``STATUS[11]`` tells firmware whether the flush gave up any stripe's parity
page. After a brown-out, firmware must know this before it trusts the
stripes, because a stripe without its parity page cannot rebuild a data page
that later reads back bad. Without the bit, the only way to learn it is to
read every stripe record back from the map log and look for ``parity lost``.
``STATUS[4]`` (``map_lost``) gives the same answer for the final map page. The bit
came in release 2.1 as a metal-only change and is part of the RTL from
release 3.0 on.

The bit is set when a parity page is lost in any of the ways that "Reissue"
gives:

* a failed parity page has no budget left for its reissue;
* no healthy die is left for the parity page;
* the parity page is lost before its first issue.

Note that the last two are one case in practice. A die that failed a parity
attempt stays healthy, so a parity page can run out of healthy dies only
before its first issue, and the first issue always has its page of budget
reserved.

A parity page that fails and is then programmed on a reissue leaves the bit
clear. Once set, the bit holds through the done state until the next arm,
which clears it, and a core reset clears it too. Since ARM is ignored while
flushing or done, a flush's bit in practice holds until the core reset that
ends it. The bit is independent of ``STATUS[4]`` and of the end cause, but a
lost parity page stops the flush, so if nothing else stopped it first, the
end cause is 3 or 5 (see "End cause"). The two then reach the status image
together, so ``STATUS`` never shows the bit with end cause 0.

For example, with eight dies and a budget of 18, stripes 0 and 1 reserve 16
pages, which leaves the final map page and the spare. If stripe 1's parity
page fails twice, the first reissue takes the spare, and the second would
take the final map page's page. The parity page is lost, stripe 1's record
carries ``parity lost``, and ``STATUS[11]`` reads 1 at done.

The bit is set in the status register two ``clk`` cycles after the engine
gives the page up and reaches ``STATUS`` with the next status image, like the
other status fields, so it shows there within a microsecond.

A core reset alone clears the bit in the core. ``STATUS`` keeps the last
image, old bit included, until the core's first image after the reset
arrives, and that image shows the bit clear. As with the end cause, firmware
should wait for the state to read disarmed before it trusts the bit.

An APB reset alone clears only the APB domain's copy. ``STATUS`` reads its
reset value, with the bit clear, until the next image arrives, and from then
on it shows the core's bit again, because the core has kept it.

Budget
~~~~~~

Pages issued during one flush never exceed the budget loaded at arming. The
stripe reservation above keeps one page for the final map page and one spare
at every point, so a single parity or map reissue never costs the final map
page.

Sizing
------

The die contexts are the part of the design that grows with ``NUM_DIES``,
and the stripe width follows. We synthesised the frozen RTL at three die
counts and took the one whose count comes nearest the planned 48,000 cells.
Counts are mapped cells after synthesis at the slow corner, macros and the
port inverters included, before scan, clock tree and repair (run ``p04``).

.. list-table::
   :header-rows: 1

   * - ``NUM_DIES``
     - Scheduler
     - Egress
     - Whole block
     - Against 48,000
   * - 32
     - 17,739
     - 13,191
     - 48,294
     - +0.6%
   * - 36
     - 19,237
     - 13,316
     - 49,962
     - +4.1%
   * - 40
     - 20,599
     - 13,470
     - 51,530
     - +7.4%

Each step of four dies adds about 1,600 cells, most of them in the
scheduler. So ``NUM_DIES`` is 32, with eight dies on each channel pair and
stripes of 31 data pages and one parity page, which is also the die count
that the requirements plan.

The design was first built and signed off at 36 dies (runs ``p02`` to
``s03``), because an earlier synthesis had put 36 nearest the plan (47,952
cells against 46,275 at 32). That synthesis ran while a test-mode path from
``rst_n`` missed the clock by 74 ps, which relaxed the whole clock there.
Once functional mode held ``test_mode`` low, synthesis timed the real paths,
every size grew, and 32 came nearest. The frozen RTL at 32 dies maps as
below, against the estimates of the plan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Cells
     - Flops
   * - ``plp_scheduler``
     - 9,000
     - 17,739
     - 4,178
   * - ``plp_egress``
     - 13,000
     - 13,191
     - 3,902
   * - ``plp_parity``
     - 9,000
     - 7,315
     - 1,945
   * - ``plp_delta_log``
     - 5,000
     - 3,676
     - 1,085
   * - ``plp_ingress``
     - 2,000
     - 508
     - 224
   * - ``plp_stream``
     - 2,500
     - 833
     - 339
   * - ``plp_apb_regs`` and ``plp_cdc``
     - 7,500
     - 2,891
     - 828
   * - Wrappers
     -
     - 619
     - 20
   * - Top
     -
     - 1,510
     - 0
   * - Total
     - 48,000
     - 48,282
     - 12,521

With the twelve macros that is 48,294 cells and 20,816 um2. Synthesis
closes with +66.2 ps of slack and uses SLVT for 0.8% of the cells.

With 32 dies the high-water mark is ``1024 - 3*32 - 2 = 926`` entries.

The scheduler is about twice its planned 9,000 cells. Its die contexts hold
the logical page number, page offset and stripe of the page in flight, which
the completion needs to build the page's record. The egress is on plan, and
the other units came in well under theirs, so the whole block still lands
near 48,000.

Since release 4.1, synthesis may use the kit's fractional-drive cells,
which build a register's enable and reset in one inverting gate where two
cells were needed before. The same RTL then maps to 41,935 cells (scheduler
15,267, egress 11,170), below the planned 48,000. ``NUM_DIES`` stays 32:
the die count sets the stripe width and the die contexts, not the cell
library.

A completion is never refused, so the record queue must have room for every
record that can wait at once. A die with a record pending is not idle and
takes no page, so it has at most one data record waiting. The record of a
failed page held for its parity waits in the die context, not in the queue.
An accumulator is released only when its stripe record is appended, so each
of the two has at most one stripe record waiting. At most ``NUM_DIES + 2``
records are therefore held in the push register, the queue and its head
together, and the queue has that many entries (34 with 32 dies). An
assertion in the scheduler checks the bound in every bench run.

The bound is not reached. Records go into the log ahead of deltas, so a
stripe record waits only behind other records, or at the head while
completions keep arriving, never for the 1,024 cycles of a page. A parity
die whose stripe record is still queued therefore holds no data record, and
at most ``NUM_DIES`` (32) records can wait. The directed run
``make queue-depth`` holds every completion of a 31-page stripe until all
dies are programming and returns them on the four ports together, parity
first, with no deltas. It reaches 32 (31 data records behind the stripe
record), and fails if the queue holds more. The locked bench runs hold at
most 2.

Data path
---------

The stream runs at one beat per cycle with no stall inside. A beat accepted at
clock edge 0 is held in the ingress register, passes two stream stages placed
at about one third and two thirds of the width, enters the egress crossbar
stage at edge 3 and the port output register at edge 4, and transfers at
edge 5 when ``egN_ready`` is high. The bound is six cycles, so one stage is
spare. ``wb_tready`` is high only while the eight-beat data buffer in the
egress has a credit for every beat in flight; it covers the three stages and
the registered credit return.

Parity
~~~~~~

Accumulator A is banks 0 to 3 and accumulator B banks 4 to 7. Beat ``b`` of a
page lives in bank ``b mod 4`` of its accumulator at address ``b div 4``.
Banks ``i`` and ``4+i`` form pair ``i`` and share one channel of logic. The
read for beat ``b`` is issued from the ingress stage, the read data is XORed
with the beat at stream stage 1 and registered, and the write goes back two
cycles after the read. The first data page of a stripe writes the beat itself,
so no clearing pass is needed. Because a bank is read at most every fourth
beat, its write never meets a read.

A full accumulator drains one beat per cycle into the parity source of the
egress while the other fills. Each pair has a small buffer for reads that the
port has not yet taken.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``phrae_plp``
     - Top: units, reset synchronisers, reset gating of ready and valid outputs
   * - ``plp_ingress``
     - Stream acceptance, beat count, page sideband capture, credit counter,
       parity read issue
   * - ``plp_stream``
     - Two register stages for beat, beat index and page tag
   * - ``plp_parity``
     - Eight 256x128 banks, fold by read-XOR-write, drain
   * - ``plp_delta_log``
     - Four 256x64 banks, append arbitration, retire, map page readout
   * - ``plp_scheduler``
     - Engine state, die contexts, die pick, stripes, budget, map start,
       completions, records
   * - ``plp_egress``
     - Data buffer, port ownership, crossbar, port output registers
   * - ``plp_apb_regs``
     - APB register file on ``pclk``
   * - ``plp_cdc``
     - Configuration and status crossings
   * - ``plp_sram_256x128``, ``plp_sram_256x64``
     - Wrappers of the kit's macros
   * - ``plp_clock_gate``, ``plp_sync``, ``plp_reset_sync``
     - Wrappers of the clock gate, two-stage synchroniser and reset synchroniser

Clocks and resets
-----------------

``clk`` clocks every core register and the twelve macros, at 1.0 GHz
(1,000 ps) in functional mode. ``pclk`` clocks the APB register file and its
side of ``plp_cdc``, at up to 200 MHz. The domains share nothing but the
crossings below.

In each egress port the crossbar, output and skid registers are clocked
through one clock gate. Its enable is taken from registered state alone
(reset, a crossbar load, or a beat held in the crossbar or skid register),
and ``egN_ready`` selects load or hold at the output and skid registers'
inputs, so a late ready meets a register's setup and not the gate's earlier
clock. ``egN_ready`` is not registered, since the output register loads on
the edge on which its beat is taken.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ``power_fail``
     - Two-stage synchroniser on ``clk``
   * - Configuration image, APB to core
     - Four-phase request and acknowledge, each through a two-stage
       synchroniser; the image register is held stable while the request is high
   * - Configuration needed, core to APB
     - Level, two-stage synchroniser; high from core reset until the core
       takes an image that the APB side sent while it saw the level
   * - Core down, core to APB
     - Level, two-stage synchroniser; high from core reset until the APB side
       has acknowledged a status image taken after the reset
   * - Status image, core to APB
     - Four-phase handshake as above, repeated continuously; a core reset
       lets the round in flight finish with its image unchanged
   * - APB reset to the core
     - Level, two-stage synchroniser

A core reset sets *configuration needed* and *core down*. The APB side sends
an image whenever the first level is high, or a configuration register has
been written, and no handshake is in progress. Each image carries the level
as the APB side saw it, and the core clears the level only on an image that
carries it set. So both levels stay high until the APB side has seen them,
and a core reset of any length, even one shorter than a ``pclk`` cycle,
reaches the APB side. An image taken while *configuration needed* is set
never arms the engine. From the rise of *configuration needed* after a core
reset alone until ``STATUS[2]`` falls, the APB side drops every ARM written
and any ARM it holds. *Core down* gives ``STATUS[5]``.

Each domain has its own reset synchroniser, whose two flops are the only
non-scan registers. All other registers use synchronous reset, since no ASAP7
scan flop has an asynchronous one. In test mode (``test_mode`` high) the resets
come straight from their pins. Clock gates sit on each parity pair, each
egress port's output registers, the delta-log staging and the die contexts in
groups of four, and on the groups that hold their value while armed
(section "Armed power"); each is enabled while its domain's reset is
active, so that the synchronous resets reach the registers behind it, and
its test enable is ``scan_en``.

Armed power
-----------

The engine spends the drive's life armed, and a flush is rare, so its
standard-cell power while armed is specified apart from the full-rate flush
that sizes the grid. Two armed profiles are defined, both with
``power_fail`` low, ``clk`` at 1,000 ps, ``pclk`` at 5 ns, no completions
and the status image handshake running:

.. list-table::
   :header-rows: 1

   * - Profile
     - Stimulus
     - Window
     - Measured by
   * - Logging
     - The locked testbench's ``logfull`` run: more than 5,000 appends in
       bursts, retirements over APB, the log filling and draining
     - 200 to 6,700 ns (armed at 153.5 ns, ``power_fail`` at 6,714.5 ns)
     - Sign-off's power check, second configuration
   * - Quiet
     - ``verif/plp_quiet_tb.sv``: armed, no FTL traffic
     - 1,000 to 21,000 ns, 20,000 ``clk`` cycles after arming has settled
       (204 ns)
     - ``make armed-power``, at TT on the final netlist with extracted
       parasitics

Standard-cell power is the clock network, registers and combinational
logic with their leakage; the macros are reported apart, since their
typical-only models say nothing true about a real macro's standby power.
Each profile may take at most half of release 4.1's figure: 6.055 mW while
logging and 5.584 mW while quiet.

Clock gates
~~~~~~~~~~~

Every register group that holds its value while armed sits behind a clock
gate. A gate may close only in cycles in which every register behind it
would load its own value, so gating changes no register's contents in any
cycle. Its enable is the OR of the events that change the group (reset,
arming and configuration images, completions, appends, retirements, log
changes, ``power_fail`` and the flush), taken from registered state where
the gate's earlier clock would otherwise limit timing, and it is open
while its domain's reset is active so that the synchronous resets land.
Registers that load a constant, copy a port every cycle, or that the flush
reads on its first cycles (free budget, log use, healthy counts, the
precheck and open checks, ``unpaged_open``, the count that holds the start
after an image) stay on the free clock, as do
counters that run in every state (``DROPPED``) and the SRAM clocks.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Enable
   * - Parity pair (4, release 1.0)
     - Fold and drain registers of the pair, 415 each
     - Reset, a hit, a fold or a drain of the pair
   * - Egress port (4, release 4.0)
     - Crossbar, output and skid registers, 477 each
     - Reset, a crossbar load, a beat held in the crossbar or skid register
   * - Delta-log staging (release 1.0)
     - Four staging slots, 288
     - Reset, an append in the input stage
   * - Die contexts (8, release 1.0)
     - Four die contexts, 320 each
     - Reset, an update of one of its dies
   * - Egress buffer entry (8 data, 2 parity, 2 map)
     - One entry, 160 each
     - Reset, a push due at that entry
   * - Egress buffer control (3)
     - Pointers, count and flags, 6 to 11
     - Reset, a push due, the buffer not empty
   * - Stream stage (2)
     - Stage 1 (169), output stage (168)
     - Reset, a beat valid in the stage before
   * - Ingress register
     - Beat register and page sideband, 207
     - Reset, ready, a beat valid
   * - Scheduler engine
     - Configuration fields, stream tracking, pick, issue, accumulators,
       reservations, budget left, map page, queue head, append, status
       counters and end cause, 681
     - Reset, an image, a retirement, a page start or end, a fold wait, a
       completion, a stream error, or the flush
   * - Record queue
     - 34 entries of 7 bits and the write pointer, 244
     - Reset, arming, a push
   * - Status image
     - Status fields but the log word and constant bits, 153
     - Reset, an image, a cycle after any engine event or ``power_fail``
   * - Delta-log pointers
     - Accept index, slot valids, commit index, counts, head, 87
     - Reset, an append or delta in flight, a slot valid, a retirement, a
       map page freeing room, a pending clamp or apply
   * - Delta-log read-out
     - Map page snapshot, read-out control and output buffer, 501
     - Reset, a map page starting or in progress, a beat held
   * - Configuration take
     - Core-side configuration, 91
     - Reset, the synchronised request, the acknowledge
   * - Status image, core side
     - Image register of the crossing, 254
     - Reset, a handshake round between request and acknowledge


Equivalence of each gated unit with release 4.1's, from a reset of both
domains, and the port trace of every locked testbench run against release
4.1's RTL at every ``clk`` and ``pclk`` edge show that the gates change no
behaviour.

Unit signals
------------

Every unit takes ``clk`` and an active-high synchronous reset ``rst`` from the
core reset synchroniser (``prst`` on the APB side), and ``test_en`` (from
``scan_en``) for its clock gates. The signals between units are these.

``plp_parity``

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``rd_valid``, ``rd_beat[9:0]``, ``rd_acc``
     - in
     - Cycle ``t``: read for beat ``rd_beat`` of accumulator ``rd_acc``
   * - ``fold_valid``, ``fold_data[127:0]``, ``fold_first``
     - in
     - Cycle ``t+1``: the same beat; ``fold_first`` writes it without XOR
   * - ``fold_busy``
     - out
     - A fold write is still pending
   * - ``drain_start``, ``drain_acc``
     - in
     - Pulse: read the 1,024 beats of accumulator ``drain_acc`` out in order
   * - ``par_valid``, ``par_data[127:0]``, ``par_last``, ``par_ready``
     - out, out, out, in
     - Drained beats towards the egress
   * - ``drain_busy``
     - out
     - High from ``drain_start`` until the last beat is taken

``plp_delta_log``

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``ftl_enable``
     - in
     - Armed or flushing: FTL deltas may be taken
   * - ``reserved[10:0]``
     - in
     - Entries reserved by the scheduler
   * - ``delta_data[63:0]``, ``delta_valid``, ``delta_ready``
     - in, in, out
     - FTL deltas (``delta_ready`` before the top's reset gating)
   * - ``app_valid``, ``app_data[63:0]``, ``app_ready``
     - in, in, out
     - Engine records, one per cycle at most
   * - ``retire_valid``, ``retire_count[10:0]``
     - in
     - Free the oldest entries (clamped to the live count)
   * - ``map_start``, ``map_seq[15:0]``, ``map_stripes[15:0]``
     - in
     - Pulse: take a snapshot and read it out as a map page
   * - ``map_restart``
     - in
     - Pulse: read the same snapshot out again (reissue)
   * - ``map_free``
     - in
     - Pulse: the map page is programmed; free its snapshot
   * - ``map_valid``, ``map_data[127:0]``, ``map_last``, ``map_ready``
     - out, out, out, in
     - Map page beats towards the egress
   * - ``map_busy``
     - out
     - Readout in progress
   * - ``live[10:0]``, ``head[9:0]``
     - out
     - Live entries and the index of the oldest

``plp_cdc``, core side (the APB side connects only to ``plp_apb_regs``)

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``cfg_valid``
     - out
     - Pulse: an image was taken this cycle
   * - ``cfg_first``
     - out
     - The image was taken while configuration needed was set
   * - ``cfg_fields[3:0]``
     - out
     - Fields written since APB reset: budget, start page, die mask low, die mask high
   * - ``cfg_budget[15:0]``, ``cfg_start_page[23:0]``, ``cfg_die_mask[47:0]``
     - out
     - Field values
   * - ``cfg_arm``, ``cfg_retire[10:0]``
     - out
     - ARM requested, entries to retire (zero if none)
   * - ``status_words[255:0]``
     - in
     - Status image, word ``k`` in bits ``[32k+31:32k]``, in the order of the
       read-only registers from ``STATUS`` (0x020) to ``FAILED_HI`` (0x03C);
       bits that the APB domain supplies itself are zero here
