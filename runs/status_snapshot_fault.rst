Status snapshot fault of release 1.0
====================================

The configuration crossing of every ring node passes a snapshot of the core's status to the ring in each cycle of its
four-phase handshake (specification, A reset of one domain alone). The snapshot has no reset. In release 1.0 the ring
skipped the first snapshot after a ring reset and assumed that the core had loaded one by then. A second core reset
that falls in the 2 to 3 core cycles between the ring's first acknowledge after power-up and the core seeing it drops
the request before the core loads the snapshot, and the ring takes the unloaded snapshot at its next handshake
(design review F12).

Failing case on release 1.0
---------------------------

The bench patch of release 1.1 (``eco/tb.patch``) powers each bench up from a random start state, writes the node's
configuration while the core is still in reset, and places a second core reset of the minimum length 11 core cycles
after the first ring edge that follows the core's release. It then steps a second core reset through each core cycle
after a first one, and a ring reset and both resets through each half ring cycle, reading the status registers back to
back. On the RTL of release 1.0 with that bench, the sign-off command's bench check (``--only design,bench``) fails
only the merged runs:

::

   MISMATCH at 717706, core cycle 646, ring cycle 72: power-up, core reset 11 core cycles into the first handshake:
   register 0b reads f1f6 28 ring cycles after the ring logic left reset (core logic 24), 0000 expected
   BENCH FAIL (1 mismatches)

::

   ERROR 765.704 ns core cycle 689: power-up, core reset 11 core cycles into the first handshake: node 1 register 09
   reads 000c 36 ring cycles after the ring logic left reset (core logic 33), 0 to 5 expected
   ERROR 765.704 ns core cycle 689: power-up, core reset 11 core cycles into the first handshake: node 0 register 12
   reads 43b8 38 ring cycles after the ring logic left reset (core logic 33), 0000 expected
   BENCH FAIL: 2 errors

The first is the partition bench (run ``reset_both``, register ``DROPPED`` of the node), the second the top bench (run
``reset_crossing``, ``TOKENS`` of stream 0 and ``BULK_DISCARDED`` of the top node).

The fault needs a random start state: from all zeros, which the bench check uses by default, the unloaded snapshot reads
0000, which is also the reset value. The two list entries therefore carry ``+verilator+rand+reset+2``. A sweep of the
second reset's offset from 0 to 24 core cycles, one run each with the stepped resets left out, failed on release 1.0 at
offsets 7 to 15 in both benches and passed at the others, so the list entries keep offset 11. At offset 20 the sign-off
bench check passes on release 1.0.

.. list-table::
   :header-rows: 1

   * - RTL, with the bench of release 1.1
     - partition bench
     - top bench
   * - release 1.0
     - 15 of 16 items pass, ``reset_both`` fails
     - 15 of 16 items pass, ``reset_crossing`` fails
   * - release 1.0, second reset at offset 20
     - 16 of 16 pass
     - 16 of 16 pass
   * - release 1.1 (``eco/rtl.patch``)
     - 16 of 16 pass
     - 16 of 16 pass

Fix
---

A flag beside the snapshot is set when the snapshot is loaded and cleared by a core reset. It reaches the ring through a
synchronizer of its own, and the ring takes a snapshot only while the synchronized flag is set. The snapshot keeps the
load enable of release 1.0, so nothing is loaded in a core reset. A first fix, which loaded the snapshot whenever the
core saw the acknowledge, also in reset, was rejected before it was built (design review F14). The review of the
second fix worked each reset alone and both together through every phase of the handshake in simulations of the
crossing alone (Icarus benches and a model of every flip-flop with random clock phases and synchronizer resolution). It
found no case in which the ring shows an unloaded or half-changed snapshot, and status showed core values again
within 11.2 ring cycles after a core reset at worst, against the bound of 16.

The same review found that a core released before the ring logic is reset at power-up can take a configuration that
was never written (design review F13). No logic changes for it: the interface document now requires ``core_rst_n`` to
be released no earlier than ``ring_rst_n``.

Sweep
-----

``make sweep`` runs the bench test ``handshake`` of both levels on RTL: a power-up from a random start with the
configuration written before the core leaves reset, then a second reset of the kind and at the offset that the
plusargs give (``+first_reset``, ``+first_offset``), and the status reads and the take of the configuration checked
as in the sign-off runs. It covers a core reset, a ring reset and both resets at every offset from 0 to 24, 150 runs,
and fails when a run fails or did not run. ``make sweep-short`` runs 48 of them: the core offsets 0, 3, 7 to 15, 20 and
24, the ring offsets 0, 1, 2, 4, 12 and 24, and both resets at 0, 6, 11, 16 and 24. CI runs it on the benches that its
bench check has built, so it adds only the runs: 3.4 s for the short form on two cores, from the benches of a bench
check's own folders. A run whose log is missing or whose bench exited other than with 0 fails the summary
(``sweep failed: txs_stream/core_30(not run)``).

On the RTL of release 1.0 (``make sweep SWEEP_RTL=build/rtl_1.0``, the 1.0 crossing in a copy of ``rtl/``) the sweep
fails at exactly the core offsets 7 to 15 in both benches:

::

   txs_stream/core_7: MISMATCH at 707707, core cycle 637, ring cycle 71: power-up, core reset 7 core cycles into the
   first handshake: register 0b reads f1f6 28 ring cycles after the ring logic left reset (core logic 24), 0000 expected
   txs_top/core_15: ERROR 765.704 ns core cycle 689: power-up, core reset 15 core cycles into the first handshake:
   node 1 register 09 reads 000c 36 ring cycles after the ring logic left reset (core logic 34), 0 to 5 expected
   sweep: 132 passed, 18 failed, 0 not run, of 150

.. list-table::
   :header-rows: 1

   * - RTL
     - core reset, offsets 0 to 24
     - ring reset, offsets 0 to 24
     - both resets, offsets 0 to 24
   * - release 1.0
     - fails at 7 to 15 at both levels
     - passes at both levels
     - passes at both levels
   * - release 1.1
     - passes at both levels
     - passes at both levels
     - passes at both levels

The sign-off lists keep offset 11 alone. Both lists are at the sign-off command's twelve runs, and the short sweep
runs every failing offset of release 1.0 in CI. An offset added to a list would run at gate level as well, from four
start states, which the sweep does not do.

Rejected first fix
------------------

The first fix loaded the snapshot whenever the core saw the acknowledge, also in a core reset (design review F14). A
short core reset can leave two requests in flight, and the ring then samples every 2 ring cycles. A later long core
reset has the snapshot loaded with the cleared counters, and the ring shows them while the core is still in reset.
The run ``reset_core`` of both benches steps a core reset of 8 cycles through each core cycle of the handshake that a
core reset of 200 cycles restarts. Every read answered up to the second ring edge after the long reset's release must
return the value settled before it. A snapshot loaded after the release cannot reach the ring earlier, since the
loaded flag passes a two-stage synchronizer. With the first fix in a copy of ``rtl/`` (the 1.0 crossing with the
fix's load enable), ``reset_core`` fails in each bench:

::

   MISMATCH at 62477085, core cycle 56235, ring cycle 6248: core reset of 200 cycles, then one 9 core cycles after
   it: register 09 reads 0000 in ring cycle 3 of the first core reset, whose core logic left reset in cycle 22, 0005
   held expected

::

   ERROR 27512.320 ns core cycle 24741: core reset of 200 cycles, then one 5 core cycles after it: node 1 register 09
   reads 0000 in ring cycle 9 of the first core reset, whose core logic left reset in cycle 24, 0005 held expected
   ERROR 27512.320 ns core cycle 24741: core reset of 200 cycles, then one 5 core cycles after it: node 0 register 12
   reads 0000 in ring cycle 9 of the first core reset, whose core logic left reset in cycle 24, 0003 held expected

The first is the partition bench (``+test=reset_core +seed=9``), which stops at its first mismatch, the second the top
bench (``+test=reset_core +seed=7``), which reports 12 errors in the steps with the second reset 5 and 8 core cycles
after the long one. Every other run of either list passes on the first fix, but for the core-first ``power_up`` runs,
which fail on it as on release 1.1 (``runs/power_up_order.rst``). These runs used the RTL benches of ``make
sweep-benches SWEEP_RTL=build/rtl_rejected``.

.. list-table::
   :header-rows: 1

   * - RTL
     - partition ``reset_core``
     - top ``reset_core``
   * - first fix
     - fails
     - fails
   * - release 1.1
     - passes (1,665 status reads, 324 held through a core reset)
     - passes (1,543 status reads, 378 held through a core reset)

The check costs simulation time. ``reset_core`` now simulates 148 us in the partition bench (46 us before) and 101 us
in the top bench (20 us before). At gate level the figures come from the bench check's gate-level build of each
level on the final netlist of release 1.1 (``txs_stream_fix`` and ``txs_top_fix``, the latter with the partition as
RTL), one start state a run, on one core. The figures before are those of the gate-level runs of the release 1.1
sign-off.

.. list-table::
   :header-rows: 1

   * - ``reset_core``
     - simulated
     - RTL, bench check
     - gate level, one start
     - gate level, final netlist, four starts
   * - partition, before
     - 46 us
     - 0.18 s
     - 9.0 to 9.3 s
     - 37 s
   * - partition, after
     - 148 us
     - 0.49 s
     - 36.6 to 36.9 s
     - 147 s
   * - top, before
     - 20 us
     - 0.17 s
     - 0.77 to 0.96 s
     - 3.4 s
   * - top, after
     - 101 us
     - 1.09 s
     - 5.3 to 6.1 s
     - 23 s

The RTL runs stay well inside the bench check's budget. At gate level the partition's ``reset_core`` becomes the
longest run of sign-off's gate-level check, about 110 s more over the four starts on the final netlist (601 s for
all 48 runs of release 1.1), in ``make signoff`` and not in CI. No split is proposed: both lists are at twelve runs,
so a split would need another pair of tests in one run, and the CI cost is a few seconds.

Not run
-------

- The sweep runs on RTL only. The ring and both-resets kinds never failed, on release 1.0 or later.
- FILL and READY_LOW (and QUEUE_STATUS at the top) are 0 at rest in the steps of ``reset_core``, so a cleared value
  cannot be told from a held one for them. In the steps with an 8-cycle first reset the held window lasts only 1 or 2
  ring edges, and the partition's reads miss it.
- At the top only 2 of the 54 steps of ``reset_core`` fail on the first fix, because the phase of the long reset
  against the ring's 2-cycle sampling is not controlled. Other seeds were not run.
- Icarus cannot compile the two benches, so the random start comes from Verilator alone.
