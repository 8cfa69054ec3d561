Top global routing over the partitions
======================================

The top's global router takes no wire over the four partitions on any layer, although the partition's abstract blocks
only M1 to M6 and the top routes up to M7. This record gives the cause, the router's capacity over a partition layer
by layer, and a change to ``flow/route.tcl`` that opens M7 over the partitions. It was tested at global route only.

Every run started from the top's clock-tree database (``cts.odb``) and partition views of the build on the scripts of
commit 5e8339a, with the commands of ``flow/route.tcl`` and ``open_corners`` from ``flow/corners.tcl``, in OpenROAD 26Q2
on one or two threads. The unchanged run repeats that build's own global route exactly (430,921 um, 22 overflow
iterations). No detailed routing was run.

Cause
-----

The abstract (``write_abstract_lef -bloat_occupied_layers``) has one obstruction per layer from M1 to M6 over the whole
232.416 x 66.42 um outline and nothing on M7. The partition's supply pins are on M6. The top has no routing obstruction
or blockage of its own (the block holds none), ``MACRO_HALO`` only feeds ``tapcell`` and ``pdngen``, and no script sets
a region adjustment.

The global router treats the layer just below its top routing layer specially. When a block's obstructions reach that
layer, the router copies them onto the top layer, because a layer with the block below it and the end of the range
above it is taken to be out of reach of any via (``GlobalRouter::extendObstructions`` in the OpenROAD source). Here the
obstructions end on M6 and ``ROUTING_TOP_LAYER`` is M7, so M7 is blocked over each partition as completely as M1 to M6.
A vertical M7 wire over a partition needs no via there, so that rule removes tracks that the top could use.

The source read was a 2025 revision of OpenROAD, not that of the installed binary, so the behaviour was confirmed on the
installed tool. With 19 signal nets left in a scratch copy, M7 over ``u_stream1`` stays blocked when every M7 strap is
removed, and is open as soon as the router's top layer is M8:

.. list-table:: M7 tracks free across the middle gcell row of ``u_stream1`` (3,625 tracks, 407 gcells)
   :header-rows: 1

   * - router's top layer, M7 straps, ``ROUTING_ADJUSTMENT``
     - free
   * - M7, straps, 0.25 (as built)
     - 0
   * - M7, straps removed, 0.25
     - 0
   * - M8, straps removed, 0
     - 1,357
   * - M8, straps, 0
     - 1,160
   * - M8, straps removed, 0.25
     - 1,014
   * - M8, straps, 0.25 (the change below)
     - 865

Even with M8 as the top layer, the router halves M7 over the partitions. It counts M7 as a transition layer, since the
M7 shape of ``VIA67`` is 54 nm long against the 64 nm pitch (above its 0.8 ratio), and halves such a layer over the
obstructions of the layer below. Per 0.57 um gcell that blocks 5 of 9 tracks. The M7 straps at 5.4 um (two 0.544 um
straps a pitch) and the uniform 25% adjustment then take the rest of the reduction shown above.

The router's own lines, unchanged and changed:

.. code-block:: text

   [INFO GRT-0021] Max routing layer: M7
   M7         Vertical      1237334        839385          32.16%

   [INFO GRT-0021] Max routing layer: M8
   M7         Vertical      1776038       1241209          30.11%
   M8         Horizontal    2612995             0          100.00%

Capacity per layer over a partition
-----------------------------------

Figures are from the router's gcell grid after global routing of all 30,537 nets. Usage counts the router's blockage
and its wires. Vertical layers are summed across the middle gcell row of ``u_stream1`` (232.4 um), horizontal ones up
the middle gcell column (66.4 um). The other three partitions give the same figures within 16 tracks. The channel
between streams 1 and 2 is given for comparison.

.. list-table:: tracks free over ``u_stream1``, out of all tracks on the layer
   :header-rows: 1

   * - layer
     - tracks
     - free, as built
     - free, with the change
     - free in channel 1/2, with the change
   * - M5 (vertical)
     - 4,833
     - 0
     - 0
     - 3,320
   * - M6 (horizontal)
     - 1,024
     - 0
     - 0
     - 105 of 178
   * - M7 (vertical)
     - 3,625
     - 0
     - 849
     - 1,909
   * - M8 (horizontal)
     - 820
     - not in the range
     - 0
     - 0

Over the whole of ``u_stream1``, M7 has 2.09 free tracks per gcell of 8.91 with the change and none as built.

Change and test
---------------

The proposed change to ``flow/route.tcl`` gives the global router, at a level with partitions, the layer above
``ROUTING_TOP_LAYER`` with an adjustment of 1.0, so that no wire is placed on it and M7 is no longer the router's top
layer. The range goes back to M2 to M7 before the database is saved, and ``detailed_route`` is given
``-top_routing_layer`` so that it keeps to M7 as well. M8 above the top belongs to the chip's straps, so the top must
not take it. The partition's run is unchanged apart from the explicit top layer (M6) of its detailed route.

The changed script was run up to ``save_design global_route``, repair included:

.. list-table:: top global route, same database
   :header-rows: 1

   * - figure
     - as built
     - with the change
   * - overflow iterations of the first global route
     - 22
     - 2
   * - total wirelength
     - 430,921 um
     - 425,613 um
   * - M7 demand
     - 14,732 (1.76%)
     - 25,969 (2.09%)
   * - overflow
     - 0
     - 0
   * - nets over a partition (M7 / other layers)
     - 0 / 0
     - 32 / 0 (1,997 um on M7)
   * - wires on M8
     - none
     - none
   * - setup WNS / TNS before repair (ps)
     - -25.3 / -127.7
     - -26.0 / -131.1
   * - slew repair
     - 41 violations, 72 buffers
     - 18 violations, 27 buffers
   * - hold buffers
     - 426
     - 403
   * - after repair: setup WNS / TNS, hold WNS (ps)
     - +14.4 / 0.0, +7.0
     - +14.3 / 0.0, +9.4

The 32 nets that now cross are straight north-south runs over ``u_stream0``, ``u_stream1`` or ``u_stream3``. They
include the buffered ``ring_out_data`` and ``ring_in_data`` bits, the ends of top scan chains at the south ``scan_out``
pins and one scan link between two top registers. No clock net crosses, because this database holds the comb along
the west band. The saved database reads M2 to M7 as its routing layers again.

Open points
-----------

The change makes M7 over the partitions available to the router. It does not bring the H back. ``flow/cts_top.tcl``
still builds the comb off the partition column, and the scan feed-throughs still follow the path and ``dont_touch``
repeaters that it places along the south band and the strip. To use M7, the tree script must run the trunk's vertical
legs over the column and the feed path must be planned over it. Neither was tried.

The ECO stage (``flow/eco.tcl``) opens its own incremental global route on the M2 to M7 range of ``open_corners``, and
so does the placement estimate (``flow/route_estimate.tcl``). A net that either of them routes is still kept off the
partitions until the same setting is given there.

The change was then taken into ``flow/route.tcl``. The installed detailed router refuses ``-top_routing_layer``
(``[ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.``), so the detailed route
keeps the range that ``set_routing_layers`` restores before the database is saved. The top with the scan pins of
:doc:`txs_top_scan_pins` was routed with it from its tree stage: the global route had no overflow (wirelength 416,937
um), and the detailed route ended with no violation after its fifth pass and wrote no wire on M8 (``Total wire length
on LAYER M8 = 0 um``). The ECO stage's reroute of that top also ended with no violation.

That top's full sign-off run (``signoff run -j 2 signoff/txs_top.toml`` in the clone of :doc:`txs_top_scan_pins`)
passed the layout checks::

   PASS  lvs          7 of 7 items passed, 1855 s
   PASS  routing      6 of 6 items passed, 3695 s
   PASS  ir           2 of 2 items passed, 4327 s
   PASS  drc          3 of 3 items passed, 7461 s
   SIGNOFF FAIL txs_top (not signed off): 27 passed; failed: slack, levels; open: record; not applicable: frozen, antenna, rebuilt, faults

``slack`` failed only on a pending row that no path matched any more, and ``levels`` for want of the partition's own
report beside it. The top later built with stream 1's pins moved passed DRC, LVS, routing and IR drop as well
(:doc:`txs_top_clock_hierarchy`).
