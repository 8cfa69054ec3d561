# Magnolia-TXS

Magnolia-TXS is the multistream DisplayPort tunnel transmit scheduler of a USB4 docking router. Four stream partitions
(`txs_stream`) each take one DP main-link stream, drop its stuffing symbols, pack the bytes into a line FIFO of four SRAMs
and cut them into 260-byte tunnel packets paced by a fill-driven rate loop. The top (`txs_top`) holds a 16 KB bulk buffer
for eight queues, the scheduler (streams first, then deficit round robin over the bulk queues, with credit return) and a
256-bit egress mux. It is built in ASAP7 at 900 MHz as four hardened partitions and a top, with 18 SRAMs.

![routed top](runs/txs_top_routed.png)

The design is described in `doc/spec.rst` (the plan), `doc/interface.rst` (ports and registers), `doc/integration.rst`
and `doc/design_review.rst`. Runs and their records are in `runs/`.

## Status

The last `make signoff` from a clean checkout ran on commit 46d7393 (210 minutes, `runs/make_signoff.rst`); its
partition passed the sign-off command in full. Since then the partition's clock tree was rebuilt, the top's scan pins
moved beside the partitions they serve, the partitions' timing views were rewritten to follow flat timing, the ECO stage
routes incrementally and aligns the top's trees without derates, and the ECO revision of the top was scripted. Those
changes were measured on builds made in clones of this repository, not yet by one `make signoff` of one commit:

- The rebuilt partition passes every check of the sign-off command but `record` (its figures are not the recorded
  ones): setup +37.9 ps at SS, hold +4.6 ps at FF, clock insertion 288.3 ps, spread 31.2 ps, slew 51.8 ps.
- The top with the moved scan pins passed every check of a full sign-off run (DRC, LVS and IR drop included) except
  `slack`, which failed only on a pending row that no path matched any more, and `levels`, which wants the partition's
  own report beside it.
- The top rebuilt on the new partition passes flat timing (setup +21.8 ps SS, hold +4.6 ps FF) and skew through the
  hierarchy (94.0 ps SS, 78.5 ps FF); clock slew still misses at five pins of the top's ring tree (68.7 ps).
- The top rebuilt once more with stream 1's scan pins in the west channel passes flat timing (setup +38.7 ps, hold
  +4.6 ps after the ECO's second hold round), but its ECO hung four port-register leaves on a distant ancestor of the
  strip's tree: clock slew 150.8 ps and skew through the hierarchy 121.6 ps SS, 110.5 ps FF. The ECO's second round
  now gives such loads a repeater; its result on that top is in `runs/txs_top_clock_hierarchy.rst`.

The rebuilt partition was built with the scripts of commit 0cbab35, and the top on it in a clone of that commit; the
top with moved scan pins on the scripts of commit 2d721fa with the routing change of commit b309a8c; the top with
stream 1's pins in the channel on commit ff7c27e with the ECO stage of commit 16dce42. Every miss stands in
`signoff/pending`. **The design is not signed off.** The RTL is frozen at commit 40dcf9c. The table
below gives the figures of the last recorded runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 900 MHz (1111 ps) at SS | setup +37.9 ps at SS, hold +4.6 ps at FF (extracted) | rebuilt partition, full sign-off run |
| core clock, top | 900 MHz (1111 ps) at SS | setup +22.3 ps, hold +7.1 ps at sign-off (moved scan pins); flat through both levels +21.8 ps, hold +4.6 ps (rebuilt partition) | top with moved scan pins; top on the rebuilt partition |
| ingress throughput | 1 beat per cycle per partition (goal 0.99) | 1.0000 | partition bench, run workload |
| egress throughput | 1 beat per cycle (goal 0.99) | 1.0 | top bench, run workload |
| cells | about 112,000 estimated, 145,200 planned after the routed runs (ceilings 48,000 partition, 32,000 top) | 146,740 final: 4 x 29,552 + 28,532 (26,619 and 21,209 after synthesis) | targets script |
| partition outline | 1:3.5 at 54% | 232.4 x 66.4 um (3.499), core 14,165 um2, 55.0% final | targets script |
| top outline | square, at most 12 um between partitions | 345.6 um square, core 116,472 um2, 61.7% final; gaps 12.00, 11.98 and 12.00 um | targets script |
| SLVT share | at most 35% per level and in total | 6.7% partition, 4.2% top, 6.2% in all | targets script |
| clock insertion through the hierarchy | at most 600 ps | 381.4 to 489.6 ps at SS, 234.5 to 321.9 ps at FF | clock tree script, top on the rebuilt partition |
| clock skew through the hierarchy | at most 100 ps | 94.0 ps at SS, 78.5 ps at FF | clock tree script, top on the rebuilt partition |
| clock slew | at most 60 ps | 68.7 ps at 5 pins of the top's ring tree at SS; partition 51.8 ps | clock tree script, top on the rebuilt partition |
| port skew | 5% of the period around the mean | 39.3 ps at SS (limit 55.6) | sign-off |
| IR drop | 1.5% per rail per level, 3% in all | partition 0.22% (rebuilt partition); top 1.17% and 1.17% with the chip's M8 straps as feed points; 1.38% and 1.35% in all (top on the final scripts) | sign-off runs, IR shares script |
| DRC, LVS | no class of error beyond a stock block's; clean | clean at both levels; no short | sign-off runs |
| scan | chains per clock within 10%, every chain flushed | partition chains 930 and 931, top core chains 892, ring chains 271 and 272; all 9 partition and 42 top chains flushed | scan flush |
| four-state | no control output unknown after reset | none at either level | four-state simulation |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | partition 28 of 30 and 18 of 20; top 27 of 30 and 20 of 20 | sign-off runs |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off runs |

The runs are recorded in `runs/`: the rebuilt partition in `runs/txs_stream_clock_tree.rst`, the top with moved scan
pins in `runs/txs_top_scan_pins.rst`, the top on the rebuilt partition in `runs/txs_top_clock_hierarchy.rst`, and the
clean-checkout run and the top on the scripts of commit 2174612 in `runs/make_signoff.rst`, which the rows on cells,
outlines, SLVT share, port skew, scan, mutants and coverage still come from. `runs/signoff.csv` holds the clean run's
partition figures.

## Open items and known weaknesses

- `signoff/pending` lists every miss of the sign-off runs and of the own checks with its figure.
- The top's clock trunk is still a comb along the west band. The global router now may cross the partitions on M7
  (`runs/txs_top_routing_over_partitions.rst`), but no tree was built over them, so the partitions' legs share only the
  first 100 ps or so of the trunk, and the 5% derates act on the rest of some 400 ps of insertion.
- The top's trees are aligned to the partitions by comparing trees timed with the late derate against the views'
  insertion, which carries none; flat timing put the west band's tree 28 ps early where the ECO read 11 ps. Timing both
  without derates made the ECO delay the strip's tree, and the port-register step then hung leaves on distant ancestors
  whose nets reached 150 ps of slew: that step does not check the slew of the net it hangs a leaf on
  (`runs/txs_top_clock_hierarchy.rst`).
- The ring tree's repeater halfway to spread loads does not bring their slew under 60 ps (76.7 ps at SS on the last
  top); the ring tree's upper level needs rebuilding in the tree stage. The ECO's second round (hold and clock slew
  on the routed wires) was run on that top from the first round's database by a script cut from the stage, not yet
  within one run of the stage.
- The partition's views are written in mode `func` only and read by the top in both modes; the typical view is written
  but not correlated, and clock pins are characterised at a 10 ps transition only (`runs/view_correlation.rst`).
  Hold at SS and setup at FF through partition outputs are not compared, since a Liberty arc carries one delay.
- The top drives the partitions' reset inputs with transitions of 233 to 350 ps, and some ring inputs with up to 257 ps,
  at SS. The views follow this, but it was not improved at the top.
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
- The clamp of the pacing loop's upper rate to 2^24 - 1 is reached by the top bench but never chosen: at base rates that
  set it, the clamp span is wider than the largest gain correction.
- A second core reset within the 2 to 3 core cycles between the ring's first acknowledge after power-up and the core
  seeing it would show one unloaded status snapshot. No bench reaches that timing.
- A queue's turn can start one cycle late when the queue it must look at was granted in the cycle before; the order is
  kept and no run fails on it.

## Tools

The project needs the installed `signoff` command (the sign-off: only its SIGNOFF PASS counts), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout with its Python module, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

    make ci                                  # the test command: model, benches with mutants and coverage, flow through global placement, early sign-off, floorplan check
    make signoff                             # both levels and the ECO revision to GDS, the sign-off command at each, and the project's own checks
    make signoff SIGNOFF_FLAGS=--record      # the same, writing the sign-off figures to runs/signoff.csv (the reference run)
    make formal                              # proofs on the units of the surviving mutants
    make view-correlation                    # the partition's views against flat timing, per port group
    make flow-place                          # both levels through placement
    make LEVEL=txs_stream flow-route views   # the partition to GDS, its timing and its views for the top
    make LEVEL=txs_stream place              # one level, one stage
    signoff run signoff/txs_stream.toml      # sign-off of a level (after the layout exists)

`make signoff` runs its steps side by side (`SIGNOFF_JOBS`, 3 by default), each when the steps whose results it reads
have ended: the builds one stage at a time on the cores `CORES` (0-7) with `THREADS` (8), the sign-off command on
`SIGNOFF_CORES` (8-11), the proofs and simulations on 12-14. It needs about 15 cores and 47 GB. Each step's verdict
stands in `build/own_checks/results/`, and the summary in `build/own_checks/signoff.txt`.

`build/` holds every generated file and is not part of the repository. A stage runs again when the content of its inputs
changes (scripts and the flow files they source, settings, named files, the stages before it), not their dates.
