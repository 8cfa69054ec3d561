Top scan pins beside the northern partitions
============================================

The top's 42 ``scan_in`` and ``scan_out`` pins stood on the south edge. A partition's scan pins are on its east edge,
at its south end or, where it is mirrored, at its north end, so the chains of streams 2 and 3 reached the south pins
through feed-throughs of about 250 and 330 um: up the strip's west edge and along the south band, with a repeater
every 100 um. The top on the scripts of commit 2174612 (``make signoff`` record, section Top on the final scripts)
read::

   FAIL  slack        35 of 37 items passed
         -6.0 ps from scan_in[40] to u_stream3/scan_in[7], 3 of 12,430 endpoints (mode func, SS)
   FAIL  setup SS func                WNS -46.7 ps, TNS -234.6 ps, 7 of 74544 endpoints negative

Flat timing gave the whole path of the worst input: 445 ps of outside budget, four feed repeaters of 72 to 96 ps each
(``scan_feed_160`` to ``scan_feed_163``, 1066.2 to 1322.7 ps), then the partition's own input buffer and hold buffers
to ``u_stream3/pkt_data[228]_reg/SI`` at 1509.0 ps, against 1463.6 ps required.

Fix
---

The scan pins of stream 2 (bits 24 to 32) moved to the west edge, into the channel between streams 1 and 2 that its
scan pins face, and those of stream 3 (bits 33 to 41) to the north edge, in its west half, which the ECO revision leaves
free (``flow/pins/txs_top.pins``). The pins of the top's own chains and of streams 0 and 1 stay on the south edge. The
stitch and the feed-through step follow the pins by location, so no script changed; the floorplan check holds the new
sides (``scripts/check_floorplan.tcl``, seen to fail on the old pins with 36 misplaced). The interface document (Scan),
the integration notes (pin edges) and the specification (Top outline) give the new edges.

The top was rebuilt from its floorplan on the scripts of commit 2d721fa, with the partition of the clean-checkout run
(commit 46d7393) in a fresh clone, on six cores; its global and detailed routing ran with the router's range raised to
M8 (:doc:`txs_top_routing_over_partitions`). Stream 3's inputs now reach their partition pins from the north band
without a repeater (about 130 um), and stream 2's run through their channel with two.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (top on scripts of 2174612)
     - after (top on scripts of 2d721fa)
   * - flat timing, setup SS func
     - -46.7 ps, 7 endpoints
     - +22.3 ps
   * - flat timing, hold FF func
     - +2.7 ps
     - +5.4 ps
   * - ``scan_in[40]`` to ``u_stream3/pkt_data[228]_reg``, flat
     - -45.4 ps
     - +288.1 ps
   * - scan feed repeaters
     - 168 on 72 nets
     - 86 on 72 nets
   * - sign-off setup, mode func, SS
     - -6.0 ps
     - +22.3 ps
   * - sign-off hold, FF
     - +6.6 ps
     - +7.1 ps

The new flat path::

   445.0  910.7 v input external delay
    58.0  970.5 v input893/Y (BUFx4_ASAP7_75t_R)
    78.4 1048.9 v u_stream3/hold5222/Y (BUFx2_ASAP7_75t_R)
          1173.3 v u_stream3/pkt_data[228]_reg/SI (SDFHx1_ASAP7_75t_L)
                            288.1   slack (MET)

Skew through the hierarchy in the same run (own clock tree script, with the partition of commit 46d7393) was 117.5 ps
at SS and 80.1 ps at FF; its worst pair is now two partition registers, which the partition's own tree decides
(:doc:`txs_stream_clock_tree`).

Stream 1 with the rewritten views
---------------------------------

The partition's views were then rewritten with derated setup and hold tables and the real transitions at their pins
(:doc:`view_correlation`), and the top was rebuilt from its tree stage on the rebuilt partition
(:doc:`txs_top_clock_hierarchy`). Before its ECO, on the extracted wires, one scan output of stream 1 missed, still
through the south feed-throughs::

   25.4   89.8  591.1  791.0 v u_stream1/scan_out[0] (txs_stream)
   14.9   18.8   86.4  877.4 v scan_feed_17/Y (BUFx12f_ASAP7_75t_L)
   21.2   15.8   64.2  941.6 v scan_feed_18/Y (BUFx12f_ASAP7_75t_L)
    5.3   31.7  132.1 1073.6 v output1192/Y (BUFx4_ASAP7_75t_R)
                      -26.9   slack (VIOLATED)

The worst scan slack of each partition there was:

.. list-table::
   :header-rows: 1

   * - partition
     - scan pins
     - ``scan_out``
     - ``scan_in``
   * - stream 0
     - south
     - +69.2
     - +194.8
   * - stream 1
     - south
     - -26.9
     - +150.2
   * - stream 2
     - west channel
     - +61.1
     - +220.0
   * - stream 3
     - north
     - +141.5
     - +313.2

Stream 1 is mirrored, so its scan pins face the same channel as stream 2's, and its pins moved there too (commit
ff7c27e). The top on that pin order is the next run.

The top on that pin order (:doc:`txs_top_clock_hierarchy`, last section) passes flat timing: setup +38.7 ps at SS
with the worst scan path no longer in the list, hold +4.6 ps at FF after the ECO's second hold round.
