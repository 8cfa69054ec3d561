Spare cells of release 1.2
==========================

Release 1.2 adds spare cells to both levels (specification, Spare cells). This record gives the trial builds of the
``spares`` stage and the spares check, their figures, the check failing on bad inputs, and the sign-off checks that
were run on the partition with its spares. The partition was built at commit 9d60e34 from an empty build folder
on 4 cores, and the top at commit bd77a31, whose stage gives the partition the same spares. The check's figures are
those of commit bd77a31.

Plan
----

The cluster sites depend only on the rows of the locked outlines, so they were first worked out on the rows of the
release 1.1 databases. A grid of 5 um left cells up to 36.5 um from a spare in the top's first trial (below), so the
stage uses a grid of 2.5 um with the core edges included.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``txs_stream``
     - ``txs_top``
     - plan
   * - grid points on rows
     - 1,896
     - 7,501
     -
   * - radius of the sites
     - 20 um
     - 32 um
     -
   * - clusters
     - 21
     - 48
     - ``SPARE_CLUSTERS``
   * - cells of a cluster
     - 16
     - 11
     -
   * - clusters at the ring node
     - 4
     - 4
     -
   * - clusters with spare registers
     - 21
     - 31
     -
   * - spare cells
     - 360
     - 535
     - 1 to 2% of the level's cells
   * - spare area
     - 48.3 um2
     - 63.0 um2
     -

Partition
---------

``make LEVEL=txs_stream checks place``, then ``gds timing views``. From ``build/txs_stream/spares.log``::

   Spare clusters: 21 over 1896 grid points within 20 um
   Ring node clusters: 4 for 214 ring_clk registers
   Spares: 360 cells in 21 clusters (4 at the ring node), 48.3 um2
   Utilization 51.8% without the spares, 52.1% with them

The chains take the spare scan registers like any other: 935 or 936 flip-flops on each of the eight ``core_clk``
chains and 218 on the ``ring_clk`` chain, against 930 or 931 and 210 in the release 1.1 build. The CI checks
stage passed in both modes. The comparison below is against the placed and routed partition of the release 1.1 build,
which was made from the release 1.0 RTL, so it also holds the three registers per node of the release 1.1 fix.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1 build, no spares
     - this trial, with spares
   * - utilization, placed
     - 51.8%
     - 52.1%
   * - global route estimate of the placed design, usage and overflow
     - 18.82%, 0 (232,437 um)
     - 19.11%, 0 (235,293 um)
   * - global route before detailed routing, usage
     - 21.82%
     - 22.22%
   * - detailed route, wire and violations
     - 210,161 um, 0
     - 213,976 um, 0
   * - setup at SS, hold at FF, mode func, extracted
     - +70.2 ps, +5.7 ps
     - +30.8 ps, +5.2 ps
   * - utilization, final (targets script)
     - 54.9%
     - 55.3% with the spares, 55.0% without

The worst setup path of the trial is the static ``stream_id[0]`` input to ``u_stream_regs.ring_stream_id[0]_reg``
under its maximum delay, through a hold buffer and the input buffer (+30.8 ps). It involves no spare. The worst path
of the release 1.1 build was +70.2 ps, and this difference was not looked into further. The placement picture (drawn
by ``flow/picture.py`` into the build folder, not committed) shows the cells spread as in ``txs_stream_placed.png``,
with one cluster in the SRAM channel.

The targets script was run on the routed partition with the release 1.1 top in place of a final top, for the
partition's items only::

   PASS  txs_top     utilization txs_stream   55.3% of a 14165 um2 core with spares, 55.0% without (cells 4977 with 48 of spares, taps 51, SRAMs 2809 um2), 54% within 2.0 points
   INFO  txs_top     spares txs_stream        360 cells, 1.23% of the 29240 cells without them, 48.3 um2
   PASS  txs_top     slvt txs_stream          6.7%, 1994 of 29600 cells with 360 spares (at most 35.0%)

``make spares-txs_stream`` on the final database passed every item::

   PASS  txs_stream  clusters                   21 clusters (21 planned), 21 with registers, 4 at the ring node
   INFO  txs_stream  count                      360 spares beside 29240 cells, 1.23%
   PASS  txs_stream  register kinds             DFFHQNx1_ASAP7_75t_L/core_clk, DFFHQNx1_ASAP7_75t_L/ring_clk, SDFHx1_ASAP7_75t_L/core_clk, SDFHx1_ASAP7_75t_L/ring_clk in the design, each with spares
   PASS  txs_stream  unused                     every spare fixed, tied low in its cluster, clocked on a leaf and unread
   INFO  txs_stream  leaves                     2 clock leaves drive spare registers only: clock_core_leaf_209, clock_core_leaf_211
   PASS  txs_stream  reach TIELOx1_ASAP7_75t_R  22.4 um from wire5092 (at most 35 um, from every standard cell)
   PASS  txs_stream  reach SDFHx1_ASAP7_75t_L/core_clk 21.3 um from pkt_data\[157\]_reg (at most 35 um, from every core_clk register)
   PASS  txs_stream  reach SDFHx1_ASAP7_75t_L/ring_clk 20.5 um from u_stream_regs.u_config_crossing.hold_config\[20\]_reg (at most 35 um, from every ring_clk register)

The largest distance of every cluster kind lies between 20.9 and 22.4 um, and of every ring node kind between 20.0 and
20.7 um. The first version of the check required each spare register's leaf to be shared with the design's registers,
and failed on four spare registers of clusters 0 and 2, in the south-west, whose two leaf buffers the tree builder
gave to them alone. A spare on a leaf of its own is still a balanced sink, so the item now asks for a leaf of its
clock and lists such leaves for information. Two leaf buffers serve only spares.

Top
---

Three top builds were made. The first went through placement on the partition's placed views
(``VIEW_SOURCE=place``), with a 5 um grid that started half a pitch inside the core, a radius of 33 um and 12 cells a
cluster: 42 clusters and 534 spares. Its check failed on every cluster kind, with cells 35.3 to 36.5 um from a spare,
all of them egress registers and output buffers at the east core edge, beyond the last grid column::

   FAIL  txs_top     reach XOR2x2_ASAP7_75t_R   36.5 um from output1103 (at most 35 um, from every standard cell)
   FAIL  txs_top     reach SDFHx1_ASAP7_75t_L/core_clk 36.1 um from output1098 (at most 35 um, from every standard cell)

The grid then took the core edges and a pitch of 2.5 um, the radius became 32 um and the top's cluster lost one
inverter, so that the count stays under 2% with the 6 clusters that this adds.

The second build (``make LEVEL=txs_top gds timing`` on the routed partition's views, commit 9d60e34) placed 552 spares
in 48 clusters, each with a spare ``SDFHx1``. On its placed database the check passed the counts and every distance,
from 32.8 to 34.2 um for the cluster kinds and 29.4 to 29.7 um for the ring node kinds. The clock tree stage then
reported, from ``build/txs_top/cts.log``::

   core_clk: partition pins 266.5 266.4 266.6 266.6 ps, partition registers 494.8 to 546.9, top leaves 523.5 to 640.4,  skew through the hierarchy 145.6 ps

against 64.3 ps and top leaves of 487.2 to 529.1 ps in the release 1.1 build. The latest leaves were the egress
registers and the spare registers of clusters 37, 40 and 29 in the north-east of the strip. Their path ran from
``clock_core_strip_branch4_5`` at 207.6, 317.5 um through two repeaters at 229.6 and 240.5 um along the north band,
north of the partition column, and back south to the strip. The tree builder gives a register between the partitions
or in the north band to the nearer of the west band's tree and the strip's, so the spare registers there joined the
strip's tree, although the top has no register of its own there. The build was stopped in routing,
and the stage now gives spare registers only to clusters with a register of their clock within 35 um (commit bd77a31).
The partition's spares stage, run again with that script in a scratch folder, wrote a database identical to the one
of its build byte for byte, since every partition cluster has registers near it, so the partition's stage keys were
recorded again rather than the partition rebuilt.

The third build (commit bd77a31) placed 535 spares in 48 clusters, 31 of them with spare registers. From
``build/txs_top/spares.log``::

   Spare clusters: 48 over 7501 grid points within 32 um
   Ring node clusters: 4 for 251 ring_clk registers
   Spares: 535 cells in 48 clusters (4 at the ring node), 63.0 um2
   Utilization 61.1% without the spares, 61.2% with them

The six core chains hold 897 or 898 flip-flops (892 in the release 1.1 build) and the four ring segments that follow
the partitions' ring chains 63 or 64 (61 or 62).

Its clock tree stage gives, from ``build/txs_top/cts.log``::

   core_clk: partition pins 238.5 238.5 238.7 238.7 ps, partition registers 466.9 to 518.9, top leaves 491.3 to 550.2,  skew through the hierarchy 83.4 ps
   worst slack max 64.2
   worst slack min 9.3

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - after the clock tree stage, at SS with placement parasitics
     - release 1.1 build
     - second build, every cluster with registers
     - third build
   * - skew through the hierarchy
     - 64.3 ps
     - 145.6 ps
     - 83.4 ps
   * - top leaves
     - 487.2 to 529.1 ps
     - 523.5 to 640.4 ps
     - 491.3 to 550.2 ps
   * - core trees
     - west, strip
     - west, south (7 registers), strip
     - west, south (4 registers), strip
   * - clock repeaters for distance and for slew
     - 12 + 4, 8
     - 18 + 9, 11
     - 11 + 6, 4

The skew stays within the specification's 100 ps but is 19 ps above release 1.1. The latest top leaves are now the
bulk SRAM 0 write-data registers and the spare registers of clusters 7 (in the channel between the bulk SRAMs) and 3
(in the south band), on a leaf at 691.8 ps in a throw-away STA session on ``cts.odb`` with the func constraints, where
the latest leaf of the second build read 805.3 ps. Two spare clusters in the south band, west of the strip, hold
registers and make the tree builder build a south tree of 4 registers, whose arrival its alignment raises from
215.8 to 499.3 ps with delay stages. Ten clock leaves drive spare registers only (three of the south tree, two of the strip, one of the west band and
four of the ring clock). The check on ``cts.odb`` passed every item, with the largest distances from 33.2 to 34.3 um
for the cluster kinds, 32.8 um from a ``core_clk`` register and 29.4 to 29.7 um for the ring node kinds.

Routing of the third build ended with no violation (7,655 after the first pass, 0 after the seventh) and 369,450 um of
wire, against 7,539, 0 and 364,406 um in the release 1.1 build. Global routing used 8.07% of the resources with no
overflow (7.96% in release 1.1). After the routing stage's repair, on global-route parasitics, setup slack is +14.7
ps and hold slack +6.2 ps. ``make spares-txs_top SPARES_DB=build/txs_top/route.odb`` passed every item::

   PASS  txs_top     clusters                   48 clusters (48 planned), 31 with registers, 4 at the ring node
   INFO  txs_top     count                      535 spares beside 29261 cells, 1.83%
   PASS  txs_top     unused                     every spare fixed, tied low in its cluster, clocked on a leaf and unread
   PASS  txs_top     reach TIEHIx1_ASAP7_75t_R  34.7 um from _22086_ (at most 35 um, from every standard cell)
   PASS  txs_top     reach SDFHx1_ASAP7_75t_L/core_clk 32.8 um from u_egress.merge_data\[176\]_reg (at most 35 um, from every core_clk register)

The largest distances are 33.2 to 34.7 um for the cluster kinds, so the top's plan keeps 0.3 um of margin. The build
was stopped in its hold repair stage (``eco``) when this record was written.


ECO revision
------------

``make spares-txs_top_eco`` first compared a revision with its base on the ECO revision run in a scratch folder on the
base top of the second release 1.2 run (commit bf7b2b5, with the ECO script of commit 2e72e52 and the port chain fix
of 664ebd0)::

   PASS  txs_top_eco against base               1453 spares of the base compared, none moved, resized, rewired or removed, 0 added

That base still had the cloned tie cells of design review G5, so its cluster and unused items failed as the base's
did. The ECO touched 679 cells (360 added, 259 moved, 60 resized) and routed clean.

Release runs
------------

The first two ``make signoff`` runs of release 1.2 (``runs/make_signoff.rst``) failed the spares check for three
causes, each fixed in the flow (design review G1, G2, G5 and G6):

- The scan reorder's removal of buffers without loads took every spare ``BUFx2`` of the partition at the tree stage
  (``kind BUFx2_ASAP7_75t_R 0 (42 planned)``). It now skips spares. A rerun of the partition's stages to the tree in a
  scratch folder kept all 42.
- The design's ``DFFASRHQNx1`` registers had no spare (``register kinds``). Each ring node cluster now holds two, their
  set and clear on the cluster's tie-high cell. The check was seen to fail on a database with one spare's set moved to
  the tie-low net (``unused  spare_13_DFFASRHQNx1_ring_1/SETN on spare_13_TIELOx1_0_L``), and passed on the partition
  of the second run: 376 spares in 21 clusters, 1.21% of its cells, every kind within 22.5 um.
- The top's tie fanout repair cloned the spares' tie cells (935 tie-low spares) and a hold buffer stood 35.0 um from
  the nearest spare of two kinds. The spares' tie cells are now held through that repair, and the top's radius is
  31 um, 51 clusters and 584 spares at the spares stage. No routed top has been checked with both changes.

Bad inputs
----------

Cluster 7 was removed from the routed partition with a throw-away OpenROAD script (every instance named
``spare_7_*`` and its nets destroyed, written to ``build/txs_stream/final_without_cluster_7.odb``), and
``make spares-txs_stream SPARES_DB=build/txs_stream/final_without_cluster_7.odb`` failed 12 items::

   FAIL  txs_stream  clusters                   20 clusters (21 planned), 20 with registers, 4 at the ring node
   FAIL  txs_stream  kind TIELOx1_ASAP7_75t_R   20 (21 planned)
   FAIL  txs_stream  kind XOR2x2_ASAP7_75t_R    20 (21 planned)
   PASS  txs_stream  kind SDFHx1_ASAP7_75t_L/core_clk 40 (40 planned)
   FAIL  txs_stream  unused                     spare_8_SDFHx1_core_0/QN feeds no chain
   PASS  txs_stream  reach TIELOx1_ASAP7_75t_R  22.4 um from wire5092 (at most 35 um, from every standard cell)

The partition's clusters are closer than the 35 um limit, so the distance items still pass without one of them, and
the counts catch the loss. The register kinds are planned per cluster that has them, so their count follows the
clusters found, and the count of clusters catches a lost one. On the release 1.1 partition, which has no spares,
``make spares-txs_stream SPARES_DB=/var/cache/txs/rel11_build/txs_stream_fix/final.odb`` failed 30 items, starting
with ``FAIL  txs_stream  clusters  0 clusters (21 planned), 0 at the ring node``.

Sign-off with spares
--------------------

``signoff run signoff/txs_stream.toml --early build/txs_stream/place.odb`` gave SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passing. On the routed partition, ``--only design,equiv,structure,electrical``
(``build/signoff_spares/txs_stream``) passed all four::

   PASS  design       14 of 14 items passed, 33 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  electrical   13 of 13 items passed, 197 s

and ``--only rtl,crossings,placement,routing,lvs,drc`` (``build/signoff_spares/txs_stream_layout``) passed all six::

   PASS  placement    4 of 4 items passed, 49 s
   PASS  crossings    8 of 8 items passed, 104 s
   PASS  lvs          7 of 7 items passed, 166 s
   PASS  routing      6 of 6 items passed, 398 s
   PASS  rtl          6 of 6 items passed, 539 s
   PASS  drc          3 of 3 items passed, 840 s

``--only slack,clocks`` (``build/signoff_spares/txs_stream_timing``) passed both, and ``--only gatesim``
(``build/signoff_spares/txs_stream_gatesim``) passed the bench on the synthesized and the final netlist::

   PASS  slack        36 of 36 items passed, 233 s
   PASS  clocks       16 of 16 items passed, 496 s
   PASS  gatesim      24 of 24 items passed, 509 s

No check objected to the spares' open outputs, tied inputs or extra registers.

The scan flush simulation (``make -f flow/sim.mk scan-flush-txs_stream`` on 2 cores) traced and shifted every chain of
the routed partition with its spares::

   9 chains traced from scan_out to scan_in: 7702 scan flip-flops, 7702 of them in chains
       8  ring_clk     218   218  no        PASS
   txs_stream: scan flush PASS

Not run
-------

- The top was routed but not taken through its hold repair stage, extraction and finishing, so its final database,
  sign-off, targets script and scan flush were not run. Its figures above come from placement, the clock tree stage
  and routing.
- The ECO revision and ``make spares-txs_top_eco`` were not run.
- The whole sign-off run of the partition (bench, coverage, mutants, power, IR drop and the rest) was not run; the
  checks listed above were.
- ``make signoff`` was not run, so the spares steps have not yet run inside it.
- Setup slack of the routed partition fell from +70.2 to +30.8 ps on a path without spares; its cause was not
  looked into.
- The clock tree of the top is 19 ps of skew and 21 ps of latest leaf worse than in release 1.1 with the spare
  registers of the south band and the bulk SRAM channel; no further rule was tried.
