r10: clock gates of the armed state
====================================

Run ``r09`` found 94% of release 4.1's armed standard-cell power in the
clock reaching flops that hold their value: 5,549 ``clk`` flops behind no
gate took 7.17 mW of the 12.111 mW while logging, and the tree above them
most of the rest. The gates were added in two steps, each taken to the
routed ECO, and the tree stage now moves every gate to its flops.

Gate placement
--------------

Release 4.1's 17 gates sat 27 to 89 um from the centre of their flops
(pulled there by their enable logic), so each gated branch of the tree
started far from its sinks. ``flow/scripts/gate_place.tcl`` now moves every
gate to its flops' centre before the tree is built and clones a gate whose
flops reach more than 60 um from that centre, splitting them in two by a
few rounds of two-means (at least 32 flops a copy). On release 4.1's RTL
(scratch build, commit 20610e0) it cloned 5 of the 17 gates, and the
routed layout came out at 53.27% against 53.26%, with every scene above
its floor. On release 4.2 the 42 gates of the RTL became 67 cells; the
egress data buffer's entries each span the two rows of the crossbar and
got two copies, the ingress and stream stages three (their flops run
across the core from the write buffer's pins).

Steps
-----

Step A (commit ce9680f) gated the flush-only data path: one gate per
egress buffer entry (8 data, 2 parity, 2 map, 160 flops each), a control
gate per buffer, the two stream stages and the ingress register, each
enabled from registered state (a push due at the entry, a beat valid in
the stage before). Flops behind no gate, counted in synthesis with the
``pclk`` side, 5,899 to 3,412. Step B (commit fc43d35)
gated the control units: the scheduler's engine state (681 flops, open on
an image, a retirement, a page start or end, a fold wait, a completion, a
stream error or the flush), the record queue (244 flops, one gate, open on
reset, arming or a push), the status image fields, the delta log's
pointers and map read-out, and the core side of both crossings. The state
that the flush reads first (free budget, log use, healthy counts, precheck,
open checks, ``unpaged_open``) and ``DROPPED`` stay on the free clock, as
review row W1 asks, and so do registers that copy a port every cycle
(``port_data``, the append input data, ``retire_count``, the completion
stage). Ungated ``clk`` flops after step B: 1,052 of 11,966 (release 4.1:
5,549), by the power table's trace of each clock pin.

Standard-cell power, mW at TT (logging by sign-off's second configuration,
quiet by ``make armed-power``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Logging: clock, registers, combinational, total
     - Quiet: clock, registers, combinational, total
     - Utilization
   * - Release 4.1 (run ``r09``)
     - 4.114, 7.514, 0.483, 12.111
     - 3.971, 7.120, 0.078, 11.168
     - 53.26%
   * - Step A, scratch build of ce9680f
     - 2.851, 4.416, 0.452, 7.719
     - 2.707, 4.013, 0.080, 6.799
     - 53.30%
   * - Step B, build of fc43d35
     - 1.860, 2.021, 0.471, 4.352
     - 1.627, 1.506, 0.086, 3.218
     - 53.85%

Step B ends at 36% of release 4.1's figure while logging and 29% while
quiet, both under half. Its quiet power by unit: tree and top flops 1.806,
scheduler 0.449, parity 0.371, delta log 0.271, crossings 0.130, egress
0.119, APB registers 0.035, ingress 0.026, stream 0.006. What still takes
the clock while armed is the trunk of the tree up to the 67 gates, the
twelve SRAM taps, the parity unit outside its pairs, the scheduler's
335 free-running flops (state, ``free_budget`` and the checks, the log
word of the status image, ``retire_count``, the completion stage), the
delta log's port and append data, and the synchronisers.

Function
--------

Each step passed the model tests (129), the locked bench (13 of 13),
coverage and mutants (``signoff run ... --only
lock,design,bench,coverage,mutants`` with its own folder), ``make
lost-stripes``, and ``make port-trace`` against release 4.1's RTL: every
locked run's ports equal at every ``clk`` and ``pclk`` edge (workload over
70,383 ``clk`` edges, busy over 316,608). ``make equiv-unit`` proved the
egress, stream, ingress, delta-log and crossing units equal to release
4.1's from a reset (exit 0); ``make equiv-unit-case``, with one event
dropped from a data buffer entry's enable, ends with exit 1 at
``credit_return``. The scheduler ran out of its 1,800 s budget with exit 2
(no answer), which counts as a failure; a run with 5,400 s is recorded
below.

The scheduler was run again with a budget of 5,400 s (4 threads). eqcheck
stopped after 3,060 s with exit 2, no answer:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (535)
   diagnosis: suspect: u_queue_gate._02_ (NAND2xp33_ASAP7_75t_L) net u_queue_gate._01_
   diagnosis: registers without partner (none found): candidate status_refresh$_SDFF_PP1_
   diagnosis: registers without partner (clock gates): candidate u_status_gate.u_icg,
     candidate u_queue_gate.u_icg, candidate u_engine_gate.u_icg
   diagnosis: no trace: runs made paired registers differ, but no port showed it
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Its search made paired registers differ in states that it could not show
to be reachable, and found no port that differs. The engine gate's enable
rests on facts that hold from reset but not in every state (no completion
for a die that is not programming, for one), which a proof from reset
must find as invariants. The scheduler's equivalence with release 4.1 is
therefore not proved, and is listed open; what stands for it is the port
trace of every locked run, the locked bench, the own benches and
sign-off's rtl and equiv checks of the final netlist against this RTL.

One mutant of step A survived: ``test_en`` stuck at 0 on a new gate's
``SE`` pin. In the RTL no register sits between the gate and a scan path,
and a gate closes only where its registers would reload their own value,
so the mutant changes no register in any run and no RTL bench can see it.
Its effect is in shift mode of the final netlist, where ``make
scan-shift`` shifts every chain through the gated flops.

Sign-off's draw on the final RTL (run ``s20``) caught 29 of 30 and 17 of
20. Of its four survivors, egress port 2's gate enable stuck at 1 is of
the same kind: it changes no register. ``make gate-activity`` runs the
quiet bench on the RTL with a module bound into every gate wrapper and
fails if any gate but the status image's passes an edge in the window
(that one passes 667 of 20,000); it fails on exactly that change
(``make gate-activity-case``). The other three (the resets of
``done_fail`` and ``free_for_reissue``, and ``rst_n`` in the core's output
gating term) are in code that release 4.1 already had and have no better
test yet.

Left out
--------

The parity unit's own registers outside the pairs (285 flops, 0.36 mW
quiet) stay ungated. Two versions were tried: one gate over the drain
state, phases and output buffer with a new register for the chain's last
move, and one over the drain state and phases alone. The unit check ended
with exit 2 on both (17 minutes for the first), so neither could be
proved equal to release 4.1 and both were taken out.
