d03: DRC draws of release 2.0, with the spare clusters
======================================================

The DRC check runs the flow's KLayout deck on 90 of the die's 450 windows
in each run, as the sign-off command draws them. On the first release 2.0
layout (the layout of run ``s08``, flow of commit ab92378) it ran four more
times, each with its own seed and output folder, beside the default draw of
``s08``:

.. code-block:: text

   signoff run signoff/phrae_plp.toml --only drc --seed N -j 2 --out OWN_FOLDER

Every draw passed, with no marker outside the rules that stock ASAP7 blocks
also break, and found the GDS equal to the database.
``scripts/drc_windows.py --spares`` took each draw's windows and each spare
cluster's box from the DEF.

.. list-table::
   :header-rows: 1

   * - Draw
     - Share of the die
     - Stock markers (rules)
     - Spare clusters held whole
   * - Default (``s08``)
     - 20.0%
     - 101,574 (14)
     - 18 of 74
   * - Seed 1
     - 21.1%
     - 102,450 (16)
     - 19
   * - Seed 2
     - 21.5%
     - 101,415 (14)
     - 15
   * - Seed 3
     - 21.2%
     - 105,417 (16)
     - 17
   * - Seed 4
     - 20.5%
     - 101,857 (16)
     - 13

Together the five draws covered about 39.1% of the die. 44 of the 74
clusters lay whole in the windows of at least one draw, and 48 lay inside
the draws' windows taken together; the other 26 were drawn in part or not
at all. The spares are kit cells placed like any other, so the deck has
nothing of their own to find, but their rows and the taps they step over
are checked only where a window falls. About 61% of the die is unchecked by
the deck. Seeds 5 and 6 were not run.
