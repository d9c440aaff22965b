Integration notes
=================

Phrae-PLP is one flat hard block, ``phrae_plp``, with its pins on three
edges: the write-buffer manager and the FTL on the west, the four channel
controllers on the east, and the APB bus, clocks, resets, power fail and scan
on the north. This page is for the owner of the controller's top level. The
ports and registers themselves are in :doc:`interface`, and the pin positions
in :doc:`floorplan`.

Clocks and resets
-----------------

``clk`` runs at 850 MHz and ``pclk`` at up to 200 MHz, with no phase relation
between them. Both are balanced inside the block from their north pins, so
the top needs only to deliver them with a clean edge. In scan shift both run
at 100 MHz. ``rst_n`` and ``presetn`` may be asserted at any time and for any
length, each without the other; what each reset alone does is given in
:doc:`interface`, section "Resets of one domain alone". Release is
synchronised inside the block.

Port timing
-----------

The block was closed against these budgets, counted from the mean arrival
of ``clk`` (or ``pclk`` for APB) at the block's registers. Each budget is
the time that logic outside the block may take, in both directions.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget outside (ps)
   * - Write-buffer stream
     - ``wb_*``
     - 530
   * - Map-delta port
     - ``delta_*``
     - 470
   * - Egress
     - ``eg0_*`` to ``eg3_*``
     - 590
   * - Completions
     - ``cp0_*`` to ``cp3_*``
     - 530
   * - APB
     - ``apb_*``
     - 2,000
   * - Power fail, resets, scan enable, test mode
     - ``power_fail``, ``rst_n``, ``presetn``, ``scan_en``, ``test_mode``
     - asynchronous, synchronised inside

Every output leaves from a register except the ready and valid outputs,
which are also gated by their domain's reset pin so that they fall at once.

Channel controllers
-------------------

A beat accepted on the west edge transfers on an east port five cycles later
when the port is ready, and never more than six. The channel controllers'
buffers can be sized to that bound. At most three ports carry beats at once
(data, parity and map are the only sources). A controller must return one
completion for every page, in any order, and keep ``cpN_die`` to the die
numbering of its own pair.

Software
--------

After a core reset, software waits for ``STATUS[2]`` to fall, writes
``BUDGET``, ``START_PAGE`` and the die masks, and then writes ``CTRL.ARM``.
The engine ignores ``power_fail`` until armed. In normal operation the FTL
retires saved log entries through ``RETIRE``.

Power
-----

The block is fed from the chip's bumps on a 50 um checkerboard, VDD and VSS
alternating, with the array's origin given in :doc:`floorplan`. M8 and M9
inside the block carry power only. The block's static drop is held to 3% of
the supply per rail at 1.25 times the peak power of the sustained workload,
counted from the bumps. The drop in the package and in the bumps themselves
adds to it and must be budgeted at the top. The SRAM power in that figure is
assumed (2.6 mW per 256x128 bank and 1.5 mW per 256x64 bank, each accessed
every cycle), so the block's IR figure is an estimate.

Scan
----

There are 16 chains: 0 to 14 on ``clk`` and 15 on ``pclk``. The scan flops
have an inverting output, so every stage inverts, and a chain of odd length
ends in an inverter; ``scan_out`` therefore repeats ``scan_in`` exactly one
chain length later. The reset synchronisers' two flops in each domain are
not on a chain. In test mode (``test_mode`` high) the internal resets follow
the reset pins directly.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - GDS
     - ``make gds``
   * - LEF abstract
     - ``make views``
   * - Liberty timing model, one per corner (SS, TT, FF)
     - ``make views``
   * - Netlist and SPEF
     - ``make views``
   * - Constraints
     - ``constraints/phrae_plp.func.sdc`` and ``constraints/phrae_plp.shift.sdc``
   * - IR report
     - ``make signoff``

The README says which of these exist for the current commit.
