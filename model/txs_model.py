import argparse
import random
import sys
from collections import defaultdict, deque
from dataclasses import dataclass, replace


SYMBOLS_PER_BEAT = 16
PAYLOAD_BYTES = 256
PACKET_BEAT_BYTES = 32
STREAM_PACKET_BEATS = 9
STREAM_HEADER_BASE = 0xD0
PAYLOAD_LENGTH_UNITS = PAYLOAD_BYTES // 4
SEQUENCE_MODULUS = 256
WORD_BYTES = 32
FIFO_WORDS = 256
STATUS_COUNTER_MAX = 0xFFFF

ACCUMULATOR_BITS = 24
ACCUMULATOR_MASK = (1 << ACCUMULATOR_BITS) - 1
FULL_RATE = (1 << ACCUMULATOR_BITS) // 16
SAMPLE_PERIOD = 8
RATE_DELAY_MAX = 6
GAIN_SHIFT = 10
CLAMP_DIVISOR = 128

MAX_OUTSTANDING = 2
URGENT_WRITE_CYCLES = 8

STREAMS = 4
QUEUES = 8
DEFICIT_MAX = 511
QUEUE_BEATS = 64
QUEUE_PACKETS = 16
BULK_PACKET_BEATS_MAX = 9
DEFAULT_QUANTUM = 9
CREDIT_MAX = (1 << 12) - 1

REQUEST_TO_GRANT = 5
BULK_CLOSE_TO_GRANT = 3
GRANT_TO_EGRESS = 7
PARTITION_GRANT_TO_FIRST = 3


class ProtocolError(Exception):
    pass


# dp beats and the byte sequence

@dataclass(frozen=True)
class DpBeat:
    symbols: tuple
    stuffing: tuple

    def __post_init__(self):
        if len(self.symbols) != SYMBOLS_PER_BEAT or len(self.stuffing) != SYMBOLS_PER_BEAT:
            raise ValueError("a dp beat has 16 symbols and 16 flags")

    @classmethod
    def from_pins(cls, data, ctrl):
        symbols = tuple((data >> (8 * i)) & 0xFF for i in range(SYMBOLS_PER_BEAT))
        stuffing = tuple(bool((ctrl >> i) & 1) for i in range(SYMBOLS_PER_BEAT))
        return cls(symbols, stuffing)

    def pins(self):
        data = sum(symbol << (8 * i) for i, symbol in enumerate(self.symbols))
        ctrl = sum(1 << i for i, flag in enumerate(self.stuffing) if flag)
        return data, ctrl

    def kept_bytes(self):
        return [symbol for symbol, flag in zip(self.symbols, self.stuffing) if not flag]

    def dropped(self):
        return sum(self.stuffing)


def beat_value(beat_bytes):
    return int.from_bytes(bytes(beat_bytes), "little")


def beat_bytes(value, width=PACKET_BEAT_BYTES):
    return list(value.to_bytes(width, "little"))


# stream packets

def stream_header(stream, sequence):
    stream_byte = STREAM_HEADER_BASE + stream
    sequence_byte = sequence % SEQUENCE_MODULUS
    check = stream_byte ^ sequence_byte ^ PAYLOAD_LENGTH_UNITS
    return [stream_byte, sequence_byte, PAYLOAD_LENGTH_UNITS, check]


def stream_packet_bytes(stream, sequence, payload):
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError("a payload is 256 bytes")
    packet = stream_header(stream, sequence) + list(payload)
    return packet + [0] * (STREAM_PACKET_BEATS * PACKET_BEAT_BYTES - len(packet))


def stream_packet_beats(stream, sequence, payload):
    packet = stream_packet_bytes(stream, sequence, payload)
    return [
        beat_value(packet[PACKET_BEAT_BYTES * k:PACKET_BEAT_BYTES * (k + 1)])
        for k in range(STREAM_PACKET_BEATS)
    ]


class StreamDataPath:
    def __init__(self, stream):
        self.stream = stream
        self.core_reset()

    def core_reset(self):
        self.partial = []
        self.payloads = deque()
        self.sequence = 0
        self.dropped = 0

    def transfer(self, beat):
        self.dropped = min(self.dropped + beat.dropped(), STATUS_COUNTER_MAX)
        self.partial.extend(beat.kept_bytes())
        while len(self.partial) >= PAYLOAD_BYTES:
            self.payloads.append(self.partial[:PAYLOAD_BYTES])
            del self.partial[:PAYLOAD_BYTES]

    def next_packet(self):
        payload = self.payloads.popleft()
        beats = stream_packet_beats(self.stream, self.sequence, payload)
        self.sequence = (self.sequence + 1) % SEQUENCE_MODULUS
        return beats


def expected_stream_packets(stream, beats):
    datapath = StreamDataPath(stream)
    for beat in beats:
        datapath.transfer(beat)
    packets = []
    while datapath.payloads:
        packets.append(datapath.next_packet())
    return packets


# pacing

def clamp_range(base_rate):
    margin = base_rate // CLAMP_DIVISOR
    return base_rate - margin, base_rate + margin


def paced_rate(base_rate, gain, fill, fill_target):
    correction = ((fill - fill_target) * gain) >> GAIN_SHIFT
    low, high = clamp_range(base_rate)
    return min(max(base_rate + correction, low), high)


def accumulate(accumulator, rate, cycles):
    # a rate of 2**24 or more still carries once per cycle, since the carry is one bit
    total = accumulator + rate * cycles
    return total & ACCUMULATOR_MASK, min(total >> ACCUMULATOR_BITS, cycles)


def tokens_released(rate, cycles, accumulator=0):
    return accumulate(accumulator, rate, cycles)[1]


class Pacing:
    def __init__(self, base_rate=0, gain=0, fill_target=128, token_limit=2, enabled=False,
                 rate_delay=RATE_DELAY_MAX):
        if not 0 <= rate_delay <= RATE_DELAY_MAX:
            raise ValueError("a sampled fill becomes the rate within 6 cycles")
        self.base_rate = base_rate
        self.gain = gain
        self.fill_target = fill_target
        self.token_limit = token_limit
        self.enabled = enabled
        self.rate_delay = rate_delay
        self.core_reset()

    def core_reset(self):
        self.cycle = 0
        self.accumulator = 0
        self.rate = self.base_rate
        self.tokens = 0
        self.pending_rates = deque()

    def step(self, fill):
        if self.cycle % SAMPLE_PERIOD == 0:
            new_rate = paced_rate(self.base_rate, self.gain, fill, self.fill_target)
            self.pending_rates.append((self.cycle + self.rate_delay, new_rate))
        while self.pending_rates and self.pending_rates[0][0] <= self.cycle:
            self.rate = self.pending_rates.popleft()[1]

        released = False
        if self.enabled:
            self.accumulator, carry = accumulate(self.accumulator, self.rate, 1)
            if carry and self.tokens < self.token_limit:
                self.tokens += 1
                released = True
        self.cycle += 1
        return released

    def take_token(self):
        if not self.tokens:
            raise ProtocolError("request without a token")
        self.tokens -= 1


# requests

def slot_request_allowed(payloads_staged, tokens, outstanding):
    return payloads_staged > 0 and tokens > 0 and outstanding < MAX_OUTSTANDING


def slot_urgent(outstanding, write_history):
    recent = list(write_history)[-URGENT_WRITE_CYCLES:]
    return outstanding > 0 and len(recent) == URGENT_WRITE_CYCLES and all(recent)


class RequestTracker:
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.payloads_staged = 0
        self.outstanding = 0
        self.write_history = deque(maxlen=URGENT_WRITE_CYCLES)

    def payload_staged(self):
        self.payloads_staged += 1

    def write_cycle(self, written):
        self.write_history.append(bool(written))

    def request(self, pacing):
        if not slot_request_allowed(self.payloads_staged, pacing.tokens, self.outstanding):
            return False
        pacing.take_token()
        self.payloads_staged -= 1
        self.outstanding += 1
        return True

    def grant(self):
        if not self.outstanding:
            raise ProtocolError("grant with no request outstanding")
        self.outstanding -= 1

    @property
    def urgent(self):
        return slot_urgent(self.outstanding, self.write_history)


# bulk ingress

@dataclass
class BulkPacket:
    queue: int
    beats: list
    close_cycle: int = 0

    @property
    def length(self):
        return len(self.beats)

    @property
    def ready_cycle(self):
        return self.close_cycle + BULK_CLOSE_TO_GRANT


class BulkIngress:
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.open = [None] * QUEUES
        self.closed = [deque() for _ in range(QUEUES)]
        self.discarded = 0

    def held_beats(self, queue):
        open_beats = len(self.open[queue]) if self.open[queue] is not None else 0
        return open_beats + sum(packet.length for packet in self.closed[queue])

    def queue_status(self):
        return sum(1 << queue for queue in range(QUEUES) if self.closed[queue])

    def _discard(self, beats):
        self.discarded = min(self.discarded + beats, STATUS_COUNTER_MAX)

    def transfer(self, cycle, queue, first, last, data=0):
        beats = self.open[queue]
        if first:
            if beats is not None:
                self._discard(len(beats))
            beats = []
        elif beats is None:
            self._discard(1)
            return None

        beats.append(data)
        self.open[queue] = beats
        if self.held_beats(queue) > QUEUE_BEATS:
            raise ProtocolError(f"queue {queue} took a beat beyond its 64")

        if not last and len(beats) < BULK_PACKET_BEATS_MAX:
            return None
        self.open[queue] = None
        if len(self.closed[queue]) == QUEUE_PACKETS:
            raise ProtocolError(f"queue {queue} closed a packet beyond its 16")
        packet = BulkPacket(queue, beats, cycle)
        self.closed[queue].append(packet)
        return packet

    def release(self, packet):
        queue = self.closed[packet.queue]
        if queue and queue[0] is packet:
            queue.popleft()


# credits

class CreditCounter:
    def __init__(self):
        self.value = 0

    def core_reset(self):
        self.value = 0

    def holds(self, length):
        return self.value >= length

    def step(self, returned=False, granted_length=0):
        if granted_length and not self.holds(granted_length):
            raise ProtocolError("grant beyond the credits held")
        value = self.value + int(returned) - granted_length
        if value > CREDIT_MAX:
            raise ProtocolError("more than 4095 credits returned")
        self.value = value
        return value


# scheduler

@dataclass(frozen=True)
class Grant:
    cycle: int
    source: str
    index: int
    length: int
    beats: tuple = ()

    @property
    def first_egress_cycle(self):
        return self.cycle + GRANT_TO_EGRESS


def partition_packet_cycles(grant_cycle):
    first = grant_cycle + PARTITION_GRANT_TO_FIRST
    return list(range(first, first + STREAM_PACKET_BEATS))


class Scheduler:
    def __init__(self, quanta=None, queue_enable=0xFF):
        self.quanta = list(quanta) if quanta is not None else [DEFAULT_QUANTUM] * QUEUES
        self.queue_enable = queue_enable
        self.credits = CreditCounter()
        self.core_reset()

    def core_reset(self):
        self.requests = [0] * STREAMS
        self.urgent = [False] * STREAMS
        self.stream_pointer = 0
        self.queues = [deque() for _ in range(QUEUES)]
        self.deficit = [0] * QUEUES
        self.current_queue = None
        self.queue_pointer = 0
        self.chosen = None
        self.granted_packet = None
        self.egress_free = 0
        self.credits.core_reset()

    def quantum(self, queue):
        return max(self.quanta[queue] & 0xFF, 1)

    def stream_request(self, stream):
        if self.requests[stream] == MAX_OUTSTANDING:
            raise ProtocolError(f"stream {stream} has more than two requests outstanding")
        self.requests[stream] += 1

    def set_urgent(self, stream, level):
        self.urgent[stream] = bool(level)

    def bulk_packet(self, packet):
        self.queues[packet.queue].append(packet)

    def _queue_ready(self, queue):
        return bool((self.queue_enable >> queue) & 1) and bool(self.queues[queue])

    def _choose_stream(self):
        for urgent_only in (True, False):
            for offset in range(STREAMS):
                stream = (self.stream_pointer + offset) % STREAMS
                if self.requests[stream] and (self.urgent[stream] or not urgent_only):
                    return stream
        return None

    def _head_fits(self, queue):
        return self.queues[queue][0].length <= self.deficit[queue]

    def _start_turn(self):
        # a queue whose deficit is still short of its head length passes the turn on at once
        while True:
            candidates = [(self.queue_pointer + offset) % QUEUES for offset in range(QUEUES)]
            ready = [candidate for candidate in candidates if self._queue_ready(candidate)]
            if not ready:
                self.current_queue = None
                return
            queue = ready[0]
            self.deficit[queue] = min(self.deficit[queue] + self.quantum(queue), DEFICIT_MAX)
            if self._head_fits(queue):
                self.current_queue = queue
                return
            self.queue_pointer = (queue + 1) % QUEUES

    def _pass_turn(self, queue):
        self.queue_pointer = (queue + 1) % QUEUES
        self._start_turn()

    def _chosen_length(self):
        source, index = self.chosen
        if source == "stream":
            return STREAM_PACKET_BEATS
        return self.queues[index][0].length

    def _grant(self, cycle, stream_packets):
        source, index = self.chosen
        length = self._chosen_length()
        beats = ()
        if source == "stream":
            self.requests[index] -= 1
            self.stream_pointer = (index + 1) % STREAMS
            if stream_packets is not None:
                beats = tuple(stream_packets(index))
        else:
            packet = self.queues[index].popleft()
            self.granted_packet = packet
            beats = tuple(packet.beats)
            self.deficit[index] -= length
            if not self.queues[index]:
                self.deficit[index] = 0
            if not (self._queue_ready(index) and self._head_fits(index)):
                self._pass_turn(index)
        self.chosen = None
        self.egress_free = cycle + length
        return Grant(cycle, source, index, length, beats)

    def step(self, cycle, credit_return=False, stream_packets=None):
        # turn of a queue disabled before its packet was chosen, or first turn after every queue was empty
        queue = self.current_queue
        if queue is not None and not self._queue_ready(queue) and self.chosen != ("bulk", queue):
            self._pass_turn(queue)
        elif queue is None:
            self._start_turn()

        if self.chosen is None and cycle >= self.egress_free:
            stream = self._choose_stream()
            if stream is not None:
                self.chosen = ("stream", stream)
            elif self.current_queue is not None:
                self.chosen = ("bulk", self.current_queue)

        grant = None
        if self.chosen is not None and self.credits.holds(self._chosen_length()):
            grant = self._grant(cycle, stream_packets)
        self.credits.step(credit_return, grant.length if grant else 0)
        return grant


@dataclass
class ScheduleResult:
    grants: list
    credits: list
    discarded: int = 0


def simulate_schedule(cycles, stream_requests=(), bulk_packets=(), bulk_transfers=(), credit_returns=(),
                      urgent_levels=(), quanta=None, queue_enable=0xFF, stream_packets=None):
    # request and urgent cycles are taken at the partition pins and bulk cycles at the top pins. credit_returns
    # are counted in the counter's own cycle, and credits[t] is the counter that a grant in cycle t sees.
    scheduler = Scheduler(quanta, queue_enable)
    ingress = BulkIngress()
    events = defaultdict(list)
    for cycle, stream in stream_requests:
        events[cycle + REQUEST_TO_GRANT].append(("request", stream))
    for cycle, stream, level in urgent_levels:
        events[cycle + REQUEST_TO_GRANT].append(("urgent", stream, level))
    for packet in bulk_packets:
        if not isinstance(packet, BulkPacket):
            close_cycle, queue, length = packet
            packet = BulkPacket(queue, [0] * length, close_cycle)
        events[packet.ready_cycle].append(("bulk", packet))

    transfers = defaultdict(list)
    for cycle, queue, first, last, data in bulk_transfers:
        transfers[cycle].append((queue, first, last, data))
    if any(len(beats) > 1 for beats in transfers.values()):
        raise ProtocolError("one bulk beat per cycle")
    return_cycles = list(credit_returns)
    returns = set(return_cycles)
    if len(returns) != len(return_cycles):
        raise ProtocolError("one credit return per cycle")

    supply = None
    if stream_packets is not None:
        remaining = {stream: deque(packets) for stream, packets in stream_packets.items()}

        def supply(stream):
            return remaining[stream].popleft()

    grants = []
    credits = []
    for cycle in range(cycles):
        for queue, first, last, data in transfers.get(cycle, ()):
            packet = ingress.transfer(cycle, queue, first, last, data)
            if packet is not None:
                events[packet.ready_cycle].append(("bulk", packet))

        for event in events.pop(cycle, ()):
            if event[0] == "request":
                scheduler.stream_request(event[1])
            elif event[0] == "urgent":
                scheduler.set_urgent(event[1], event[2])
            else:
                scheduler.bulk_packet(event[1])

        credits.append(scheduler.credits.value)
        grant = scheduler.step(cycle, cycle in returns, supply)
        if grant is None:
            continue
        grants.append(grant)
        if grant.source == "bulk":
            ingress.release(scheduler.granted_packet)
    return ScheduleResult(grants, credits, ingress.discarded)


# egress

@dataclass(frozen=True)
class EgressBeat:
    cycle: int
    first: bool
    last: bool
    data: int


def egress_beats(grants):
    beats = []
    for grant in sorted(grants, key=lambda item: item.cycle):
        start = grant.first_egress_cycle
        if beats and start <= beats[-1].cycle:
            raise ProtocolError(f"grant in cycle {grant.cycle} overlaps the packet before it at egress")
        data = grant.beats if grant.beats else (0,) * grant.length
        for k in range(grant.length):
            beats.append(EgressBeat(start + k, k == 0, k == grant.length - 1, data[k]))
    return beats


# register ring

@dataclass(frozen=True)
class RingHeader:
    write: bool
    node: int
    register: int
    done: bool = False
    reserved: int = 0

    def word(self):
        return (
            (int(self.done) << 15)
            | (int(self.write) << 14)
            | ((self.node & 0x7) << 11)
            | ((self.reserved & 0x3F) << 5)
            | (self.register & 0x1F)
        )

    @classmethod
    def from_word(cls, word):
        return cls(
            write=bool((word >> 14) & 1),
            node=(word >> 11) & 0x7,
            register=word & 0x1F,
            done=bool((word >> 15) & 1),
            reserved=(word >> 5) & 0x3F,
        )


@dataclass(frozen=True)
class Register:
    name: str
    writable: bool
    reset: int
    mask: int


TOP_NODE_REGISTERS = {
    0x00: Register("QUEUE_ENABLE", True, 0x00FF, 0x00FF),
    **{1 + queue: Register(f"QUANTUM{queue}", True, DEFAULT_QUANTUM, 0x00FF) for queue in range(QUEUES)},
    0x10: Register("CREDITS", False, 0, 0x0FFF),
    0x11: Register("QUEUE_STATUS", False, 0, 0x00FF),
    0x12: Register("BULK_DISCARDED", False, 0, 0xFFFF),
}

STREAM_NODE_REGISTERS = {
    0x00: Register("CONTROL", True, 0, 0x0001),
    0x01: Register("RATE_LO", True, 0, 0xFFFF),
    0x02: Register("RATE_HI", True, 0, 0x00FF),
    0x03: Register("GAIN", True, 0, 0xFFFF),
    0x04: Register("FILL_TARGET", True, 128, 0x01FF),
    0x05: Register("TOKEN_LIMIT", True, 2, 0x000F),
    0x08: Register("FILL", False, 0, 0x01FF),
    0x09: Register("TOKENS", False, 0, 0x000F),
    0x0A: Register("DROPPED", False, 0, 0xFFFF),
    0x0B: Register("READY_LOW", False, 0, 0xFFFF),
}


class RingNode:
    def __init__(self, address, registers):
        self.address = address
        self.registers = registers
        self.addresses = {register.name: offset for offset, register in registers.items()}
        self.ring_reset()

    def ring_reset(self):
        self.values = {offset: register.reset for offset, register in self.registers.items()}

    def __getitem__(self, name):
        return self.values[self.addresses[name]]

    def read(self, offset):
        if offset not in self.registers:
            return 0
        return self.values[offset]

    def write(self, offset, value):
        register = self.registers.get(offset)
        if register is None or not register.writable:
            return
        self.values[offset] = value & register.mask

    def set_status(self, name, value):
        offset = self.addresses[name]
        self.values[offset] = value & self.registers[offset].mask

    def take(self, header, data):
        if header.done or header.node != self.address:
            return header, data
        if header.write:
            self.write(header.register, data)
        else:
            data = self.read(header.register)
        return replace(header, done=True), data


class TopNode(RingNode):
    def __init__(self):
        super().__init__(0, TOP_NODE_REGISTERS)

    def quantum(self, queue):
        return max(self[f"QUANTUM{queue}"], 1)

    def quanta(self):
        return [self.quantum(queue) for queue in range(QUEUES)]


class StreamNode(RingNode):
    def __init__(self, stream):
        self.stream = stream
        super().__init__(1 + stream, STREAM_NODE_REGISTERS)

    def ring_reset(self):
        super().ring_reset()
        self.rate_high = 0

    def write(self, offset, value):
        super().write(offset, value)
        if offset == self.addresses["RATE_LO"]:
            self.rate_high = self["RATE_HI"]

    @property
    def base_rate(self):
        return (self.rate_high << 16) | self["RATE_LO"]


class Ring:
    def __init__(self):
        self.top = TopNode()
        self.streams = [StreamNode(stream) for stream in range(STREAMS)]
        self.nodes = [self.top] + self.streams
        self.pending_header = None

    def ring_reset(self):
        for node in self.nodes:
            node.ring_reset()
        self.pending_header = None

    def frame(self, header_word, data_word):
        header = RingHeader.from_word(header_word)
        data = data_word & 0xFFFF
        for node in self.nodes:
            header, data = node.take(header, data)
        return header.word(), data

    def pass_words(self, words):
        out = []
        for word in words:
            if self.pending_header is None:
                self.pending_header = word
                continue
            out.extend(self.frame(self.pending_header, word))
            self.pending_header = None
        return out


def write_frame(node, register, data):
    return [RingHeader(True, node, register).word(), data]


def read_frame(node, register):
    return [RingHeader(False, node, register).word(), 0]


# expected data for a bench case

STUFFING_PATTERNS = ("none", "all", "alternating", "random")


def stuffing_mask(pattern, rng):
    if pattern == "none":
        return 0
    if pattern == "all":
        return 0xFFFF
    if pattern == "alternating":
        return 0xAAAA
    if pattern == "random":
        return rng.getrandbits(SYMBOLS_PER_BEAT)
    return int(pattern, 16) & 0xFFFF


def generated_beats(seed, count, stuffing):
    rng = random.Random(seed)
    beats = []
    for _ in range(count):
        data = rng.getrandbits(8 * SYMBOLS_PER_BEAT)
        ctrl = stuffing_mask(stuffing, rng)
        beats.append(DpBeat.from_pins(data, ctrl))
    return beats


def stuffing_argument(text):
    if text in STUFFING_PATTERNS:
        return text
    try:
        int(text, 16)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is neither a pattern name nor a hex ctrl mask") from None
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="txs_model.py",
        description="Expected data of one Magnolia-TXS stream. Beat data come from Python's random.Random(seed), "
                    "128 bits a beat, then 16 ctrl bits when the stuffing is random.",
    )
    commands = parser.add_subparsers(dest="command", required=True)
    packets = commands.add_parser(
        "packets",
        help="egress beats of every complete packet, one egress_data[255:0] a line in hex, in order of sending",
    )
    packets.add_argument("--stream", type=int, choices=range(STREAMS), required=True)
    beats = commands.add_parser("beats", help="the dp beats of the case, dp_data[127:0] and dp_ctrl[15:0] in hex")
    for command in (packets, beats):
        command.add_argument("--seed", type=int, required=True)
        command.add_argument("--beats", type=int, required=True)
        command.add_argument(
            "--stuffing", type=stuffing_argument, default="none",
            help="none, all, alternating (symbols 1, 3, ... 15), random, or a hex ctrl mask for every beat",
        )
    args = parser.parse_args(argv)

    dp_beats = generated_beats(args.seed, args.beats, args.stuffing)
    if args.command == "beats":
        for beat in dp_beats:
            data, ctrl = beat.pins()
            print(f"{data:032x} {ctrl:04x}")
        return 0

    for packet in expected_stream_packets(args.stream, dp_beats):
        for beat in packet:
            print(f"{beat:064x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
