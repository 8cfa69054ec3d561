Magnolia-TXS integration notes
==============================

Magnolia-TXS is delivered as one hardened block, ``txs_top``, which contains the four stream partitions. It is placed
once in the chip, with the core clock entering at its south-west corner where the chip spine ends. Two revisions are
delivered, the base revision and the ECO revision, and the chip uses the one that matches its floorplan. The ports and
registers, their timing and every duty of a neighbour that is checked at the ports are given in the interface document.
The budgets, clocks and outline are given in the specification.

Outline and pins
----------------

The block is a square of 345.6 um in the first top floorplan run, derived from the first synthesis and locked at RTL
freeze. It routes on M1 to M7, and its supply pins are on M7. The pin order on each edge is set by the project's pin
files, and the abstract of each revision carries it.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - ports
     - edge, base revision
     - edge, ECO revision
   * - ``core_clk``
     - south, west end
     - south, west end
   * - ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - south
     - south
   * - ``dp0_*`` to ``dp3_*``
     - west, in stream order, stream 0 at the south
     - west, in stream order, stream 0 at the south
   * - ``bulk_*`` and ``bulk_ready``
     - south, east half
     - south, east half
   * - ``egress_*`` and ``credit_return``
     - east, north of the bulk SRAMs
     - north, east half
   * - ``ring_in_*``, ``ring_out_*``
     - south
     - south
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - south
     - south
   * - ``scan_in[32:15]``, ``scan_out[32:15]``
     - west, in the channel between streams 1 and 2
     - west, in the channel between streams 1 and 2
   * - ``scan_in[41:33]``, ``scan_out[41:33]``
     - north, west half
     - north, west half

Each output port is driven by its own port buffer (``BUFx4_ASAP7_75t_R``), which stands in the core row or column
beside its pin in both revisions, so the wire between the buffer and the pin is a few micrometres long. The chip's load
on an output is the ``set_load`` of the constraints (5 fF); the timing models characterise the output arcs over the
load at the pin, and a short wire there keeps them close to flat timing (Hand-off views). Inputs enter a port buffer
too, which stands where placement put it.

Power
-----

The block's supply pins are its vertical M7 straps, a pair of ``VDD`` and ``VSS`` every 5.4 um across the whole block,
the partitions included. The chip's M8 straps must land on them, each rail's at most 10.8 um apart over the whole block:
the block's IR-drop sign-off feeds its grid only where such straps cross its M7 straps of the same rail, and its 1.5%
share of the drop holds only with that grid above it.

Clocks
------

``core_clk`` runs at 900 MHz in function and at 100 MHz in scan shift. ``ring_clk`` runs at 100 MHz, asynchronous to
``core_clk``. Both clocks must run while either reset is asserted. The block's clock insertion and skew limits and their
budgets are given in the specification (Clocks).

Port budgets count from the mean clock arrival at the block's registers. The timing views therefore carry the clock
insertion inside every arc, and the chip times its paths to the block with those views rather than by adding an
insertion figure of its own.

For reference, in ``make signoff`` at commit 52a8162 (release 1.0) the clock tree script read the insertion of
``core_clk`` from its pin to the registers of both levels as 387.0 to 494.5 ps at SS and 242.4 to 320.2 ps at FF,
with the 5% derates of the constraints, and the sign-off command read the mean arrival over the registers of
``core_clk`` as 433.9 ps at SS, 332.0 ps at TT and 274.1 ps at FF, alike in both revisions (274.2 ps at FF in the ECO
revision), each of the 1,126 port registers within 21 ps of it.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronized inside the block. Both are asserted
together at power-up and may be released in either order. ``ring_rst_n`` clears the block's ring side as soon as it is
low, without a ``ring_clk`` edge. Each must be held low for at least the minimum given in the interface document (Reset
timing), counted in its own clock, and either may be asserted alone at any time. ``ring_rst_n`` must be held high in
scan test, since the registers that it clears asynchronously are on no scan chain. A core reset alone clears all traffic and
leaves the register ring running. A ring reset alone clears the ring and leaves traffic running on its last
configuration. No ready output is high until the logic behind it has left reset, so after the release of
``core_rst_n`` the first bulk beat can be taken in cycle 6 and the first DP beat in cycle 7 (interface document, Reset
timing).

Transport layer
---------------

The transport layer takes one egress beat in every cycle in which ``egress_valid`` is high, and ignores the other
egress outputs, which are zero while ``egress_valid`` is low. It grants beat credits with ``credit_return``, one per
cycle, and never has more than 4095 credits returned and not yet taken by grants (interface document, Credits).

Its credit pool must hold at least 9 beats, or the first stream packet is never granted. For one beat per cycle, and
for the scheduling bound that keeps a full-rate stream from losing FIFO reads, the pool must hold at least 18 beats
plus one beat for each cycle that the transport layer takes from a beat at the egress pins to the return of its
credit. A smaller pool costs egress bandwidth, about 0.82 beats per cycle with a pool of 16.

A core reset clears the block's credit counter. The transport layer watches ``core_rst_n`` and counts ``core_clk``
edges from its rise. From the edge given in the interface document (Reset timing), and not before, because earlier
pulses can be lost, it returns one credit for each buffer entry that is free once it has discarded the packet that the
reset cut, and then one for each entry as it drains. It must not return its whole pool while it still holds beats
sent before the reset. A core reset can end a packet at egress without ``egress_last``, and the transport layer
discards such a packet.

DP IN adapters
--------------

Each DP IN adapter sets the ``dpN_ctrl`` bit of every stuffing symbol, which the block drops. It maps framing symbols to
data bytes before the block, so every symbol without its ``ctrl`` bit is payload. The block never drops a beat that it
accepts, and a full line FIFO holds ``dpN_ready`` low until there is room.

Bulk source
-----------

The router switch sends packets of 1 to 9 beats per queue, with ``bulk_first`` on the first beat and ``bulk_last`` on
the last, and sends a beat only while the ``bulk_ready`` bit of its queue is high. Beats of different queues may
interleave. After a core reset, the rest of a packet that the reset cut is discarded and counted, so the source starts
every queue again with a ``bulk_first`` beat. After power-up every bulk queue is disabled until software sets its bit
in ``QUEUE_ENABLE``. A disabled queue still takes beats until its ``bulk_ready`` falls, but none of its packets is
sent.

Register ring
-------------

The 16-bit ring enters at the ``ring_in`` pins, passes the top's node and the four stream nodes in order, and leaves at
the ``ring_out`` pins. Frames, node addresses and registers are given in the interface document (Register ring).

Software configures a node by writing its other configuration registers first and its register 0x00 (``CONTROL`` of a
stream node, ``QUEUE_ENABLE`` of the top node) last. After power-up and after a ring reset, the core takes nothing
from a node until that register is written, and then takes the node's whole set at once. Until then a ring reset
alone leaves traffic running on the configuration that the core already holds, and after power-up every stream and
every bulk queue stays disabled. From then on each write reaches the core within 16 ``ring_clk`` cycles.

A core reset alone needs no software action. The ring registers keep their values, and the core takes them again
within 16 ``ring_clk`` cycles after the reset. In that window every stream and every bulk queue is disabled, so a
queue that software disabled never sends. After both resets together, software configures every node again in the
order above.

Scan
----

In scan shift, ``scan_en`` is 1 and both clocks run at 10 ns. The chains and their grouping by clock are given in the
interface document (Scan), and every chain inverts its data once for each scan flop that it passes. The number of the
top's own chains is set from the top's first synthesis, so that they match the partitions' chain length: six top core chains, and the top's ring
flip-flops appended to the partitions' ring chains, for 42 bits of ``scan_in`` and ``scan_out``. The abstract of each
revision carries the final width.

Hand-off views
--------------

Each revision is handed off as:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - GDS
     - the routed layout, partitions included
   * - LEF
     - the abstract with pins, obstructions and supply pins on M7
   * - Liberty
     - timing models at the slow and fast corners, each written in a session with that corner alone
   * - netlist
     - the final gate-level Verilog of the top and of ``txs_stream``
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - the constraints of each mode (``func`` and ``shift``, or ``func_eco`` and ``shift_eco``) at each corner

The views of each revision are written by ``make handoff`` from that revision's routed database, netlist and extraction
and from the partition it was built on. Each revision's folder holds a manifest that lists every file with its size,
checksum and content. The abstract is written with every routing layer taken as occupied. The pin order gives each
signal pin's edge, order, direction, layer and place as read from the same database. Each Liberty model is written in a
session with the libraries of its corner alone, from the revision's functional constraints without their driving cells,
loads and port delays, and it carries the clock insertion inside every arc. Its setup and hold checks are measured again
with the constraints' derates and written as tables over the input transition. The fast model's clock-to-output arcs
take the earliest arrival. The kit has one set of RC rules, so the SS and FF parasitics are the same extraction under
two names.

A model's clock arcs have no index for the transition at the clock pin, so they hold for one transition only: the one
that the constraints' driving cell (``BUFx4_ASAP7_75t_R``) gives at ``core_clk`` and ``ring_clk``, 19.3 ps at SS and
9.9 ps at FF on the late side (17.2 and 8.9 ps on the early side). A slower edge at the pins delays every arc, by about
0.3 ps for each picosecond of transition at SS.

The constraints count every port delay from the mean clock arrival at the block's registers, as the sign-off
command resolves it: the clock arrival at the register nearest the mean, late for the ``-max`` delays and early for the
``-min`` delays. The arrival differs between corners, so each mode is handed off as one file for each corner, with the
arrivals written in as figures (``core_clk_late`` and ``core_clk_early`` in ``txs_top_SS.func.sdc``, for example) and
a comment naming the register and the mean. The files need no other file. ``flow/handoff_sdc.tcl`` writes them from the
revision's routed database and extraction and the partition's views, and checks that each one gives every signal port
the setup and hold slack of the sign-off constraints to 0.01 ps.

The constraints also set the specification's transition limit of 160 ps on every data and reset pin
(``set_max_transition``), so the chip's own timing holds the drivers of the block's inputs and the loads on its
outputs to it as well.

``make handoff-correlation`` times each model in a harness against flat timing of the revision's netlists and
extractions, both with the delivered constraints of the mode and corner as they are, and compares the worst setup slack
at SS and hold slack at FF of each port group in each mode within the limits of the specification (Balancing across
levels). The reset pins are bounded by the constraints to one period without clock latency. A model can only
carry them as clocked checks, so the view script writes each reset arc as the data path to the register plus its setup,
with the register's clock arrival left on: timed against a clock edge at the pin with the latency ignored, as the
constraints bound them, the arc gives the block's own figure (within 0.1 ps of flat timing on the base top of the make
signoff run in the record of the hand-off views); timed as an ordinary clocked check with latency, it is pessimistic by
the clock insertion. Models written before that change carry the arrival taken off and are 312 to 329 ps optimistic
there.

Revisions
---------

The base revision has the egress and credit pins on the east edge. The ECO revision follows the chip floorplan revision
that moves the transport layer north. It moves the egress and credit pins to the east half of the north edge and meets
the tighter budgets of the bulk inputs, the egress outputs and ``credit_return`` given in the specification (Port
budgets). The clock tree and the partitions are frozen, no pipeline stage is added, at most 2,500 top cells are added,
resized or moved, and the revision is proved equivalent to the frozen RTL. Both revisions ship until the package is
approved.

In the ECO revision the 260 moved pins stand on the north edge from 248.8 to 342.1 um (0.72 to 0.99 of the edge), in
this order from west to east: ``credit_return``, ``egress_valid``, ``egress_first``, ``egress_last``, then
``egress_data[0]`` to ``egress_data[255]``. Every other pin keeps its place. The port budgets by revision, counted from
the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - ports
     - base (``func``)
     - ECO (``func_eco``)
   * - DP ingress inputs and ``dp*_ready``
     - 390 ps
     - 390 ps
   * - bulk ingress inputs
     - 445 ps
     - 555 ps
   * - ``bulk_ready``
     - 445 ps
     - 445 ps
   * - egress outputs
     - 445 ps
     - 611 ps
   * - ``credit_return``
     - 445 ps
     - 555 ps
   * - ring, each way
     - 4 ns
     - 4 ns

Scan ports keep the base's budgets in both revisions.

The register that the budgets count from is picked again in every timing session, at every level and corner. The
sign-off command's helper averages the arrival of the clock over every register of the level that it reaches, macros
left out, each taken midway between its early and late arrival, and picks the register nearest that mean. The
``-max`` delays start at its late arrival and the ``-min`` delays at its early one. Registers stand dense around the
mean, about a hundred within 0.1 ps of it in the partition and in the top, but registers of one midway arrival differ
in the gap between early and late arrival (about 40 ps on the partition's core leaves against 49 ps on its gated
staging leaves at SS). Among those hundred the late arrival spans 5.6 ps at SS and 2.6 ps at FF in the partition, and
2.8 ps and 0.7 ps in the top. One register more moves the mean by a few thousandths of a picosecond, and any change to
the tree's loads by some hundredths, so a small ECO can move the pick and, with it, every port budget of a level by up
to that span, inputs one way and outputs the other, with nothing at the ports changed. In release 1.1 the snapshot
fix moved the partition's mean by 0.02 ps, and the pick went from ``u_append.offset[1]_reg`` to
``u_staging.g_word[4].word[34]_reg``, whose late arrival is 4.8 ps later at SS. The top's pick moved its late start
by 2.1 ps, to the ``core_clk_late`` of 465.23 ps in the base's hand-off constraints (record of the port delay
reference). The timing models
carry the clock insertion inside every arc and do not depend on the pick, so the chip compares its budgets across
releases on the models, and a move of the written arrival figures within that span is not a change at the pins.
``make port-reference`` reports the pick, the mean and the span of a build.

Changes in release 1.1
----------------------

Release 1.1 changes both revisions as a functional ECO on the routed databases of release 1.0. Outline, pins, pin
order, port budgets, clocks, power pins and scan ports are unchanged, and no latency at the ports moves. For the chip:

- Status registers of the ring no longer show a snapshot that the core never loaded when a second core reset falls
  into the first handshake after power-up (design review F12). Each ring node holds three more flip-flops: a flag that
  marks the snapshot as loaded, on ``core_clk`` and in a scan chain of ``core_clk``, and its two-stage synchronizer on
  ``ring_clk``, which stays out of the scan chains. Chains of ``core_clk`` that pass a ring node are one flip-flop
  longer, so the scan pattern lengths change.
- At power-up ``core_rst_n`` must be released no earlier than ``ring_rst_n`` (design review F13). Release 1.0 needed
  the same order, but its documents did not say so.
- Each partition's ``core_rst_n`` and ``ring_rst_n`` now have a buffer beside the pin, so that they see at most 100 ps
  of transition at SS instead of 233 to 350 ps.
- The delivered constraints give the port delays as figures for each corner and no longer source the sign-off
  command's helper, and the crossing of the new flag has the same exceptions as the handshake's request.
- The timing models, abstracts, netlists, extractions and GDS of both revisions are written again from the 1.1
  databases.

Changes in release 1.2
----------------------

Release 1.2 asserts the ring reset asynchronously along its path to every configuration crossing, so that the core
can no longer take a configuration from a ring node that has not been reset, whatever the order in which the resets
are released at power-up (design review F13 and T1). Outline, pins, pin order, port budgets, clocks and latencies are
unchanged. For the chip:

- ``core_rst_n`` may now be released before ``ring_rst_n`` at power-up. The rule of release 1.1 that it must not is
  dropped.
- ``ring_out_valid`` is low from edge 1 after the fall of ``ring_rst_n`` instead of edge 3, and the ring registers are
  reset from that edge. The release timing of both resets is unchanged.
- Each partition's ``ring_rst_n`` now drives an asynchronous set and is timed by recovery and removal checks.
- Eleven more flip-flops have an asynchronous reset and stay off the scan chains: two in each partition (its ring
  reset register and its node's valid bit) and three in the top (the ring distribution register, the ring logic reset
  register and the top node's valid bit). The two stages of the ring reset synchronizer, now also asynchronously
  cleared, were already off the chains. Each partition's ``ring_clk`` chain is two flip-flops shorter
  and the top's ``ring_clk`` segments three shorter in all, so the scan pattern lengths change.
- Both levels carry spare cells for changes in metal after tapeout (specification, Spare cells): 376 in each partition,
  in 21 clusters, and 585 in the top, in 51 clusters. They are fixed in place and tied, and a metal change that
  uses one moves no other cell and no clock sink.
- The spare ``SDFHx1`` registers are stitched into the chains of their clock. Each partition's ``core_clk`` chains hold
  935 or 936 flip-flops (930 or 931 in release 1.1) and its ``ring_clk`` chain 218 (210). The top's ``core_clk``
  chains hold 898 flip-flops each and its ``ring_clk`` segments 63 each. The scan pattern lengths change with them.
- Every data and reset net of both levels is held to 160 ps of transition at SS, and the delivered constraints of every
  mode carry ``set_max_transition 160``. The reset distribution of the top has repeaters along the strip.
- The top's core clock reaches every register of the hierarchy through a shared trunk to a centre in the middle
  channel, and from there an H on M7 over the partition column to the partitions' clock pins. Insertion through the
  hierarchy is 396 to 508 ps at SS, and the mean arrival figures in the hand-off constraints move with it (port reference
  record). The port budgets are unchanged.
- The timing models, abstracts, netlists, extractions and GDS of both revisions are written anew from the release 1.2
  databases, each partition view in a session that holds its own corner alone.
