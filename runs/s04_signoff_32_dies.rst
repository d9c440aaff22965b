s04: sign-off at 32 dies from a clean checkout
==============================================

A clean checkout of commit 5442b3c, with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``: synthesis,
the flow to GDS, the timing views, the whole sign-off run, the IR report and
the project's own checks. The layout is the 32-die one of run ``p04``; its
DEF is byte for byte the one built in the working folder, and the GDS
differs only in its time stamps. The locked limits now hold the outline's
die area goal (at most 43,600 um2), and the layout keeps the frozen outline
of 43,589 um2.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 40 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS phrae_plp: 30 passed; not applicable: frozen, antenna, levels, record

Every check passed: lock, design, bench, coverage (100% lines, 99.43%
branches), mutants, gatesim, size, equiv, rtl (every register and output
proved), structure, crossings, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, rebuilt, goals and faults. ``signoff/pending`` is empty.

Slack by mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - +134.4
     - +27.1
   * - func TT
     - +254.0
     - +19.3
   * - func FF
     - +316.4
     - +13.3
   * - shift SS
     - +182.1
     - +27.1
   * - shift TT
     - +368.9
     - +19.3
   * - shift FF
     - +415.0
     - +13.3

Worst three setup paths at SS and hold paths at FF in each mode (slack in ps,
start, end):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack
     - Start
     - End
   * - func, setup
     - +134.4
     - ``eg3_ready``
     - ``u_egress/g_port[3].u_port_gate/u_icg/ENA``
   * -
     - +139.3
     - ``eg0_ready``
     - ``u_egress/g_port[0].u_port_gate/u_icg/ENA``
   * -
     - +144.6
     - ``eg1_ready``
     - ``u_egress/g_port[1].u_port_gate/u_icg/ENA``
   * - func, hold
     - +13.3
     - ``u_delta_log/g_slot[2].data[18]``
     - ``u_delta_log/g_slot[2].data[20]`` (SI)
   * -
     - +13.8
     - ``u_parity/g_pair[3].write_data[105]``
     - ``u_parity/g_pair[3].hold_data[108]`` (SI)
   * -
     - +13.8
     - ``u_cdc/status_image[188]``
     - ``u_scheduler/status_words[188]`` (SI)
   * - shift, setup
     - +182.1
     - ``rst_n``
     - ``u_scheduler/app_data[16]``
   * -
     - +197.7
     - ``rst_n``
     - ``u_scheduler/app_data[21]``
   * -
     - +202.1
     - ``rst_n``
     - ``u_scheduler/app_data[20]``
   * - shift, hold
     - +13.3
     - ``u_delta_log/g_slot[2].data[18]``
     - ``u_delta_log/g_slot[2].data[20]`` (SI)
   * -
     - +13.8
     - ``u_parity/g_pair[3].write_data[105]``
     - ``u_parity/g_pair[3].hold_data[108]`` (SI)
   * -
     - +13.8
     - ``u_cdc/status_image[188]``
     - ``u_scheduler/status_words[188]`` (SI)

The functional setup path is the egress ready input into its port's clock
gate enable, as in ``s03``. The shift path is the test-mode reset bypass,
bounded to one core period. The closest holds are scan shift links between
neighbouring flops, repaired with margin at FF.

Other figures of this run and of the own checks on its layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``s04``
     - ``s03`` (36 dies)
   * - Cells after synthesis (logic)
     - 48,282
     - 49,950
   * - Cells routed
     - 60,552
     - 62,684
   * - Utilization, placed and routed
     - 54.2%, 55.6%
     - 54.8%, 56.3%
   * - SLVT share of the routed cells
     - 2.0%
     - 1.8%
   * - ``clk`` insertion, SS, TT, FF (sign-off)
     - 239, 179, 145 ps
     - 239, 182, 151 ps
   * - ``pclk`` insertion, SS, TT, FF (sign-off)
     - 97, 72, 59 ps
     - 95, 71, 58 ps
   * - Clock skew (sign-off)
     - 36 ps
     - 52 ps
   * - SRAM clock lead on the register mean, SS and FF
     - 87.7 to 103.3 ps, 48.9 to 64.8 ps
     - 85 to 125 ps, 45.0 to 83.8 ps
   * - Power on the workload, TT (SRAMs as sign-off counts them)
     - 75.7 mW (56.0 mW)
     - 75.7 mW (56.0 mW)
   * - Static drop, VSS, at the workload power and at 1.25 times
     - 1.15%, 1.44%
     - 1.15%, 1.44%
   * - DRC markers outside the stock rules
     - 0 (100,124 stock markers not judged)
     - 0

The SRAM lead at FF meets the plan's 40 ps with 8.9 ps to spare. The IR
figures are pessimistic, since sign-off counts the SRAMs' Liberty power and
the assumed power both (29.2 mW of the 75.7 mW); without that, the drop at
1.25 times would be about 0.89%.

The own checks on this layout passed (floorplan and chains, clock report,
scan shift through 16 chains with the cut chain rejected, reset check with
the broken clock gate rejected), but for one: the read-back of the views
at this commit found three interfaces 8 to 11.3 ps off flat timing. The
cause was in the model session, and commit c1a69b2 fixed it (run
``v01``). So ``make signoff`` at this commit exited with that failure
though the sign-off gave SIGNOFF PASS; the release run ``s05`` repeats the
whole ``make signoff`` on the fixed commit.
