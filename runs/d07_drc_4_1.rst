d07: DRC draws of release 4.1
=============================

The DRC check runs the flow's KLayout deck on 90 of the die's 450 windows
of about 11 by 11 um in each run, as the sign-off command draws them. On
release 4.1's layout (the one that run ``s18`` signed off) it ran in its
default draw in run ``s18`` and four more times, side by side, each with
its own seed and output folder:

.. code-block:: text

   signoff run signoff/phrae_plp.toml --only drc --seed N -j 2 --out OWN_FOLDER

Every draw passed, with no marker outside the rules that stock ASAP7 blocks
also break, and found the GDS equal to the database. The layout now holds
the fractional-drive cells that synthesis may use, and no draw found a
marker on them. ``scripts/drc_windows.py`` matched each spare cluster of
the final DEF (``--spares``) to each draw's windows.

.. list-table::
   :header-rows: 1

   * - Draw
     - Share of the die
     - Stock markers
     - Spare clusters held whole
   * - Default (``s18``)
     - 20.2%
     - 105,027
     - 21
   * - Seed 1
     - 20.4%
     - 105,420
     - 16
   * - Seed 2
     - 20.7%
     - 104,429
     - 15
   * - Seed 3
     - 21.2%
     - 105,891
     - 15
   * - Seed 4
     - 20.7%
     - 105,575
     - 14
   * - Together
     - 37.3%
     -
     - 39 whole in one draw, 42 inside the windows together

Not held: 24 spare clusters lie in no window of any draw and 8 only in part
(16% to 91% of their boxes). About 63% of the die was not drawn by any of
the five runs.
