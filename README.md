# Magnolia-TXS

Magnolia-TXS is the multistream DisplayPort tunnel transmit scheduler of a USB4 docking router. Four stream partitions
(`txs_stream`) each take one DP main-link stream, drop its stuffing symbols, pack the bytes into a line FIFO of four SRAMs
and cut them into 260-byte tunnel packets paced by a fill-driven rate loop. The top (`txs_top`) holds a 16 KB bulk buffer
for eight queues, the scheduler (streams first, then deficit round robin over the bulk queues, with credit return) and a
256-bit egress mux. It is built in ASAP7 at 900 MHz as four hardened partitions and a top, with 18 SRAMs.

![placed top](runs/txs_top_placed.png)

The design is described in `doc/spec.rst` (the plan), `doc/interface.rst` (ports and registers), `doc/integration.rst`
and `doc/design_review.rst`. Runs and their records are in `runs/`.

## Status

Both levels are built by make from this checkout. The partition is routed, filled, streamed to GDS and passes the
sign-off command in full (SIGNOFF PASS, `runs/txs_stream_route.rst`), but misses its own clock budgets at SS (open
items). The top has been through its own clock tree and detailed routing in trial runs, and its first full sign-off
run is still to come. **The design is not signed off.** `make signoff` rebuilds both levels and runs the sign-off command and the project's own checks.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 900 MHz (1111 ps) at SS | partition, extracted: setup +68.8 ps at SS, hold +5.0 ps at FF; top: not yet signed off | `runs/txs_stream_route.rst` |
| ingress throughput | 1 beat per cycle per partition (goal 0.99) | 1.0000 | partition bench, run workload |
| egress throughput | 1 beat per cycle (goal 0.99) | 1.0 | top bench, run workload |
| partition cells | about 24,000 (ceiling 48,000) | 26,954 after synthesis | partition sign-off run |
| top cells | about 16,000 (ceiling 32,000) | 21,243 after synthesis (partitions and SRAMs included) | top trial runs |
| all levels | about 112,000 (corrected plan 128,300) | about 129,100 after synthesis | |
| partition outline | 1:3.5 at 54% | 232.4 x 66.4 um (3.499), core 14,165 um2, 54.7% final | `runs/txs_stream_route.rst` |
| top outline | square, at most 12 um between partitions | 345.6 um square, 12 um gaps | `runs/txs_top_placement.rst` |
| SLVT share | at most 35% | 7.0% partition (final) | targets script |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | partition 28 of 30 and 18 of 20; top 27 of 30 and 20 of 20 | sign-off runs |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off runs |
| partition clock tree | 300 ps insertion, 40 ps skew (plan's budgets), 60 ps slew | SS: 309.4 ps, 55.0 ps, 60.3 ps at one pin; FF: 184.3 ps, 36.6 ps, 56.2 ps | clock tree script |
| partition IR drop | 1.5% per rail | within the limit (sign-off `ir` passed) | partition sign-off run |
| insertion and skew through the hierarchy, top IR drop, top DRC and LVS | 600 ps, 100 ps, 1.5% per rail, clean | not yet measured on a routed top | |

Partition figures come from the third routed partition run (commit e0b71c6), bench, coverage and mutant figures from
commit 54f1631.

## Open items and known weaknesses

- The top has no full sign-off run yet; the flat timing, the clock tree through the hierarchy, the top's scan flush and
  four-state runs and the IR shares wait for its routed database.
- The partition misses its own clock budgets at SS (insertion 309.4 ps against 300, skew 55.0 ps against 40 inside the
  partition, one repeater input at 60.3 ps of slew; `signoff/pending`); the limits through the hierarchy (600 ps, 100 ps) are not yet
  measured. The tree is balanced on placement parasitics, and the gated staging words arrive latest after extraction.
- Surviving mutants with no reaching input, by reasoning and not by proof: a one-stage synchronizer (simulation has no
  metastability and the document gives only upper bounds), `base_rate[2]` stuck at 1 in the urgency threshold (983,040
  is a multiple of 8), and reset-lost mutants of `word_valid` in the append unit and `read_first` in the packetizer (their
  inputs are reset too, and resets last at least 8 cycles; not analysed further). The top survivor `outstanding[0]` stuck
  at 1 in stream 0 is reachable under contention and has no top-level check yet.
- The clamp of the pacing loop's upper rate to 2^24 - 1 is reached by the top bench but never chosen: at base rates that
  set it, the clamp span is wider than the largest gain correction.
- The top's scheduler assertions can fire before the first reset when a simulation starts from a random state, so the top
  bench is run from zero or all-ones start states only.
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
