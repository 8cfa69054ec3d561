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

Both levels have been taken to GDS and through a full sign-off run. The partition passes the sign-off command in full
(SIGNOFF PASS, `runs/txs_stream_route.rst`) but misses its own clock budgets at SS. The top's first full run
(`runs/txs_top_route.rst`) fails on its scan outputs' port budget (-63 ps), IR drop (3.6%), four supply shorts with
partition obstructions, V1 spacing markers, one LVS short, the older partition abstract that it was built on and the
missing recorded figures; its one failed gate-level run passes since a bench fix. The project's own checks miss the
skew through the hierarchy at SS, flat setup on the same scan outputs, the IR shares and one partition gap 0.02 um over
12 um. Every miss stands in `signoff/pending`.
**The design is not signed off.** The RTL is frozen at commit 40dcf9c.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 900 MHz (1111 ps) at SS | setup +68.8 ps at SS, hold +5.0 ps at FF (extracted) | partition, third routed run |
| core clock, top | 900 MHz (1111 ps) at SS | -63.0 ps on 10 scan outputs in mode func, all else met; hold met; flat through both levels -26.8 ps (5 endpoints), hold +4.5 ps | first routed top run |
| ingress throughput | 1 beat per cycle per partition (goal 0.99) | 1.0000 | partition bench, run workload |
| egress throughput | 1 beat per cycle (goal 0.99) | 1.0 | top bench, run workload |
| cells | about 112,000 estimated, 145,200 planned after the routed runs (ceilings 48,000 partition, 32,000 top) | 145,236 final: 4 x 29,123 + 28,744 (26,954 and 21,243 after synthesis) | targets script |
| partition outline | 1:3.5 at 54% | 232.4 x 66.4 um (3.499), core 14,165 um2, 54.7% final | targets script |
| top outline | square, at most 12 um between partitions | 345.6 um square, core 116,472 um2, 61.7% final; gaps 12.00, 12.02 and 12.00 um | targets script |
| SLVT share | at most 35% per level and in total | 7.0% partition, 4.6% top, 6.5% in all | targets script |
| clock insertion through the hierarchy | at most 600 ps | 348.0 to 507.8 ps at SS, 226.0 to 322.3 ps at FF | clock tree script |
| clock skew through the hierarchy | at most 100 ps | 144.8 ps at SS, 86.7 ps at FF | clock tree script |
| clock slew | at most 60 ps | 60.3 ps at one partition repeater pin at SS, 57.4 ps at FF | clock tree script |
| IR drop | 1.5% per rail per level, 3% in all | partition 0.22% VDD, 0.20% VSS; top 3.58% VDD, 3.04% VSS; 3.80% and 3.24% in all | sign-off runs, IR shares script |
| DRC, LVS | no class of error beyond a stock block's; clean | partition clean; top 18,803 markers in four V1 rules, 4 supply shorts to partition obstructions, 1 LVS short | sign-off runs |
| scan | chains per clock within 10%, every chain flushed | core chains 892 to 931, ring chains 271 and 272 at the top; all 42 top chains and 9 partition chains flushed | scan flush |
| four-state | no control output unknown after reset | none at either level | four-state simulation |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | partition 28 of 30 and 18 of 20; top 27 of 30 and 20 of 20 | sign-off runs |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off runs |

The partition's figures come from its third routed run on the scripts of commit e0b71c6, signed off again on the RTL of
commit 40dcf9c. The top's come from its first routed run (build folder `build/txs_top/next`), built from top
scripts that were never committed in that exact form; they stood between commits 897a0bc and edb2cd3 (PDN_M7_PITCH 10.8, no row blockage beside the partitions, the top's own
clock repeaters) and the partition views of the partition's second routed run, with the RTL of the commit before
40dcf9c, whose netlists the `rtl` check proved equal to the frozen RTL. `make signoff` has not yet been run from a clean
checkout: the committed scripts (the row blockage, a 5.4 um M7 pitch and the shared clock repeaters) have been run on
the top only through global routing.

## Open items and known weaknesses

- `signoff/pending` lists every miss of the sign-off runs and of the own checks with its figure.
- The top's clock tree is balanced on placement parasitics, and after extraction the strip's registers arrive about
  110 ps earlier than the partitions' (skew 144.8 ps at SS). It needs balancing on routed parasitics.
- The partitions' last scan flip-flops lie in their west part, about 200 um from the east scan pins, so the scan
  outputs through the top miss the ports' 40% budget in mode func by up to 63 ps. The partition's stitch should end
  each chain near its pins.
- The top was placed and routed on the partition abstract of the partition's second routed run; the final abstract
  differs in its implant-layer obstructions (sign-off `macros`).
- The global router takes no wire over the partitions although their abstracts block only M1 to M6, so the planned H
  over the partitions was replaced by a comb along the west band (`runs/txs_top_route.rst`).
- The partition and top flows share code by copy in places (the stitch procedures, the chain reorder by clock leaf,
  the GDS writer); editing the partition's scripts rebuilds its signed-off database, so they were left apart.
- The flow's `checks` stage cannot parse the top's appended ring chains (`SCAN_CHAINS` with a list of bits), so
  `make LEVEL=txs_top checks` fails; CI runs it on the partition only.
- The ECO stage routes the whole level again whenever its repair adds a cell (about 35 minutes at the top).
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
