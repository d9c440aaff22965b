r11: repairs of release 4.2's RTL
=================================

Release 4.2 broke the specification on legal input in seven ways: two flush
hangs in the scheduler's die picks, a stream stall at stripe boundaries, a
flush that ended at once when armed while ``power_fail`` was high, lost
stripes released newest first, engine records queued behind a continuous
delta stream, and core resets that the APB side could miss. Each repair has
directed cases in ``tests/cases/repairs/`` on benches of our own in
``verif/``. ``make repairs`` runs every case on the working RTL, where each
must print ``REPAIR PASS``, and ``make repairs-case`` runs them on release
4.2's RTL (23581b7), where each must print ``REPAIR FAIL`` with the failure
its row names. Both ran on commit f1a3526: 32 of 32 cases as expected on
each side.

Causes and repairs
------------------

Die picks (commit 4294d3c). The pick decided its sources in a fixed order,
map page, accumulator 0's parity, accumulator 1's parity, data, and decided
a source again after its pick found no die. With two parity pages due and
one usable die, accumulator 0's reissue excluded the die that failed it and
the other die was kept for accumulator 1, so accumulator 1 was never tried
and the flush hung (``STATUS`` 0x102, ``PAGES`` 0x00010002). A source whose
pick finds no die is now marked and passed over while another due source is
unmarked. A first parity page waited for its remaining die whenever that die
was busy with anything but a map page; it now waits only while the die has
no page in flight. A data pick avoided the port of a parity page already
draining but not the port of a closed stripe's remaining die, whose parity
page started a few cycles later and stalled the stream for 22 cycles at a
stripe boundary (21,504 beats in 21,548 cycles with three dies on port 0);
those ports are now in the data pick's avoid set.

Shared remaining die (commit a2c29fa). Two closed stripes whose only
remaining die is the same die each excluded it as the other's, so neither
parity page could take it. Release 4.2 hangs so with dies 0, 2 and 4,
budget 26 and a slow data page (``remaining_die_shared_a``). On the
repaired picks these inputs no longer reach that state, because the first
parity page goes to another idle die while its remaining die programs; the
die that both stripes keep now also goes to the older stripe, which closes
the state itself.

Flush start (commit a2c29fa). The first flushing cycle read the budget, die
count and log room through registers that lag an image by up to seven
cycles, so arming while ``power_fail`` was high ended the flush at once with
end cause 3 and no page taken. A three-bit count on the free clock, loaded
by every image, now holds the start until seven cycles after the last
image. Without an image in the six cycles before, the flush starts as
before.

Lost-stripe order (commit a2c29fa). A lost stripe was released once no page
was in flight, even while the older stripe's parity page still waited for
its reissue decision, so the newer stripe's records went first. A newer lost
stripe now also waits while the older accumulator is closed, issuing its
parity page or lost.

Record order (commit 0c93f21). The delta log accepted an engine record only
with room for a delta beside it, which a delta on every cycle never left, so
a record waited 289 cycles behind later deltas. ``delta_ready`` is now low
from the cycle of a completion until its records are in the log (six cycles
for a programmed data page), and a stripe counts as closed when the log
takes its record, not when it enters the append register.

Crossings (commit 13ca895). A core reset cleared *configuration needed* on
whatever image came next, often one already in flight, so the APB side
never learned of the reset and an ARM held there armed the engine with the
old budget. ``STATUS[5]`` was the core reset level through a ``pclk``
synchroniser and missed resets shorter than a ``pclk`` cycle. A core reset
dropped the status request and cleared and reloaded the image while the
APB side could still load on the old request. The image now carries the
level as the APB side saw it, and only such an image clears it; the APB
side drops ARM from the rise of the level until ``STATUS[2]`` falls; a
*core down* level, cleared once a status round started after the reset has
been acknowledged, gives ``STATUS[5]``; and a core reset lets the status
round in flight finish unchanged.

Directed cases
--------------

.. list-table::
   :header-rows: 1

   * - Cases
     - Repair
     - Release 4.2 (``make repairs-case``)
   * - ``parity_pair_one_die``, ``reissue_behind_map``
     - pick yields after an empty pick
     - no ``flush_done`` and no page for 20,000 cycles after the last
       completion (``STATUS`` 0x102 and 0x002)
   * - ``map_reissue_first``
     - the same, a map reissue behind a parity page
     - parity page starts 9,017 cycles after it was due
   * - ``parity_remaining_busy_parity``, ``_data``
     - parity leaves a busy remaining die
     - parity page starts 10,603 and 7,740 cycles late
   * - ``stripe_boundary_port0``, ``stripe_boundary_forty``
     - data avoids a held port
     - 21,504 beats in 21,548 cycles; 79,872 in 79,894 (40 dies)
   * - ``remaining_die_shared_a``, ``_b``
     - shared remaining die
     - ``flush_done`` not seen by 500,000 ns
   * - ``arm_during_power_fail``, ``arm_image_with_mask``,
       ``rearm_after_core_reset``, ``rearm_near_power_fail``,
       ``mask_near_power_fail``, ``retire_near_power_fail``
     - flush start after an image
     - end cause 3, 5 or 4 with no page taken, or the old configuration's
       outcome
   * - ``lost_stripes_in_order``, ``lost_stripes_older_in_second``,
       ``lost_before_first_parity``
     - lost-stripe order
     - stripe 1's record (0xc501000106000000) before stripe 0's
       (0xc500000206000000), and the same in two more orders
   * - ``record_behind_deltas_2``, ``_3``, ``_4``, ``stripe_record_behind_deltas``,
       ``lost_stripe_record_behind_deltas``, ``high_water_counts_waiting_stripe``
     - record order
     - a record behind 278 deltas taken after its completion; a map
       header counting a stripe its snapshot lacks
   * - ``arm_after_reset``, ``arm_before_status_falls``, ``_slow``
     - ARM after a core reset
     - armed after 38 of 41 resets with no ARM since; 85 of 160 ARM writes
       before ``STATUS[2]`` fell taken
   * - ``status5_short_reset``, ``_slow``, ``status5_reset_lengths``
     - ``STATUS[5]`` on short resets
     - bit 5 never rose after 36 of 50 two-edge resets
   * - ``status_image_core_reset``, ``_slow``
     - status image through a core reset
     - 40 of 1,701 loads less than 1,000 ps after an image change, the
       closest 370 ps; the repaired RTL's closest is 12,370 ps

Every bench drives the block's ports only, except ``plp_cdc_unit_tb``,
which runs ``plp_cdc`` alone and reads its status request to place each
reset. With a repair undone, its own cases fail again with the same lines.

Regressions and effects
-----------------------

On commit f1a3526 the locked testbench passes 13 of 13 runs with the
figures of release 4.2 (1,000 beats per 1,000 cycles, latency 5, peak window
32,887 to 34,946 ns), and no expected total changed. The model tests pass
(134, five of them new), as do the lost-stripe, queue-depth, gate-activity
and four-state reset checks with their cases. The queue-depth run no longer
needs a delta stream: records go in ahead of deltas, and it still holds 32.

The ports no longer match release 4.2's at every edge. ``make port-trace
PORT_TRACE_RELEASE=23581b7`` differs in all 9 locked runs: in 8 the first
difference is ``delta_ready`` low after a completion, and in the ``apb`` run
``STATUS`` reads 0x24 where release 4.2 read 0x04 while the core still
needed an image after reset. The trace is therefore no longer among the
own checks or CI.

Synthesis of the repaired RTL gives 42,591 cells and 12,328 registers
(release 4.2: 42,335 and 12,316). The new registers are the pick's four
miss marks, the start count (three bits), the crossings' *core down* and
the ``fresh`` flop beside it on ``clk``, and three ``pclk`` flops with the image's answer bit.

Not done: the locked testbench never reaches these cases, so sign-off's
coverage and mutants count none of the directed benches; the crossing
cases ran on the RTL alone, and armed power for the added free-clock flops
comes from the layout's run.
