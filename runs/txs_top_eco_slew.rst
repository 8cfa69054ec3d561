Top repair ECO: transitions left over the limit
===============================================

``make signoff`` at commit 6f8fede, run from a clean checkout, failed the sign-off command's electrical check of the base
top ``txs_top`` at SS in both modes: 8 pins over the transition limit of 160 ps, the worst
``u_bulk_buffer.u_sram0.write_data[252]_reg/D`` at 169.3 ps and ``u_bulk_buffer.u_sram0.write_data[198]_reg/D`` at
166.1 ps. This record traces the cause on a new build and gives the runs of the fix; the sign-off figures of that build
are in :doc:`make_signoff` (release 1.2, sixth run).

Cause
-----

The top's repair ECO (``flow/eco.tcl``) repaired slew once, in its first round, on the route stage's extraction. Its
second round repaired hold only, and both rounds routed the whole level again (``ECO_ROUTE = level``). The hold buffers
of the second round and every net that the second whole-level route laid differently were never checked for slew on
their routed wires, and the second round's figures came from an extraction read in the session that had edited the
nets (design review G12).

In the sixth run's build (commit 2926cf9, whose ECO session is that of 6f8fede), a new session on the ECO's database
read the same pins as sign-off had: ``write_data[252]_reg/D`` 169.3 ps and ``write_data[198]_reg/D`` 166.1 ps, with 20
pins over the repair target of 144 ps and 5 over the limit. The worst are the bulk buffer's write data registers
(x 300 to 323 um, y 47 to 88 um), each fed from its ``bulk_data`` input by a port buffer and a hold buffer at the die's
south edge: ``write_data[252]_reg/D`` hangs on a ``BUFx4`` port buffer 85 um away (``input170``, behind
``hold14517``), and ``write_data[198]_reg/D`` on a hold buffer (``HB1xp67``) 26 um away.

Slew rounds
-----------

Commit 2926cf9 adds, after the ECO's own session, up to two slew rounds (``flow/eco_slew.tcl``), each a new session
that opens the saved database, extracts it, lists the pins over the repair target, repairs slew and hold if any pin is
over it or hold is negative, routes and saves; a third session reports what is left. In the sixth run's build, with
the rounds routing the whole level again as the ECO's session does:

.. list-table::
   :header-rows: 1

   * - session
     - read on a new extraction
     - edits
     - route
   * - slew round 1 (2,439 s)
     - setup +108.2 ps, hold +6.3 ps; 20 pins over 144 ps, 5 over 160 ps, worst ``write_data[252]_reg/D`` 169.3 ps
     - 11 cells resized, 12 buffers added; no hold repair needed
     - the level again: 7,450, 777, 418, 12, 1, 1, 0 violations
   * - slew round 2 (2,670 s)
     - setup +113.3 ps, hold +4.9 ps; 39 pins over 144 ps, 2 over 160 ps: ``write_data[115]_reg/D`` 173.4 ps,
       ``scan_feed_60/A`` 163.8 ps
     - 5 cells resized, 21 buffers added on 19 nets, 1 hold buffer
     - the level again: 7,522, 652, 380, 8, 4, 4, 0 violations
   * - report (122 s)
     - setup +102.0 ps, hold +0.4 ps; 4 pins over 144 ps, 1 over 160 ps: ``place10879/A`` 170.8 ps
     - none (FLW-613)
     -

``write_data[115]_reg/D`` read under 145.6 ps before round 1 and 173.4 ps after it, on a net that round 1 did not
touch (a hold buffer 27.5 um from its register); ``place10879/A``, a repeater 111 um from its driver ``place10880``
(a ``BUFx3``), was under 145.6 ps before round 2 and 170.8 ps after it. So each whole-level route lays some long nets of
weak drivers on wires that put their loads over the limit, and the repair of one round meets new misses in the next.

Two experiments ran on copies of the build's databases, in folders of their own beside the run, with the scripts of
a worktree; neither is part of the build that sign-off read.

1. Round 2's repair on a copy of round 1's database, with only the touched nets routed again (``ECO_ROUTE = nets``,
   seven threads): the same edits, and the detailed route ended clean in four passes (299, 6, 3, 0) in about 25
   minutes. A new session then read setup +112.7 ps, hold +5.2 ps, 4 pins over 144 ps and 1 over 160 ps:
   ``scan_feed_60/A`` at 163.8 ps, as before the round.
2. On that database, ``repair_design -slew_margin 10`` found 4 slew violations, resized one cell and added no buffer;
   ``scan_feed_60/A`` stayed at 163.8 ps. Its net runs 100 um from ``scan_feed_59`` (a ``BUFx12f``, the largest
   buffer, whose output reads 12.6 ps) with 21.2 fF of wire: the transition is the wire's, which no driver mends.

Hold at the bulk inputs
-----------------------

The slew rounds fixed the bulk buffer's write data inputs by resizing their hold buffers (``HB1xp67`` to ``BUFx2``),
which drops the hold delay that the route stage had put there, and each whole-level route moved these paths again.
After the report session read hold +0.4 ps on the top with its partition views, the own check flat timing of the sixth
run read hold at FF -2.9 ps in mode ``func`` (9 endpoints) and -2.3 ps in mode ``shift`` (4 endpoints), all but one
from ``bulk_data`` inputs to ``u_bulk_buffer.u_sram0.write_data`` registers (``bulk_data[136]`` to
``write_data[136]_reg`` the worst; the others ``bulk_last`` and ``bulk_queue[1]``). Setup there was +93.5 ps.

The fix in the flow
-------------------

Commit 8a30175 changes the slew rounds (design review G14): the ECO's slew repair keeps the hold cells
(``HB1xp67``) at their size, so that ``repair_design`` buffers after them; a pin still over the target on a one-load
net whose driver's output is under half the target gets a buffer halfway between driver and load; and the rounds
route only the nets that they touch, while the ECO's own session keeps its whole-level route. These were tried on
copies of the sixth run's databases only, with the scripts of that change in a worktree, beside the run:

3. On the ECO's database as the sixth run left it (``place10879/A`` 170.8 ps, 4 pins over 144 ps), a session that
   read the report session's extraction and ran ``repair_design -slew_margin 10`` with the 4,370 hold cells held at
   their size added 4 buffers and resized nothing; the three nets it had read over the target were then driven by a
   new ``BUFx2``, ``BUFx6f`` and ``BUFx3`` (their new wires on placement estimates).
4. On the database that experiment 1 left, the round with the halfway buffers split the three scan feed nets over
   the target (``scan_feed_60``, ``scan_feed_34`` and ``scan_feed_66``); its route was stopped in its second pass
   (151 violations after the first), since it and experiment 5 had pushed the machine out of memory, and the kernel
   had killed the ECO revision's build of the sixth run.
5. On the ECO's database as the sixth run left it, a whole round of the changed script (one slew round, then one
   that reports), on three threads from 04:33 to 05:57: the round read setup +102.0 ps, hold +0.4 ps and 4 pins over
   the target, split no wire (no net qualified), added 4 buffers after hold cells and 1 hold buffer, and routed its 10
   touched nets clean in three passes (83, 5, 0). The reporting session then read, on a new extraction with the
   partition views, setup +101.5 ps, hold +4.1 ps, and no pin over 144 ps. Flat timing and the sign-off command were
   not run on that database.

Flat hold on the bulk inputs: the launch reference
--------------------------------------------------

Experiment 5's database was then read by the own check's flat timing script (``scripts/flat_timing.tcl``, both
netlists, the partition's ``final.spef`` for each copy and the reporting session's extraction for the top) at FF, on
four threads from 07:20 by the machine's clock: hold -2.8 ps in mode ``func`` (8 endpoints) and -2.3 ps in mode
``shift`` (4), the worst again ``bulk_data[136]`` to ``u_bulk_buffer.u_sram0.write_data[136]_reg/D``. Its hold
buffer ``hold13893`` was still a ``BUFx2``, as the sixth run's slew rounds had left it.

On the same database and extraction, an ECO-style session (both corners, the partition views) read that path at
+6.6 ps. The cells, wires and capture clock (316.4 ps) are the same in both; the launch is not. The ports' budgets
count from the register that ``at_mean_arrival`` picks nearest the mean clock arrival among the registers that the
session holds:

============================  =====================================================  ====================
session                       register picked for ``core_clk``                       launch at FF (early)
============================  =====================================================  ====================
top with the partition views  ``u_bulk_buffer.g_packets[4].u_packets.fill[15]_reg``  276.1 ps
flat, both levels             ``u_stream1/pkt_data[159]_reg`` (35,403 registers)     266.7 ps
============================  =====================================================  ====================

So every input's ``-min`` budget launches 9.4 ps earlier in flat timing, and a hold repair to the ECO's 5 ps margin on
the views leaves flat hold below zero on the port paths whatever the hold cells' sizes. On that database 309 input
endpoints read under 17 ps of hold in the ECO-style session, none under 5 ps, and no output under 22 ps.

Commit a1fca6b lets the top's ECO and its slew rounds repair to a copy of the constraints with each port delay's
``-min`` lowered by ``ECO_PORT_HOLD_ALLOWANCE`` (12 ps at the top, 0 at the partition); with it the ECO-style session
read that path at -5.4 ps (6.6 ps less 12 ps), and setup from ``bulk_data[136]``, which no ``-min`` budget
enters, at +403.5 ps. Sign-off and
the own checks read the committed constraints. In the seventh ``make signoff`` run (:doc:`make_signoff`) the top's
flat hold at FF was +5.0 ps in both modes, and its electrical check passed.
