e03: release 2.1, STATUS[11] as a metal-only ECO on release 2.0's spares
========================================================================

Release 2.1 adds ``STATUS[11]``, parity lost, to the routed release 2.0
(commit 83e7b36) without adding, removing, moving or resizing a cell. The
RTL change is ``eco/rtl.patch``: the status register's bit 11 takes
``~arm_now & (status_words[11] | acc_lost[0] | acc_lost[1])``. The stage
scripts are ``eco/spare_map.py``, ``eco/spare_route.tcl``,
``eco/splice_def.py`` and ``eco/spare_finish.tcl`` (``make eco-layout``,
about three minutes on 8 threads). This record covers the runs that shaped
them, on the main build; the sign-off of the result is ``s10``.

Changed logic and its mapping
-----------------------------

The patched copy synthesizes to 48,087 cells (2.0: 48,092). Its netlist and
the released one were simulated side by side on 4,096 random register
states, registers paired by name:

.. code-block:: text

   registers: 12674 released, 12526 patched
   registers only in the released netlist: 148 spare_00_dff0 spare_00_dff1 ...
   changed registers: 3 u_delta_log/slot_valid[0] u_delta_log/slot_valid[1] u_scheduler/status_words[11]
   differ from the patched synthesis, not in the change list, kept: 2 u_delta_log/slot_valid[0] u_delta_log/slot_valid[1]
   u_scheduler/status_words[11]: 2 new cells between 4 released nets and D, rebuilt from 2 spare cells
     g0 aoi AOI21xp5_ASAP7_75t_L A1=u_scheduler/_03695_(1 nets) A2=g1 B=net1704(158 nets)
     g1 and AND2x2_ASAP7_75t_L A=u_scheduler/_03694_(1 nets) B=_0374_(2 nets)

The delta log's ``slot_valid[0]`` and ``[1]`` come out of the two
syntheses with different logic although their RTL is the same. The two
differ in about 10% of random states, with the same values on every
register of both cones, so they differ only in states that reset never
reaches. The change list (``eco/registers.txt``) names
``status_words[11]`` alone, the released logic of the other two is kept,
and the equivalence check below decides them with the rest.

The new cone was cut at nets that the released layout already carries,
found by their simulated values in either polarity, and the function
between them rebuilt from the spare kinds with the fewest cells: an AND2 of
the two QN outputs of ``acc_lost`` and the status register itself, and an
AOI21 that clears it on ``rst | arm_now``. No net name of run ``s08`` is
used; the 158 released nets that carry ``rst | arm_now`` are all offered,
and the binding takes the nearest.

.. list-table::
   :header-rows: 1

   * - Spare
     - Pin
     - Before
     - After
   * - ``spare_19_and0`` (AND2x2)
     - A, B, Y
     - ``spare_19_low``, open
     - QN of ``acc_lost[0]``, QN of ``status_words[11]``, ``spare_19_aoi0/A2``
   * - ``spare_19_aoi0`` (AOI21xp5)
     - A1, A2, B, Y
     - ``spare_19_low``, open
     - QN of ``acc_lost[1]``, ``spare_19_and0/Y``, ``net6804`` (a buffered
       ``rst | arm_now``), ``status_words[11]/D``
   * - ``u_scheduler/status_words[11]``
     - D
     - its synthesis tie ``..._6318``
     - ``spare_19_aoi0/Y``

.. image:: ../doc/images/eco_2_1.png
   :width: 700

The picture (``make eco-picture``) shows the die with the SRAMs in grey, the
two used spares in blue and the boxes of the new wiring in red.
Cluster 19 stands at about (116.3, 117.6) um, next to ``acc_lost`` and
the reset net; the status register lies about 17 um west and 23 um north of it. The tie cell
that held D stays in place with its output open. Run ``s08``'s paper fix
used one AOI21 of cluster 32 on that netlist's ``decide_parity_lost``. This
RTL sets the bit one cycle later, from the accumulators' registered lost
flags, so that the cone's leaves are registers that every synthesis keeps
by name.

Routing with every other wire held
----------------------------------

The router's session reads 2.0's DEF, makes the edits, and turns the wires
of every other net into fixed shapes of that net (63,331 nets, 2.6 million
shapes), so that only the six changed nets are routed: the two new nets and
one branch from a tap of each of the four released nets. A released net's
other pins and wires move to a shadow net for the session; the splice then
adds only the new wires to the released DEF and takes the ties' vias off
the pins that left them.

.. code-block:: text

   route up to M3: 0 violations, 0 nets without wires, 0 markers of the split
   Total wire length on LAYER M2 = 69 um.
   Total wire length on LAYER M3 = 54 um.
   tie spare_19_low: 5 of 87 items removed
   tie u_scheduler/net6318: 5 of 5 items removed
   net u_scheduler/_03695_: 1 repeated released items left out

M2 and M3 were enough, so M4 and up were not opened to the router. The fix
adds 123 um of wire, 9 new V1 vias and 98 V2 vias, and takes 10 items off
the ties (5 V1 vias of ``spare_19_low``, and the whole 2-pin wire of
``..._6318``). ``scripts/mask_diff.py`` compared every mask of the two
GDS files (``make eco-masks``):

.. code-block:: text

   M1            2306316    2306320       0.000000
   M2             870078     870233       1.268460
   M3             697178     697322       1.017612
   V1            3118306    3118310       0.004860
   V2             387800     387896       0.032400
   masks that differ: M2 M3 V1 V2
   PASS  frozen masks unchanged: M1 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9

Four masks change: M2, M3, V1 and V2. A new V1 via's M1 landing lies inside
the cell's M1 pin, so M1 is unchanged although it holds four more shapes.

Three things were found on the way:

#. The first sign-off routing check (an ``--only`` run of routing, timing, LVS and frozen) found one
   cut short on V1 at 134.325, 117.369 um, on ``u_scheduler/_03695_``. The
   router had reached that tap through a via identical to the released one,
   and the splice drew it twice. The splice now leaves a repeated released
   item out.
#. With a tap's released shapes held, the tap ``u_scheduler/_14588_/B1``
   has no access point left (the router stops). The session now leaves the
   shapes over the tap out, names a tap that has no access or that gets a
   new via within the V1 spacing of a released one, leaves it out and runs
   again; on this layout the first tap passed.
#. Router markers between a released net and its own shadow, or among held
   shapes alone, come from the session's split and are not counted; none
   was left in the kept session.

Equivalence
-----------

Run ``s08``'s scratch trial ended inconclusive, and so did this netlist at
first: the equivalence check against the patched RTL from any power-up state
gave exit 2, no answer, and reported that it had found no relation between
the registers and that a reset should be named, both with the patched
synthesis's stages and with release 2.0's as hints. The same job proves the
released netlist against the 2.0 RTL in 20 s. The ECO netlist keeps 2.0's
logic, synthesized from the unpatched RTL, while the reference is written
from the patched RTL with its internal names numbered afresh, and the search
found no register relation between the two on its own. With both resets
named (``rst_n`` and ``presetn`` low for four ticks of each clock, the
check's reset job in ``tools/``) it passes, equivalent with exit 0 from that
reset, in about 4 minutes with either set of hints. Against the unpatched
RTL the same job gave exit 2 when its search budget ran out (23 minutes), so
it fails that netlist but without a trace. The claim is equality from a
reset. ``make eco-equiv`` runs it. The netlist's own comparison with the
released one (every instance, pin by pin) shows exactly the three instances
of the table above changed.

Slack of the new path
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``s08``, on paper (``spare_32_aoi0``)
     - Router's reports
     - Sign-off, first ECO layout
   * - Setup into ``status_words[11]/D``, func SS
     - +381.5 ps (+397.5 routed on a scratch copy)
     - +577.7 ps
     - +603.9 ps
   * - Hold into it, func FF
     - +34.2 ps
     - +72.1 ps
     - +61.9 ps

No hold or slew repair was needed, so no further spare was used.

The ready and valid outputs
---------------------------

In the views of the ECO layout every ready and valid output reads 2.4 ps
less setup slack than in 2.0's (``cp2_ready`` +292.0 against +294.4 ps),
and in flat sign-off 0.6 to 0.7 ps less (+291.8 against +292.4 ps), all ten
by the same amount. None of their paths changed. Sign-off and the views
count the port budgets from the register nearest the mean ``clk`` arrival,
and that register changed from ``u_egress/cp_ready[0]`` to
``u_scheduler/queue_entry[291]``, whose arrivals are 202.8 and 236.0 ps
early and late in the slow model against 200.4 and 238.4 ps (sign-off gives
the mean as 232.596 and 232.597 ps). The mean moved by 1 fs, which was
enough to pass the choice to another register. The target of release 2.1 is that these
outputs are no worse than in 2.0, so the own check fails and is listed in
``signoff/pending`` (``eco-ports``); a base-layer release can reach the
budgets' reference, a metal fix cannot.

Redundant terms
---------------

Two deliberate RTL faults change no output: the bit not cleared on arm, and
the bit without its own hold term. ARM is taken only while disarmed or
armed, which only a core reset reaches, and then both the bit and
``acc_lost`` are 0; and a lost parity page sets ``data_stop``, so no stripe
opens on that accumulator again and ``acc_lost`` itself holds until the
next arm or reset. The RTL keeps both terms so that the bit holds by its
own definition, at the cost of the AND2. Faults in the other two places
(only ``acc_lost[0]`` read, the bit in ``STATUS[12]``) fail the
``failures``, ``budget``, ``corereset`` and ``apbreset`` runs.

Unchecked here
--------------

DRC ran in the draws of record ``d04``, not here. The views' read-back and
the other own checks ran in ``s10``.
