r03: the ready and valid outputs back to release 1.0's slack
=============================================================

In release 2.0 the ten ready and valid outputs (``wb_tready``,
``delta_ready``, ``cpN_ready``, ``egN_valid``) left 19 to 81 ps later at SS
than in 1.0 (run ``s08``). Each is the AND of its unit's ready or valid bit
and the core reset level, which synthesis takes from the second stage of
the core reset synchroniser, ``u_core_reset/stage[1]``, through one AO32
(``_3965_``) and a chain of inverters. The same AO32 drives the synchronous
reset of the core registers, so 2.0's third repair, which met the ports,
rebuilt that shared tree and broke both modes' goals.

What was done
-------------

#. The branch. After the port buffers are placed,
   ``flow/scripts/port_gate.tcl`` walks back from each of the ten ports
   through buffers and inverters to its two-input gate, finds the one gate
   that all ten take an input from and that reads the synchroniser
   (``_3965_``), copies it as ``port_gate_root`` on the same input nets,
   moves the ten gates' inputs to the copy (through an inverter of its own
   where the old chain inverted) and removes the five buffers left idle.
   Every later stage checks that each port is still gated from the branch
   and none from the old gate.
#. The repair. Each repairing stage then repairs the ten ports with their
   output budgets raised by release 1.0's flat slack at SS (run ``s04``,
   ``flow/repair_ports.sdc``, functional mode only), with the register
   reset tree and every cell outside the ten ports' fan-in cones held, and
   reads the specification's budgets again afterwards.
#. The synchroniser's clock. With the branch and the repair alone the
   ports stayed short at the tree stage (``cp2_ready`` +333.1 ps against
   +373.3 ps, ``eg0_valid`` +256.9 ps against +290.7 ps) and the repair
   reported that it could not mend them. The cause is the clock: the
   synchroniser's second stage sat on a leaf 28.5 ps after the mean
   register arrival, and the ports' budgets count from the mean. Its
   clock pin now moves up the tree to the net whose driver arrives nearest
   35 ps ahead of the mean on the global routes, and never more than
   45 ps. Its other loads are the register reset tree's gates, far from
   hold.

The first placement of the tap, chosen at the tree stage on placement
estimates at least 40 ps ahead, put the flop 84.6 ps ahead of the port
registers' mean at SS in sign-off, and run ``s13`` failed the clocks
check's port skew (limit 58.8 ps, 5% of the period), so the choice moved to
the global routes (commit def8df6). Sign-off then read 38.9 ps at SS,
30.2 ps at TT and 25.1 ps at FF (``--only clocks,slack``).

The branch
----------

In the layout of commit def8df6 (``make port-gate-boxes``): the copy
``port_gate_root`` (AO32x1, SLVT) in the north band at x = 134 um, a
BUFx6f, a delay cell that hold repair put on the west branch, a BUFx3,
three INVx8 along the band at x = 181, 228 and 258 um, an INVx6 and an
INVx3 at the east edge, and the ten AND2 gates of the ports, 19 cells on 9
nets. The old gate ``_3965_`` still drives the registers' reset.

The ten outputs
---------------

Setup slack at SS against each output's budget, in ps. Release 1.0 and 2.0
are flat sign-off (runs ``s04`` and ``s08``); 3.0 is the flow's own timing
of the final layout, which read func SS within 4 ps of sign-off.

.. list-table::
   :header-rows: 1

   * - Output
     - 1.0
     - 2.0
     - 3.0, flow
   * - ``wb_tready``
     - +291.5
     - +307.8
     - +335.0
   * - ``delta_ready``
     - +295.8
     - +296.7
     - +322.9
   * - ``cp0_ready``
     - +318.0
     - +282.0
     - +375.1
   * - ``cp1_ready``
     - +331.4
     - +294.0
     - +376.9
   * - ``cp2_ready``
     - +373.3
     - +292.4
     - +388.7
   * - ``cp3_ready``
     - +363.6
     - +328.5
     - +384.1
   * - ``eg0_valid``
     - +290.7
     - +266.9
     - +313.0
   * - ``eg1_valid``
     - +297.9
     - +268.1
     - +319.5
   * - ``eg2_valid``
     - +303.8
     - +270.5
     - +327.9
   * - ``eg3_valid``
     - +290.0
     - +274.0
     - +317.0

The worst path to ``eg0_valid`` now runs from the synchroniser's clock
(190.9 ps at SS in sign-off, 38.9 ps ahead of the mean) through the copy,
five inverters and buffers along the north band and down the east edge,
the port's AND2 and its port buffer. When the ports open after a reset
has not changed, since the copy computes the same function: sign-off's
equivalence and RTL checks prove the netlist against the RTL.

Not checked
-----------

The flow's port figures above are the router's; the sign-off figures of
the views' read-back and of flat timing are in the release run's record.
