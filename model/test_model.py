"""Directed checks of the reference model against the interface specification."""

import collections
import random

import pytest

import fas_model
from fas_model import Beat, FasModel, Packet, decode_header, encode_header


def full_credit(model, dests, planes=range(8), limit=255):
    """Give every destination and plane a limit through the credit ports."""
    pending = {plane: collections.deque((dest, limit) for dest in dests) for plane in planes}
    while any(pending.values()):
        credit = [pending[plane][0] if pending.get(plane) else None for plane in range(8)]
        _, taken = model.step(credit=credit)
        for plane in range(8):
            if taken[plane]:
                pending[plane].popleft()
    for _ in range(4):
        model.step()


def send(model, port_packets, gap=0):
    """Send packets back to back (or with idle cycles between them) on each port."""
    streams = {port: collections.deque() for port in range(4)}
    for port, packets in port_packets.items():
        for packet in packets:
            streams[port].extend(packet.beat_list())
            streams[port].extend([None] * gap)
    while any(streams.values()):
        host = [streams[port][0] if streams[port] else None for port in range(4)]
        taken, _ = model.step(host=host)
        for port in range(4):
            if streams[port] and (host[port] is None or taken[port]):
                streams[port].popleft()


def frames_by_dest(model, dest):
    return sorted((frame for frame in model.frames if frame.dest == dest),
                  key=lambda frame: frame.seq)


# header

def test_header_fields():
    header = encode_header(seq=0x1234, dest=0xA5, beats=13, slice_index=2,
                           packet_lengths=[4, 5, 4])
    fields = decode_header(header)
    assert fields["seq"] == 0x1234
    assert fields["dest"] == 0xA5
    assert fields["beats"] == 13
    assert fields["slice"] == 2
    assert fields["packets"] == [4, 5, 4]
    assert fields["spare"] == 0
    assert (header >> 45) & 0xF == 0


def test_header_of_four_packets():
    header = encode_header(seq=65535, dest=255, beats=16, slice_index=3,
                           packet_lengths=[4, 4, 4, 4])
    assert header >> 49 == 0
    assert decode_header(header)["packets"] == [4, 4, 4, 4]


# framing

def test_append_when_it_fits():
    model = FasModel()
    full_credit(model, [5])
    send(model, {0: [Packet(5, 4), Packet(5, 6)]})
    model.flush_open_frames()
    [frame] = model.frames
    assert frame.beats == 10
    assert frame.packets == [4, 6]
    assert decode_header(frame.header)["packets"] == [4, 6]


@pytest.mark.parametrize("second, expected", [(4, [16]), (5, [12, 5])])
def test_just_fits_and_just_misses(second, expected):
    model = FasModel()
    full_credit(model, [9])
    send(model, {0: [Packet(9, 4), Packet(9, 8), Packet(9, second)]})
    model.flush_open_frames()
    assert [frame.beats for frame in frames_by_dest(model, 9)] == expected


def test_closes_at_sixteen_beats():
    model = FasModel(timeout=1000)
    full_credit(model, [3])
    send(model, {1: [Packet(3, 8), Packet(3, 8)]})
    for _ in range(40):
        model.step()
    [frame] = model.frames
    assert frame.beats == 16


def test_timeout_between_packets():
    model = FasModel(timeout=20)
    full_credit(model, [4])
    send(model, {0: [Packet(4, 4)]})
    eop = model.cycle - 1
    closed = model.slices[0].closed
    while not closed and not model.frames:
        model.step()
    assert model.slices[0].frames_closed == 1
    assert closed[0].closed == eop + 21


def test_timeout_zero_never_splits_a_packet():
    model = FasModel(timeout=0)
    full_credit(model, [6])
    send(model, {0: [Packet(6, 16)]})
    model.flush_open_frames()
    assert [frame.beats for frame in model.frames] == [16]


def test_oldest_frame_closes_at_open_limit():
    model = FasModel(contexts=16, timeout=1000)
    full_credit(model, range(17))
    send(model, {0: [Packet(dest, 4) for dest in range(17)]})
    for _ in range(30):
        model.step()
    assert [frame.dest for frame in model.frames] == [0]
    assert len(model.slices[0].frames) == 16


def test_open_limit_is_capped_by_slots():
    assert FasModel(contexts=48).slices[0].open_limit == fas_model.SLOTS - fas_model.SLOT_RESERVE
    assert FasModel(contexts=16).slices[0].open_limit == 16


@pytest.mark.parametrize("packet", [
    Packet(2, 4, len=2),
    Packet(2, 5, len=5),
    Packet(2, 5, len=3),
    Packet(2, 3, len=2),
])
def test_bad_length_packet_is_dropped(packet):
    model = FasModel()
    full_credit(model, [2])
    send(model, {0: [Packet(2, 4), packet, Packet(2, 4)]})
    model.flush_open_frames()
    assert model.slices[0].errors == 1
    assert model.slices[0].packets_accepted == 2
    assert [frame.packets for frame in model.frames] == [[4, 4]]


def test_bad_packet_that_opened_a_frame_leaves_nothing():
    model = FasModel()
    full_credit(model, [1, 8])
    send(model, {0: [Packet(8, 6, len=3)]})
    model.flush_open_frames()
    assert model.frames == []
    assert len(model.slices[0].free_slots) == fas_model.SLOTS


def test_one_beat_packet_leaves_frames_unchanged():
    model = FasModel(timeout=1000)
    full_credit(model, [5])
    one_beat = Beat(sop=True, eop=True, dest=5, len=4)
    send(model, {0: [Packet(5, 12)]})
    model.step(host=[one_beat, None, None, None])
    send(model, {0: [Packet(5, 4)]})
    for _ in range(40):
        model.step()
    assert [frame.beats for frame in model.frames] == [16]
    assert model.slices[0].errors == 1


def test_dropped_packet_restarts_the_timeout():
    model = FasModel(timeout=30)
    full_credit(model, [6])
    send(model, {0: [Packet(6, 4)]}, gap=10)
    send(model, {0: [Packet(6, 6, len=3)]})
    dropped_eop = model.cycle - 1
    while not model.slices[0].closed and not model.frames:
        model.step()
    assert model.slices[0].errors == 1
    assert model.slices[0].closed[0].closed == dropped_eop + 31


def test_stray_beats_are_ignored():
    model = FasModel()
    full_credit(model, [7])
    stray = Beat(sop=False, eop=True, dest=7, len=3)
    inner = Packet(7, 4).beat_list()
    inner[2].sop = True
    for beat in [stray] + inner:
        model.step(host=[beat, None, None, None])
    model.flush_open_frames()
    assert [frame.beats for frame in model.frames] == [4]
    assert model.slices[0].errors == 0


def test_payload_in_arrival_order():
    model = FasModel()
    full_credit(model, [12])
    first = Packet(12, 4, data=["a0", "a1", "a2", "a3"])
    second = Packet(12, 5, data=["b0", "b1", "b2", "b3", "b4"])
    send(model, {2: [first, second]})
    model.flush_open_frames()
    [frame] = model.frames
    assert frame.payload == first.data + second.data


# scheduler

def test_uncontended_latency_is_seven():
    model = FasModel(timeout=0)
    full_credit(model, [30])
    send(model, {0: [Packet(30, 4)]})
    model.flush_open_frames()
    assert model.latencies == [7]
    [decision] = model.decisions
    assert fas_model.MIN_START <= decision.start < fas_model.MIN_START + 4


def test_sequence_numbers_per_destination():
    model = FasModel(timeout=0)
    full_credit(model, [40, 41])
    send(model, {port: [Packet(40, 4), Packet(41, 4), Packet(40, 4)] for port in range(4)}, gap=3)
    model.flush_open_frames()
    for dest in (40, 41):
        frames = sorted((frame for frame in model.frames if frame.dest == dest),
                        key=lambda frame: frame.decided)
        assert [frame.seq for frame in frames] == list(range(len(frames)))
    for port in range(4):
        own = [frame for frame in frames_by_dest(model, 40) if frame.slice == port]
        assert [frame.descriptor_sent for frame in own] == sorted(frame.descriptor_sent for frame in own)


def test_credit_is_never_overdrawn_and_refusal_waits_for_a_return():
    model = FasModel(timeout=0)
    send(model, {0: [Packet(50, 8)]})
    for _ in range(40):
        model.step()
    assert model.frames == []
    assert model.scheduler.refused > 0
    model.step(credit=[None, None, None, (50, 7), None, None, None, None])
    for _ in range(40):
        model.step()
    assert model.frames == []
    model.step(credit=[None, None, None, (50, 8), None, None, None, None])
    model.run_until_idle()
    [frame] = model.frames
    assert frame.plane == 3


def test_ties_go_to_the_lower_plane_and_weights_steer():
    model = FasModel(timeout=0)
    full_credit(model, [60])
    send(model, {0: [Packet(60, 4)]})
    model.flush_open_frames()
    assert model.frames[0].plane == 0

    weights = [5, 5, 5, 0, 5, 5, 5, 5]
    model = FasModel(timeout=0, weights=weights)
    full_credit(model, [60])
    send(model, {0: [Packet(60, 4)]})
    model.flush_open_frames()
    assert model.frames[0].plane == 3


def test_score_prefers_credit_over_delay():
    model = FasModel(timeout=0)
    full_credit(model, [70], limit=6)
    full_credit(model, [70], planes=[6], limit=16)
    send(model, {0: [Packet(70, 4)]})
    model.flush_open_frames()
    assert model.frames[0].plane == 6


def test_score_counts_credit_up_to_a_frame():
    model = FasModel(timeout=0)
    full_credit(model, [70], limit=20)
    full_credit(model, [70], planes=[6], limit=200)
    send(model, {0: [Packet(70, 4)]})
    model.flush_open_frames()
    assert model.frames[0].plane == 0


def check_booking(model):
    for plane, cycles in model.plane_beats().items():
        cycles.sort()
        assert all(later - earlier >= 2 for earlier, later in zip(cycles, cycles[1:])), plane
    per_slice = collections.defaultdict(list)
    for frame in model.frames:
        for index in range(frame.beats):
            per_slice[frame.slice].append(frame.start + 2 * index)
    for cycles in per_slice.values():
        assert len(cycles) == len(set(cycles))
    for decision in model.decisions:
        assert fas_model.MIN_START <= decision.start
        assert decision.first_beat - decision.cycle - fas_model.DECISION_LEAD < fas_model.HORIZON


def test_one_slice_backlogged_with_long_frames():
    model = FasModel(timeout=0)
    full_credit(model, range(20))
    send(model, {0: [Packet(dest, 16) for dest in range(20)]})
    model.run_until_idle()
    assert len(model.frames) == 20
    check_booking(model)


def close_together(model, port_dests):
    """Open one frame per port, then close them all in one cycle with a TIMEOUT of 0."""
    model.timeout = 1023
    send(model, {port: [Packet(dest, 4)] for port, dest in port_dests.items()})
    model.timeout = 0
    model.flush_open_frames()


def test_one_sequence_word_from_four_slices():
    model = FasModel()
    full_credit(model, [8, 9, 10, 11])
    close_together(model, {port: 8 + port for port in range(4)})
    assert len({frame.descriptor_sent for frame in model.frames}) == 1
    # the interface's example: the last decision is in its slice's input flop at c0 + 12
    assert sorted(model.latencies) == [7, 8, 11, 12]
    cycles = sorted(decision.cycle for decision in model.decisions)
    assert [later - earlier for earlier, later in zip(cycles, cycles[1:])] == [1, 3, 1]


def test_one_destination_waits_for_its_write_back():
    model = FasModel()
    full_credit(model, [20])
    close_together(model, {port: 20 for port in range(4)})
    cycles = sorted(decision.cycle for decision in model.decisions)
    assert [later - earlier for earlier, later in zip(cycles, cycles[1:])] == [3, 3, 3]
    assert [frame.seq for frame in sorted(model.frames, key=lambda frame: frame.decided)] == [0, 1, 2, 3]


def test_other_words_issue_once_a_cycle():
    model = FasModel(timeout=0)
    dests = [0, 4, 8, 12]
    full_credit(model, dests)
    send(model, {port: [Packet(dests[port], 4)] for port in range(4)})
    model.flush_open_frames()
    cycles = sorted(decision.cycle for decision in model.decisions)
    assert cycles == list(range(cycles[0], cycles[0] + 4))
    assert max(model.latencies) <= 11


def test_a_slice_waits_for_the_outcome_of_its_attempt():
    model = FasModel()
    full_credit(model, [0, 16, 32])
    model.timeout = 1023
    send(model, {0: [Packet(0, 4), Packet(16, 4), Packet(32, 4)]})
    model.timeout = 0
    model.flush_open_frames()
    cycles = [decision.cycle for decision in model.decisions]
    assert [later - earlier for earlier, later in zip(cycles, cycles[1:])] == [3, 3]


def test_odd_frames_keep_read_pairs_in_opposite_halves():
    model = FasModel()
    dests = list(range(0, 192, 16))
    full_credit(model, dests)
    model.timeout = 1023
    send(model, {0: [Packet(dest, 5) for dest in dests]})
    model.timeout = 0
    model.flush_open_frames()
    assert len(model.frames) == len(dests)
    check_booking(model)


def test_refusal_hold_ends_starvation():
    model = FasModel(timeout=0)
    big = Packet(90, 16)
    small = [Packet(90, 4) for _ in range(30)]
    streams = {0: collections.deque(big.beat_list())}
    streams[1] = collections.deque(beat for packet in small for beat in packet.beat_list() + [None, None])
    limit = 0
    for cycle in range(1500):
        host = [streams[port][0] if port in streams and streams[port] else None for port in range(4)]
        credit = [None] * 8
        if cycle % 8 == 0:
            limit = (limit + 4) % 256
            credit[0] = (90, limit)
        taken, _ = model.step(host=host, credit=credit)
        for port in streams:
            if streams[port] and (host[port] is None or taken[port]):
                streams[port].popleft()
    [big_frame] = [frame for frame in model.frames if frame.slice == 0]
    later = [frame for frame in model.frames if frame.slice == 1 and frame.decided > big_frame.decided]
    assert big_frame.decided - big_frame.descriptor_sent < 120
    assert later


@pytest.mark.parametrize("sharing", [False, True])
def test_oversubscribed_plane_is_shared(sharing):
    """Plane 3 alone has credit for destinations 0 to 15, and each port sends
    16-beat packets to its own four of them, back to back."""
    model = FasModel(timeout=1023)
    model.scheduler.sharing = sharing
    full_credit(model, range(16), planes=[3])
    packets = {port: [Packet(4 * port + index % 4, 16) for index in range(40)] for port in range(4)}
    streams = {port: collections.deque(beat for packet in packets[port] for beat in packet.beat_list())
               for port in range(4)}
    start = model.cycle + 500
    for _ in range(3000):
        host = [streams[port][0] if streams[port] else None for port in range(4)]
        taken, _ = model.step(host=host)
        for port in range(4):
            if streams[port] and taken[port]:
                streams[port].popleft()
    decided = {port: [frame.decided for frame in model.frames
                      if frame.slice == port and frame.decided >= start] for port in range(4)}
    gaps = [max(b - a for a, b in zip([start] + times, times + [model.cycle])) for times in decided.values()]
    if sharing:
        assert all(decided.values())
        assert max(gaps) <= 512
    else:
        assert max(gaps) > 512


@pytest.mark.parametrize("guarding", [False, True])
def test_head_refused_for_credit_keeps_it_after_the_hold(guarding):
    """Plane 0 alone gets credit for destination 90, 4 beats every 48 cycles.
    Port 0 sends one 16-beat packet to it and port 1 4-beat packets. Ports 2
    and 3 send 16-beat packets to their own eight destinations, which have
    credit on plane 3 alone, so that plane stays booked to the horizon."""
    model = FasModel(timeout=0)
    model.scheduler.guarding = guarding
    full_credit(model, range(32, 48), planes=[3])
    packets = {0: [Packet(90, 16)], 1: [Packet(90, 4) for _ in range(100)]}
    for port in (2, 3):
        packets[port] = [Packet(32 + 8 * (port - 2) + index % 8, 16) for index in range(120)]
    streams = {port: collections.deque() for port in range(4)}
    for port in range(4):
        for packet in packets[port]:
            streams[port].extend(packet.beat_list())
            # idle cycles keep each of port 1's packets in a frame of its own
            if port == 1:
                streams[port].extend([None, None])
    start = model.cycle
    limit = 0
    first_refusal = None
    for cycle in range(3000):
        host = [streams[port][0] if streams[port] else None for port in range(4)]
        credit = [None] * 8
        if cycle % 48 == 0:
            limit = (limit + 4) % 256
            credit[0] = (90, limit)
        taken, _ = model.step(host=host, credit=credit)
        for port in range(4):
            if streams[port] and (host[port] is None or taken[port]):
                streams[port].popleft()
        if first_refusal is None and model.scheduler.refusals[0]:
            first_refusal = model.cycle - 1
    big = [frame.decided for frame in model.frames if frame.slice == 0]
    decided = {port: [frame.decided for frame in model.frames if frame.slice == port] for port in (2, 3)}
    gaps = [max(b - a for a, b in zip([start] + times, times + [model.cycle])) for times in decided.values()]
    if guarding:
        # No head of slice 1 keeps slice 0's head waiting in this case (the
        # model never finds it guarded), so its 8th refusal comes at most 42
        # cycles after the first. From then on only a head of slice 1 that was
        # refused 8 times as well can take credit for destination 90, so
        # plane 0 needs at most 16 + 4 beats, which five returns bring within
        # 5 x 48 cycles. The last return is written within 16 cycles and the
        # head tried within 6 more, 304 in all.
        assert big and big[0] - first_refusal <= 42 + 5 * 48 + 16 + 6
        assert all(decided.values())
        assert max(gaps) <= 512
    else:
        assert not big


def test_credit_returns_land_under_a_debit_stream():
    model = FasModel(timeout=0)
    dests = [2 * index for index in range(1, 60)]
    full_credit(model, dests, planes=[0, 1])
    packets = {port: [Packet(dests[(4 * index + port) % len(dests)], 4) for index in range(15)]
               for port in range(4)}
    streams = {port: collections.deque(beat for packet in packets[port] for beat in packet.beat_list())
               for port in range(4)}
    limit = 255
    while any(streams.values()):
        host = [streams[port][0] if streams[port] else None for port in range(4)]
        credit = [None] * 8
        if model.cycle % 8 == 0:
            limit = (limit + 1) % 256
            credit[0] = (0, limit)
            credit[1] = (1, limit)
        taken, _ = model.step(host=host, credit=credit)
        for port in range(4):
            if streams[port] and taken[port]:
                streams[port].popleft()
    model.flush_open_frames()
    assert max(model.scheduler.return_waits) < fas_model.RETURN_BOUND
    assert model.scheduler.limit[0][0] == limit


def test_aged_return_gets_past_a_debit_every_cycle():
    model = FasModel()
    dests = {port: [8 * index + 2 * port + 2 for index in range(20)] for port in range(4)}
    full_credit(model, [dest for port in dests for dest in dests[port]], planes=[0, 1])
    model.timeout = 1023
    send(model, {port: [Packet(dest, 4) for dest in dests[port]] for port in range(4)})
    model.timeout = 0
    while model.scheduler.decisions < 10:
        model.step()
    model.step(credit=[(1, 50), None, None, None, None, None, None, None])
    model.run_until_idle()
    assert model.scheduler.limit[1][0] == 50
    assert max(model.scheduler.return_waits) >= fas_model.RETURN_AGE
    assert max(model.scheduler.return_waits) < fas_model.RETURN_INTERVAL


def test_credit_port_ready_falls_when_its_queue_is_full():
    model = FasModel()
    dests = {port: [8 * index + 2 * port + 2 for index in range(20)] for port in range(4)}
    full_credit(model, [dest for port in dests for dest in dests[port]], planes=[0, 1])
    model.timeout = 1023
    send(model, {port: [Packet(dest, 4) for dest in dests[port]] for port in range(4)})
    model.timeout = 0
    while model.scheduler.decisions < 10:
        model.step()
    refused = 0
    for limit in range(40, 52):
        _, taken = model.step(credit=[(1, limit), None, None, None, None, None, None, None])
        refused += not taken[0]
        assert len(model.scheduler.returns[0]) <= fas_model.CREDIT_QUEUE
    assert refused > 0


# throughput

def workload(model, cycles, rate=0.919, beats=4, seed=1):
    generator = random.Random(seed)
    tokens = [0.0] * 4
    streams = [collections.deque() for _ in range(4)]
    accepted = 0
    for _ in range(cycles):
        host = [None] * 4
        for port in range(4):
            tokens[port] = min(tokens[port] + rate, 2.0)
            if not streams[port]:
                streams[port].extend(Packet(generator.randrange(256), beats).beat_list())
            if tokens[port] >= 1.0:
                host[port] = streams[port][0]
        taken, _ = model.step(host=host)
        for port in range(4):
            if taken[port]:
                streams[port].popleft()
                tokens[port] -= 1.0
                accepted += 1
    return accepted


def test_four_ports_at_full_rate_with_four_beat_packets():
    model = FasModel()
    full_credit(model, range(256))
    cycles = 6000
    accepted = workload(model, cycles)
    closed = sum(slice_model.frames_closed for slice_model in model.slices)
    backlog = sum(len(queue) for queue in model.scheduler.queues)
    assert accepted / cycles >= 3.67
    assert model.scheduler.decisions + backlog == closed
    assert backlog <= 8
    assert model.scheduler.refused == 0
    check_booking(model)


def test_one_decision_a_cycle_while_every_slice_waits():
    model = FasModel(timeout=1023)
    dests = {port: [16 * index + 4 * port for index in range(12)] for port in range(4)}
    full_credit(model, [dest for port in dests for dest in dests[port]])
    send(model, {port: [Packet(dest, 4) for dest in dests[port]] for port in range(4)})
    # a TIMEOUT of 0 closes every open frame at once
    model.timeout = 0
    busy = []
    while model.scheduler.decisions < 48:
        waiting = all(model.scheduler.queues[port] for port in range(4))
        before = model.scheduler.decisions
        model.step()
        if waiting:
            busy.append(model.scheduler.decisions - before)
    # the first decisions come out of the pipeline three cycles after the first queue entry
    filled = busy[busy.index(1):]
    assert len(filled) >= 20
    assert sum(filled) / len(filled) == 1.0
    check_booking(model)


# command line

def test_command_line(tmp_path, capsys):
    stimulus = tmp_path / "stimulus.txt"
    stimulus.write_text("0 credit plane=4 dest=5 limit=100\n"
                        "2 packet port=1 dest=5 beats=4\n"
                        "2 packet port=2 dest=6 beats=3 len=2\n")
    assert fas_model.main([str(stimulus), "--timeout", "8"]) == 0
    lines = capsys.readouterr().out.splitlines()
    frames = [line.split() for line in lines if not line.startswith("#")]
    assert len(frames) == 1
    assert frames[0][1:6] == ["4", "1", "0", "5", "4"]
    assert lines[-1] == "# decisions 1 refusals 0 errors 1"


# plane frame counters

def plane_frames_address(plane):
    return fas_model.PLANE_FRAMES + 4 * plane


def test_plane_frames_count_first_beats_per_plane():
    model = FasModel()
    full_credit(model, range(16))
    send(model, {port: [Packet(4 * index + port, 4 + index) for index in range(4)]
                 for port in range(4)})
    model.flush_open_frames()
    counts = collections.Counter(frame.plane for frame in model.frames)
    assert len(model.frames) == 16
    assert len(counts) > 1
    for plane in range(8):
        assert model.read_register(plane_frames_address(plane)) == counts[plane]


def test_plane_frames_show_three_cycles_after_the_plane_port():
    model = FasModel()
    full_credit(model, [5])
    send(model, {0: [Packet(5, 4)]})
    while not model.frames:
        model.step()
    [frame] = model.frames
    address = plane_frames_address(frame.plane)
    port_cycle = frame.start + fas_model.PLANE_PORT_DELAY
    seen = {}
    while model.cycle <= port_cycle + 4:
        seen[model.cycle - port_cycle] = model.read_register(address)
        model.step()
    assert [seen[delay] for delay in range(5)] == [0, 0, 0, 1, 1]


def test_plane_frames_wrap_at_two_to_the_32():
    # every frame goes to plane 2, the only plane without a weight
    weights = [255] * 8
    weights[2] = 0
    model = FasModel(weights=weights)
    model.plane_frames[2] = 0xFFFFFFFE
    full_credit(model, range(4))
    values = [model.read_register(plane_frames_address(2))]
    for dest in range(3):
        send(model, {0: [Packet(dest, 16)]})
        model.run_until_idle()
        values.append(model.read_register(plane_frames_address(2)))
    assert values == [0xFFFFFFFE, 0xFFFFFFFF, 0, 1]
    assert {frame.plane for frame in model.frames} == {2}
    for plane in (0, 1, 3, 4, 5, 6, 7):
        assert model.read_register(plane_frames_address(plane)) == 0


@pytest.mark.parametrize("offset", [0x0BC, 0x0C2, 0x0E4])
def test_plane_frames_offsets(offset):
    with pytest.raises(ValueError):
        FasModel().read_register(offset)


# ID and the bus error flag

STATUS = fas_model.STATUS


def test_id_per_release():
    assert FasModel(release="2.1").read_register(fas_model.ID) == 0x46415301
    assert FasModel(release="2.2").read_register(fas_model.ID) == 0x46415302
    assert FasModel(release="2.3").read_register(fas_model.ID) == 0x46415303
    assert FasModel(release="2.4").read_register(fas_model.ID) == 0x46415304
    assert FasModel().read_register(fas_model.ID) == 0x46415304
    with pytest.raises(ValueError):
        FasModel(release="2.5")


def run_transfers(model, transfers):
    """Transfers back to back from the current cycle, each (address, write, size, data).

    Gives the value that each read of STATUS returns. An address phase follows a
    write's by one cycle, and a read's or an ERROR response's by two.
    """
    reads = []
    for address, write, size, data in transfers:
        model.step()
        refused = model.data_phase(address, write, size, data)
        if not write and not refused and address % 0x100 == STATUS:
            reads.append(model.read_register(STATUS))
        if refused or not write:
            model.step()
    return reads


def read(address=STATUS):
    return (address, False, 2, 0)


def write(data, address=STATUS):
    return (address, True, 2, data)


@pytest.mark.parametrize("transfer", [
    (STATUS, False, 0, 0), (STATUS, True, 1, 1), (STATUS, False, 3, 0), (STATUS, True, 7, 1),
    (STATUS + 1, False, 2, 0), (STATUS + 2, True, 2, 1), (STATUS + 3, False, 2, 0),
    (0x100, False, 2, 0), (0x1E0, True, 2, 1), (0xFFC, False, 2, 0), (0x12345100, True, 2, 1)])
def test_every_refused_transfer_sets_the_flag(transfer):
    model = FasModel()
    assert run_transfers(model, [read(), transfer, read(), write(1), read()]) == [0, 1, 0]


def test_reads_and_other_writes_leave_the_flag():
    model = FasModel()
    transfers = [read(0x100), read(), read(), read(fas_model.ID), read(fas_model.PLANE_FRAMES),
                 write(0), write(2), write(0xFFFFFFFE), read()]
    transfers += [write(1, STATUS ^ (1 << bit)) for bit in range(2, 8)] + [read()]
    assert run_transfers(model, transfers) == [1, 1, 1, 1]


def test_write_of_one_clears_the_flag_at_an_alias():
    model = FasModel()
    assert run_transfers(model, [read(0x100), write(1, 0xABCD_E0E0), read(), write(1), read()]) == [0, 0]


def test_set_and_clear_back_to_back():
    model = FasModel()
    transfers = [read(0x104), write(1), read(), write(1), read(0x104), read(),
                 read(0x100), write(1), write(1, STATUS + 2), read()]
    assert run_transfers(model, transfers) == [0, 1, 1]


def test_flag_changes_at_the_end_of_the_data_phase():
    model = FasModel()
    model.step()
    assert model.data_phase(0x100, False)
    seen = [model.read_register(STATUS)]
    model.step()
    seen.append(model.read_register(STATUS))
    model.step()
    assert not model.data_phase(STATUS, True, data=1)
    seen.append(model.read_register(STATUS))
    model.step()
    seen.append(model.read_register(STATUS))
    assert seen == [0, 1, 1, 0]


def test_one_data_phase_a_cycle():
    model = FasModel()
    model.data_phase(0x100, False)
    with pytest.raises(ValueError):
        model.data_phase(STATUS, True, data=1)


def test_release_2_1_has_no_flag():
    model = FasModel(release="2.1")
    assert run_transfers(model, [read(0x100), read(), write(1), read()]) == [0, 0]
    assert model.read_register(fas_model.ID) == 0x46415301


def test_new_model_starts_with_the_flag_clear():
    assert FasModel().read_register(STATUS) == 0


def test_register_writes_outside_the_model():
    model = FasModel()
    with pytest.raises(ValueError):
        model.data_phase(fas_model.TIMEOUT, True, data=5)
    with pytest.raises(ValueError):
        model.data_phase(fas_model.WEIGHT + 28, True, data=5)
