Top clock tree and routing
==========================

``make LEVEL=txs_top gds timing`` from the placed top, with the partition's views and GDS from its routed and ECO'd
database. The top's own stage scripts are ``flow/scan_stitch_top.tcl``, ``flow/cts_top.tcl`` and ``flow/gds_top.py`` (since merged into ``flow/gds.py``);
global and detailed routing, the ECO, fill and timing are the partition's stages. Three rounds ran: a first on interim
partition views, ``next`` on the final views, and ``third`` with the IR fix below.

Scan
----

The top's 5,352 core flip-flops form six chains of 892 by location (4% under the partition's 930). Each chain runs
north through the west half of its stripe and back south through the east half, so that both ends stand near their
south pins: in the first round the snake ran the whole stripe, and chain 2 ended in the north-east of the strip, 330
um from its pin (-687 ps at global route). The 245 ring flip-flops are split by location into four segments of 61,
61, 61 and 62, each appended after a partition's ``scan_out[8]`` (ring chains of 270 or 271). After the tree the
chains are reordered by clock leaf, which leaves 757 steps between leaves.

Clock tree
----------

The global router takes no wire over the partitions on any layer, although their abstracts block only M1 to M6. In
the first round the H's legs over the partitions went round through the strip and the west band, and the partition
clock pins arrived at 612 to 631 ps instead of the 264 ps estimated at placement. No clock net crosses the partition
column now. Each clock runs north along the west band to the middle channel; from there a comb of two equal legs runs
along the band to the two pair channels and east along each to a tap, which drives the two clock pins that face it.
The top's own registers hang on trees that stay off the column: the west band (586 registers, three branch levels)
and the strip (4,770, four levels), both fed from the comb's trunk in the middle channel; the south band holds no
core register. The ring registers, 223 of 249 in the strip, hang on a tree fed from the ring comb's trunk. The
partitions' insertion comes from their slow view, and delay buffers ahead of each tree, or ahead of the comb's legs,
bring every group to the latest within half a delay buffer.

.. list-table:: core_clk at SS, placement parasitics, derated, round ``third``
   :header-rows: 1

   * - figure
     - value
   * - partition clock pins
     - 237.2 to 237.4 ps
   * - partition registers (pin plus the view's 222.0 to 293.7 ps)
     - 459.2 to 531.1 ps
   * - top registers
     - 493.1 to 521.1 ps
   * - skew through the hierarchy
     - 71.9 ps
   * - clock slew, core and ring
     - 35.6 and 41.0 ps

Scan feed-throughs
------------------

The 72 nets between the south scan pins and the partitions' east scan pins run along the south band and up the
strip's west edge, with a ``BUFx12f`` every 100 um on that path (``FEED_BUFFER``, ``FEED_SPACING``), kept from repair
by ``dont_touch``; placement's buffers on the straight line over the partitions are removed first. The partition's
``scan_out`` arcs use its whole 667 ps outside budget, which leaves about 220 ps for up to 550 um of wire: stream 3's
``scan_out[0]`` to ``scan_out[33]`` stays the worst path.

IR drop
-------

The first sign-off of the top read 5.7% on VDD and 3.4% on VSS, against 1.5%. The rows next to a partition's halo
ended within the halo, where the M5 straps are trimmed, so their rails had via stacks only at the channel's ends:
channel 2/3 had 25 of them against 79 in channel 1/2. The rows now end half a micron beyond the straps' halo, and the
M7 straps stand 5.4 um apart instead of 10.8, since each partition draws about 41 mA through the vias where M7 crosses
its M6 pins.

.. list-table:: slack at SS (ps)
   :header-rows: 1

   * - round and step
     - setup WNS
     - setup TNS
     - hold WNS
   * - first, extracted before the ECO
     - -103.7
     - -687.4
     - -2.0
   * - next, after the tree
     - -25.5
     - -50.2
     - +8.3
   * - next, global route after repair
     - -36.5
     - -36.5
     - +8.6
   * - third, after the tree
     - -34.3
     - -57.6
     - +8.6
   * - third, global route before repair
     - -54.8
     - -113.2
     - -13.3

Global routing had no overflow in any round (8.7% of resources in ``third``). Detailed routing of the first round
went from 7,883 violations to 0 in four passes (27 minutes); the first round's fill gave 61.7% utilization of the
116,472 um2 core.

Round ``third`` was stopped during its global route's repair, before detailed routing, so its IR fix is not yet
measured. Sign-off of the first round failed on slack (``output_setup`` at SS, -98.7 ps, stream 3's ``scan_out[0]`` to
``scan_out[33]``, 12 of 330 endpoints) and IR drop. No sign-off run of round ``next`` is recorded here. The top's later full sign-off runs, ``make
signoff`` in a fresh clone of commit 46d7393 and ``signoff run signoff/txs_top.toml`` on the top built with the scripts
of commit 2174612, are recorded in :doc:`make_signoff`. Not checked here: DRC, LVS and flat timing through the
hierarchy.

.. image:: txs_top_routed.png
   :width: 450

The picture is replaced by each recorded final run; it now shows the base top of release 1.2's third ``make signoff``
run (:doc:`make_signoff`), not the runs of this record.
