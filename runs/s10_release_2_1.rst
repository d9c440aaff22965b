s10, s11, s12: release 2.1 signed off from a clean checkout
============================================================

A clean clone of commit 0292bd7 with its build folder empty ran ``make
signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS="--release --record"``
(8 threads, six jobs, 17:59 to 19:47).

Run ``s10`` rebuilt release 2.0 byte for byte (its DEF equals the main
build's) and signed it off:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 156 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS phrae_plp-2.0: 30 passed; not applicable: frozen, antenna, levels, record

with every figure as in ``s08`` and ``runs/signoff.csv`` unchanged. The own
checks of 2.0 passed, the ready and valid outputs against release 1.0 aside,
which printed as the known miss ``check-ports``.

The ECO part then rebuilt the 2.1 layout (its DEF equals the main build's)
and stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command takes ``--record`` and ``--release`` only in separate runs. The
ECO's own checks ran all the same: the floorplan check with the used list
(``spare_19_and0``, ``spare_19_aoi0``) and its case with one left off, the
masks (M2, M3, V1 and V2 differ, M1 and V3 up do not) and their case with an
added M1 shape, the clock report, the scan shift through all 16 chains
(811 and 812 flops, chain 15 496) and its cut-chain case, and the four-state
reset check of the patched RTL passed. The views' read-back could not
finish, because the next run had emptied the sign-off folder that it reads.

Run ``s11`` was the ECO's whole sign-off with ``--record`` in the same
checkout (``signoff run signoff/phrae_plp_2_1.toml -j 6 --record``, 19:33 to
20:44):

.. code-block:: text

   PASS  frozen       21 of 21 items passed, 558 s
   PASS  equiv        6 of 6 items passed, 1801 s
   PASS  rtl          6 of 6 items passed, 3378 s
   PASS  drc          3 of 3 items passed, 3914 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8
   SIGNOFF PASS phrae_plp-2.1: 30 passed; not applicable: antenna, levels, faults, record

Its 17 figures went into ``runs/signoff.csv`` (commit 1cbbdf1). Run ``s12``
was ``make eco-signoff`` in the same checkout after pulling that commit, so
with ``--release`` alone, followed by the views, the IR report and the ECO's
own checks.

.. code-block:: text

   PASS  frozen       21 of 21 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed, 3906 s
   PASS  mutants      2 of 2 items passed, 4111 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS phrae_plp-2.1: 31 passed; not applicable: antenna, levels, faults

Every figure equalled ``s11``'s. The ECO's own checks then all passed in
that run (79 minutes with the sign-off): the floorplan check with the used
list and its case, the masks and their case, the clock report, the scan
shift through all 16 chains and its case, the four-state reset check of the
patched RTL, and the read-back of the views built from the ECO layout (every
interface within 2.1 ps of flat sign-off) with its two cases. The ready and
valid outputs against release 2.0 failed as ``eco-ports`` lists and printed
as a known miss:

.. code-block:: text

   cp2_ready          +294.4     +292.0     -2.4
   eg0_valid          +268.9     +266.5     -2.4
   FAIL  10 of 10 ready and valid outputs have less setup slack than release 2.0: ...
   KNOWN MISS eco-ports: release 2.1's ready and valid outputs read 2.4 ps less ...

Before and after
----------------

Release 2.0 from ``s10``, release 2.1 from ``s11``; slack in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (``s10``)
     - 2.1 (``s11``)
   * - Setup, func SS / TT / FF
     - +167.9 / +278.5 / +338.8
     - +168.5 / +280.0 / +338.8
   * - Setup, shift SS / TT / FF
     - +223.8 / +373.5 / +416.7
     - +223.8 / +373.5 / +416.7
   * - Hold, both modes FF / TT / SS
     - +13.0 / +17.0 / +22.5
     - +13.0 / +18.4 / +23.2
   * - New path into ``STATUS[11]``, func SS setup / FF hold
     - (bit tied to 0)
     - +603.9 / +61.8
   * - ``clk`` latency at SS (sign-off), skew
     - 232.6, 20.5
     - 232.6, 20.5
   * - Power on the workload, TT (mW)
     - 75.90962
     - 75.90970
   * - Static drop at the workload power
     - 1.145% (8.01 mV)
     - 1.145% (8.01 mV)
   * - Wire length (um), M2 / M3 / all
     - 76,666.7 / 107,485.7 / 539,447.4
     - 76,735.7 / 107,540.5 / 539,571.2
   * - Cells placed, used spares
     - 62,348, none
     - 62,348, 2
   * - Cells added, removed, moved, resized; nets routed again
     - 
     - 0, 0, 0, 0; 8

Setup at func SS and TT and hold at TT and SS came out up to 1.5 ps
better; which path moved was not traced. The ready and valid outputs, whose budgets count from the register
nearest the mean ``clk`` arrival, read 0.6 to 0.7 ps less slack in flat
sign-off and 2.4 ps less in the views because that register changed (run
record ``e03``); ``eco-ports`` stands in ``signoff/pending``.

The router's own clock report (``make eco-own-checks``) reads ``clk`` 6 ps
later at SS in the ECO layout than ``make own-checks`` does in 2.0's (mean
258.1 against 252.1 ps). That comes from how the layout is read, not from
the ECO: the ECO's last stage reads the spliced DEF, while 2.0's reads its
routed database, and 2.0's own DEF read through the ECO's last stage gives
the same 258.1 ps. Sign-off reads both layouts from their DEF and gives
232.597 against 232.596 ps.

Unchecked
---------

DRC ran in the default draw here and in six further draws (record ``d04``),
which still leave part of the die unchecked. The kit has no LVS deck, so LVS
traced metal and vias to the cells' pins without extracting devices.
