Bulk queue disabled in its turn
===============================

A bulk queue that received the turn and was disabled before it sent lost the quantum that it had added on becoming
current, since ``txs_drr`` held a turn's quantum only in the candidate's deficit and dropped it with the candidate. The
interface document (Scheduling) says that a queue disabled during its turn keeps its deficit. The fix leaves the queue
its candidate's deficit plus the candidate's length, capped at 511 beats, whenever a candidate is dropped, and marks
the queue's turn start stale for a cycle (commit ad2b1dc).

The top bench's run ``drr_pause`` (chained after ``bulk``) sets quanta of 9, 9 and 3, holds a stream packet chosen
ahead of queue 1's turn, disables queue 1 before it sends, enables it again and checks the bulk order packet by packet.
On the RTL before the fix (seeds 1 to 6 alike)::

   ERROR 2635.996 ns core cycle 2370: drr_pause: bulk packet 4 after the re-enable (egress cycle 2308) came from queue 2, queue 1 expected; queues 2 1 1 1 2 1 1 1 2 1 1 2 2 2 2 2, expected 2 1 1 1 1 1 1 2 1 1 2 2 2 2 2 2
   BENCH FAIL: 2 errors

On the fixed RTL::

   drr_pause: bulk order after the re-enable 2 1 1 1 1 1 1 2 1 1 2 2 2 2 2 2, expected 2 1 1 1 1 1 1 2 1 1 2 2 2 2 2 2, egress cycles 2296 to 2341
   BENCH PASS

The bench's own round robin reference rejected the right order as well (``DRR order: queue 2 granted in cycle 2289,
the reference allows queues 00000010``), since it made a queue disabled by a quiet write send one more packet. It now
keeps both outcomes that the bench cannot tell apart: the chosen packet leaves, or the turn passes and the queue keeps
its deficit.

The Python model passed the turn only when it next chose a bulk packet, and gave the wrong order for the same case
(``At index 4 diff: (2, 1) != (1, 3)``). It now passes the turn at the grant and caps a deficit at 511; a test of the
cap failed without it (``assert 655 == 511``). Model tests: 82 passed.

The top's sign-off of release 1.2's third ``make signoff`` run passed its bench (16 of 16), mutants (27 of 30 and 19
of 20) and coverage (100% of lines, 99.75% of branches). The branch left is the drop path's cap at 511, which the
deficit never reaches: a candidate's deficit plus its length is at most 511 on every path that loads one. No layout
ECO was needed, since both levels were laid out anew on the fixed RTL (:doc:`make_signoff`).
