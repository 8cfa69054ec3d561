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

`make signoff` has run from a clean checkout (commit 46d7393, 210 minutes, `runs/make_signoff.rst`): it built both
levels to GDS, ECOs included, and ran the sign-off command and the project's own checks to the end. The partition
passes the sign-off command in full (SIGNOFF PASS). The top was then built again on the scripts of commit 2174612 (the
ECO's second clock alignment and its port-register leaves) with that run's partition, and given a full sign-off run of
its own, with the feed points of commit aac744c. The supply shorts, V1 markers and LVS short of the first routed top are
gone, and its IR drop is 1.17% per rail. What still misses: setup on three scan inputs of the northern partition (the
top's scan pins are on the south edge), skew through the hierarchy and clock slew at some clock-tree pins, and the
partition's own clock budgets. Every miss stands in `signoff/pending`. **The design is not signed off.** The RTL is
frozen at commit 40dcf9c.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 900 MHz (1111 ps) at SS | setup +75.6 ps at SS, hold +5.4 ps at FF (extracted) | clean-checkout run |
| core clock, top | 900 MHz (1111 ps) at SS | setup -6.0 ps on 3 scan inputs of stream 3 in mode func, all else met; hold +6.6 ps; flat through both levels -46.7 ps (7 scan inputs), hold +2.7 ps | top on the final scripts |
| ingress throughput | 1 beat per cycle per partition (goal 0.99) | 1.0000 | partition bench, run workload |
| egress throughput | 1 beat per cycle (goal 0.99) | 1.0 | top bench, run workload |
| cells | about 112,000 estimated, 145,200 planned after the routed runs (ceilings 48,000 partition, 32,000 top) | 146,740 final: 4 x 29,552 + 28,532 (26,619 and 21,209 after synthesis) | targets script |
| partition outline | 1:3.5 at 54% | 232.4 x 66.4 um (3.499), core 14,165 um2, 55.0% final | targets script |
| top outline | square, at most 12 um between partitions | 345.6 um square, core 116,472 um2, 61.7% final; gaps 12.00, 11.98 and 12.00 um | targets script |
| SLVT share | at most 35% per level and in total | 6.7% partition, 4.2% top, 6.2% in all | targets script |
| clock insertion through the hierarchy | at most 600 ps | 383.3 to 535.1 ps at SS, 239.2 to 354.0 ps at FF | clock tree script |
| clock skew through the hierarchy | at most 100 ps | 137.7 ps at SS, 105.9 ps at FF | clock tree script |
| clock slew | at most 60 ps | 73.8 ps at the partitions' longest repeaters at SS (36 pins over); 29.1 ps at register pins | clock tree script, sign-off |
| port skew | 5% of the period around the mean | 39.3 ps at SS (limit 55.6) | sign-off |
| IR drop | 1.5% per rail per level, 3% in all | partition 0.21% VDD, 0.18% VSS; top 1.17% and 1.17% with the chip's M8 straps as feed points; 1.38% and 1.35% in all | sign-off runs, IR shares script |
| DRC, LVS | no class of error beyond a stock block's; clean | clean at both levels; no short | sign-off runs |
| scan | chains per clock within 10%, every chain flushed | partition chains 930 and 931, top core chains 892, ring chains 271 and 272; all 9 partition and 42 top chains flushed | scan flush |
| four-state | no control output unknown after reset | none at either level | four-state simulation |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | partition 28 of 30 and 18 of 20; top 27 of 30 and 20 of 20 | sign-off runs |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off runs |

Partition figures come from the clean-checkout run. Top figures come from the top built on the scripts of commit
2174612 with the clean run's partition (`runs/make_signoff.rst`, section Top on the final scripts); the clean run's
own top, on the scripts of commit 46d7393, is recorded in the same file.

## Open items and known weaknesses

- `signoff/pending` lists every miss of the sign-off runs and of the own checks with its figure.
- The top's scan pins are on the south edge, and the chains of the northern partitions reach them through about 300
  um of wire and five buffers each way: a few scan ports miss their 40% budget in mode func by a few ps at sign-off,
  and by up to 47 ps in flat timing. Moving the scan pins of streams 2 and 3 beside them (north or east edge) is the
  fix; it changes the top's pin order and was not tried.
- Skew through the hierarchy at SS: the 5% derates take about 48 ps of the 100 ps on the unshared insertion alone,
  and the partition's own tree spreads over 57.6 ps as built (budget 40), so the top cannot reach 100 ps by
  balancing; the partition's tree must be rebuilt tighter, and it also misses its 300 ps insertion budget (310.7 ps).
- Clock slew over 60 ps at the partitions' repeaters on their longest words (73.8 ps at SS): the partition's repeater
  distance of 60 um is too long for those nets.
- The port-register step of the ECO moves a late register's clock to a new leaf but leaves the old leaf buffer in
  place when it had no other load (one buffer, `clock_core_strip_leaf_4`, on the final top).
- The partition's timing view gives its clock tree paths at an ideal clock slew; the top's tree step aligns to them.
- The global router takes no wire over the partitions although their abstracts block only M1 to M6, so the planned H
  over the partitions was replaced by a comb along the west band (`runs/txs_top_route.rst`).
- The partition and top flows share code by copy in places (the stitch procedures, the chain reorder by clock leaf,
  the GDS writer).
- The ECO stage routes the whole level again whenever its repair adds a cell (15 to 25 minutes at each level).
- A top run copied into a fresh checkout is rebuilt by make if the partition's files are older than the checkout's
  scripts: make decides by date.
- Surviving mutants with no reaching input, by reasoning and not by proof: a one-stage synchronizer (simulation has no
  metastability and the document gives only upper bounds), `base_rate[2]` stuck at 1 in the urgency threshold (983,040
  is a multiple of 8), and reset-lost mutants of `word_valid` in the append unit and `read_first` in the packetizer (their
  inputs are reset too, and resets last at least 8 cycles; not analysed further). The top survivor `outstanding[0]` stuck
  at 1 in stream 0 is reachable under contention and has no top-level check yet.
- The clamp of the pacing loop's upper rate to 2^24 - 1 is reached by the top bench but never chosen: at base rates that
  set it, the clamp span is wider than the largest gain correction.
- A second core reset within the 2 to 3 core cycles between the ring's first acknowledge after power-up and the core
  seeing it would show one unloaded status snapshot. No bench reaches that timing.
- A queue's turn can start one cycle late when the queue it must look at was granted in the cycle before; the order is
  kept and no run fails on it.

## Tools

The project needs the installed `signoff` command (the sign-off: only its SIGNOFF PASS counts), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

    make ci                                  # the test command: model, benches with mutants and coverage, flow through global placement, early sign-off, floorplan check
    make signoff                             # both levels to GDS, the sign-off command at each, and the project's own checks
    make flow-place                          # both levels through placement
    make LEVEL=txs_stream flow-route views   # the partition to GDS, its timing and its views for the top
    make LEVEL=txs_stream place              # one level, one stage
    signoff run signoff/txs_stream.toml      # sign-off of a level (after the layout exists)

`build/` holds every generated file and is not part of the repository.
