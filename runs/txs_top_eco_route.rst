Top repair ECO: incremental route stall
=======================================

In release 1.2's fourth ``make signoff`` run the top's repair ECO on the fixed RTL stopped with 517 router violations
(:doc:`make_signoff`). The stall was reproduced and traced on a new build of both levels, made by ``make LEVEL=txs_stream
flow-route``, ``make LEVEL=txs_stream views`` and ``make LEVEL=txs_top route`` at commit ffa5005, whose flow scripts are
those of the fourth run. The experiments below ran as scripts of their own on copies of that build's databases; none
of them is part of the flow.

The build
---------

- The top's tree stage gave setup +73.8 ps and hold +2.9 ps on estimates, as in the fourth run. Its route stage ended
  with 0 router violations (7,744, 747, 364, 8 and 0 after the five passes).
- On the route stage's extraction (written by the ECO), 18 pins broke the 160 ps transition limit at SS, all of them
  hold buffers (``HB1xp67``) and the registers that they drive, the worst ``hold16537/Y`` at 183.2 ps on its way from
  ``u_stream3/pkt_data[168]`` to ``u_egress.side_data[936]_reg/D``. The route stage repairs slew before its hold
  repair, so the hold buffers that it adds are first checked for slew by the ECO.
- The ECO stage (``flow/eco.tcl``) added 5 clock delay buffers, found 29 slew violations, resized 22 instances and
  added 11 buffers, and left one hold endpoint with nothing to do. Its first legalization found 8 overlaps, so the 22
  resized cells were freed and placed again, each moving at most 1.0 um: 16 cells added, 22 resized or moved, 72 nets
  touched. All 22 resized cells are hold buffers resized to ``BUFx2``: 13 at the mouths of the partition pairs'
  channels beside the partitions' east edges (x 246.7 to 249.8 um, y 244 to 246 um and 85.9 to 86.4 um), on the
  partitions' ``pkt_data`` buses to the top's ``side_data`` registers, and 9 beside the bulk buffer's write data
  registers (x 296 to 308 um, y 26 to 33 um).
- The ECO's detailed route ended its first pass with 260 violations, as in the fourth run, and was stopped in its
  second pass, where the fourth run had then met ``DRT-1231`` on ``u_egress.side_data[461]_reg/SI`` and stood at 517.

Experiments
-----------

Each started from the ECO's own edits, written out just after the ECO's incremental global route had ended.

.. list-table::
   :header-rows: 1

   * - experiment
     - result
   * - incremental global route with no edit, on the routed top, with the ECO's layers (M2 to M7) and with the route
       stage's (M2 to M8, M8 without capacity)
     - no guide of the 33,878 routed nets changed in either
   * - detailed route in a new session from the ECO's wires and guides
     - 109 violations at 50% and 166 at 60% of the first pass, the ECO's own figures; stopped
   * - the ECO with the route stage's global-route layers and adjustment around its incremental global route
     - 281 violations after the first pass, then ``DRT-1231`` on ``u_egress.side_data[461]_reg/SI``; stopped
   * - every signal wire cleared (33,821 nets), a new global route with the route stage's layers and adjustment, and
       a detailed route, in a new session
     - 7,412, 743, 376 and 0 violations after four passes

So the placement that the ECO leaves is routable, and neither the session nor the global router's layers cause the
stall: the detailed route stalls when it starts from the routed wires and the guides of the incremental global route,
and also, in the fourth run's trial, from the incremental route's guides with every wire cleared. Why the router
cannot clear those violations was not traced further; the register whose scan input loses its access points
(``u_egress.side_data[461]_reg``, at x 253.6 um, y 111.0 um) stands among untouched registers 0.4 um from one of the
new buffers (``wire16843``).

The fix
-------

At the top, ``ECO_ROUTE = level`` (``flow/txs_top.mk``, commit a3d28dc): the ECO clears every signal wire after its
incremental global route and routes the level again, globally with the route stage's layers and adjustment and then
in detail. The partition and the ECO revision keep routing only the nets that they touch (``ECO_ROUTE = nets``), which
has served them in every run. It costs the top's ECO about 25 minutes a round on eight threads.

The fixed stage (``flow/eco.tcl`` of commit a3d28dc) was run on a copy of the same routed top in a folder of its own,
on seven threads beside other runs (07:24 to 09:12 by the machine's clock). Its log::

   ECO: 16 cells added, 22 resized or moved, 0 removed; 72 nets touched
   ECO route: the level routed again, 33821 signal wires cleared
   [INFO DRT-0199]   Number of violations = 0.
   After the ECO
   worst slack max 106.3
   worst slack min 2.0
   ECO route: the level routed again, 33828 signal wires cleared
   [INFO DRT-0199]   Number of violations = 0.
   After the second round
   worst slack max 108.2
   worst slack min 6.3
   core_clk: clock arrival at SS moved by at most +31.5 ps (stream_dp_data[206]_reg/CLK), 5411 register clock pins compared

The first round took four passes (7,412, 743, 376, 0), the second five (7,533, 749, 331, 16, 0). The slacks are the
ECO script's, at both corners of its own extraction; the sign-off command has not read this database.
