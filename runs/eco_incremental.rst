ECO stage routed incrementally
==============================

The ECO stage (``flow/eco.tcl``) repairs slew and hold on the extracted routed database of either level, and at the
top it also aligns the trees to the partitions and gives late port registers a leaf of their own
(``flow/port_skew.tcl``). Until now it then cleared every signal wire and routed the whole level again. It now keeps
the wires of every net that the edits leave alone. The incremental global route is opened before the edits and
closed after them, the wires of the touched nets are cleared, and the detailed router routes them. A touched net is a
new net, a net whose pins changed, or a net on a cell that was resized or moved. The routing step is
``flow/eco_route.tcl`` (``eco_route`` with the list of touched nets), so that the ECO revision of the top can call it
too.

``eco_route`` stops the run when the router fails, when it leaves a violation in its report, when a touched net has
no wire afterwards, or when routing has changed a clock net's pins or a clock cell's master, place or orientation.
A pin without access point (DRT-1231) on a net that was not touched clears that net's wire as well and starts the
router again, four runs at most.

A leaf buffer of the top's tree that gives its last register to a port leaf is now removed with its net
(``clock_core_strip_leaf_4`` on the top used here). The stage log also gives, for each clock, the largest change of
a register clock pin's late arrival at the slow corner between the extraction before the ECO and the one after it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - script and commit
     - build folder
     - threads
   * - partition, whole level routed again
     - ``flow/eco.tcl`` of commit e0b71c6
     - ``build/txs_stream``
     - 8
   * - top, whole level routed again
     - ``flow/eco.tcl`` of commit 2174612, in the checkout of commit 5e8339a
     - ``build/txs_top`` of that checkout
     - 8
   * - partition, incremental
     - ``flow/eco.tcl``, ``flow/eco_route.tcl`` and ``flow/port_skew.tcl`` as changed here, on commit 306245b
     - ``build/h_eco_stream``
     - 2 (cores 12 and 13)
   * - top, incremental
     - the same scripts
     - ``build/h_eco_top``
     - 2 (cores 12 and 13)

Both incremental runs started from copies of the routed databases that the whole-level runs started from, the
partition's ``route.odb`` and the top's ``route.odb`` with that top's partition views, through
``make LEVEL=... BUILD_DIR=... CORES=12-13 THREADS=2 -o BUILD_DIR/route.odb BUILD_DIR/eco.odb``. Cores 12 and 13
were shared with another session's run and, for most of the time, with each other, so elapsed times are longer than
the work. The router's CPU times are given beside them.

The extraction hazard
---------------------

The first incremental run of the partition kept every untouched wire, cleared the 10 touched nets and started the
detailed router. Its first pass found violations everywhere and was stopped::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 400158 violations.
       Completing 40% with 400158 violations.

The same pass had stopped an earlier attempt at a partial route of this stage (``checkConnectivity break`` on
untouched nets), which is why the stage had cleared every wire since. The cause is the extraction that the stage
runs in the same session. The extractor reorders each routed wire and drops the router's patches, and the router
then reads the reordered wires as broken. The router's own check (``drt::check_drc``) on a 20 x 20 um window of the
partition's routed database shows it:

.. list-table::
   :header-rows: 1

   * - database in the session
     - violations in the window
   * - routed database as read
     - 4
   * - after ``extract_parasitics``
     - 21,407 (9,494 Rect Only, 5,227 Short, 4,186 Min Area, and others)
   * - after ``extract_parasitics``, wires saved before and put back after
     - 4

The stage therefore copies each routed wire into its net's global wire before each extraction and puts it back
afterwards. Clearing the guides of the untouched nets, tried first on the theory that track assignment laid new
segments over the old wires, cut track assignment to 66 wires but left the violations as they were (400,154 at 30%).

Results
-------

With the wires put back, the partition's first pass ran through 70% of the level with no violation, and the top's
first pass ended with 100 (7,713 in the whole-level run's first pass). Neither incremental run was taken to its end.
Both were stopped after about 100 minutes, the partition in its second router run and the top in the
router's second pass. Timing after the ECO, the router's last violation count and the change of the clock arrivals
were therefore read only for the whole-level runs.

The partition's first pass stopped past 70% of the level on a pin of a net that the ECO had not touched, the scan enable of
a packetizer register::

   [ERROR DRT-1231] Pin pkt_data\[66\]_reg/SE does not have access point
   ECO route: net3087 cleared for pkt_data\[66\]_reg/SE

``eco_route`` cleared that net and started the router again, which computes pin access for every cell and sweeps
the whole level once more.

The top's ECO gave the port registers their leaves and removed the emptied one::

   port_leaf_0: 1 port registers of clock_core_strip_leaf_4 from clock_core_strip_branch2_0_repeat6
   clock_core_strip_leaf_4 removed, no load left
   port_leaf_1: 5 port registers of clock_core_strip_leaf_8 from clock_core_strip_branch2_0_repeat6
   ECO: 15 cells added, 0 resized or moved, 1 removed; 26 nets touched
   ECO route: 26 touched nets, 11 of them routed before

.. list-table::
   :header-rows: 1

   * - figure
     - partition, whole level
     - partition, incremental
     - top, whole level
     - top, incremental
   * - cells added (removed)
     - 5
     - 5
     - 15
     - 15 (1)
   * - nets whose wires were cleared
     - every signal net
     - 10, and net3087 after DRT-1231
     - every signal net
     - 26
   * - stage time
     - 2,233 s on 8 threads
     - stopped after 100 minutes on 2 shared threads
     - 1,342 s on 8 threads
     - stopped after 100 minutes on 2 shared threads
   * - pin access, CPU
     - 12:11
     - 10:37 (24:00 elapsed)
     - 5:58
     - 6:47 (16:24 elapsed)
   * - router's first pass, CPU
     - 63:10, 11,559 violations
     - past 70% at 48:31 elapsed, then DRT-1231
     - 45:11, 7,713 violations
     - 35:33 (1:10:08 elapsed), 100 violations
   * - detailed route in all, CPU
     - 3:50:18 (32:50 elapsed), 0 violations left
     - not finished
     - 1:57:37 (19:39 elapsed), 0 violations left
     - not finished
   * - setup WNS at SS, extracted, before the ECO
     - +76.6 ps
     - +76.6 ps
     - -10.6 ps
     - -10.6 ps
   * - hold WNS, extracted, before the ECO
     - +4.1 ps
     - +4.1 ps
     - -0.8 ps
     - -0.8 ps
   * - setup WNS at SS, extracted, after the ECO
     - +73.7 ps
     - not reached
     - -4.6 ps
     - not reached
   * - hold WNS, extracted, after the ECO
     - +5.0 ps
     - not reached
     - +4.7 ps
     - not reached
   * - largest change of a register clock arrival at SS, ``core_clk``
     - -5.9 ps (``u_staging.g_word[7].word[229]_reg``)
     - not reached
     - +54.3 ps (``second_length[12]_reg``), with the three delay buffers and two port leaves
     - not reached
   * - the same, ``ring_clk``
     - +0.9 ps
     - not reached
     - -6.7 ps
     - not reached

Timing before and after is read as the stage reads it, with both corners in one session and the derates of the
constraints. For the whole-level runs it was read from their final databases with their final extraction (fill does
not change a wire), by a scratch script (``build/h_eco_test/arrivals.tcl``) that also dumped every register clock
pin's late arrival for the comparison with the extraction before the ECO. Those runs' own timing stage, one corner
a session, read +68.8 ps setup and +5.0 ps hold for the partition, and -6.0 ps and +6.6 ps for the top.

The time of an incremental run is set by the router, not by the nets it routes. Pin access is computed again for
every cell, and the first three passes of this router visit every region of the level, where the routed nets are
kept (the router's incremental mode) but still loaded and checked. The top's first pass took 35.5 CPU minutes
against 45.2 for the whole-level pass, and its second pass swept the level at the same rate. On the same
machine share, the incremental route is therefore expected to cost nearly as much as the whole-level route, and a
pin without access point on an untouched net costs a second full run. What it does gain is that every untouched wire
stays as signed off.

A completed run of the top
--------------------------

The stage as committed was then run to its end on another top: the one with the scan pins of
:doc:`txs_top_scan_pins`, routed with the router's range raised to M8, in a fresh clone of commit b309a8c with these
scripts, on four cores (``openroad -threads 4`` on ``flow/eco.tcl`` with make's environment and a build folder of its
own). That top's whole-level ECO ran beside it from the same routed database, with the scripts of commit 2d721fa on six
cores::

   ECO: 10 cells added, 0 resized or moved, 1 removed; 20 nets touched
   ECO route: 20 touched nets, 10 of them routed before
   ECO route: 1 runs, 0 violations, clock tree unchanged
   core_clk: clock arrival at SS moved by at most +51.9 ps (u_egress.side_data[391]_reg/CLK), 5366 register clock pins compared
   ring_clk: clock arrival at SS moved by at most +0.0 ps (u_top_regs.u_crossing.hold_config[15]_reg/CLK), 257 register clock pins compared

.. list-table::
   :header-rows: 1

   * - figure
     - whole level, 6 threads
     - incremental, 4 threads
   * - stage time
     - 1,347 s
     - about 1,650 s (detailed route 22:50 elapsed, 1:23:16 CPU)
   * - router violations left
     - 0
     - 0, in one router run
   * - setup WNS at SS / hold WNS, extracted, before
     - +25.6 / -0.7 ps
     - +25.6 / -0.7 ps
   * - setup WNS at SS / hold WNS, extracted, after
     - not read by the stage
     - +25.6 / +7.2 ps

The largest clock arrival change is that of the registers behind the three delay buffers that the stage put ahead of
the strip's tree on purpose. Registers of ``ring_clk``, whose tree the stage does not change, moved by less than 0.1 ps,
so the router's rerouting beside the touched nets moved no clock arrival measurably there.

Checks of the routing step
--------------------------

``eco_route`` was run on bad inputs in a session of its own on the partition's routed database, with
``detailed_route`` replaced by a stand-in that raises the router's own errors or writes a report
(``build/h_eco_test/eco_route_faults.tcl``). Each case stopped with the error expected.

.. list-table::
   :header-rows: 1

   * - case
     - stand-in router
     - stopped with
   * - retry
     - DRT-1231 on ``hold3419/A`` (an untouched net) in its first run, then a clean report without routing
     - the untouched net cleared and a second run, then FLW-0607 (the touched net has no wire)
   * - bound
     - DRT-1231 on a new pin in every run
     - FLW-0602 after 4 runs
   * - no progress
     - DRT-1231 on a pin whose net is already cleared
     - FLW-0604
   * - other error
     - DRT-0999
     - FLW-0601
   * - violations
     - a report with one violation
     - FLW-0606
   * - unread report
     - a report that is not empty and holds no violation line
     - FLW-0605
   * - clock tree
     - moves one leaf buffer of the clock tree by one site
     - FLW-0608 (``cell:clock_word8_leaf_16``)

The session's own lines for the first case::

   [ERROR DRT-1231] Pin hold3419/A does not have access point
   ECO route: _00001_ cleared for hold3419/A
   [ERROR FLW-0607] Touched net _00000_ has no wire after the route.

The real router raised no DRT-1231 in either incremental run, so the second run of a real router after that error in
one session was not seen.

Not run or still open
---------------------

- Neither incremental run finished: the routed databases, their timing after the ECO, the router's final violation
  count and the clock arrival change that the stage reports were not obtained. The stage was not run through
  ``make`` in the integration folders, and finish, views and sign-off were not run on its output.
- The router's first three passes visit every region and pin access covers every cell, so the incremental route
  saves little time (see Results). DRT-1231 on an untouched net, seen once on the partition, doubles the run.
- A second real router run after DRT-1231 in one session was started but not seen to its end.
- Elapsed times of the incremental runs are on two cores shared with another session's run and with each other, and
  are not comparable with the 8-thread whole-level runs. The CPU times are.
- The ``make`` rule of the ECO stage does not list ``flow/eco_route.tcl`` or ``flow/port_skew.tcl`` among its
  inputs, so a change to either does not run the stage again.
