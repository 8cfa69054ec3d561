Magnolia-TXS interface
======================

This document gives what can be seen at the ports and registers of both levels of Magnolia-TXS: the top ``txs_top`` and the
stream partition ``txs_stream``. It is written to verify from. Times are in cycles of the named clock. A cycle number
``t`` names the cycle that ends with rising edge ``t``, and "sampled at edge t" means the value present in cycle ``t``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``core_clk``
     - Core clock, 1111 ps in mode ``func``, 10 ns in mode ``shift``. Every core port is sampled and driven on its rising edge.
   * - ``ring_clk``
     - Register ring clock, 10 ns, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - Core reset, active low. At the top it is asynchronous to every clock.
   * - ``ring_rst_n``
     - Ring reset, active low. At the top it is asynchronous to every clock.

Both clocks must run while either reset is asserted. At power-up both resets are asserted together and may be
released in either order.

Reset timing at the top pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset pin is synchronized in its own domain by two flip-flops. The core reset acts on ``core_clk`` edges only, when
it is asserted and when it is released. The ring reset is asserted as soon as ``ring_rst_n`` is low, without a clock edge.
It then clears the ring reset registers of both levels and the valid bit of every configuration crossing at once, and every
other ring register at the first rising edge of ``ring_clk``. Its release acts on ``ring_clk`` edges only. Edges below are
counted in the reset's own clock, edge 1 being the first rising edge after the pin changes. A change within the setup
window of an edge may be taken one edge later, so each figure can be one edge later than stated.

.. list-table::
   :header-rows: 1

   * - event
     - core reset (``core_clk`` edges)
     - ring reset (``ring_clk`` edges)
   * - minimum low time at the pin
     - 8 cycles
     - 8 cycles
   * - ready outputs and ``egress_valid`` (ring: ``ring_out_valid``) low from
     - edge 3 after the fall
     - edge 1 after the fall
   * - logic behind the ports in reset from
     - edge 5 after the fall
     - the fall (configuration crossings), edge 1 after the fall (every other ring register)
   * - logic leaves reset at
     - edge 5 after the rise
     - edge 5 after the rise
   * - first high ready output after the rise
     - ``bulk_ready`` in cycle 6, ``dpN_ready`` in cycle 7
     - ``ring_out_valid`` when a frame passes
   * - first ``credit_return`` pulse counted
     - sampled at edge 6 after the rise, or later
     - none
   * - first ring frame word taken
     - none
     - sampled at edge 5 after the rise, or later

Between the fall of a ready output and the reset of the logic behind it, every beat that was accepted is captured, so a
transfer is never half taken. Ready outputs and every egress output change only on rising edges of ``core_clk``. A ready output
stays low until the logic behind it has left reset and has room, so the first transfer after a core reset is sampled at edge
6 after the rise on the bulk port and edge 7 on a DP port. ``egress_first``, ``egress_last`` and ``egress_data`` are gated
with ``egress_valid`` and are zero from the same edge. ``credit_return`` pulses sampled before edge 6 after the
release may be lost, so the transport layer must wait that long before it returns its pool (see Credits).

A core reset alone clears every core-domain state: the line FIFOs, staging, tokens, request counts, the bulk buffer and its
queues, the scheduler and the credit counter. The ring, its registers and their values are untouched, and the core takes the
ring's configuration again within 16 ``ring_clk`` cycles of leaving reset. Until then each stream is disabled and every
bulk queue is disabled, so a queue that software disabled never sends in that window. Status registers keep their last
values during a core reset and show core values again within 16 ``ring_clk`` cycles after it. A status register never
shows a value that the core did not hold. After power-up it reads its reset value until the core has passed its first
status to the ring, whatever resets come in between.

A ring reset alone returns every ring register to its reset value and drops any frame on the ring. After a ring reset,
status registers read their reset values until they show core values again, within 16 ``ring_clk`` cycles after the ring
logic leaves reset. Traffic goes on with the last configuration that reached the core, which keeps it until a new
configuration is written over the ring. After a ring reset the core takes nothing from a node until that node's register
0x00 (``CONTROL`` or ``QUEUE_ENABLE``) is written. Software therefore writes the node's other configuration registers
first and register 0x00 last, and the core then takes the whole set at once. From then on each write reaches the core.

A configuration transfer that is under way when ``ring_rst_n`` falls may complete or not. Either way the core keeps a
whole configuration that the node held before the fall.

When both resets overlap, the core leaves reset after ``ring_rst_n`` has fallen, and so after the ring reset has cleared
every configuration crossing. Every stream and every bulk queue is then disabled until the node's register 0x00 has been
written after the ring reset, whichever reset pin rises first. This holds from any state of the flip-flops at power-up.

Resets of the partition
~~~~~~~~~~~~~~~~~~~~~~~

The partition's ``core_rst_n`` and ``ring_rst_n`` come from registers of the top. ``core_rst_n`` is synchronous to
``core_clk``. ``ring_rst_n`` falls without a clock edge when the top's ring reset pin falls, and rises on a ``ring_clk``
edge. The partition registers each once more. Its core logic is in reset from the second rising edge at which
``core_rst_n`` is sampled low. Its ring reset register is set as soon as ``ring_rst_n`` is low, which clears the
configuration crossing's valid bit at once and every other ring register at the next rising edge of ``ring_clk``. Both
logics leave reset at the second rising edge at which their reset input is sampled high. The top drives both partitions'
and its own logic from copies of equal depth, so every level leaves reset in the same cycle, and enters it in the same
cycle for the core reset.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - description
   * - ``dpN_valid`` (N = 0 to 3)
     - in
     - 1
     - core
     - DP stream N beat valid
   * - ``dpN_data``
     - in
     - 128
     - core
     - 16 symbols, symbol i in bits 8i+7 to 8i, symbol 0 first in stream order
   * - ``dpN_ctrl``
     - in
     - 16
     - core
     - bit i set marks symbol i as stuffing
   * - ``dpN_ready``
     - out
     - 1
     - core
     - registered ready of stream N
   * - ``bulk_valid``
     - in
     - 1
     - core
     - bulk beat valid
   * - ``bulk_queue``
     - in
     - 3
     - core
     - queue of the beat, 0 to 7
   * - ``bulk_first``
     - in
     - 1
     - core
     - first beat of a packet
   * - ``bulk_last``
     - in
     - 1
     - core
     - last beat of a packet
   * - ``bulk_data``
     - in
     - 256
     - core
     - beat data, passed to egress unchanged
   * - ``bulk_ready``
     - out
     - 8
     - core
     - registered ready, one per queue
   * - ``egress_valid``
     - out
     - 1
     - core
     - egress beat valid
   * - ``egress_first``, ``egress_last``
     - out
     - 1 each
     - core
     - first and last beat of a packet, low when ``egress_valid`` is low
   * - ``egress_data``
     - out
     - 256
     - core
     - beat data, zero when ``egress_valid`` is low
   * - ``credit_return``
     - in
     - 1
     - core
     - one beat credit per cycle in which it is high
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring
     - register ring output
   * - ``scan_en``
     - in
     - 1
     - core, ring
     - scan shift enable, 0 in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 42 each
     - core, ring
     - scan chains (see Scan)

Every input goes straight to a register and every output comes straight from a register. All but the egress and credit
registers stand beside their pins.

DP ingress
~~~~~~~~~~

A beat of stream N is transferred at each rising edge at which ``dpN_valid`` and ``dpN_ready`` are both high. The source may
raise or drop ``dpN_valid`` at any edge, and ``dpN_data`` and ``dpN_ctrl`` are read only with a transfer. A symbol whose
``ctrl`` bit is set is stuffing and is dropped. Every other symbol is kept as its data byte. The DP IN adapter maps framing
symbols to data bytes before this block, so every kept symbol is payload.

The kept bytes of stream N, in the order of transfer and of symbol index within a beat, form the stream's byte sequence.
Payload ``p`` (from 0 after a core reset) holds bytes ``256p`` to ``256p + 255`` of that sequence. ``dpN_ready`` is low
while the stream cannot take the beats that the ready loop may still bring, and during reset, and never because of a
partial word. A full FIFO holds
``dpN_ready`` low and no beat is ever dropped.

Bulk ingress
~~~~~~~~~~~~

A bulk beat is transferred at each rising edge at which ``bulk_valid`` and ``bulk_ready[bulk_queue]`` are both high. A packet
is 1 to 9 beats, the first with ``bulk_first`` and the last with ``bulk_last`` (a 1-beat packet has both).

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - beat with ``bulk_first`` on a queue with no open packet
     - opens a packet
   * - beat without ``bulk_first`` on a queue with no open packet (the rest of a packet cut by a core reset)
     - discarded and counted in ``BULK_DISCARDED``
   * - beat with ``bulk_first`` on a queue with an open packet
     - the open packet's beats are discarded and counted, and a new packet opens
   * - 9th beat of a packet without ``bulk_last``
     - closes the packet as if it carried ``bulk_last``; later beats up to the next ``bulk_first`` are discarded and counted
   * - beat with ``bulk_last``
     - closes the packet, which may then be sent

``bulk_ready[q]`` is high only when queue ``q`` can take the beats that the ready round trip allows, so the source never
needs to hold a beat back once ready is seen. Each queue holds at most 64 beats and 16 packets. Outside reset,
``bulk_ready[q]`` is high in each cycle after one in which queue ``q`` holds at most 29 beats, its open packet's
included, and at most 13 closed packets, and may fall beyond either (every write may land in one SRAM). A queue disabled
in ``QUEUE_ENABLE`` still takes beats but is not scheduled.

A write and a read of one queue in the same cycle are both served: the block reads a beat from one SRAM and writes into the
other in every cycle, so the read never waits for the write, and a beat can be sent no earlier than the cycle after its
packet closes.

Egress
~~~~~~

The block sends one beat per cycle at most. A packet's beats are sent in consecutive cycles, with ``egress_first`` on the first
and ``egress_last`` on the last. A stream packet is 9 beats and a bulk packet is sent as received.

Stream packet format, beat k bits 8j+7 to 8j (j = 0 to 31) holding packet byte 32k + j:

.. list-table::
   :header-rows: 1

   * - packet byte
     - content
   * - 0
     - 0xD0 plus the stream number (0xD0 to 0xD3)
   * - 1
     - sequence number, 0 for the first packet after a core reset, plus 1 for each packet of the stream, modulo 256
   * - 2
     - payload length in 4-byte units, 0x40
   * - 3
     - check byte, the XOR of bytes 0 to 2
   * - 4 to 259
     - payload bytes 0 to 255
   * - 260 to 287
     - zero

Every packet of one source leaves in its order of arrival. A packet is never interleaved with another.

Credits
~~~~~~~

The transport layer grants beat credits. The credit counter is 12 bits wide, is cleared by a core reset, and gains one for each
cycle in which ``credit_return`` is sampled high. A packet is granted only when the counter holds at least its length, and the
length is taken off in the grant's cycle. The check and the subtraction act at the same clock edge, so two grants can never
spend one credit. A return in the grant's cycle is counted too: the counter becomes old + 1 - length.

A pool of at least 9 beats is needed for a stream packet to be granted at all. For one beat per cycle, and for the urgent
bound of the specification, the pool must cover the credit loop: at least 18 beats plus one for each cycle that the
transport layer takes from a beat at its pins to the return of its credit.

After a core reset the transport layer counts ``core_clk`` edges from the rise of ``core_rst_n`` and, from the edge given under
Reset timing, returns one credit for each buffer entry that is free once it has discarded the cut packet, and then one for
each entry as it drains. It must never have more than 4095 credits returned and not yet taken by grants. A core reset may end a packet at egress early (no
``egress_last``), and the transport layer discards such a packet.

Scheduling
~~~~~~~~~~

The scheduler picks the next packet to grant when egress is free for it. Stream requests are served first, urgent ones
before the others, round robin over streams within each class. With no stream request, bulk queues are served by deficit
round robin: a queue that becomes the current one adds its quantum (in beats) to its deficit, sends packets from its
head while the head's length is at most the deficit, taking each length off, and then gives the turn to the next
enabled, non-empty queue in ascending order. In the deficit round robin a queue is empty while it holds no closed
packet. A queue that empties loses its deficit. The chosen packet waits, and nothing overtakes it, until the credit
counter holds its length. A stream packet stays chosen once taken even if a bulk packet would fit sooner. Streams have
one round robin pointer, shared by the urgent and the plain class, which starts at stream 0 after a core reset and moves
to the stream after the one granted, so it orders requests that arrive in one cycle. After a core reset the first turn
goes to the first enabled queue holding a closed packet, from queue 0 upward. A stream grant does not end the current
queue's turn. With every queue empty, the next turn goes to the first non-empty enabled queue after the last queue
served. The turn passes at the grant of the current queue's last packet of the turn, to the queues holding a closed
packet in the cycle before the grant (cycle F - 8 for a packet whose first beat is at the egress pins in cycle F). A
packet whose last beat is transferred at edge e is held from cycle e + 2. A queue disabled during its turn does not send
a packet that was not yet chosen, and keeps its deficit. A queue whose quantum is below its head packet's length adds
its quantum and passes the turn, with a gap of one or two cycles each time. A deficit saturates at 511 beats. A turn
that starts within a cycle of the core taking a new configuration may add the quantum of either configuration, or none
if the new configuration disables its queue.

Latencies, uncontended: a stream request is granted 5 cycles after its ``slot_req`` pulse, and the first beat of every granted
packet leaves the egress pins 7 cycles after its grant. A bulk packet whose last beat is transferred at edge e leaves its
first beat at the egress pins in cycle e + 10 when uncontended, and never earlier.

Register ring
~~~~~~~~~~~~~

The ring carries 16-bit words, one per ``ring_clk`` cycle with ``valid`` high. A frame is two valid words, a header and then a
data word, and cycles with valid low may come between them. Every node passes each word on in order, so words leave ``ring_out`` as frames in the
order they entered. Ring order: ``ring_in`` pins, top node 0, stream nodes 1 to 4 (stream 0 to 3), ``ring_out`` pins.

Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15
     - done: set by the addressed node, must be 0 at ``ring_in``
   * - 14
     - write (1) or read (0)
   * - 13 to 11
     - node address
   * - 10 to 5
     - reserved, passed unchanged
   * - 4 to 0
     - register address

A node takes a frame whose address field is its own and whose done bit is 0. A write updates the register (read-only
registers ignore it), sets done and passes the data word unchanged. A read replaces the data word with the register's
value and sets done. A frame for no node leaves with done 0 and its data unchanged. A valid word after a ring reset is a
header. Frames of back-to-back valid words are allowed.

The core keeps its own copy of each node's configuration and takes the ring's values as one set, through a handshake
that completes within 16 ``ring_clk`` cycles of the register write. The core counts an event at the top pins within 16
``core_clk`` cycles. Status registers show core values that are at most 16 ``ring_clk`` cycles old.

Top node (address 0) registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``QUEUE_ENABLE``
     - RW
     - 0
     - bit q enables bulk queue q
   * - 0x01 to 0x08
     - ``QUANTUM0`` to ``QUANTUM7``
     - RW
     - 0x0009
     - DRR quantum of queue q in beats, bits 7 to 0; a quantum of 0 acts as 1 and reads back as 0
   * - 0x10
     - ``CREDITS``
     - RO
     - 0
     - credit counter, bits 11 to 0
   * - 0x11
     - ``QUEUE_STATUS``
     - RO
     - 0
     - bit q: queue q holds a closed packet
   * - 0x12
     - ``BULK_DISCARDED``
     - RO
     - 0
     - bulk beats discarded, saturating at 0xFFFF, cleared by a core reset

Stream node (address 1 + stream number) registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``CONTROL``
     - RW
     - 0
     - bit 0 enables the stream's tokens
   * - 0x01
     - ``RATE_LO``
     - RW
     - 0
     - base rate bits 15 to 0; a write also moves the staged ``RATE_HI`` into the rate, so the core takes both as a pair
   * - 0x02
     - ``RATE_HI``
     - RW
     - 0
     - base rate bits 23 to 16 in bits 7 to 0, staged until the next ``RATE_LO`` write; reads give the staged value
   * - 0x03
     - ``GAIN``
     - RW
     - 0
     - pacing gain, unsigned 16 bits
   * - 0x04
     - ``FILL_TARGET``
     - RW
     - 128
     - target FIFO fill in words, bits 8 to 0
   * - 0x05
     - ``TOKEN_LIMIT``
     - RW
     - 2
     - most tokens held, bits 3 to 0
   * - 0x08
     - ``FILL``
     - RO
     - 0
     - line FIFO fill in words, bits 8 to 0; staging and the word being assembled are not counted
   * - 0x09
     - ``TOKENS``
     - RO
     - 0
     - tokens held, bits 3 to 0
   * - 0x0A
     - ``DROPPED``
     - RO
     - 0
     - stuffing symbols dropped, saturating at 0xFFFF, cleared by a core reset
   * - 0x0B
     - ``READY_LOW``
     - RO
     - 0
     - cycles, from the first cycle after the core logic leaves reset, in which ``dp_ready`` is low at the partition's
       pins, saturating at 0xFFFF, cleared by a core reset

Register bits outside the listed fields read as 0 and ignore writes. Addresses not in a node's table read as 0 and
ignore writes. A frame to them is still taken and marked done.

A ring write and a core update of the same register cannot meet: configuration is written only by the ring and status only by
the core.

Pacing
~~~~~~

Every 8 cycles the FIFO fill (words) is sampled. The error ``fill - FILL_TARGET`` (signed) is multiplied by ``GAIN``, shifted
right by 10 (arithmetic), and added to the base rate. The result is clamped to base rate plus or minus base rate / 128, rounded down (0.78%),
and becomes the rate no more than 6 cycles after the sample. A result above 2^24 - 1 is taken as 2^24 - 1. A 24-bit accumulator adds the rate in every cycle while the stream
is enabled. Each carry out of bit 23 releases a token, up to ``TOKEN_LIMIT`` tokens. A stream at one beat per cycle with no
stuffing needs a rate of 2^24 / 16 = 1,048,576. Clearing ``CONTROL`` bit 0 stops the accumulator, keeps the tokens held and stops new requests. A ``TOKEN_LIMIT``
of 0 releases no token. A ``TOKEN_LIMIT`` written below the tokens held keeps them, and no token is released until fewer
than ``TOKEN_LIMIT`` are held.

Stream partition ports
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - description
   * - ``core_clk``, ``ring_clk``
     - in
     - 1 each
     - clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - resets from the top; ``core_rst_n`` synchronous, ``ring_rst_n`` asserted at any time and released synchronously
   * - ``stream_id``
     - in
     - 2
     - stream number, tied at the top; static
   * - ``dp_valid``, ``dp_data``, ``dp_ctrl``
     - in
     - 1, 128, 16
     - DP beat from the top's pin registers
   * - ``dp_ready``
     - out
     - 1
     - registered ready
   * - ``slot_req``
     - out
     - 1
     - one-cycle pulse per request
   * - ``slot_urgent``
     - out
     - 1
     - level, request urgency
   * - ``slot_grant``
     - in
     - 1
     - one-cycle pulse per grant
   * - ``pkt_valid``, ``pkt_first``, ``pkt_last``, ``pkt_data``
     - out
     - 1, 1, 1, 256
     - packet beats, all zero when not sending
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring words to the next node
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``

Every input is registered on entry and every output comes from a register.

DP beats at the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition sits behind one register stage in each direction (the top's pin registers). A beat with ``dp_valid`` high at
the partition's pins in cycle c is taken if and only if ``dp_ready`` was high at the partition's pins in cycle c - 2. The
partition never needs a beat held back. Its ingress buffer covers that round trip.

Requests and grants
~~~~~~~~~~~~~~~~~~~

A payload is requested with one ``slot_req`` pulse in the cycle in which the last of its 256 bytes is written into staging,
or later, the stream holds a token (which
the request takes), and fewer than two requests are outstanding. Requests are for payloads in order. A grant is for the oldest
outstanding request. ``slot_urgent`` is high while a request is outstanding, the FIFO was written in each of its last 8
write cycles (the ingress runs at full rate and has no read cycle to spare), and the base rate is at least 983,040
(15/16 of one beat per cycle). A slower stream that receives a burst is never urgent, so it cannot delay a full-rate
stream. ``slot_urgent`` is a register, so it follows the
state of the cycle before. It rises in the cycle after the request's pulse at the earliest and falls 2 cycles after
the grant that leaves no request outstanding.

After a ``slot_grant`` pulse in cycle t, the packet's 9 beats leave the partition's pins in cycles t + 3 to t + 11. Grants are
at least 9 cycles apart and come only while a request is outstanding. A request is outstanding from the cycle after its
``slot_req`` pulse until its grant. A grant that breaks either rule is a protocol error,
caught by an assertion, and its outcome is undefined.

Scan
----

In mode ``shift``, ``scan_en`` is 1 and both clocks run at 10 ns. Chains are stitched by location after placement, one set
per clock domain, with lengths within 10% inside each set. Scan flip-flops invert (``QN``), so data leaves a chain inverted
once for every scan flip-flop that it passes. Top ``scan_in`` and ``scan_out`` bits:

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - pins
   * - 5 to 0
     - top, ``core_clk``
     - south edge
   * - 6 + 9N + 7 to 6 + 9N
     - stream N, ``core_clk`` chains 0 to 7
     - see below
   * - 6 + 9N + 8
     - stream N, ``ring_clk`` chain, then a quarter of the top's ``ring_clk`` flip-flops
     - see below

The pins of stream 0 (bits 6 to 14) are on the south edge. Those of streams 1 and 2 (bits 15 to 32) are on the west
edge in the channel between the two partitions, and stream 3's (bits 33 to 41) on the north edge, in its west half.
Each partition then reaches its pins through the band or channel that its own scan pins face.
