d02: DRC draws over the ECO's cells and nets
============================================

The DRC check runs the flow's KLayout deck on 90 of the die's windows in
each run, as the sign-off command draws them. On the ECO layout of release
1.1 (commit 1f375b4, the layout of run ``e02``) the check ran six more times,
each with its own seed and output folder, beside the default draw of
``e02``:

.. code-block:: text

   signoff run signoff/phrae_plp_eco.toml --only drc --seed N -j 2 --out OWN_FOLDER

Every draw passed, with no marker outside the rules that stock ASAP7 blocks
also break, and every run found the GDS equal to the database.

.. list-table::
   :header-rows: 1

   * - Draw
     - Share of the die
     - Stock markers (rules)
     - New cells held whole
     - Rerouted nets held whole
   * - Default (``e02``)
     - 19.8%
     - 100,354 (14)
     - 188 of 285
     - 217 of 548
   * - Seed 1
     - 21.0%
     - 102,102 (14)
     - 246
     - 381
   * - Seed 2
     - 21.4%
     - 100,979 (16)
     - 166
     - 182
   * - Seed 3
     - 21.2%
     - 103,387 (16)
     - 221
     - 297
   * - Seed 4
     - 20.0%
     - 101,072 (14)
     - 192
     - 260
   * - Seed 5
     - 20.1%
     - 101,593 (16)
     - 160
     - 222
   * - Seed 6
     - 21.6%
     - 103,350 (16)
     - 229
     - 326

``make eco-changes`` lists the boxes of the 285 new cells and of the 548
nets that the ECO's two stages routed again; a net's box is that of its
pins, which its route joins, so it is an estimate of where the route runs.
``scripts/drc_windows.py --changes`` matches each box to the windows of each
draw (a window's box is the median of its layers' extents):

.. code-block:: text

   together 40.5% of the die
   cells drawn whole by one run: 285 of 285
   nets drawn whole by one run: 478 of 548
   nets inside the runs' windows together: 537 of 548

Every new cell lies whole inside a window of at least one draw; the last one
(``eco_1``, at 93.4, 108.3 um) first came in with seeds 5 and 6. The draws
favour the same windows (seven draws of a fifth each cover 40.5% of the die
together), so more seeds add little. Eleven rerouted nets are not inside the
windows of the seven draws together, and the rest of their boxes is
unchecked by the deck: ``_2377_`` (44% of its box drawn), ``_2385_`` (45%),
``_2376_`` (49%), ``eco_net_45`` (53%), ``_2384_`` (57%), ``eco_net_41``
(59%), ``eco_net_46`` and ``eco_net_42`` (67%), ``_2386_`` (83%),
``eco_net_226`` (99%) and ``test_mode_buffered6520`` (just under 100%).
The routing check (no router violation) and LVS (the metal and vias traced
to every pin, no open and no short) read the whole layout in run ``e02``.
