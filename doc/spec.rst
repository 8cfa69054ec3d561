Magnolia-TXS specification
==========================

Magnolia-TXS is the multistream DisplayPort tunnel transmit scheduler of a USB4 v2 docking router. It takes four
DisplayPort main-link streams and the router's bulk traffic, cuts the streams into tunnel packets and sends one
256-bit beat per cycle to the transport layer. It is built in ASAP7 with a 900 MHz core clock (1111 ps) as four
hardened stream partitions under a top.

A stream partition removes the stuffing symbols of its stream, packs the remaining bytes into 256-bit words, buffers
them in a line FIFO and requests a transmit slot for each 256-byte payload at the rate set by its pacing loop. The top
holds the bulk buffer, the scheduler, which serves stream requests first and shares the remaining slots among eight
bulk queues, and the egress mux with credit return. A 16-bit register ring runs through the top and every partition.
The ports and registers, and what is seen at them, are given in the interface document.

This specification describes the design as built and as changed by the design review, whose findings are cited by
their IDs and kept in the design review table.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - levels
     - ``txs_stream``, hardened and placed four times as ``u_stream0`` to ``u_stream3``, and ``txs_top``
   * - ECO revision of the top
     - configuration ``txs_top_eco``, with the limits of ``txs_top``
   * - clocks
     - ``core_clk`` (1111 ps, 10 ns in scan shift) and ``ring_clk`` (10 ns, asynchronous to ``core_clk``)
   * - resets
     - ``core_rst_n`` and ``ring_rst_n``, active low
   * - modes
     - ``func`` and ``shift`` in the base revision, ``func_eco`` and ``shift_eco`` in the ECO revision
   * - parameter
     - ``APPEND_BYTES`` of ``txs_stream``, 1 by default

The ECO revision's modes have names of their own because the locked base budgets of the bulk, egress and credit ports
bind mode ``func`` only. The ECO configuration adds its tighter budgets for ``func_eco``.

Stream partition
----------------

Data flow
~~~~~~~~~

Data flows west to east through the partition. Every port is registered on entry and every output comes from a
register.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - stages
     - function
   * - ingress
     - 3
     - Input registers on ``dp_valid``, ``dp_data`` and ``dp_ctrl``, an ingress buffer of five beats and a beat
       register. The kept count of each beat (16 less its ``dp_ctrl`` bits) is formed before the buffer.
   * - compaction
     - 3
     - A parallel prefix count of the dropped symbols ahead of each byte, then a compress network that moves each
       kept byte down by 1 and 2, and then by 4 and 8, packing the kept bytes to the low end in symbol order.
   * - append
     - 3
     - The packed bytes are shifted within a quarter word, rotated by whole quarter words to the accumulator's byte
       offset (0 to 31), and merged. A full 32-byte word goes to the word register.
   * - line FIFO
     - 2
     - 256 words of 256 bits in four ``fakeram_256x64``, bit-sliced (SRAM k holds bits 64k+63 to 64k). Writes and
       reads alternate cycles. A read is decided in a write cycle, the SRAMs are read in the next cycle, and the data
       is on their outputs in the cycle after.
   * - staging
     - 1
     - Sixteen 256-bit words, which hold two payloads, each word behind its own clock gate, and a one-hot AND-OR
       read.
   * - packetizer
     - 3
     - Grant register, beat select register (one-hot word select and the tail of the previous word) and output
       registers.
   * - pacing
     - 6
     - From the fill sample to the rate register, then the 24-bit accumulator in one cycle.
   * - request
     - 1
     - ``slot_req`` and ``slot_urgent`` output registers.
   * - ring node
     - ``ring_clk``
     - Ring input registers, ring port, configuration and status registers, and the configuration crossing to
       ``core_clk``.

A beat at the partition's DP pins in cycle c reaches the compaction output in cycle c + 6 and completes a word in the
word register in cycle c + 9 at the earliest. A beat brings at most 16 bytes. After a word completes, the accumulator
holds at most 15 bytes, and the next beat cannot complete another word. Words therefore complete at most every other
cycle. A word that completes on a read cycle waits one cycle in the word register for the next write cycle, so the
word register is the FIFO's holding register and no other is needed.

Throughput
~~~~~~~~~~

A stream with no stuffing brings 16 bytes per cycle and fills exactly one FIFO word every two cycles, so every write
cycle is used. Reads must keep pace with writes at that rate, so every read cycle is used as well. A read cycle that
is lost can never be made up. The FIFO then holds one more word for good, and after enough losses it fills and
``dp_ready`` falls. A full-rate stream completes one payload every 16 cycles and needs 9 of those 16 egress cycles, so
the egress can carry at most one stream at full rate. A stream below full rate has read cycles to spare and makes up a
late read later, while its FIFO holds the difference.

Staging and requests
~~~~~~~~~~~~~~~~~~~~

A payload is sent at one word per cycle but read from the FIFO at one word per two cycles. With a single payload of
staging, two packets granted 9 cycles apart would overtake the reads that refill it (review finding R1). Staging
therefore holds two payloads (16 words), and each read cycle moves the next FIFO word into a free staging word.

A read issued in a write cycle c is captured in staging at the end of cycle c + 2, and staging counts its words as
reserved from the read's issue. A read is issued only while a staging word is free. The packetizer frees the words of
a payload ahead of their last use, two at its grant register and then one per cycle. Each word is freed at most two
cycles before its last use, because a read issued in the cycle that frees it is captured at the end of the second
cycle after. The request register is set in the cycle in which the payload's last word is read from the SRAMs, so the
``slot_req`` pulse is at the pins in the cycle in which that word is written into staging. A request also takes a
token, and at most two requests are outstanding.

The worked timing below follows payload p of a full-rate stream holding a token, granted as late as staging allows.
Cycle numbers count from r, the cycle in which its ``slot_req`` pulse is at the partition's pins.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - event
   * - r − 2
     - The read of the last word of p is issued.
   * - r
     - ``slot_req`` is at the pins, and the last word of p is written into staging.
   * - r to r + 14
     - The eight words of p + 1 are issued in every write cycle into the words freed by p − 1.
   * - r + 5
     - Earliest grant, at the partition's pins.
   * - r + 15
     - Latest grant that costs no read cycle, a wait of 15 cycles.
   * - r + 16
     - The packetizer's grant register frees words 0 and 1 of p, and in the same write cycle the read of word 0 of
       p + 2 is issued.
   * - r + 17
     - Beat 0 of p is formed from word 0, its last use.
   * - r + 18
     - Beat 0 of p leaves the partition's pins, and word 0 of p + 2 is written into staging over word 0 of p.

All sixteen words are reserved from the issue in cycle r + 14 on, so the read of word 0 of p + 2 in cycle r + 16 can
go ahead only if the grant of p has reached the packetizer's grant register by then. The grant must therefore come by
cycle r + 15, 10 cycles after the uncontended grant. A grant delayed by one maximum packet (9 cycles) costs no read
cycle and leaves 1 cycle to spare. Each further two cycles of wait cost one read cycle. An early simulation sweep of
fixed and random grant delays on the partition RTL gave 1.0000 ingress beats per cycle at delays of up to 10 cycles
and 0.9428 at 11.

Round robin alone does not bound the wait (review finding S1). A full-rate stream whose request would be granted one
cycle after a 9-beat bulk grant waits for the rest of that packet (8 cycles), and if round robin then favours another
stream, for that stream's packet as well (9 cycles). The wait is 5 + 8 + 9 = 22 cycles, 7 beyond the 15 that staging
allows, and four read cycles are lost. The partition therefore raises ``slot_urgent`` with a request while its ingress
runs at full rate (interface document, Requests and grants), and the scheduler serves urgent requests before the
others. The scheduler decides a grant only when the egress is free for it, so an urgent request waits for at most the
one packet in flight, and its wait is at most 5 + 8 = 13 cycles, 2 cycles inside the built margin of 15.

A stream that runs at full rate only for a while must not be urgent. A slower stream whose adapter delivers in
full-rate bursts writes its FIFO in every write cycle during a burst, and if it were urgent, round robin could grant it
first while the full-rate stream waits 22 cycles (design review F1). ``slot_urgent`` therefore also needs a base rate
of at least 983,040, 15/16 of one beat per cycle. Two streams with such base rates would need more than the whole
egress (2 × 15/16 × 9/16 of its cycles), so in any configuration that the egress can carry, at most one stream can be
urgent. The bound of 13 cycles assumes that credits are not short, because a chosen packet waits for its credits and
nothing overtakes it (see Scheduler and credits).

Grant spacing
~~~~~~~~~~~~~

Two requests may be outstanding, and a grant starts a packet at a fixed time, so two grants less than 9 cycles apart
would overlap two packets on ``pkt_*`` (review finding R13). Every grant reserves the egress for the whole packet, so
grants to one stream are at least 9 cycles apart. The partition asserts the spacing, and asserts that a grant comes
only while a request is outstanding. The partition bench's grant model keeps both rules.

Ingress buffer
~~~~~~~~~~~~~~

The partition's ready register, the top's ready pin register and the top's data pin register form the ready loop. A
beat reaches the partition's pins two cycles after ready was high there (interface document, DP beats at the
partition), and the input register holds it one cycle later. The ingress keeps its ready register's values of the last
three cycles and takes the beat in its input register exactly when ready was high three cycles before. When the ready
register falls, the three beats that its last three high cycles allowed may still come. A one-entry skid buffer loses
two of them (review finding R6).

The ready register is set high for the next cycle only while the buffer has room for the beats that the ready loop may
still bring and for the one that the new ready may bring. Room is judged on the occupancy after this cycle's push and
pop. Judged on the registered occupancy, one beat could overflow (design review F7). In steady flow one beat is in the
buffer on its way through, so one beat per cycle needs five entries, and the buffer has five, each holding a beat's
data, keep flags and kept count.

A beat leaves the buffer only while the line FIFO has room for its bytes, counted in bytes from the moment a beat
leaves the buffer, so compaction, append and the FIFO write never stall. The room counter starts at 8,192 bytes (256
words of 32) and gains 32 for each word read. Because the beat taken last cycle comes off the counter one cycle late, a
beat leaves only while 32 bytes are free, or 16 when no beat left in the previous cycle. A full FIFO thus fills the
buffer and holds ``dp_ready`` low, and no beat is ever dropped.

Pacing
~~~~~~

A rate is counted in units of 2\ :sup:`-24` token per cycle, and one token is one payload slot. A stream of 16 bytes
per cycle fills a payload every 16 cycles, so one beat per cycle needs 2\ :sup:`24` / 16 = 1,048,576, a number of 21
bits (review finding R12). A single-lane RBR stream carries 162 million bytes per second, 1.125% of 16 bytes at 900
MHz, and needs 11,796. With a 16-bit register as the upper bits, the step would be 256, and the nearest setting could
be off by 128, 1.1% of that rate and more than the loop absorbs. The base rate is 24 bits, the accumulator's own
width, so it is added without scaling, and its step of 1 is 0.009% of the lowest rate. It fills two 16-bit ring
registers (16 and 8 bits), which the core takes as a pair.

The pacing arithmetic is given in the interface document (Pacing). The error (fill minus ``FILL_TARGET``, −511 to 256)
is a 10-bit signed number, its product with the 16-bit gain has 26 bits, and the shift right by 10 leaves a 16-bit
correction. The clamp of one 128th of the base rate (0.78%) covers the 0.6% offset and spread that the loop must
absorb, and it is a shift, not a divider. At one beat per cycle, 0.6% is 6,291, which the largest gain reaches at an
error of 99 words (6,291 × 1024 / 65,535), inside the 128 words on either side of the reset target.

The product is formed from four slices of the gain, 4 bits each, so that no stage holds more than one narrow multiply
or one add.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - register
   * - sample
     - error, fill minus ``FILL_TARGET``, taken every 8 cycles
   * - 1
     - four partial products of the error and a 4-bit slice of the gain
   * - 2
     - two sums of partial products
   * - 3
     - product
   * - 4
     - base rate plus the product shifted right by 10, and the limits base rate ± base rate / 128
   * - 5
     - clamped rate
   * - every cycle
     - accumulator, 24-bit add with its carry, which releases a token up to ``TOKEN_LIMIT``

The new rate is in the rate register 5 cycles after the sample, within the limit of 6, and takes effect well before
the next sample. The add and its carry stay in one cycle, and the carry goes to a register before it reaches the token
count.

Append granularity
~~~~~~~~~~~~~~~~~~

``APPEND_BYTES`` is 1 in the planned design. At 2 the append network works on byte pairs, and an odd count gets a pad
byte of 0x00. No pad marking is defined, so a pad byte could not be told from a payload byte (review finding R5). The
setting 2 is built only to count its size against the planned design, and it is not a supported setting. Its trial
synthesis gave 26,281 standard cells against 26,833 at 1, about 2% fewer, because the compaction network stays
byte-wide at either setting.

Partition pins
~~~~~~~~~~~~~~

The ports are listed in the interface document (Stream partition ports). The partition is placed as ``R0`` (streams 0
and 2) and ``MX`` (streams 1 and 3).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - ports
     - side
   * - ``dp_valid``, ``dp_data``, ``dp_ctrl``, ``dp_ready``
     - west
   * - ``core_clk``, ``ring_clk``
     - north, at the middle of the edge (south when mirrored)
   * - every other port
     - east

Top
---

Bulk ingress and buffer
~~~~~~~~~~~~~~~~~~~~~~~

The bulk buffer holds 16 KB in two ``fakeram7_256x256``, addressed separately with one beat per access. Each queue
owns 32 beats (1 KB) in each SRAM. With lines of two beats and each packet on a new line, one-beat packets to all
eight queues would need eight writes in eight cycles with four write cycles, and bulk-only egress would stop at 0.9
beats per cycle (review finding R2). In every cycle the read therefore takes the SRAM that holds the next beat to
send, and the write takes the other, so one beat moves each way in every cycle whatever the packet lengths. When there
is no read, the write takes the half of its queue with more room. A record of 64 bank bits per queue keeps the beat
order, and a descriptor FIFO of 16 entries per queue holds each packet's length (1 to 9 beats).

A beat is written into its SRAM in the cycle in which it stands in the pin register. ``bulk_ready[q]`` is set high
only while each half of queue q holds at most 29 beats and its descriptor FIFO at most 13 packets, so that there is
room for three beats and three packets. The three are the beat in the pin register, the beat that the ready now at the
pin may bring and the beat that the new ready may bring. All three may have to go to one half, because the write takes
the SRAM that the read leaves free. The ready pin register is also cleared while the core logic is in reset (see
Resets).

A bulk packet is opened by a beat with ``bulk_first`` and closed by ``bulk_last`` (interface document, Bulk ingress).
Without ``bulk_first``, the rest of a packet cut by a core reset would be taken after the reset as a short packet and
sent (review finding S4). The block discards every beat that arrives on a queue with no open packet and counts it in
``BULK_DISCARDED``.

Scheduler and credits
~~~~~~~~~~~~~~~~~~~~~

Each stream has a request counter (0 to 2) and its urgency. Urgent stream requests are served first, then other stream
requests, round robin within each class, and then the bulk queues by deficit round robin (interface document,
Scheduling). A grant reserves the egress for the packet's length, and the next grant is decided when the egress is
free for it. Every source starts its first beat at the egress pins a fixed L = 7 cycles after its grant, so grants
spaced by the packet lengths give back-to-back packets at the pins. The interface document defines every outcome of
the deficit round robin, including a queue disabled during its turn and a turn with every queue empty (design review
F10).

The credit counter is checked at the grant, and the packet's length is taken off for the grant's edge. Taking credits
only as beats left let a second packet be granted on credits that the first had not yet used, 18 beats on 16 credits
(review finding R3). The check and the take must act at the same edge. A check made from the counter one cycle before
the take lets two grants in a row both see the same last credit, and the counter wraps (design review F4). The
scheduler therefore registers, at every edge, whether the counter left after that edge's grant and return holds each
packet length from 1 to 9, and grants from those flags. ``credit_return`` only adds to the counter.

The transport layer's pool must hold at least 9 beats, or the first stream packet chosen never fits and nothing
overtakes it. Back-to-back 9-beat packets need the credits of one packet back before the packet two grants later is
decided, so for one beat per cycle, and for the urgent bound of 13 cycles, the pool must cover two packets (18 beats)
plus one beat for each cycle that the transport layer takes to return a credit. With a pool of 16 the egress carries
about 0.82 beats per cycle (design review F2).

A core reset clears the counter (review finding R4). Pulses sampled while the counter is still held in reset are lost,
so the transport layer returns credits only from the edge given in the interface document (Reset timing), counted from
the rise of ``core_rst_n`` (review finding S3). It returns one credit for each buffer entry that is free once it has
discarded the packet that the reset cut, and then one for each entry as it drains. Returning the whole pool instead
would overrun a transport layer that still holds beats sent before the reset (design review F3).

Egress
~~~~~~

Each partition's ``pkt_*`` bus is registered at the top beside the partition's east edge. The two buses of each pair
of streams are combined by OR in a second register stage, and a third combines the two pairs with the bulk read
register. The egress pin registers follow. Every idle source drives zeros, and the scheduler grants one source at a
time, which an assertion on the side registers and the bulk SRAM output checks. The 256-bit buses of four partitions
and the bulk buffer converge here, so each hop across the strip, from the side registers through the two OR stages to
the egress registers, has a register stage of its own. The egress and credit registers stand in the north-east of the
top's strip (see Clocks).

The valid, first and last flags of the OR stages are cleared by the core reset, but their data registers are not. A
packet cut by a core reset therefore drains through the data stages while the egress pin registers are held at zero.
Every egress output, ``egress_first``, ``egress_last`` and ``egress_data`` as well as ``egress_valid``, is gated at
its pin register by the reset synchronizer, so all of them are zero from the same edge (design review F6).

Ring node
~~~~~~~~~

The top's ring node is the first on the ring, ahead of the stream nodes, and holds the deficit round robin quanta, the
queue enables, and the credit and queue status (interface document, Register ring). ``QUEUE_ENABLE`` resets to 0 in
the ring and in the core, so every bulk queue is disabled until software configures it (design review F9). Register
bits outside the listed fields and addresses outside each node's table read as 0 (design review F11).

Latency budget
~~~~~~~~~~~~~~

Cycles are counted at the partition's pins for ``slot_req`` and ``slot_grant`` and at the top's pins for egress.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - path
     - limit
     - built
     - registers
   * - slot request to grant
     - 6
     - 5
     - top side register, scheduler request register, request counter, candidate register, grant register
   * - stream grant to egress beat
     - 9
     - 7
     - partition grant register, beat select register, partition output register, top side register, pair OR
       stage, merge OR stage, egress pin register
   * - bulk grant to egress beat
     - 9
     - 7
     - read engine, bank lookup, address register with the SRAM read, SRAM output, bulk read register, merge OR
       stage, egress pin register
   * - fill sample to rate
     - 6
     - 5
     - partial products, two sums, product, sum and limits, clamped rate
   * - accumulator step
     - 1
     - 1
     - accumulator

A bulk grant is held in its grant register in the cycle g in which a stream's grant register would be. The bulk beat
reaches the OR tree at its merge stage in cycle g + 6, the cycle in which a stream's beat does. A bulk packet whose
last beat is transferred at edge e leaves its first beat at the egress pins in cycle e + 10 at the earliest.

Resets
------

Each reset pin enters a two-stage synchronizer in its own clock domain. The core reset is asserted and released on
``core_clk`` edges. The ring reset is asserted asynchronously and released on ``ring_clk`` edges (Ring reset
assertion). The synchronizer output gates the pin registers of every ready output and every egress output (and, for
the ring reset, ``ring_out_valid``). A distribution register follows the synchronizer and drives the partitions' reset
inputs and the top's own reset register. Each partition registers its reset input once, so the logic of every level is
reset from registers of equal depth and leaves reset in the same cycle. The edges at the pins are given in the
interface document (Reset timing).

An earlier plan gated the ready outputs with an asynchronously asserting synchronizer output. A ready output could
then fall at any time, inside the setup window of the neighbour's register that samples it, and the neighbour could
see a transfer that the block did not take (review finding S2). The gates now close on a clock edge, two cycles before
the logic behind them is reset.

A ready gate driven by the synchronizer output alone reopens at edge 3 after the rise. With the room read as empty
during reset, ``bulk_ready`` would then allow a transfer at edge 4, before the logic behind it has left reset (design
review F5). Every ready pin register therefore takes the room only while neither the synchronizer output nor the
level's own logic reset is asserted. The partition's ``dp_ready`` register is cleared by the partition's reset in the
same way. ``bulk_ready`` is first high in cycle 6 after the rise of ``core_rst_n`` and ``dpN_ready`` in cycle 7, one
cycle later because it passes the partition's ready register and the top's pin register.

Minimum length
~~~~~~~~~~~~~~

Each reset pin must stay low for at least 8 cycles of its own clock. The pin is held until the asserted level has
reached the logic of every level, so that the gates, which reopen only after the release has passed the synchronizer,
never reopen on logic that has not been reset, even from an arbitrary state after power-up.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - contribution
     - cycles
   * - synchronizer
     - 2
   * - distribution register and each level's reset register
     - 2
   * - first edge at which the partition's logic is reset
     - 1
   * - a fall inside the setup window of an edge
     - 1
   * - margin, so that every level has been reset at two edges before the release enters the synchronizer
     - 2
   * - minimum low time
     - 8

The ring reset keeps the same minimum. Its assertion reaches every level without a clock edge, so its registers are
reset from edge 1 after the fall, and the count above holds for its release. The minimum also covers the egress data
stages, which have no reset. The cut packet leaves them within the cycles in which the egress pin registers are held
at zero. The configuration handshake needs no longer core reset. After its release the core side waits for the
acknowledge to fall before it raises a new request, whatever state the reset left.

Ring reset assertion
~~~~~~~~~~~~~~~~~~~~

The core reads two ring registers of each node's configuration crossing: the acknowledge through its synchronizer, and
the hold bank's valid bit directly when it decides to take the bank. At power-up every ring flip-flop is unknown until
the ring reset acts on it. In release 1.1 the ring reset was asserted on clock edges and reached the crossings at ring
edge 5 after the fall, while both resets held at their minimum lengths let the core leave reset about 14 ns after
power-up. The core could then complete a handshake with an unknown acknowledge and valid bit and take an unknown hold
bank, so a stream could run enabled at an arbitrary rate (design review F13). A core-side flag cleared by a core reset
cannot tell whether the ring side has been reset, and would also block the take after a later core reset alone (design
review T1).

The ring reset is therefore asserted without a clock edge along its whole path to the crossings, and released
synchronously:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - register
     - level
     - asynchronous reset
   * - both stages of the ring reset synchronizer
     - top
     - cleared by ``ring_rst_n``
   * - distribution register, which drives the partitions' ``ring_rst_n``
     - top
     - cleared by the synchronizer output
   * - ring logic reset register
     - top
     - set by the distribution register
   * - ring reset register
     - partition
     - set by the partition's ``ring_rst_n``
   * - hold bank valid bit ``hold_valid`` of the configuration crossing
     - every node
     - cleared by the level's ring reset register

The release keeps the depth of the core reset. The synchronizer output rises at edge 2 after the rise of ``ring_rst_n``,
the distribution register at edge 3, the reset registers of both levels fall at edge 4, and the logic leaves reset at
edge 5. Each clear below the synchronizer is released by a register of the same clock one edge earlier, so its recovery
and removal are ordinary timing checks of ``ring_clk``. Only the synchronizer's own stages are released from the pin,
and the second stage absorbs a release inside the first stage's recovery window. Every other ring register keeps its
synchronous reset, which now acts from the first ring edge after the fall.

The acknowledge also keeps its synchronous reset. The hold bank loads on a ring edge at which the synchronized request
is high and the acknowledge low. An acknowledge cleared at the fall would let the bank load on the next ring edge, which
can come while the core is still taking the bank after sampling the valid bit just before it cleared, up to two core
cycles after the fall, and the core could take a mix of two configurations. Cleared on a ring edge, the acknowledge lets
the bank load no earlier than the second ring edge after the fall, at least 10 ns after it. At power-up an acknowledge
that is still unknown cannot cause a take, because the valid bit is already clear. It can only end a handshake without
a take, loading the core's snapshot with core values. With both resets at their minimum lengths the acknowledge is
cleared at the first ring edge, within 10 ns, and has passed the core's synchronizer before the core leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - case
     - valid bit
     - acknowledge
     - core
   * - power-up, core released first
     - clear from power-up
     - unknown until ring edge 1, then 0
     - leaves reset at about 14 ns and raises its request. The ring answers once it has left reset, with the valid bit
       clear until register 0x00 has been written, so nothing is taken before that.
   * - power-up, ring released first
     - clear, then set only by a handshake after register 0x00 is written
     - 0 from ring edge 1
     - takes the written configuration in its first handshake, or nothing if none was written
   * - power-up, both released together
     - clear from power-up
     - 0 from ring edge 1
     - as core first: the core leaves reset about 5.6 ns after the rise, the ring logic about 50 ns after it
   * - core reset alone
     - unchanged
     - unchanged
     - starts from its reset configuration and takes the ring's configuration within 16 ring cycles
   * - ring reset alone
     - clear from the fall
     - 0 from ring edge 1 after the fall
     - keeps its configuration. A take under way completes within two core cycles of the fall with the bank that the
       node loaded before the fall, or does not happen.
   * - both resets later
     - clear from the fall of ``ring_rst_n``
     - 0 from ring edge 1 after the fall
     - as at power-up, in the order in which the pins rise

The ring synchronizer output still gates the pin register of ``ring_out_valid``, which now takes the gate at edge 1
after the fall. A fall inside that edge's setup window can leave the register metastable. It has the 6 ns of the ring
cycle that the outside budget of 4 ns leaves to settle, and the frame that it cuts is dropped by the ring reset in any
case. ``ring_out_valid`` still changes only on ``ring_clk`` edges.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the core domain and leaves the ring running. A ring reset alone clears the ring domain and
leaves traffic running on the last configuration that reached the core. The outcome at the ports is given in the
interface document (Reset timing).

Each ring node passes its configuration to the core through a four-phase handshake that the core starts. The core
raises its request with a snapshot of its status. On the synchronized request, the ring side copies its configuration
into a hold bank, with a valid bit that says whether the configuration has been committed since the ring reset, takes
the status snapshot and raises the acknowledge. On the synchronized acknowledge the core takes the hold bank if the
valid bit is set and drops its request, and the ring side then drops the acknowledge. The cycle repeats without end. A
core reset clears the core side. A ring reset clears the ring side and the valid bit, the valid bit as soon as
``ring_rst_n`` falls (Ring reset assertion), but not the hold bank's data, so a ring reset alone leaves the core on its
last configuration.

The status snapshot has no reset, because a request that a core reset drops can still reach the ring, which must then
find the snapshot unchanged. A flag beside it is set when the snapshot is loaded and cleared by a core reset, and
reaches the ring through a synchronizer of its own. The ring takes a snapshot only while the synchronized flag is set.
Without the flag, a core reset that drops the first request after power-up after the ring has acknowledged it, but
before the core has seen the acknowledge, leaves the ring to take a snapshot that was never loaded (design review F12).
A core reset leaves the snapshot as it was, so a snapshot that the ring takes in the flag's two synchronizer cycles
after the reset is the last one loaded before it. The flag is set on the edge on which the core drops its request. A
request can still reach the ring ahead of the flag while two requests are in flight after a short core reset. The ring
then skips that snapshot and takes the next, so the status is one handshake older but never a value that the core did
not hold. This does not depend on the ratio of the two clocks.

The valid bit is set only by a write to the node's register 0x00 (``CONTROL`` or ``QUEUE_ENABLE``). If any write set
it, the first write after a ring reset would carry the reset values of every other register of the node, a rate of 0
and a disabled stream among them, into running traffic for about 180 core cycles until software had written the rest,
and a full-rate stream would lose about 80 reads (design review F8). Software therefore writes register 0x00 last,
and the core then takes the whole set at once. From then on each write reaches the core.

After a core reset alone, the core starts from its reset configuration, with every stream and every bulk queue
disabled, until it has taken the ring's configuration. A queue that software disabled therefore never sends in that
window (design review F9). During a core reset the handshake stops, so the status registers keep their last values,
and they show core values again within 16 ring cycles after the reset (design review F11).

Each crossing of the handshake passes two synchronizer stages and one register of the receiving domain, and a change
inside a setup window adds an edge. On the ring side that is at most 4 ring cycles. On the core side it is at most 5
core cycles, including the register that takes the bank, which is less than one ring cycle. After a core reset the
core may first have to let an earlier acknowledge fall (4 ring cycles), then raise its request (1), wait for the
acknowledge with a new snapshot (4) and take the bank (1), 10 ring cycles at most. After a register write, a handshake
that copied the old value may have to finish first, which adds one ring cycle, 11 at most. The interface document's
bound of 16 ring cycles leaves at least 5 to spare.

Reset distribution
~~~~~~~~~~~~~~~~~~

The distribution register of each reset stands in the strip and drives the four partitions' reset inputs on their east
edges, which span about 290 um of the column. A single driver over that wire gave the far pins 233 to 350 ps at SS
in release 1.0, and in release 1.1, with a buffer beside each pin, still 249 ps at the far buffers' inputs behind the
largest inverter. Each reset is therefore carried by a chain of repeaters in the base flow.

The tree stage of the top (``flow/reset_distribution.tcl``, run with the scan feed-throughs) finds each reset's
partition pins and traces their net back to its driver, removing the buffers that placement's repair put on it. It
places a repeater beside the driver and one every 60 um along the strip's west edge, 3 um east of the partition column,
to the farthest pin north and south of the driver, and a buffer 2 um outside each partition pin, fed from the last
repeater short of it. The repeaters and pin buffers are ``BUFx4_ASAP7_75t_R`` (``RESET_BUFFER``, ``RESET_SPACING``).
The distribution register's net then carries only its local loads and the first repeaters.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - point, SS
     - limit
     - checked by
   * - every partition reset pin
     - 100 ps
     - timing stage
   * - every repeater and pin buffer input
     - 160 ps
     - sign-off command

The partition's views give each reset input's check arcs as tables over its transition from 5 to 400 ps, and the cells
behind the pin are characterised up to 320 ps, so 100 ps is well inside both. The top's timing stage reports the
transition at every partition reset pin and every repeater input on the extracted routed database and fails at SS
when a pin is over 100 ps.

Clocks
------

The core clock enters at the south-west corner, where the chip spine ends. The partitions stand in mirrored pairs
(stream 0 ``R0`` and stream 1 ``MX``, stream 2 ``R0`` and stream 3 ``MX``), so the clock pins of each pair face one
channel.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - figure, slow corner
     - limit
     - budget
   * - insertion delay, corner to every leaf
     - 600 ps
     - 600 ps
   * - top trunk, corner to partition clock pin
     -
     - 300 ps
   * - partition clock pin to leaf
     -
     - 300 ps
   * - skew inside a partition, as built, without derates
     -
     - 40 ps
   * - skew through the hierarchy, with derates, at each corner
     - 100 ps
     - 85 ps
   * - clock slew at every clock pin, at each corner
     - 60 ps
     - 60 ps

The partition's own tree is held to 300 ps of insertion at the slow corner, so the trunk may take the other 300 ps of
the limit. At the tree stage the trunk reaches the partitions' clock pins at about 242 ps at SS, late-derated.

Top trunk
~~~~~~~~~

The trunk runs from a root buffer at the clock pin north along the west band and east along the middle channel to the
centre, a buffer level with the partitions' clock pins and midway between the two pair channels, about 284 um in all
with a repeater every 75 um. The centre drives a tap in each pair channel, by one vertical wire on M7 over streams 1
and 2 (about 78 um each way), and each tap drives the two clock pins that face it. The centre also drives the tops of
the top's own trees, which stand beside it or one feed segment out from it. Every register of the hierarchy therefore parts from every other at the
centre or below it, an H of equal branches for the partitions. Clock nets may use M4 to M7, and the global router
may take M7 over the partitions, which is the only way for the H's branches. Nets between clock buffers are routed at
double spacing. The kit allows no double width on M6 and M7 (the next legal width is five times the least).

Skew margin
~~~~~~~~~~~

The constraints derate every clock path by 5% each way, and the early analysis also takes the smaller pin
capacitances, so the skew between two registers grows with the part of their clock paths that they do not share. Two
partitions share nothing below the centre. For the partition of release 1.2 alone, on its routed netlist with a 20 ps
clock transition at its pin, the latest register's late arrival less the earliest register's early arrival is 81.9 ps
at SS and 52.2 ps at FF (78.2 ps at SS on the partition of the first trunk trials). That is the skew between two
partitions whose pins see the same clock, and the branches of the H come on top of it, by the derates each way less
what the early analysis loses to the smaller pin capacitances. The 85 ps budget leaves 3.1 ps at SS for the H. At the
tree stage its branches, about 51 ps from the centre to the pins through the taps, took 2.7 ps of it.

A register of the top's own trees parts from the partitions at the centre. Its late arrival must stay within 85 ps
of the partitions' earliest early arrival, and its early arrival within 85 ps of their latest late arrival. Measured
from the centre, the top's trees must therefore reach their registers inside the window that the partitions' own
registers span, about 40 ps wide at SS. The trees are aligned to the partitions' mean as the views give it, plus an
offset of 9 ps, because the views are written at a 10 ps clock transition and read the partition's insertion about
10 ps under flat timing at the tree stage (24 ps when the centre drove the pins directly, with some 90 ps of slew).

Partition tree
~~~~~~~~~~~~~~

Inside a partition the tree runs from the clock pin at the middle of the north edge on M5 (vertical) and M6
(horizontal), with the clock wire RC set for M5. In the first outline the farthest sinks, in staging at the east end,
were about 157 um from the pin, which cost 272 to 281 ps with the default clock wire RC and about 200 to 209 ps with
the RC of M5 (design review P4).

Leaves
~~~~~~

A BUFx8 driving 16 scan flip-flops at the end of a leaf net of 35 to 55 um already reaches the 60 ps slew limit
(design review P5, which corrects the 100 um of review finding R8). Sinks are therefore clustered within 30 um, with
at most 16 flip-flops on a leaf buffer. Each staging clock gate drives one BUFx8 or larger beside it, which drives the
16 leaf buffers of its word's 256 flip-flops, since the ``ICGx1`` behind the wrapper cannot drive them directly. Each
SRAM clock pin (25 fF) has a driver of its own, a BUFx8 or larger, because a BUFx4 gives about 86 ps of slew there.

Balancing across levels
~~~~~~~~~~~~~~~~~~~~~~~

The partition's Liberty views carry the insertion delay from its clock pin to its registers as the clock tree path
delay of that pin, at each corner. They are written from the routed partition, one corner per session. Their setup and
hold checks include the derates of the partition's constraints, since the top derates no check of a view, and are
tables over the transition at the input pin. The fast view's clock-to-output arcs take the earliest arrival, because
hold binds at that corner. For each port group of the partition, in each direction and mode, the worst setup slack at
SS and the worst hold slack at FF that the top reads through the views must lie within 10 ps of flat timing and never
more than 5 ps above it. A view that reads high lets a real miss through, and the 5 ps is the hold margin that the
top's last repair keeps, so a path repaired on the views still meets in flat timing. The 10 ps is the setup and hold
margin of the top's repair, which a view that reads low may cost in buffers. The top's clock tree balances each
partition clock pin with the insertion delay, so that the partitions' registers and the top's own registers see the
same arrival. Without it the top would balance its leaves to the partition clock pins, and the skew would be the whole
partition tree (design review P7).

The DP pin registers (584, four streams of 146) stand in the west band beside their pins, and the bulk, ring and reset
pin registers in the south band. Fed from the trunk directly they would need about 400 ps of balancing buffers, which
drift most between corners. The top's registers are therefore grouped in trees of the west band, the south band and
the strip, each built from the stages and buffer types of a partition's own tree, so that their arrival follows the
partitions' leaves across corners (design review P8). The trees of the west and south bands have their top beside the
centre. The egress and credit registers, which the floorplan spreads over a grid of about 57 by 95 um in the
north-east of the strip, have a tree of their own, since at that density their branches of the strip's tree came 20 to
30 ps after the rest of it. The strip's tree and the egress tree each reach their upper branches through a
distribution: the tree's top stands one segment out from the centre on a feed to a hub among the branches, in segments
of at most 90 um, and below the hub a buffer drives each half of the branches, then each quarter, until a buffer
drives at most four. Every upper branch thus sees the same number of buffers over wires of about the same length.
The strip's registers west of the bulk SRAMs and those between them are clustered apart, so that no leaf or lower
branch crosses an SRAM. The strip's tree has three branch levels above its leaves. With four, on the placed top of
release 1.1, it came 43 to 45 ps after the partitions and could not be aligned, since only the top's trees can be
delayed.

The sign-off command reads the clock skew of each level's own registers only. The skew through the hierarchy,
partition registers included, is read by the project's clock tree script on the netlists of both levels, with the
derates of the constraints, at both corners (``make clock-tree``). The same script reads the top at the tree stage,
with the wires that placement estimates, and after routing, before the repair ECO (``make LEVEL=txs_top
clock-tree-estimate``).

Egress registers and the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The egress and credit flops stand in the north-east of the strip on leaves built there, within reach of the east pins
of the base revision and the north pins of the ECO revision. The ECO cannot add a pipeline stage, since it is proved
equivalent to the frozen RTL, and flops moved north would hang on frozen leaves farther away than a leaf can reach
within the slew limit (review findings R8 and P5).

The ring clock enters at the south edge and reaches the partitions' ``ring_clk`` pins through the same channels. Its
10 ns period leaves it no tight budget.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, as the sign-off command does, so the clock
insertion is not inside the budget (review finding R9). The port registers stand within the command's port-skew
window, and the timing views carry the whole arc for the chip. The inside time is the period less the outside budget
and the setup uncertainty of 33 ps. Port drivers are ``BUFx4_ASAP7_75t_R`` and output loads are 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - top ports
     - outside, base
     - inside, base
     - outside, ECO
     - inside, ECO
   * - ``dpN_*`` in, ``dpN_ready`` out
     - 390 ps
     - 688 ps
     - 390 ps
     - 688 ps
   * - ``bulk_*`` in
     - 445 ps
     - 633 ps
     - 555 ps
     - 523 ps
   * - ``bulk_ready`` out
     - 445 ps
     - 633 ps
     - 445 ps
     - 633 ps
   * - ``egress_*`` out
     - 445 ps
     - 633 ps
     - 611 ps
     - 467 ps
   * - ``credit_return`` in
     - 445 ps
     - 633 ps
     - 555 ps
     - 523 ps
   * - ``ring_*``
     - 4 ns
     - 5,967 ps
     - 4 ns
     - 5,967 ps
   * - scan ports, and every port in shift
     - 40% of the period
     - 60% less 33 ps
     - 40% of the period
     - 60% less 33 ps

For example, the DP ports leave 1111 − 390 − 33 = 688 ps inside, and the ECO's egress outputs leave 1111 − 611 − 33 =
467 ps.

Every partition port is registered inside the partition, so the partition's budgets leave at least 60% of the period
to the top. On every core port that is 0.6 × 1111 = 667 ps outside the partition and 1111 − 667 − 33 = 411 ps inside.
The ring ports and every port in shift take 6 ns outside and 3,967 ps inside. The top's paths to and from the
partition pins are then timed against the partition's Liberty arcs, which stay within the 411 ps.

Transition limit
----------------

Every data and reset net of both levels is held to a transition of at most 160 ps at every pin at SS, in every mode.
Clock nets keep their own limit of 60 ps (Clocks). The constraints of every mode set the limit on the whole design
(``set_max_transition 160``), the flow's repair reads it from there, and the sign-off configurations name it
(``max_slew_ns``), so the command checks every pin against it.

The limit is set by the kit's tables. The cells' delay and constraint tables are indexed at 5, 10, 20, 40, 80, 160 and
320 ps of input transition, and the libraries allow 320 ps, the tables' last point. Between 160 and 320 ps a value is
interpolated across a doubling of the transition with no point in between, the least accurate part of the table, and
the SRAM views allow only 227 ps. At 160 ps every cell is read at or below its second-last point, and an edge takes
at most 14% of the core clock's period of 1111 ps. The partition reset pins keep a tighter limit of 100 ps (Resets).

Release 1.1 set no limit of its own, so repair stopped at the libraries' 320 ps. On its routed databases with their
extraction, mode ``func`` at SS, 4,762 pins of the partition and 3,474 of the top read above 160 ps, up to 278.1 and
272.3 ps. Of these, 1,358 and 496 were scan enables of flip-flops, which the scan enable's buffer tree reaches in
every mode. The worst were gates on wide fan-outs behind repair buffers and single gates on long wires.

The flow repairs to the limit less a margin that follows the parasitics each stage reads:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage, parasitics
     - margin
     - repaired to
     - setting
   * - placement and clock tree, placement estimates
     - 5%
     - 152 ps
     - ``PLACE_SLEW_MARGIN``
   * - global route, global route's wires
     - 10%
     - 144 ps
     - ``ROUTE_SLEW_MARGIN``
   * - repair ECO, extracted wires
     - 10%
     - 144 ps
     - ``ECO_SLEW_MARGIN``

The placement estimates and the global route read long nets faster than the extraction does, and the stages before
the repair ECO keep a margin for that. The repair ECO works on the sign-off extraction and is the last repair. It
routes only the nets it changes, and its 10% is left for the rerouted wires. Wider margins cost area: with 20% and 30%
the partition's repair added about 1,280 buffers against release 1.1, while its routed database read at most 136 ps
(design review G7).

Repair leaves tie nets alone, and synthesis gives each tie value a single cell, so the top's tree stage gives every
tied load a tie cell of its own beside it (the partitions' ``stream_id`` pins read up to 238 ps in release 1.1).

Floorplan
---------

The outlines are derived from the first synthesis by the floorplan scripts and are locked at RTL freeze.

Partition outline
~~~~~~~~~~~~~~~~~

The partition's outline is sized from its synthesized netlist with the growth that comes after the floorplan (design
review P1). The first synthesis gives 3,960 um\ :sup:`2` of standard cells with 7,654 flip-flops, and the four SRAMs
of 16.72 x 42 um take 2,809 um\ :sup:`2`. The swap to scan flip-flops widens each flip-flop by 0.27 um, which at the
row height of 0.27 um is 558 um\ :sup:`2` in all, and taps, the clock tree and timing repair are allowed 6% of the
cell area. At 54% that asks for about 14,000 um\ :sup:`2` of core. Rounded to whole rows and tracks, the first placed
partition run has a core of 14,165 um\ :sup:`2` in a die of 232.4 x 66.4 um (1:3.5, long side east-west), and its
placed database is at 51.9%. The rest of the way to 54% is left for the clock tree, hold buffers and repair.
Utilization is standard cells, taps and macros over the core area on the final placed database. The floorplan check
script projects 15% of cell growth onto the placed database and holds the result between 50% and 58%.

The DP pins, the ingress buffer and the compaction and append networks fill the west part. The compaction and append
networks are the partition's most congested logic, and the pacing loop and the accumulator its most timing-critical.
The four SRAMs stand in a row flush with the south edge in the middle, in two back-to-back pairs (``R0`` and ``MY``),
so that the outer pins face the west and east logic and the inner pins share one channel. That channel serves 278 M4
pins of two SRAMs and needs about 12 um at half use of the tracks (design review P10). It is 18 um in the flow, kept
clear by a soft blockage for the buffers of the SRAM pins, so the row is 84.9 um long. Staging, the packetizer, pacing
and the ring node fill the east part beside the east pins. Staging holds more than half of the flip-flops, so it may
also spread over the 20 um of core above the SRAM row, which keeps the east part from crowding.

Top outline
~~~~~~~~~~~

The top is square, and its side is set by the column of partitions along the west edge and the strip east of it. In
the first top floorplan run, four partitions of 66.4 um and three gaps of 12 um give a column of 301.7 um, and a south
band of 12 um and a north band of 15 um bring the height to 328.7 um. Across it, a west band of 12 um for the DP pin
registers, 232.4 um of partition and a strip of 96 um give 340.4 um. With the core margin, the die is 345.6 um
square.

The strip holds the top's own logic. The two bulk SRAMs (33.25 x 84 um) stand side by side on the south edge against
the east edge, with their pins facing a channel of 16 um between them. The scheduler is in the middle, and the OR tree
runs between the partitions' side registers and the egress registers. The egress and credit registers stand in a
region of 60 x 100 um in the north-east of the strip, and the north band stays at no more than 30% density for the
ECO's port buffers.

The bulk pins stand on the south edge clear of the bulk SRAMs, in the east half west of them, so that every bulk pin
register stands in the south band beside its pin. Under an SRAM the lower layers are blocked from the die edge, and a
register would stand 35 to 55 um from its pin (design review P9). If the pins do not fit beside the SRAMs, the SRAMs
are raised from the south edge by about 10 um instead, so that the registers fit under them. The top's pin edges are
given in the integration notes.

A partition's scan pins are on its east edge at its south end, or at its north end where it is mirrored. The scan pins
of stream 0 are on the top's south edge with the ring pins. Those of streams 1 and 2 stand on the west edge in the
channel between them, which both partitions' scan pins face, and those of stream 3 on the north edge, in the west half
that the ECO revision leaves free. From the south edge the chains of streams 1 to 3 ran through 250 to 330 um of wire
each way, and those of streams 1 and 3 missed their port budgets.

::

   north  +------------------------------------------+
          |  [ stream 3  MX ]          | egress regs |   north, west half: stream 3 scan
          |  [ stream 2  R0 ]          | scheduler   |   ECO egress pins: north edge, east half
   west   |  [ stream 1  MX ]  clock H | OR tree     |   east: egress, credit (base)
   DP     |  [ stream 0  R0 ]          | SRAM  SRAM  |   west, between streams 1 and 2: their scan
   south  +------------------------------------------+
          clock (south-west)   ring, scan   bulk

Measured sizes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 16 20 28

   * - figure
     - plan
     - measured
     - run
   * - ``txs_stream`` standard cells
     - 24,000
     - 26,833
     - first partition synthesis
   * - ``txs_stream`` flip-flops
     -
     - 7,654
     - first partition synthesis
   * - ``txs_stream`` cells, placed
     -
     - 26,177
     - first placed partition run
   * - ``txs_stream`` die
     - 200 x 57 um
     - 232.4 x 66.4 um
     - first placed partition run
   * - ``txs_stream`` core
     - 11,500 um\ :sup:`2`
     - 14,165 um\ :sup:`2`
     - first placed partition run
   * - ``txs_stream`` utilization, placed
     -
     - 51.9%
     - first placed partition run
   * - ``txs_stream`` utilization, final
     - 54%
     - not yet measured
     -
   * - ``txs_stream`` SLVT share of cells, placed
     - at most 35%
     - 7.9%
     - first placed partition run
   * - ``txs_stream`` ingress beats per cycle
     - at least 0.99
     - 1.0000
     - partition bench, run workload
   * - ``txs_top`` own standard cells
     - 16,000
     - 20,954
     - first top synthesis
   * - ``txs_top`` own flip-flops
     -
     - 5,540
     - first top synthesis
   * - ``txs_top`` die
     - 300 x 300 um
     - 345.6 x 345.6 um
     - first top floorplan run
   * - cells of all levels, final (fill and taps left out)
     - 112,000, corrected to 145,200
     - 145,236 (4 × 29,123 + 28,744)
     - third routed partition run and first routed top run
   * - SLVT share of all cells
     - at most 35%
     - 6.5% (partition 7.0%, top 4.6%)
     - third routed partition run and first routed top run

The first syntheses of both levels give 4 × 26,833 + 20,954 = 128,286 standard cells, about 15% above the estimate
of 112,000. ``APPEND_BYTES`` stays at 1, since the setting of 2 saves only 2% and has no pad marking. The planned size
is therefore corrected to about 26,800 cells per partition, about 21,000 for the top's own logic and about 128,300 in
all. The locked ceilings of 48,000 and 32,000 cells are unchanged.

The clock trees, hold and repair buffers and the scan feed-through buffers add about 8% to the partition (26,954 cells
after synthesis, 29,123 final) and 35% to the top's own logic (21,243 and 28,744, with 584 hold buffers of the ECO and
the buffers of the 72 scan feed-throughs). The first routed runs of both levels give 145,236 cells in all, 13% above the
synthesized total, so the planned final size is corrected to about 145,200. The targets script holds the final count to
within 10% of that figure.

Scan
----

Flip-flops are swapped to ``SDFH`` cells after the floorplan and stitched by location after global placement, one set
of chains per clock domain. Every flip-flop but those of the reset and crossing synchronizers and those with an
asynchronous reset is scannable. The kit has no scan flip-flop with an asynchronous set or reset, so the registers of
the ring reset's asynchronous path (Ring reset assertion) are mapped to ``DFFASRHQNx1`` and stay off the chains: in
each partition the ring reset register and the crossing's valid bit, in the top the two stages of the ring reset
synchronizer, the distribution register, the ring logic reset register and the top node's valid bit. In scan test
``ring_rst_n`` is held high, so that these registers stay released. The staging clock gates take ``scan_en`` on their
test enable. In mode ``shift``, ``scan_en`` is 1 and both clocks run at 10 ns.

The partition has eight chains on ``core_clk`` and one on ``ring_clk``. In the first placed partition run they hold
930 or 931 flip-flops each on ``core_clk`` and 209 on ``ring_clk``, 7,650 scan flip-flops with the 4 synchronizer
stages left out. At the top's scan ports the partition chains stand beside the top's own, so the top's core chains are
sized to within 10% of the partition's length (design review P11). The top's chain count is derived from its first
synthesis for that. The first top scan stitch run, still on four core chains, gives core chains of 1,322 flip-flops,
42% longer than the partition's 930, and a ring chain of 244. The count of top chains, and with it the width of the
top's ``scan_in`` and ``scan_out``, changed: the top has six core chains of about 881 flip-flops (5,288 in all, 5% under
the partition's 930), and its 244 ring flip-flops are split by location into four segments that follow the partitions'
ring chains, which then hold about 271 each. ``scan_in`` and ``scan_out`` are 42 bits wide (interface document, Scan).
The partition placed from the release 1.2 RTL (commit c92636a, ``make LEVEL=txs_stream place``) has chains of 930 or
931 flip-flops on ``core_clk`` and 208 on ``ring_clk``, with 6 synchronizer stages and 2 asynchronously reset
flip-flops off the chains.

Power
-----

The partitions use M1 to M6 with their supply pins on M6. The top uses up to M7, with M7 straps over the partitions
that join their M6 pins. The IR-drop limit of 3% per rail is shared as 1.5% in the top and 1.5% in a partition,
because the drops of the two levels add.

SRAM power is taken as 1.5 mW per ``fakeram_256x64`` and 4 mW per ``fakeram7_256x256``, 6 mW of SRAM per partition
and 8 mW in the top. The SRAMs' Liberty views carry a clock power and a leakage of their own, about 2.55 mW per
``fakeram_256x64`` at 900 MHz, which is not the figure of the specification (design review P2). The IR analysis
therefore sets each SRAM instance's power to the specification's figure. The partition power that the top's analysis
loads at each partition's supply pins counts the partition's SRAMs at that figure too, and not at the Liberty's.

A top analysis that leaves out the partitions' current sees only its own cells and SRAMs and understates the drop on
the straps that feed the partitions (review finding S5). The top's analysis therefore carries each partition's power,
from the partition's own workload, as a load at its supply pins.

The top's grid is fed only where the chip's M8 straps cross its M7 straps of the same rail, each rail's M8 straps at
most 10.8 um apart (integration notes, Power), not over the whole length of its M7 pins. ``make feed-points`` checks
that the feed points in the top's sign-off configuration match the built grid.

SLVT cells stay at or below 35% of the cells at every level and in total.

Spare cells
-----------

Release 1.2 is the last release whose base layers are made. After it a change of function can only be made in the
metal layers, with cells that are already placed, so both levels carry spare cells from release 1.2 on. The spares
stand in clusters spread over every part of the core that has rows, and each cluster holds the kinds that a metal
change most often needs.

Kinds
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - cell
     - partition cluster
     - top cluster
     - use
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 1
     - inversion, and with ``AOI22x1`` a multiplexer
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - 1
     - buffering and delay
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - 1 each
     - any gate, in twos
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - 1 each
     - enables and set and clear terms
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 1
     - a 2:1 multiplexer with an inverter, since the kit has no multiplexer cell
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - 1
     - compares and parity (narrower than the kit's ``XOR2x1``)
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - 1 each
     - constants; the tie-low cell also ties the cluster's spare inputs
   * - ``SDFHx1_ASAP7_75t_L`` on ``core_clk``
     - 2
     - 1
     - a scannable register of the core clock, where a ``core_clk`` register stands within 35 um
   * - cells
     - 16
     - 11
     -

A cluster holds spare registers of a clock only if a register of that clock stands within 35 um of its site. In the
top's first routed trial every cluster held one, and the spare registers in the channels between the partitions and in
the north band, where the top has no register, drew the strip's clock tree out along the north band: the skew through
the hierarchy rose from 64.3 ps in release 1.1 to 145.6 ps after the clock tree stage, and the latest top leaf from
529.1 to 640.4 ps.

The design uses three register kinds: ``SDFHx1_ASAP7_75t_L`` for every scannable register, ``DFFHQNx1_ASAP7_75t_L``
for the stages of the reset and crossing synchronizers, and ``DFFASRHQNx1_ASAP7_75t_L`` for the ring registers that the
ring reset clears without a clock edge (Ring reset assertion). The crossings between the clocks and the asynchronously
cleared registers are at the ring node, so the clusters nearest the ring node's registers hold the ring clock's kinds
and a synchronizer pair of each clock on top of the cells above: two ``SDFHx1_ASAP7_75t_L`` on ``ring_clk``, two
``DFFHQNx1_ASAP7_75t_L`` on ``ring_clk``, two ``DFFASRHQNx1_ASAP7_75t_L`` on ``ring_clk`` and two
``DFFHQNx1_ASAP7_75t_L`` on ``core_clk``.

Connections
~~~~~~~~~~~

Every input of a spare is tied to the tie-low cell of its cluster (``TIE_LOW`` of the flow), except a register's clock,
scan enable and scan input, and the active-low set and clear of a ``DFFASRHQNx1``, which are tied to the cluster's
tie-high cell so that they stay inactive. Outputs are left open, except a spare scan register's output, which feeds the next scan
input of its chain.

A spare register's clock pin is on its clock's net before the clock tree is built, so the tree builder takes it as a
sink like any other register and hangs it on a leaf. Using a spare register in a metal change therefore moves no clock
sink and changes no leaf's load.

Spare ``SDFHx1`` registers are stitched into the chains of their clock by location, like every scan register. Using
one connects its data input and adds loads to its output, and its place in the chain stays, so no chain changes. The
spare synchronizer stages stay out of the chains, as every synchronizer stage does. The spares lengthen each partition
core chain by 5 or 6 flip-flops and its ring chain by 8, and each top core chain by 5 or 6, so the chains of a clock
stay within 10% of each other (Scan). The scan flush simulation shifts through every chain with its spares.

Clusters
~~~~~~~~

The spares are created by the flow stage ``spares`` after global placement and before scan stitching, so that
stitching, detailed placement, the clock tree and routing take them in. Each spare is fixed in place when it is
created, so no later stage moves it, and is named ``spare_CLUSTER_CELL_N`` (``spare_7_NAND2x1_1``), by which the scripts
find it.

The cluster sites are chosen from the points of a 2.5 um grid, core edges included, that lie on a row, so that no
site is on a macro or its halo. Sites are added until every grid point has one within the level's radius: the open
point with the fewest sites in reach is served first, by the site in its reach that covers most open points. A
cluster fills the two rows that have room nearest to its site, 2.5 to 7 um of each. The ring node's clusters are the
fewest sites that bring every ``ring_clk`` register, as placed globally, within the same radius.

Every standard cell must have a spare of each cluster kind within 35 um, every register a spare register of its
clock, and every ``ring_clk`` register a spare of each ring node kind, centre to centre. In the top the standard
cells stand in the strip and in narrow channels (the west band, whose rows are 10.9 um wide, the channels between the
partitions, whose rows are 8.4 um high, and the south and north bands). Cells that the tree and hold repair add after the
spares are placed can stand between the cluster sites, so the top's radius is 31 um on a 2.5 um grid, 4 um inside the
35 um reach (larger radii left routed cells 35.0 and 36.5 um from a spare, design review G6). That takes 51 clusters,
which with the ring node's give 585 spares, 1.8% of the top's cells. In the partition the top's radius would give
about 10 clusters, 0.5% of its cells, so its radius is 20 um, which gives 21 clusters of 16 cells, 1.2% of its cells
with the ring node's, and keeps a cluster near every part of the congested append and staging logic.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - figure
     - ``txs_stream``
     - ``txs_top``
     - source
   * - radius of the cluster sites
     - 20 um
     - 31 um
     - flow settings ``SPARE_RADIUS``
   * - clusters
     - 21
     - 51
     - planned (``SPARE_CLUSTERS``), from the rows of the locked outlines
   * - clusters at the ring node
     - 5
     - 5
     - spares stage
   * - spare cells
     - 376
     - 585
     - spares stage
   * - share of the level's cells
     - 1.24%
     - 1.86%
     - against the 30,206 and 31,388 other cells of the routed levels (targets script)
   * - spare area
     - 54.0 um\ :sup:`2`
     - 72.9 um\ :sup:`2`
     - spares stage
   * - largest distance to a spare of each kind
     - 22.5 um, routed
     - 34.5 um, routed
     - spares check, at most 35 um

Utilization
~~~~~~~~~~~

The spares take 54.0 um\ :sup:`2` of the partition's 14,165 um\ :sup:`2` core, 0.38 points. The routed partition
stands at 55.9% with them and 55.5% without them, within the specification's band of 54% plus or minus 2 points
(design review T3, G7). The targets script gives each level's utilization with and without the spares, and counts the
spares as cells, in the cell total and in the SLVT share alike.

Check
~~~~~

``make spares-txs_stream``, ``make spares-txs_top`` and ``make spares-txs_top_eco`` check the final database of each
level against the plan, and ``make signoff`` runs them. The check fails when the number of clusters differs from the
planned one, when a cluster lacks a kind of the plan or holds one that the plan has not, when a register kind that the
design uses has no spare of its clock, when a spare is not fixed, not tied to the right tie cell of its own cluster, not clocked on a
leaf of its clock or has an output read by anything but the scan chain, and when a standard cell is farther than 35 um
from a spare of a cluster kind, a register from a spare register of its clock, or a ``ring_clk`` register from a spare
of a ring node kind. It lists the clock leaves that drive spare registers only. On the ECO revision it also compares
every spare with the base's and fails on one that was moved, resized, rewired or removed, or on a new one. The
pin-move ECO keeps the spares and the nets that they drive untouched (design review T4).

SRAM models
-----------

The Liberty views of both SRAMs hold one typical corner, which is used at both sign-off corners. Every SRAM timing and
power figure in these documents therefore rests on a typical-only model and is an estimate. The views give a flat 218
ps from clock to output and 50 ps of setup and hold. The constraints time the SRAMs with a cell derate of 10%, twice
that of the standard cells, because their model is typical-only.

At the fast corner a scan flip-flop that drives an SRAM input directly misses hold by about 10 ps (design review
P12). Every SRAM input therefore gets at least one hold buffer, 296 in a partition (four SRAMs of 74 inputs) and 532 in
the top (two of 266), and the SRAM channels and the space before the outer pin edges are kept for them. The floorplan
check script requires at least 5 um of logic before each SRAM pin edge, and 10 um where two pin edges share a channel.

Verification
------------

The benches are written from the interface document, independently of the RTL. Each bench holds a reference model in
SystemVerilog that predicts, from what it drives into the ports, every stream packet, every bulk packet, the credit
counter and every register value, and compares them at the ports. Each run ends with ``BENCH PASS``. Runs are named by
their ``+test`` argument. The findings column names the review findings that a run covers, and the design review table
says where a run does not yet check one. Both benches check in every run that no ready output is high while the logic
behind it is in reset (design review F5).

The sign-off command takes at most twelve runs of a bench, so some sign-off runs hold two tests. A run with ``+then``
runs the second test after both reset pins have been held low together, with the ring logic in reset before the core
logic leaves it, and the bench's traffic settings back at their starting values. The partition's sign-off runs pair
``stuffing`` with ``wrap``, ``pacing_low`` with ``pacing_high`` and ``registers`` with ``random``. The top's runs
pair ``bulk`` with ``drr_pause``, ``credits`` with ``full_rate``, ``order`` with ``drr``, ``ring`` with ``pacing`` and
``reset_both`` with ``drr_turn``.
``credits`` comes first, so that the figure of its pool of 16 beats, which the sign-off record keeps, is measured as
before.

Status reads during a core reset must return the value settled before it. A read that a node answers up to the
second ring edge after the core logic leaves reset is held to that value, because a snapshot loaded after the release
passes the loaded flag's two synchronizer stages and reaches the ring at the third edge at the earliest (design review
F14). Later reads may show the held value or a value that the core held after the reset, until 16 ring cycles after
both domains are out of reset.

The ``power_up`` runs start from a random state with both reset pins low from time 0 and release them at their minimum
lengths in the order that ``+order`` gives: ``core`` releases ``core_rst_n`` after 8 core cycles and ``ring_rst_n``
after 8 ring cycles, ``ring`` releases the core 1 to 60 core cycles after the ring, and ``both`` releases both in one
instant after 8 ring cycles. Traffic runs from the core's release while nothing is configured. Until the configuration
is written, no request may be raised and no packet may leave, every status read must give 0 or a value that the core
held (each only grows here, and ``TOKENS`` stays 0), and every configuration register must read its reset value. The
configuration is then written and the traffic and ring accesses are checked as in the other runs. A fault stops the
run with ``$error`` naming the case, and the run fails if it checked too few quiet cycles, status reads or packets. The
partition bench models the top's reset registers as unknown at time 0, with those of the ring starting released, so
that the ring reset reaches the partition at the latest edge that the top allows (interface document, Resets of the
partition). From a random start the core-first case goes wrong only when the start state holds a valid bit and an
enabled stream or queue in the hold bank, so each sign-off run names the simulator seed of its start state
(``+verilator+seed``).

The test ``handshake`` of both benches powers up from a random start with the configuration written before the core
leaves reset, then applies a second core reset, ring reset or both (``+first_reset``) at an offset into the first
handshake (``+first_offset``, in core cycles, or ring cycles for the ring reset alone). ``make sweep`` runs it at every
offset from 0 to 24 for each kind at both levels on RTL, and CI runs ``make sweep-short``, which keeps every offset at
which an earlier release failed (the core kind at 7 to 15 for release 1.0). The sign-off lists keep offset 11 of the
core kind in ``reset_both`` and ``reset_crossing``.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - partition bench run
     - content
     - findings
   * - ``workload``
     - full-rate stream without stuffing, grants delayed by up to 9 cycles as a backlogged competitor would delay
       them, ``FIGURE ingress_beats_per_cycle`` over the steady window, ``slot_urgent`` required at full rate
     - R1, S1
   * - ``stuffing``
     - no, all, alternating and random stuffing, by symbol and by beat
     - R5
   * - ``backpressure``
     - grants withheld in bursts so that ``dp_ready`` falls often, a full FIFO, ``READY_LOW`` saturation, status held
       through a core reset of 400 cycles
     - R6, F7, F11
   * - ``grants``
     - grants at the least spacing of 9 cycles with two requests outstanding, late and random grants, urgency at a
       base rate of 983,040 and never below it, a 40% stream in full-rate bursts never urgent
     - R1, R13, S1, F1
   * - ``wrap``
     - the line FIFO filled and wrapped several times
     - R11
   * - ``pacing_low``
     - the lowest rate with 0.6% offset, without gain, clamped and proportional, and ``slot_urgent`` never high
     - R12
   * - ``pacing_high``
     - the highest rate with 0.6% offset
     - R12
   * - ``registers``
     - every register over the ring, the rate pair, addresses outside the table read as 0, ``FILL`` against staging
     - R12, F11
   * - ``reset_core``
     - core resets alone in mid-traffic, an access in the first cycle after each, and a core reset in each core cycle
       of a configuration transfer, then a core reset of 200 cycles and a second of 8 cycles in each of the 54 core
       cycles after it, with status held through the long one
     - R7, S2, F5, F11, F14
   * - ``reset_ring``
     - ring resets alone in mid-traffic, a frame in the first cycle after each, writes before ``CONTROL`` kept on the
       ring, and a ring reset in each ring cycle of a configuration transfer, then a ring reset, and both resets, at
       each half ring cycle after a core reset, with status reads checked back to back through each
     - R7, F8, F12
   * - ``reset_both``
     - from a random start state, a power-up with the configuration written before the core leaves reset and a
       second core reset 11 core cycles into the first handshake, then a second core reset in each core cycle after a
       core reset with status reads checked back to back, then both resets at the minimum length from random start
       states, and in each ring cycle of a transfer
     - R7, S2, F12
   * - ``random``
     - random traffic, configurations, grants and ring frames
     -
   * - ``power_up``
     - from a random start state, each order of release of the reset pins at their minimum lengths (``+order``),
       traffic with nothing configured, status reads, the configuration registers' reset values, then the stream
       configured at full rate and changed to half rate
     - T1, F13

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - top bench run
     - content
     - findings
   * - ``workload``
     - every source backlogged, credits never short, ``FIGURE egress_beats_per_cycle`` over the steady window and the
       activity for power
     -
   * - ``bulk``
     - the uncontended bulk latency, one-beat packets round robin over all queues at one beat per cycle, nine-beat
       packets, every queue wrapped, every case of the bulk ingress table, deficit round robin with random quanta
       (one of them 0), a disabled queue, and ``BULK_DISCARDED`` up to its saturation
     - R2, R11, S4, F10, F11
   * - ``credits``
     - transport models with pools of 9 and 16 beats that fail on overrun, returns that meet grants
     - R3, F2, F4
   * - ``full_rate``
     - one full-rate stream beside a backlogged bulk queue of 9-beat packets and a light second stream
     - R1, S1, F1
   * - ``order``
     - round robin over streams, urgent streams first, streams before bulk, line FIFO and queue wraps
     - S1, R11
   * - ``ring``
     - every register, frames to every node and to none, read-only registers, status, a core reset under ring
       traffic, ``DROPPED`` saturation and its clearing by a core reset
     - F11
   * - ``drr``
     - the deficit round robin order checked packet by packet against a reference, with random quanta and bursty bulk
       traffic whose load changes, then beside light streams
     - F10
   * - ``drr_pause``
     - a queue disabled during its turn before it has sent, while a stream packet chosen ahead of it waits for credits,
       then enabled again: the bulk order that follows, packet by packet, from the deficit of 9 beats that it kept
     - F10
   * - ``drr_turn``
     - a queue that takes the turn from itself at the grant of its last packet of a turn: with its quantum below its
       next packet, where another queue's packet is held from the cycle of the grant and from the cycle after it,
       the bulk order that follows, packet by packet; and with a backlog, in four rounds, that each of its turns adds
       the quantum that the core took 400 cycles or more before, so that at most one of its packets is decided from
       the cycle that another queue's packet is held from before that packet
     - F10
   * - ``pacing``
     - token rates at gain 0 and at either clamp over a long window, and a base rate of 2\ :sup:`24` − 1 that the gain
       pushes higher
     -
   * - ``reset_core``
     - core resets alone in mid-traffic, credit pulses around both edges, bulk packets cut by the reset, then a core
       reset of 200 cycles and a second of 8 cycles in each of the 54 core cycles after it, with the status of stream
       0 and the top node held through the long one
     - R4, R7, S2, S3, S4, F3, F5, F6, F11, F14
   * - ``reset_ring``
     - ring resets alone in mid-traffic with frames on the ring, the first frame after each reset, then a ring reset,
       and both resets, at each half ring cycle after a core reset, with status reads of the top node and stream 0
       checked back to back
     - R7, F8, F12
   * - ``reset_both``
     - both resets at the minimum length, alone and together, from random traffic states
     - R4, R7, S2, S3, F3
   * - ``reset_crossing``
     - from a random start state, a power-up with stream 0 and ``QUEUE_ENABLE`` written before the core leaves reset
       and a second core reset 11 core cycles into the first handshake, then a second core reset in each core cycle
       after a core reset with status reads of the top node and stream 0, then each reset asserted in each ring cycle
       of a configuration transfer to the core
     - F8, F9, F12
   * - ``power_up``
     - from a random start state, each order of release of the reset pins at their minimum lengths (``+order``), DP
       traffic on every stream and bulk traffic on queues 0 to 3 with nothing configured, status reads of every node,
       every node's configuration registers at their reset values, then every stream and queue configured, their
       packets checked and drained
     - T1, F13

Assertions in the RTL check the grant spacing and that a grant comes only with a request outstanding in the partition,
and in the top a single source at the OR tree, one grant per cycle, a stream grant only with a request, the uncontended
grant within 6 cycles, and no bulk write into a full half. Sign-off is the installed ``signoff`` command, configured
for ``txs_stream``, ``txs_top`` and ``txs_top_eco``. It runs the benches on RTL and netlists, coverage and mutants,
equivalence, crossings, timing in every mode at both corners, and the layout, power and IR checks. The project's own
scripts add a scan shift simulation through every chain, a four-state simulation in which no control output is unknown
after reset, flat timing and clock skew across the hierarchy, clock slew at every clock pin at each corner and mode,
the transition at every partition reset pin at SS (the top's timing stage), the placement, pin and scan checks of the
floorplan, the targets that the command does not measure (outlines, partition gaps, utilization, SLVT share and cell
count), the spare cells against their plan, and the sharing of the IR-drop limit between the levels.
``make signoff`` runs them after both levels are built and signed off.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 40dcf9c. From then on an RTL change needs a reason from a report, a review or a failing
test, written in its commit, and coverage (90% of lines and branches) runs in CI. The outlines are locked with it: the
partition's die is 232.4 x 66.4 um with a core of 14,165 um\ :sup:`2`, and the top's die is 345.6 um square with a
core of 116,472 um\ :sup:`2`.

Releases
--------

Release 1.0 is the first build of both levels and the ECO revision. Release 1.1 fixed the status snapshot of every
ring node (design review F12) as a functional ECO on the routed databases of release 1.0: three scripted stages, for
the partition, the base top and the ECO revision, each on the routed database of the one before, with the RTL,
constraint and testbench changes kept as patches. Each release is rebuilt from its own commit.

Release 1.2 is the database whose base layers tape out, so both levels are built afresh from ``rtl/``, which holds
the status snapshot fix, with the outlines, pin orders and port budgets of release 1.1. It adds the spare cells
(Spare cells), asserts the ring reset asynchronously (Ring reset assertion), sets a transition limit on data and
reset nets (Transition limit) and builds the reset distribution with repeaters (Resets, Reset distribution). No
pipeline stage is added, so every latency of the latency budget stays. The ECO revision is the pin move of release
1.0, run again on the base top of release 1.2.
