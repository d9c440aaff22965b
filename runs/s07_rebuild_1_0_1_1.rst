s07: releases 1.0 and 1.1 rebuilt and signed off from their own commits
=======================================================================

Release 2.0 changes the tree that releases 1.0 and 1.1 were built from, and
the locked limits now hold the specification's limits alone, without copies
of release 1.0's RTL and scripts. To show that both earlier releases still
build and sign off from their own commits, a clean checkout of commit
a39af06 (tag ``v1.1``), with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release`` at the make's defaults (8 threads,
six sign-off jobs). That make rebuilds release 1.0 from the same tree and
signs it off, then builds release 1.1's ECO on that layout and signs it off
with the release bars. Release 1.0's commit 9391a93 holds the same RTL,
constraints and flow as a39af06, so this one make covers both. The run took
from 08:50 to 10:46.

.. code-block:: text

   release 1.0:
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS phrae_plp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   release 1.1:
   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  frozen       7 of 7 items passed, 432 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS phrae_plp-eco: 31 passed; not applicable: antenna, levels, faults

Every figure repeated the release runs ``s04`` and ``s06``: release 1.0 at
+134.4 ps setup in func SS, +182.1 ps in shift SS, +13.3 ps hold at FF,
75.68 mW and 1.152% drop; release 1.1 at +133.5, +175.7 and +12.9 ps,
75.68 mW and 1.152%. Both releases' own checks passed with their bad-input
cases: floorplan, clock report, scan shift through all 16 chains, the
four-state reset check and the read-back of the views (within 1.8 ps of
flat sign-off for release 1.0 and 2.3 ps for release 1.1, as before). The make ended without an error.

The read-back of release 1.0's slow model from this run is kept as
``tests/cases/ports_1_0_slow.tsv``, the reference of release 2.0's check on
the ready and valid outputs, and release 1.1's from run ``s06`` as
``tests/cases/ports_1_1_slow.tsv``, its bad input.

Nothing was left out. DRC ran in its default draw only.
