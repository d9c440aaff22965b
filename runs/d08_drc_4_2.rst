d08: DRC draws of release 4.2
=============================

The DRC check runs the flow's KLayout deck on 90 of the die's 450 windows
of about 11 by 11 um in each run, as the sign-off command draws them. On
release 4.2's layout (the one that run ``s20`` signed off) it ran in its
default draw in run ``s20`` and twice more, side by side, each with its
own seed and output folder:

.. code-block:: text

   signoff run signoff/phrae_plp.toml --only drc --seed N -j 2 --out OWN_FOLDER

Every draw passed, with no marker outside the rules that stock ASAP7 blocks
also break, and found the GDS equal to the database. ``scripts/drc_windows.py``
matched each spare cluster of the final DEF (``--spares``) to each draw's
windows.

.. list-table::
   :header-rows: 1

   * - Draw
     - Share of the die
     - Stock markers
     - Spare clusters held whole
   * - Default (``s20``)
     - 19.4%
     - 103,027
     - 16
   * - Seed 1
     - 20.3%
     - 103,938
     - 16
   * - Seed 2
     - 20.6%
     - 101,773
     - 14
   * - Together
     - 33.1%
     -
     - 32 whole in one draw, 34 inside the windows together

Not held: 23 spare clusters lie in no window of any draw and 17 only in
part. About 67% of the die was not drawn by any of the three runs. Seeds 3
and 4, which release 4.1 also ran, were not run for 4.2: the two draws
took 25 minutes each beside the release run.
