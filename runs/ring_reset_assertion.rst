Asynchronous ring reset of release 1.2
======================================

Release 1.1 asserted the ring reset on clock edges. At power-up with both resets held at their minimum lengths the core
left reset at about 14 ns, while the ring side of every configuration crossing stayed unknown until ring edge 5, so
the core could take an unknown hold bank with an unknown valid bit (design review F13, T1). Release 1.2 clears the ring
reset synchronizer, the ring distribution and logic reset registers of the top, each partition's ring reset register
and every crossing's valid bit without a clock edge, and releases them on ring edges with the depth of the core reset
(specification, Ring reset assertion). The RTL is commit c92636a. Commit cf6f2e9 changes only the arming of the RTL
assertions, after the bench failure below.

Flow and early sign-off
-----------------------

The partition was built through detailed placement at commit dc25e3d (``make LEVEL=txs_stream checks place``, one
core) and the top was synthesized at commit cf6f2e9 (``make LEVEL=txs_top synth``). Synthesis maps every register of
the asynchronous path to ``DFFASRHQNx1_ASAP7_75t_L``, the kit's only flip-flop with an asynchronous set or reset, and
the scan swap leaves them plain::

   txs_stream  DFFASRHQNx1_ASAP7_75t_L ring_reset_reg
   txs_stream  DFFASRHQNx1_ASAP7_75t_L \u_stream_regs.u_config_crossing.hold_valid_reg
   txs_stream  Swapped 7650 registers to scan flip-flops, kept 6 synchronizer stages.
   txs_top     DFFASRHQNx1_ASAP7_75t_L ring_partition_reset_n_reg
   txs_top     DFFASRHQNx1_ASAP7_75t_L ring_reset_reg
   txs_top     DFFASRHQNx1_ASAP7_75t_L \u_ring_reset.g_async.u_sync.q_n_reg
   txs_top     DFFASRHQNx1_ASAP7_75t_L \u_ring_reset.g_async.u_sync.stage[0]_reg
   txs_top     DFFASRHQNx1_ASAP7_75t_L \u_top_regs.u_crossing.hold_valid_reg

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition synthesis
     - 26,938 cells
   * - stage checks on ``stitch.odb``, modes ``func`` and ``shift``
     - passed; chains of 930 or 931 flip-flops on ``core_clk``, 208 on ``ring_clk``
   * - detailed placement (ideal clocks, SS)
     - 51.9% of the 14,165 um2 core; worst setup +129.3 ps; worst minimum check +13.7 ps, the removal check of
       ``ring_reset_reg/SETN`` from ``ring_rst_n``
   * - ``make floorplan-check``
     - every target met; scan item ``ring_clk: 1 chains, 208 to 208 flip-flops; 2 asynchronously reset flip-flops
       off the chains``
   * - ``signoff run signoff/txs_stream.toml --early build/txs_stream/place.odb``
     - lock, placement, exceptions, constrained and sdc pass (SIGNOFF PARTIAL)
   * - top synthesis
     - 21,214 cells
   * - ``signoff run signoff/txs_top.toml --early build/txs_top/synth.v``
     - lock, exceptions, constrained and sdc pass (SIGNOFF PARTIAL); the partition had no Liberty yet, so paths into
       it were not judged
   * - ``--only crossings`` on the placed and stitched partition
     - 8 of 8 items pass; ``hold_valid_reg`` to ``core_take_reg`` is taken by the hold bank's qualified entry
   * - top through detailed placement on the placed partition's views (``make LEVEL=txs_top place VIEW_SOURCE=place``)
     - 5,595 scan flip-flops, 8 synchronizer stages kept; worst setup +89.0 ps placed
   * - ``--only crossings`` on the placed and stitched top
     - 10 of 10 items pass; ``ring_rst_n`` reaches only the two stages of its reset synchronizer (entry
       ``reset/ring_rst_n``); mode ``shift`` only shifts scan chains and was not searched

The floorplan check's new rule was seen to fail once: with the pattern that exempts ``DFFASR*`` cells replaced by one
that matches nothing, the same database gives
``FAIL scan 2 flip-flops on no chain: ring_reset_reg, u_stream_regs.u_config_crossing.hold_valid_reg``.

Benches
-------

``signoff run --only lock,design,bench`` passed 16 of 16 partition runs at commit c92636a. The top failed one run
there::

   fail run/test=reset_crossing,seed=10,verilator+rand+reset+2,first_offset=11: %Error: txs_request.sv:50: Assertion
   failed in txs_top_tb.dut.u_stream0.u_request.grant_requested: slot_grant without an outstanding request
   [3000] %Error: txs_request.sv:50: ...

The failure is at 3 ns, before the core reset pin has passed the top's synchronizer and distribution register. The
random start of those registers and of the partition's reset register showed a short reset, which armed the assertion
while the top's grant register still held its random start value. The run passed with simulator seeds 2, 3 and 4, and
it passed in release 1.1 with seed 1, so it depends on the random start state that the simulator gives each register.
The reset pipeline ahead of each assertion holds four registers of random start state and passes the pin's level from
the fifth edge on, so a reset seen at four edges in a row is either the pin's own or runs straight into it. Commit
cf6f2e9 arms each RTL assertion only after such a reset. Both benches then passed 16 of 16 runs.

Power-up runs
-------------

The power-up runs of both benches (commit 31fe29f, merged for the check on a branch of its own) release each reset pin at
its minimum length from a random start, with the core first, the ring first and both together. On the release 1.1 RTL
the top's core-first run fails on the fault itself::

   ERROR 65.052 ns core cycle 58: power-up, core first: a packet with first byte d2 left egress while no stream or
   queue was enabled

The partition's core-first run fails there too::

   MISMATCH at 138320, core cycle 125, ring cycle 14: power-up, core first: slot_req from a stream that nobody has
   enabled since power-up

On the release 1.2 RTL (commit cf6f2e9) the partition passes all 16 runs, its three power-up runs among them. The
top's core-first run keeps every quiet cycle and status read (11,882 quiet cycles, 54 status reads), and all three
top power-up runs then fail alike, as the ring-first and both-together runs do on the release 1.1 RTL::

   ERROR 9953.456 ns core cycle 8951: power-up, core first: node 1 register 08 reads 0100, 0000 expected

The bench checks addresses 0x00 to 0x08 of every node for their reset values after power-up. At a stream node 0x08
is ``FILL``, a status register, and DP traffic fills the line FIFO of the disabled stream, so ``FILL`` reads the
fill that the core holds (0x0100 and 0x00FF here), as the interface document gives it. The miss is in the bench's
expectation, not in the design.

Not run
-------

Clock tree, routing and the whole sign-off were not run, so recovery and removal of the new clears after the clock
tree, gate simulation from random starts, equivalence, coverage, mutants, the scan flush and the four-state
simulation have no figures for release 1.2. The crossings were judged on placed netlists through configurations
kept in the build folder that differ from ``signoff/txs_stream.toml`` and ``signoff/txs_top.toml`` only in the
database that they name.
