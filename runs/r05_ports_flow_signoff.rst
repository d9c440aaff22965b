r05: the ready and valid outputs in the flow and in sign-off
============================================================

The flow read every ready and valid output about 30 ps worse at SS than
flat sign-off did, although both read the same constraints and the same
reference (``at_mean_arrival clk``). On release 3.0's final layout the flow's last
report gave ``eg0_valid`` +313.0 ps (``9_final.summary.txt``; the route
stage's own report, ``7_route.ports.txt``, gave +328.4 ps on its database),
and sign-off gave +342.5 ps (``--only timing``, the same figure as run
``s15``). We timed this one database in the router, set up as the route
and finish stages set it up, and read sign-off's scripts, logs and figures
for the same path.

Cause
-----

The two timers count an output budget from the reference register in
different ways. The router counts it from the register's early clock
arrival and gives the path its reconvergence credit, as for any capture
clock. Sign-off's timer counts it from the late arrival, the same side as
the data path, with no credit (for hold, from the early arrival). With
sign-off's parasitics and sign-off's own reference loaded into the router,
the data path agrees to 0.03 ps (the ``rst_n`` bound to ``eg0_valid`` reads
+327.34 ps in the router and +327.31 ps in sign-off), and the slack differs
by the late less the early arrival of the reference, less the credit, at
all three corners:

.. list-table:: ``eg0_valid`` setup, sign-off's parasitics and reference (ps)
   :header-rows: 1

   * - Corner, reference
     - Router
     - Early, late
     - Credit
     - Router + late - early - credit
     - Sign-off
   * - SS, ``u_delta_log/buffer_data[0][11]``
     - +313.43
     - 212.11, 247.25
     - 6.20
     - +342.37
     - +342.48
   * - TT, ``u_egress/u_data_buffer/slots[5][121]``
     - +379.29
     - 158.85, 183.96
     - 8.69
     - +395.71
     - +395.78
   * - FF, ``u_parity/g_pair[1].write_data[74]``
     - +407.73
     - 128.96, 150.51
     - 3.41
     - +425.87
     - +425.88

Output hold follows the same rule: the router reads ``eg0_valid`` +118.41 ps
at SS against sign-off's +125.90 ps, and counting from the reference's
early arrival without credit gives +125.92 ps. Inputs agree
(``eg0_ready`` to ``out_data[109]``, setup at SS: +222.84 ps against
+222.20 ps), so the difference lies on the capture side alone.

The rest is smaller and partly cancels:

* The reference is chosen when the constraints are read, and the finish
  stage reads them before any parasitics are loaded. Without wires it picked
  ``u_parity/g_pair[3].drain_address[0]``, a register behind the parity
  pair's clock gate that sits 2.4 ps ahead of the mean on the extracted
  wires and shares only the root buffer with the synchroniser's clock
  (6.2 ps of credit). Read again on the extracted wires, the constraints
  pick ``u_scheduler/status_words[148]`` (0.15 ps from the mean, 12.4 ps of
  credit), and the flow reads +324.0 ps, as the ECO stage did, whose port
  repair had read them again after extraction.
* The router's extraction makes the data path faster than sign-off's
  extraction does: the arrival at ``eg0_valid`` is 451.66 ps on the
  router's wires and 455.87 ps on sign-off's, and sign-off's own report of
  the ``rst_n`` bound reads 3.9 ps slower than the router's.
* In the router, sign-off's SDC procedures count the twelve SRAM clock pins in
  the mean (12,188 registers against sign-off's 12,176), which moves the
  mean by 0.09 ps. The 142 spare flops on ``clk`` count in both, clock gates in
  neither.
* Corners do not mix. With four scenes the router takes each scene's own
  arrival of the reference and its own mean. It picks one register for all
  four scenes, where sign-off picks one per corner, but each pick lies
  within 0.2 ps of its mean.

The lines, from the router's report (flow extraction, constraints as the
finish stage reads them):

.. code-block:: text

   203.71 ^ u_core_reset/stage[1]$_DFF_PN1_/CLK (DFFASRHQNx1_ASAP7_75t_SL)
   451.66   data arrival time
  1383.45 ^ u_parity/g_pair[3].drain_address[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
  1348.45   clock uncertainty
  1354.67   clock reconvergence pessimism
   764.67   output external delay
   313.02   slack (MET)

and from sign-off's figures at SS:

.. code-block:: text

   reference  clk  u_delta_log/buffer_data[0][11]$_SDFFE_PP0P_/CLK  0.229807
   sink       clk  u_core_reset/stage[1]$_DFF_PN1_/CLK  0.190866
   slack  max  output setup  1  0.342480  eg0_valid  u_core_reset/stage[1]$_DFF_PN1_/QN
   slack  max  setup         1  0.327314  eg0_valid  rst_n

From the flow's figure to sign-off's, in ps:

.. list-table::
   :header-rows: 1

   * - Step
     - ``eg0_valid``
     - Change
   * - Flow, reference chosen without wires
     - +313.0
     -
   * - Constraints read again on the extracted wires
     - +324.0
     - +11.0
   * - Budget from the reference's late arrival, no credit
     - +345.6
     - +21.6
   * - Sign-off's parasitics in place of the flow's
     - +341.8
     - -3.8
   * - Sign-off
     - +342.5
     - +0.7

Fix
---

The flow keeps the committed constraints and their reference, and reads
them again wherever the wires that it times change, so that the reference
is chosen on those wires, as sign-off chooses it after reading its
parasitics: in the finish stage after ``read_spef``, in the route stage
after the first global-route estimate and after ``extract_parasitics
-for_timing``, in the ECO stage after both extractions, and in the tree
stage after ``estimate_parasitics -placement`` rather than before it. The
port report then reads each output as sign-off does, with reconvergence
credit off while it reads and the reference's late less early arrival at
``func_slow`` added to each port's slack. The reference is the path's
endpoint clock pin.

Both were tried on a copy of the finish stage, run on the ECO database into
a scratch folder (its final DEF equals the release's):

.. list-table:: Setup at SS (ps)
   :header-rows: 1

   * - Output
     - Flow before
     - Flow after
     - Sign-off
   * - ``wb_tready``
     - +335.0
     - +367.6
     - +369.5
   * - ``delta_ready``
     - +322.9
     - +355.5
     - +362.1
   * - ``cp0_ready``
     - +375.1
     - +407.7
     - +404.7
   * - ``cp1_ready``
     - +376.9
     - +409.5
     - +406.3
   * - ``cp2_ready``
     - +388.7
     - +421.3
     - +420.2
   * - ``cp3_ready``
     - +384.1
     - +416.7
     - +415.6
   * - ``eg0_valid``
     - +313.0
     - +345.6
     - +342.5
   * - ``eg1_valid``
     - +319.5
     - +352.1
     - +348.9
   * - ``eg2_valid``
     - +327.9
     - +360.5
     - +359.4
   * - ``eg3_valid``
     - +317.0
     - +349.6
     - +348.2

What is left is the extraction. With sign-off's parasitics read in, the
changed report reads each of the ten outputs 0.6 to 0.8 ps under sign-off
(``eg0_valid`` +341.8 ps). The functional setup figure moved from +191.1 to
+191.5 ps with the new reference.

Not checked
-----------

Only the finish stage was run with the change. The tree, route and ECO
stages were not, since they would rebuild the layout, and with the
reference read on their wires their repairs may come out differently. The
port repair was not changed. Its budgets are the specification's raised by
release 1.0's sign-off slack, but the router reads them its own way, so the
repair aims 20 to 30 ps above what sign-off asks. Reading them as sign-off
does there needs the credit turned off during the repair, which also
touches the other paths in the ports' cones. The flow loads no typical
corner, so the TT figures above are from one-corner sessions. Output hold
was compared for ``eg0_valid`` alone. Sign-off ran with ``--only timing``
and passed its eight groups (run ``r05``, on release 3.0's layout of commit
e01f2fc):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 838 s
   PASS  clocks       16 of 16 items passed, 1397 s
   SIGNOFF PARTIAL phrae_plp-3.0 (not signed off): 8 passed; not run: lock, design, ...

The run ``r03`` diagnosis, which put the synchroniser's second stage
28.5 ps after the mean register arrival, read its port figures in the
flow with this offset; its decision (an earlier clock for that stage) does
not depend on it, and it was not run again.
