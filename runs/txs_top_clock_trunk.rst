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
of the hierarchy parts from every other at the centre or below it. The ring clock keeps its comb.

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

Results
-------

Before: ``make signoff`` at commit ed404f1 (routed, extracted). After: trial 5 at the tree stage (commit fcb4f11,
build folder ``/var/cache/txs/s11/clock/build``, logs in ``build/own_checks/tree_cts/``), placement estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, routed
     - trunk, tree stage
     - limit
   * - skew through the hierarchy, SS
     - 93.3 (14.2 credited)
     - 89.5 (24.6 credited)
     - 100 (target 85)
   * - skew through the hierarchy, FF
     - 69.0 (8.9 credited)
     - 67.8 (16.0 credited)
     - 100
   * - skew between two partitions, SS
     - 93.3
     - 80.6
     -
   * - insertion, SS, earliest to latest register
     - 387.0 to 494.6
     - 427.3 to 541.4
     - 600
   * - insertion, FF
     - 242.4 to 320.3
     - 269.8 to 353.7
     - 600
   * - clock pin to partition clock pin, SS, tree stage
     - 236.9 to 237.2
     - 241.7 to 241.8
     - 300 (budget)
   * - clock slew, SS / FF
     - 55.1 / 47.3
     - 59.5 / 52.8
     - 60

The worst pair of trial 5::

   PASS  txs_top     skew core_clk SS func        89.5 ps from u_stream1/u_staging.g_word[15].word[31]_reg/CLK to egress_data[92]_reg/CLK, 24.6 ps of shared path credited (at most 100 ps)
   PASS  txs_top     clock slew SS func           worst 59.5 ps, 0 of 47304 clock pins over 60 ps

Routing
-------

Trial 5 was routed with ``make LEVEL=txs_top route`` (four threads). The global route had no overflow (419,716 um),
and its guides took the centre's net over ``u_stream1`` and ``u_stream2`` on M7, the only route for the H's branches;
the trunk's nets along the west band and the middle channel went on M4 and M5. Repair after the global route left
+15.0 ps of setup and +8.9 ps of hold on its estimates.
Detailed routing ended with no violations and no antenna violations, in 32 minutes (``build/txs_top/route.log`` of that
folder). The repair ECO and the steps after it were not run on this trial.

What failed or was not run
--------------------------

- The target of 85 ps at SS is not met at the tree stage: 89.5 ps, set by the strip's north-east registers. The next
  step is a strip distribution that reaches every upper branch in as many stages, not a trim.
- The repair ECO (``flow/eco.tcl``), finish, ``make clock-tree-txs_top``, ``make flat-timing-txs_top`` and the ECO
  revision were not run on the new tree in the time given.
- The repair ECO aligns the trees again on extracted wires and names the partitions' legs ``clock_core_leg_0`` and
  ``clock_core_leg_1``, which no longer exist. Should it find the partitions more than 10 ps early, it would stop. It is
  a partition file (the partition's repair stage runs it too), so it was left as it is.
- The tree stage reads slew on placement estimates of the clock wires (the average of M4 to M7). The partitions' pins,
  driven from the centre without taps, read 89 to 93 ps; the routed wires were not measured for that case.
- Setup and hold at the tree stage after repair: +27.0 ps and +8.8 ps (``build/txs_top/cts.log``), on estimates.
