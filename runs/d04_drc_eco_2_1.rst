d04: DRC draws of release 2.1, with the used spares and the new wiring
======================================================================

The DRC check runs the flow's KLayout deck on 90 of the die's 450 windows
of about 11 by 11 um in each run, as the sign-off command draws them. On the
release 2.1 layout (the ECO layout of commit 0292bd7, equal to the main
build's) it ran in its default draw in run ``s11`` and six more times, each
with its own seed and output folder:

.. code-block:: text

   signoff run signoff/phrae_plp_2_1.toml --only drc --seed N -j 2 --out OWN_FOLDER

Every draw passed, with no marker outside the rules that stock ASAP7 blocks
also break, and found the GDS equal to the database. ``scripts/drc_windows.py
--changes`` matched each item of ``eco_changes.txt`` (the two used spares,
and the box of each net's new or removed wiring) to each draw's windows.

.. list-table::
   :header-rows: 1

   * - Draw
     - Share of the die
     - Stock markers (rules)
     - Items held whole
   * - Default (``s11``)
     - 20.0%
     - 101,574 (14)
     - ``spare_19_aoi0``; ties ``..._6318``; nets ``eco_spare_19_and0_Y``,
       ``net6804``
   * - Seed 1
     - 21.1%
     - 102,450 (16)
     - both spares; tie ``spare_19_low``; ``eco_spare_19_and0_Y``,
       ``net6804``
   * - Seed 2
     - 21.5%
     - 101,415 (14)
     - none
   * - Seed 3
     - 21.2%
     - 105,417 (16)
     - ``spare_19_and0``; both ties; ``eco_spare_19_and0_Y``, ``net6804``
   * - Seed 4
     - 20.5%
     - 101,857 (16)
     - ``spare_19_and0``; both ties; ``eco_spare_19_and0_Y``, ``net6804``
   * - Seed 5
     - 21.2%
     - 101,353 (16)
     - ``spare_19_aoi0``; ``eco_spare_19_and0_Y``, ``net6804``
   * - Seed 6
     - 22.2%
     - 102,943 (16)
     - both spares; both ties; ``eco_spare_19_and0_Y``, ``net6804``

Together the seven draws covered about 42.6% of the die. Both used spares,
both ties that lost vias and the two short new wirings were drawn whole,
each in two to six draws. Four wirings are longer than a window, so no
draw can hold them whole: ``eco_spare_19_aoi0_Y`` (box 18.3 by 23.9 um),
``_0374_`` (17.9 by 23.1 um), ``u_scheduler/_03695_`` (16.8 um) and
``u_scheduler/_03694_`` (14.5 by 3.7 um). Their boxes lie wholly inside
the draws' windows taken together, so every part of them was checked, but
in pieces cut at the window edges, where a rule that spans the cut is not
seen. About 57% of the die is unchecked by the deck; the rest of the layout
is release 2.0's, whose draws are in ``d03``. The router's own check and
sign-off's routing check read the whole layout with no violation.
