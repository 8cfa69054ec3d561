Surviving mutants
=================

The sign-off command's mutants check draws 30 mutants over all modules and 20 more in control logic at each level,
and runs that level's bench on each. The partition's check of the clean-checkout run and the top's check of the run on
the final scripts left seven survivors between them. Each was traced through the RTL to the ports. Four are proved by
SymbiYosys to change no output under any input that the documents allow (``make formal``, ``flow/formal.mk``), and
three change only the timing of the configuration handshake, which the documents leave free.

.. list-table::
   :header-rows: 1
   :widths: 12 34 20 34

   * - level, number
     - mutant
     - outcome
     - evidence
   * - partition 24
     - ``u_append.word_valid`` loses its reset
     - proved unreachable
     - ``formal/txs_append.sby``
   * - partition 100
     - ``u_packetizer.read_first`` loses its reset
     - proved unreachable
     - ``formal/txs_packetizer.sby``
   * - top 23
     - ``base_rate[2]`` stuck at 1 in the urgency threshold of stream 1
     - proved equivalent
     - ``formal/txs_stream.sby``
   * - top 11
     - ``u_stream0.u_request.outstanding[0]`` stuck at 1
     - proved unreachable at the top
     - ``formal/txs_request.sby``
   * - partition 11, top 20
     - one-stage synchronizer in the configuration crossing
     - open: timing only
     - reasoning
   * - partition 109
     - the ring acknowledge's hold path stuck at 1
     - open: timing only
     - reasoning

The sign-off command's lines, from ``mutants/mutants.csv`` of the two runs::

   24,all,survived,,"rtl/stream/txs_append.sv:115: core_reset stuck at 0 as the condition of 'word_valid <= 1'b0;', in the logic of u_append.word_valid"
   100,control,survived,,"rtl/stream/txs_packetizer.sv:60: u_append.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of u_packetizer.read_first"
   11,all,survived,,"rtl/common/txs_sync.sv:19: bit 0 of a constant inverted in 'stage[STAGES-1]', in the logic of u_stream_regs.u_config_crossing.u_acknowledge_sync.q"
   109,control,survived,,"rtl/common/txs_config_crossing.sv:84: u_stream_regs.u_config_crossing.ring_acknowledge stuck at 1 in 'ring_acknowledge <= 1'b0;', in the logic of u_stream_regs.u_config_crossing.ring_acknowledge"
   11,all,survived,,"rtl/stream/txs_request.sv:25: u_stream0.u_request.outstanding[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 2)"
   20,all,survived,,"rtl/common/txs_sync.sv:19: bit 0 of a constant inverted in 'stage[STAGES-1]', in the logic of u_stream2.u_stream_regs.u_config_crossing.u_request_sync.q"
   23,all,survived,,"rtl/stream/txs_stream.sv:174: u_stream1.u_pacing.base_rate[2] stuck at 1 in 'base_rate >= 24'd983040', in the logic of u_stream1.u_request.full_rate (Yosys's $ge, pin A, bit 2 of 24)"

Proofs
------

Each proof is a miter. The unit's RTL is read once, Yosys's ``mutate`` pass puts the survivor into one of two copies,
and every output of the copies is compared. Each ``.sby`` also holds a task on a bad input, marked ``expect fail``, so
every run of ``make formal`` shows the proof failing where it should. The bad input is a reset of one cycle for the two
reset mutants, the same fault on bit 16 for the threshold, and the environment without its staging limit for the
request count.

The reset proofs hold the environment to the interface document (Reset timing). The logic is in reset in the first
cycle, and each reset lasts at least 8 cycles, the minimum low time at the pins. The packetizer's copies start from any
state and are compared from the end of that first reset. The append unit's copies start from the same state of zeros,
because its word register has no reset.

``read_first`` (partition 100)
   Without its reset the register takes ``start`` in every cycle, so it can be high in the cycle after the first edge
   of a reset. Its only load is ``pkt_first``, which is still held in reset then, and ``start`` is already cleared at
   the next edge. The packetizer's own grant-spacing assertion is taken as an assumption on the environment.

``word_valid`` (partition 24)
   Without its reset the register can be high in the cycle after the first edge of a reset. The line FIFO's write
   enable has no reset term, so the SRAMs take one write at address 0 during the reset. The unit is the append unit with
   the line FIFO, the SRAMs left as free read data. The miter compares every register of both copies, the FIFO's
   outputs and SRAM pins outside reset, and adds a property on one SRAM address held fixed for the trace: a read after
   a reset returns a word written since that reset. The write made during a reset is therefore overwritten before it
   is read. Every other unit of the partition is held in the same reset in that cycle.

``base_rate[2]`` (top 23)
   The threshold 983,040 is ``24'h0F0000``, whose low 16 bits are 0, so no bit below bit 16 can move the comparison.
   The ``$ge`` cell that drives ``full_rate`` is taken out of the elaborated partition as a module of its own and
   compared with its mutant for every base rate.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - proof
     - engine
     - time
     - result
   * - ``txs_packetizer`` proof
     - ``abc pdr``
     - 33 s
     - ``DONE (PASS, rc=0)``
   * - ``txs_packetizer`` short reset
     - ``smtbmc z3``, BMC
     - 1 s
     - ``DONE (FAIL, rc=0)``, ``pkt_first`` differs at step 11
   * - ``txs_append`` proof
     - ``smtbmc z3``, k-induction, depth 4
     - 3 s
     - ``DONE (PASS, rc=0)``, ``successful proof by k-induction``
   * - ``txs_append`` short reset
     - ``smtbmc z3``, BMC, depth 24
     - 3 s
     - ``DONE (FAIL, rc=0)``, ``word_valid``, ``read_issue``, ``chip_enable`` and ``write_now`` differ at step 12
   * - ``txs_stream`` proof
     - ``smtbmc z3``
     - 3 s
     - ``DONE (PASS, rc=0)``, ``successful proof by k-induction``
   * - ``txs_stream`` bit 16
     - ``smtbmc z3``
     - 2 s
     - ``DONE (FAIL, rc=0)``

Times are sby's elapsed clock times in the last run of ``make formal`` on cores 13 and 14, which ended with exit
status 0 after 46 min 9 s, almost all of it the request proof below. The machine's load average stood near 19 on its 15
cores during that run. The target was also run once with the append proof's reset shortened to one cycle, and once
with a unit that has no ``.sby``. Both runs ended in ``make: *** [flow/formal.mk:11: formal] Error 1``, the first on
``DONE (UNKNOWN, rc=4)`` and ``The following tasks failed: ['proof']``, the second on sby's ``FileNotFoundError``.

A first form of the append proof used ``abc pdr`` on the miter alone. It had not converged after 12 minutes (frame 62),
so the copies' registers were compared as well, which makes the miter inductive at depth 4.

``outstanding[0]`` in stream 0 (top 11)
---------------------------------------

With bit 0 of the count stuck at 1 the count reads 1 or 3, never 0 or 2. This has two effects:

- The limit of two outstanding requests never binds. It does not bind in the real design either, because staging holds
  two payloads and frees a payload's words only from its grant register on, when the count falls. A third payload can
  never be complete while two are requested.
- ``slot_urgent`` rises with no request outstanding, and drops for one cycle after the grant of the first of two
  outstanding requests. The scheduler counts requests three cycles behind the partition's own count and reads
  ``slot_urgent`` only for streams with a request counted, so the first change never reaches a choice. The second
  reaches the scheduler 5 cycles after the grant, while that grant holds the egress for 9 cycles, and the next choice
  uses the candidate formed 8 cycles after the grant.

The fault is therefore visible at the partition's pins and at none of the top's. A scratch copy of the RTL with the
fault in stream 0 only was placed beside the real RTL in one copy of the top bench, with every output compared at each
core and ring edge and the RTL's assertions off, as the sign-off command runs its mutants. There, all 12 runs of the top bench and the runs ``full_rate``, ``order``, ``workload`` and ``credits``
with seeds 21 to 25 ran to ``BENCH PASS`` and showed no difference. The same fault in a
scratch copy of the partition fails the partition bench in runs ``workload`` and ``grants``::

   MISMATCH at 652713, core cycle 588, ring cycle 65: slot_urgent high with no request outstanding or requested in the cycle before
   BENCH FAIL (1 mismatches)

No check in the top bench can catch it, so none was added, and the reasoning above is proved instead. The unit is
stream 0's request unit with the top's scheduler, twice, the packetizer's grant register between them, and every other
input of both shared and free. The environment's one limit comes from staging, so a payload completes only while fewer
than two complete payloads wait for their grant register. The miter compares ``token_take`` and ``slot_req`` of stream
0 and every output of the scheduler. In the top a partition's ``slot_urgent`` goes to the scheduler alone, so these are
all the signals that the fault can reach. The bad input drops the staging limit, and the mutant then takes a third token and
request.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - task
     - engine
     - time
     - result
   * - ``txs_request`` proof
     - ``abc pdr``
     - 45 min 26 s
     - ``Property proved.  Time =  2712.05 sec``, ``DONE (PASS, rc=0)``
   * - ``txs_request`` without the staging limit
     - ``abc bmc3``, depth 30
     - 14 s
     - ``DONE (FAIL, rc=0)``, ``token_take`` differs at step 3

An earlier run of the same miter, before its signals were renamed, was proved in 16 min 31 s (981.71 s in PDR). The
time depends on the order in which PDR meets the clauses, so the proof is slow and its time varies. Invariants that
relate the request count to the scheduler's pipeline would let k-induction prove it in seconds, and were not written. A
BMC with ``smtbmc z3`` on this miter reached only step 8 in 10 minutes and was stopped, so the bad input runs on
``abc bmc3``.

Configuration crossing (partition 11 and 109, top 20)
-----------------------------------------------------

The synchronizer mutant reads the first stage as the output, so one crossing of the handshake takes one cycle of the
receiving clock less. Mutant 109 lets the ring side raise its acknowledge, without copying the hold bank, whenever request and
acknowledge are both low. The core still takes the bank only while its own request and the acknowledge are both high,
so it can take a bank copied at an earlier request, and a new configuration can reach it one handshake later. Traced by
hand, the mutant's handshake settles to a copy every second ring cycle, against about every sixth in the real design.
Every run of the partition bench passes with it, including the checks of status against the interface document's
bound of 16 ring cycles, but no bound was proved for it. The interface document gives only upper bounds for the
crossing, and simulation has no metastability, so a bench can only see these mutants through a lower bound that the
documents do not state. They stay open.

Counts
------

The proofs stand outside the sign-off command, which counts only mutants that a bench catches. No bench and no RTL
changed in this work, so the mutants check was not run again and its counts are those of the runs above.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors proved unreachable
     - survivors open
   * - ``txs_stream``
     - 28 of 30
     - 18 of 20
     - 2 (24, 100)
     - 2 (11, 109)
   * - ``txs_top``
     - 27 of 30
     - 20 of 20
     - 2 (11, 23)
     - 1 (20)

Not done: any check of the crossing mutants. The differential simulation and the partition bench run on the mutant used
scratch copies of the RTL and bench that are not kept.

Release 1.1
-----------

The mutants check of ``make signoff`` at commit ed404f1 ran on the patched RTL. Its draws differ from release 1.0's,
since the patch changes the RTL that they are drawn from. The partition left the same four survivors as before (11,
24, 100 and 109, the same faults). The top left 11, 23 and 21, the last being the one-stage synchronizer of stream 2's
request (20 in release 1.0), and a new survivor in the control draw::

   100,control,survived,,"../rel11_build/fix/rtl/common/txs_config_crossing.sv:111: 'ring_request && !ring_acknowledge' inverted in 'status_primed <= 1'b1;', in the logic of u_stream0.u_stream_regs.u_config_crossing.status_primed"

``status_primed`` skips the first status snapshot after a ring reset. With the condition inverted it is set in the
first ring cycle after the reset in which no new request is seen, so that first snapshot can be taken. Since release
1.1 the ring takes a snapshot only while the synchronized "snapshot loaded" flag is set, so the snapshot it takes was
loaded since the last core reset and is a value the core held. The mutant also survives the stricter status reads of
a bench variant that was run outside the repository.

The crossing proof (``formal/txs_config_crossing_mutant.sby``, ``runs/config_crossing_proof.rst``) applies the mutant
with ``mutate -mode inv`` to a partition's node of release 1.2 with its reset registers, from power-up with both reset
pins low. The mutant meets every property of the crossing: status shows only values that the core held, the core takes only a
configuration written since the ring reset, and both bounds of 16 ring edges hold. Compared with the crossing itself,
with every input shared, it gives the same ``ring_status`` and ``core_config`` in every cycle once both reset pins have
been released (``abc pdr``, ``Property proved``). It is therefore equivalent at the crossing's ports, and no bench can
catch it. With the loaded flag tied high in both copies the comparison fails, so it is the flag that masks the
mutant. A scratch copy of the same tasks on the top's node of release 1.1, not kept, proved the same for
``ring_status``; ``core_config`` differs there between the copies from power-up (F13).

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors proved unreachable or equivalent
     - survivors open
   * - ``txs_stream``
     - 28 of 30
     - 18 of 20
     - 2 (24, 100), by the proofs above
     - 2 (11, 109)
   * - ``txs_top``
     - 27 of 30
     - 19 of 20
     - 3 (11, 23, 100), by the proofs above
     - 1 (21)

Release 1.2
-----------

The partition's mutants check on release 1.2 (commit e075e55, ``signoff run signoff/txs_stream.toml --only
design,bench,mutants``, in ``build/m98/signoff_before``) left four survivors: 12 (the one-stage synchronizer of the
acknowledge, 11 before), 24 and 100 (the reset mutants proved unreachable above) and a new one in the control draw::

   98,control,survived,,"rtl/common/txs_config_crossing.sv:111: '!ring_acknowledge' inverted, in the logic of u_stream_regs.u_config_crossing.hold_valid"

The valid bit then loads while request and acknowledge are both high at the ring. The crossing proof on the mutant
holds for status and for the configuration that the core takes, but the configuration bound fails. The handshake can
fall into a pattern in which request and acknowledge differ at every ring edge, and the mutant's valid bit then never
loads after a ring reset, so a write of register 0x00 never reaches the core (``runs/config_crossing_proof.rst``,
Mutant 98 of the partition). A core reset of 8 core cycles at the right place in the first handshakes after a ring
reset starts that pattern. The partition bench's ``reset_ring`` run now steps such a core reset through 60 core cycles
after a ring reset and requires the first request within 16 ring cycles and 160 core cycles of the ``CONTROL`` write.
It passes on the RTL and fails on the mutant at 9 of the 60 steps, and the mutants check with that bench (commit
39894d0, ``build/m98/signoff_stream``) catches the mutant in that run.

.. list-table::
   :header-rows: 1

   * - ``txs_stream`` mutants check
     - all modules
     - control logic
     - survivors
   * - commit e075e55
     - 28 of 30 (93.3%)
     - 18 of 20 (90%), 1 more proved equivalent
     - 12, 24, 98, 100
   * - commit 39894d0, with the new bench case
     - 28 of 30 (93.3%)
     - 19 of 20 (95%), 1 more proved equivalent
     - 12, 24, 100

Survivor 12 stays open for the reason given for 11 above. The top was not run again.

Ring reset release
------------------

The top's mutants check at commit d041a92 left survivor 0 in the draw over all modules::

   0,all,survived,,"rtl/common/txs_reset_sync.sv:11: u_ring_reset.g_async.u_sync.stage[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 2)"

``ring_rst_n`` clears both stages of ``u_ring_reset``'s synchronizer at once. After a rise between two edges, the real
design sets ``stage[0]`` at edge 1 and the synchronizer's output at edge 2, the distribution register
(``ring_partition_reset_n``) follows at edge 3 and the top's own copy (``ring_reset``) falls at edge 4. Every ring
register of the top and of the four partitions therefore runs from edge 5, the edge that the interface document
(Reset timing at the top pins) gives for the ring logic leaving reset, and the ring input register samples
``ring_in_valid`` from edge 5 on. With ``stage[0]`` stuck at 1 the second stage is set at edge 1, so the whole chain moves
one edge earlier and a ring word sampled at edge 4 is taken. Assertion is unchanged, because the pin still clears the
second stage without a clock edge. The mutant survived because the bench's ring driver presents its first word at
edge 6 after every rise.

The ``reset_ring`` run now ends its ring part with a ring reset of 8 cycles, released 0.15 to 0.75 of a period after an
edge, and presents a read header of ``QUANTUM0`` at every edge from the fall to edge 12 after the rise. Each header
carries the ring cycle of the edge that samples it in its reserved field. The first word at ``ring_out`` must be a header
taken by the top node and sampled at edge 5, or one edge later as the document allows. The words that follow must be
the read value and the next headers in order, 13 less the first edge in all.

The real design takes the word sampled at edge 5. The interface document's row for the first ring frame word gave
edge 6 or later, one edge later than the row for the ring logic leaving reset, and now gives edge 5, as the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL (bench built as ``flow/sweep.mk`` builds it, ``+test=reset_ring +seed=8``)
     - result
   * - real RTL
     - ``ring release probe: first word taken sampled at edge 5 after the rise, 8 words out``, ``BENCH PASS``
   * - scratch copy with ``stage[0]`` reading 1 out of reset
     - ``first ring word taken was sampled at edge 4 after the rise of ring_rst_n, edge 5 or 6 expected``,
       ``BENCH FAIL: 1 errors``

Survivor 22 of the same run is the one-stage synchronizer of stream 2's request, the fault listed above as top 20 in
release 1.0 and top 21 in release 1.1. It stays open, since the crossing is bounded only from above.

The mutants check with the new bench case (``signoff run signoff/txs_top.toml --only design,bench,mutants,coverage``
on cores 12 to 14, commit c4714c5) passed its bench check (16 of 16 items), coverage (3 of 3) and mutants (2 of 2). The
``reset_ring`` run printed ``ring release probe: first word taken sampled at edge 5 after the rise, 8 words out``, and
the mutant is now caught::

   0,all,caught,"test=reset_ring,seed=8","rtl/common/txs_reset_sync.sv:11: u_ring_reset.g_async.u_sync.stage[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 2)"

.. list-table::
   :header-rows: 1

   * - ``txs_top`` mutants check
     - all modules
     - control logic
     - survivors
   * - commit d041a92
     - 26 of 30
     - 19 of 20, 2 more equivalent
     - 0, 12, 22, 24, 100
   * - commit c4714c5, with the new bench case
     - 27 of 30
     - 19 of 20, 2 more equivalent
     - 12, 22, 24, 100
