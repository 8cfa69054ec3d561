Clock trees through the hierarchy
=================================

The project's clock tree script (``make clock-tree``, scopes ``hierarchy`` and ``partition``) reads both netlists with
their extracted wires. Through the hierarchy it takes the skew as the timer does, late less early arrival with the 5%
derates of the constraints, less the path that two registers share. On the top built on the scripts of commit 2174612
with the partition of the clean-checkout run it read::

   FAIL  skew core_clk SS func        137.7 ps from u_stream2/u_staging.g_word[5].word[151]_reg/CLK to bulk_read_data[248]_reg/CLK, 14.2 ps of shared path credited (at most 100 ps)
   FAIL  clock slew SS func           worst 73.8 ps, 36 of 46599 clock pins over 60 ps: u_stream0/clock_word11_top_repeat27/A 73.8, ...

Cause
-----

Timing that pair without derates and along its clock path gave the parts of the 137.7 ps:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - late arrival of ``bulk_read_data[248]_reg`` less that of the stream 2 register, no derates
     - 76.9
   * - early (min) against late (max) arrival of the stream 2 register at one corner, no derates
     - 29.3
   * - 5% derates on both arrivals
     - 45.7
   * - shared path credited
     - -14.2

The first part is the partition's own spread (57.6 ps, word 5 early and word 12 late) and the top's strip tree, which
stood 20 ps past the partitions' latest register. The second comes from the Liberty pin capacitances, whose smaller
values the early analysis takes, about 6.5% of the partition's insertion. The third and fourth are set by the tree's
shape: the partitions' legs and the strip's tree part at the comb's spine, about 100 ps from the clock pin, so the
derates act on some 350 ps of unshared insertion.

Three causes were fixed:

- The partition's tree (:doc:`txs_stream_clock_tree`): spread 57.6 to 31.2 ps and insertion 310.7 to 288.3 ps at SS.
- The ECO stage routed the whole top again after aligning its trees on extracted wires, which moved the trees by 10 to
  20 ps against the partitions (the ECO read the strip at 457.9 ps and the partitions at 457.1 ps, flat timing 449.3
  and 446 to 449 ps). The stage now routes only the touched nets (:doc:`eco_incremental`).
The alignment also compares trees timed with the late derate against partitions whose insertion, taken from the
views, carries none. On the rebuilt partition the ECO read the west band's tree 11 ps early, and flat timing 28 ps.
Timing both without derates was tried (commit c465f0f) and taken back: on the top with stream 1's scan pins in the
west channel the ECO then delayed the west band's tree by one buffer and the strip's by two, the port-register step
hung four leaves on distant ancestors of the strip's tree, and the clock tree script read::

   FAIL  skew core_clk SS func        140.6 ps from u_stream3/u_staging.g_word[12].word[67]_reg/CLK to u_bulk_buffer.u_sram0.write_data[3]_reg/CLK, 14.3 ps of shared path credited (at most 100 ps)
   FAIL  clock slew SS func           worst 150.8 ps, 14 of 45945 clock pins over 60 ps: port_leaf_3/A 150.8, clock_core_strip_branch1_3/A 149.8, port_leaf_0/A 142.8, ...

The port-register step does not check the slew of the net that it hangs a new leaf on; that is listed as open. The
alignment is back to the derated comparison of the run in the table below.

The views' clock tree path delays agree with flat timing: on the top of commit 2174612 the slow view gave the
partition's insertion as 220.4 to 294.7 ps (midpoint 257.5), and flat timing its registers' late arrivals at 240 to
300 ps behind the clock pin, with a mean of 258.5 ps. The views are now written at a clock transition of 10 ps, where
the top delivers 12.2 ps (:doc:`view_correlation`).

Clock slew: the partitions' repeaters on the longest staging words (73.8 ps) are fixed with the partition's tree. The
top's ring tree then showed its own: ``clock_ring_branch1_0`` 68.7 ps at SS, 77 um below its driver, and four
``branch2`` buffers at 62 to 66 ps, six ``BUFx16f`` loads 40 to 65 um from ``clock_ring_top``. A larger driver gained
2 to 3 ps, so the ECO stage gives such loads a repeater halfway (``flow/clock_slew.tcl``, at 55 ps on the extracted
wires, ring tree only).

Results
-------

Runs, all at SS and FF in modes func and shift (which read the same):

- before: the top on the scripts of commit 2174612 with the partition of the clean-checkout run;
- scan pins: the top rebuilt from its floorplan on the scripts of commit 2d721fa with the same partition
  (:doc:`txs_top_scan_pins`), whole-level ECO route;
- rebuilt partition: the partition of :doc:`txs_stream_clock_tree` (second attempt), the top rebuilt from its tree
  stage on its views with the scripts of commit 0cbab35, incremental ECO route.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - scan pins
     - rebuilt partition
     - limit
   * - skew through the hierarchy, SS
     - 137.7
     - 117.5
     - 94.0
     - 100
   * - skew through the hierarchy, FF
     - 105.9
     - 80.1
     - 78.5
     - 100
   * - insertion through the hierarchy, SS, latest register
     - 535.1
     - 512.9
     - 489.6
     - 600
   * - insertion through the hierarchy, FF, latest register
     - 354.0
     - 326.4
     - 321.9
     - 600
   * - clock slew, SS
     - 73.8 (36 pins)
     - 73.8 (33 pins)
     - 68.7 (5 pins, top ring tree)
     - 60
   * - clock slew, FF
     - 72.4
     - 72.4 (27 pins)
     - 66.8 (3 pins, top ring tree)
     - 60
   * - partition alone: insertion SS / FF
     - 310.7 / not recorded
     - 309.4 / 184.3
     - 288.3 / 176.8
     - 300
   * - partition alone: spread SS / FF
     - 57.6 / 42.7
     - 55.0 / 36.6
     - 31.2 / 28.7
     - 40
   * - partition alone: slew SS / FF
     - 73.8 / 72.4
     - 60.3 / 56.2
     - 51.8 / 42.3
     - 60

The worst pair of the last run::

   PASS  skew core_clk SS func        94.0 ps from stream_dp_data[80]_reg/CLK to u_stream0/u_staging.g_word[1].word[159]_reg/CLK, 14.3 ps of shared path credited (at most 100 ps)

Its early register is a DP pin register of the west band's tree, the one that the derated alignment left 28 ps early.
Flat timing without derates gave the groups' late arrivals as: partitions 431.7 to 466.3 ps (means 446.1 to 449.5), the
strip's registers 425.2 to 465.8 ps (mean 440.6), the west band's 416.8 to 421.7 ps.

The same tried run also missed hold after its ECO, by 13.3 ps at ``u_bulk_buffer.u_sram0.write_data[12]_reg/SI``
from ``scan_in[3]``: the ECO's hold repair timed the new delay buffers' nets before they had wires. The ECO stage now
repairs hold once more on the routed, extracted wires when the first round leaves a miss.

Top with stream 1's scan pins in the west channel
--------------------------------------------------

The top was then rebuilt from its floorplan with stream 1's scan pins in the west channel (commit ff7c27e, the
rebuilt partition, a fresh clone with its own build folder), and its ECO stage run with the derated alignment, the
ring tree's repeaters and the second round for hold. The ECO added one delay buffer ahead of the strip's tree and four
port-register leaves hung on ``clock_core_strip_branch2_0``; hold after the first round read -12.0 ps and after the
second +2.8 ps. Flat timing then passed (setup +38.7 ps at SS, hold +4.6 ps at FF), but the clock tree script read
skew through the hierarchy 121.6 ps at SS and 110.5 ps at FF, and clock slew 150.8 ps at ``port_leaf_3/A``: the new
leaves' nets run far from their ancestor, and the first round timed them before they had wires.

The ECO's second round now also gives clock loads over 57 ps on the routed wires a repeater. That round was run on the
same database by a script cut from ``flow/eco.tcl`` (its procedures and its second round, started from the ECO's
result), then finished into a folder of its own::

   Clock slew: 76.0 ps at 6 loads of clock_ring_top_slew11274, repeater halfway
   Clock slew: 156.8 ps at 8 loads of clock_core_strip_branch2_0, repeater halfway
   ECO route: 1 runs, 0 violations, clock tree unchanged
   FAIL  skew core_clk SS func        111.8 ps from stream_dp_data[179]_reg/CLK to u_egress.side_data[145]_reg/CLK, 14.3 ps of shared path credited (at most 100 ps)
   PASS  skew core_clk FF func        92.2 ps from stream_dp_data[173]_reg/CLK to u_egress.side_data[145]_reg/CLK, 8.9 ps of shared path credited (at most 100 ps)
   FAIL  clock slew SS func           worst 76.7 ps, 5 of 45945 clock pins over 60 ps: clock_ring_branch2_5/A 76.7, clock_ring_branch2_1/A 69.7, ...

The port leaves' slew is gone, and the worst pair is now a DP pin register of the west band's tree, which the derated
alignment leaves early, against an egress register of the strip. The ring tree's repeater halfway to six spread loads
does not bring their slew under the limit: the ring tree needs its upper level rebuilt in the tree stage, with its
loads split by place. Flat timing on that database: setup +38.7 ps at SS, hold +2.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure, top with stream 1's pins in the channel
     - after the ECO's first two rounds
     - after the clock slew round
   * - skew through the hierarchy, SS / FF
     - 121.6 / 110.5
     - 111.8 / 92.2
   * - clock slew, SS
     - 150.8 (14 pins)
     - 76.7 (5 pins, ring tree)
   * - flat timing, setup SS / hold FF
     - +38.7 / +4.6
     - +38.7 / +2.1

The full sign-off run of that top, on its database before the clock slew round, passed every check (DRC, LVS, routing
and IR drop included) but three: ``slack``, only on a pending row that no path matched any more; ``levels``, since the
partition's report beside it fails its own ``record``; and ``clocks``, on port skew::

   fail port_skew/func/SS/core_clk: 0.065919 ns (at most 0.05555), u_bulk_buffer.u_sram0.write_data[3]_reg/CLK at 0.4818, mean 0.4159; 17 of 1125 port registers over

The best figures through the hierarchy stay those of the top on the rebuilt partition with stream 1's pins on the
south edge (94.0 ps at SS, 78.5 ps at FF). What still separates the two: the early west band's tree, the port-register
step's leaves, and the ring tree's upper level.

The run of ``make signoff`` at commit 1c6d907
---------------------------------------------

Commit 1c6d907 changed four things, each for a cause read above, and ``make signoff`` built the partition and the top
with them (``runs/make_signoff.rst``):

- The alignment compares like with like: the partition's own insertion, read from its slow view, is taken with the
  constraints' late derate (``late_derate`` in ``flow/clock_align.tcl``), as flat timing and the top's own trees in the
  same session read it. Compared underated, the west band's tree came out about 14 ps early. A tree counts as early
  beyond 10 ps (was 15).
- The alignment estimates the parasitics again after sizing each tree's delay buffer. With the derate, two trees were
  early in the same round at the tree stage, and the second tree's ``insert_buffer`` stopped with ``EST-0104
  inconsistent parasitics state``; a trial of the tree stage on an earlier top showed it, and the fix passed that trial.
- The port-register step hangs a leaf only for registers more than 45 ps (late-derated) after the mean, and only from
  an ancestor that stands within 30 um of them (``flow/port_skew.tcl``).
- The clock slew repair gives far loads a repeater for each group of at most four within 40 um, halfway from the
  driver to the group's centre (``flow/clock_slew.tcl``), and the ring tree has a third level (``CTS_RING_LEVELS = 3``).

The ECO stage of that run::

   Partition insertion of core_clk at SS: 227.8 to 279.3 ps, 266.2 ps late-derated at the mean
   core_clk: partitions 465.5, clock_core_west 461.9, clock_core_strip 434.6 ps
   core_clk: partitions 465.5, clock_core_west 461.9, clock_core_strip 462.6 ps
   ring_clk: partitions 377.1, clock_ring 371.7 ps
   Port registers of core_clk: 1126, clock arrival 447.0 to 492.4 ps, mean 464.8
   Leaf buffers added for port registers: 0
   Clock repeaters added for slew: 0
   ...
   Clock slew: 60.3 ps at 1 loads of clock_core_strip_branch1_4, 1 repeaters halfway
   Clock slew: 61.8 ps at 4 loads of clock_core_strip_branch2_0, 2 repeaters halfway
   Clock slew: 59.5 ps at 1 loads of clock_core_strip_top, 1 repeaters halfway
   core_clk: clock arrival at SS moved by at most +43.1 ps (u_bulk_buffer.u_sram0.write_data[26]_reg/CLK), 5366 register clock pins compared

The west band's tree now arrives with the partitions; no port leaf was needed, since the latest port register came
27.6 ps after the mean. The ring tree's upper nets needed no repeater in the first round. In the second round, on the
routed wires, three nets of the strip's tree read 59.5 to 61.8 ps and got repeaters; they delayed the bulk SRAM's
write registers by up to 43.1 ps less the alignment's share, and nothing aligned the strip's tree again after them.

The clock tree script of that run (``build/own_checks/clock_tree_*``)::

   PASS  skew core_clk SS func        99.2 ps from u_stream3/u_staging.g_word[13].word[30]_reg/CLK to u_egress.side_data[122]_reg/CLK, 14.2 ps of shared path credited (at most 100 ps)
   PASS  clock slew SS func           worst 55.0 ps, 0 of 46519 clock pins over 60 ps
   PASS  skew core_clk FF func        71.7 ps from u_bulk_buffer.g_packets[1].u_packets.entry[0][26]_reg/CLK to u_stream0/u_packetizer.tail[3]_reg/CLK, 8.9 ps of shared path credited (at most 100 ps)
   PASS  clock slew FF func           worst 47.3 ps, 0 of 46519 clock pins over 60 ps
   PASS  insertion core_clk SS func   latest register 292.2 ps at u_packetizer.tail[3]_reg/CLK, earliest 255.7 ps, 7443 registers, SRAM clock pins 257.5 to 273.6 ps (at most 300 ps)
   PASS  skew core_clk SS func        36.5 ps from u_stream_regs.u_config_crossing.core_status_hold[17]_reg/CLK to u_packetizer.tail[3]_reg/CLK (at most 40 ps)

(the last two lines are the partition alone). The sign-off command's ``clocks`` check found the port skew within its
window at every corner: the pending rows for it were the only items that failed there.

.. list-table::
   :header-rows: 1

   * - figure
     - top with stream 1's pins in the channel, after the clock slew round
     - make signoff at 1c6d907
   * - skew through the hierarchy, SS / FF
     - 111.8 / 92.2
     - 99.2 / 71.7
   * - clock slew, SS / FF
     - 76.7 / 66.7 (ring tree)
     - 55.0 / 47.3
   * - insertion through the hierarchy, SS
     - 372.1 to 507.4
     - 382.1 to 500.5
   * - port skew (sign-off command)
     - 65.9 (before the clock slew round)
     - within 55.6 at SS, TT and FF
   * - partition alone: insertion, spread, slew at SS
     - 288.3, 31.2, 51.8
     - 292.2, 36.5, 55.0
   * - flat timing, setup SS / hold FF
     - +38.7 / +2.1
     - +55.1 / +4.3

The skew through the hierarchy passes by 0.8 ps at SS. Its worst pair is a staging register of stream 3 against an
egress register that the second round's repeaters made later; aligning the strip's tree once more after that round
would take most of the margin back. The partition's own spread (36.5 ps) is 5.3 ps above the figure of the partition
built on the scripts of commit 0cbab35; the difference was not traced. It stays under 40.

The routed layouts of the partition and the top, since replaced by those of release 1.2's third ``make signoff`` run
(``runs/make_signoff.rst``):

.. image:: txs_stream_routed.png
   :width: 600

.. image:: txs_top_routed.png
   :width: 450

The top with stream 1's scan pins in the west channel, after the ECO's first two rounds (the database of its sign-off
run):

.. image:: txs_top_routed_scan_channel.png
   :width: 450


The top with port buffers at the pins and ring repeaters (commit 1ab3c70 onwards)
---------------------------------------------------------------------------------

The tree stage of the top now moves the output port buffers beside their pins and puts repeaters on the ring hops
(``runs/handoff_views.rst``, ``runs/view_correlation.rst``). A test build with those scripts, started from the placed
top of the run at f092265 on that run's partition (a scratch folder, each stage run by hand with the make's
environment; not a ``make`` build), kept the tree and timing of that run at the tree stage (setup +80.1 ps, hold
+9.1 ps, skew through the hierarchy 75.1 ps by the tree script's estimate) and routed clean, but its repair ECO's second
round gave the same three repeaters for slew on the strip's tree as before, and the clock tree script then read::

   FAIL  skew core_clk SS func        101.5 ps from u_stream3/u_staging.g_word[13].word[30]_reg/CLK to u_egress.side_data[122]_reg/CLK, 14.2 ps of shared path credited (at most 100 ps)
   PASS  skew core_clk FF func        71.7 ps from u_bulk_buffer.g_packets[1].u_packets.entry[0][26]_reg/CLK to u_stream0/u_packetizer.tail[3]_reg/CLK, 8.9 ps of shared path credited (at most 100 ps)

``u_egress.side_data[122]_reg`` is the latest register at SS (502.7 ps). Its clock comes down the strip's tree
through two of the second round's repeaters, one on ``clock_core_strip_top`` (58.2 ps of slew on the routed wire) and
one on ``clock_core_strip_branch2_0`` (60.8 ps)::

   clock_core_strip_top (BUFx16f) -> clock_core_strip_top_slew11155 (BUFx12f) -> branch4_0 -> branch3_1
     -> clock_core_strip_branch2_0 (BUFx24) -> clock_core_strip_branch2_0_slew11153 (BUFx12f) -> branch1_0 -> leaf_3

The second round's threshold of 57 ps was then raised to 59 ps in a copy of ``flow/eco.tcl`` and the ECO stage run
again on the same routed top (cores 12 to 14): the round added two repeaters instead of four (none on the strip's
top net, one on ``clock_core_strip_branch2_0`` for its one load over 59 ps), and the clock tree script read 101.6 ps
from the same pair, the register at 502.9 ps, with the worst clock slew 58.2 ps. The strip's top repeater was not the
cause; the repeater under ``clock_core_strip_branch2_0``, which is already the largest branch buffer (``BUFx24``), is.
That change was not kept. The pair is a late top register against an early partition register, so aligning the
strip's tree again after the round, which can only add delay, would not help; what would is a strip tree whose
farthest branch needs no repeater after routing, or a trunk that shares more of its path with the partitions' legs
(14.2 ps of shared path is credited today, against some 400 ps of insertion under the 5% derates).

A third try kept the wires and dropped the repeaters: the second round gave each clock net over 57 ps a non-default
rule of double width and double spacing on M4 to M7 (``create_ndr -name clock_wide -width {M4:M7 *2} -spacing {M4:M7
*2}``) and routed the three nets again, with no repeater (a copy of ``flow/eco.tcl``, same routed top, cores 12 to 14).
They routed with no violation, the arrivals moved by at most +28.3 ps (+42.8 ps with the repeaters), and the skew
through the hierarchy passed, but the slew did not::

   PASS  skew core_clk SS func        93.6 ps from u_egress.side_data[69]_reg/CLK to u_stream0/u_packetizer.tail[3]_reg/CLK, 14.2 ps of shared path credited (at most 100 ps)
   FAIL  clock slew SS func           worst 61.6 ps, 2 of 46511 clock pins over 60 ps: clock_core_strip_branch1_0/A 61.6, clock_core_strip_leaf_5/A 61.2

The wider wire's added capacitance outweighed its lower resistance at the far load (60.8 ps before, 61.6 after). That
change was not kept either. Of the three tries, none meets both limits; the best skew (93.6 ps) fails the slew, and
the best that meets the slew is the run's 101.5 ps.

The strip's slew repaired in the tree stage (commit c0f482f)
-------------------------------------------------------------

The three nets that the repair ECO's second round gave repeaters were already over the limit in the tree stage. A
one-off script (not in the repository) read the tree's nets of the run at 3f93c13 in three of its databases: the
tree stage's (placement estimates), global route's (``estimate_parasitics -global_routing``) and the routed one with
the ECO's first extraction. Worst slew at a load, SS, in ps:

.. list-table::
   :header-rows: 1

   * - net's driver
     - master
     - farthest load (um)
     - tree stage
     - global route
     - routed
   * - ``clock_core_strip_branch2_0``
     - BUFx24
     - 90.1
     - 72.3
     - 86.6
     - 69.2
   * - ``clock_core_strip_top``
     - BUFx16f
     - 80.5
     - 70.4
     - 91.7
     - 63.5
   * - ``clock_core_strip_branch1_4``
     - BUFx24
     - 75.8
     - 61.5
     - 75.6
     - 60.6
   * - ``clock_core_trunk``
     - BUFx16f
     - 79.0
     - 58.1
     - 67.8
     - 43.9
   * - ``clock_core_west_top``
     - BUFx16f
     - 81.1
     - 47.0
     - 56.6
     - 38.0

The balancing sizes the branches for arrival and never looks at slew beyond keeping a buffer from shrinking, so the
tree stage left these nets as they were, and the routed wires read 1 to 7 ps under its estimates. Commit c0f482f gives
each tree's loads over ``CTS_CLOCK_SLEW`` (50 ps, on placement estimates) repeaters in the tree stage, by the ECO's own
procedure (``flow/clock_slew.tcl``), and then balances every level again with them in place. In ``make signoff`` at
c0f482f (``runs/make_signoff.rst``) the tree stage read::

   Clock slew: 61.1 ps at 4 loads of clock_core_strip_branch1_4, 3 repeaters halfway
   Clock slew: 71.9 ps at 4 loads of clock_core_strip_branch2_0, 2 repeaters halfway
   Clock slew: 70.9 ps at 4 loads of clock_core_strip_top, 3 repeaters halfway
   Clock repeaters added for slew in the core trees: 8
   Core tree loads over 50 ps of slew after balancing: 0
   core_clk: partition pins 237.0 236.9 237.2 237.1 ps, partition registers 464.7 to 516.4, top leaves 487.2 to 529.1,  skew through the hierarchy 64.3 ps

(75.1 ps in the same line of the run at 3f93c13), and the repair ECO found no clock load over 57 ps, so it ran no
second round. The clock tree script still read::

   FAIL  skew core_clk SS func        100.8 ps from u_stream3/u_staging.g_word[13].word[30]_reg/CLK to u_egress.side_data[61]_reg/CLK, 14.2 ps of shared path credited (at most 100 ps)
   PASS  clock slew SS func           worst 55.0 ps, 0 of 46611 clock pins over 60 ps
   PASS  skew core_clk FF func        68.4 ps from u_stream3/u_staging.g_word[3].word[53]_reg/CLK to u_stream0/u_packetizer.tail[3]_reg/CLK, 8.9 ps of shared path credited (at most 100 ps)

The far egress registers were still the latest of the top. A scratch folder took the placed top of the run at 3f93c13
(whose stages up to placement have the same inputs at c0f482f) and ran c0f482f's tree, route and ECO stages with 6
threads; its ECO log (alignment, port register and slack lines) and its clock tree script's lines at SS match the
run's. A second one-off script read that routed top and took each group's registers' late arrivals at SS, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - earliest
     - mean
     - latest
   * - strip's tree (4,770 registers)
     - 458.5
     - 474.7
     - 502.1
   * - west band's tree (586)
     - 459.3
     - 461.7
     - 464.8
   * - partitions (each pin's arrival with the slow view's own insertion, late-derated)
     - 437.1
     - 465.5
     - 493.9

So the strip's tree stood 9 ps after the partitions, by its mean and by its latest register. The ECO had aligned it
on the extracted wires with two delay buffers, which it timed at::

   core_clk: partitions 465.5, clock_core_west 461.9, clock_core_strip 431.6 ps
   core_clk: partitions 465.5, clock_core_west 461.9, clock_core_strip 449.6 ps
   core_clk: partitions 465.5, clock_core_west 461.9, clock_core_strip 465.8 ps

and the registers behind them moved by up to +43.5 ps once routed, against the 34.2 ps that the alignment counted.
The cause: ``insert_buffer`` splits the net that it buffers, and the part that keeps the driver loses its extracted
wire, so the alignment timed the long net from the trunk's last repeater to the new buffer without its wire.

A try on the same routed top aligned the middles of the groups' arrival windows in place of their means
(``flow/clock_align.tcl`` changed in the scratch folder; ECO stage only). It read the strip at 436.8, 454.8 and 469.7 ps
and added the same two buffers, since its estimate had the same fault; it was stopped in its first route and not
kept.

Commit 52a8162 measures again on the routed wires: after the first round's route and extraction, the delay buffers
that the alignment added are sized, all alike, to bring their group's mean nearest the latest other group, and the
second round routes them. On the same routed top (ECO stage, finish and clock tree script in the scratch folder, 5
threads)::

   core_clk: clock_core_strip on the routed wires 475.1 ps against 465.5, its 2 delay buffers to be BUFx12f_ASAP7_75t_L, 0.4 ps off
   ECO: 0 cells added, 1 resized or moved, 0 removed; 2 nets touched
   PASS  skew core_clk SS func        93.2 ps from u_stream3/u_staging.g_word[13].word[30]_reg/CLK to u_stream0/u_packetizer.tail[3]_reg/CLK, 14.2 ps of shared path credited (at most 100 ps)
   PASS  clock slew SS func           worst 55.0 ps, 0 of 46611 clock pins over 60 ps
   PASS  skew core_clk FF func        69.0 ps from u_bulk_buffer.g_packets[1].u_packets.entry[0][26]_reg/CLK to u_stream0/u_packetizer.tail[3]_reg/CLK, 8.9 ps of shared path credited (at most 100 ps)

The latest register is now the partition's own (``u_packetizer.tail[3]_reg`` of stream 0, 494.5 ps), and the ECO's hold
after the second round read +5.7 ps. ``make signoff`` at 52a8162, from an empty build folder, gave the same ECO lines
and the same clock tree figures, and every check of that run passed (``runs/make_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - make signoff at 3f93c13
     - make signoff at c0f482f
     - c0f482f's routed top, ECO of 52a8162 (scratch); make signoff at 52a8162 read the same
     - limit
   * - skew through the hierarchy at the tree stage (estimate)
     - 75.1
     - 64.3
     - 64.3
     -
   * - clock repeaters of the ECO's second round
     - 4
     - 0 (no second round)
     - 0 (a second round for the sizing)
     -
   * - skew through the hierarchy, SS
     - 101.5
     - 100.8
     - 93.2
     - 100
   * - skew through the hierarchy, FF
     - 71.7
     - 68.4
     - 69.0
     - 100
   * - latest register at SS
     - 502.7, egress
     - 502.1, egress
     - 494.5, partition
     - 600
   * - clock slew, SS / FF
     - 55.0 / 47.3
     - 55.0 / 47.3
     - 55.0 / 47.3
     - 60
