Ordering model
==============

The die scheduler's ordering rules are checked by two Murphi models in
``model/murphi``. ``make model`` builds both with rumur, compiles the
verifiers and runs them. It fails on any broken property, on a deadlock and
on a cover that was never reached. The models follow the specification
(sections "Log", "Log records", "Map page", "Die scheduler", "Ending a
flush" and "Budget"), with the rule changes proposed below already applied.

Models
------

``plp_messages.m`` has the messages between the engine and the dies. Every
page issue (data, parity, map, reissue), program done and program fail is a
separate step, and completions arrive in any order. Stripe open and close,
map snapshots, budget and log room are explicit. The stream delivers pages or
ends at any page boundary, and the FTL appends deltas at any time during the
flush.

``plp_pipeline.m`` is the scheduler cycle by cycle. One rule firing is one
clock, with the write-buffer input (beat, no beat, end of stream) and one FTL
delta as the cycle's inputs. The die pick and completions are separate steps
between cycles, so a pick can take any number of cycles and each port takes
at most one completion in a cycle. It holds the die contexts, stripe table,
reservations, port occupancy, fold timers and the record queue that feeds the
log one record a cycle. Only the stated overlaps are modelled: the next data
die is picked while the current page streams, the next stripe opens while
the last data page of the previous one streams, map pages start ahead of data
at a port boundary, and parity starts once the last fold write has landed.

.. list-table::
   :header-rows: 1

   * - Size
     - ``plp_messages``
     - ``plp_pipeline``
   * - Dies, ports
     - 3 dies, ports not modelled
     - 3 dies on 2 ports (die ``d`` on port ``d mod 2``)
   * - Stripe
     - 2 data pages and parity (1 after a die fails)
     - same
   * - Write buffer
     - up to 3 pages
     - up to 3 pages of 2 beats, last fold 2 cycles after the last beat
   * - Log
     - 6 entries, high-water mark 4, 0 to 4 preloaded, 1 delta in the flush
     - same, record queue of 4
   * - Budget
     - 0 to 9 pages
     - 5 to 8 pages
   * - Program fails
     - up to 2
     - up to 1
   * - States, time on 4 threads
     - 7.0 million, 1 to 3 minutes
     - 183,000, 6 s

The high-water mark cannot follow ``1024 - 3*NUM_DIES - 2`` at this size, so
it is set to 4 of 6 entries. That makes nearly every stripe open collide with
a map page, which is the point.

Properties
----------

Both models check these as invariants or assertions:

* a map page is issued and completes only over durable entries (a failed data
  page is durable once its stripe's parity page is programmed);
* entries are freed only by a programmed map page, and only its snapshot;
* ``live + reserved`` never exceeds the log, and every engine record goes
  into its own stripe's reservation;
* the budget is never overdrawn, free budget never goes negative, and every
  stripe page comes out of its stripe's reservation;
* once a stripe has opened, a single parity or map reissue never leaves the
  final map page without budget (``map_lost``);
* a stripe holds its accumulator until its parity page is programmed or lost;
* no page goes to a busy or failed die, and a port carries one page at a time;
* at the end every reservation has been used or returned, and unless
  ``map_lost`` is set, every record and every accepted delta is in a
  programmed map page;
* no state other than done is stuck, and done is reachable from every state.

Because every rule uses up a bounded resource (pages, deltas, fails, budget),
the state graph has no cycle, so the last two properties together mean that
every run reaches done.

What is left out
----------------

Disarmed and armed operation, ``RETIRE``, configuration and the clock
crossings are not modelled. Beat data, parity values, the map page layout,
sequence numbers and stripe numbers modulo 256 are left out. The pipeline
model keeps every egress port ready, so the eight-beat data buffer and its
credit stall are not exercised. With three pages in the buffer no third
stripe opens, so reuse of an accumulator by stripe ``s + 2`` is not reached
and that invariant is checked only for the first two stripes. With at most
two fails a healthy die always remains, so the case of no healthy die for a
parity or map page is not reached. A pipeline run with five pages and budgets
up to 12, which lets a third stripe open, did not finish within five minutes
and was cut back to the size above.

Rule changes
------------

Each change below is a constant in the model files. Setting it to ``false``
gives back the rule as written and the counterexample in the next section.

.. list-table::
   :header-rows: 1

   * - Constant
     - Proposed wording
   * - ``PICKED_DIE_COUNTS_BUSY``
     - Map pages: "A started map page takes any healthy, idle die, other than
       the one already picked for the next data page, whose port no other page
       is using." The same exclusion applies to the parity die.
   * - ``FINAL_WAITS_FOR_RECORDS``
     - Ending a flush: "Once every page issued has completed, every parity
       page is programmed or lost, the records of those completions are in
       the log, and no map page is in flight, the final map page is started."
   * - ``DELTAS_STOP_AT_FINAL``
     - Log: "the FTL may go on appending deltas until the final map page is
       started". ``delta_ready`` is low from then on.
   * - ``HIGH_WATER_NEEDS_BUDGET``
     - Map page, high-water case: "and the free budget is at least 3 (this
       map page, the final map page and the spare)".
   * - ``LATE_FAIL_RECORD``
     - Log records: "A failed data page's record goes in when its stripe's
       parity page reports program done, or at once if that has already
       happened."
   * - ``RETURN_ON_EVERY_CLOSE``
     - Stripes: "A stripe that is closed with fewer data pages than it
       planned, because it ended early or a die failed, returns the unused
       part of its reservation at once."

The specification was silent on these points, and the models take the
choices below.

* At a stripe open the dies, budget and log room are checked before the
  accumulator. A stripe whose parity page waits for budget keeps its
  accumulator to the end of the flush, so a stripe that waited on it first
  would stop the stream for good.
* A high-water map page that fails without free budget is dropped. Its
  entries stay live and go into the final map page.
* A high-water map page that is still waiting when the flush ends becomes the
  final map page, with a new snapshot.
* If no budget is left for the final map page, ``map_lost`` is set and the
  engine goes to done. This includes a budget of zero.
* A program fail that makes the open stripe full cancels the pick for its
  next data page, because the picked die is now the parity die.
* At a port boundary a map page goes first, then a parity page, then data.

A reissue needs two free pages, its own and the final map page's, so a
second reissue in one flush can lose a parity page but never the final map
page.

Counterexamples
---------------

Each counterexample is the shortest trace the checker found with the written
rule. The bench runs scale it to 32 dies. "Mark" below is the high-water mark
(926 entries).

.. list-table::
   :header-rows: 1

   * - Run
     - Steps
     - Expected
   * - ``map_takes_picked_die``
     - Preload the log so that opening stripe 0 brings ``live + reserved``
       one short of the mark, then power fail. Send one delta while the
       first data page is being picked, so the map page starts before the
       page's first beat.
     - The map page goes to a die other than the first data page's die. No
       die gets a page while busy. ``flush_done`` rises.
   * - ``final_map_after_records``
     - One page in the buffer, then ``wb_end``. The data page reports
       program fail and the parity page program done.
     - The final map page holds the stripe record and the kind ``10`` record
       of the failed page. ``LOG`` shows no live entry at done.
   * - ``delta_after_final_map``
     - Power fail with an empty buffer and ``wb_end`` high, ``delta_valid``
       held high throughout.
     - ``delta_ready`` is low from the final map start. Every accepted delta
       is in the final map page.
   * - ``high_water_from_deltas``
     - Budget of exactly ``K + 3`` when stripe 0 opens, with ``live +
       reserved + K + 1`` one below the mark. Send deltas after the open so
       the high-water map page starts. Fail the stripe's parity page once.
     - No high-water map page is issued without 3 free pages. ``map_lost``
       stays low and pages issued never exceed ``BUDGET``.
   * - ``data_fail_after_parity``
     - One page, then ``wb_end``. Hold the data page's completion until the
       parity page has reported program done, then report program fail.
     - The final map page holds the kind ``10`` record after the stripe
       record. ``LOG`` shows zero reserved at done.
   * - ``stripe_shrinks_on_fail``
     - Two stripes in the buffer. While stripe 1 has one data page, fail a
       data page of stripe 0 so that stripe 1 is full early.
     - Stripe 1 closes with one data page and gives back its unused page and
       entry. ``BUDGET_LEFT[31:16]`` and ``LOG[26:16]`` are zero at done.
