s01: first whole sign-off run
=============================

The layout of ``r01`` was built again from commit b55054e (the same RTL and
flow, so the same figures) and the whole sign-off was run on it, both modes,
SS, TT and FF, with parasitics extracted from the final layout. The run took
about 90 minutes with six jobs. Its verdict was SIGNOFF FAIL: 22 checks
passed and six failed.

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
           fail unlisted/func: 25552 crossings with no [[crossing]] entry:
           presetn (asynchronous) to u_cdc.status_seen (pclk), ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between:
           wb_tdata[82], wb_tdata[84], wb_tdata[93], wb_tvalid
   FAIL  sdc          20 of 21 items passed
           fail input_delay/func: test_mode: no [[timing.port]] gives input_ns
   FAIL  bench, coverage, gatesim: the testbench was being rewritten while
           the run read it (busy and failures runs)
   PASS  slack        42 of 42 items passed
   PASS  lvs, drc, routing, equiv, rtl, power, ir, clocks, constrained, ...

Crossings. In functional mode ``test_mode`` was left free, and synthesis had
merged the test-mode reset bypass with the synchronised reset into one
complex gate (an OA222 fed by ``rst_n`` twice). The raw resets then reached
every register. Functional mode now holds ``test_mode`` low by case analysis,
and the bypass term is a kept net of its own, which the held input turns into
a constant. The same change took away a 74 ps miss on that path at
synthesis, which had relaxed the whole clock there.

Port buffers. Timing repair after placement removed four input buffers.
They are now held (``set_dont_touch``) from ``buffer_ports`` on, and
``test_mode``, which ``buffer_ports`` passes over because it is held by case
analysis, gets its own buffer.

SDC. With ``test_mode`` held in both modes, its input delay only asked for a
port budget, and it was removed. The early run then passed ``sdc``.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +198.5
     - +23.8
   * - func TT
     - +300.2
     - +19.2
   * - func FF
     - +352.8
     - +13.2
   * - shift SS
     - +337.2
     - +23.8
   * - shift TT
     - +400.2
     - +19.2
   * - shift FF
     - +431.8
     - +13.2

Other figures of the run: power 75.8 mW on the workload at TT (56.0 mW of
it in the SRAMs, whose power is assumed by their models), static drop
1.16% (VSS) against the limit of 2.4%, clock insertion 239 ps and skew
31 ps at SS, DRC 0 violations against the deck, LVS clean, 0 router
violations. The project's drop estimate at 1.25 times the workload power
is 1.45% against 3%. The layout is not signed off, and the next run
(``s02``) is on the layout with these fixes.
