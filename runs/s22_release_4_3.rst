s22 and s23: sign-off of release 4.3, release 4.2's RTL repaired
================================================================

Release 4.3 is the layout that commit 355b9ef builds: the RTL of commit
13ca895 (release 4.2's with the repairs of run ``r11``) and release 4.2's
flow, in which the route stage now leaves a hold miss that the extracted
wires bring to the ECO stage. The final DEF's SHA-256 begins e8e0944e7664.
The views of commit 54e2a4f were built from it; the LEF is byte for byte
release 4.2's.

The flow, stage by stage
------------------------

Slack in ps from the flow's own reports (8 threads). Floors as in 4.2:
``func_slow`` 0, ``shift_slow`` +24.3, FF hold +8.0 in each mode. The last
column is the worst setup slack at a clock gate's enable (``func_slow``).

.. list-table::
   :header-rows: 1

   * - Stage
     - func_slow setup
     - shift_slow setup
     - FF hold, each mode
     - SLVT share
     - Gate enable
   * - Placement
     - +67.9
     - +61.8
     - not judged
     - 5.1%
     - +242.3
   * - Tree
     - +42.5
     - +60.7
     - +15.0
     - 6.5%
     - +88.6
   * - Global routes, after repair
     - +63.2
     - +56.8
     - +15.0
     - 6.6%
     - +78.7
   * - Routed
     - +67.7
     - +104.4
     - +4.7
     - 6.6%
     - +112.4
   * - Routed ECO
     - +67.7
     - +104.4
     - +14.5
     - 6.5%
     - +112.4

The first run stopped at the route stage, whose floor check read 4.7 ps
of FF hold on the extracted wires, from ``scan_in[6]`` to the first flop of
its chain (the capture clock 25 ps later than the port's budget reference).
The global routes had left 15.0 ps there. Nothing is repaired after
detailed routing in that stage, so the stage now lists a hold miss for the
ECO stage (commit 355b9ef), which repairs on the extracted wires and keeps
every floor: it left 14.5 ps. The layout was built again from the start,
since the stage scripts are inputs of every stage, and gave the same
figures at every stage up to the route stage.

Run s22: whole sign-off with ``--record``
-----------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on that layout, one invocation at
commit 54e2a4f: the whole run, the logging configuration's run, the
peak configuration's run, the IR report, the views and every own check.

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 236 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS phrae_plp-4.3: 30 passed; not applicable: frozen, antenna, levels, record

   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=65.099 cell_power_mw=4.4308
   SIGNOFF PARTIAL phrae_plp-4.3-logging (not signed off): 4 passed

.. code-block:: text

   PASS  power        4 of 4 items passed, 588 s
           pass total: 81.26 mW on the run test=peak, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1167 s
           pass drop/VDD: 1.243 % (at most 2.4), 8.7 mV at u_delta_log/g_bank[2].u_bank/u_macro (212.264, 66.528)
           pass drop/VSS: 1.295 % (at most 2.4), 9.06 mV at clkbuf_leaf_43_clk (222.426, 10.26)
   SIGNOFF PARTIAL phrae_plp-4.3-peak (not signed off): 3 passed

   rail   drop_mV  drop_pct  scaled_pct  limit_pct  result
   VDD       8.70     1.243       1.554        3.0  PASS
   VSS       9.06     1.295       1.619        3.0  PASS

The peak bench held the last three beats of data pages 29, 31 and 32 and
found all four ports busy from 32,887 to 34,946 ns, the locked workload's
three-port window, at 1,000 beats per 1,000 cycles. The window draws
0.89 mW more than the three-port one, in the clock network and registers
of the held ports; the worst nodes are the same on both rails.

The own checks stopped at the views' read-back:

.. code-block:: text

   FAIL  slow cp inputs setup: +156.0 ps at cp3_valid; flat sign-off +210.0 ps, 54.0 apart (at most 5)

The check took its flat figures from sign-off's endpoint table, which
names each endpoint's worst start only. The path that the repair of the
record order added, from ``cp3_valid`` to ``u_delta_log/delta_ready_q``,
is not its endpoint's worst (a path from ``u_delta_log/beat[7]`` is, at
+112.8 ps), so no row shows it, and the table's worst ``cp`` input start is
+210.0 ps. A flat query of that path in the router gives +151.5 ps with
its own extraction of the final layout, and +158.0 ps from the views'
netlist, parasitics and constraints. The model was right and
the check incomplete. Since commit c6eb623 the check times the block's own
flat path at a port where a model reads more than 5 ps below the table,
and ``check-views-case`` plants a model with ``cp3_valid``'s setup 40 ps
tighter, which fails 42.1 ps from the flat path.

``make own-checks`` then ran on the same layout at commit c6eb623 and
passed: the floorplan (utilization 53.71%, SLVT 6.5%, 74 spare clusters
free and tied, 16 chains) with its cases, the floor case, the clock report,
the scan shift through chains of 798, 799 and 499 flops and its cut case,
the four-state reset check and its case, the views' read-back (98 of 98,
78 interface figures within 2.7 ps) with its three cases, ``check-ports``
(the ten outputs 53.2 to 72.2 ps earlier than release 1.0) and its case,
the repairs (32 of 32 on each side) with the mutant case, the lost-stripe
bench, the queue depth (32 of 34), the peak bench, each with its case, the
quiet profile at 3.343 mW (at most 5.584) with its cases and the
calibration on both windows (every group within 2%), and the gate
activity check with its case.

Run s23: one make signoff with ``--release`` from a clean checkout
------------------------------------------------------------------

A first release run, from a clean checkout of commit c5e0880, was stopped
during its sign-off: its own checks would have failed the views' read-back
as run ``s22``'s did. From a clean checkout of commit c6eb623, one ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt the layout from the RTL byte for
byte (final DEF equal to run ``s22``'s), and:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 104 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS phrae_plp-4.3: 31 passed; not applicable: frozen, antenna, levels

The logging run ended SIGNOFF PARTIAL with its goals passing
(``cell_power_mw`` 4.4308), the peak run SIGNOFF PARTIAL with its bench,
power and IR checks passing (81.26 mW, 1.62% at 1.25 times on VSS), and
every own check passed with the figures of run ``s22``, the repairs 32 of
32 on each side and the mutant case among them. Make exited 0 after
5,580 s.

Release 4.2 against 4.3
-----------------------

Sign-off figures of runs ``s20`` and ``s22``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.2 (``s20``)
     - 4.3 (``s22``)
   * - Logging, standard cells: clock network, registers, combinational
     - 4.352 mW: 1.860, 2.021, 0.471
     - 4.431 mW: 1.960, 1.999, 0.472
   * - Quiet, standard cells (``make armed-power``)
     - 3.218 mW: 1.627, 1.506, 0.086
     - 3.343 mW: 1.752, 1.498, 0.093
   * - Workload power at TT (three ports): clock network, registers,
       combinational, macros
     - 80.61 mW: 5.91, 10.10, 3.78, 60.81
     - 80.37 mW: 5.70, 10.05, 3.80, 60.82
   * - Peak power at TT, four ports busy
     - 81.54 mW on release 4.2's layout (the peak bench's trial)
     - 81.26 mW: 6.02, 10.62, 3.80, 60.82; drop 1.62% (VSS) at 1.25
       times
   * - Static drop at the workload power, VSS and VDD
     - 1.269% and 1.236%
     - 1.287% and 1.235%
   * - Registers; cells after synthesis, placed
     - 12,316; 42,323, 54,300
     - 12,328; 42,579, 53,379
   * - ``cell_area_um2``; utilization routed
     - 8,226.4; 53.85%
     - 8,170.7; 53.71%
   * - Setup slack, functional mode, SS / TT / FF
     - +82.8 / +161.0 / +201.1 ps
     - +70.5 / +161.1 / +208.9 ps
   * - Setup slack, shift mode, SS / TT / FF
     - +175.6 / +234.6 / +266.6 ps
     - +100.2 / +178.1 / +221.1 ps
   * - Hold slack, each mode, FF / TT / SS
     - +13.6 / +21.9 / +33.9 ps
     - +14.3 / +22.3 / +35.9 ps
   * - ``clk`` at the port registers, SS / TT / FF; port skew at SS
     - 283 / 215 / 178 ps; 42.7 ps
     - 239 / 179 / 147 ps; 15.5 ps
   * - SRAM clock lead over the register mean at FF
     - 39.7 (log bank 0) to 85.2 ps
     - 49.9 (parity pair 3) to 63.1 ps
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 100%, 99.30%
     - 100%, 99.34%
   * - Wire
     - 514,063 um
     - 512,044 um

Shift setup at SS fell by 75 ps, to +100.2 ps against its floor of +24.3;
the paths behind it were not traced. The
tree came out 44 ps shorter at the port registers at SS and with a third of
4.2's port skew, so every SRAM tap now leads the register mean at FF by
more than the plan's 40 ps. The logging profile takes 0.08 mW more, in the
clock network, for the free-clock registers that the repairs added (the
start count, the crossings' *core down* level and the ``fresh`` flop beside
it).

Not run for 4.3: power at 850 MHz, and DRC draws beyond sign-off's default.
