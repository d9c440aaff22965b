Runs
====

Each row is one run of the flow on a committed design. Slack is in ps at the
slow corner (SS, 0.63 V, 100 C) with 5% derate and 35 ps setup uncertainty;
before the clock tree the clocks are ideal and hold is not judged. A run that
decided something has a record below.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``p01``
     - 9ac285e
     - detailed placement, 32 dies
     - +157.1
     - 0
     - not judged
     - 0 (estimate)
     - not run
     - 8,347 (54.1%)
   * - ``p02``
     - 3c11c25
     - detailed placement, 36 dies
     - +121.6
     - 0
     - not judged
     - 0 (estimate)
     - not run
     - 8,786 (54.7%)
   * - ``p03``
     - b31ddb4
     - detailed placement, 36 dies
     - +269.4
     - 0
     - not judged
     - 0 (estimate)
     - not run
     - 54.8%
   * - ``r01``
     - b31ddb4, 9dac844
     - routed, ECO, fill
     - +186.0
     - 0
     - +23.3 SS, +14.0 FF
     - 0
     - not judged
     - 56.2%
   * - ``s01``
     - b55054e
     - whole sign-off on the routed layout (FAIL, 22 checks passed)
     - +198.5
     - 0
     - +13.2 (func FF)
     - 0
     - 0
     - 56.2%
   * - ``s02``
     - f59ec2d
     - whole sign-off on the routed layout (SIGNOFF PASS)
     - +96.2 (shift SS), +144.8 (func SS)
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 56.2%
   * - ``s03``
     - f59ec2d, f6bc01c
     - whole sign-off, stronger SRAM taps (SIGNOFF PASS)
     - +127.7 (shift SS), +145.0 (func SS)
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 56.3%

   * - ``p04``
     - c06e646
     - routed, 32 dies
     - +133.0
     - 0
     - +26.6 SS, +13.7 FF
     - 0
     - not judged
     - 54.2% placed
   * - ``s04``
     - 5442b3c
     - whole sign-off from a clean checkout, 32 dies (SIGNOFF PASS)
     - +134.4 (func SS), +182.1 (shift SS)
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 55.6%
   * - ``v01``
     - c1a69b2
     - hand-off views read back
     - within 1.8 of flat
     -
     -
     -
     -
     -
   * - ``d01``
     - 5442b3c
     - DRC with four further seeds
     -
     -
     -
     -
     - 0 in each
     -

   * - ``s05``
     - 22b5ea1
     - release run, whole ``make signoff`` from a clean checkout (SIGNOFF PASS)
     - +134.4 (func SS), +182.1 (shift SS)
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 55.6%

   * - ``e01``
     - 96928b5
     - release 1.1 ECO on the routed 1.0, first sign-off of logic, timing,
       layout and decks (FAIL: port buffer of ``rst_n``)
     - +133.5 (func SS)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 55.7%
   * - ``e02``
     - 1f375b4
     - whole sign-off of the ECO (FAIL: lock, a locked flow script edited;
       every other check passed)
     - +133.5 (func SS), +175.7 (shift SS)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 55.7%
   * - ``d02``
     - 1f375b4
     - DRC of the ECO layout with six further seeds; every new cell drawn
     -
     -
     -
     -
     - 0 in each
     -
   * - ``s06``
     - 84734c6
     - release run of 1.1, whole ``make signoff`` from a clean checkout:
       release 1.0 (SIGNOFF PASS) and its ECO with the release bars
       (SIGNOFF PASS)
     - +133.5 (func SS), +175.7 (shift SS)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 55.7%

   * - ``p05``, ``p06``
     - ab92378
     - release 2.0, first layout with the spares: sign-off's logic checks
       (PARTIAL, all passed), then its layout and timing checks (all passed;
       goals could not read the bench)
     - +167.9 (func SS), +223.8 (shift SS)
     - 0
     - +13.0 (FF)
     - 0
     - not run
     - 56.1%
   * - ``s07``
     - a39af06
     - releases 1.0 and 1.1 rebuilt from their commit and signed off again
       (SIGNOFF PASS each, 1.1 with the release bars)
     - as ``s04`` and ``s06``
     - 0
     - as ``s04`` and ``s06``
     - 0
     - 0
     - 55.6%, 55.7%
   * - ``s08``
     - 3bee4f4
     - release 2.0, whole sign-off with ``--record`` (SIGNOFF PASS); own
       check on the ready and valid outputs failed
     - +167.9 (func SS), +223.8 (shift SS)
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 56.1%
   * - ``d03``
     - ab92378
     - DRC of the 2.0 layout with four further seeds; spare clusters drawn
     -
     -
     -
     -
     - 0 in each
     -
   * - ``s09``
     - db94a36
     - release run of 2.0, whole ``make signoff`` from a clean checkout
       with ``--release``
     - as ``s08``
     - 0
     - as ``s08``
     - 0
     - 0
     - 56.1%
   * - ``r02``
     - 0d0cc41, def8df6
     - release 3.0, the flow with four scenes and floors to fill; sign-off
       ``--only slack,electrical`` and ``--only clocks,slack`` on the way
     - +191.5 (func SS), +281.7 (shift SS)
     - 0
     - +13.8 (FF)
     - 0
     - not judged
     - 56.1%
   * - ``r03``
     - def8df6
     - release 3.0, the port gate branch and the synchroniser's clock tap
     - ports +313.0 to +388.7 (flow, SS)
     -
     -
     -
     -
     -
   * - ``s13``
     - 55dfb89
     - release 3.0, first whole run with ``--record`` (SIGNOFF FAIL:
       clocks, port skew 84.6 ps at SS against 58.8; record rows dropped)
     - +194.3
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 56.1%
   * - ``s14``
     - e01f2fc
     - release 3.0, whole sign-off with ``--record`` (SIGNOFF PASS, 30
       checks), own checks all passing
     - +193.7 (func SS), +278.3 (shift SS)
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 56.1%
   * - ``s15``
     - 353c86c
     - release 3.0, one ``make signoff`` with ``--release`` from a clean
       checkout
     - as ``s14``
     - 0
     - as ``s14``
     - 0
     - 0
     - 56.1%
   * - ``d05``
     - e01f2fc
     - DRC of the 3.0 layout with further seeds; spare clusters and the
       port gate branch drawn
     -
     -
     -
     -
     - 0 in each
     -
   * - ``r04``
     - 309385a
     - release 3.0's RTL and flow at 1,000 ps, floors off, to the global
       routes before their repair
     - +30.3 (func SS), +128.2 (shift SS)
     - 0
     - -11.7 (FF, before repair)
     - 0
     - not run
     - not read
   * - ``r05``
     - e01f2fc
     - release 3.0's final layout, ``eg0_valid`` timed in the flow and in
       sign-off (``--only timing``, SIGNOFF PARTIAL, 8 of 8 passed)
     - ``eg0_valid`` +313.0 (flow), +342.5 (sign-off)
     -
     -
     -
     -
     -
   * - ``r06``
     - af73038
     - release 4.0's RTL (egress gate from registered state) through the
       4.0 flow to the routed ECO
     - +73.2 (func SS), +152.0 (shift SS), flow
     - 0
     - +13.6 (FF, flow)
     - 0
     - not run
     - 9,266.6 (56.3%)
   * - ``s16``
     - af73038 (views b503580)
     - release 4.0, whole sign-off with ``--record`` (SIGNOFF PASS, 30
       checks), own checks all passing
     - +79.3 (func SS), +152.2 (shift SS)
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 9,266.6 (56.3%)
   * - ``s17``
     - 59d9bc6
     - release 4.0, one ``make signoff`` with ``--release`` from a clean
       checkout (SIGNOFF PASS, 31 checks), own checks all passing
     - as ``s16``
     - 0
     - as ``s16``
     - 0
     - 0
     - 9,266.6 (56.3%)
   * - ``d06``
     - af73038
     - DRC of the 4.0 layout with four further seeds; spare clusters
       drawn
     -
     -
     -
     -
     - 0 in each
     -
   * - ``r07``
     - af73038, 9391a93, 83e7b36, 353c86c
     - area by class at each stage of releases 4.0, 1.0, 2.0 and 3.0
       (``make area-classes``)
     -
     -
     -
     -
     -
     - 9,266.6 (56.3%) in 4.0
   * - ``r08``
     - 65b6e21 and scratch builds
     - chains ordered with the tree, hold margin, placement buffers and
       fractional-drive cells in synthesis, each judged at placement and
       routed; first attempt at 54%
     - +51.8 (func SS), flow
     - 0
     - +14.6 (FF, flow)
     - 0
     - not run
     - 8,016.8 (53.34%)
   * - ``s18``
     - 3492909 (views 15be0a2)
     - release 4.1, whole sign-off with ``--record`` (SIGNOFF PASS, 30
       checks), own checks all passing after the folder name was mended
     - +59.9 (func SS), +153.5 (shift SS)
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 7,982.3 (53.26%)
   * - ``s19``
     - 3492909
     - release 4.1, one ``make signoff`` with ``--release`` from a clean
       checkout (SIGNOFF PASS, 31 checks), own checks all passing
     - as ``s18``
     - 0
     - as ``s18``
     - 0
     - 0
     - 7,982.3 (53.26%)
   * - ``d07``
     - 3492909
     - DRC of the 4.1 layout with four further seeds; spare clusters
       drawn
     -
     -
     -
     -
     - 0 in each
     -
   * - ``r09``
     - 3492909 (release 4.1's layout)
     - armed power of release 4.1: logging window by sign-off's second
       configuration (12.111 mW of standard cells), quiet profile by the
       own script calibrated within 0.02% (11.168 mW), load shares, gate
       enable slack
     - +137.0 (gate enable, func SS)
     -
     - +107.7 (gate enable, FF)
     -
     -
     - 7,982.3 (53.26%)
   * - ``r10``
     - ce9680f (scratch), fc43d35
     - clock gates of the armed state in two steps, each routed; gate
       placement and cloning; unit equivalence
     - +59.4 (func SS), flow; +79.7 at fc43d35
     - 0
     - +13.8 (FF, flow); +14.1
     - 0
     -
     - 53.30%; 53.85%
   * - ``s20``
     - fc43d35 (views 9c80d1d)
     - release 4.2, whole sign-off with ``--record`` (SIGNOFF PASS, 30
       checks), logging configuration (SIGNOFF PARTIAL, goals passing,
       4.352 mW), own checks all passing (quiet 3.218 mW)
     - +82.8 (func SS), +175.6 (shift SS)
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 8,226.4 (53.85%)
   * - ``s21``
     - a6d4c5a
     - release 4.2, one ``make signoff`` with ``--release`` from a clean
       checkout: layout byte for byte, SIGNOFF PASS 31 checks, logging
       goals passing, every own check passing, make exit 0 (a first run
       from c75cd4b failed the record check only)
     - as ``s20``
     - 0
     - as ``s20``
     - 0
     - 0
     - 8,226.4 (53.85%)
   * - ``d08``
     - fc43d35
     - DRC of the 4.2 layout with two further seeds; spare clusters drawn
     -
     -
     -
     -
     - 0 in each
     -
   * - ``r11``
     - 4294d3c to 13ca895
     - repairs of release 4.2's RTL with directed cases (32 pass here, 32
       fail on 4.2's RTL); no layout
     -
     -
     -
     -
     -
     -
   * - ``s22``
     - 355b9ef (views 54e2a4f)
     - release 4.3, whole sign-off with ``--record`` (SIGNOFF PASS, 30
       checks), logging and peak configurations (SIGNOFF PARTIAL, passing),
       own checks stopped at the views' read-back (check mended, c6eb623),
       then all passing; the route stage's hold miss (4.7 ps) left to the
       ECO stage
     - +70.5 (func SS), +100.2 (shift SS)
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 8,170.7 (53.71%)
   * - ``s23``
     - c6eb623
     - release 4.3, one ``make signoff`` with ``--release`` from a clean
       checkout: layout byte for byte, SIGNOFF PASS 31 checks, logging
       and peak runs passing, every own check passing, make exit 0 (a
       first run from c5e0880 was stopped)
     - as ``s22``
     - 0
     - as ``s22``
     - 0
     - 0
     - 8,170.7 (53.71%)

   * - ``e03``
     - 0befabc
     - release 2.1, metal-only ECO on the routed 2.0: sign-off's routing,
       timing, LVS and frozen checks on the first ECO layout (routing FAIL:
       one V1 cut short, mended), then routing and frozen again (PASS)
     - +168.5 (func SS)
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 56.1%
   * - ``s10``
     - 0292bd7
     - ``make signoff`` from a clean checkout: release 2.0 (SIGNOFF PASS);
       the ECO's run stopped on its flags (SIGNOFF ERROR)
     - as ``s08``
     - 0
     - as ``s08``
     - 0
     - 0
     - 56.1%
   * - ``s11``
     - 0292bd7
     - release 2.1, whole sign-off with ``--record`` in that checkout
       (SIGNOFF PASS)
     - +168.5 (func SS), +223.8 (shift SS)
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 56.1%
   * - ``s12``
     - 1cbbdf1
     - release 2.1, ``make eco-signoff`` with ``--release`` in that
       checkout (SIGNOFF PASS, 31 checks)
     - as ``s11``
     - 0
     - as ``s11``
     - 0
     - 0
     - 56.1%
   * - ``d04``
     - 0292bd7
     - DRC of the 2.1 layout with six further seeds; used spares and new
       wiring drawn
     -
     -
     -
     -
     - 0 in each
     -

Records
-------

.. toctree::
   :maxdepth: 1

   p01_first_placement
   p02_die_count
   p03_timing_rtl
   r01_first_route
   s01_first_signoff
   s02_signoff_pass
   s03_sram_taps
   p04_32_dies
   s04_signoff_32_dies
   v01_views
   d01_drc_seeds
   s05_release
   e01_end_cause_eco
   d02_drc_eco
   s06_release_1_1
   p05_spares_first_layout
   s07_rebuild_1_0_1_1
   s08_signoff_2_0
   d03_drc_spares
   s09_release_2_0
   e03_metal_eco_2_1
   s10_release_2_1
   d04_drc_eco_2_1
   r02_four_scenes
   r03_port_gate
   s15_release_3_0
   d05_drc_3_0
   r04_trial_1ghz
   r05_ports_flow_signoff
   r06_egress_gate
   s16_release_4_0
   d06_drc_4_0
   r07_area_trial
   r08_area_recovery
   s18_release_4_1
   d07_drc_4_1
   r09_armed_trial
   r10_armed_gating
   s20_release_4_2
   d08_drc_4_2
   r11_repairs_4_3
   s22_release_4_3
