Runs
====

Every run that decided something has a record beside this table. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and the locked 33 ps setup uncertainty. Placement timing uses ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - :doc:`first_synthesis`
     - both
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 6,712 um2 partition, 8,500 um2 top (cells and SRAMs)
   * - :doc:`txs_stream_placement`
     - ``txs_stream``
     - detailed placement and global route estimate
     - +64.0 placed, +53.8 with global routes
     - 0
     - not checked
     - 0
     - not run
     - core 14,165 um2 at 51.9%
   * - :doc:`txs_top_placement`
     - ``txs_top``
     - detailed placement and global route estimate
     - +11.3 placed, -466.4 with global routes
     - 0 placed, -2,789 with global routes
     - not checked
     - 0
     - not run
     - core 116,472 um2 at 61.1%
   * - :doc:`txs_stream_route_trial`
     - ``txs_stream``
     - clock tree, global route, detailed route stopped
     - +4.9 after global route and repair
     - 0
     - +10.0
     - 0
     - 12,649 router violations when stopped
     - not measured
   * - :doc:`txs_stream_route`
     - ``txs_stream``
     - GDS and SIGNOFF PASS (third routed run)
     - +68.8 extracted
     - 0
     - +5.0 at FF
     - 0
     - 0 router violations; deck clean but for stock-block rules
     - core 14,165 um2 at 54.7%
   * - :doc:`txs_top_route`
     - ``txs_top``
     - GDS and a full sign-off run (SIGNOFF FAIL, misses pending)
     - -63.0 (scan outputs)
     - -268.3 over 10 ports
     - +4.5 at FF
     - 0
     - 0 router violations; 18,803 deck markers in 4 V1 rules, 4 shorts, 1 LVS short
     - core 116,472 um2 at 61.7%
   * - :doc:`make_signoff`
     - both
     - make signoff from a clean checkout: partition SIGNOFF PASS, top SIGNOFF FAIL
     - +75.6 partition; -8.5 top (one scan output)
     - -8.5
     - +5.4 at FF
     - 0
     - 0 router violations, 0 deck markers beyond a stock block's, no short at either level
     - core 14,165 um2 at 55.0%; 116,472 um2 at 61.7%
   * - :doc:`make_signoff` (top on the final scripts)
     - ``txs_top``
     - GDS and a full sign-off run (SIGNOFF FAIL, misses pending)
     - -6.0 (three scan inputs)
     - -9.8
     - +6.6 at FF
     - 0
     - 0 router violations, 0 deck markers beyond a stock block's, no short
     - core 116,472 um2 at 61.7%
   * - :doc:`own_checks`
     - both
     - the project's own checks on bad inputs
     -
     -
     -
     -
     -
     -
   * - :doc:`txs_stream_clock_tree`
     - ``txs_stream``
     - partition tree rebuilt, routed, ECO and GDS; sign-off timing groups only
     - +37.9
     - 0
     - +4.6 at FF
     - 0
     - 0 router violations
     - cell area 7,746 um2, 55% of the core
   * - :doc:`txs_top_scan_pins`
     - ``txs_top``
     - scan pins moved; floorplan to GDS and a full sign-off run, clean-run partition
     - +22.3
     - 0
     - +7.1 at FF
     - 0
     - 0 router violations; sign-off DRC, LVS and routing pass
     - core 116,472 um2
   * - :doc:`txs_top_routing_over_partitions`
     - ``txs_top``
     - global route with M7 open over the partitions, on a tree-stage copy
     - +14.3 after repair
     - 0
     - +9.4
     - 0
     - not routed in detail
     -
   * - :doc:`eco_incremental`
     - both
     - ECO stage with incremental routing
     - +25.6 (top, after)
     - 0
     - +7.2 (top, after)
     - 0
     - 0 router violations (top)
     -
   * - :doc:`view_correlation`
     - both
     - partition views against flat timing, per port group
     -
     -
     -
     -
     -
     -
   * - :doc:`mutant_survivors`
     - both
     - SymbiYosys proofs on the surviving mutants
     -
     -
     -
     -
     -
     -
   * - :doc:`make_keys`
     - both
     - make keyed on content, shared scan and GDS code
     -
     -
     -
     -
     -
     -
   * - :doc:`txs_top_clock_hierarchy`
     - ``txs_top``
     - top rebuilt from its tree stage on the rebuilt partition, then from its floorplan with stream 1's scan pins moved;
       own checks only
     - +21.8 flat; +38.7 flat (second top)
     - 0
     - +4.6 at FF flat; +2.1 (second top)
     - 0
     - 0 router violations
     - core 116,472 um2 at 61.7%
   * - :doc:`txs_top_eco`
     - ``txs_top_eco``
     - ECO revision on a routed base top; sign-off run not finished
     - +19.5
     - 0
     - +7.5
     - 0
     - 0 router violations; 619 cells touched
     -
   * - :doc:`handoff_views`
     - both revisions
     - hand-off views and their correlation with flat timing
     -
     -
     -
     -
     -
     -
   * - :doc:`make_signoff` (commits 1c6d907 and f092265)
     - ``txs_stream``
     - make signoff: GDS and full sign-off, SIGNOFF PASS
     - +70.2
     - 0
     - +5.7 at FF
     - 0
     - 0 beyond a stock block's
     - core 14,165 um2 at 54.9%
   * - :doc:`make_signoff` (commits 1c6d907 and f092265)
     - ``txs_top``
     - make signoff: GDS and full sign-off, SIGNOFF PASS; flat timing +55.1 / +4.3
     - +55.1
     - 0
     - +3.0 at FF
     - 0
     - 0 beyond a stock block's
     - core 116,472 um2
   * - :doc:`make_signoff` (commits 1c6d907 and f092265)
     - ``txs_top_eco``
     - make signoff: ECO revision and full sign-off, SIGNOFF PASS; 612 cells touched
     - +55.1
     - 0
     - +6.6 at FF
     - 0
     - 0 beyond a stock block's
     - core 116,472 um2
   * - :doc:`make_signoff` (commit 3f93c13)
     - ``txs_stream``
     - make signoff from an empty build folder: GDS and full sign-off, SIGNOFF PASS
     - +70.2
     - 0
     - +5.7 at FF
     - 0
     - 0 beyond a stock block's
     - core 14,165 um2 at 54.9%
   * - :doc:`make_signoff` (commit 3f93c13)
     - ``txs_top``
     - make signoff from an empty build folder: GDS and full sign-off, SIGNOFF PASS; flat timing +53.3 / +5.5; skew
       through the hierarchy 101.5 ps at SS (open)
     - +53.3
     - 0
     - +2.5 at FF
     - 0
     - 0 beyond a stock block's
     - core 116,472 um2
   * - :doc:`make_signoff` (commit 3f93c13)
     - ``txs_top_eco``
     - make signoff: ECO revision and full sign-off, SIGNOFF PASS; 487 cells touched
     - +53.3
     - 0
     - +6.6 at FF
     - 0
     - 0 beyond a stock block's
     - core 116,472 um2
   * - :doc:`make_signoff` (commit c0f482f)
     - ``txs_stream``
     - make signoff from an empty build folder: GDS and full sign-off, SIGNOFF PASS; release run PASS
     - +70.2
     - 0
     - +5.7 at FF
     - 0
     - 0 beyond a stock block's
     - core 14,165 um2 at 54.9%
   * - :doc:`make_signoff` (commit c0f482f)
     - ``txs_top``
     - make signoff from an empty build folder: GDS and full sign-off, SIGNOFF PASS; flat timing +51.2 / +5.7; skew
       through the hierarchy 100.8 ps at SS (fail)
     - +51.2
     - 0
     - +5.7 at FF
     - 0
     - 0 beyond a stock block's
     - core 116,472 um2
   * - :doc:`make_signoff` (commit c0f482f)
     - ``txs_top_eco``
     - make signoff: ECO revision and full sign-off, SIGNOFF PASS; 480 cells touched
     - +51.2
     - 0
     - +5.7 at FF
     - 0
     - 0 beyond a stock block's
     - core 116,472 um2
   * - :doc:`txs_top_clock_hierarchy` (commit 52a8162, scratch)
     - ``txs_top``
     - c0f482f's routed top, repair ECO with the alignment's buffers sized on the routed wires: skew through the
       hierarchy 93.2 ps at SS, 69.0 ps at FF
     - +51.2
     - 0
     - +5.7 (ECO's own timing)
     - 0
     - not run
     - core 116,472 um2
   * - :doc:`make_signoff` (commit 52a8162)
     - ``txs_stream``
     - make signoff from an empty build folder: GDS and full sign-off, SIGNOFF PASS; release run PASS
     - +70.2
     - 0
     - +5.7 at FF
     - 0
     - 0 beyond a stock block's
     - core 14,165 um2 at 54.9%
   * - :doc:`make_signoff` (commit 52a8162)
     - ``txs_top``
     - make signoff from an empty build folder: GDS and full sign-off, SIGNOFF PASS; every own check passes; flat
       timing +51.2 / +5.7; skew through the hierarchy 93.2 ps at SS
     - +51.2
     - 0
     - +5.7 at FF
     - 0
     - 0 beyond a stock block's
     - core 116,472 um2
   * - :doc:`make_signoff` (commit 52a8162)
     - ``txs_top_eco``
     - make signoff: ECO revision and full sign-off, SIGNOFF PASS; 485 cells touched
     - +51.2
     - 0
     - +5.7 at FF
     - 0
     - 0 beyond a stock block's
     - core 116,472 um2
   * - :doc:`make_signoff` (commit 52a8162, release runs)
     - all three
     - ``signoff run --release`` on the build of make signoff at 52a8162: SIGNOFF PASS for txs_stream (29 passed),
       txs_top (30) and txs_top_eco (31); release 1.0
     - as above
     - 0
     - as above
     - 0
     - 0 beyond a stock block's
     - as above
   * - :doc:`fix_stages` (release 1.1, stage by stage)
     - all three
     - the fix stages on the routed 1.0 databases, the ECO revision on the fixed base, routed and extracted;
       SIGNOFF PASS for txs_stream, txs_top and txs_top_eco passing every check but record
     - +65.4 partition, +51.3 both top revisions
     - 0
     - +5.5 partition, +5.8 top (FF)
     - 0
     - 0 beyond a stock block's
     - 252, 214 and 485 cells touched
   * - :doc:`status_snapshot_fault`
     - both
     - bench on RTL: the fault's case fails on the 1.0 RTL and passes on the patched RTL
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
   * - :doc:`make_signoff` (commit ed404f1, release 1.1)
     - all three
     - make signoff from a clean checkout: the 1.0 levels, both fix stages, the ECO revision on the fixed base and the
       hand-off views; SIGNOFF PASS for txs_stream, txs_top and txs_top_eco, every own check passing; release runs
       30, 31 and 31 passed
     - +65.4 partition, +51.3 both top revisions
     - 0
     - +5.5 partition, +5.8 top (FF)
     - 0
     - 0 beyond a stock block's
     - 252, 214 and 485 cells touched
   * - :doc:`port_reference`
     - both
     - timing sessions of the release 1.1 build: the register that the port delays count from, releases 1.0 and 1.1,
       SS and FF
     - not timed; the port delays start 4.8 ps later at SS in the partition, 2.1 ps in the top
     - not timed
     - early start 0.23 ps sooner at FF in the partition
     - none
     - none
     - none
   * - :doc:`ring_reset_assertion` (release 1.2)
     - both
     - partition through detailed placement, top synthesis, early sign-off of both, benches on RTL
     - +129.3 placed partition
     - 0
     - +13.7 placed partition (removal, ideal clocks, SS)
     - not run
     - not run
     - 26,938 and 21,214 cells synthesized; partition core at 51.9%
   * - :doc:`config_crossing_proof`
     - both
     - proofs on RTL: the configuration crossing with its reset registers from power-up, release 1.2 proved, (b)
       failing on release 1.1 and (a) on release 1.0, mutant 100 of the top equivalent, mutant 98 of the partition
       failing the configuration bound and caught by a new case of the partition bench
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
   * - :doc:`power_up_order`
     - both
     - bench on RTL: the core-first power-up runs fail on the 1.1 RTL, the ring-first and both-together runs pass
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
   * - :doc:`spare_cells` (release 1.2 trial)
     - both
     - spare cells: the partition to GDS and views with 360 spares, the top through detailed routing with 535
     - +30.8 partition (extracted); +14.7 top after routing (global-route parasitics)
     - 0
     - +5.2 partition (FF); +6.2 top after routing
     - 0 at both levels
     - 0 router violations at both levels
     - partition 55.3% with the spares, 55.0% without
   * - :doc:`txs_top_clock_trunk` (commit fcb4f11)
     - ``txs_top``
     - shared trunk to a centre and an H over the partition column, tree stage with placement estimates; skew through
       the hierarchy 89.5 ps at SS and 67.8 ps at FF (target 85); routed, repair ECO not run
     - +27.0 at the tree stage
     - 0
     - +8.8 (tree stage, FF)
     - 0
     - 0 after detailed routing
     - 71,890 um2 of cells at the tree stage
   * - :doc:`txs_top_clock_trunk`, trial 9 (commit c0a67a5)
     - ``txs_top``
     - distributed strip tree and an egress tree on the release 1.2 partition; skew through the hierarchy 84.6 ps at
       SS and 65.0 ps at FF at the tree stage, 84.3 ps and 65.1 ps after routing and the repair ECO (extracted)
     - +38.5 at the tree stage; +71.4 after the repair ECO
     - 0
     - +6.3 after the repair ECO (FF)
     - 0
     - 0 after detailed routing and the ECO's route
     - 72,245 um2 of cells after routing
   * - :doc:`make_signoff` (commit 94fa4a3, release 1.2)
     - ``txs_stream``
     - make signoff from a clean checkout, stopped in the top's tree stage: spares and ``rtl`` failed, 27 other checks
       passed
     - not known
     - not known
     - not known
     - not known
     - not known
     - not known
   * - :doc:`make_signoff` (commit bf7b2b5, release 1.2)
     - ``txs_stream``
     - make signoff from a clean checkout: GDS and full sign-off, SIGNOFF PASS (28); release run PASS (29);
       utilization over the band (G7)
     - +55.0
     - 0
     - +5.3 at FF
     - 0
     - 0 (drc passed)
     - core 14,165 um2 at 56.6%
   * - :doc:`make_signoff` (commit bf7b2b5, release 1.2)
     - ``txs_top``
     - GDS; sign-off failed on the netlist's doubled repeater names (G4), spares (G5, G6); ECO revision stopped (G8)
     - +66.5 flow timing
     - not known
     - +0.1 flow timing at FF
     - not known
     - not known
     - core 116,472 um2
   * - :doc:`make_signoff` (commit c5b893d, release 1.2, third run)
     - ``txs_stream``
     - make signoff: GDS and full sign-off, SIGNOFF PASS (28); release run PASS (29)
     - +46.4
     - 0
     - +5.1 at FF
     - 0
     - 0 beyond a stock block's
     - core 14,165 um2 at 55.9%
   * - :doc:`make_signoff` (commit c5b893d, release 1.2, third run)
     - ``txs_top``
     - make signoff: GDS and full sign-off, SIGNOFF PASS (29); flat timing +116.6 / +2.5; skew through the hierarchy
       88.7 ps at SS; view correlation failed (13.2 ps)
     - +107.1
     - 0
     - +3.6 at FF
     - 0
     - 0 beyond a stock block's
     - core 116,472 um2 at 61.9%
   * - :doc:`make_signoff` (commit c5b893d, release 1.2, third run)
     - ``txs_top_eco``
     - make signoff: ECO revision, 720 cells touched; SIGNOFF FAIL on one transition of 178.3 ps
     - +48.1
     - 0
     - +3.8 at FF
     - 0
     - 0 beyond a stock block's
     - core 116,472 um2
   * - :doc:`eco_revision_slew` (two trials of the first fix)
     - ``txs_top_eco``
     - ECO revision with repair rounds in one session; 176.6 ps left at a new repeater's input, not signed off
     - not signed off
     - not signed off
     - not signed off
     - 0
     - 0 routing violations
     - core 116,472 um2
   * - :doc:`make_signoff` (commit 7aff5fb, release 1.2, fourth run)
     - both
     - partition SIGNOFF PASS (28), release run 29; top routed, repair ECO stopped on 517 router violations
     - +44.3 partition; top not signed off
     - 0
     - +5.0 at FF partition
     - 0
     - top ECO 517 router violations
     - partition core 14,165 um2
   * - :doc:`make_signoff` (commit 050c039, release 1.2, ECO revision made again)
     - ``txs_top_eco``
     - ECO revision, 726 cells touched; SIGNOFF PASS (30); every own check of the revision passed
     - +49.3
     - 0
     - +3.8 at FF
     - 0
     - 0 beyond a stock block's
     - core 116,472 um2
   * - :doc:`make_signoff` (commit a3d28dc, release 1.2, fifth run)
     - both
     - partition SIGNOFF PASS (28); the top still building when recorded
     - +44.3 partition
     - 0
     - +5.0 at FF
     - 0
     - 0 beyond a stock block's
     - partition core 14,165 um2
   * - :doc:`make_signoff` (commit 2926cf9, release 1.2, sixth run)
     - both
     - partition SIGNOFF PASS (28); top SIGNOFF FAIL on electrical (one pin at 170.8 ps) and own flat timing hold
       -2.9 ps at FF; ECO revision not built (killed for memory)
     - +44.3 partition; flat +93.5 top
     - 0
     - +5.0 at FF partition; flat -2.9 at FF top
     - 0
     - not known: the top's DRC check was still running when recorded
     - 154,191 cells
   * - :doc:`txs_top_eco_slew`
     - ``txs_top``
     - repair ECO's slew rounds on a new extraction, routing the whole level again, in the sixth run; experiments on
       copies: one round routing its touched nets only, ``repair_design`` on a wire-dominated net, and flat hold
       traced to the ports' launch register
     - +102.0 after the rounds (ECO's extraction, with partition views)
     - 0
     - +0.4 after the rounds (views); flat -2.9 at FF (own check)
     - 0
     - 0 router violations in every round
     - 1 pin over 160 ps (170.8 ps), as sign-off read it
   * - :doc:`make_signoff` (commit 241dfe8, release 1.2, seventh run)
     - both
     - SIGNOFF PASS at every level (28, 29 and 30 checks); every own check of both revisions passed
     - +44.3 partition; +111.0 top, +69.6 ECO revision (sign-off)
     - 0
     - +5.0 at FF partition; +5.1 top, +5.1 ECO revision (sign-off); flat +5.0 at FF
     - 0
     - 0 beyond a stock block's at every level
     - 154,677 cells base, 155,028 ECO revision
   * - :doc:`txs_top_eco_route`
     - ``txs_top``
     - repair ECO on the fixed RTL: the incremental detailed route stalls (260 after the first pass, DRT-1231); a new
       global route of the same placement routes clean
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router violations after four passes from a new global route
     - not measured
   * - :doc:`drr_turn`
     - ``txs_top``
     - bench on RTL: run drr_turn fails on the RTL before the fix of a queue that takes the turn from itself and
       passes on the fixed RTL
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
   * - :doc:`drr_disabled_turn`
     - ``txs_top``
     - bench on RTL: run drr_pause fails on the RTL before the deficit round robin's fix and passes on the fixed RTL;
       model test likewise
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
