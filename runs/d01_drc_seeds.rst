d01: DRC with further window draws
==================================

The DRC check runs the flow's KLayout deck on 90 of the die's 450 windows,
which the sign-off command draws. On the closed 32-die layout (commit
5442b3c, the DEF of run ``s04``) the check ran four more times, each with
its own seed and output folder:

.. code-block:: text

   signoff run signoff/phrae_plp.toml --only drc --seed N -j 3 --out OWN_FOLDER

Seeds 1 and 2 ran with three jobs and seeds 3 and 4 with two; every run
streamed and compared the same layout.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Markers outside the stock rules
     - Stock markers (rules)
     - Result
   * - Default (``s04``)
     - 90 of 450
     - 0
     - 100,124 (14)
     - pass
   * - Seed 1
     - 90 of 450
     - 0
     - 101,465 (14)
     - pass
   * - Seed 2
     - 90 of 450
     - 0
     - 100,896 (16)
     - pass
   * - Seed 3
     - 90 of 450
     - 0
     - 103,281 (16)
     - pass
   * - Seed 4
     - 90 of 450
     - 0
     - 100,956 (14)
     - pass

Every run also found the GDS equal to the database (no wire, via, pin or
cell missing or different). No marker class beyond those that stock ASAP7
blocks also break appeared, so nothing needed a fix. The stock classes,
summed over the five draws, are mostly via enclosure rules between the
power mesh layers (V4.M5.AUX.2, V7.M8.AUX.2, V5.M6.AUX.2, V2.M3.AUX.2 and
V6.M7.AUX.2), then LIG.S.4-5, M1.S.2, M4.S.5, M5.S.5 and a few hundred of
seven more; the sign-off command does not judge them.

The report gives each draw's windows but not the area that the draws
cover together. ``scripts/drc_windows.py`` estimates it from the window
layouts that each run leaves, taking a window's box as the median of its
layers' extents (``$PYTHON_EXE scripts/drc_windows.py --die 292.464 149.04
RUN_FOLDER...``, with ``$PYTHON_EXE`` a Python that has the KLayout module;
it exits with an error when a folder holds no window layouts):

.. code-block:: text

   s04:        90 windows, 19.9% of the die, 19.9% together so far
   seed 1:     90 windows, 20.9% of the die, 29.6% together so far
   seed 2:     90 windows, 21.4% of the die, 35.6% together so far
   seed 3:     90 windows, 21.2% of the die, 38.1% together so far
   seed 4:     90 windows, 20.0% of the die, 39.3% together so far

So about 39% of the die has been through the deck, an estimate by area.
The draws overlap more than independent draws would (about 67% for five),
so the draws are not independent. The other 61% is unchecked by
the deck; it holds the same cells, rows and mesh as the checked part.
