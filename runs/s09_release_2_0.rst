s09: release 2.0 signed off from a clean checkout
=================================================

A clean checkout of commit db94a36, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release`` at the make's defaults (8 threads,
six jobs): synthesis, the flow with the spares to GDS, the views, the whole
sign-off run with the release bars, the IR report and the own checks.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 99 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS phrae_plp-2.0: 31 passed; not applicable: frozen, antenna, levels

Every figure lay within the record of run ``s08``. The own checks passed
with their bad-input cases (floorplan with the spares and its three spare
cases, clock report, scan shift through all 16 chains, the four-state reset
check, the read-back of the views, and the ready and valid outputs' check
rejecting release 1.1's table), except the check on the ready and valid
outputs themselves, which failed as in ``s08`` and was printed as the known
miss that ``signoff/pending`` lists.
