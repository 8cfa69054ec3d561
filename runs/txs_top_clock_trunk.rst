Top clock trunk over the partition column
=========================================

Release 1.1 built the top's core clock as a comb along the west band. The partitions' legs and the top's trees parted
at the comb's spine, about 100 ps from the clock pin, so the constraints' 5% derates acted on some 400 ps of
unshared insertion. ``make signoff`` at commit ed404f1 read, on the routed and extracted top::

   PASS  txs_top     skew core_clk SS func        93.3 ps from u_stream3/u_staging.g_word[13].word[30]_reg/CLK to u_stream0/u_packetizer.tail[3]_reg/CLK, 14.2 ps of shared path credited (at most 100 ps)
   PASS  txs_top     skew core_clk FF func        69.0 ps from u_bulk_buffer.g_packets[1].u_packets.entry[0][26]_reg/CLK to u_stream0/u_packetizer.tail[3]_reg/CLK, 8.9 ps of shared path credited (at most 100 ps)

The tree is now built around a shared trunk (``flow/cts_top.tcl``, commits ba6c750 and fcb4f11). The trunk runs from
the root north along the west band and east along the middle channel, with a repeater every 75 um, to a centre
buffer level with the partitions' clock pins. The centre drives a tap in each pair channel over about 78 um of
vertical wire across streams 1 and 2, and the tops of the west and strip trees, which stand beside it. Every register
of the hierarchy parts from every other at the centre or below it. The ring clock keeps its comb. Since commit c0a67a5
the strip's tree and a tree of its own for the egress grid reach their upper branches through a distribution (see
Distribution of the strip's tree).

Cause and floor
---------------

The skew between two partitions has a floor that the top cannot remove. On the partition of this build alone (its
routed netlist and parasitics, the partition's constraints, a 20 ps clock transition at its pin), the latest
register's late arrival less the earliest register's early arrival is 78.2 ps at SS and 51.6 ps at FF (81.3 ps at SS
on the partition of release 1.1). Two partitions reach that figure when their pins see the same clock and share
everything above them. Unshared delay above the pins adds to it, by the 5% derates each way less what the early
analysis loses to the smaller pin capacitances. In release 1.1 two partitions parted at the comb's spine, and its legs
and taps came on top of the partition's own 81.3 ps.

A register of the top's own trees parts from the partitions at the centre, so its arrival, measured from the centre,
must lie inside the window that the partitions' registers span: its late arrival within 85 ps of their earliest early
arrival and its early arrival within 85 ps of their latest late one.

Trials at the tree stage
------------------------

The trunk was judged at the tree stage. ``make LEVEL=txs_top clock-tree-estimate`` runs the project's clock tree
script on the tree stage's netlist with the wires that placement estimates (``scripts/tree_estimate.tcl``), with the
partition's routed netlist and parasitics and the derates of the constraints, as the script reads the routed top.
A second script in a scratch folder (not in the repository) read the same session's late and early arrivals by
group, measured from the centre's output.

Six trials on the placed top of release 1.1, with that release's partition views (a scratch folder, one thread, the
tree stage up to the alignment), set the strip's tree. The means are those that the alignment reads at SS (each leaf's
latest register, late-derated), where the partitions read 487.3 ps:

.. list-table::
   :header-rows: 1

   * - trial
     - strip's tree, mean
     - strip's leaves
   * - feed from the centre to a top in the strip, four branch levels
     - 530.5
     - not read
   * - top beside the centre, four levels
     - 532.2
     - 519.3 to 572.3
   * - top beside the centre, three levels
     - 503.0
     - 491.4 to 525.1
   * - three levels, repeaters every 75 um from the top to each upper branch
     - 500.0
     - 487.6 to 531.1
   * - three levels, a hub in the strip and a driver for each half
     - 522.4
     - 511.8 to 563.0
   * - the same with BUFx24 drivers, buffers moved off macros by the nearest edge
     - 530.8
     - 519.1 to 564.7

Three levels with the top beside the centre spread least, 16 ps after the partitions, and was kept. In those
trials the centre drove the four partition pins directly, and their clock pins read 88.6 to 93.0 ps of slew.

Then on this build's partition, each through ``make LEVEL=txs_top cts``:

- Trial 1 left the strip 23 ps after the partitions. The stock alignment, which had no partition legs to delay any
  more, kept delaying the west tree towards the strip, and it was stopped.
- Trial 2 aligned only the top's trees to the partitions' view mean. The estimate read::

     FAIL  txs_top     skew core_clk SS func        107.3 ps from stream_dp_data[8]_reg/CLK to u_bulk_buffer.u_sram0.write_data[17]_reg/CLK, 24.6 ps of shared path credited (at most 100 ps)
     FAIL  txs_top     clock slew SS func           worst 92.9 ps, 8 of 47154 clock pins over 60 ps: u_stream3/core_clk_root/A 92.9, u_stream0/core_clk_root/A 91.4, ...

  Two partitions read 83.1 ps against each other. The west tree stood at the early edge of the window, since the views
  give the partition's insertion at a 10 ps clock transition and read it 24 ps under flat timing. About 230
  registers of the strip, the bulk SRAMs' write registers among them, came up to 21 ps past the late edge. In a
  scratch trial a branch buffer of such registers had been put above the SRAM, 80 um from them in the channel between
  the SRAMs.
- Trial 3 added a tap in each pair channel for the slew, moved clock buffers off a macro by its nearest edge, and
  aligned the trees 9 ps after the view mean (``CTS_TREE_OFFSET``). It stopped in the alignment with ``[ERROR
  EST-0104] inconsistent parasitics state``, which an estimate after each resizing cured (trial 4).
- Trial 4 read 105.7 ps: its alignment gave the strip, 5 ps early, a delay buffer that left it 11 ps late.
- Trial 5 keeps a delay buffer only where it brings the tree nearer. It is the design that was routed.

Trial 5 at SS, measured from the centre (late 193.1 ps, early 168.5 ps):

.. list-table::
   :header-rows: 1

   * - group
     - late arrival
     - early arrival
   * - each partition
     - 308.4 to 339.4
     - 258.8 to 289.5
   * - west tree (586 registers)
     - 312.8 to 325.9
     - 274.1 to 284.9
   * - strip tree (4,771 registers)
     - 302.2 to 348.4
     - 262.4 to 302.8

The taps put the four partition pins within 0.1 ps of each other, about 49 ps after the centre (late), and two
partitions read 80.6 ps against each other, 2.4 ps over the partition's floor. The partitions' registers came 10 ps
after the views' mean on average, against 24 ps in trial 2, whose pins saw some 90 ps of slew.
The window for the top's registers is a late arrival up to 343.8 ps and an early one from 254.4 ps. Registers of the
strip in the egress region at its north-east end stand up to 4.6 ps past its late edge (176 registers lie past 340
ps). They hang under the strip's farthest upper branch, which the tree's top reaches through five repeaters (the long
nets are halved twice and then repaired for slew) where three at the trunk's spacing would serve; that path was traced
in trial 4, whose tree differs only by the strip's delay buffer.

.. image:: txs_top_clock_trunk.png
   :width: 480

The core clock of trial 5 from the root to the partitions' taps and to the upper branches of the top's trees, clock
buffers as squares and each wire from a driver to a load drawn along x and then y. It was written from
``build/txs_top/cts.odb`` by ``DB=build/txs_top/cts.odb OUTPUT=trunk.txt openroad -exit flow/trunk_picture.tcl`` and
drawn by ``$PYTHON_EXE flow/trunk_picture.py trunk.txt runs/txs_top_clock_trunk.png``. The strip's way to its far
branches wanders through the channels, where its repeaters were moved off the partitions.

Routing of trial 5
------------------

Trial 5 was routed with ``make LEVEL=txs_top route`` (four threads). The global route had no overflow (419,716 um),
and its guides took the centre's net over ``u_stream1`` and ``u_stream2`` on M7, the only route for the H's branches;
the trunk's nets along the west band and the middle channel went on M4 and M5. Repair after the global route left
+15.0 ps of setup and +8.9 ps of hold on its estimates.
Detailed routing ended with no violations and no antenna violations, in 32 minutes (``build/txs_top/route.log`` of that
folder). The repair ECO and the steps after it were not run on this trial.

Distribution of the strip's tree
--------------------------------

Trial 5's arrivals, read by upper branch, showed the cause. The strip's top drove its 16 upper branches over long
nets, which the repeater pass had halved twice and the slew repair had cut again, so that three to five repeaters
stood between the top and a branch. The branches' inputs arrived between 337.6 and 394.7 ps (SS, late, placement
estimates). The balancing then sized the near branches down and hung delay buffers under them, which still left the
strip's registers 46 ps apart.

The strip's tree now reaches its upper branches through a distribution (``distribute_branches`` in
``flow/cts_top.tcl``). Its top stands one segment out from the centre on a feed to a hub among the branches, in
segments of at most ``CTS_FEED_SPACING``, and below the hub a buffer drives each half of the branches, then each
quarter, until a buffer drives at most four. Every part is split as often, so every upper branch sees the same number
of buffers. The arrivals then showed two more causes, each cured in the structure:

- The egress and credit registers stand in the floorplan's grid of about 57 by 95 um in the strip's north-east
  corner. Under the strip's tree their branch took 144 ps from its input to its registers, against about 125 ps for
  the others, with every buffer at its largest size. They now have a tree of their own, ``clock_core_egress``, which
  the alignment delays apart from the strip.
- The strip's registers west of the bulk SRAMs and those between them shared leaves and branches across SRAM 0 (a
  leaf 37 um from its branch, a branch 43 um from the one above it). The top's clustering now parts a group at a macro
  when each side holds a full group of loads (``split_loads`` in ``flow/cts_top.tcl``, which replaces the tree
  script's own for the top).

Trials 6 to 8 ran in a scratch folder on trial 5's placed top and partition, whose build folder was later replaced,
with ``flow/cts_top.tcl`` run as ``make LEVEL=txs_top cts`` runs it. Trials 9 to 11 ran on the partition of release
1.2, copied from the release build, and on one top built from commit 94fa4a3 through placement. Trial 9 ran through
``make LEVEL=txs_top cts`` in the build folder (commit c0a67a5), and trials 10 and 11 in scratch folders from its placed
database. The skew through the hierarchy is the clock tree script's at the tree stage.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - SS
     - FF
     - what the arrivals showed
   * - 6
     - distribution for the strip, one feed repeater
     - 102.3
     - not read
     - branch inputs 388.0 to 402.6 ps; the egress grid's branch 540.7 to 554.2 ps, the rest about 518
   * - 7
     - a tree for the egress grid; the feed of 190 um in three segments
     - 108.9
     - 81.4
     - egress tree 318.0 to 330.0 ps from the centre; the strip 14 ps after its target; SRAM 0's write registers at
       561.1 ps, behind the leaf across SRAM 0
   * - 8
     - groups parted at any macro; feed segments of up to 100 um
     - 97.9 (the tree step's own figure, through the views)
     - not read
     - the repeater pass split both 98 um segments, and the strip came 40 ps after its target; groups of one or two
       leaves got delay buffers that overshot (566 ps)
   * - 9
     - parted only with a full group each side; the top on the feed; segments of up to 90 um
     - 84.6
     - 65.0
     - every tree inside the partitions' window; two partitions set the figure
   * - 10
     - trial 9, the distribution's levels balanced as well
     - 84.6
     - 67.1
     - the strip 25.5 ps wide but 6 ps later, 2.7 ps inside the window's late edge against 5.1 ps
   * - 11
     - trial 9 with segments of up to 85 um
     - 85.3
     - 64.2
     - the top at 60 um and a repeater at 120 um on the strip's feed; the two pairs' clock pins 1.0 ps apart, against
       0.5 ps

Trial 9 at SS, measured from the centre (late 196.3 ps, early 171.4 ps):

.. list-table::
   :header-rows: 1

   * - group
     - late arrival
     - early arrival
   * - each partition
     - 307.7 to 348.3
     - 263.7 to 295.1
   * - west tree (595 registers)
     - 321.3 to 338.5
     - 281.5 to 296.2
   * - south tree (2 registers)
     - 328.7 to 329.7
     - 291.2 to 292.1
   * - strip tree (4,510 registers)
     - 311.3 to 343.6
     - 272.3 to 299.9
   * - egress tree (291 registers)
     - 326.6 to 334.4
     - 285.9 to 292.4

The window for the top's registers is a late arrival up to 348.7 ps and an early one from 263.3 ps, and the latest
register of the top's trees stands 5.1 ps inside it. The strip's upper branches received the clock between 381.6 and
396.2 ps, against 337.6 to 394.7 ps in trial 5. The partition of release 1.2 alone, with a 20 ps clock transition at
its pin, reads 81.9 ps at SS and 52.2 ps at FF (78.2 ps and 51.6 ps for trial 5's partition), and two partitions read
84.6 ps, the worst pair::

   PASS  txs_top     skew core_clk SS func        84.6 ps from u_stream1/u_staging.g_word[2].word[56]_reg/CLK to u_stream2/u_staging.g_word[0].word[90]_reg/CLK, 25.0 ps of shared path credited (at most 100 ps)
   PASS  txs_top     skew core_clk FF func        65.0 ps from u_stream1/u_staging.g_word[9].word[104]_reg/CLK to u_egress.merge_data[149]_reg/CLK, 16.1 ps of shared path credited (at most 100 ps)
   PASS  txs_top     clock slew SS func           worst 54.5 ps, 0 of 46991 clock pins over 60 ps

The shift mode read the same figures. In trial 9 the strip's first feed segment ended 89.6 um along its path, just over
90 um between the pins, and the repeater pass put a repeater halfway along it (``clock_core_center_repeat2``).
Trial 11 kept each segment under the repeater pass's 90 um, which put the strip's top 60 um out and a feed repeater
at 120 um, as many buffers as trial 9. Its trees stood as well inside the window (strip 310.0 to 342.3 ps, egress
328.9 to 336.7 ps), but with the centre's net changed (the top 60 um out in place of a repeater at 45 um) the clock
pins of streams 2 and 3 came 1.0 ps after those of streams 0 and 1 (248.3 and 247.3 ps), and two partitions read
85.3 ps. Trial 9's setting
was kept.

.. image:: txs_top_clock_distribution.png
   :width: 480

The core clock of trial 9 as in the picture above, with the feeds, hubs and splits of the distributed trees. It was
written from trial 9's ``cts.odb`` by ``flow/trunk_picture.tcl`` and drawn by ``flow/trunk_picture.py``, as above.
The egress tree's feed runs east along the middle channel and north along the strip to its hub in the egress grid. The
strip's top stands on the middle channel 90 um east of the centre, behind the repeater that the repeater pass added,
and drives the hub at the middle of the strip, whose two halves and four quarters stand among their branches.

Trial 9 was routed with ``make LEVEL=txs_top route`` (four threads). The global route had no overflow (414,158 um),
and detailed routing ended with no violations and no antenna violations in 47 minutes. On the extracted wires before
the repair ECO (``TOP_STAGE=route``) the skew through the hierarchy read 94.6 ps at SS and 55.4 ps at FF. The top's
trees came out about 23 ps earlier against the partitions than on the placement estimates (strip 282.5 to 309.8 ps
from the centre, partitions 298.8 to 339.7 ps), which is what the repair ECO's alignment is there for::

   PASS  txs_top     skew core_clk SS func        94.6 ps from u_bulk_buffer.base_pointer1[33]_reg/CLK to u_stream3/u_staging.g_word[0].word[90]_reg/CLK, 22.6 ps of shared path credited (at most 100 ps)

``make LEVEL=txs_top eco`` then delayed the west, south and strip trees by one buffer each (4 cells with the ring's,
then 3 resized on the routed wires), routed them with no violation, and left +71.4 ps of setup and +6.3 ps of hold.
On its extracted wires (``TOP_STAGE=eco``) two partitions set the figure again::

   PASS  txs_top     skew core_clk SS func        84.3 ps from u_stream1/u_staging.g_word[2].word[56]_reg/CLK to u_stream3/u_staging.g_word[0].word[90]_reg/CLK, 22.7 ps of shared path credited (at most 100 ps)
   PASS  txs_top     skew core_clk FF func        65.1 ps from u_stream1/u_staging.g_word[9].word[104]_reg/CLK to u_egress.merge_data[149]_reg/CLK, 15.1 ps of shared path credited (at most 100 ps)

Results
-------

Before: the release build's tree stage of trial 5's tree on the partition of release 1.2, read with the same scripts
from a copy of its ``cts.odb``, and ``make signoff`` at commit ed404f1 for release 1.1 (routed, extracted). After:
trial 9 at the tree stage, on the extracted wires of its route before the repair ECO, and after the repair ECO (build
folder ``/var/cache/txs/s11/clock/build``, logs in ``build/own_checks/tree_cts_A``, ``tree_route_A`` and
``tree_eco_A``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, routed
     - trial 5's tree, tree stage
     - trial 9, tree stage
     - trial 9, routed
     - trial 9, after the ECO
     - limit
   * - skew through the hierarchy, SS
     - 93.3 (14.2 credited)
     - 98.6 (24.6 credited)
     - 84.6 (25.0 credited)
     - 94.6 (22.6 credited)
     - 84.3 (22.7 credited)
     - 100 (target 85)
   * - skew through the hierarchy, FF
     - 69.0 (8.9 credited)
     - 74.5 (16.0 credited)
     - 65.0 (16.1 credited)
     - 55.4 (15.1 credited)
     - 65.1 (15.1 credited)
     - 100
   * - insertion, SS, earliest to latest register
     - 387.0 to 494.6
     - 429.9 to 553.2
     - 435.1 to 544.6
     - 389.0 to 506.3
     - 398.7 to 505.7
     - 600
   * - insertion, FF
     - 242.4 to 320.3
     - 269.6 to 360.2
     - 272.1 to 353.2
     - 249.8 to 320.2
     - 249.4 to 329.5
     - 600
   * - clock slew, SS / FF
     - 55.1 / 47.3
     - 51.9 / 44.3
     - 54.5 / 44.3
     - 51.9 / 43.6
     - 51.9 / 43.6
     - 60

Trial 5's tree read 89.5 ps at SS and 67.8 ps at FF at the tree stage on its own partition. At the tree stage of trial 9
the trunk reached the partitions' clock pins at 247.3 to 247.8 ps at SS (the tree step's own report), against the
trunk's budget of 300 ps, and the tree step's repair left +38.5 ps of setup and +8.5 ps of hold on the estimates.

What failed or was not run
--------------------------

- ``make LEVEL=txs_top clock-tree-estimate`` fails on this commit before it reads any clock, and failed the same way
  in the release build's tree stage::

     FAIL  txs_top     read                         8 drivers with loads and without all their parasitics: reset_core_rst_n_north_0/Y, reset_core_rst_n_north_1/Y, reset_core_rst_n_north_2/Y, reset_core_rst_n_south_5/Y, reset_core_rst_n_south_6/Y

  ``flow/reset_distribution.tcl`` gives each repeater and its output net the same name, and in the SPEF a node of such
  a net (``reset_core_rst_n_north_0:1``) reads as a pin of the instance. The figures of trials 6 to 11 come from a
  scratch copy of ``scripts/tree_estimate.tcl`` that renames those nets before it writes the netlist and the SPEF, with
  the clock tree script unchanged. The reset distribution is outside the clock tree files, so it was left as it is.
- The repair ECO (``flow/eco.tcl``) aligns the trees that it names, ``clock_core_west``, ``clock_core_south`` and
  ``clock_core_strip``, so the egress tree keeps the alignment of the tree stage. After the ECO of trial 9 it stood about 11 ps before the partitions' mean (301.4 to 310.0 ps late
  from the centre, partitions 298.1 to 339.0 ps), 7.5 ps inside the window's early edge. It is a partition
  file (the partition's repair stage runs it too), so it was left as it is.
- Finish, ``make clock-tree-txs_top`` and ``make flat-timing-txs_top`` on the finished top, sign-off and the ECO revision
  were not run on trial 9. Trials 10 and 11 were not routed.
- The tree stage reads slew on placement estimates of the clock wires (the average of M4 to M7).
