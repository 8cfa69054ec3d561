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

Not run
-------

- The full step of the first handshake after power-up by core cycle and by ring cycle runs only in the sweep above,
  outside sign-off, since each run powers up once. The ring and both-resets kinds at power-up were swept only against
  the rejected first fix.
- The benches accept the cleared values during a core reset, so no bench run fails on the rejected first fix (F14).
- Icarus cannot compile the two benches, so the random start comes from Verilator alone.
