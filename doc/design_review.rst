Magnolia-TXS design review
==========================

The plan was reviewed independently before any design work, and the fixed plan was reviewed again. Findings R1 to
R13 come from the first review and S1 to S5 from the second. The plan as fixed then had two more reviews, one of its
physical design and timing (P1 to P12) and one of its function (F1 to F11). Each finding gives its failing case, its
severity, the fix in the plan or the reason for none, and the test or run that covers it. Bench runs are those of the
specification (Verification). A run marked planned does not yet check the finding. Rows E1 to E3 give the ECO
revision's own cases, written with its scripts, and the checks that cover them. Findings F12 to F14 come from a review
of the status snapshot's fix for release 1.1, in which the handshake was worked through cycle by cycle, in both
directions, with each reset alone and both together, before the fix was built. Findings T1 to T5 come from the review of the
release 1.2 plan, and G1 to G14 from the ``make signoff`` runs of release 1.2, whose checks or builds failed on them. Findings F15 and F16 come from a review of T1's fix, the ring reset's asynchronous assertion, before
it was routed. Power-up with the core released first, the ring first and both together, each reset alone in
mid-traffic and in each cycle of the configuration handshake, and both resets later were worked through edge by edge
from a random start state, at the minimum reset lengths and any clock phase. None of those cases gave a wrong or a lost
take, and a simulation of the crossing with the top's reset registers gave none either (150 random starts and phases).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one payload of staging, a second packet of the same stream granted 9 cycles after the first overtakes the
       reads that refill staging, so words 6 and 7 arrive 1 and 2 cycles after their beats have left.
     - serious
     - Staging of two payloads, a request only for a payload wholly in staging, at most two outstanding. The
       specification shows that a grant may come up to 10 cycles after the uncontended one without costing a read
       cycle.
     - partition bench, runs workload and grants. Top bench, run full_rate.
   * - R2
     - With bulk lines of two beats and each packet on a new line, one-beat packets to all eight queues need eight writes
       in eight cycles with four write cycles, and bulk-only egress stops at 0.9 beats per cycle.
     - serious
     - The two SRAMs are addressed separately, one beat per access. The read takes the SRAM of the next beat to send
       and the write the other. A bank-bit record per queue keeps the order, and ready counts room in the fuller half.
     - top bench, run bulk
   * - R3
     - Credits checked at the grant but taken as beats leave let 18 beats go out on 16 credits.
     - serious
     - The packet's length is taken off for the grant's edge, and ``credit_return`` only adds (revised by F4).
     - top bench, run credits
   * - R4
     - A pool returned during a 20-cycle core reset is lost, and egress deadlocks.
     - serious
     - A core reset clears the counter, and the transport layer returns credits after every core reset (revised by S3
       and F3).
     - top bench, runs reset_core and reset_both
   * - R5
     - A kept control symbol and a pixel byte of the same value become the same payload byte, and a pad byte at
       ``APPEND_BYTES`` = 2 is as ambiguous.
     - serious
     - ``dp_ctrl`` marks stuffing, which is dropped, and the DP adapter maps framing symbols to data bytes.
       ``APPEND_BYTES`` = 2 is built only for a size count and is not a supported setting.
     - partition bench, run stuffing
   * - R6
     - The DP ready loop is three beats long, and a one-entry skid buffer loses two beats at every back-pressure.
     - minor
     - An ingress buffer of five beats covers the round trip (see F7).
     - partition bench, run backpressure
   * - R7
     - Ready outputs and ``egress_valid`` stay high for the reset pipeline's depth into reset, so transfers complete
       while the logic is in reset.
     - serious
     - Each ready output and ``egress_valid`` is gated at its pin register from the reset synchronizer, two cycles
       before the logic is reset (revised by S2 and F5).
     - partition bench, runs reset_core, reset_ring and reset_both. Top bench, runs reset_core, reset_ring and
       reset_both.
   * - R8
     - The ECO cannot add a pipeline stage, and egress flops moved north would hang on frozen clock leaves 100 um away,
       with about 67 ps of clock slew against the 60 ps limit.
     - serious
     - The egress and credit flops stand in the north-east of the strip in the base revision, on leaves built there,
       within reach of both pin sets. The ECO moves pins and reroutes, re-buffers and resizes the port nets. The reach
       of a leaf is restated by P5.
     - placement report of flop-to-pin distance for both pin sets (planned). ``make eco-touched`` and ``make
       eco-frozen``, and the frozen check of ``signoff/txs_top_eco.toml`` (``runs/txs_top_eco.rst``).
   * - R9
     - Output budgets were said to leave out the clock insertion, so 467 ps would allow about 300 ps of insertion.
     - not adopted
     - Port budgets count from the mean clock arrival at the port registers, which stand within the port-skew window,
       and the timing views carry the whole arc.
     - sign-off clocks check at every level
   * - R10
     - With the default clock wire resistance, 325 um of trunk costs about 330 ps at the slow corner, over the 300 ps
       budget.
     - minor
     - The trunk is routed on the upper layers at double width and spacing, with the clock wire RC set for those
       layers (layers per direction revised by P3).
     - clock tree report of insertion, skew and slew at the slow corner (planned)
   * - R11
     - The kit's SRAM models OR each write into the old word, so a simulation goes wrong at the first reused address.
     - minor
     - The simulations use the project's own SRAM models, named as the macros.
     - partition bench, run wrap. Top bench, runs bulk and order (every queue and line FIFO wrapped).
   * - R12
     - A 16-bit base rate with a step of 256 sets a one-lane RBR stream (11,796) up to 1.1% off, beyond the 0.6% that
       the loop absorbs, and its FIFO drifts to full or empty.
     - serious
     - A 24-bit base rate in two ring registers, taken by the core as a pair.
     - partition bench, runs pacing_low, pacing_high and registers
   * - R13
     - With two requests outstanding, grants 1 cycle apart overlap two packets on ``pkt_*``.
     - minor
     - Grants to one stream are at least 9 cycles apart by the egress reservation, asserted in the partition and kept by
       the bench's grant model.
     - partition assertion. Partition bench, run grants.
   * - S1
     - A full-rate stream whose grant would come one cycle after a 9-beat bulk grant, while round robin favours another
       stream, waits 22 cycles and loses read cycles, which are never made up.
     - serious
     - ``slot_urgent`` marks a request of a stream at full rate, and urgent requests are served first, so the wait is
       at most 13 cycles against the 15 that the built staging allows (see F1).
     - partition bench, runs workload and grants. Top bench, runs full_rate and order.
   * - S2
     - A ready output gated by an asynchronously asserting reset falls at any time, inside the setup window of the
       neighbour's register, which can then see a transfer that the block did not take.
     - serious
     - The gates are driven by the synchronized reset and close on a clock edge. The logic behind them is reset two
       cycles later, after the last accepted beat is captured.
     - top bench, runs reset_core and reset_both. Partition bench, runs reset_core and reset_both. Sign-off timing of
       the gate paths, which are now synchronous.
   * - S3
     - A transport layer that returns its pool as soon as the reset pin rises sends pulses while the counter is still
       held in reset, and they are lost for good.
     - serious
     - The interface document gives the first edge at which a pulse is counted, and the transport layer returns
       credits from that edge.
     - top bench, runs reset_core and reset_both
   * - S4
     - The rest of a bulk packet cut by a core reset is taken after the reset as a short packet and sent.
     - serious
     - ``bulk_first`` marks the first beat, and a beat on a queue with no open packet is discarded and counted.
     - top bench, runs bulk and reset_core
   * - S5
     - A top IR analysis without the partitions' current understates the drop on the straps that feed them, so both
       levels can pass their 1.5% while the sum exceeds 3%.
     - serious
     - The top's analysis carries each partition's power, from the partition's own workload, as a load at its supply
       pins.
     - top sign-off, check ir (planned)
   * - P1
     - The first outline of about 200 x 57 um holds at least 6,130 flip-flops, 2,235 um\ :sup:`2` as scan cells, and
       about 21% of cell growth comes after the floorplan, so the placed database reaches about 60% against 54%.
     - serious
     - The outline is sized from the synthesized netlist with the scan swap and 6% of growth for taps, clock tree and
       repair. The first placed partition run has a die of 232.4 x 66.4 um at 51.9%, and the top's outline is
       derived from it.
     - floorplan check script (utilization with projected growth, 50 to 58%). Placement report, first placed
       partition run.
   * - P2
     - The SRAM Liberty views carry a clock power and a leakage of their own, about 2.55 mW per ``fakeram_256x64`` at
       900 MHz, where the plan said they carry none and the specification gives 1.5 mW.
     - minor
     - The IR analysis sets each SRAM instance's power to the specification's figure, and the partition power loaded
       at the top counts the partition's SRAMs the same way.
     - partition and top sign-off, check ir (planned)
   * - P3
     - M6 is horizontal and M7 vertical in ASAP7, so the trunk's horizontal legs cannot run on M7 over the partitions,
       nor its vertical runs on M6 in the strip.
     - minor
     - Horizontal clock legs on M6 and vertical legs on M7, with the clock wire RC set for those layers and a gap in
       the M7 straps wherever a vertical leg runs.
     - clock tree report at SS (planned)
   * - P4
     - The farthest staging flop is about 157 um from the partition's clock pin, 272 to 281 ps with the default clock
       wire RC, over the partition's budget of 250 ps.
     - minor
     - The insertion budget is split as 200 ps for the trunk and 300 ps for the partition, and the partition's tree
       runs on M5 and M6 with the RC of M5.
     - clock tree report at SS, insertion of each level (planned)
   * - P5
     - A BUFx8 driving 16 scan flip-flops at the end of a 40 um leaf gives 70 ps of slew with the default RC, an ICGx4
       driving 16 leaf buffers gives 65 ps, and a BUFx4 at an SRAM clock pin 86 ps, so leaves built to the 100 um of
       R8 break the 60 ps limit.
     - minor
     - Sinks are clustered within 30 um with at most 16 on a leaf, each staging clock gate drives a BUFx8 or larger
       beside it, and each SRAM clock pin has its own BUFx8 or larger.
     - clock slew script at every clock pin, each corner and mode (planned)
   * - P6
     - A skew budget of 100 ps against the limit of 100 ps leaves nothing for the 5% derates on about 705 ps of
       unshared path (about 35 ps) or for branches balanced at SS that drift about 45 ps at FF.
     - minor
     - The tree is built for at most 60 ps of skew at SS without derates, from the same kind of stages on every
       branch, and the skew through the hierarchy is read with derates at both corners.
     - clock tree report at SS. Flat timing script at SS and FF (planned).
   * - P7
     - Without the partition's insertion delay in its views, the top's tree balances its leaves to the partition clock
       pins, and the skew through the hierarchy is 200 to 280 ps.
     - minor
     - The partition's Liberty carries its insertion delay as the clock tree path of its clock pin, written from the
       routed partition one corner per session, and the top's tree balances to it.
     - partition views, and the top's clock tree report at SS (planned)
   * - P8
     - The 584 DP pin registers in the west band and the pin registers on the south edge have no clock branch, and fed
       from the trunk they need about 400 ps of balancing buffers, which drift most at FF.
     - minor
     - A spine along the west band and a branch along the south band, tapped from the trunk and built from the stages
       of a partition's own tree, inside the skew budget.
     - clock tree report at SS. Sign-off clocks check of the port registers (planned).
   * - P9
     - The bulk SRAMs flush with the south edge block M1 to M4 from the die edge, so bulk pin registers stand 35 to 55
       um from pins placed under them. Timing still holds, since the path needs about 64 ps of the 523 ps inside.
     - minor
     - The bulk pins stand clear of the SRAMs in the east half of the south edge, with their registers in the south
       band, or else the SRAMs are raised by about 10 um.
     - floorplan check script (pin sides). Placement report of bulk pin-to-register distance (planned).
   * - P10
     - The first SRAM row left a channel of 0.12 um, while the channel serves 278 M4 pins and needs at least 5.7 um at
       full use of the tracks, and the east third of the partition would reach about 57% local density against 26% in
       the west.
     - minor
     - A channel of 18 um between the two SRAM pairs, kept by a soft blockage for the pin buffers, and staging free to
       spread over the SRAM row.
     - floorplan check script (SRAM pin clearance, 10 um for a shared channel). Placement report, first placed
       partition run.
   * - P11
     - The top's own core flip-flops over four chains give chains 18 to 29% longer than the partition's, against the
       10% rule at the top's scan ports. The first top scan stitch run has four core chains of 1,322 flip-flops.
     - minor
     - The top's chain count is derived from its first synthesis, so that its core chains are within 10% of the
       partition's (930 to 931 in the first placed partition run). The count may change the width of the top's scan
       ports, and the final count is the flow's figure.
     - scan stitch report and floorplan check script (chains). The comparison with the partition's chains is planned.
   * - P12
     - The SRAM Liberty views hold one typical corner, used at SS and FF, and at FF a scan flip-flop that drives an
       SRAM input directly misses hold by 10.3 ps (47.7 ps from clock to output against 50 ps of hold and 8 ps of
       uncertainty), with no hold buffers in the cell estimates.
     - minor
     - SRAM timing and power are marked as estimates of a typical-only model, and the SRAMs are timed with a 10%
       derate. Every SRAM input gets a hold buffer, 296 in a partition and 532 in the top, with room kept at the pin
       edges.
     - floorplan check script (SRAM pin clearance). Sign-off timing, hold at FF (planned).
   * - F1
     - A slower stream fed in full-rate bursts is urgent during a burst, so round robin can grant it ahead of the
       full-rate stream, which then waits 22 cycles and loses reads until its FIFO fills and ``dp0_ready`` falls.
     - serious
     - ``slot_urgent`` also needs a base rate of at least 983,040 (15/16 of one beat per cycle), so only a stream
       paced near full rate can be urgent.
     - partition bench, run grants (a 40% stream in full-rate bursts and a base rate of 983,039 never urgent). Top
       bench, run full_rate (planned with a second stream in full-rate bursts).
   * - F2
     - The transport layer's minimum pool was never stated. A pool of 8 deadlocks on the first stream packet, and a
       pool of 16 with back-to-back 9-beat packets gives 0.82 beats per cycle.
     - serious
     - The interface document asks for a pool of at least 9 beats for progress, and of at least 18 beats plus the
       transport layer's return delay for one beat per cycle and the urgent bound.
     - top bench, run credits (pools of 9 and 16). A pool of 18 plus the return delay at one beat per cycle is
       planned.
   * - F3
     - A transport layer that returns its whole pool after a core reset while it still holds beats sent before the
       reset is overrun, 27 beats in 18 entries.
     - serious
     - After a core reset the transport layer returns one credit for each entry free once the cut packet is
       discarded, then one for each entry as it drains, counting edges from the rise of ``core_rst_n``.
     - top bench, runs reset_core and reset_both (the transport model keeps the beats that it holds across the
       reset)
   * - F4
     - Credits taken one cycle after the check let two one-beat grants in a row both see the last credit, and the
       counter wraps to 4095.
     - serious as first written
     - The check and the take act at the same edge. The scheduler registers, for every packet length, whether the
       counter left after each edge's grant and return still holds it.
     - top bench, run credits (returns that meet grants, overrun check)
   * - F5
     - A ready pin register gated only by the synchronizer output reopens at edge 3 after the rise, and with the room
       read as empty during reset, ``bulk_ready`` allows a transfer at edge 4, before the logic behind it leaves
       reset.
     - serious
     - Every ready pin register, and the partition's ``dp_ready``, is also cleared by its level's logic reset.
       ``bulk_ready`` is first high in cycle 6 and ``dpN_ready`` in cycle 7.
     - top bench and partition bench, every run (no ready high while the logic behind it is in reset, first high in
       the stated cycle), and the runs reset_core and reset_both of both benches.
   * - F6
     - During a core reset ``egress_data``, ``egress_first`` and ``egress_last`` carry the cut packet while
       ``egress_valid`` is held low, with ``egress_last`` high and ``egress_valid`` low.
     - minor
     - Every egress output is gated at its pin register by the reset synchronizer, as ``egress_valid`` is.
     - top bench, every run (``egress_data``, ``egress_first`` and ``egress_last`` zero while ``egress_valid`` is
       low, through a core reset too)
   * - F7
     - Ingress room judged on the registered occupancy lets one beat overflow the ingress buffer.
     - minor
     - Room is judged on the occupancy after this cycle's push and pop, and the buffer has five entries.
     - partition bench, run backpressure
   * - F8
     - After a ring reset alone, the first write by software sends the node's reset values (``CONTROL`` 0, rate 0) into
       running traffic for about 180 core cycles, about 80 lost reads at full rate, and on the top node enables every
       queue again.
     - minor
     - After a ring reset the core takes a node's configuration again only once register 0x00 is written, and
       software writes it last.
     - top bench, runs reset_ring and reset_crossing. Partition bench, run reset_ring (writes before ``CONTROL`` kept
       on the ring).
   * - F9
     - After a core reset alone, queues that software disabled are scheduled with the reset value 0x00FF for up to 16
       ring cycles, so packets of a disabled queue escape.
     - minor
     - ``QUEUE_ENABLE`` resets to 0 in the ring and in the core, so every queue stays disabled until configured.
     - top bench, run reset_crossing
   * - F10
     - The outcomes of a queue disabled during its turn and of a turn with every queue empty were undefined, and the
       bulk latency was given at no port.
     - minor
     - The interface document defines both outcomes and gives the bulk latency from the last beat at the bulk pins
       to the first beat at the egress pins, e + 10.
     - top bench, run bulk (quantum 0, a disabled queue, latency e + 10) and run drr_pause (a queue disabled during
       its turn before it has sent)
   * - F11
     - Reads of unmapped addresses, the read-back of a quantum of 0 and unused bits were undefined, and during a core
       reset of more than about 6 ring cycles the status registers broke the promise of values at most 16 ring cycles
       old.
     - minor
     - Unused bits and unmapped addresses read as 0, a quantum of 0 acts as 1 and reads back as 0, and status
       registers keep their values during a core reset and show core values within 16 ring cycles after it.
     - partition bench, runs registers (unmapped addresses read as 0) and backpressure (status through a core reset of
       400 cycles). Top bench, runs ring and bulk. Reads of the top node's unmapped addresses are planned.
   * - F12
     - After power-up, a second core reset that falls in the 2 to 3 core cycles between the ring's first acknowledge
       and the core seeing it drops the request before the core has loaded its status snapshot, which has no reset.
       The ring's next handshake takes the snapshot that was never loaded, and software reads it as a status value.
     - serious
     - Fixed in release 1.1 as a functional ECO. A flag set with each load of the snapshot and cleared by a core
       reset reaches the ring through a synchronizer of its own, and the ring takes a snapshot only while it is set
       (specification, A reset of one domain alone). A first fix, which loaded the snapshot whenever the core saw the
       acknowledge, was rejected (F14).
     - partition bench, runs reset_both and reset_ring; top bench, runs reset_crossing and reset_ring (a second core
       reset 11 core cycles into the first handshake after power-up from a random start state, then core, ring and
       both resets stepped through each cycle of the status handshake); reset_both and reset_crossing fail on the
       1.0 RTL (``runs/status_snapshot_fault.rst``)
   * - F13
     - With both resets released together at their minimum length at power-up, the core leaves reset about 40 ns
       before the ring node's logic is reset, completes a handshake with it and takes its unknown hold bank with an
       unknown valid bit, so a stream can run enabled at an arbitrary rate.
     - serious
     - Release 1.1 required ``core_rst_n`` to be released no earlier than ``ring_rst_n``. Fixed in release 1.2 by
       the ring reset's asynchronous assertion (T1), and the rule is dropped.
     - as T1
   * - F14
     - The rejected first fix of F12 loaded the snapshot in a core reset while the core saw the acknowledge. A core
       reset of 7 to 17 cycles can leave two requests in flight, after which the ring samples every 2 ring cycles. A
       later core reset then has the snapshot loaded with the counters' reset values, and the ring shows them while
       the core is still in reset, against the interface document (Reset timing).
     - minor
     - The fix of F12 keeps the load enable of release 1.0, so nothing is loaded in reset.
     - partition and top benches, run reset_core: a core reset of 200 cycles, then one of 8 cycles in each of the 54
       core cycles after its release, with status read back to back. Every read that a node answers up to the second
       ring edge after the first reset's release must return the value settled before it. Both runs fail on the
       rejected first fix and pass on the fix of F12 (``runs/status_snapshot_fault.rst``, Rejected first fix).
   * - T1
     - F13 cannot be fixed by core-side logic alone. With both resets at their minimum lengths from a random state,
       the core leaves reset at about 14 ns, while the ring-side registers, among them the top's ring reset registers
       that drive the partitions' ``ring_rst_n``, stay unknown until ring edges 3 to 5. A core-side flag cleared by a
       core reset would also block the take after a later core reset alone.
     - serious
     - The ring reset is asserted asynchronously and released synchronously at the top's ring reset synchronizer,
       distribution register and ring logic reset register, at each partition's ring reset register and at the valid
       bit of every configuration crossing, so the valid bit is clear from power-up before the core can leave reset.
       The acknowledge keeps its synchronous reset, so that the hold bank cannot load while the core may still be
       taking it after a ring reset. These registers stay off the scan chains (specification, Ring reset assertion).
     - power-up runs of both benches releasing the core first, the ring first and both together at their minimum
       lengths from a random start, which fail on the release 1.1 RTL; crossing proof, property (b), which fails on
       the release 1.1 RTL and holds on release 1.2 (``runs/config_crossing_proof.rst``)
   * - T2
     - A proof of the crossing that starts from a random state with only a core reset must let the core take the
       ring's configuration within its bound, although nothing was written since the ring was reset, so its bound
       and its rule that nothing unwritten is taken contradict each other. The survivor of ``status_primed`` acts
       only after a ring reset, which no bound covered.
     - serious
     - The proof starts at power-up with both reset pins low and includes the reset registers that feed the
       crossing. The status bound covers a ring reset as well as a core reset.
     - ``make formal`` and ``make formal-ci`` (``formal/txs_config_crossing*.sby``): on release 1.2, for the top's and
       a partition's node, (a) status shows only held values, (b) the core takes only a configuration written since
       the ring reset, (c) status within 16 ring edges after either reset (worst case 12) and the configuration
       within 16 after a write or a core reset (worst case 7), all proved by PDR; (b) fails on release 1.1 and (a)
       on release 1.0; mutant 100 of the top meets (a) to (c) and is proved equivalent to the crossing
       (``runs/config_crossing_proof.rst``)
   * - F15
     - The partition's ``ring_rst_n`` now reaches only the asynchronous set of its ring reset register, so
       ``write_timing_model`` gives it a recovery and a removal arc (written as ``setup_rising`` and ``hold_rising``)
       for the rising edge alone, and the top's ``ring_rst_n`` likewise. ``flow/views.tcl`` measures every check arc
       again for both edges, so on a routed database it stops with ``no hold_rising path from a fall at ring_rst_n to
       ring_clk at 5 ps``, and ``flow/handoff_views.tcl``, with the same loop, stops on the top's pin. ``make signoff``
       then fails at the partition's routed views, before the top is built. Placed views leave before the loop, so CI
       and the fix's run record did not meet it. Shown by ``flow/views.tcl`` from a routed source on a netlist of the
       two flip-flops.
     - serious
     - Both scripts measure the ring reset pins' checks again for the rising edge alone and fail if the written view
       holds a check on the falling edge there. Every other input keeps both edges and still fails where one finds no
       path. On the same netlist the fixed ``flow/views.tcl`` writes the view, and the old one stops as above.
     - routed views of the partition at SS, TT and FF and the top's hand-off views in ``make signoff``, with the
       partition's ``ring_rst_n`` carrying rising-edge checks alone
   * - F16
     - The core reads the valid bit directly, and the acknowledge no longer qualifies it, since a ring reset clears it
       at any time. A clear that reaches the valid bit inside the setup window of ``core_take`` while the core's request and
       the synchronized acknowledge are high can leave ``core_take`` metastable. It then has to resolve within the
       following core cycle, less its path to the load enables of ``core_config`` (54 flip-flops in a partition, 72 in
       the top), or part of a bank is taken. The crossing entries still give the valid bit the reason of a qualified
       crossing, and sign-off does not judge data stability, so no check gives this settle time. On the routed
       partition of release 1.1, whose path is the same, the worst path from ``core_take`` to a load enable
       (``gain[8]``) leaves 709 ps of setup slack at SS with propagated clocks and 5% OCV. The synchronous clear of
       release 1.1 came at any time in ``core_clk`` as well.
     - minor
     - None needed in the RTL, since the clear must act without a ring edge for T1 and ``core_take`` is already a
       register of its own. The reason of the hold bank's crossing entries names ``core_take`` as the one stage that
       samples the clear, and the run record gives the settle time from the routed partition and top at SS.
     - ``make settle-time`` in ``make signoff``: setup slack from each crossing's ``core_take`` to its bank's load
       enables on the routed partition and top at SS (709.0 and 668.3 ps on release 1.1)
   * - E1
     - The ECO revision must meet its tighter budgets without a pipeline stage, since it must stay equivalent to the
       frozen RTL, and an added egress stage would also take grant to egress past its bound of 9 cycles.
     - serious
     - No register is added or removed. The egress and credit registers stay where the base placed them, in the
       north-east of the strip, and only the port nets are rerouted, re-buffered and resized.
     - sign-off of ``signoff/txs_top_eco.toml`` (equiv, rtl, frozen and the top bench on the revision's netlist;
       SIGNOFF PASS in ``make signoff`` at commits 3f93c13 and 52a8162); ``make eco-frozen``; ``runs/txs_top_eco.rst``
   * - E2
     - The 260 egress and credit pins move to the north edge's east half while their registers stay put, so the port
       nets run up to 110 um from register to pin, and egress missed by 364.2 ps at SS before repair.
     - serious
     - The pins follow ``flow/pins/txs_top_eco.pins`` (248.8 to 342.1 um), each port buffer follows its pin, and the
       moved nets are repaired with a 20 ps setup margin. Every other pin and cell keeps its place.
     - ``make eco-touched`` (485 cells of 2,500 in ``make signoff`` at commit 52a8162); ``make eco-frozen``; sign-off
       frozen check (ports, logic, clock tree, outline); the revision's hand-off pin order
   * - E3
     - The ECO budgets leave 523 ps inside on bulk and credit and 467 ps on egress, against 633 ps in the base.
     - serious
     - Modes ``func_eco`` and ``shift_eco`` with the revision's own budgets, and ``[[timing.port]]`` entries of the
       same limits in ``signoff/txs_top_eco.toml``. ``bulk_ready`` and the scan ports keep the base budgets.
     - sign-off slack check of ``signoff/txs_top_eco.toml`` (SIGNOFF PASS in ``make signoff`` at commits 3f93c13 and 52a8162);
       flat port slack in mode ``func_eco``: egress +84.8 ps, credit +98.8 ps, bulk in +115.6 ps at SS
       (``runs/txs_top_eco.rst``); ``make handoff-correlation`` (``runs/handoff_views.rst``)
   * - T3
     - The partition is at 54.9% in a locked outline, so spare cells of 1 to 2% of its cells and the data transition
       repair of release 1.2 can push it past the specification's band of 54% plus or minus 2 points.
     - serious
     - The spare plan gives the spares' area, 48.3 um\ :sup:`2` or 0.34 points of the partition's core, which would
       take release 1.1 to 55.2% and leaves 0.8 points below 56% (specification, Spare cells).
     - targets script (``make targets``), which gives the partition's utilization with and without the spares: 55.3%
       and 55.0% on the routed partition of the release 1.2 trial (``runs/spare_cells.rst``)
   * - T4
     - Both revisions tape out, but the pin-move ECO moves 258 cells near the north edge and nothing checks the spare
       cells there.
     - serious
     - The ECO script keeps every spare and the nets that the spares drive untouched, and the spares are fixed in
       place from the stage that creates them.
     - ``make spares-txs_top`` and ``make spares-txs_top_eco``, which compares every spare of the revision with the
       base's; not yet run on a revision (``runs/spare_cells.rst``)
   * - T5
     - CI already takes 1,042 s of its 20 minutes, and a two-clock proof with a 16 ring cycle bound is deep.
     - minor
     - CI runs the short form of the power-up sweep and the parts of the crossing proof that end within minutes
       (``make formal-ci``). The rest of the proof runs in ``make formal``, which ``make signoff`` runs.
     - CI time in the README, from a clean clone with an empty HOME
   * - G1
     - The scan reorder removes the repair buffers that the new chain order leaves without loads, and every spare
       buffer has no load by design. The partition's 42 spare ``BUFx2`` cells were gone after the clock tree stage.
     - serious
     - The removal skips spare cells.
     - spares check in ``make signoff``, which failed on the first release 1.2 run (``0 (42 planned)``)
   * - G2
     - Release 1.2 adds ``DFFASRHQNx1`` registers for the ring reset's asynchronous assertion, and the spare plan had
       no spare of that kind, so a metal fix of an asynchronously cleared ring register would have no register to use.
     - serious
     - Two spare ``DFFASRHQNx1`` on ``ring_clk`` in each ring node cluster of both levels, set and clear on the
       cluster's tie-high cell (specification, Spare cells).
     - spares check (``register kinds``), which failed on the first release 1.2 run; its set and clear rule fails on
       a database with one spare's set tied low
   * - G3
     - The partition's design description still called ``ring_rst_n`` synchronous, while release 1.2 resets its
       registers only asynchronously.
     - minor
     - The description gives ``ring_rst_n`` as asynchronous.
     - sign-off command, check ``rtl``, which failed on the first release 1.2 run
   * - G4
     - The top's reset distribution named each repeater's output net after the repeater, so the routed netlist
       declared the name twice. The sign-off command's netlist reads (``rtl``, ``structure``, ``crossings``,
       ``equiv``, ``gatesim``) and the own simulations stopped on it, and the flat timing scripts lost the
       parasitics of those nets.
     - serious
     - Repeater nets take the suffix ``_out``.
     - sign-off of the top and the own simulations in ``make signoff``, which failed on the second release 1.2 run
   * - G5
     - The tree stage of the top repairs the fanout of tie cells, and that cloned the spares' tie cells, one for each
       spare input (935 tie-low cells where the plan has 48).
     - serious
     - The spares' tie cells are held (``set_dont_touch``) through that repair.
     - spares check of the top, which failed on the second release 1.2 run
   * - G6
     - At a radius of 32 um a hold buffer of the routed top stood 35.0 um from the nearest spare of two kinds, over
       the plan's 35 um.
     - minor
     - The top's radius is 31 um, which takes 51 clusters (specification, Spare cells).
     - spares check of the top, which failed on the second release 1.2 run
   * - G7
     - With the transition limit of 160 ps the partition's repair added about 1,280 buffers against release 1.1
       (164 um\ :sup:`2`), and with 145 more hold buffers and the spares the routed partition stood at 56.6%, over the
       specification's band of 54% plus or minus 2 points (design review T3). The placement and routing repairs
       aimed 20% and 30% under the limit, while the routed partition's worst transition was 136 ps.
     - serious
     - Placement and routing repair with smaller margins, the repair ECO on the extracted wires keeping its 10%.
     - targets script in ``make signoff``, which failed on the second release 1.2 run
   * - G8
     - On the 1.2 base hold repair put a buffer between ``credit_return`` and its port buffer, and the ECO revision's
       script stopped, since it moved only a port buffer that the pin drives directly.
     - serious
     - The script follows the buffers from the pin to its port buffer and moves them together.
     - ``make signoff``, step ``build txs_top_eco``, which failed on the second release 1.2 run
   * - G9
     - The repair ECO aligned the top's trees to the partitions on extracted wires in up to 20 rounds, but the nets
       that ``insert_buffer`` splits lose their wires, so each round read the groups early and stacked another delay
       buffer on them (partitions at 767 ps against the trees' 556 to 634 ps once routed, hold -147 ps).
     - serious
     - One round on extracted wires; ``realign`` sizes the buffers on the routed wires.
     - ``make signoff``, step ``build txs_top``, and the own clock tree check, in the third release 1.2 run
   * - G10
     - The repair ECO's slew repair resized two neighbouring hold buffers while the routed cells were locked, so
       detailed placement left them overlapping (DPL-0033 at the finish stage).
     - serious
     - A resized cell that overlaps after detailed placement is freed and placed again.
     - ``make signoff``, step ``build txs_top``, which failed in the third release 1.2 run
   * - G11
     - The ECO revision's port chain accepted only buffers between a moved pin and its port buffer, and hold repair had
       put a delay cell (``HB1xp67``) on ``credit_return``.
     - serious
     - The chain passes delay cells too.
     - ``make signoff``, step ``build txs_top_eco``, which failed in the third release 1.2 run
   * - G12
     - The ECO revision repaired the moved nets on placement estimates only, which read a 100 um net at a moved port
       buffer's input within the transition target where the extraction reads 178.3 ps (limit 160). A first
       repair round on the extraction, read in the same session, still saw estimates on the nets of the cells that
       the repair had placed: a new repeater's input read under the target there and 176.6 ps in a new session
       (76.7 ps on the placement estimate).
     - serious
     - After routing, the revision extracts and repairs again on the extraction in up to two rounds, each in a
       session of its own that reads only the saved database and its extraction.
     - sign-off of ``txs_top_eco``, electrical check, which failed in the third release 1.2 run
   * - G13
     - The partition's ``dp_ready`` port buffer stands about 100 um from its pin (the ring outputs' about 19 um). The
       views lump that wire into the output arc's load, where flat timing reads its resistance together with the
       top's wire, so the top's first cell sees 73.5 ps of transition in the views against 127.3 ps flat, and the
       views read ``dpN_ready`` 13.2 ps optimistic at setup (ring ports 5.8 ps, limit 5 ps).
     - minor
     - The partition's flow places its output port buffers beside their pins, as the top's does.
     - own check view correlation, which failed in the third release 1.2 run and passed in the sixth (largest
       difference 2.6 ps)
   * - G14
     - The top's repair ECO repaired slew once, on the route stage's extraction, and then routed the whole level
       again after its hold repair; 8 pins of the top were left over the 160 ps limit at SS (worst 169.3 ps at a bulk
       write data register). Slew rounds in sessions of their own that also routed the whole level again laid
       untouched nets on slower wires (a repeater's input 170.8 ps), and flat hold at FF failed on the bulk data
       inputs (-2.9 ps) where the ECO's last session, with the partition views, read +0.4 ps: flat timing counts the
       ports' budgets from a register that launches them 9.4 ps earlier at FF.
     - serious
     - Slew rounds after the ECO's session, each on a new extraction (``flow/eco_slew.tcl``), that keep hold cells
       at their size, put a buffer halfway on a one-load net whose transition is the wire's, and route only the nets
       that they touch; the ECO and its rounds repair port hold with each port delay's ``-min`` 12 ps lower
       (``ECO_PORT_HOLD_ALLOWANCE``, ``runs/txs_top_eco_slew.rst``).
     - sign-off of ``txs_top``, electrical check, and own check flat timing: both passed in the seventh release 1.2
       run (hold +5.0 ps at FF, flat)
