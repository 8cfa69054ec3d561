# Magnolia-TXS

Magnolia-TXS is the multistream DisplayPort tunnel transmit scheduler of a USB4 docking router. Four stream partitions
(`txs_stream`) each take one DP main-link stream, drop its stuffing symbols, pack the bytes into a line FIFO of four SRAMs
and cut them into 260-byte tunnel packets paced by a fill-driven rate loop. The top (`txs_top`) holds a 16 KB bulk buffer
for eight queues, the scheduler (streams first, then deficit round robin over the bulk queues, with credit return) and a
256-bit egress mux. It is built in ASAP7 at 900 MHz as four hardened partitions and a top, with 18 SRAMs.

![routed top](runs/txs_top_1_2_seventh_routed.png)

The routed base top of release 1.2, four partitions in the west column and the strip to the east, from the build of
release 1.2's seventh `make signoff` run (`runs/make_signoff.rst`).

The design is described in `doc/spec.rst` (the plan), `doc/interface.rst` (ports and registers), `doc/integration.rst`
and `doc/design_review.rst`. Runs and their records are in `runs/`.

## Status

**The top's RTL at commit 241dfe8 is signed off in both revisions.** Release 1.2's seventh `make signoff
SIGNOFF_FLAGS=--record` run, at commit 241dfe8 from a clean checkout (`runs/make_signoff.rst`), gave SIGNOFF PASS for
the partition `txs_stream` (28 checks), the base top `txs_top` (29 checks) and the ECO revision `txs_top_eco` (30
checks), with every own check passing on both revisions and `signoff/pending` empty. The run used a build folder of
earlier runs, in which a stage runs again only where the content of its inputs has changed: the partition's stages up
to routing were those of the sixth run (commit 2926cf9, the same inputs), and every later stage of the partition and
every stage of both tops were built by this run's flow. The commits after 241dfe8 change records only.

- `txs_stream`: setup +44.3 ps at SS, hold +5.0 ps at FF, IR drop 0.25%, no DRC violation. Scan flush, four-state,
  clock tree and spares passed.
- `txs_top`: setup +111.0 ps at SS, hold +5.1 ps at FF, port skew 19.7 ps, IR drop 1.18%, no pin over the 160 ps transition
  limit, no DRC violation (sign-off). Flat timing +111.0 ps at SS and +5.0 ps at FF in both modes; view correlation
  within 2.7 ps on every row (limit 5 ps); skew through the hierarchy 84.7 ps at SS.
- `txs_top_eco`, 680 cells touched of 2,500: setup +69.6 ps, hold +5.1 ps, port skew 19.6 ps, IR drop 1.18%, no DRC violation
  (sign-off). Flat timing +65.3 ps at SS and +5.0 ps at FF in both modes. The hand-off views and their correlation
  passed.

The RTL holds the deficit round robin's fixes (bench runs `drr_pause` and `drr_turn`), and the partition's flow places
its output port buffers beside their pins (design review G13). The top's repair ECO repairs slew in rounds of their
own that keep hold cells at their size and route only the nets that they touch, and repairs port hold with each port
delay's `-min` 12 ps lower than the constraints (`ECO_PORT_HOLD_ALLOWANCE`), since flat timing counts the ports'
budgets from a register that arrives 9.4 ps earlier at FF than the one that the top's sessions with the partition
views pick (design review G14, `runs/txs_top_eco_slew.rst`).

**Release 1.2 is not released:** its release runs (`signoff run --release`) have not been made on this build. It
rebuilds the base layers of both levels from `rtl/` with the ring reset asserted asynchronously (design review F13,
T1, F15, F16), spare cells in both levels (`runs/spare_cells.rst`), a transition limit of 160 ps with repair and
repeaters on the top's reset distribution (`runs/transition_limit.rst`), a top core clock that shares a trunk to a
centre and an H over the partition column (`runs/txs_top_clock_trunk.rst`), and the deficit round robin's fixes.

`.ci/run` passed from a clean clone of commit fad4e03 with an empty HOME in 2090 s on cores 0 to 14, and earlier from e439e48
with an empty HOME in 2,071 s on cores 8 to 14.

**Release 1.1 is signed off:** `make signoff SIGNOFF_FLAGS=--record` at commit ed404f1, run from a clean clone with an
empty build folder and the Makefile's defaults in 3 h 22 min, gave SIGNOFF PASS for the partition `txs_stream`, the
fixed base top `txs_top` and the ECO revision `txs_top_eco`, with every own check passing on both revisions, and the
release runs (`signoff run --release`) passed 30, 31 and 31 checks (`runs/make_signoff.rst`). Release 1.1 fixes the
status snapshot of every ring node (a second core reset in the first handshake after power-up let software read a
snapshot that was never loaded; `runs/status_snapshot_fault.rst`) as a functional ECO on the routed databases of
release 1.0, and answers the findings of the review of release 1.0 (design review F12 to F14, `runs/fix_stages.rst`,
`runs/handoff_views.rst`).

- The fix's stages touched 252 cells of the partition and 214 of the base top (ceiling 500 each); the ECO revision,
  run again on the fixed base top, touched 485 of 2,500. Clock arrivals at the changed registers moved by at most
  1.25 ps, and no clock-tree cell or unlisted cell moved.
- Each partition reset pin sees at most 28.0 ps of transition at SS (233 to 350 ps in release 1.0).
- Every hand-off row of both revisions lies within 1.9 ps above and 2.1 ps below flat timing.
- The benches fail on the RTL of release 1.0 with the bench patch and pass on the patched RTL, in both levels.
- `.ci/run` passed from a clean clone of commit 224761f with an empty HOME in 1,042 s on cores 0 to 14; the commits
  after it add routed pictures and records only.

**Release 1.0 is signed off:** `make signoff` at commit 52a8162, run from an empty build folder, gave SIGNOFF PASS for
the partition `txs_stream`, the base top `txs_top` and the ECO revision `txs_top_eco`, with every own check passing
and `signoff/pending` empty (`runs/make_signoff.rst`). The table below gives its figures. The review of release 1.0
found that its ECO revision was not measured at every target, that its hand-off constraints did not stand alone, and
that its hand-off models read outputs 3.1 to 4.8 ps optimistic; release 1.1 answers each (design review F12 to F14,
`runs/handoff_views.rst`).

### Releases

| release | commit | figures from |
|---|---|---|
| 1.0 | 03d5a59 | `make signoff` at commit 52a8162 from an empty build folder, and `signoff run --release` on that build (29, 30 and 31 passed) |
| 1.1 | 6caadd2 | `make signoff SIGNOFF_FLAGS=--record` at commit ed404f1 from a clean clone, and `signoff run --release` on that build (30, 31 and 31 passed) |

A release is rebuilt from its own commit: a clean clone checked out at the commit in the table, with an empty build
folder, then `make signoff`. Release 1.1's commit builds the levels of release 1.0 and its fix stages on them.

The fix stages of release 1.1 stay in `eco/release_1_1/`, as they stood at commit ed404f1, where they ran in `make
signoff` from `eco/` and `flow/eco_fix.mk`: the status snapshot fix as patches of the RTL, the constraints and the
benches (`rtl.patch`, `constraints.patch`, `tb.patch`), the scripts that copy the changed registers' fan-in cones into
the routed databases (`cone_extract.tcl`, `cone_apply.tcl`, `registers.tcl`, `fix.tcl`) with their register lists,
the buffers beside the partitions' reset pins (`reset_buffers.tcl`) and the stages' make rules (`eco_fix.mk`). Release
1.2 builds both levels from `rtl/`, which holds that fix, and needs none of them; neither the build nor CI reads the
folder, and its files run only in a checkout of commit ed404f1.

### Release 1.2, seventh run

Figures of `make signoff SIGNOFF_FLAGS=--record` at commit 241dfe8 (`runs/make_signoff.rst`); the sign-off command's
figures are marked, the rest are the own checks'.

| target | specification | base revision (`txs_top`) | ECO revision (`txs_top_eco`) |
|---|---|---|---|
| core clock, partition | 900 MHz (1111 ps) at SS | setup +44.3 ps at SS, hold +5.0 ps at FF (sign-off) | same partition |
| core clock, top | 900 MHz (1111 ps) at SS | setup +111.0 ps, hold +5.1 ps (sign-off); flat setup +111.0 ps, hold +5.0 ps | setup +69.6 ps, hold +5.1 ps (sign-off); flat +65.3 ps, +5.0 ps |
| transition | at most 160 ps at SS | electrical check passed (sign-off) | electrical check passed (sign-off) |
| ECO revision, cells touched | at most 2,500 | | 680 (351 added, 70 resized, 259 moved); 0 clock-tree cells and 0 unlisted cells changed |
| cells | about 112,000 estimated, 145,200 planned | 154,677 with 2,088 spares (+6.5%): 4 x 30,586 + 32,333 | 155,028 (+6.8%) |
| partition outline | 1:3.5 at 54% | 232.4 x 66.4 um (3.499), 55.9% | same partition |
| top outline | square, at most 12 um between partitions | 345.6 um square; gaps 12.00, 11.98, 12.00 um | the same |
| SLVT share | at most 35% | 7.1% partition, 4.2% top, 6.5% in all | 7.1%, 4.2%, 6.5% |
| clock insertion through the hierarchy | at most 600 ps | 399.1 to 506.5 ps at SS, 248.3 to 335.2 ps at FF | the same |
| clock skew through the hierarchy | at most 100 ps | 84.7 ps at SS, 71.7 ps at FF | 84.7 ps at SS, 71.7 ps at FF |
| partition's own tree | insertion 300 ps, spread 40 ps at SS | 293.2 ps, 38.5 ps | same partition |
| clock slew | at most 60 ps | 51.5 ps at SS, 42.2 ps at FF | 51.5 ps at SS, 42.2 ps at FF |
| port skew | 5% of the period | 19.7 ps (sign-off) | 19.6 ps (sign-off) |
| IR drop | 1.5% per rail per level, 3% in all | 1.383% VDD, 1.427% VSS in all (IR shares) | 1.383% VDD, 1.427% VSS in all (IR shares) |
| partition reset pins | at most 100 ps at SS | at most 20.7 ps | not measured |
| scan, four-state | every chain flushed, no control output unknown | 9 and 42 chains flushed; none unknown | 42 chains flushed; none unknown |
| DRC, LVS | clean | 0 violations beyond a stock block's, LVS clean, at both levels (sign-off) | the same (sign-off) |
| mutants | 85% of 30, 70% of 20 in control logic | partition 93.3% and 95%; top 90% and 95% (sign-off) | 90% and 95% (sign-off) |

### Release 1.0

| target | specification | base revision (`txs_top`) | ECO revision (`txs_top_eco`) |
|---|---|---|---|
| core clock, partition | 900 MHz (1111 ps) at SS | partition: setup +70.2 ps at SS, hold +5.7 ps at FF (sign-off) | same partition |
| core clock, top | 900 MHz (1111 ps) at SS | setup +51.2 ps at SS, hold +5.7 ps at FF (sign-off); flat through both levels setup +51.2 ps at SS, hold +5.7 ps at FF | setup +51.2 ps at SS, hold +5.7 ps at FF (sign-off) |
| ingress throughput | 1 beat per cycle per partition (goal 0.99) | 1.0 (partition bench) | same partition |
| egress throughput | 1 beat per cycle (goal 0.99) | 1.0 (top bench) | 1.0 (top bench on the ECO netlist) |
| cells | about 112,000 estimated, 145,200 planned (ceilings 48,000 partition, 32,000 top) | 145,843: 4 x 29,226 + 28,939 | 485 cells touched of 2,500 (149 added, 78 resized, 258 moved) |
| partition outline | 1:3.5 at 54% | 232.4 x 66.4 um (3.499), 54.9% | same |
| top outline | square, at most 12 um between partitions | 345.6 um square; gaps 12.00, 11.98, 12.00 um | same outline, egress and credit pins on the north edge's east half |
| SLVT share | at most 35% per level and in total | 6.8% partition, 4.2% top, 6.3% in all | not measured |
| clock insertion through the hierarchy | at most 600 ps | 387.0 to 494.5 ps at SS, 242.4 to 320.2 ps at FF | clock tree cells unchanged (eco-frozen); not measured by the clock tree script |
| clock skew through the hierarchy | at most 100 ps | 93.2 ps at SS, 69.0 ps at FF | not measured by the clock tree script |
| partition's own tree | insertion 300 ps, spread 40 ps at SS | 292.2 ps, 36.5 ps | same partition |
| clock slew | at most 60 ps | 55.0 ps at SS, 47.3 ps at FF | not measured by the clock tree script |
| port skew | 5% of the period around the mean | 19.5 ps at SS (limit 55.6; sign-off) | 19.4 ps at SS (sign-off) |
| IR drop | 1.5% per rail per level, 3% in all | partition 0.21%; top 1.16%; in all 1.38% VDD and 1.36% VSS (IR shares script) | top 1.16% (sign-off) |
| DRC, LVS | clean | 0 violations beyond a stock block's, LVS clean, at both levels (sign-off) | 0 violations beyond a stock block's, LVS clean (sign-off) |
| scan | chains per clock within 10%, every chain flushed | all 9 partition and 42 top chains flushed | not flushed on the ECO netlist |
| four-state | no control output unknown after reset | none at either level | not run |
| mutants | 85% of 30, 70% of 20 in control logic | partition 93.3% and 90%; top 90% and 100% | 90% and 100% |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% |

Records: `runs/make_signoff.rst` (the run), `runs/txs_top_clock_hierarchy.rst` (clock trees), `runs/view_correlation.rst`
and `runs/handoff_views.rst` (views: every row within tolerance in that run), `runs/txs_top_eco.rst` (ECO revision).

### Release 1.1

Figures of `make signoff` at commit ed404f1 (`runs/make_signoff.rst`), equal to those of the earlier stage-by-stage
run of the same scripts; the sign-off command's figures are marked.

| target | specification | base revision (`txs_top`) | ECO revision (`txs_top_eco`) |
|---|---|---|---|
| core clock, partition | 900 MHz (1111 ps) at SS | setup +65.4 ps at SS, hold +5.5 ps at FF (sign-off, SIGNOFF PASS) | same partition |
| core clock, top | 900 MHz (1111 ps) at SS | setup +51.3 ps, hold +5.8 ps (sign-off); flat setup +51.3 ps, hold +5.5 ps | setup +51.3 ps, hold +5.8 ps (sign-off); flat +51.3 ps, +5.5 ps |
| fix stage, cells touched | at most 500 per level (specification) | partition 252, top 214 | as the base |
| ECO revision, cells touched | at most 2,500 | | 485 against the fixed base |
| cells | about 112,000 estimated, 145,200 planned | 146,169 | 146,318 |
| SLVT share | at most 35% | 6.8% partition, 4.2% top, 6.3% in all | 6.8%, 4.3%, 6.3% |
| clock insertion through the hierarchy | at most 600 ps | 387.0 to 494.6 ps at SS, 242.4 to 320.3 ps at FF | the same |
| clock skew through the hierarchy | at most 100 ps | 93.3 ps at SS, 69.0 ps at FF | 93.3 ps at SS, 69.0 ps at FF |
| partition's own tree | insertion 300 ps, spread 40 ps at SS | 292.3 ps, 36.4 ps | same partition |
| clock slew | at most 60 ps | 55.1 ps at SS, 47.3 ps at FF | 55.1 ps at SS, 47.3 ps at FF |
| port skew | 5% of the period | 21.0 ps (sign-off) | 21.0 ps (sign-off) |
| IR drop | 3% in all | 1.376% VDD, 1.357% VSS (IR shares) | 1.376% VDD, 1.357% VSS (IR shares) |
| partition reset pins | at most 100 ps at SS (specification) | at most 28.0 ps | as the base |
| scan, four-state | every chain flushed, no control output unknown | 9 and 42 chains flushed; none unknown | 42 chains flushed; none unknown |
| DRC, LVS | clean | 0 violations beyond a stock block's, LVS clean, at both levels (sign-off) | the same (sign-off) |
| mutants | 85% of 30, 70% of 20 in control logic | partition 93.3% and 90%; top 90% and 95% (sign-off) | 90% and 95% (sign-off) |

## Open items and known weaknesses

- The top's mutants on the patched RTL left a survivor that release 1.0's draw did not have: `status_primed`'s
  condition inverted in the configuration crossing. The crossing proof shows it equivalent to the crossing at its
  ports, since the loaded flag covers the case it acts in (`runs/config_crossing_proof.rst`).
- The crossing proof runs at one bit of configuration and status, on a netlist check that the handshake never reads
  them, and models metastability only at the first stage of the synchronizers between the clocks
  (`runs/config_crossing_proof.rst`).
- The `at_mean_arrival` reference of the top's port delays is the register nearest the mean over the top's registers
  and the views' clock pins when the partitions are views, and over the partitions' registers too in flat timing: at
  FF the flat pick launched the core clock's inputs 9.4 ps earlier on the sixth run's top (`runs/txs_top_eco_slew.rst`).
  The top's repair ECO allows 12 ps for it in its port hold repair, a figure read from that one build; the view
  correlation counts both sides from the views' register; the flat timing check keeps its own.
- The hand-off models of release 1.0 read the outputs 3.1 to 4.8 ps optimistic at SS. The cause was the 10 ps
  transition at the clock pins, against the 19.3 ps that the constraints' driving cell gives; written at the latter,
  the base's models read every row within 0.1 to 1.8 ps of flat timing. About 1.2 ps of input optimism is the driving
  cell's delay read against a Liberty pin's lumped capacitance, and stays (`runs/handoff_views.rst`).
- The sign-off command will not record figures and apply the release bars in one run, so a release takes a second
  run of each configuration after `make signoff SIGNOFF_FLAGS=--record`.
- The partition's views are written in mode `func` only and read by the top in both modes; the typical view is written
  but not correlated, and clock pins are characterised at a 10 ps transition only (`runs/view_correlation.rst`).
  Hold at SS and setup at FF through partition outputs are not compared, since a Liberty arc carries one delay.
- The top's repair ECO's incremental detailed route stalls on the fixed RTL (260 violations after its first pass,
  then a pin without access point on a net that it had not touched, then 517), although the placement it leaves routes
  clean from a new global route (`runs/txs_top_eco_route.rst`); why the router cannot clear them is not traced. The
  top's ECO routes the whole level again instead, 25 to 40 minutes a round; its slew rounds route only the nets that
  they touch, which still takes the router 28 minutes a round on the top (77 and 8 nets in the seventh run, each
  ended clean).
- The ECO revision's repair on the extraction leaves `scan_feed_42/A` at 144.2 ps, 0.2 ps over its target of 144 ps
  and under the limit of 160 ps, and a spare's net at 153.9 ps, which the revision keeps as it is.
- The skew of the top's core clock through the hierarchy was 88.7 ps at SS in the third run and 84.7 ps in the sixth,
  under the limit of 100 ps; the 85 ps target was met only in the sixth. The repair ECO aligns the top's trees to the
  partitions once on the extracted wires; a second round reads the split trunk nets without their wires, so the
  alignment stops within about a delay buffer's step.
- In release 1.2's third run the partition's stages from the repair ECO on and the top's stages up to routing were not
  run again after the two ECO fixes, whose scripts they source, since neither fix acts there; their keys were recorded
  anew by hand (`runs/make_signoff.rst`).
- One partition trial on two threads stopped in the repair ECO's incremental route with 5 shorts (FLW-0606), and a
  retry that clears the shorted nets did not converge on another database; it is not in the flow. The partition's ECO
  routes of release 1.2's runs ended clean, and so did the top's up to the third run.
- The partition bench models the top's ring reset registers as the interface document of release 1.1 states them,
  released at power-up, which is harsher than release 1.2's. In one seed pairing, since removed, the wrap run failed
  with a fill of 249 words against 251 to 257 expected; its cause is not known.
- The top bench has no case like the partition's for mutant 98 (the valid bit loaded on the acknowledge), so a like
  mutant of the top's node would likely survive; the top's draw has not held it.
- The model passes the deficit round robin's turn at once where the RTL takes one or two cycles; its own tests check
  the order only.
- The incremental ECO route costs nearly as much router time as a whole-level route, since pin access and the first
  passes visit the whole level; a pin without access point on an untouched net (DRT-1231) costs a second router run.
  Its partition run was not taken to its end; its top run was (`runs/eco_incremental.rst`).
- A stage's key does not hold the command line of its recipe, and kit files are keyed by path, not content.
- The ECO revision's stage places its pins with its own copy of the spreading rule of `flow/pin_order.tcl`, which
  insists on a complete pin file.
- Surviving mutants. `make formal` (`formal/`, `runs/mutant_survivors.rst`) proves four survivors unreachable on their
  units: the reset-lost mutants of `word_valid` in the append unit and `read_first` in the packetizer, for resets of at
  least 8 cycles, `base_rate[2]` stuck at 1 in the urgency threshold, and the top's `outstanding[0]` stuck at 1 in stream
  0. The last changes `slot_urgent` at the partition's pins, where the partition bench catches it, but no output of the
  top, so no top-level check can catch it; its proof takes 15 to 45 minutes. Three survivors change only the timing of
  the configuration handshake, which the interface document bounds only from above, so no bench fails on them: the
  one-stage synchronizer in both levels (simulation has no metastability) and the ring acknowledge raised with no
  request, which rests on a hand trace, not a proof.
- The deficit round robin's drop of a disabled queue's candidate saturates its deficit at 511 beats, a branch that the
  top bench never reaches (99.8% of branches covered), since the candidate's deficit plus its length never exceeds 511.
- After a queue disabled in its turn, the turn pointer moves past that queue, as in the model. The interface document's
  "after the last queue served" differs in one narrow case (the queue before it served last, both ready together), and
  no bench case checks it.
- The clamp of the pacing loop's upper rate to 2^24 - 1 is reached by the top bench but never chosen: at base rates that
  set it, the clamp span is wider than the largest gain correction.
- The status snapshot fault of release 1.0 is fixed in release 1.1. Its bench case runs in sign-off at one offset of
  the second reset (11 core cycles into the first handshake). `make sweep` runs a second core reset, ring reset and
  both at every offset from 0 to 24 at both levels on RTL, and CI runs its short form; neither runs at gate level
  (`runs/status_snapshot_fault.rst`).
- The power-up runs release the core first, the ring first and both together from a random start. The core-first
  runs fail on the RTL of release 1.1, which requires `core_rst_n` to be released no earlier than `ring_rst_n`
  (design review F13, T1), and each names the simulator seed of a start state that shows the fault
  (`runs/power_up_order.rst`).
- Three sign-off runs of each bench hold two tests each (`+then`), because the sign-off command takes at most twelve
  runs of a bench.
- A queue's turn can start one cycle late when the queue it must look at was granted in the cycle before; the order is
  kept and no run fails on it.

## Tools

The project needs the installed `signoff` command (the sign-off: only its SIGNOFF PASS counts), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout with its Python module, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

    make ci                                  # the test command: model, benches with mutants and coverage, the short sweep, crossing proofs, flow through global placement, early sign-off, floorplan check
    make signoff                             # both levels to GDS, the ECO revision, hand-off views, the sign-off command at each level and the own checks
    make signoff SIGNOFF_FLAGS=--record      # the same, writing the sign-off figures to runs/signoff.csv (the reference run)
    signoff run signoff/txs_top.toml --release --out build/release/txs_top   # a release run, after the reference run
    make formal                              # proofs on the units of the surviving mutants and of the configuration crossing
    make formal-ci                           # the crossing's proofs alone, also run by make ci (51 s in runs/config_crossing_proof.rst)
    make sweep                               # power-up, then a second core reset, ring reset or both at each offset 0 to 24 into the first handshake, both levels on RTL
    make sweep-short                         # the same at the offsets that CI runs, among them every offset at which an earlier release failed
    make view-correlation                    # the partition's views against flat timing, per port group
    make settle-time                         # setup slack from each configuration crossing's take register to its load enables, at SS
    make port-reference                      # the register that the partition's port delays count from, and its neighbours
    make flow-place                          # both levels through placement
    make LEVEL=txs_stream flow-route views   # the partition to GDS, its timing and its views for the top
    make LEVEL=txs_stream place              # one level, one stage
    signoff run signoff/txs_stream.toml      # sign-off of a level (after the layout exists)

`make signoff` runs its steps side by side, each when the steps whose results it reads have ended. Its defaults follow
the cores that make may use (`flow/setup.mk`): the builds one stage at a time on the first eight (`CORES`, `THREADS`),
the partition's fix beside the top's build on the rest (`SIDE_CORES`), the sign-off command and the own timing checks
on all of them (`SIGNOFF_CORES`), one step for every four cores (`SIGNOFF_JOBS`), simulations on the last three and
proofs on the last two. Each can be set on the command line. On a machine of 15 cores and 47 GB that is 0 to 7 for the
builds, 8 to 14 beside them, 0 to 14 for sign-off and 4 steps. With these defaults the run of release 1.1 took 3 h 22
min, with its fix stages (`runs/make_signoff.rst`). Each step's verdict stands in
`build/own_checks/results/`, and the summary in `build/own_checks/signoff.txt`.

`build/` holds every generated file and is not part of the repository. A stage runs again when the content of its inputs
changes (scripts and the flow files they source, settings, named files, the stages before it), not their dates.
