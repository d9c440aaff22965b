d05: DRC draws of release 3.0, with the spares and the port gate branch
=======================================================================

The DRC check runs the flow's KLayout deck on 90 of the die's 450 windows
of about 11 by 11 um in each run, as the sign-off command draws them. On the
release 3.0 layout (commit e01f2fc, the same DEF that run ``s15`` rebuilt
from a clean checkout) it ran in its default draw in run ``s14`` and four
more times, one after the other, each with its own seed and output folder:

.. code-block:: text

   signoff run signoff/phrae_plp.toml --only drc --seed N -j 2 --out OWN_FOLDER

Every draw passed, with no marker outside the rules that stock ASAP7 blocks
also break, and found the GDS equal to the database.
``scripts/drc_windows.py`` matched each spare cluster of the final DEF
(``--spares``) and each cell and net of the port gate branch (``--changes``
on the list that ``make port-gate-boxes`` writes, a net taken as the box of
its pins) to each draw's windows.

.. list-table::
   :header-rows: 1

   * - Draw
     - Share of the die
     - Stock markers (rules)
     - Spare clusters held whole
     - Port gate branch: cells, nets held whole
   * - Default (``s14``)
     - 19.9%
     - 100,611 (14)
     - 18
     - 9, 2
   * - Seed 1
     - 20.8%
     - 101,210 (16)
     - 18
     - 13, 2
   * - Seed 2
     - 21.0%
     - 100,896 (14)
     - 15
     - 12, 0
   * - Seed 3
     - 21.4%
     - 105,388 (16)
     - 17
     - 10, 0
   * - Seed 4
     - 20.0%
     - 101,207 (16)
     - 11
     - 11, 2
   * - Together
     - 38.7%
     -
     - 42 whole in one draw, 46 inside the windows together
     - 17 of 19 cells, 2 of 9 nets whole in one draw; 6 nets inside the
       windows together

Not held: of the branch, the INVx8 ``rebuffer7634`` and the AND2
``remap7641`` at the east end of the north band lie half inside the
windows (47% of each box), and three nets lie 93% to 98% inside
(``net15875``, ``net7335``, ``net7336``, boxes of 31 to 41 um along the
north band). Of the spare clusters, 20 lie in no window of
any draw and 8 only in part. Windows of 11 um cannot hold the branch's
long nets whole; the deck checked them in pieces.
