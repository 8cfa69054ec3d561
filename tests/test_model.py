import os
import random
import subprocess
import sys
from collections import deque
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = Path(__file__).resolve().parent / "cases"
sys.path.insert(0, str(ROOT / "model"))

import txs_model as model


def incrementing_beat(first_byte, ctrl=0):
    data = int.from_bytes(bytes((first_byte + i) & 0xFF for i in range(16)), "little")
    return model.DpBeat.from_pins(data, ctrl)


def read_hex_case(name):
    lines = (CASES / name).read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def every_cycle(first, last):
    return list(range(first, last + 1))


def order(grants):
    return [(grant.source, grant.index) for grant in grants]


# dp beats and stuffing

def test_beat_with_symbols_1_and_3_flagged():
    beat = incrementing_beat(0x10, ctrl=0x000A)

    assert beat.symbols[0] == 0x10 and beat.symbols[15] == 0x1F
    assert beat.kept_bytes() == [0x10, 0x12] + list(range(0x14, 0x20))
    assert beat.dropped() == 2
    assert beat.pins() == (int.from_bytes(bytes(range(0x10, 0x20)), "little"), 0x000A)


def test_all_stuffing_beat_keeps_nothing():
    beat = incrementing_beat(0, ctrl=0xFFFF)

    assert beat.kept_bytes() == []
    assert beat.dropped() == 16


def test_byte_sequence_runs_in_transfer_then_symbol_order():
    datapath = model.StreamDataPath(0)
    datapath.transfer(model.DpBeat.from_pins(0x0F0E0D0C0B0A09080706050403020100, 0x7FFE))
    datapath.transfer(model.DpBeat.from_pins(0x1F1E1D1C1B1A19181716151413121110, 0xFFFC))

    assert datapath.partial == [0x00, 0x0F, 0x10, 0x11]
    assert datapath.dropped == 14 + 14


# stream packets

def test_first_packet_of_stream_2_matches_hand_computed_case():
    beats = [incrementing_beat(16 * index) for index in range(16)]

    packets = model.expected_stream_packets(2, beats)

    assert len(packets) == 1
    assert packets[0] == read_hex_case("stream2_packet0.hex")


def test_first_packet_of_stream_2_with_symbols_1_and_3_stuffed():
    beats = [incrementing_beat(16 * index, ctrl=0x000A) for index in range(19)]
    datapath = model.StreamDataPath(2)
    for beat in beats:
        datapath.transfer(beat)

    first = model.beat_bytes(datapath.next_packet()[0])

    assert first[:4] == [0xD2, 0x00, 0x40, 0x92]
    assert first[4:18] == [0x00, 0x02, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F]
    assert first[18:32] == [0x10, 0x12, 0x14, 0x15, 0x16, 0x17, 0x18, 0x19, 0x1A, 0x1B, 0x1C, 0x1D, 0x1E, 0x1F]
    assert len(datapath.partial) == 19 * 14 - 256
    assert datapath.dropped == 38


def test_header_of_stream_3_packet_300():
    assert model.stream_header(3, 300) == [0xD3, 0x2C, 0x40, 0xBF]
    assert model.stream_header(0, 255) == [0xD0, 0xFF, 0x40, 0x6F]


def test_packet_beats_carry_word_tails_and_zero_fill():
    payload = [(3 * index) & 0xFF for index in range(256)]

    beats = [model.beat_bytes(beat) for beat in model.stream_packet_beats(1, 7, payload)]

    assert len(beats) == 9
    for k in range(1, 8):
        assert beats[k][:4] == payload[32 * k - 4:32 * k]
        assert beats[k][4:] == payload[32 * k:32 * k + 28]
    assert beats[8] == payload[252:] + [0] * 28


def test_sequence_counts_per_packet_and_wraps_after_256():
    datapath = model.StreamDataPath(1)
    for index in range(257 * 16):
        datapath.transfer(incrementing_beat(index))

    sequences = [model.beat_bytes(datapath.next_packet()[0])[1] for _ in range(257)]

    assert sequences[:3] == [0, 1, 2]
    assert sequences[255:] == [255, 0]


def test_partial_payload_is_not_sent():
    beats = [incrementing_beat(16 * index) for index in range(15)]

    assert model.expected_stream_packets(0, beats) == []


def test_dropped_saturates_and_clears_on_core_reset():
    datapath = model.StreamDataPath(0)
    for _ in range(4096):
        datapath.transfer(incrementing_beat(0, ctrl=0xFFFF))
    datapath.transfer(incrementing_beat(0, ctrl=0x0001))

    assert datapath.dropped == 0xFFFF

    datapath.core_reset()
    assert datapath.dropped == 0 and datapath.sequence == 0


# pacing

def test_full_rate_releases_one_token_per_16_cycles():
    pacing = model.Pacing(base_rate=1_048_576, token_limit=15, enabled=True)
    released = []
    for cycle in range(160):
        if pacing.step(fill=128):
            released.append(cycle)
            pacing.take_token()

    assert released == [16 * n + 15 for n in range(10)]
    assert model.tokens_released(1_048_576, 16_000) == 1000
    assert model.tokens_released(1_048_576, 15) == 0


def test_rate_11796_is_the_one_lane_rbr_rate():
    lane_bytes_per_second = 1.62e9 * 8 / 10 / 8
    core_hz = 900e6
    exact = lane_bytes_per_second / core_hz / model.PAYLOAD_BYTES * 2 ** 24

    assert round(exact) == 11_796

    tokens = model.tokens_released(11_796, int(core_hz))
    assert abs(tokens * model.PAYLOAD_BYTES / lane_bytes_per_second - 1) < 1e-4


def test_sampled_fill_worked_examples():
    assert model.paced_rate(1_048_576, 1000, 140, 128) == 1_048_587
    assert model.paced_rate(1_048_576, 1000, 100, 128) == 1_048_548
    assert model.paced_rate(1_048_576, 0, 0, 128) == 1_048_576
    assert model.paced_rate(1_048_576, 65535, 256, 0) == 1_048_576 + 8192
    assert model.paced_rate(11_796, 65535, 126, 128) == 11_796 - 92


@pytest.mark.parametrize("base_rate", [1_048_576, 11_796])
def test_clamp_covers_0_6_percent(base_rate):
    low, high = model.clamp_range(base_rate)

    assert (high - base_rate) / base_rate >= 0.006
    assert (base_rate - low) / base_rate >= 0.006
    assert model.paced_rate(base_rate, 65535, 256, 0) == high
    assert model.paced_rate(base_rate, 65535, 0, 256) == low


def fluid_fill_range(stream_rate, base_rate, offset, samples, gain=65535, target=128):
    source_bytes = stream_rate * (1 + offset) * model.PAYLOAD_BYTES / 2 ** 24 * model.SAMPLE_PERIOD
    capacity = model.FIFO_WORDS * model.WORD_BYTES
    fill = float(target * model.WORD_BYTES)
    accumulator = 0
    low = high = fill
    for _ in range(samples):
        rate = model.paced_rate(base_rate, gain, int(fill) // model.WORD_BYTES, target)
        accumulator, tokens = model.accumulate(accumulator, rate, model.SAMPLE_PERIOD)
        fill += source_bytes - tokens * model.PAYLOAD_BYTES
        low = min(low, fill)
        high = max(high, fill)
        if low < 0 or high > capacity:
            break
    return low / model.WORD_BYTES, high / model.WORD_BYTES


@pytest.mark.parametrize("base_rate, samples", [(1_048_576, 40_000), (11_796, 400_000)])
@pytest.mark.parametrize("offset", [-0.006, 0.006])
def test_pacing_loop_holds_fill_with_0_6_percent_offset(base_rate, samples, offset):
    low, high = fluid_fill_range(base_rate, base_rate, offset, samples)

    assert 0 <= low and high <= model.FIFO_WORDS


def test_r12_base_rate_in_steps_of_256_cannot_hold_a_one_lane_rbr_stream():
    assert model.FULL_RATE == 1_048_576 and model.FULL_RATE.bit_length() == 21

    def programmed(rate, step):
        return round(rate / step) * step

    def covered(rate, step):
        low, high = model.clamp_range(programmed(rate, step))
        return low <= rate * 0.994 and rate * 1.006 <= high

    rates = range(11_776, 12_032)
    worst = max(abs(programmed(rate, 256) - rate) / rate for rate in rates)
    assert round(100 * worst, 1) == 1.1
    assert worst > 1 / model.CLAMP_DIVISOR
    assert all(covered(rate, 1) for rate in rates)
    assert not all(covered(rate, 256) for rate in rates)

    assert programmed(11_647, 256) == 11_520
    assert fluid_fill_range(11_647, 11_520, 0.006, 400_000)[1] > model.FIFO_WORDS
    assert fluid_fill_range(11_647, 11_647, 0.006, 400_000)[1] <= model.FIFO_WORDS
    assert programmed(11_649, 256) == 11_776
    assert fluid_fill_range(11_649, 11_776, -0.006, 400_000)[0] < 0
    assert fluid_fill_range(11_649, 11_649, -0.006, 400_000)[0] >= 0


def test_token_limit_holds_tokens_and_drops_carries():
    pacing = model.Pacing(base_rate=1_048_576, token_limit=2, enabled=True)
    released = [cycle for cycle in range(100) if pacing.step(fill=128)]

    assert released == [15, 31]
    assert pacing.tokens == 2

    pacing.take_token()
    released = [cycle for cycle in range(100, 140) if pacing.step(fill=128)]
    assert released == [111]


def test_disabled_stream_keeps_tokens_and_accumulator():
    pacing = model.Pacing(base_rate=1_048_576, token_limit=4, enabled=True)
    for _ in range(20):
        pacing.step(fill=128)
    pacing.enabled = False
    accumulator = pacing.accumulator
    for _ in range(100):
        pacing.step(fill=128)

    assert pacing.tokens == 1
    assert pacing.accumulator == accumulator


@pytest.mark.parametrize("rate_delay", range(7))
def test_sampled_fill_becomes_the_rate_within_6_cycles(rate_delay):
    pacing = model.Pacing(base_rate=1_048_576, gain=1024, enabled=True, rate_delay=rate_delay)
    rates = []
    for _ in range(8):
        pacing.step(fill=138)
        rates.append(pacing.rate)

    assert rates[6] == 1_048_576 + 10
    assert rates[:rate_delay] == [1_048_576] * rate_delay


def test_rate_delay_beyond_6_is_refused():
    with pytest.raises(ValueError):
        model.Pacing(rate_delay=7)


# requests

@pytest.mark.parametrize(
    "payloads_staged, tokens, outstanding, allowed",
    [
        (1, 1, 0, True),
        (2, 3, 1, True),
        (0, 1, 0, False),
        (1, 0, 0, False),
        (1, 1, 2, False),
    ],
)
def test_slot_req_rule(payloads_staged, tokens, outstanding, allowed):
    assert model.slot_request_allowed(payloads_staged, tokens, outstanding) is allowed


def test_slot_urgent_rule():
    assert model.slot_urgent(1, [True] * 8)
    assert model.slot_urgent(2, [False] + [True] * 8)
    assert not model.slot_urgent(0, [True] * 8)
    assert not model.slot_urgent(1, [True] * 7)
    assert not model.slot_urgent(1, [True] * 4 + [False] + [True] * 3)


def test_request_takes_a_token_and_stops_at_two_outstanding():
    pacing = model.Pacing()
    pacing.tokens = 3
    tracker = model.RequestTracker()
    for _ in range(3):
        tracker.payload_staged()

    assert [tracker.request(pacing) for _ in range(3)] == [True, True, False]
    assert pacing.tokens == 1

    tracker.grant()
    assert tracker.request(pacing)
    assert pacing.tokens == 0 and tracker.payloads_staged == 0

    for _ in range(8):
        tracker.write_cycle(True)
    assert tracker.urgent
    tracker.write_cycle(False)
    assert not tracker.urgent


# bulk ingress

def test_bulk_packet_opens_and_closes():
    ingress = model.BulkIngress()

    assert ingress.transfer(10, 3, True, False, 0xA) is None
    assert ingress.transfer(11, 3, False, False, 0xB) is None
    packet = ingress.transfer(12, 3, False, True, 0xC)

    assert packet.beats == [0xA, 0xB, 0xC]
    assert packet.ready_cycle == 15
    assert ingress.queue_status() == 0b1000
    assert ingress.transfer(13, 5, True, True, 0xD).length == 1


def test_bulk_beat_without_first_on_idle_queue_is_discarded():
    ingress = model.BulkIngress()

    assert ingress.transfer(0, 0, False, False) is None
    assert ingress.transfer(1, 0, False, True) is None
    assert ingress.discarded == 2
    assert ingress.held_beats(0) == 0


def test_bulk_first_on_open_packet_discards_its_beats():
    ingress = model.BulkIngress()
    for cycle in range(4):
        ingress.transfer(cycle, 2, cycle == 0, False, cycle)
    packet = ingress.transfer(4, 2, True, True, 4)

    assert ingress.discarded == 4
    assert packet.beats == [4]


def test_bulk_packet_is_cut_at_nine_beats():
    ingress = model.BulkIngress()
    closed = [ingress.transfer(cycle, 1, cycle == 0, cycle == 11, cycle) for cycle in range(12)]
    reopened = ingress.transfer(12, 1, True, True, 12)

    assert [packet.beats for packet in closed if packet] == [list(range(9))]
    assert closed[8].close_cycle == 8
    assert ingress.discarded == 3
    assert reopened.beats == [12]


def test_bulk_discard_counter_saturates():
    ingress = model.BulkIngress()
    ingress.discarded = 0xFFFE
    ingress.transfer(0, 0, False, False)
    ingress.transfer(1, 0, False, False)

    assert ingress.discarded == 0xFFFF


def test_bulk_queue_holds_64_beats_and_16_packets():
    ingress = model.BulkIngress()
    for index in range(16):
        ingress.transfer(index, 0, True, True)
    with pytest.raises(model.ProtocolError):
        ingress.transfer(16, 0, True, True)

    for packet in range(7):
        for beat in range(9):
            ingress.transfer(0, 1, beat == 0, beat == 8)
    ingress.transfer(0, 1, True, False)
    assert ingress.held_beats(1) == 64
    with pytest.raises(model.ProtocolError):
        ingress.transfer(0, 1, False, True)


# scheduler latencies and order

def test_uncontended_stream_request_to_grant_and_egress():
    packet = read_hex_case("stream2_packet0.hex")
    result = model.simulate_schedule(
        60, stream_requests=[(20, 2)], credit_returns=range(20), stream_packets={2: [packet]},
    )

    assert [(grant.cycle, grant.source, grant.index) for grant in result.grants] == [(25, "stream", 2)]
    beats = model.egress_beats(result.grants)
    assert [beat.cycle for beat in beats] == every_cycle(32, 40)
    assert [beat.data for beat in beats] == packet
    assert beats[0].first and not beats[0].last
    assert beats[-1].last and not any(beat.first for beat in beats[1:])


def test_partition_sends_a_granted_packet_from_3_cycles_after_the_grant():
    assert model.partition_packet_cycles(100) == every_cycle(103, 111)


def test_uncontended_bulk_packet_leaves_10_cycles_after_its_last_beat():
    transfers = [(8, 4, True, False, 1), (9, 4, False, False, 2), (10, 4, False, True, 3)]
    result = model.simulate_schedule(40, bulk_transfers=transfers, credit_returns=range(10))

    assert [(grant.cycle, grant.index, grant.length) for grant in result.grants] == [(13, 4, 3)]
    beats = model.egress_beats(result.grants)
    assert [(beat.cycle, beat.first, beat.last, beat.data) for beat in beats] == [
        (20, True, False, 1), (21, False, False, 2), (22, False, True, 3),
    ]


def test_drr_order_for_given_quanta_and_lengths():
    quanta = [4, 9, 2, 9, 9, 9, 9, 9]
    packets = [(40, 0, 3), (40, 0, 3), (40, 0, 3), (40, 1, 9), (40, 1, 2), (40, 2, 2), (40, 2, 2), (40, 2, 2)]
    result = model.simulate_schedule(120, bulk_packets=packets, credit_returns=range(120), quanta=quanta)

    assert [(grant.index, grant.length) for grant in result.grants] == [
        (0, 3), (1, 9), (2, 2), (0, 3), (1, 2), (2, 2), (0, 3), (2, 2),
    ]
    assert [grant.cycle for grant in result.grants] == [43, 46, 55, 57, 60, 62, 64, 67]


def test_queue_that_empties_loses_its_deficit():
    quanta = [10] * 8
    packets = [(0, 0, 2), (20, 0, 9), (20, 0, 9), (20, 1, 9), (20, 1, 9)]
    result = model.simulate_schedule(100, bulk_packets=packets, credit_returns=range(100), quanta=quanta)

    assert [grant.index for grant in result.grants] == [0, 1, 0, 1, 0]
    assert [grant.cycle for grant in result.grants] == [3, 23, 32, 41, 50]


def test_quantum_zero_counts_as_one():
    quanta = [0] + [9] * 7
    packets = [(0, 0, 1), (0, 0, 1), (0, 1, 1), (0, 1, 1)]
    result = model.simulate_schedule(30, bulk_packets=packets, credit_returns=range(30), quanta=quanta)

    assert [grant.index for grant in result.grants] == [0, 1, 1, 0]


def test_queue_disabled_during_its_turn_keeps_its_deficit():
    scheduler = model.Scheduler(quanta=[9, 9, 3, 9, 9, 9, 9, 9], queue_enable=0x07)
    grants = []
    cycle = 0

    def run(cycles, credits=0):
        nonlocal cycle
        for step in range(cycles):
            grant = scheduler.step(cycle, credit_return=step < credits)
            if grant:
                grants.append(grant)
            cycle += 1

    # queue 0 chosen, then eight packets on queue 1 and a stream request behind it
    scheduler.bulk_packet(model.BulkPacket(0, [0] * 9, cycle))
    run(2)
    for number in range(8):
        scheduler.bulk_packet(model.BulkPacket(1, [number] * 3, cycle))
    run(2)
    assert scheduler.chosen == ("bulk", 0)
    scheduler.stream_request(0)
    run(2)

    # queue 0 leaves and passes the turn to queue 1, which waits behind the stream
    run(20, credits=9)
    assert order(grants) == [("bulk", 0)]
    assert scheduler.chosen == ("stream", 0)

    # queue 1 disabled before it sends, then the stream packet leaves
    scheduler.queue_enable = 0x05
    run(4)
    run(20, credits=9)
    assert order(grants) == [("bulk", 0), ("stream", 0)]

    # queue 1 holds 9 + 9 at its next turn
    for number in range(8):
        scheduler.bulk_packet(model.BulkPacket(2, [number] * 3, cycle))
    run(2)
    scheduler.queue_enable = 0x07
    run(100, credits=48)

    bulk = [(grant.index, grant.beats[0]) for grant in grants[2:]]
    assert bulk == [
        (2, 0), (1, 0), (1, 1), (1, 2), (1, 3), (1, 4), (1, 5), (2, 1),
        (1, 6), (1, 7), (2, 2), (2, 3), (2, 4), (2, 5), (2, 6), (2, 7),
    ]
    assert all(grant.source == "bulk" for grant in grants[2:])


def test_disabled_queue_is_not_scheduled():
    packets = [(0, 0, 1), (0, 1, 1)]
    result = model.simulate_schedule(30, bulk_packets=packets, credit_returns=range(30), queue_enable=0xFE)

    assert order(result.grants) == [("bulk", 1)]


def test_streams_before_bulk():
    result = model.simulate_schedule(
        60, stream_requests=[(20, 3)], bulk_packets=[(22, 0, 1)], credit_returns=range(60),
    )

    assert [(grant.cycle, grant.source) for grant in result.grants] == [(25, "stream"), (34, "bulk")]


def test_stream_waits_for_egress_reserved_by_a_bulk_packet():
    result = model.simulate_schedule(
        60, stream_requests=[(10, 0)], bulk_packets=[(10, 6, 9)], credit_returns=range(60),
    )

    assert [(grant.cycle, grant.source) for grant in result.grants] == [(13, "bulk"), (22, "stream")]


def test_urgent_stream_first_then_round_robin_pointer():
    plain = model.simulate_schedule(100, stream_requests=[(20, 1), (20, 2)], credit_returns=range(100))
    urgent = model.simulate_schedule(
        100, stream_requests=[(20, 1), (20, 2)], urgent_levels=[(20, 2, True)], credit_returns=range(100),
    )

    assert order(plain.grants) == [("stream", 1), ("stream", 2)]
    assert order(urgent.grants) == [("stream", 2), ("stream", 1)]


def test_stream_pointer_moves_past_each_stream_served():
    result = model.simulate_schedule(
        120, stream_requests=[(20, 1), (20, 2), (60, 0), (60, 3)], credit_returns=range(120),
    )

    assert [(grant.cycle, grant.index) for grant in result.grants] == [(25, 1), (34, 2), (65, 3), (74, 0)]


def test_more_than_two_outstanding_requests_is_a_protocol_error():
    with pytest.raises(model.ProtocolError):
        model.simulate_schedule(20, stream_requests=[(0, 1), (1, 1), (2, 1)])


# credits

def test_credit_return_in_grant_cycle_gives_old_plus_one_minus_length():
    counter = model.CreditCounter()
    for _ in range(9):
        counter.step(returned=True)

    assert counter.step(returned=True, granted_length=9) == 1

    result = model.simulate_schedule(30, stream_requests=[(0, 0)], credit_returns=every_cycle(0, 9))
    assert [grant.cycle for grant in result.grants] == [9]
    assert result.credits[9] == 9 and result.credits[10] == 1


def test_return_in_grant_cycle_does_not_count_toward_that_grant():
    result = model.simulate_schedule(30, stream_requests=[(0, 0)], credit_returns=every_cycle(0, 7) + [9])

    assert [grant.cycle for grant in result.grants] == [10]
    assert result.credits[9] == 8 and result.credits[11] == 0


def test_grant_beyond_credits_and_more_than_4095_credits_are_refused():
    counter = model.CreditCounter()
    with pytest.raises(model.ProtocolError):
        counter.step(granted_length=1)
    counter.value = 4095
    with pytest.raises(model.ProtocolError):
        counter.step(returned=True)


def test_core_reset_clears_credits():
    scheduler = model.Scheduler()
    for cycle in range(12):
        scheduler.step(cycle, credit_return=True)
    scheduler.core_reset()

    assert scheduler.credits.value == 0


def test_r3_eighteen_beats_on_sixteen_credits_cannot_happen():
    result = model.simulate_schedule(100, stream_requests=[(20, 0), (20, 1)], credit_returns=range(16))

    assert [(grant.cycle, grant.index) for grant in result.grants] == [(25, 0)]
    assert result.credits[-1] == 7

    result = model.simulate_schedule(
        120, stream_requests=[(20, 0), (20, 1)], credit_returns=list(range(16)) + [100, 101],
    )
    assert [(grant.cycle, grant.index) for grant in result.grants] == [(25, 0), (102, 1)]


def test_chosen_stream_packet_is_not_overtaken_by_a_bulk_packet_that_fits():
    result = model.simulate_schedule(
        100,
        stream_requests=[(20, 0), (20, 1)],
        bulk_packets=[(28, 5, 1)],
        credit_returns=list(range(16)) + [50, 51, 60],
    )

    assert [(grant.cycle, grant.source, grant.index) for grant in result.grants] == [
        (25, "stream", 0), (52, "stream", 1), (61, "bulk", 5),
    ]


def test_chosen_bulk_packet_is_not_overtaken_by_a_stream_request():
    result = model.simulate_schedule(
        60, stream_requests=[(0, 0)], bulk_packets=[(0, 0, 9)], credit_returns=every_cycle(10, 27),
    )

    assert [(grant.cycle, grant.source) for grant in result.grants] == [(19, "bulk"), (28, "stream")]


# egress throughput

def test_r2_one_beat_packets_over_all_queues_at_one_beat_per_cycle():
    transfers = [(cycle, cycle % 8, True, True, cycle) for cycle in range(400)]
    result = model.simulate_schedule(420, bulk_transfers=transfers, credit_returns=range(420))

    assert [(grant.cycle, grant.index) for grant in result.grants] == [(cycle + 3, cycle % 8) for cycle in range(400)]
    beats = model.egress_beats(result.grants)
    assert [beat.cycle for beat in beats] == every_cycle(10, 409)
    assert [beat.data for beat in beats] == list(range(400))
    assert all(beat.first and beat.last for beat in beats)
    assert result.discarded == 0


def test_bulk_only_nine_beat_packets_back_to_back():
    transfers = [(cycle, (cycle // 9) % 8, cycle % 9 == 0, cycle % 9 == 8, cycle) for cycle in range(360)]
    result = model.simulate_schedule(380, bulk_transfers=transfers, credit_returns=range(380))

    assert [grant.cycle for grant in result.grants] == [9 * n + 11 for n in range(40)]
    assert [grant.index for grant in result.grants] == [n % 8 for n in range(40)]
    beats = model.egress_beats(result.grants)
    assert [beat.cycle for beat in beats] == every_cycle(18, 377)
    assert [beat.data for beat in beats] == list(range(360))


def test_overlapping_grants_are_caught_at_egress():
    grants = [model.Grant(0, "bulk", 0, 9), model.Grant(5, "bulk", 1, 1)]

    with pytest.raises(model.ProtocolError):
        model.egress_beats(grants)


def test_random_traffic_keeps_credits_spacing_and_order():
    rng = random.Random(2024)
    scheduler = model.Scheduler(quanta=[rng.randint(0, 12) for _ in range(8)])
    arriving = deque()
    in_flight = [0] * 4
    numbers = [0] * 8
    returned = 0
    granted = 0
    grants = []
    for cycle in range(6000):
        for stream in range(4):
            if in_flight[stream] < 2 and rng.random() < 0.02:
                arriving.append((cycle + model.REQUEST_TO_GRANT, stream))
                in_flight[stream] += 1
            if rng.random() < 0.01:
                scheduler.set_urgent(stream, rng.random() < 0.5)
        while arriving and arriving[0][0] == cycle:
            scheduler.stream_request(arriving.popleft()[1])
        queue = rng.randrange(8)
        if rng.random() < 0.08 and len(scheduler.queues[queue]) < 16:
            scheduler.bulk_packet(model.BulkPacket(queue, [numbers[queue]] * rng.randint(1, 9), cycle))
            numbers[queue] += 1

        credit_return = rng.random() < 0.7
        grant = scheduler.step(cycle, credit_return)
        if grant:
            assert granted + grant.length <= returned
            granted += grant.length
            grants.append(grant)
            if grant.source == "stream":
                in_flight[grant.index] -= 1
        returned += credit_return

    model.egress_beats(grants)
    assert granted > 3000
    for stream in range(4):
        cycles = [grant.cycle for grant in grants if grant.source == "stream" and grant.index == stream]
        assert len(cycles) > 20
        assert all(later - earlier >= 9 for earlier, later in zip(cycles, cycles[1:]))
    for queue in range(8):
        sent = [grant.beats[0] for grant in grants if grant.source == "bulk" and grant.index == queue]
        assert sent == list(range(len(sent)))


# register ring

def test_header_fields():
    assert model.RingHeader(write=True, node=2, register=1).word() == 0x5001
    assert model.RingHeader.from_word(0xD3E5) == model.RingHeader(True, 2, 5, done=True, reserved=0x1F)


def test_write_then_read_over_the_ring():
    ring = model.Ring()
    out = ring.pass_words(model.write_frame(4, 0x03, 0xBEEF) + model.read_frame(4, 0x03))

    assert out == [0xE003, 0xBEEF, 0xA003, 0xBEEF]
    assert ring.streams[3]["GAIN"] == 0xBEEF


def test_rate_hi_is_staged_until_rate_lo_is_written():
    ring = model.Ring()
    node = ring.streams[1]
    ring.pass_words(model.write_frame(2, 0x02, 0x0012))

    assert node.base_rate == 0
    assert ring.pass_words(model.read_frame(2, 0x02))[1] == 0x12

    ring.pass_words(model.write_frame(2, 0x01, 0x3456))
    assert node.base_rate == 0x123456

    ring.pass_words(model.write_frame(2, 0x02, 0x0001))
    assert node.base_rate == 0x123456
    ring.pass_words(model.write_frame(2, 0x01, 0x0000))
    assert node.base_rate == 0x010000


@pytest.mark.parametrize("node", [5, 6, 7])
def test_frame_for_no_node_leaves_unchanged(node):
    ring = model.Ring()
    words = model.write_frame(node, 0x00, 0x1234) + model.read_frame(node, 0x01)

    assert ring.pass_words(words) == words


def test_frame_with_done_set_is_not_taken():
    ring = model.Ring()
    header = model.RingHeader(True, 0, 0x00, done=True).word()

    assert ring.pass_words([header, 0x0001]) == [header, 0x0001]
    assert ring.top["QUEUE_ENABLE"] == 0x00FF


def test_reserved_bits_pass_unchanged():
    ring = model.Ring()
    header = model.RingHeader(False, 1, 0x04, reserved=0x2A).word()

    out = ring.pass_words([header, 0])
    assert model.RingHeader.from_word(out[0]) == model.RingHeader(False, 1, 0x04, done=True, reserved=0x2A)
    assert out[1] == 128


def test_write_to_read_only_register_is_ignored_but_done():
    ring = model.Ring()
    ring.top.set_status("CREDITS", 37)

    out = ring.pass_words(model.write_frame(0, 0x10, 0x0123) + model.read_frame(0, 0x10))
    assert out[0] == 0xC010
    assert out[3] == 37


def test_register_reset_values_over_the_ring():
    ring = model.Ring()
    top_reads = {address: ring.pass_words(model.read_frame(0, address))[1] for address in model.TOP_NODE_REGISTERS}
    stream_reads = {address: ring.pass_words(model.read_frame(3, address))[1] for address in model.STREAM_NODE_REGISTERS}

    assert top_reads == {0x00: 0x00FF, **{1 + queue: 9 for queue in range(8)}, 0x10: 0, 0x11: 0, 0x12: 0}
    assert stream_reads == {0x00: 0, 0x01: 0, 0x02: 0, 0x03: 0, 0x04: 128, 0x05: 2, 0x08: 0, 0x09: 0, 0x0A: 0, 0x0B: 0}


def test_register_widths_and_quantum_zero():
    ring = model.Ring()
    ring.pass_words(model.write_frame(1, 0x04, 0xFFFF) + model.write_frame(1, 0x05, 0xFFFF))
    ring.pass_words(model.write_frame(0, 0x01, 0x0000) + model.write_frame(0, 0x02, 0x1FF))

    assert ring.streams[0]["FILL_TARGET"] == 0x1FF
    assert ring.streams[0]["TOKEN_LIMIT"] == 0xF
    assert ring.top.quanta()[:2] == [1, 0xFF]


def test_ring_reset_restores_registers_and_drops_a_half_frame():
    ring = model.Ring()
    ring.pass_words(model.write_frame(1, 0x03, 0x0042) + model.write_frame(1, 0x02, 0x0007))
    ring.pass_words(model.write_frame(1, 0x01, 0x0001))
    ring.pass_words([model.RingHeader(True, 1, 0x00).word()])
    ring.ring_reset()

    assert ring.streams[0]["GAIN"] == 0 and ring.streams[0].base_rate == 0
    out = ring.pass_words(model.read_frame(1, 0x04))
    assert out == [0x8804, 128]


# command line

def run_command(*arguments):
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    completed = subprocess.run(
        [sys.executable, str(ROOT / "model" / "txs_model.py"), *arguments],
        capture_output=True, text=True, check=True, env=environment,
    )
    return completed.stdout.split()


def test_command_line_prints_the_expected_egress_beats():
    lines = run_command("packets", "--stream", "1", "--seed", "7", "--beats", "40", "--stuffing", "alternating")
    expected = model.expected_stream_packets(1, model.generated_beats(7, 40, "alternating"))

    assert len(lines) == 9
    assert lines[0].endswith("914000d1") and len(lines[0]) == 64
    assert [int(line, 16) for line in lines] == expected[0]


def test_command_line_beats_and_full_stuffing():
    lines = run_command("beats", "--seed", "3", "--beats", "4", "--stuffing", "000a")

    assert len(lines) == 8
    assert lines[1::2] == ["000a"] * 4
    assert run_command("packets", "--stream", "0", "--seed", "3", "--beats", "64", "--stuffing", "all") == []


def test_deficit_saturates_at_511():
    scheduler = model.Scheduler(quanta=[255] * 8, queue_enable=0x01)
    scheduler.deficit[0] = 400
    scheduler.bulk_packet(model.BulkPacket(0, [0] * 9, 0))
    scheduler.step(0)
    assert scheduler.current_queue == 0
    assert scheduler.deficit[0] == 511
