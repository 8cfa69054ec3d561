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
hold bank, and the handshake completes before the ring reset arrives. Of 200 start states of the partition bench
(simulator seeds 1 to 20 with bench seeds 1 to 10) 7 failed, all from simulator seed 18, and of 176 start states of
the top bench (simulator seeds 25 to 200, bench seed 13) 4 failed. The sign-off entries therefore name the simulator
seed of a failing start state. The ring-first and both-together runs passed from 120 start states of the partition
bench and from 60 of the top bench, apart from one assertion stop of each order at the top (see Not run).

The first run of the top bench also failed its ring-first and both-together runs, on a fault of the bench: its check
of the configuration registers' reset values read ``FILL`` of each stream node as one (``node 1 register 08 reads
0100, 0000 expected``). With that check limited to the configuration registers (commit eb9be6e) both pass.

.. list-table::
   :header-rows: 1

   * - RTL, bench at commit
     - partition bench
     - top bench
   * - release 1.1, 31fe29f
     - 15 of 16 items pass, ``power_up`` core first fails
     - 13 of 16 items pass, ``power_up`` fails in all three orders (the bench fault above in two)
   * - release 1.1, with the status check of design review F14 and the sweep's test
     - 15 of 16 items pass, ``power_up`` core first fails
     - 15 of 16 items pass, ``power_up`` core first fails

On the final netlists of release 1.1, from the four start states of sign-off's gate-level check (simulator seeds 1 to
3 and all ones), the partition's core-first run failed from seed 2 and passed from the others, and the top's three
runs passed from all four. Every other ``power_up`` run passed there too.

Twelve runs
-----------

The sign-off command takes at most twelve runs of a bench, and both lists held twelve. Three runs of each level now
hold two tests, the second after both resets have been held together (``+then``), and the three ``power_up`` runs
take their places. Every test still runs in sign-off. With ``full_rate`` ahead of ``credits`` the figure
``bench_pool16_egress_beats_per_cycle`` read 0.5373 against the 0.556 of the sign-off record, beyond the record
check's 2%, because ``credits`` then draws other random numbers. With ``credits`` first it reads 0.5560, and every
other figure of both benches is as recorded.

Not run
-------

- A random start shows the fault in about one start in thirty to forty, so a passing ``power_up`` run from another
  seed shows little on its own. Sign-off's gate-level runs add three random starts and one of all ones to each run.
- The partition bench models the top's ring reset registers as starting released, the latest that the top of release
  1.1 lets the ring reset reach the partition.
- The top's RTL assertions arm on the first cycle in which the top's logic reset register reads high, which from a
  random start can be a value that no reset wrote. Of 176 top start states swept with the core-first order, 13 stopped
  on such an assertion (``two egress sources in one cycle``, ``slot_grant without an outstanding request``) 3 to 4 ns
  after power-up, before the logic was reset. The sign-off entries use start states that do not.
