s05: release run
================

A clean checkout of commit 22b5ea1, with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``:
synthesis, the flow to GDS, the timing views, the whole sign-off run with
the release bars, the IR report, every view and the project's own checks.
The run took 75 minutes, 60 of them in sign-off.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 37 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS phrae_plp: 31 passed; not applicable: frozen, antenna, levels

The report marks the run as a release, with no check left out. The record
check found every main figure within 2% of ``runs/signoff.csv``, which run
``s04`` wrote. The layout is that of ``s04``: the final DEF is byte for
byte the same, and so are the LEF abstract and the three timing models,
which equal the committed copies in ``views/`` (rebuilt, 4 of 4). Setup,
hold, power, IR and every other figure of the README repeat exactly.

Every own check passed, each with its bad input rejected: the floorplan
check (55.6% routed, SLVT 2.0% of 60,552 cells, 16 chains), the clock
report, the scan shift through every chain, the four-state reset check,
and the read-back of the views (0 failed, a moved pin and a dropped arc
rejected). ``make signoff`` exited 0.

This is the layout and the figures of version 1.0.
