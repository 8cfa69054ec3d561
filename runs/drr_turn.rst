Bulk queue that takes the turn from itself
==========================================

Two faults of one path in ``txs_drr``: the grant of a queue's last packet of a turn while no other queue holds a
closed packet in that cycle and the queue still holds one. Neither lost or reordered data; both broke the interface
document's Scheduling section, which says that a queue that becomes the current one adds its quantum, and that the
turn passes at the grant to the queues holding a closed packet in the cycle before the grant.

- With the queue's quantum below its next packet, the grant only moved the pointer past the queue, and the queue kept
  the deficit left after the grant: the turn that it took in the cycle of the grant added nothing, and a queue held
  one cycle later went ahead of it.
- A restart used the quantum that was loaded when the queue last took the turn from another queue or from empty, so a
  queue that kept taking the turn from itself never read a new ``QUANTUM``.

The fix (commit 20e40c1) makes the first grant a pass of the queue to itself, adding its quantum (saturating at 511)
and moving the pointer past it, and makes the candidate's quantum follow the core's quantum of its queue every cycle,
one cycle late, which the Scheduling section allows for a turn that starts within a cycle of the core taking a new
configuration. The Scheduling section's sentence that let a restarting queue add its previous quantum was removed.

Bench run
---------

The top bench's run ``drr_turn`` (chained after ``reset_both`` with seed 9 in the sign-off runs) has three parts.

1. Quanta 2, 9 and 1 on queues 0 to 2. Queue 0 holds two 4-beat packets, A and B, and passes the turn to itself
   until A fits. A waits on 3 credits; the fourth is sampled at edge x, so A's grant is decided in cycle d = x + 2
   and its first beat is at the egress pins in cycle d + 8, which the run checks. Queue 2's three one-beat packets
   are transferred at edges d to d + 2, and queue 1's one-beat packet at edge d - 2 (held from cycle d) and then, in
   a second pass, at edge d - 1 (held from cycle d + 1). The bench schedules these beats and credits inside its clock
   process, so that their edges are exact, and checks them.
2. ``QUANTUM1`` = 27 and ``QUANTUM2`` = 9, written while every queue is empty. Queue 1 takes the turn from empty
   with 27 and sends three 9-beat packets on 9 credits each, taking in a new packet after each of the first two, since
   a queue holds at most some 30 beats. At the third one's grant queue 1 is the only queue holding a closed packet,
   so it takes the turn from itself with a deficit of 0 and its fourth packet is chosen. Queue 2's packet and queue
   1's sixth are then held, and 36 credits returned. Expected after the first three: 1 1 1 2, queue 1 keeping 18
   after its fourth packet. A restart that added 1, 2, 8 or 16 less than 27 gives 1 1 2 1 or 1 2 1 1.
3. Queue 0 backlogged with 9-beat packets, credits at about half a beat per cycle. Four rounds: ``QUANTUM0`` = 27
   and one packet of queue 1, after which queue 0 takes the turn with 27 and then takes every turn from itself; then
   ``QUANTUM0`` = 9, and 400 cycles or more after the core took it, one more packet of queue 1, each round at another
   point of queue 0's grant spacing. At most one packet of queue 0 may be decided in or after the cycle that queue
   1's packet is held from, before it.

The run was built with Verilator from ``design.json``'s files, once with ``txs_drr.sv`` of commit d943938 and once of
commit 20e40c1. On the RTL before the fix, with the sign-off command line ``+test=reset_both +seed=9
+then=drr_turn``::

   drr_turn: queue 1 held from cycle d + 1, bulk order after queue 0's packet 1 2 2 0 2, expected 1 2 0 2 2
   ERROR 55355.916 ns core cycle 49780: drr_turn: round 0: 3 packets of queue 0 decided in cycle 49698 or later before queue 1's, at most 1 expected with QUANTUM0 = 9
   ERROR 59620.436 ns core cycle 53615: drr_turn: round 3: 3 packets of queue 0 decided in cycle 53545 or later before queue 1's, at most 1 expected with QUANTUM0 = 9
   ERROR 59620.436 ns core cycle 53615: drr_turn: 2 of 4 rounds after QUANTUM0 = 9 passed
   BENCH FAIL: 4 errors

On the fixed RTL::

   drr_turn: queue 1 held from cycle d, bulk order after queue 0's packet 1 2 2 0 2, expected 1 2 2 0 2
   drr_turn: queue 1 held from cycle d + 1, bulk order after queue 0's packet 1 2 0 2 2, expected 1 2 0 2 2
   drr_turn: round 0, queue 1 held from cycle 49698, bulk queues at their decision cycles 0@49695 0@49709 1@49731
   drr_turn: round 3, queue 1 held from cycle 53606, bulk queues at their decision cycles 0@53610 1@53625
   BENCH PASS

Run alone with seeds 14, 3 and 21, the test failed on the RTL before the fix (the d + 1 order, and 2, 3 or 4 of
the four rounds) and passed on the fixed RTL. The twelve sign-off command lines of the bench passed on the fixed RTL
in the same build. Which rounds fail on the old RTL depends on where queue 1's packet falls in queue 0's turn of
three packets; a round that falls on the last packet of a turn passes on either RTL.

The third part was added after the top's sign-off command, run in release 1.2's fourth ``make signoff`` run on the
fixed RTL, left a surviving mutant: bit 4 of ``candidate_quantum_now`` stuck at 0 (mutant 3 of the top's draw), which
makes a restarting queue with a quantum of 16 or more add 16 less. The bench was built with Verilator from
``design.json``'s files, once from ``rtl/`` and once from a copy whose line 169 of ``txs_drr.sv`` masks that bit
(``& 8'hEF``). With the mutant, on ``+test=drr_turn`` seeds 14 and 3 and on the sign-off line ``+test=reset_both
+seed=9 +then=drr_turn``::

   ERROR 54004.836 ns core cycle 48566: DRR order: queue 2 granted in cycle 48559, the reference allows queues 00000010 (1 states)
   drr_turn: queue 1 restarting with QUANTUM1 = 27, bulk order after its first three packets 1 2 1 1, expected 1 1 1 2
   ERROR 54280.612 ns core cycle 48813: drr_turn: queue 1 restarting with QUANTUM1 = 27: bulk order 1 2 1 1 after its first three packets, 1 1 1 2 expected
   BENCH FAIL: 2 errors

The bench's own round robin reference, armed in this run, caught it too. From ``rtl/``, the same lines and seed 21
passed (``bulk order after its first three packets 1 1 1 2``), and so did all twelve sign-off command lines of the
bench. The first build of this part held seven packets in queue 1 at once and stopped on the queue's limit (``bulk
script stalled with 2 beats left``); the part was rewritten to take packets in as credits let the first ones leave.

The order with queue 1 held from cycle d (1 2 2 0 2) is right on both RTLs; it shows that the run reaches the cycle
that the fault needs, one cycle later.

The first round's setup could not use one quantum write alone: after each packet of queue 1, queue 0 takes the turn
from queue 1 with a fresh quantum, so only the first probe after a write saw the fault. Each round writes
``QUANTUM0`` = 27 again.

The Python model adds the current quantum at every turn and was not changed. The bench's own round robin reference
(run ``drr``) allows a turn to pass in the cycle before the grant or in the grant's cycle, so it did not catch the
first fault; it is unchanged.

Layout: the top of this RTL has no signed-off layout yet. In release 1.2's fourth ``make signoff`` run the top was
routed clean, but its repair ECO stopped on 517 router violations (:doc:`make_signoff`, :doc:`txs_top_eco_route`);
the fifth run, with the ECO routing the whole level again, had not finished the top when this was written. That run's sign-off command still ran the top's
bench (16 of 16), coverage and mutants on this RTL, and left the survivor that the third part now catches.
