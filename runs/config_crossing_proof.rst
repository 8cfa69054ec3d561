Configuration crossing proof
============================

The configuration crossing of every ring node (``rtl/common/txs_config_crossing.sv``) is proved with SymbiYosys on
the crossing unit together with the reset registers that feed it, from power-up with both reset pins low and an
arbitrary state in every flip-flop. The proof covers the top's node (``u_top_regs.u_crossing``, reset by the two
``txs_reset_ctrl`` instances as the top instantiates them, the ring one with ``ASYNC_ASSERT``) and a partition's node
(the same controllers followed by the partition's own core and ring reset registers of ``txs_stream``). It answers
design review T2 and covers property (b) of T1. The RTL is release 1.2 at commit cf6f2e9.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - property
     - statement
     - check in ``formal/txs_config_crossing_harness.sv``
   * - (a)
     - Once ``ring_rst_n`` has been released, ``ring_status`` shows either its reset value or a status that the
       core presented at a ``core_clk`` edge out of reset, after ``core_rst_n`` was first released.
     - ``status_held_check``
   * - (b)
     - The core leaves its power-up reset on the reset configuration. Every later change of ``core_config`` that a
       core reset does not cause takes a configuration that the node held with ``config_written`` set, after a write
       of register 0x00 since the ring logic's last reset, at the core edge that decided the take.
     - ``reset_config_check``, ``committed_check``
   * - (c) status
     - After the core logic or the ring logic leaves reset, with the other out of reset and both pins high,
       ``ring_status`` shows a status that the core presented after that release by the 16th ring edge.
     - ``status_bound_check``
   * - (c) configuration
     - While the node holds a committed configuration and no reset is asserted, the core takes it by the 16th ring
       edge. The count may start at any step, which covers a write and the release of a core reset.
     - ``config_bound_check``

A bound is given up when either reset pin falls or either logic reset is asserted before it is reached, and the
bound after the next release applies.

Environment
-----------

Each solver step holds a rising edge of ``core_clk``, of ``ring_clk``, or of both. Every register samples the values
of the step in which its clock has an edge, so edges in one step sample the same values. The stated assumptions are:

- Clock ratio: every ring period holds 8 to 10 core edges. The specified clocks (1111 ps and 10 ns, asynchronous)
  give 9 or 10 with any phase. The range adds about 11% for either clock's tolerance.
- Resets: both pins are low in the first step. Each pin may fall in any step and rise only after 7 edges of its own
  clock have sampled it low. A pin held low for the specification's minimum of 8 cycles (specification, Minimum
  length) is sampled low by at least 7 edges, since the edge at the fall may see it high.
- Synchronizers: the first stage of each synchronizer between the clocks (acknowledge, request and loaded flag) takes
  either the new or the old value when its input changed in the step before the edge. Two signals launched by one
  edge can therefore reach the other domain one edge apart, as metastable stages can resolve.
- Registers with an asynchronous reset or load (the crossing's valid bit and the three registers of the ring reset
  controller) follow that input at once and otherwise change only in steps with an edge of their clock, like every
  other register. The clock map in ``formal/txs_clock_enable_map.v`` left Yosys's ``$aldff`` cells out until commit
  9e22014, so these four registers took a value in every step of either clock. The script now checks after the map
  that no register is left without its clock's enable, and that check was seen to fail with ``$aldff`` taken out of
  the map (``Assertion failed: selection is not empty``). Every task ends as it did on the older model.
- The node's register bank changes only after a ring edge. ``config_written`` is modelled as in the node: cleared by
  the ring logic reset and set by a write of register 0x00, which may come in any ring cycle.
- ``core_status`` is free. For the status bound the core presents one value from the release on and others before
  it, which changes no control path (Data width).

Data width
----------

The crossing never reads configuration or status. At the widths of both nodes (72 and 36 bits at the top, 54 and 45
in a partition) ``formal/txs_config_crossing.sby`` first checks this on the elaborated netlist: the data wires reach no cell other than the
data inputs of multiplexers and registers, and every wire that enters those multiplexers and registers is data or a
constant. Every bit of a word therefore moves under one select, so a counterexample at the full width maps onto one
at a width of one bit by mapping each word to whether it equals the value that the property watches. The proofs run
at one bit of configuration and one of status, with a reset configuration of 0. The netlist check was seen to fail on
four scratch edits of the crossing, none kept: a status bit in the take condition of ``ring_status``, an inverted
hold bank, a snapshot loaded from ``core_request``, and ``ring_status`` reset to ``status_primed``.

Engines and results
-------------------

Every task runs ``abc pdr``, which either proves the property for all depths or gives a trace. The figures are from
``make formal-ci FORMAL_CORES=13,14 FORMAL_JOBS=2 FORMAL_DIR=build/formal_final`` at commit 39894d0, on cores 13 and
14 with the machine's load average near 14 on its 15 cores. PDR's own time is given from ``Property proved.  Time =``
and ``was asserted in frame``.

.. list-table::
   :header-rows: 1
   :widths: 28 22 14 36

   * - task (``formal/txs_config_crossing.sby``)
     - property, node
     - PDR time
     - result
   * - ``status_top``, ``status_stream``
     - (a), top and partition
     - 0.7 s, 1.0 s
     - ``DONE (PASS, rc=0)``, proved
   * - ``config_top``, ``config_stream``
     - (b), top and partition
     - 0.2 s, 0.7 s
     - proved
   * - ``status_bound_top``, ``status_bound_stream``
     - (c) status, 16 ring edges
     - 2.6 s, 2.9 s
     - proved
   * - ``config_bound_top``, ``config_bound_stream``
     - (c) configuration, 16 ring edges
     - 3.5 s, 2.2 s
     - proved
   * - ``status_bound_short``
     - (c) status at 11 edges, top
     - 4.6 s
     - fails as expected, frame 218
   * - ``config_bound_short``
     - (c) configuration at 6 edges, top
     - 4.8 s
     - fails as expected, frame 261
   * - ``no_valid_reset``
     - (b) with ``config_written`` kept through a ring reset
     - 0.5 s
     - fails as expected, frame 101
   * - ``short_reset``
     - (a) with a pin released before any edge has sampled it low
     - 0.03 s
     - fails as expected, frame 2
   * - ``status_shown``, ``config_taken``
     - reachability of (a) and (b)
     - 1.3 s, 0.3 s
     - fail as expected, frames 127 and 108: the ring shows a held status and the core takes a committed configuration

The unit took 23 s, the mutants' 25 s and the earlier releases' 3 s, 51 s for ``make formal-ci`` in all, most of it
Yosys and sby around the solver.

Bounds of 12 ring edges for status and 7 for configuration were also proved, with the two short tasks set to 12 and 7
in a copy of the ``.sby`` at commit 9e22014 (``Property proved.  Time =     3.18 sec`` and ``1.22 sec``), and 11 and 6
fail, so the worst cases are 12 and 7 against the interface document's 16. In the status trace at 11, the
core leaves reset while its acknowledge from before the reset is still high. It waits for the acknowledge to fall,
completes one handshake that takes nothing, because the loaded flag was cleared by the core reset, and loads its
snapshot at the end of it. The ring takes that snapshot at the next handshake, at ring edge 12. The specification
counts 10 ring cycles for the take after a core reset (A reset of one domain alone). Status needs the second
handshake, which the count does not include.

Release 1.1: property (b) fails
-------------------------------

``formal/txs_config_crossing_releases.sby`` runs the top node's tasks on the crossing and reset controller of release
1.1 (commit 373f762), which ``make release-rtl`` takes from the repository's history::

   SBY 20:36:40 [build/formal/txs_config_crossing_releases_release_1_1] summary:   failed assertion txs_config_crossing_harness.committed_check at txs_config_crossing_harness.sv:227.7-227.58 step 14
   SBY 20:36:40 [build/formal/txs_config_crossing_releases_release_1_1] DONE (FAIL, rc=0)

The trace has a core edge in every step (1.11 ns) and ring edges at steps 1 and 9:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - step
     - event
   * - 0
     - Both pins are low. At power-up the core logic reset register holds 0, the ring's distribution register 1
       and its logic reset register 0, so the ring logic is out of reset. The first stage of the ring's request
       synchronizer holds 1, and ``config_written`` holds 1.
   * - 1
     - The core logic is in reset from here on. At ring edge 1 the ring's distribution register takes 0 from its
       synchronizer, and the request synchronizer passes the 1 on.
   * - 7
     - ``core_rst_n`` rises after 7 core edges have sampled it low. ``ring_rst_n`` stays low.
   * - 9
     - Ring edge 2, at which the ring logic reset register is set. The ring logic is still out of reset at this edge,
       so the ring side answers the request that its synchronizer shows: ``ring_acknowledge`` rises,
       ``hold_valid`` takes the power-up value 1 of ``config_written``, and the hold bank takes the node's registers.
       Their synchronous resets act only at ring edge 3.
   * - 11 to 13
     - The core logic leaves reset after edge 4 from the rise, about 12 ns after power-up. It raises its request,
       sees the acknowledge through its synchronizer and decides the take with ``hold_valid`` high.
   * - 14
     - ``core_config`` takes the hold bank, about 16 ns after power-up, although register 0x00 has never been
       written.

This is F13: the ring's four reset registers need ring edges to take the pin's level, and the core leaves reset
first. With release 1.2's asynchronous assertion the valid bit is clear from the first step, and (b) holds. The same
task on the release 1.2 crossing but with both reset controllers synchronous (``RELEASE_RTL="1.0:HEAD 1.1:HEAD"`` at commit cf6f2e9,
run once to see ``make formal-ci`` fail) also fails (b), so the crossing's asynchronous valid bit alone is not the fix.

Property (a) fails in the same way on release 1.0 (commit 03d5a59), which has no loaded flag, at step 128 of the run
above. After core resets that drop a request once the ring has acknowledged it, the ring shows a snapshot that the core
never loaded after its pin was first released (F12). Both release tasks are marked ``expect fail``, so ``make formal``
fails if either holds.

Mutant 100 of the top
---------------------

The survivor inverts the condition that sets ``status_primed`` (``ring_request && !ring_acknowledge``, line 120 of
the crossing), drawn in ``u_stream0.u_stream_regs.u_config_crossing``. ``formal/txs_config_crossing_mutant.sby``
applies it with Yosys's ``mutate -mode inv`` on the partition's node and runs properties (a) to (c), which all hold.
It also compares the mutant with the crossing: two copies with every input shared, the synchronizers of both copies
resolved alike, and ``ring_status`` and ``core_config`` compared from the first release of both pins, before which the
copies start from independent power-up states.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - task
     - check
     - result
   * - ``status``, ``config``
     - (a), (b) on the mutant
     - proved (0.9 s, 0.3 s)
   * - ``status_bound``, ``config_bound``
     - (c) on the mutant, 16 ring edges
     - proved (3.4 s, 2.4 s)
   * - ``equivalence``
     - mutant against the crossing
     - proved (12.4 s)
   * - ``no_loaded_flag``
     - the same comparison with the loaded flag of both copies tied high
     - fails as expected, ``status_equal_check`` at step 102

The mutant is therefore equivalent at the crossing's ports under the environment above, so no bench can catch it. It
sets ``status_primed`` early only when the ring's first edge after its reset sees no request, which needs a core reset
at that time, and that core reset also clears the loaded flag. The comparison with the flag tied high fails, so the
flag is what masks the mutant.

A scratch copy of these tasks on the top's node of release 1.1, from which the mutant was drawn (not kept), proved the
comparison of ``ring_status`` as well, and with the flag tied high it failed at step 108. Its ``core_config``
comparison fails at step 55 on the two copies' unknown hold banks at power-up, which is F13.

Mutant 98 of the partition
--------------------------

The sign-off command's mutants of the partition on release 1.2 (commit e075e55, run in
``build/m98/signoff_before``) left this survivor in the control draw::

   98,control,survived,,"rtl/common/txs_config_crossing.sv:111: '!ring_acknowledge' inverted, in the logic of u_stream_regs.u_config_crossing.hold_valid"

The valid bit then loads while ``ring_request && ring_acknowledge``, and the hold bank keeps its own condition
``ring_request && !ring_acknowledge``. The tasks ``valid_*`` of ``formal/txs_config_crossing_mutant.sby`` select the
inverter in the valid bit's input cone, assert that exactly one cell is selected and that its input is
``ring_acknowledge``, and invert its output with ``mutate -mode inv`` on the partition's node. The selection assertion
was seen to fail (3 cells instead of 1) in a first form that did not stop at the other registers' data inputs.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - task
     - check
     - result
   * - ``valid_status``, ``valid_config``
     - (a), (b) on the mutant
     - proved (0.5 s, 0.8 s)
   * - ``valid_status_bound``
     - (c) status on the mutant, 16 ring edges
     - proved (3.3 s)
   * - ``valid_config_bound``
     - (c) configuration on the mutant, 16 ring edges
     - fails, ``config_bound_check`` at step 273 (11.6 s), marked ``expect fail``

The same task with the bound raised to 30 ring edges, in a copy of the ``.sby`` at commit e075e55, also fails
(step 339), so the mutant does not just take longer. Out of reset the acknowledge takes the synchronized request at
each ring edge, and the core answers an acknowledge well within a ring period, so the acknowledge repeats its own
value of three ring edges earlier, inverted. The handshake therefore runs in one of two patterns: three ring cycles
high and three low, as after a ring reset alone, or high and low in turn. In the second, request and acknowledge differ
at every ring edge. The crossing loads the bank and the valid bit at every second ring edge, while the mutant's valid
bit never loads and keeps the zero of the ring reset, so the core takes no configuration at all. In the trace both
logics leave reset at about step 93, the handshake alternates from then on, register 0x00 is written at step 141, and
the 16 ring edges after it pass with the valid bit low.

A core reset of 8 core cycles (8.9 ns) is shorter than a ring period. When it holds the request low at exactly the
ring edge before the acknowledge would rise, it turns the first pattern into the second. The partition bench's run
``reset_ring`` now ends with 60 steps, each a ring reset of 8 ring cycles, a core reset of 8 core cycles starting 0
to 59 core cycles after the ring logic leaves reset, and writes of ``RATE_HI``, ``RATE_LO`` and ``CONTROL``. After the
``CONTROL`` frame returns, the first request must follow within 16 ring cycles and 160 core cycles, as after a core reset
alone (interface document, sections Register ring and Reset timing at the top pins). The run was built on the RTL and
on a scratch copy of it with line 111 changed, and run with ``+error_limit=200`` (``build/m98/reset_ring_rtl.log``
and ``reset_ring_mut.log``)::

   core resets after a ring reset: 60 steps, first request at most 64 core cycles after the CONTROL write, 304 allowed
   BENCH PASS

   MISMATCH at 199648922, core cycle 179702, ring cycle 19965: CONTROL written after a ring reset and a core reset 32 core cycles after it: 1850 requests seen, 1851 expected within 304 cycles
   BENCH FAIL (9 mismatches)

Steps 32 to 40 fail on the mutant, and no other. The sign-off command's mutants check with the new bench (commit
39894d0, ``build/m98/signoff_stream``) catches the mutant in that run::

   98,control,caught,"test=reset_ring,seed=10","rtl/common/txs_config_crossing.sv:111: '!ring_acknowledge' inverted, in the logic of u_stream_regs.u_config_crossing.hold_valid"

Not covered
-----------

- The proofs run at one data bit, on the netlist check above. A multi-bit word sampled while it changes is not
  modelled, and the handshake is relied on to keep the hold bank and the snapshot still when they are sampled.
- Metastability is modelled at the first stage of the three synchronizers between the clocks. The direct reads of
  ``hold_valid`` by the core and of the hold bank and snapshot take the value of the step, and the reset
  synchronizers take the pins as they are in the step.
- The partition's node uses a copy of the two reset registers of ``txs_stream`` in the harness, not the partition's
  own file.
- Clock ratios outside 8 to 10 core edges per ring period, and reset pins sampled low by fewer than 7 edges, are not
  covered.
- The ring port and the register decode are not in the unit. A write of register 0x00 is a free input in every ring
  cycle, and the register bank is free between writes.
