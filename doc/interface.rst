Phrae-PLP interface
===================

Phrae-PLP is seen from outside through eight interfaces: the write-buffer
stream and the map-delta port on the west edge, four egress ports with their
completion ports on the east edge, and the APB slave with power fail, status,
clock, reset and scan on the north edge. This page gives what each port does,
the register map, and what happens wherever two requests meet on one address
or resource. The engine's behaviour during a flush is in the specification
(:doc:`specification`), sections "Engine states" and "Die scheduler". Numbers below
assume the parameter ``NUM_DIES`` (32 unless stated); die ``d`` is reached
through egress port ``d mod 4`` as die ``d div 4`` of that channel pair, so
each pair has eight dies, numbered 0 to 7 on its port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz (1.000 ns) in release 4.0; the 850 MHz grade
       (1.176 ns) is the same layout. Every port except APB is timed
       against it.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserts asynchronously, released through a
       two-stage synchroniser.
   * - ``pclk``
     - in
     - APB clock, 200 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assert, synchronous release on ``pclk``.
   * - ``power_fail``
     - in
     - Asynchronous level. Passed through a two-stage synchroniser on ``clk``.
   * - ``flush_done``
     - out
     - Registered on ``clk``. High from the end of a flush until the next core reset.
   * - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode. Both low in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains. Chains 0 to 14 are on ``clk`` and chain 15 on
       ``pclk``. The RTL ties ``scan_out`` low; the chains are stitched in layout.

Every ready and valid output of the core (``wb_tready``, ``delta_ready``,
``cpN_ready``, ``egN_valid``) is low whenever ``rst_n`` is low, from the moment
it falls, and stays low until the core logic has left its synchronised reset,
two ``clk`` edges after ``rst_n`` rises. ``apb_pready`` behaves the same way
with ``presetn`` and ``pclk``. No transfer is
accepted or offered while the logic behind the port is in reset.

Write-buffer stream (west)
--------------------------

AXI4-Stream slave, 128 bits, one page is 1,024 beats (16 KB).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``wb_tdata[127:0]``
     - in
     - Page data.
   * - ``wb_tvalid``, ``wb_tready``
     - in, out
     - A beat transfers on a rising edge of ``clk`` with both high.
   * - ``wb_tlast``
     - in
     - High on beat 1,023 of a page.
   * - ``wb_tuser[32:0]``
     - in
     - Sampled on the first beat of a page: ``[31:0]`` logical page number,
       ``[32]`` last page of the buffer.
   * - ``wb_end``
     - in
     - Level. High when no further page will be sent. Sampled only between pages.

The engine counts beats itself: every 1,024th accepted beat ends a page. If
``wb_tlast`` is high on any other beat, or low on beat 1,023, the beat is taken
as data all the same and ``STATUS.tlast_error`` is set. ``wb_tready`` is high
only during a flush, while the page in progress has a die, and while the egress
data buffer has room for every beat in flight. With every egress port ready it
stays high for whole stripes, page and stripe boundaries included, so the
stream runs at one beat per cycle.

The write-buffer manager must not send two pages with one logical page number
in one flush. If it does, both are written and the map log holds both records
in completion order, so the record of the page whose program completed last
wins.

Map-delta port (west)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``delta_data[63:0]``
     - in
     - One map delta. Bits ``[63:62]`` must be ``00``; the other codes mark the
       engine's own records.
   * - ``delta_valid``, ``delta_ready``
     - in, out
     - A delta is appended on a rising edge with both high.

``delta_ready`` is high while the engine is armed, or flushing before the
final map page has started, and the log has a free entry that no issued page
or open stripe has reserved. A stripe under check, but not one waiting for
its accumulator, counts as open here, because the check holds the stripe's log entries before it decides and frees
them only if it refuses the stripe. So near a full log ``delta_ready`` can
drop for a few cycles although no stripe opens. It can also drop for a cycle
while a map page is read out of the same bank. From the cycle after a page
completion it is low until that completion's records are in the log: six
cycles for a programmed data page, seven for a programmed parity page and
two more for each failed data page's record that it brings, two or three for
a completion that brings no record, and longer while completions follow back
to back. The engine never drops an accepted delta.

Egress ports (east)
-------------------

Four ports, ``N`` = 0 to 3, one per channel pair. Beats transfer at rising
edges with ``egN_valid`` and ``egN_ready`` both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``egN_data[127:0]``
     - out
     - Page beat.
   * - ``egN_valid``, ``egN_ready``
     - out, in
     - Handshake. The engine may hold ``egN_valid`` low between beats of a page.
   * - ``egN_last``
     - out
     - High on beat 1,023.
   * - ``egN_die[3:0]``
     - out
     - Die within the channel pair, 0 to ``NUM_DIES/4 - 1`` (0 to 7); the
       flash die is ``4*egN_die + N``.
   * - ``egN_page[23:0]``
     - out
     - Page address on that die.
   * - ``egN_kind[1:0]``
     - out
     - ``00`` data page, ``01`` parity page, ``10`` map page.

``egN_die``, ``egN_page`` and ``egN_kind`` hold their value on every beat of a
page. A page on a port is never interleaved with another page. A die gets one
page at a time: the next page for a die is sent only after the completion of
the previous one.

Completion ports (east)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cpN_valid``, ``cpN_ready``
     - in, out
     - One completion transfers on a rising edge with both high. ``cpN_ready``
       is high except in core reset, so one completion per port per cycle is taken.
   * - ``cpN_die[3:0]``
     - in
     - Die within the pair, as on the egress port.
   * - ``cpN_status[1:0]``
     - in
     - ``00`` program done, ``01`` program fail. ``10`` and ``11`` are taken as
       program fail.

A completion may arrive at any time after the last beat of its page, in any
order across dies and ports. A completion for a die that has no page in
flight, or for a die number of ``NUM_DIES`` or more (``cpN_die`` of 8 or more
with 32 dies), is dropped and counted in ``DROPPED``. While the engine is
disarmed every completion is dropped and counted.

APB slave (north)
-----------------

AMBA APB, 12-bit byte address, 32-bit data, no wait states: ``apb_pready`` is
high in every access phase, except while ``presetn`` is low and until the APB
logic has left its synchronised reset, two ``pclk`` edges after ``presetn``
rises. So the first access after an APB reset can take a wait state. Accesses use bits ``[11:2]``
of ``apb_paddr``. An access to an address not in the table, a write to a
read-only register, or a read of a write-only register completes with
``apb_pslverr`` high and no effect; its read data is zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x504C5001
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - ``[0]`` ARM: writing 1 arms the engine once the image reaches the core.
   * - 0x008
     - ``BUDGET``
     - RW
     - 0
     - ``[15:0]`` flush energy budget, in pages. Every page (data, parity, map,
       first issue or reissue) costs one.
   * - 0x00C
     - ``START_PAGE``
     - RW
     - 0
     - ``[23:0]`` page address of the first flush page on every die.
   * - 0x010
     - ``DIE_MASK_LO``
     - RW
     - 0
     - ``[31:0]`` dies 0 to 31 present.
   * - 0x014
     - ``DIE_MASK_HI``
     - RW
     - 0
     - ``[15:0]`` dies 32 to 47 present; bits at or above ``NUM_DIES`` are
       ignored, so with 32 dies the core ignores the whole register. It still
       reads back what was written.
   * - 0x018
     - ``RETIRE``
     - WO
     - 0
     - ``[10:0]`` number of the oldest log entries that the FTL has saved.
   * - 0x020
     - ``STATUS``
     - RO
     - 0x20 until the first image arrives (0x24 while the core needs an
       image)
     - ``[1:0]`` state (0 disarmed, 1 armed, 2 flushing, 3 done),
       ``[5]`` and ``[2]`` are supplied in the APB domain, so while the
       core is in reset both read 1 and the other fields keep the last
       image (see below),
       ``[2]`` configuration pending (a write has not yet reached the core),
       ``[3]`` tlast_error, ``[4]`` map_lost (the final map page could
       not be programmed), ``[5]`` core in reset or not yet
       reporting, ``[6]`` power_fail seen while disarmed, held until a core
       reset, ``[10:8]`` flush
       end cause (0 none, 1 ``wb_end``, 2 last page's ``wb_tuser[32]``,
       3 budget, 4 log room, 5 healthy dies), described in the
       specification under "End cause", ``[11]`` parity lost, set when a
       stripe's parity page is given up and held until the next arm or a
       core reset (since release 2.1), described in the specification
       under "Parity lost".
   * - 0x024
     - ``LOG``
     - RO
     - 0
     - ``[10:0]`` live log entries, ``[26:16]`` entries reserved.
   * - 0x028
     - ``BUDGET_LEFT``
     - RO
     - 0
     - ``[15:0]`` budget not yet spent, ``[31:16]`` of it reserved by open stripes.
   * - 0x02C
     - ``PAGES``
     - RO
     - 0
     - ``[15:0]`` data pages issued, ``[23:16]`` parity pages issued (modulo
       256), ``[31:24]`` map pages issued (modulo 256), reissues included.
   * - 0x030
     - ``STRIPES``
     - RO
     - 0
     - ``[15:0]`` stripes closed (stripe records appended), ``[31:16]``
       sequence number that the next map page will carry.
   * - 0x034
     - ``DROPPED``
     - RO
     - 0
     - ``[15:0]`` completions dropped, modulo 65,536.
   * - 0x038
     - ``FAILED_LO``
     - RO
     - 0
     - ``[31:0]`` dies 0 to 31 marked failed.
   * - 0x03C
     - ``FAILED_HI``
     - RO
     - 0
     - ``[15:0]`` dies 32 to 47 marked failed; zero with 32 dies.

Read-only registers show the last status image from the core, which is sent
continuously, about every 30 ns.
Their reset value holds until the first image arrives, and is also what is
read after an APB reset alone. Counters in status
restart at zero when the engine is armed.

The configuration registers read back what was last written in the APB domain.
A write to ``BUDGET``, ``START_PAGE``, ``DIE_MASK_LO``, ``DIE_MASK_HI``,
``CTRL`` or ``RETIRE`` starts a configuration image towards the core, which
takes a few ``pclk`` and ``clk`` cycles. ``STATUS[2]`` is high from such a
write until its image has reached the core, and also while the core needs an
image after its reset. Writes that land while an image is in flight are
merged into the next image: the fields carry their last value, ARM requests
collapse into one, and retire counts add up (saturating at 1,024; a written
count of 1,024 or more counts as 1,024). Only the implemented bits of a
register read back.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Configuration write while a flush runs
     - ``BUDGET``, ``START_PAGE`` and the die masks take effect in the core only
       while it is disarmed or armed. During and after a flush they are kept
       in the APB domain and reach the core with the next image after a core reset.
   * - Configuration image shortly before ``power_fail``
     - An image taken before the flush starts applies to that flush, which
       starts no earlier than seven cycles after it.
   * - ARM while flushing or done
     - Ignored. A core reset is needed to end a flush.
   * - ``RETIRE`` while flushing
     - Ignored. During a flush the engine frees entries itself when a map page
       is programmed.
   * - ``RETIRE`` larger than the live entries
     - Frees every live entry.
   * - Records of several completions in one cycle, or of one parity
       completion (failed data records and the stripe record)
     - Appended one per cycle; their order among themselves is free.
   * - Two stripes whose parity pages were both lost, released as the
       flush drains
     - The older stripe's records (its held data records, then its stripe
       record) are appended first and the newer stripe's a cycle later;
       the final map page follows both. A newer stripe lost first waits
       until the older stripe's parity page is programmed or lost.
   * - FTL delta in the cycle of a page completion
     - The delta is appended first, then the completion's records. Every
       delta taken after the completion comes after its records, because
       ``delta_ready`` is low until they are in. The log keeps append order.
   * - FTL delta and engine record for one logical page
     - Both are kept; the later one in the log wins when the map is replayed.
   * - FTL delta while the next stripe is checked
     - The delta counts in the check and can make it refuse the stripe (see
       the specification, "End cause"). Once the stripe's entries are held,
       a delta is taken only into the room left beside them.
   * - Append during map page readout
     - Both proceed. The map page holds exactly the entries that were live when
       it was started (its snapshot); later appends go to the next map page.
   * - Two completions in one cycle
     - Taken together; one per port.
   * - Completion for an idle die
     - Dropped and counted in ``DROPPED``.
   * - Map page and data page wanting one die or port
     - The map page goes first, at the next page boundary of the port.
   * - Parity read and parity write in one bank
     - Cannot occur at full rate or with gaps: a bank is read at most every
       fourth beat and written two cycles after its read.
   * - ``power_fail`` while disarmed
     - Ignored, and ``STATUS[6]`` is set.
   * - Two stripes' parity pages due at once
     - Either goes first.
   * - Configuration write while armed
     - ``START_PAGE`` and the die masks apply to the coming flush at once;
       ``BUDGET`` is loaded only by the next ARM.
   * - ``power_fail`` falling during a flush
     - The flush runs to its end.

Resets of one domain alone
--------------------------

**Core reset alone.** Every core register returns to its reset value: the
log is emptied, every die is idle, status counters are zero, and the engine is
*disarmed*. A flush in progress is abandoned. The core then asks for a
configuration image and receives the APB domain's current fields, but it is
not armed by that image, even if the image carries an ARM request that was
written before the reset. Software must confirm that every die is idle, write
the remaining budget and the next free page to ``BUDGET`` and ``START_PAGE``,
and write ``CTRL.ARM``, after ``STATUS[2]`` has fallen. An ARM written before
``STATUS[2]`` has fallen after a core reset is never taken, whatever the
reset's length. ``STATUS[5]`` and ``STATUS[2]`` read 1 in every read whose
setup phase starts three ``pclk`` cycles or more after ``rst_n`` falls
and before they fall again, however short the reset: the core sets both levels at its first ``clk``
edge in reset and a two-stage ``pclk`` synchroniser passes them. A read
that starts sooner can miss both, so software waits that long before it
reads ``STATUS`` to decide whether to arm. ``STATUS[5]`` falls
two or three ``pclk`` cycles after the core's first image after the reset.
Until the engine is armed again ``power_fail`` is ignored, completions are
dropped and counted, and ``wb_tready`` and ``delta_ready`` are low. The
register values in the APB domain are unchanged. The read-only registers
keep the last image until the core's first image after the reset arrives,
and never show a cleared or torn image, because the status round in flight
finishes unchanged. So the end cause and ``STATUS[11]`` (parity lost) can read their old values
until the state reads disarmed. That image shows both as 0.

**APB reset alone.** Every APB register returns to its reset value, and any
image in flight is abandoned. The core keeps its configuration, its state and
its log; a flush in progress continues. The status registers read their reset
values until the next status image arrives, within a microsecond. So
``STATUS[11]`` reads 0 in the first access after the reset even when a parity
page has been lost, and the next image shows the core's bit again. The
configuration registers read their
reset values until written again. An image sent after the APB reset carries
only the fields written since then, so a single write of ``BUDGET`` does not
clear the die mask in the core.
