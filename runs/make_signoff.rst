make signoff from a clean checkout
==================================

Release 1.2, first two runs
---------------------------

Two runs of ``make signoff SIGNOFF_FLAGS=--record`` on release 1.2 were started from fresh clones with empty build
folders and the Makefile's defaults. Neither signed off. Each stopped being useful at a failed check, the cause was
fixed in the flow, and the findings are rows G1 to G8 of the design review.

The first, at commit 94fa4a3 (from 03:05 by the machine's clock), built the partition in 30 minutes. Its spares check
failed (``kind BUFx2_ASAP7_75t_R 0 (42 planned)`` and ``register kinds ... no spare of
DFFASRHQNx1_ASAP7_75t_L/ring_clk``), and the sign-off command's ``rtl`` check failed on the design description (``fail
sync/ring_rst_n: the design's JSON says "sync": true, but ring_rst_n resets registers only asynchronously``); its
other 27 checks passed. The run was stopped in the top's tree stage.

The second, at commit bf7b2b5 (from 04:01), built the partition in 39 minutes and signed it off:

::

   SIGNOFF PASS txs_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run -j 4 signoff/txs_stream.toml --release`` in the same clone passed 29 checks. Partition figures of
that run:

- Setup +55.0 ps at SS, on the path from the static ``stream_id[0]`` input to ``u_stream_regs.ring_stream_id[0]_reg``,
  which its maximum delay bounds, through a hold buffer and the port buffer. Hold +5.3 ps at FF, from
  ``u_append.word_data[78]_reg`` to an SRAM data input. Removal of ``ring_rst_n`` at the ring reset register +12.9 ps
  at FF, recovery +3,829 ps at SS.
- Worst data transition 136 ps at SS (limit 160), port skew 16.1 ps (limit 55.6).
- Own tree: insertion 294.3 ps and spread 39.1 ps at SS (limits 300 and 40), clock slew 51.8 ps.
- 376 spares in 21 clusters, 1.21% of the other 31,026 cells, every standard cell within 22.5 um of each kind.
- Mutants 28 of 30 and 18 of 20 in control logic (survivors 12, 24, 98 and 100), coverage 100% of lines and branches.
- Utilization 56.6% with the spares and 56.2% without them, over the band of 54% plus or minus 2 points (G7).
- Stage times (s): synthesis 22, floorplan 8, grid 7, scan 7, global placement 68, spares 11, stitching 11,
  placement 53, tree 331, routing 823, repair ECO 482, finish 39, views 310.

The top built to GDS (flow timing at SS setup +66.5 ps, at FF hold +0.1 ps, every partition reset pin at most 18.8 ps
of transition), but its netlist declared each reset repeater's name twice (G4), so the sign-off command's netlist
reads stopped (``ERROR rtl ... Cannot add cell `\reset_core_rst_n_north_0' because a signal with the same name was
already created``), as did the own simulations and, through the parasitics of those nets, the flat timing, clock
tree, settle time and view correlation checks. Its spares check found 935 tie-low spares (G5) and a hold buffer
35.0 um from the nearest spare of two kinds (G6), and the ECO revision stopped at ``Port credit_return has no single
BUFx4_ASAP7_75t_R as its port buffer`` (G8). The run was left to end its top sign-off for the checks that read no
netlist.

The sign-off command's verdicts of the second run, as far as they were kept:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - failed checks
     - figures
   * - ``txs_stream``
     - SIGNOFF PASS, 28 checks; release run PASS, 29
     - none
     - setup +55.0 ps (SS), hold +5.3 ps (FF), port skew 16.1 ps, drc passed with no violation; IR drop not known
       (the report was not kept)
   * - ``txs_top``
     - not known (the run's folder was lost with the machine before its last line was read)
     - ``rtl``, ``structure``, ``crossings``, ``equiv`` and ``gatesim`` stopped on the netlist (G4), ``parasitics``
       failed; ``slack``, ``electrical``, ``lvs``, ``grid``, ``clocks`` and ``sdc`` passed
     - flow timing setup +66.5 ps (SS) and hold +0.1 ps (FF); the command's slack, skew, IR drop and DRC figures not
       known
   * - ``txs_top_eco``
     - not run, since the ECO revision's build stopped (G8)
     - not run
     - none

The first run's figures beyond the failed lines above were not kept.

make signoff at commit ed404f1 (release 1.1)
--------------------------------------------

A fresh clone of commit ed404f1, with ``build/`` linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record``
with the Makefile's defaults (builds on cores 0 to 7, the partition's fix stage on cores 8 to 14, sign-off on all 15
cores, four jobs) from 07:54 to 11:15 by the machine's clock, 12,126 s. It built release 1.0's partition and top from
the empty folder, the two fix stages, the ECO revision on the fixed base and both revisions' hand-off views, and ran the
sign-off command and every own check. Its summary (``build/own_checks/signoff.txt``)::

   PASS  build txs_stream
   PASS  build txs_top
   PASS  build txs_stream_fix
   PASS  build txs_top_fix
   PASS  build txs_top_eco
   PASS  handoff
   PASS  signoff txs_stream
   PASS  signoff txs_top
   PASS  signoff txs_top_eco
   PASS  fix-touched  build/txs_top_fix on build/txs_stream_fix
   PASS  fix-frozen  build/txs_top_fix on build/txs_stream_fix
   PASS  formal
   PASS  scan-flush-txs_stream  build/txs_stream_fix
   PASS  four-state-txs_stream  build/txs_stream_fix
   PASS  clock-tree-txs_stream  build/txs_stream_fix
   PASS  scan-flush-txs_top  build/txs_top_fix on build/txs_stream_fix
   PASS  four-state-txs_top  build/txs_top_fix on build/txs_stream_fix
   PASS  flat-timing-txs_top  build/txs_top_fix on build/txs_stream_fix
   PASS  clock-tree-txs_top  build/txs_top_fix on build/txs_stream_fix
   PASS  targets-txs_top  build/txs_top_fix on build/txs_stream_fix
   PASS  ir-shares-txs_top  build/signoff/txs_top and build/signoff/txs_stream
   PASS  view-correlation  build/txs_top_fix on build/txs_stream_fix
   PASS  feed-points  build/txs_top_fix/final.odb
   PASS  scan-flush-txs_top_eco  build/txs_top_eco on build/txs_stream_fix
   PASS  four-state-txs_top_eco  build/txs_top_eco on build/txs_stream_fix
   PASS  flat-timing-txs_top_eco  build/txs_top_eco on build/txs_stream_fix
   PASS  clock-tree-txs_top_eco  build/txs_top_eco on build/txs_stream_fix
   PASS  targets-txs_top_eco  build/txs_top_eco on build/txs_stream_fix
   PASS  ir-shares-txs_top_eco  build/signoff/txs_top_eco and build/signoff/txs_stream
   PASS  eco-touched  build/txs_top_eco against build/txs_top_fix
   PASS  eco-frozen  build/txs_top_eco against build/txs_top_fix
   PASS  eco-feed-points  build/txs_top_eco
   PASS  handoff-correlation  build/handoff
   make signoff: signed off

The sign-off command's verdicts::

   SIGNOFF PASS txs_stream: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txs_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS txs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``lock`` was not applicable in the partition's run because the clone's parent folder held no copy of the locked
limits. A link to them was made there while the top was being built, so the tops' runs and the three release runs
compared the limits (``LOCK PASS``, 0 of 2 locked files missing or changed).

Figures of the run, all equal to those of the stage-by-stage run of the same scripts:

- Fix stages: partition 252 cells touched of 500 (159 added, 93 removed), base top 214 (137 added, 2 resized, 75
  removed); no clock-tree cell and no unlisted cell differs from either start; the 3 added registers of each level sit
  on a leaf of the tree. Partition reset pins at most 28.0 ps at SS (limit 100 ps); the far buffers' inputs 243.8 to
  249.3 ps. ECO revision on the fixed base: 485 cells touched of 2,500 (149 added, 78 resized, 258 moved), 488 in
  the sign-off command's count.
- Partition: setup +65.4 ps at SS, hold +5.5 ps at FF, port skew 21.3 ps, IR 0.21%, 29,292 cells; own tree 292.3 ps of
  insertion, 36.4 ps of spread at SS; slew 55.1 ps.
- Both top revisions (sign-off): setup +51.3 ps at SS, hold +5.8 ps at FF, port skew 21.0 ps (limit 55.6), IR 1.16%,
  no DRC violation beyond a stock block's, LVS clean, equiv, rtl and frozen passed. Flat timing through both levels:
  setup +51.3 ps, hold +5.5 ps in all four modes. Clock trees: insertion 387.0 to 494.6 ps at SS and 242.4 to 320.3 ps
  at FF, skew 93.3 ps at SS and 69.0 ps at FF, slew 55.1 and 47.3 ps, on both revisions. SLVT 6.3% in all (4.2% and
  4.3% of the two tops). Cells 146,169 and 146,318. IR shares 1.376% VDD and 1.357% VSS on both.
- Hand-off correlation: every group of both revisions within 1.9 ps above and 2.1 ps below flat timing. View
  correlation within 5 ps above and 10 ps below on both.
- Mutants on the patched RTL: partition 28 of 30 and 18 of 20, top 27 of 30 and 19 of 20. The top's control draw left
  a survivor that release 1.0's draw did not have (``runs/mutant_survivors.rst``, release 1.1).
- ``runs/signoff.csv`` was written by the run. The partition's rows came out unchanged; the tops' rows changed in
  excepted endpoints (452 to 456, the new synchronizer), timed endpoints (+8), synthesised cells (+56), setup (+0.1 ps),
  hold (+0.2 ps), wire length and power (within 0.2%).

Sign-off check times of the tops (s): drc 3,659 and 3,708, routing 3,224 and 3,643, ir 3,452 and 2,602, mutants 1,297
and 2,269, gatesim 703 and 822.

Release runs, in the same clone after the run: ``signoff run -j 4 signoff/txs_stream.toml --release --out
build/release/txs_stream`` on cores 8 to 14 from 08:59, after the partition's record (1,014 s), and the tops' (``signoff
run -j 4 signoff/NAME.toml --release --out build/release/NAME``) side by side on cores 0 to 14 from 12:23, 4,514 and
4,171 s::

   SIGNOFF PASS txs_stream: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS txs_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS txs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``.ci/run`` then passed from a clean clone of commit 224761f (this record's commit less the pictures and this
paragraph) with an empty HOME in 1,042 s on cores 0 to 14 (``exit 0 after 1042 s``; benches 16 of 16 at both levels,
mutants and coverage on the patched RTL, the early checks and the floorplan check).

Release 1.1 is made from this build. Its routed pictures were drawn with ``flow/routed_picture.py`` from
``build/txs_top_fix/final.gds`` (``txs_top_routed.png``, the fixed base top), ``build/txs_top_eco/final.gds`` (the ECO
revision, egress and credit pins on the north edge's east half) and ``build/txs_stream_fix/final.gds`` (the fixed
partition).

.. image:: txs_top_eco_routed.png

.. image:: txs_stream_fix_routed.png

Release 1.1, stage by stage
---------------------------

Before the run above, release 1.1 was judged stage by stage. In one session on this machine, a build of release 1.0 was made
from an empty build folder (``make LEVEL=txs_stream gds timing views``, ``make LEVEL=txs_top gds timing``, cores 0 to
7; partition 32 minutes, top 76 minutes), and the steps that ``make signoff`` runs for release 1.1 were then run one
by one on it, with their own make targets and the sign-off command, as the commits landed that session. The
partition's fix stage ran with the scripts of commit 91be3b4, every later step with those of commits 19a8ad1 to
109e4ef. Its figures are therefore not a release record: the reference run is one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout, which rebuilds every stage.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - figures
   * - fix stage, partition
     - done
     - 252 cells touched of 500 (``runs/fix_stages.rst``)
   * - fix stage, base top
     - done
     - 214 cells touched of 500; partition reset pins at most 28.0 ps
   * - ECO revision on the fixed base
     - done
     - 485 cells touched of 2,500 (149 added, 78 resized, 258 moved), as on the 1.0 base
   * - ``signoff run signoff/txs_stream.toml``
     - SIGNOFF FAIL, then SIGNOFF PASS with ``--record``
     - the first run failed only ``record`` (excepted endpoints 420 against 416 recorded, the new synchronizer's
       crossing); the second recorded the partition's figures in ``runs/signoff.csv`` and passed 29 checks: setup
       +65.4 ps at SS, hold +5.5 ps at FF, port skew 21.3 ps, IR 0.21%
   * - ``signoff run signoff/txs_top.toml``
     - SIGNOFF FAIL, ``record`` only
     - 30 checks passed; excepted endpoints 456 against 452 recorded. Setup +51.3 ps at SS, hold +5.8 ps at FF, port
       skew 21.0 ps, IR 1.16%, DRC 0 beyond a stock block's, LVS clean, equiv, rtl and frozen passed
   * - ``signoff run signoff/txs_top_eco.toml``
     - SIGNOFF FAIL, ``record`` only
     - 30 checks passed; excepted endpoints 456 against 452 recorded, as for the base. Setup +51.3 ps at SS, hold
       +5.8 ps at FF, port skew 21.0 ps, IR 1.16%, DRC 0 beyond a stock block's, LVS clean, equiv, rtl and frozen
       (against the fixed base) passed, cells touched 488 in the command's count (it counts 261 moved)
   * - own checks, ECO revision
     - PASS
     - scan flush (42 chains) and four-state; clock trees as the base (93.3 ps and 69.0 ps of skew, slew 55.1 and
       47.3 ps); SLVT 4.3% top, 6.3% in all; 146,318 cells; IR shares 1.376% VDD, 1.357% VSS
   * - fix-touched, fix-frozen, eco-touched, eco-frozen
     - PASS
     - 252 and 214 of 500; 485 of 2,500; no clock-tree cell and no unlisted cell differs from each start
   * - flat timing, base (``func``, ``shift``)
     - PASS
     - setup +51.3 ps at SS, hold +5.5 ps at FF, both modes
   * - flat timing, ECO revision (``func_eco``, ``shift_eco``)
     - PASS
     - setup +51.3 ps at SS, hold +5.5 ps at FF, both modes
   * - clock trees, base
     - PASS
     - insertion 387.0 to 494.6 ps at SS, 242.4 to 320.3 ps at FF; skew 93.3 ps at SS, 69.0 ps at FF; slew 55.1 and
       47.3 ps
   * - clock tree, partition alone
     - PASS
     - insertion 292.3 ps, spread 36.4 ps at SS
   * - targets, base
     - PASS
     - SLVT 6.8% partition, 4.2% top, 6.3% in all; 146,169 cells (+0.7% on the plan)
   * - scan flush and four-state, partition and base
     - PASS
     - 9 partition chains (7,652 flip-flops) and 42 top chains (36,206) flushed; no control output unknown after
       reset at either level
   * - view correlation
     - PASS
     - every group within 5 ps above and 10 ps below flat timing
   * - IR shares, base
     - PASS
     - 1.376% VDD, 1.357% VSS in all
   * - feed points, both revisions
     - PASS
     -
   * - hand-off views and hand-off correlation, both revisions
     - PASS
     - models at the constraints' clock transition and constraints with the port-register arrivals written in
       (SS late 465.23 ps for the base, 465.02 ps for the revision); every group of both revisions within 1.9 ps
       above and 2.1 ps below flat timing
   * - not run in the session
     -
     - ``make formal`` (its units are unchanged by the patch; the mutants on the patched RTL left the same survivors
       as release 1.0), and the release runs

make signoff at commit 52a8162
------------------------------

A fresh clone of commit 52a8162 (the alignment's delay buffers sized again on the routed wires,
``runs/txs_top_clock_hierarchy.rst``) with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record CORES=0-7
THREADS=8 SIGNOFF_CORES=0-14 SIGNOFF_JOBS=4`` from 15:38 to 18:12 by the machine's clock. Its summary
(``build/own_checks/signoff.txt``)::

   PASS  build txs_stream
   PASS  build txs_top
   PASS  build txs_top_eco
   PASS  handoff
   PASS  signoff txs_stream
   PASS  signoff txs_top
   PASS  signoff txs_top_eco
   PASS  scan-flush
   PASS  four-state
   PASS  formal
   PASS  flat-timing
   PASS  view-correlation
   PASS  handoff-correlation
   PASS  clock-tree
   PASS  targets
   PASS  ir-shares
   PASS  feed-points
   PASS  eco-touched
   PASS  eco-frozen
   PASS  eco-feed-points
   make signoff: signed off

The sign-off command's verdicts::

   SIGNOFF PASS txs_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS txs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The repair ECO's log::

   core_clk: partitions 465.5, clock_core_west 461.9, clock_core_strip 465.8 ps
   Clock delay buffers added on extracted wires: 2
   core_clk: clock_core_strip on the routed wires 475.1 ps against 465.5, its 2 delay buffers to be BUFx12f_ASAP7_75t_L, 0.4 ps off
   ECO: 0 cells added, 1 resized or moved, 0 removed; 2 nets touched

and the clock tree script, as on the scratch build of the same scripts::

   PASS  skew core_clk SS func        93.2 ps from u_stream3/u_staging.g_word[13].word[30]_reg/CLK to u_stream0/u_packetizer.tail[3]_reg/CLK, 14.2 ps of shared path credited (at most 100 ps)
   PASS  clock slew SS func           worst 55.0 ps, 0 of 46611 clock pins over 60 ps
   PASS  skew core_clk FF func        69.0 ps from u_bulk_buffer.g_packets[1].u_packets.entry[0][26]_reg/CLK to u_stream0/u_packetizer.tail[3]_reg/CLK, 8.9 ps of shared path credited (at most 100 ps)

Stage times (s), partition then top: synthesis 18 and 21, floorplan 8 and 7, grid 6 and 8, scan 7 and 7, global
placement 49 and 106, stitch 10 and 9, detailed placement 43 and 118, clock tree 263 and 693, routing 612 and 1,099,
repair ECO 269 and 1,434 (two rounds of routing at the top), finish 34 and 51, GDS 4 and 18; the partition's views 97,
97 and 92. The partition's sign-off ended at 16:20, the top's at about 18:08 and the ECO revision's at 18:12, on cores
0 to 14 beside the builds.

The partition came out as at 3f93c13 and c0f482f (its rows of ``runs/signoff.csv`` unchanged, its routed picture byte
for byte the same). Figures:

- Flat timing through both levels: setup +51.2 ps at SS, hold +5.7 ps at FF in both modes.
- Clock trees: the partition's own insertion 292.2 ps and spread 36.5 ps at SS (182.7 and 33.1 ps at FF); through the
  hierarchy 387.0 to 494.5 ps and 93.2 ps of skew at SS, 242.4 to 320.2 ps and 69.0 ps at FF; clock slew 55.0 ps at SS
  and 47.3 ps at FF.
- View correlation: every row within 2.6 ps above and 0.5 ps below flat timing. Hand-off correlation: every row of
  both revisions within 4.8 ps above and 4.2 ps below.
- ECO revision: 485 cells touched (149 added, 78 resized, 258 moved) of 2,500; 977 clock-tree cells and ports and the
  36,470 untouched cells as in the base.
- Cells 145,843 (4 x 29,226 + 28,939), 0.4% above the planned 145,200; SLVT 6.3%.
- Sign-off: the partition setup +70.2 ps at SS and hold +5.7 ps at FF, IR drop 0.21%; the top setup +51.2 ps and hold
  +5.7 ps, port skew 19.5 ps at SS (limit 55.6), IR drop 1.16%, no DRC violation beyond a stock block's, LVS clean; the
  ECO revision setup +51.2 ps, hold +5.7 ps, port skew 19.4 ps. IR shares in all 1.375% on VDD and 1.357% on VSS.
- Release: ``signoff run -j 4 signoff/txs_stream.toml --release --out build/release/txs_stream`` in the same clone on
  cores 8 to 14, after the partition's record: ``SIGNOFF PASS txs_stream: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``. The release runs of ``txs_top`` and ``txs_top_eco`` (``signoff run -j 4
  signoff/NAME.toml --release --out build/release/NAME``) ran in the same clone from 18:12, side by side on cores 0 to
  14, and ended at 18:55 and 18:57::

     SIGNOFF PASS txs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     SIGNOFF PASS txs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

  Their ``record`` checks compared 24 and 25 figures with ``runs/signoff.csv`` of the run (the partition's 19), all
  passed. Release 1.0 is made from this build.

make signoff at commit c0f482f
------------------------------

A fresh clone of commit c0f482f (the tree stage's slew repair, ``runs/txs_top_clock_hierarchy.rst``) with an empty
``build/`` ran ``make signoff SIGNOFF_FLAGS=--record CORES=0-7 THREADS=8 SIGNOFF_CORES=8-14 SIGNOFF_JOBS=4`` from 12:33
to 15:43 by the machine's clock, beside scratch builds on cores 8 to 13 for the first hour and a half. Its summary::

   PASS  build txs_stream
   PASS  build txs_top
   PASS  build txs_top_eco
   PASS  handoff
   PASS  signoff txs_stream
   PASS  signoff txs_top
   PASS  signoff txs_top_eco
   PASS  scan-flush
   PASS  four-state
   PASS  formal
   PASS  flat-timing
   PASS  view-correlation
   PASS  handoff-correlation
   FAIL  clock-tree
   PASS  targets
   PASS  ir-shares
   PASS  feed-points
   PASS  eco-touched
   PASS  eco-frozen
   PASS  eco-feed-points
   make signoff: not signed off, misses above

``clock-tree`` fails on the skew through the hierarchy at SS, in both modes::

   FAIL  skew core_clk SS func        100.8 ps from u_stream3/u_staging.g_word[13].word[30]_reg/CLK to u_egress.side_data[61]_reg/CLK, 14.2 ps of shared path credited (at most 100 ps)

The commit's pending list was empty, so the miss is a FAIL, not an open item; its cause (the alignment's delay buffers
timed without the wire of the net that they split) and the fix of commit 52a8162 are in
``runs/txs_top_clock_hierarchy.rst``. The sign-off command's verdicts::

   SIGNOFF PASS txs_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS txs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Stage times (s), partition then top: synthesis 25 and 31, floorplan 11 and 12, grid 9 and 10, scan 10 and 11, global
placement 69 and 107, stitch 13 and 15, detailed placement 56 and 186, clock tree 306 and 1,021, routing 945 and 1,570,
repair ECO 396 and 1,034, finish 55 and 74, GDS 8 and 26; the partition's views 139, 130 and 129. The top's sign-off
ran from 13:56 to about 15:30 and the ECO revision's from 14:18 to 15:43, side by side on cores 8 to 14.

The partition came out as at 3f93c13 (its rows of ``runs/signoff.csv`` unchanged). Figures:

- Flat timing through both levels: setup +51.2 ps at SS, hold +5.7 ps at FF in both modes.
- Clock trees: the partition's own insertion 292.2 ps and spread 36.5 ps at SS; through the hierarchy 387.0 to 502.1 ps
  and 100.8 ps of skew at SS (fail), 242.9 to 320.2 ps and 68.4 ps at FF; clock slew 55.0 ps at SS, 47.3 ps at FF.
- View correlation: every row within 2.6 ps above and 0.5 ps below flat timing. Hand-off correlation: every row of both
  revisions within 4.8 ps above and 4.2 ps below.
- ECO revision: 480 cells touched (146 added, 75 resized, 259 moved) of 2,500; 977 clock-tree cells and ports and the
  36,472 untouched cells as in the base.
- Cells 145,843 (4 x 29,226 + 28,939), 0.4% above the planned 145,200; SLVT 6.3%.
- Sign-off: the top setup +51.2 ps at SS, hold +5.7 ps at FF, port skew 20.5 ps at SS (limit 55.6; 38.0 ps at
  3f93c13, whose second-round repeaters had made the bulk SRAM's write registers late), IR drop 1.16%; the ECO revision
  setup +51.2 ps, hold +5.7 ps, port skew 20.4 ps. IR shares in all 1.375% on VDD and 1.357% on VSS.
- Release: ``signoff run -j 4 signoff/txs_stream.toml --release --out build/release/txs_stream`` in the same clone on
  cores 11 to 14, after the partition's record: ``SIGNOFF PASS txs_stream: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``. The tops' release runs were not started, since the run missed an own check.

make signoff at commit 3f93c13
------------------------------

A fresh clone of commit 1ab3c70 with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS="--record --release"
CORES=0-7 THREADS=8`` from 05:36 by the machine's clock. It stopped in the partition's repair ECO, whose margins the
Makefile had emptied in the make that ``make signoff`` starts for each level (``runs/make_keys.rst``). Commit 3f93c13
sets them, and a fresh clone of 3f93c13 with an empty ``build/`` ran the same command from 06:10. It built the
partition and the top (stage times below), and the own checks that need no sign-off began, but the three sign-off
steps failed at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That make was stopped at 08:34, while the ECO revision was being made, and ``make signoff SIGNOFF_FLAGS=--record
CORES=0-7 THREADS=8`` ran in the same clone from 08:34. Both levels were up to date by their keys (``Nothing to be done
for 'gds'``, ``'timing'``, ``'views'``), so every figure below comes from the build that the first make at 3f93c13 made
from the empty folder; the ECO revision was made in full (1,180 s, GDS 27 s), then the hand-off views, and every check ran.
Its summary (``build/own_checks/signoff.txt``), at 11:31::

   PASS  build txs_stream
   PASS  build txs_top
   PASS  build txs_top_eco
   PASS  handoff
   PASS  signoff txs_stream
   PASS  signoff txs_top
   PASS  signoff txs_top_eco
   PASS  scan-flush
   PASS  four-state
   PASS  formal
   PASS  flat-timing
   PASS  view-correlation
   PASS  handoff-correlation
   FAIL  clock-tree
   PASS  targets
   PASS  ir-shares
   PASS  feed-points
   PASS  eco-touched
   PASS  eco-frozen
   PASS  eco-feed-points
   make signoff: not signed off, misses above

``clock-tree`` fails on one item of eight at each scope, the skew through the hierarchy at SS in both modes::

   FAIL  skew core_clk SS func        101.5 ps from u_stream3/u_staging.g_word[13].word[30]_reg/CLK to u_egress.side_data[122]_reg/CLK, 14.2 ps of shared path credited (at most 100 ps)

Its cause and three tries are in ``runs/txs_top_clock_hierarchy.rst``; it stands in the pending list from commit
ad8249b, after the run. The sign-off command's verdicts::

   SIGNOFF PASS txs_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS txs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's sign-off took 8,464 s and the ECO revision's 8,314 s, side by side on cores 8 to 11 with the own checks on
0 to 7 and 12 to 14; the whole second make ran from 08:34 to 11:31.

Stage times (s) of the build, partition then top: synthesis 27 and 38, floorplan 11 and 11, grid 11 and 11, scan 8
and 10, global placement 79 and 114, stitch 15 and 15, detailed placement 69 and 215, clock tree 392 and 920, routing
958 and 1,836, repair ECO 388 and 2,044, finish 48 and 82, GDS 5 and 26; the partition's views 132, 129 and 132.

The partition came out as in the run at f092265 (29,226 cells, the same tree figures and sign-off slack). The top has
169 more cells (28,899): the 34 ring repeaters and the repair of the moved output buffers' nets. Figures:

- Flat timing through both levels: setup +53.3 ps at SS (func), hold +5.5 ps at FF (func), +5.7 ps (shift).
- Clock trees: the partition's own insertion 292.2 ps and spread 36.5 ps at SS (182.7 and 33.1 ps at FF); through the
  hierarchy 382.9 to 502.7 ps of insertion and 101.5 ps of skew at SS (fail), 239.6 to 323.4 ps and 71.7 ps at FF;
  clock slew 55.0 ps at SS and 47.3 ps at FF.
- View correlation: every row of both modes within 2.2 ps above and 0.2 ps below flat timing; the ring rows 2.2 ps.
- Hand-off correlation: every row of both revisions within 4.8 ps above and 3.6 ps below flat timing; the reset pins
  -0.1 ps; the outputs 3.1 to 4.8 ps optimistic at SS.
- ECO revision: 487 cells touched (150 added, 80 resized, 257 moved) of 2,500; 931 clock-tree cells and ports and the
  36,429 untouched cells as in the base.
- Cells 145,803 in all (4 x 29,226 + 28,899), 0.4% above the planned 145,200; SLVT 6.3%.
- Sign-off: the partition setup +70.2 ps at SS and hold +5.7 ps at FF, IR drop 0.21%; the top setup +53.3 ps and
  hold +2.5 ps, port skew 38.0 ps (limit 55.6), IR drop 1.16%, no DRC violation beyond a stock block's, LVS clean; the
  ECO revision setup +53.3 ps, hold +6.6 ps, port skew 36.7 ps. IR shares in all 1.375% on VDD and 1.357% on VSS.
- Release: ``signoff run signoff/txs_stream.toml --release --out build/release/txs_stream`` in the same clone, on cores
  12 to 14, after the partition's record was written, read ``SIGNOFF PASS txs_stream: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults``. The tops' release runs were not started: each would have taken about two
  hours on this machine, past the end of the session.


make signoff at commits 1c6d907 and f092265
-------------------------------------------

A fresh clone of commit e9c977f, with an empty ``build/``, made the partition with ``make LEVEL=txs_stream gds timing
views`` (cores 0 to 7, 8 threads) through routing; that make was stopped in the ECO stage. The same clone, moved to
commit 1c6d907, ran ``make signoff SIGNOFF_FLAGS=--record CORES=0-7 THREADS=8``: the partition's stages up to routing
had the same keys at both commits and were kept, and the partition's ECO stage and everything after it were made at
1c6d907. That run's steps ran side by side (``flow/signoff.mk``; three at a time, the sign-off command on cores 8 to
11). Stage times (s), partition then top: synthesis 26 and 26, floorplan 9 and 9, grid 9 and 9, global placement 64 and
78, detailed placement 57 and 152, clock tree 382 and 785, routing 810 and 1,504, ECO 297 and 1,926, finish 38 and 71;
the ECO revision 1,380.

Its summary, at the point where it was stopped (the ECO revision's sign-off and the hand-off correlation were still
running)::

   PASS  build txs_stream
   PASS  build txs_top
   PASS  build txs_top_eco
   PASS  handoff
   PASS  signoff txs_stream
   PASS  scan-flush
   PASS  four-state
   PASS  formal
   PASS  flat-timing
   OPEN  view-correlation
   FAIL  clock-tree
   PASS  targets
   PASS  feed-points
   PASS  eco-touched
   PASS  eco-frozen
   PASS  eco-feed-points

``clock-tree`` passed every item and failed only because the pending list still named it
(``signoff/pending lists clock-tree, which passed``). The top's sign-off run passed every check it had reached
(``slack`` and ``mutants`` among them) but ``clocks``, which failed only on the pending rows of
port skew::

   FAIL  clocks       16 of 19 items passed, 3876 s
           fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row txs_top:clocks:port_skew/func/SS/core_clk: remove the row

Commit f092265 removes those four rows and changes no input of any stage (the pending list and a record).
The run at 1c6d907 was stopped, and ``make signoff SIGNOFF_FLAGS=--record CORES=0-7 THREADS=8 SIGNOFF_CORES=4-11
SIGNOFF_JOBS=4`` ran in a fresh clone of f092265 whose ``build/`` held hard links to the three level folders of the
first run. Every stage of both levels was up to date (``Nothing to be done``); the ECO revision was made again (1,450
s), since its rule goes by file dates and the clone's scripts were newer, and the hand-off views, which were not
copied. Every check then ran again.

The second run ended after about 98 minutes (02:10 to 03:49 by the machine's clock) with ``make signoff: not signed
off, every miss stands in signoff/pending``::

   PASS  build txs_stream
   PASS  build txs_top
   PASS  build txs_top_eco
   PASS  handoff
   PASS  signoff txs_stream
   PASS  signoff txs_top
   PASS  signoff txs_top_eco
   PASS  scan-flush
   PASS  four-state
   PASS  formal
   PASS  flat-timing
   OPEN  view-correlation
   OPEN  handoff-correlation
   PASS  clock-tree
   PASS  targets
   PASS  ir-shares
   PASS  feed-points
   PASS  eco-touched
   PASS  eco-frozen
   PASS  eco-feed-points

The sign-off command's last lines::

   SIGNOFF PASS txs_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS txs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which writes the figures to ``runs/signoff.csv`` instead of
comparing them; the file in the repository is the one that run wrote.

.. list-table::
   :header-rows: 1

   * - figure
     - ``txs_stream``
     - ``txs_top``
     - ``txs_top_eco``
   * - setup, SS (sign-off)
     - +70.2 ps
     - +55.1 ps
     - +55.1 ps
   * - hold, FF (sign-off)
     - +5.7 ps
     - +3.0 ps
     - +6.6 ps
   * - port skew, SS
     - 21.3 ps
     - 36.3 ps
     - 36.1 ps
   * - clock latency and skew (sign-off's figures, SS)
     - 262.5 ps, 35.8 ps
     - 430.6 ps, 55.3 ps
     - 430.6 ps, 55.0 ps
   * - IR drop
     - 0.21% (1.48 mV)
     - 1.16% (8.15 mV)
     - 1.16% (8.15 mV)
   * - power
     - 28.6 mW
     - 144.7 mW
     - 144.9 mW
   * - placed cells
     - 29,226
     - 28,730
     - 28,971 (616 touched, the command's count)
   * - mutants, control mutants
     - 93.3%, 90%
     - 90%, 100%
     - 90%, 100%
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - DRC (beyond a stock block's), routing, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean

Own checks of the second run, from ``build/own_checks``::

   PASS  setup SS func                WNS 55.1 ps, TNS 0.0 ps, 0 of 74545 endpoints negative
   PASS  hold FF func                 WNS 4.3 ps, TNS 0.0 ps, 0 of 74545 endpoints negative
   PASS  skew core_clk SS func        99.2 ps from u_stream3/u_staging.g_word[13].word[30]_reg/CLK to u_egress.side_data[122]_reg/CLK, 14.2 ps of shared path credited (at most 100 ps)
   PASS  clock slew SS func           worst 55.0 ps, 0 of 46519 clock pins over 60 ps
   PASS  cells total              145634, top 28730 and 4 x 29226, +0.3% against the planned 145200 (within 10.0%)
   PASS  ir VDD               1.375% (txs_stream 0.211%, txs_top 1.164%), at most 3%
   PASS  ir VSS               1.357% (txs_stream 0.195%, txs_top 1.161%), at most 3%
   PASS  touched        612 cells added, resized, moved or removed (limit 2500): 241 added, 114 resized, 257 moved, 0 removed
   PASS  clock-tree     931 clock-tree cells and ports with 6544 driven pins in the base, 0 differ in the revision
   PASS  placement      36226 cells not listed as touched, 0 of them differ from the base; 612 listed in build/txs_top_eco/eco_cells.txt

The two open checks: ``view-correlation`` misses 5 of 40 rows (``runs/view_correlation.rst``: ring in and ring out
+17.8 ps, scan in +6.6 ps in mode ``func``), and ``handoff-correlation`` 8 rows of the base and 6 of the ECO revision
(``runs/handoff_views.rst``)::

   FAIL  bulk ready out  func      setup      364.4     354.3    10.1
   FAIL  egress out      func      setup      324.0     315.2     8.8
   FAIL  scan out        func      setup      200.2     194.7     5.5
   FAIL  resets in       func      setup     1239.5     921.6   317.9
   FAIL  txs_top view correlation: 8 misses (view at most 5.0 ps above flat, 10.0 ps below)
   FAIL  txs_top_eco view correlation: 6 misses (view at most 5.0 ps above flat, 10.0 ps below)

(mode ``shift`` repeats each base row; the ECO revision misses ``bulk ready out``, ``scan out`` and ``resets in`` in
both of its modes.)

Not part of either run: the hand-off correlation with the view script's reset change (``runs/handoff_views.rst``), and
CI, which ran separately on the commit that followed.



``make signoff`` ran in a fresh clone of commit 46d7393, with an empty ``build/``, on cores 0 to 7 (``CORES``,
``THREADS`` at their defaults). It built the partition and the top from RTL to GDS, ECOs included, ran the sign-off
command on both levels and then the project's own checks, and ended after 210 minutes with ``make signoff: not signed
off``. Its summary:

.. code-block:: text

   PASS  build txs_stream
   PASS  build txs_top
   PASS  signoff txs_stream
   FAIL  signoff txs_top
   PASS  scan-flush
   PASS  four-state
   OPEN  flat-timing
   OPEN  clock-tree
   FAIL  targets
   OPEN  ir-shares
   PASS  feed-points

Stage times (s), partition then top: synthesis 20 and 23, floorplan 7 and 7, grid 6 and 8, global placement 56 and 71,
detailed placement 42 and 126, clock tree 234 and 362, routing 1,574 and 1,230, ECO 1,527 and 921, finish 37 and 59. The
sign-off runs took 13.5 minutes for the partition and 58 minutes for the top (``-j 4``, the top at ``patience = 3``).

Partition
---------

SIGNOFF PASS, 29 checks (``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` not applicable).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, SS, mode func
     - +75.6 ps
   * - hold, FF
     - +5.4 ps
   * - clock latency and skew (sign-off's figures, SS)
     - 260.9 ps, 53.8 ps
   * - port skew
     - 15.7 ps
   * - IR drop
     - 0.212% (1.48 mV)
   * - power
     - 28.8 mW, 16.9 mW of it in the four SRAMs
   * - cells
     - 29,552 placed, 24,788 logic; 7,655 registers
   * - outline
     - die 232.416 x 66.420 um (3.499), core 14,165 um2 at 55.0%
   * - routing, DRC
     - 0 router violations, 0 deck markers beyond a stock block's

The partition's scan chains now run out through the lower half of a band of the partition's height and back through
its upper half (``flow/scan_stitch.tcl``): every chain's last flip-flop stands 10 to 65 um from its scan pins, where
it stood 57 to 288 um away before.

Top
---

SIGNOFF FAIL: 22 checks pass; ``macros``, ``routing``, ``drc``, ``lvs`` and ``clocks`` fail, ``ir``, ``slack`` and
``record`` are open. Of the failures, four only say that a pending row names nothing that fails: the supply shorts
with the partitions' obstructions, the V1 markers and the LVS short are gone, as is the older abstract. Their cause was
the floorplan: the egress registers were placed before ``tapcell`` cut the rows, a row that holds a placed cell is not
cut (ODB-0386), and 17 rows with their M1 and M2 rails and V1 arrays ran across ``u_stream2`` and ``u_stream3``. Taps
now come first (``flow/floorplan_txs_top.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, SS, mode func
     - -8.5 ps at ``scan_out[38]`` from ``u_stream3/scan_out[5]``, the only endpoint under 0 (was -63.0 ps on 10)
   * - hold, FF
     - +5.4 ps
   * - port skew, core_clk, SS
     - 60.7 ps (at most 55.6): 5 of 1,126 port registers, the write-data registers of bulk SRAM 0
   * - clock slew at register pins
     - 29.6 ps
   * - IR drop, bump feed points of commit 46d7393
     - VDD 4.39%, VSS 6.54% at the partitions' M6 pins
   * - power
     - 145.5 mW, the four partitions included
   * - cells
     - 28,951 placed; 147,159 in all (4 x 29,552 + 28,951)
   * - outline
     - die 345.6 um square, core 116,472 um2 at 61.7%; partition gaps 12.00, 11.98 and 12.00 um
   * - routing, DRC, LVS
     - 0 router violations, 0 shorts, 0 deck markers beyond a stock block's, 0 LVS shorts or opens

The scan output still misses: the top's scan pins are on the south edge, and the chains of the northern partitions
reach them over about 300 um of wire and five buffers. Flat timing shows the same feed-throughs on the input side.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush
     - pass: 9 partition chains (7,651 flip-flops) and 42 top chains (36,201), 1,990 shift cycles each
   * - four-state
     - pass at both levels
   * - flat timing
     - setup SS func -44.2 ps, TNS -166.0 ps, 6 endpoints, all from ``scan_in`` ports through the feed-throughs into
       the northern partitions; setup SS shift +5,270 ps; hold +5.4 ps at FF in both modes
   * - clock tree through the hierarchy
     - insertion 346.3 to 513.8 ps at SS (at most 600); skew 153.3 ps at SS (at most 100), 98.1 ps at FF; slew up to
       80.1 ps at 34 pins (at most 60): the top's ring branches and the partitions' repeaters on their longest words
   * - clock tree, partition alone
     - insertion 253.0 to 310.7 ps at SS (budget 300), skew 57.6 ps at SS and 42.7 ps at FF (budget 40), slew up to
       73.8 ps at 7 pins
   * - targets
     - every target met (utilization 55.0%, aspect 3.499, square top, gaps at most 12.00 um, SLVT 6.7%, 4.1% and 6.2%,
       147,159 cells, 1.3% over the planned 145,200); the check fails only because the pending list still named it
   * - IR shares
     - VDD 4.60%, VSS 6.72% against 3% per rail, with the bump feed points
   * - feed points
     - pass: the committed points match the built grid

Top on the final scripts
------------------------

The top was built again, from synthesis, in a clone of commit 2174612 whose ``build/txs_stream`` held the clean run's
partition (``make LEVEL=txs_top gds timing``, cores 10 to 14 and later 8 to 14). Against commit 46d7393 its scripts
align the top's trees to the partitions a second time in the ECO stage, on the extracted wires (3 delay buffers: the
strip's tree had arrived 38 ps and the west tree 16 ps before the partitions' registers), and give the port registers
that arrive more than 40 ps after the port registers' mean a leaf of their own (``flow/port_skew.tcl``: 2 leaves for 6
port registers under two leaves of the strip's tree, the latest 66 ps after the mean). Its sign-off used the feed points
of commit aac744c, where the chip's M8 straps cross the M7 supply pins.

Full sign-off run: 27 checks pass. ``slack`` fails on 3 scan inputs and on the pending row of the scan outputs, which
now pass; ``levels`` failed only because that clone held no sign-off run of the partition, and passes (``--only
levels``) with the clean run's partition report beside it; ``record`` is open.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, SS, mode func
     - -6.0 ps from ``scan_in[40]`` to ``u_stream3/scan_in[7]``, 3 of 12,430 endpoints (9.8 ps in all); scan outputs
       met
   * - hold, FF
     - +6.6 ps
   * - port skew, core_clk, SS
     - 39.3 ps (at most 55.6), 0 of 1,126 port registers over
   * - clock latency and skew (sign-off's figures, SS)
     - 439.4 ps, 76.2 ps
   * - clock slew at register pins
     - 29.1 ps
   * - IR drop, M8 feed points
     - VDD 1.17%, VSS 1.17% (limit 1.5%), with the partitions' power from their own run (145.5 mW in all); the full
       run, whose clone held no partition report yet, read 0.39% and 0.40% on the top's own 30.4 mW, and was run again
       (``--only power,ir``)
   * - cells
     - 28,532 placed, 21,209 after synthesis; 146,740 in all (4 x 29,552 + 28,532)
   * - outline
     - die 345.6 um square, core 116,472 um2 at 61.7%; partition gaps 12.00, 11.98 and 12.00 um
   * - routing, DRC, LVS
     - 0 router violations, 0 shorts, 0 deck markers beyond a stock block's, 0 LVS shorts or opens

Own checks on this top (``make flat-timing clock-tree targets`` and the IR shares script in the clone):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - setup SS func -46.7 ps, TNS -234.6 ps, 7 endpoints, every one from a ``scan_in`` port of stream 3; setup SS
       shift +5,280 ps; hold +2.7 ps (func) and +3.6 ps (shift) at FF
   * - clock tree through the hierarchy
     - insertion 383.3 to 535.1 ps at SS, 239.2 to 354.0 ps at FF; skew 137.7 ps at SS and 105.9 ps at FF (at most
       100); slew up to 73.8 ps at 36 pins at SS, all of them the partitions' repeaters on their longest words; the
       leaf buffer that the port step emptied, ``clock_core_strip_leaf_4``, still stands with no load
   * - targets
     - every target met: SLVT 6.7%, 4.2% and 6.2%; 146,740 cells, 1.1% over the planned 145,200
   * - IR shares
     - VDD 1.38% (partition 0.21%, top 1.17%), VSS 1.35% (0.18%, 1.17%), at most 3%

The skew through the hierarchy cannot come under 100 ps by balancing at the top: by estimate the 5% derates alone
take about 48 ps on the unshared part of a 500 ps insertion, and the partition's own registers spread over 57.6 ps as
built (budget 40 ps). The partition's tree has to be built tighter first.

Report excerpts
---------------

The clean run's top sign-off (``build/own_checks/signoff_txs_top.log``), failing and open checks:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 831 s
           fail pending/shorts: nothing fails under the pending row txs_top:lvs:shorts: remove the row
   OPEN  slack        35 of 36 items passed, 1357 s
           fail output_setup/func/SS: -0.008521 ns (at least 0), u_stream3/scan_out[5] to scan_out[38]; 1 of 330 endpoints miss, by 0.008521 ns in all [open: -63.0 ps from u_stream3/scan_out[1] to scan_out[34], 10 of 330 endpoints: each partition chain ends about 200 um from the partition's scan pins]
   FAIL  clocks       15 of 16 items passed, 2231 s
           fail port_skew/func/SS/core_clk: 0.060687 ns (at most 0.05555), u_bulk_buffer.u_sram0.write_data[5]_reg/CLK at 0.4534, mean 0.3927; 5 of 1126 port registers over
   FAIL  macros       11 of 12 items passed, 2502 s
           fail pending/lef/txs_stream: nothing fails under the pending row txs_top:macros:lef/txs_stream: remove the row
   OPEN  ir           0 of 2 items passed, 3226 s
           fail drop/VDD: 4.3897 % (at most 1.5), 30.7 mV at u_stream1 (130.368, 125.716) [open: VDD 3.58%, VSS 3.04% (limit 1.5%) in the channel rows beside the partitions, whose rails reach the trimmed M5 straps only at the channel ends]
           fail drop/VSS: 6.5406 % (at most 1.5), 45.8 mV at u_stream0 (130.368, 47.06) [open: VDD 3.58%, VSS 3.04% (limit 1.5%) in the channel rows beside the partitions, whose rails reach the trimmed M5 straps only at the channel ends]
   FAIL  routing      6 of 7 items passed, 3285 s
           fail pending/shorts: nothing fails under the pending row txs_top:routing:shorts: remove the row
   FAIL  drc          3 of 4 items passed, 3469 s
           fail pending/*: nothing fails under the pending row txs_top:drc: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL txs_top (not signed off): 22 passed; failed: macros, routing, drc, lvs, clocks; open: ir, slack, record; not applicable: frozen, antenna, rebuilt, faults

The top on the final scripts, full run, failing and open checks:

.. code-block:: text

   FAIL  slack        35 of 37 items passed, 2161 s
           fail setup/func/SS: -0.006009 ns (at least 0), scan_in[40] to u_stream3/scan_in[7]; 3 of 12430 endpoints miss, by 0.009812 ns in all
           fail pending/output_setup/func/SS: nothing fails under the pending row txs_top:slack:output_setup/func/SS: remove the row
   FAIL  levels       0 of 1 items passed, 0 s
           fail txs_stream: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL txs_top (not signed off): 27 passed; failed: slack, levels; open: record; not applicable: frozen, antenna, rebuilt, faults

The same top, ``--only power,ir`` with the partition's own sign-off report beside it (the last line cut at 200
characters):

.. code-block:: text

   PASS  power        4 of 4 items passed, 226 s
   PASS  ir           2 of 2 items passed, 1021 s
   SIGNOFF PARTIAL txs_top (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, anten

Own checks on that top that failed (long lines cut at 220 characters):

.. code-block:: text

   FAIL  setup SS func                WNS -46.7 ps, TNS -234.6 ps, 7 of 74544 endpoints negative
   FAIL  skew core_clk SS func        137.7 ps from u_stream2/u_staging.g_word[5].word[151]_reg/CLK to bulk_read_data[248]_reg/CLK, 14.2 ps of shared path credited (at most 100 ps)
   FAIL  clock slew SS func           worst 73.8 ps, 36 of 46599 clock pins over 60 ps: u_stream0/clock_word11_top_repeat27/A 73.8, u_stream1/clock_word11_top_repeat27/A 73.8, u_stream2/clock_word11_top_repeat27/A 73.8, u_s
   FAIL  skew core_clk FF func        105.9 ps from u_stream2/u_staging.g_word[5].word[151]_reg/CLK to bulk_read_data[248]_reg/CLK, 8.9 ps of shared path credited (at most 100 ps)
   FAIL  clock slew FF func           worst 72.4 ps, 29 of 46599 clock pins over 60 ps: u_stream0/clock_word11_top_repeat27/A 72.4, u_stream1/clock_word11_top_repeat27/A 72.4, u_stream2/clock_word11_top_repeat27/A 72.4, u_s
   FAIL  insertion core_clk SS func   latest register 310.7 ps at u_staging.g_word[12].word[110]_reg/CLK, earliest 253.0 ps, 7443 registers, SRAM clock pins 254.9 to 264.1 ps (at most 300 ps)
   FAIL  skew core_clk SS func        57.6 ps from u_append.word_data[246]_reg/CLK to u_staging.g_word[12].word[110]_reg/CLK (at most 40 ps)
   FAIL  clock slew SS func           worst 73.8 ps, 7 of 9757 clock pins over 60 ps: clock_word11_top_repeat27/A 73.8, clock_word11_top_repeat26/A 72.6, clock_delay_12/A 70.5, clock_word12_top_repeat30/A 69.8, clock_delay_
