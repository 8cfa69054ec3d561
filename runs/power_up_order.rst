Power-up reset order
====================

Release 1.1 required ``core_rst_n`` to be released no earlier than ``ring_rst_n`` at power-up (design review F13).
With both pins held for their minimum lengths from a random start, the core logic leaves reset at about 14 ns, while
the ring-side registers stay unknown until the ring reset reaches them at ring edges 3 to 5. In that window the core
can complete a configuration handshake with a ring node that holds an unknown hold bank and valid bit, and then run
on a configuration that nobody wrote (design review T1).

Failing case on release 1.1
---------------------------

The ``power_up`` runs of both benches start from a random state (``+verilator+rand+reset+2``) with both reset pins
low and release them at their minimum lengths, the core first, the ring first or both together (specification,
Verification). Until software writes a configuration, no request may be raised and no packet may leave, and status
reads may show only values that the core held. The sign-off command's bench check (``signoff run ... --only
lock,design,bench``) on the RTL of release 1.1 fails only the core-first run at each level:

::

   run power_up, stream 2, core period 1.111 ns, ring phase 7.612 ns
   power-up, core first: core_rst_n rises at 9.294 ns, ring_rst_n at 89.509 ns
   MISMATCH at 138320, core cycle 125, ring cycle 14: power-up, core first: slot_req from a stream that nobody has
   enabled since power-up
   BENCH FAIL (power-up, core first)

::

   txs_top_tb: test power_up, seed 13, core period 1.112 ns
   power-up, core first: core_rst_n rises at 9.254 ns, ring_rst_n at 90.284 ns
   ERROR 65.052 ns core cycle 58: power-up, core first: a packet with first byte d2 left egress while no stream or
   queue was enabled
   BENCH FAIL: power-up, core first

The first is the partition bench (``+test=power_up +seed=2 +order=core +verilator+rand+reset+2
+verilator+seed+18``), the second the top bench (``+test=power_up +seed=13 +order=core +verilator+rand+reset+2
+verilator+seed+115``), where a packet of stream 2 left egress 56 ns after power-up. Both runs stop with ``$error``
on the first fault.

The core-first case fails only when the random start state holds a valid bit and an enabled stream or queue in the
hold bank, and the handshake completes before the ring reset arrives. Over 300 start states of the partition bench
(simulator seeds 1 to 30 with 10 bench seeds) 18 failed, and over 176 start states of the top bench 4 failed. The
sign-off entries therefore name the simulator seed of a failing start state. Over the same start states the ring-first
and both-together runs passed at both levels.

.. list-table::
   :header-rows: 1

   * - RTL
     - partition bench
     - top bench
   * - release 1.1
     - 15 of 16 items pass, ``power_up`` core first fails
     - 15 of 16 items pass, ``power_up`` core first fails

Run folders: ``build/runs/stream_t1`` and ``build/runs/top_t1`` of the bench workspace (not kept in the repository).

Twelve runs
-----------

The sign-off command takes at most twelve runs of a bench, and both lists held twelve. Three runs of each level now
hold two tests, the second after both resets have been held together (``+then``), and the three ``power_up`` runs
take their places. Every test still runs in sign-off.

Not run
-------

- A random start gives a fault in about one start in twenty, so a passing ``power_up`` run from another seed shows
  little on its own. Sign-off's gate-level runs add three random starts and one of all ones to each run.
- The partition bench models the top's ring reset registers as starting released, the latest that the top of release
  1.1 lets the ring reset reach the partition.
