Partition clock tree rebuilt
============================

The partition passed sign-off, but its own clock tree missed the budgets of the specification (Clock tree, Partition
tree). The clean-checkout run of commit 46d7393 (``make signoff``, recorded in :doc:`make_signoff`) read, with the
project's clock tree script on the routed and extracted partition::

   FAIL  insertion core_clk SS func   latest register 310.7 ps at u_staging.g_word[12].word[110]_reg/CLK, earliest 253.0 ps, 7443 registers, SRAM clock pins 254.9 to 264.1 ps (at most 300 ps)
   FAIL  skew core_clk SS func        57.6 ps from u_append.word_data[246]_reg/CLK to u_staging.g_word[12].word[110]_reg/CLK (at most 40 ps)
   FAIL  clock slew SS func           worst 73.8 ps, 7 of 9757 clock pins over 60 ps: clock_word11_top_repeat27/A 73.8, clock_word11_top_repeat26/A 72.6, clock_delay_12/A 70.5, ...

The tree was rebuilt from the integration build's placed database (``build/txs_stream/place.odb``, scripts of commit
306245b) in ``build/h_cts``: the tree stage by ``make LEVEL=txs_stream BUILD_DIR=build/h_cts CORES=0-5 THREADS=6 cts``
with the changed ``flow/cts.tcl``, ``flow/clock_tree.tcl`` and clock tree settings of ``flow/txs_stream.mk``, then
routing, the ECO stage and finishing by ``flow/route.tcl``, ``flow/eco.tcl`` and ``flow/finish.tcl`` as committed at
306245b, run by openroad with make's environment on cores 0 to 5.

Cause
-----

Skew and insertion
~~~~~~~~~~~~~~~~~~

The tree stage balances the tree on placement estimates, and there its spread was 27.4 ps. On the extracted
database the registers of every staging word arrived later than the free-running registers, by 6 to 31 ps on their
means, and within one word they spread over up to 36 ps. The integration build, on the same scripts, gave at SS without
derates (free-running tree, then the earliest and latest word)::

   clock_core            3347  254.5 to 281.9 mean 260.4
   clock_word11           256  257.7 to 279.9 mean 266.9
   clock_word1            256  273.8 to 309.4 mean 291.0

Along the latest path, the nets that leave the staging clock gates took the delay. Each word's top buffer stands beside
its gate in the channel north of the SRAMs, next to their pins, and drives branch buffers 17 to 45 um away through the
staging area. Routed at double spacing, those nets ran three to four times their pins' span:

.. list-table::
   :header-rows: 1

   * - net
     - pins' span
     - routed
     - wire delay, estimated / extracted
     - slew at the load, estimated / extracted
   * - ``clock_word1_top_out``
     - 36 um
     - 137 um (M4 44, M5 50, M6 42)
     - 5.3 / 13.9 ps
     - 31.3 / 51.0 ps
   * - ``clock_word1_branch2_1_out``
     - 21 um
     - 93 um (M4 32, M5 61)
     - 1.6 / 9.3 ps
     - 26.7 / 44.2 ps

Delay buffers that the balancing had put behind such nets (``clock_delay_7`` behind ``clock_word1_top``) took the slow
slew as well, and the latest register came out 309.4 ps after the clock pin.

The placement estimate cannot see these detours, but the global route does. The tree-stage database, global-routed
and timed without derates, predicted the extracted arrival of each register with a correlation of 0.94 and within 9 ps
after a linear fit (the global route reads about 9% slow). With the double spacing taken off every clock net, the same
tree read a spread of 32.9 ps where it read 66.5 ps with it.

Slew
~~~~

Every staging word has 23 or 24 flip-flops west of the SRAMs, about 110 um from its clock gate. The repeater halfway
on that branch would stand on an SRAM, so it is moved to the macro's north edge, about 43 um from the word's top buffer
and up to 78 um from the western branch buffer. The top buffer's nets to these repeaters were among the detoured ones,
and the repeater inputs reached 73.8 ps at SS. ``CTS_REPEATER_DISTANCE`` is 60 um, and the repeaters were added in one
pass, so the 78 um stayed.

Fix
---

- The gated trees keep the default routing rule, and only the trunk nets of the free-running and ring trees and the
  roots are routed at double spacing (``flow/cts.tcl``). In the rebuilt tree ``clock_word1_top_out`` is routed over
  88 um and ``clock_word1_branch2_1_out`` over 41 um.
- Repeaters are added in two passes (``flow/cts.tcl``), so a load that the first pass left more than 60 um from its
  repeater gets another one. The second pass added 20 repeaters to the first pass's 41.
- ``CTS_SLEW_LIMIT`` is 32 ps where it was 40, so that balancing does not make a buffer smaller once its output slew
  reaches 32 ps. Leaf buffers sized down to ``BUFx5`` with 16 flip-flops had given up to 56 ps at the register pins.
- A repeater takes a name that no instance has yet (``flow/clock_tree.tcl``), since the second pass would otherwise
  give a driver's repeater the name of one from the first pass and stop.

The tree is still balanced on placement estimates. Balancing on the global route was tried and dropped (see Trials).

Trials
------

Each candidate was judged at the tree stage by global-routing its database with the route stage's settings and timing
it at SS without derates, with a script kept in the build folder and not in the repository. Spread is over the 7,443
core clock registers, slew over every clock pin of buffers, gates and registers. The last three trees keep double
spacing on the free-running and ring trunks only.

.. list-table::
   :header-rows: 1

   * - tree
     - spread (ps)
     - latest register (ps)
     - worst slew (ps)
   * - integration build, as built
     - 66.5
     - 340.4
     - 75.0
   * - the same tree, no net at double spacing
     - 32.9
     - 308.5
     - 66.8
   * - balanced on the global route, repeaters every 40 um in two passes
     - 38.0
     - 336.7
     - 52.0
   * - balanced on placement estimates, repeaters every 40 um in two passes
     - 32.4
     - 329.7
     - 52.0
   * - chosen: balanced on placement estimates, repeaters every 60 um in two passes
     - 30.9
     - 305.0
     - 52.0

Balancing on the global route inserted delay buffers wherever a branch read early and raised the whole tree, and
repeaters every 40 um put up to three in a row on the free-running tree's eastern branch. Both only added insertion.
The worst slew of the last three rows is at the input of a staging word's top buffer, driven by its ``ICGx1``.

Results
-------

The routed partition (``build/h_cts/final.odb``, 0 router violations, 54.7% of the core) was read by the project's
clock tree script as ``make clock-tree`` runs it, with ``CLOCK_SCOPES=partition`` and ``PARTITION_BUILD=build/h_cts``
(in modes func and shift, which read the same)::

   PASS  insertion core_clk SS func   latest register 299.0 ps at u_staging.g_word[1].word[77]_reg/CLK, earliest 253.8 ps, 7443 registers, SRAM clock pins 255.5 to 265.6 ps (at most 300 ps)
   FAIL  skew core_clk SS func        45.2 ps from u_pacing.error[8]_reg/CLK to u_staging.g_word[1].word[77]_reg/CLK (at most 40 ps)
   PASS  clock slew SS func           worst 51.8 ps, 0 of 9617 clock pins over 60 ps
   PASS  insertion core_clk FF func   latest register 180.0 ps at u_staging.g_word[1].word[77]_reg/CLK, earliest 148.9 ps, 7443 registers, SRAM clock pins 152.7 to 158.2 ps (at most 300 ps)
   PASS  skew core_clk FF func        31.1 ps from u_staging.g_word[10].word[15]_reg/CLK to u_staging.g_word[1].word[77]_reg/CLK (at most 40 ps)
   PASS  clock slew FF func           worst 33.3 ps, 0 of 9617 clock pins over 60 ps

The integration build column was read by the same script on ``build/txs_stream``, built by the same partition scripts as the clean
run. The clean run's slew at FF was read through the hierarchy, and its insertion at FF was not recorded.

.. list-table::
   :header-rows: 1

   * - figure (partition alone, no derates)
     - clean run, 46d7393
     - integration build
     - rebuilt tree
     - budget
   * - insertion at SS, latest register
     - 310.7 ps
     - 309.4 ps
     - 299.0 ps
     - 300 ps
   * - spread at SS
     - 57.6 ps
     - 55.0 ps
     - 45.2 ps
     - 40 ps
   * - insertion at FF, latest register
     - not recorded
     - 184.3 ps
     - 180.0 ps
     - 300 ps
   * - spread at FF
     - 42.7 ps
     - 36.6 ps
     - 31.1 ps
     - 40 ps
   * - worst clock slew at SS
     - 73.8 ps, 7 pins over 60
     - 60.3 ps, 1 pin over 60
     - 51.8 ps
     - 60 ps
   * - worst clock slew at FF
     - 72.4 ps
     - 56.2 ps
     - 33.3 ps
     - 60 ps
   * - setup WNS at SS, sign-off
     - +75.6 ps
     - not run
     - +32.8 ps
     - 0
   * - hold WNS at FF, sign-off
     - +5.4 ps
     - not run
     - +4.6 ps
     - 0

The sign-off command's timing group ran on this partition with ``--only timing --out build/h_cts/signoff`` and a copy
of ``signoff/txs_stream.toml`` in the build folder whose ``[files]`` name ``build/h_cts``. Every timing check passed::

   PASS  slack        36 of 36 items passed, 144 s
   PASS  clocks       16 of 16 items passed, 262 s
   figures: period_ns=1.111 setup_slack_ns=0.032762 hold_slack_ns=0.004582 timed_endpoints=31804 exceptions=22 excepted_endpoints=416 max_delays_ns=11.111

The worst setup path now starts at the ``stream_id[1]`` port and ends at ``u_stream_regs.ring_stream_id[1]_reg``.
Before the ECO stage the extracted database read +26.4 ps of setup and -4.7 ps of hold, and the ECO added 10 hold
buffers. No other sign-off check was run on this partition.

What stays open
---------------

The spread at SS misses its 40 ps budget by 5.2 ps, and the insertion is within its budget by 1 ps, not well under
it. On the extraction that the ECO stage starts from, the free-running registers arrive at 259.5 ps on their mean
and the staging words at 270.4 to 287.3 ps, where the global route at the tree stage read 284.7 ps and 284.3 to
292.7 ps. The likely reason, not checked further, is the routing rule: the free-running trunk at double spacing
extracts with less coupling than the estimates assume, and the gated trees at the default rule do not, so the two
kinds of tree drift about 13 ps apart after routing. The latest registers are those of the staging words
west of the SRAMs (``u_staging.g_word[1].word[77]``), whose branch the second repeater pass lengthened by one stage,
and which the leaf and branch sizes could not bring back (both at their largest, ``BUFx24`` and ``BUFx16f``).

The next attempt should route both kinds of tree under the same rule (the trial without double spacing on any net read
32.9 ps), and give each word's western branch the same number of stages as its eastern ones, with a stronger first
repeater rather than a second one. The skew through the hierarchy was not measured on this partition, since the top
was not rebuilt against it, and the partition's timing views were not written from it.

Second attempt
--------------

The tree was built again from the same placed database (a copy of ``build/h_cts/place.odb``) in ``build/h_cts2``, on
the scripts of commit 9c7f906 with the changed ``flow/cts.tcl``, ``flow/clock_tree.tcl`` and clock tree settings of
``flow/txs_stream.mk``. The tree stage ran by openroad on ``flow/cts.tcl`` with make's environment, then routing by
``flow/route.tcl`` as committed at b309a8c (the working tree's copy differed from it only in a comment), the ECO stage
by ``flow/eco.tcl`` as committed at 9c7f906 and b309a8c, and finishing and GDS by ``flow/finish.tcl`` and
``flow/gds.py``, all on cores 0 to 5. The chosen tree is in ``build/h_cts2/c3``, and its stages ran with
``CLOCK_LAYERS`` set to M5-M6 in the environment, as the settings now read.

Cause
~~~~~

The first attempt's tree-stage database, global-routed and timed at SS without derates, was set against its routed and
extracted database register by register:

.. list-table::
   :header-rows: 1

   * - registers
     - mean shift, global route to extraction
     - slope of the fit
     - residual, standard deviation and largest
   * - staging words, 4,096
     - -10.6 ps
     - 1.00
     - 2.9 and 8.6 ps
   * - free-running, 3,347
     - -24.9 ps
     - 0.82
     - 2.4 and 5.6 ps

Only the free-running and ring trunks were routed at double spacing. The global route's parasitics take one RC per
layer and cannot see the wider spacing, and extraction can, so that tree came out 14 ps earlier against the words than
the global route read it, and the 30.9 ps of spread at the global route became 45.2 ps.

The western flip-flops of every word reached their leaf buffers through five buffers from the clock gate, and the
others through four. The first repeater's halfway point lay on an SRAM and was moved to the macro's north edge, 43 um
from the top buffer and up to 78 um from the branch buffer, which then took a second repeater.

Fix
~~~

- No clock net of the partition takes a non-default rule (``flow/cts.tcl``), so extraction moves both kinds of tree
  alike.
- Repeaters are added in one pass. Where the straight midpoint of a net lies on a macro, the repeater stands halfway
  along the wire's way round the macro's north edge (proc ``midway`` and two optional arguments of ``add_repeaters``,
  the repeater cell and the detour, in ``flow/clock_tree.tcl``). A western branch then has about 60 um on each side of
  one repeater. Every leaf buffer of words 0 to 11 is now four buffers from its clock gate, and in words 12 to 15 a
  fifth stage is a delay buffer placed by the balancing (19 of 87 leaf buffers). The repeater is ``BUFx16f`` where it
  was ``BUFx12f``. ``add_repeaters`` called with its distance alone places as before, so the top's tree stage, which
  calls it so, is unchanged.
- Clock nets route on M5 and M6 (``CLOCK_LAYERS``), where they had M4 to M6. With M4 allowed, the top buffers' nets of
  words 1, 10, 12 and 15 ran 73 to 89 um on M4, and the input of ``clock_word15_top_repeat17`` reached 59.0 ps at SS
  on the finished database where the global route had read 46.7 ps.

Trials
~~~~~~

Each tree was judged as in the first attempt, on the global route of its tree-stage database at SS without derates.
The second and the last were routed.

.. list-table::
   :header-rows: 1

   * - tree
     - spread (ps)
     - latest register (ps)
     - worst slew (ps)
   * - first attempt's tree
     - 30.9
     - 305.0
     - 52.0
   * - one repeater pass round the SRAMs, ``BUFx16f`` repeaters, no double spacing
     - 31.5
     - 306.5
     - 53.2
   * - the same, with the sizes trimmed again on a global route inside the tree stage
     - 52.2
     - 315.0
     - 53.2
   * - chosen: the second tree, clock nets on M5 and M6
     - 31.0
     - 301.3
     - 51.2

The trim on the global route read 52.2 ps and was dropped without finding out why it went the wrong way.

The second tree, routed, extracted and finished in ``build/h_cts2``, read 33.6 ps of spread, 296.3 ps of insertion and
59.0 ps of slew at SS, and 35.6 ps of spread and 51.3 ps of slew at FF (``make clock-tree`` as below). The worst slew
at both corners was at ``clock_word15_top_repeat17/A``, the input of a western repeater, and at FF the latest register
hung behind the free-running tree's eastern repeater. Those are the wire-bound stages, which do not speed up at FF as
the buffers do. Its sign-off timing passed, with +73.7 ps of setup and +4.2 ps of hold.

Results
~~~~~~~

The chosen tree (``build/h_cts2/c3/final.odb``, 0 router violations after routing and after the ECO stage, 55% of the
core) was read by ``PARTITION_BUILD=build/h_cts2/c3 make clock-tree CLOCK_SCOPES=partition
OWN_CHECKS=build/h_cts2/c3/own`` (modes func and shift read the same)::

   PASS  insertion core_clk SS func   latest register 288.3 ps at u_staging.g_word[1].word[159]_reg/CLK, earliest 257.1 ps, 7443 registers, SRAM clock pins 260.8 to 273.3 ps (at most 300 ps)
   PASS  skew core_clk SS func        31.2 ps from u_ingress.buffer_data[0][108]_reg/CLK to u_staging.g_word[1].word[159]_reg/CLK (at most 40 ps)
   PASS  clock slew SS func           worst 51.8 ps, 0 of 9593 clock pins over 60 ps
   PASS  insertion core_clk FF func   latest register 176.8 ps at u_packetizer.read_last_reg/CLK, earliest 148.1 ps, 7443 registers, SRAM clock pins 154.2 to 162.2 ps (at most 300 ps)
   PASS  skew core_clk FF func        28.7 ps from u_staging.g_word[13].word[116]_reg/CLK to u_packetizer.read_last_reg/CLK (at most 40 ps)
   PASS  clock slew FF func           worst 42.3 ps, 0 of 9593 clock pins over 60 ps

.. list-table::
   :header-rows: 1

   * - figure (partition alone, no derates)
     - first attempt
     - second attempt
     - budget
   * - insertion at SS, latest register
     - 299.0 ps
     - 288.3 ps
     - 300 ps
   * - spread at SS
     - 45.2 ps
     - 31.2 ps
     - 40 ps
   * - insertion at FF, latest register
     - 180.0 ps
     - 176.8 ps
     - 300 ps
   * - spread at FF
     - 31.1 ps
     - 28.7 ps
     - 40 ps
   * - worst clock slew at SS
     - 51.8 ps
     - 51.8 ps
     - 60 ps
   * - worst clock slew at FF
     - 33.3 ps
     - 42.3 ps
     - 60 ps
   * - setup WNS at SS, sign-off
     - +32.8 ps
     - +37.9 ps
     - 0
   * - hold WNS at FF, sign-off
     - +4.6 ps
     - +4.6 ps
     - 0

On the extraction that the ECO stage starts from, the free-running registers arrived 17.0 ps earlier than the global
route of the tree stage read them, and the staging words 9.9 ps earlier. Without double spacing the two kinds of tree
still drift apart, by 7 ps where it was 14 ps. The free-running tree's mean is at 264.6 ps and the words' means at
271.8 to 281.4 ps.

The sign-off command's timing group ran with ``--only timing --out build/h_cts2/c3/signoff`` and a copy of
``signoff/txs_stream.toml`` in that folder whose ``[files]`` name it::

   PASS  slack        36 of 36 items passed, 206 s
   PASS  clocks       16 of 16 items passed, 440 s
   figures: period_ns=1.111 setup_slack_ns=0.037941 hold_slack_ns=0.004564 timed_endpoints=31804 exceptions=22 excepted_endpoints=416 max_delays_ns=11.111

The other six groups of the timing checks (electrical, parasitics, corners, constrained, exceptions, sdc) passed as
well.

Before the ECO stage the extracted database read +31.6 ps of setup and -0.6 ps of hold, and the ECO added 5 hold
buffers. The partition's timing views (``txs_stream.lef`` and ``txs_stream_SS.lib``, ``_TT.lib``, ``_FF.lib``) were
written into ``build/h_cts2/c3`` by ``flow/views.tcl`` of commit aac62e9, one corner a session, with the environment of
the Makefile's views rules. No other sign-off check was run on this partition.

What stays open
~~~~~~~~~~~~~~~

The spread at SS is 31.2 ps, within the 40 ps budget but not under the 30 ps aimed at, and the insertion is 11.7 ps
under its budget. The extremes are the free-running tree's western leaves behind ``clock_core_top_repeat40``, a 60 um
wire-bound stage, and word 1's eastern registers, whose two branch buffers are already at their largest size
(``BUFx24``). The free-running tree still extracts about 7 ps earlier against the words than the global route reads
it, and the cause was not found. The worst slew at FF rose from 33.3 to 42.3 ps, at the inputs of the western
repeaters (``clock_word10_top_repeat21/A``), because a western branch now runs about 60 um on each side of one
repeater. The skew through the hierarchy was not
measured, since the top was not rebuilt against this partition, and ``build/txs_stream`` was not rebuilt with these
scripts.

Full sign-off of the rebuilt partition
--------------------------------------

The second attempt's partition (``build/h_cts2/c3``) was copied into a fresh clone of commit 0cbab35 and given a full
``signoff run -j 2 signoff/txs_stream.toml``. Every check passed but ``record``, whose row in ``runs/signoff.csv`` holds
the clean-checkout run's figures::

   PASS  lvs          7 of 7 items passed, 116 s
   PASS  ir           2 of 2 items passed, 904 s
   PASS  slack        36 of 36 items passed, 961 s
   PASS  clocks       16 of 16 items passed, 1284 s
   PASS  drc          3 of 3 items passed, 1860 s
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.037941, recorded as 0.075556 (within 0.0222)
   SIGNOFF FAIL txs_stream (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +37.9 ps at SS, hold +4.6 ps at FF, IR drop 0.216%, 28.6 mW, 29,094 placed cells, 54.7% of the
core. They are recorded from the next ``make signoff``.

