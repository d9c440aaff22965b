d06: DRC draws of release 4.0
=============================

The DRC check runs the flow's KLayout deck on 90 of the die's 450 windows
of about 11 by 11 um in each run, as the sign-off command draws them. On the
release 4.0 layout (commit af73038, the same DEF that run ``s17`` rebuilt
from a clean checkout) it ran in its default draw in run ``s16`` and four
more times, side by side, each with its own seed and output folder:

.. code-block:: text

   signoff run signoff/phrae_plp.toml --only drc --seed N -j 2 --out OWN_FOLDER

Every draw passed, with no marker outside the rules that stock ASAP7 blocks
also break, and found the GDS equal to the database.
``scripts/drc_windows.py`` matched each spare cluster of the final DEF
(``--spares``) to each draw's windows. Release 4.0 has no port gate branch
(run ``s16``), so there was none to draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Share of the die
     - Stock markers (rules)
     - Spare clusters held whole
   * - Default (``s16``)
     - 20.4%
     - 100,881 (14)
     - 18
   * - Seed 1
     - 21.0%
     - 101,878 (16)
     - 19
   * - Seed 2
     - 21.3%
     - 99,596 (16)
     - 14
   * - Seed 3
     - 21.2%
     - 103,841 (16)
     - 17
   * - Seed 4
     - 20.3%
     - 101,033 (16)
     - 12
   * - Together
     - 40.3%
     -
     - 42 whole in one draw, 47 inside the windows together

Not held: 20 spare clusters lie in no window of any draw and 7 only in part
(12% to 98% of their boxes). About 60% of the die was not drawn by any of
the five runs.
