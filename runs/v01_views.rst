v01: hand-off views read back
=============================

``make views`` builds the views of the routed 32-die layout (commit
c1a69b2), and ``make check-views`` reads the committed LEF abstract and
timing models into a placeholder top as the controller's top level would.
The flat timing that it compares against is that of the sign-off run on the
same layout (``s04``; the first comparison used an earlier ``--only`` run on
the same DEF).

Each corner's parasitics are extracted as sign-off extracts them, with the
kit's rules and via resistances. ASAP7's rules hold a single RC model, so
the slow, typical and fast SPEFs carry the same wires, as sign-off's do.
Each corner's model is written from its own SPEF in a session of its own,
from the SDC without its driving cells.

The first models of this layout missed flat timing by up to 11.3 ps:

.. code-block:: text

   FAIL  slow wb inputs hold: +51.8 ps at wb_tdata[79]; flat sign-off +63.1 ps, 11.3 apart (at most 5)
   FAIL  typical wb inputs hold: +35.7 ps at wb_tdata[85]; flat sign-off +43.7 ps, 8.0 apart (at most 5)
   FAIL  fast delta outputs setup: +464.5 ps at delta_ready; flat sign-off +474.5 ps, 10.0 apart (at most 5)

The cause was in the model session. By default the router times the inputs
of a gate that share a net as switching together, and sign-off's timer
times them one at a time. Synthesis at 32 dies put two such gates on port
paths: an AO32 with ``wb_tdata[79]`` on two inputs (12.3 ps faster in the
model, so hold read worse) and an OA222 on the ``delta_ready`` path (10 ps
slower at FF). The 36-die layout had none. The model session now times the
inputs one at a time (a setting in ``tools/``), and the models were
rebuilt.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (ps)
     - After (ps)
     - Flat (ps)
   * - slow ``wb_*`` inputs, hold
     - +51.8
     - +64.0
     - +63.1
   * - typical ``wb_*`` inputs, hold
     - +35.7
     - +44.3
     - +43.7
   * - fast ``delta_*`` outputs, setup
     - +464.5
     - +474.7
     - +474.5
   * - Largest difference of 78 comparisons
     - 11.3
     - 1.8
     -

After the fix the check passed 98 items with none failed: every port has a
LEF pin on the edge, layer and position that the pin rules and the
floorplan give (231 west, 676 east, 121 north), every model has every port
and the clocked arcs of every budgeted port, and every interface's worst
setup and hold slack at SS, TT and FF agrees with flat sign-off within
1.8 ps. The tolerance is 5 ps. Good models of both layouts stayed within
2.1 ps, and the defects met so far were 8 ps or more.

``make check-views-case`` shows the check failing once on each bad input:

.. code-block:: text

   FAIL  east pins on the edge, layer and place the rules give (676 pins, 1 wrong)
         eg1_data[5]: y 44.116 um, the rules give 43.128 (within 0.029)
   FAIL  slow model has the clocked arcs of every budgeted port (1 without)
         wb_tvalid: hold_rising on clk

Both bad inputs, and those of the scan shift, the reset check and the
floorplan check, are sign-off faults (``[[fault]]``).

Open: the models' clock-to-output arcs carry no on-chip-variation derate,
so the check derates the block's instance by the block's own 5% as a top
must. The flow's own stages still time such gates as switching together;
every difference seen was on the pessimistic side, and sign-off times the
layout itself.
