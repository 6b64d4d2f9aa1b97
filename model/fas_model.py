#!/usr/bin/env python3
"""Cycle reference model of the FAS slices and scheduler."""

import argparse
import collections
import dataclasses
import sys

SLICES = 4
PLANES = 8
SLOTS = 32
SLOT_RESERVE = 16
MIN_START = 10
HORIZON = 64
CREDIT_CAP = 16
RUN_PENALTY = 8
FRAME_BEATS = 16
TIMEOUT_RESET = 64
CREDIT_QUEUE = 4
REFUSAL_HOLD = 8
HOLD_LIMIT = 128
RETURN_AGE = 4
RETURN_BOUND = 16
RETURN_INTERVAL = 8

# a descriptor at the slice's pins in c0 is arbitrated in c2 and issued at c3
DESC_TO_ARBITRATION = 2
# a decision made in cycle u is at the slice's pins in cycle u + 2
DECISION_TO_SLICE = 2
# the earliest first beat is 12 cycles after the decision
DECISION_LEAD = 12
# the crossbar's output flop, from the slice's beat pins to the plane port
PLANE_PORT_DELAY = 1
# a first beat at the plane port in cycle C shows in PLANE_FRAMES from C + 3
PLANE_FRAMES_DELAY = 3

# register map
ID = 0x000
TIMEOUT = 0x010
WEIGHT = 0x020
PLANE_FRAMES = 0x0C0
STATUS = 0x0E0
MAP_END = 0x100
COUNTER_MASK = 0xFFFFFFFF

# Releases that the model answers for. Release 2.2 adds STATUS, whose offset
# reads zero before it, and the version byte 0x02. Release 2.3 shares a plane
# booked to the horizon among the slices that want it, with version 0x03.
# Release 2.4, with version 0x04, makes other slices' heads for the destination
# of a head refused 8 times wait until it is decided, unless they were refused
# 8 times as well.
RELEASES = ("2.1", "2.2", "2.3", "2.4")
ID_VALUES = {"2.1": 0x46415301, "2.2": 0x46415302, "2.3": 0x46415303, "2.4": 0x46415304}


@dataclasses.dataclass
class Beat:
    sop: bool = False
    eop: bool = False
    dest: int = 0
    len: int = 0
    data: object = None


@dataclasses.dataclass
class Packet:
    dest: int
    beats: int
    len: int = None
    data: list = None

    def __post_init__(self):
        if self.len is None:
            self.len = self.beats - 1
        if self.data is None:
            self.data = [None] * self.beats

    def beat_list(self):
        result = []
        for index in range(self.beats):
            result.append(Beat(sop=index == 0, eop=index == self.beats - 1,
                               dest=self.dest, len=self.len, data=self.data[index]))
        return result


@dataclasses.dataclass
class OpenFrame:
    dest: int
    half: int
    opened: int
    beats: int = 0
    packets: list = dataclasses.field(default_factory=list)
    payload: list = dataclasses.field(default_factory=list)
    last_end: int = None
    receiving: bool = False


@dataclasses.dataclass
class Descriptor:
    slice: int
    dest: int
    slot: int
    beats: int
    half: int
    packets: list
    payload: list
    closed: int
    sent: int = None


@dataclasses.dataclass
class Frame:
    slice: int
    plane: int
    start: int
    seq: int
    dest: int
    beats: int
    packets: list
    payload: list
    header: int
    decided: int
    descriptor_sent: int


@dataclasses.dataclass
class Decision:
    cycle: int
    slice: int
    slot: int
    plane: int
    seq: int
    start: int
    first_beat: int
    phase: int


def encode_header(seq, dest, beats, slice_index, packet_lengths):
    header = seq & 0xFFFF
    header |= (dest & 0xFF) << 16
    header |= (beats & 0x1F) << 24
    header |= (slice_index & 0x3) << 29
    header |= ((len(packet_lengths) - 1) & 0x3) << 31
    for index, length in enumerate(packet_lengths):
        header |= ((length - 1) & 0xF) << (33 + 4 * index)
    return header


def decode_header(header):
    count = ((header >> 31) & 0x3) + 1
    return {
        "seq": header & 0xFFFF,
        "dest": (header >> 16) & 0xFF,
        "beats": (header >> 24) & 0x1F,
        "slice": (header >> 29) & 0x3,
        "packets": [((header >> (33 + 4 * index)) & 0xF) + 1 for index in range(count)],
        "spare": header >> 49,
    }


def first_beat_cycle(base, phase):
    """Earliest T >= base on the given phase."""
    return base + (phase - base) % 2


def read_cycle(pair_first_beat, phase):
    """Latest read cycle of the phase that is no later than D - 3."""
    residue = 1 if phase == 0 else 3
    latest = pair_first_beat - 3
    return latest - (latest - residue) % 4


class Slice:
    """Framing of one host port, as the interface specification states it."""

    def __init__(self, index, contexts, close_to_desc):
        self.index = index
        self.open_limit = min(contexts, SLOTS - SLOT_RESERVE)
        self.close_to_desc = close_to_desc
        self.frames = []
        self.free_slots = list(range(SLOTS))
        self.slot_release = []
        self.last_half = 1
        self.run_length = [0, 0]
        self.run_last_beat = [None, None]
        self.run_last_half = [0, 0]
        self.closed = collections.deque()
        self.packet = None
        self.ready = False
        self.last_desc = -1
        self.packets_accepted = 0
        self.errors = 0
        self.frames_closed = 0
        self.beats_accepted = 0

    # ready for the next cycle, from this cycle's state
    def update_ready(self):
        in_packet = self.packet is not None
        self.ready = in_packet or len(self.free_slots) >= 1

    def take_slot(self):
        return self.free_slots.pop(0)

    # The write queues stay even when every beat goes to the half after the
    # last one written, so that is the starting half of a new frame.
    def open_frame(self, dest, cycle):
        frame = OpenFrame(dest=dest, half=1 - self.last_half, opened=cycle)
        frame.slot = self.take_slot()
        self.frames.append(frame)
        return frame

    def close_frame(self, frame, cycle):
        self.frames.remove(frame)
        self.frames_closed += 1
        descriptor = Descriptor(slice=self.index, dest=frame.dest, slot=frame.slot,
                                beats=frame.beats, half=frame.half,
                                packets=list(frame.packets), payload=list(frame.payload),
                                closed=cycle)
        self.closed.append(descriptor)

    def discard_frame(self, frame):
        self.frames.remove(frame)
        self.free_slots.append(frame.slot)
        self.free_slots.sort()

    def start_packet(self, beat, cycle):
        if beat.len < 3 or beat.eop:
            self.packet = {"frame": None, "len": beat.len, "beats": [], "bad": True, "new": False}
            return
        hit = next((frame for frame in self.frames if frame.dest == beat.dest), None)
        new = False
        if hit is not None and hit.beats + beat.len + 1 <= FRAME_BEATS:
            frame = hit
        else:
            if hit is not None:
                self.close_frame(hit, cycle)
            elif len(self.frames) >= self.open_limit:
                idle = [frame for frame in self.frames if not frame.receiving]
                self.close_frame(min(idle, key=lambda frame: frame.opened), cycle)
            frame = self.open_frame(beat.dest, cycle)
            new = True
        frame.receiving = True
        self.packet = {"frame": frame, "len": beat.len, "beats": [], "bad": False, "new": new}

    def end_packet(self, cycle):
        packet = self.packet
        self.packet = None
        frame = packet["frame"]
        legal = not packet["bad"] and len(packet["beats"]) == packet["len"] + 1
        if not legal:
            self.errors += 1
            if frame is not None:
                frame.receiving = False
                if packet["new"]:
                    self.discard_frame(frame)
                else:
                    frame.last_end = cycle
            return
        self.packets_accepted += 1
        count = len(packet["beats"])
        frame.beats += count
        frame.packets.append(count)
        frame.payload.extend(packet["beats"])
        frame.last_end = cycle
        frame.receiving = False
        if frame.beats == FRAME_BEATS:
            self.close_frame(frame, cycle)

    def host_beat(self, beat, cycle):
        self.beats_accepted += 1
        if self.packet is None:
            if not beat.sop:
                return
            self.start_packet(beat, cycle)
        packet = self.packet
        if len(packet["beats"]) <= packet["len"]:
            if packet["frame"] is not None:
                frame = packet["frame"]
                self.last_half = (frame.half + frame.beats + len(packet["beats"])) % 2
            packet["beats"].append(beat.data)
        else:
            packet["bad"] = True
        if beat.eop:
            self.end_packet(cycle)

    def timeouts(self, cycle, timeout):
        for frame in list(self.frames):
            if frame.receiving or frame.last_end is None:
                continue
            if cycle - frame.last_end > timeout:
                self.close_frame(frame, cycle)

    def release_slots(self, cycle):
        keep = []
        for release, slot in self.slot_release:
            if release <= cycle:
                self.free_slots.append(slot)
            else:
                keep.append((release, slot))
        self.slot_release = keep
        self.free_slots.sort()

    def next_descriptor(self, cycle):
        if not self.closed:
            return None
        descriptor = self.closed[0]
        if descriptor.closed + self.close_to_desc > cycle or self.last_desc >= cycle:
            return None
        self.closed.popleft()
        descriptor.sent = cycle
        self.last_desc = cycle
        return descriptor

    def send(self, slot, first_beat, beats, half):
        """Book the frame's beats into its phase's run and free its slot after the last read."""
        phase = first_beat % 2
        continues = self.run_last_beat[phase] is not None and first_beat == self.run_last_beat[phase] + 2
        before = self.run_length[phase] if continues else 0
        if continues and before % 2 == 1 and self.run_last_half[phase] == half:
            raise AssertionError(f"slice {self.index}: a read pair falls in one half")
        last = before + beats - 1
        pair_first = first_beat + 2 * (last - last % 2 - before)
        self.slot_release.append((read_cycle(pair_first, phase) + 1, slot))
        self.run_length[phase] = before + beats
        self.run_last_beat[phase] = first_beat + 2 * (beats - 1)
        self.run_last_half[phase] = half ^ ((beats - 1) % 2)


@dataclasses.dataclass
class CreditReturn:
    dest: int
    limit: int
    arrival: int
    wait: int = 0


class Scheduler:
    """Decision rule, hazards and credit write port of fas_sched."""

    def __init__(self, weights, credit_latency, sharing=False, guarding=False):
        self.weights = list(weights)
        self.sharing = sharing
        self.guarding = guarding
        self.credit_latency = credit_latency
        self.queues = [collections.deque() for _ in range(SLICES)]
        self.limit = [[0] * PLANES for _ in range(256)]
        self.consumed = [[0] * PLANES for _ in range(256)]
        self.seq = [0] * 256
        self.plane_free = [0] * PLANES
        self.phase_free = [[0, 0] for _ in range(SLICES)]
        self.run_odd = [[False, False] for _ in range(SLICES)]
        self.run_half = [[0, 0] for _ in range(SLICES)]
        self.returns = [collections.deque() for _ in range(PLANES)]
        self.attempts = {}
        self.debits = {}
        self.reached = [None] * SLICES
        self.last_served = SLICES - 1
        self.refusals = [0] * SLICES
        self.hold = None
        self.hold_planes = set()
        self.hold_start = 0
        self.last_holder = SLICES - 1
        self.decisions = 0
        self.refused = 0
        self.return_waits = []

    def credit(self, dest, plane):
        return (self.limit[dest][plane] - self.consumed[dest][plane]) % 256

    def aged_returns(self):
        return [queue[0] for queue in self.returns if queue and queue[0].wait >= RETURN_AGE]

    # An aged return takes its SRAM's two planes out of the choice, so that no
    # debit to another word keeps it off the write port.
    def aged_planes(self):
        planes = set()
        for plane in range(PLANES):
            queue = self.returns[plane]
            if queue and queue[0].wait >= RETURN_AGE:
                planes.update((plane & ~1, plane | 1))
        return planes

    def phase_start(self, descriptor, plane, phase, earliest):
        free = self.phase_free[descriptor.slice][phase]
        floor = free
        penalty = 0
        if (free >= earliest and self.run_odd[descriptor.slice][phase]
                and self.run_half[descriptor.slice][phase] == descriptor.half):
            floor = free + 2
            penalty = RUN_PENALTY
        start = first_beat_cycle(max(earliest, self.plane_free[plane], floor), phase)
        return start, penalty

    def choose(self, descriptor, cycle):
        earliest = cycle + DECISION_LEAD
        masked = self.aged_planes()
        if self.hold is not None and self.hold[0] != descriptor.slice:
            masked |= self.hold_planes
        best = None
        for plane in range(PLANES):
            if plane in masked:
                continue
            start_0, penalty_0 = self.phase_start(descriptor, plane, 0, earliest)
            start_1, penalty_1 = self.phase_start(descriptor, plane, 1, earliest)
            if start_1 + penalty_1 < start_0 + penalty_0:
                first_beat, phase = start_1, 1
            else:
                first_beat, phase = start_0, 0
            delay = first_beat - earliest
            credit = self.credit(descriptor.dest, plane)
            if credit < descriptor.beats or delay >= HORIZON:
                continue
            score = min(credit, CREDIT_CAP) - delay - self.weights[plane]
            if best is None or score > best[0]:
                best = (score, plane, phase, first_beat)
        return best

    def book(self, descriptor, plane, phase, first_beat):
        slice_index = descriptor.slice
        end = first_beat + 2 * descriptor.beats
        self.plane_free[plane] = end
        if first_beat == self.phase_free[slice_index][phase]:
            self.run_odd[slice_index][phase] ^= descriptor.beats % 2 == 1
        else:
            self.run_odd[slice_index][phase] = descriptor.beats % 2 == 1
        self.run_half[slice_index][phase] = descriptor.half ^ ((descriptor.beats - 1) % 2)
        self.phase_free[slice_index][phase] = end

    def decide(self, descriptor, cycle):
        choice = self.choose(descriptor, cycle)
        if choice is None:
            self.refused += 1
            self.refusals[descriptor.slice] += 1
            if self.sharing:
                if self.hold is not None and self.hold[0] == descriptor.slice:
                    self.hold_planes = self.horizon_planes(descriptor, cycle)
            elif self.refusals[descriptor.slice] >= REFUSAL_HOLD and self.hold is None:
                self.hold = (descriptor.slice, descriptor.dest)
            return None
        _, plane, phase, first_beat = choice
        self.queues[descriptor.slice].popleft()
        self.refusals[descriptor.slice] = 0
        if self.hold == (descriptor.slice, descriptor.dest):
            self.hold = None
            self.hold_planes = set()
        self.book(descriptor, plane, phase, first_beat)
        seq = self.seq[descriptor.dest]
        self.seq[descriptor.dest] = (seq + 1) % 65536
        self.consumed[descriptor.dest][plane] = (self.consumed[descriptor.dest][plane]
                                                 + descriptor.beats) % 256
        self.debits[cycle + 1] = (plane >> 1, descriptor.dest >> 1)
        self.decisions += 1
        arrival = cycle + DECISION_TO_SLICE
        return Decision(cycle=cycle, slice=descriptor.slice, slot=descriptor.slot,
                        plane=plane, seq=seq, start=first_beat - arrival,
                        first_beat=first_beat, phase=phase)

    def horizon_planes(self, descriptor, cycle):
        """Planes with credit for a refused head that were booked to the horizon."""
        planes = set()
        for plane in range(PLANES):
            if self.credit(descriptor.dest, plane) < descriptor.beats:
                continue
            start = min(self.phase_start(descriptor, plane, phase, cycle + DECISION_LEAD)[0]
                        for phase in (0, 1))
            if start - (cycle + DECISION_LEAD) >= HORIZON:
                planes.add(plane)
        return planes

    # Heads refused REFUSAL_HOLD times take the hold in turn from the slice
    # after the last holder. A holder gives it up after HOLD_LIMIT cycles
    # when another head waits.
    def pass_hold(self, cycle):
        waiting = [index for index in range(SLICES) if self.refusals[index] >= REFUSAL_HOLD
                   and (self.hold is None or self.hold[0] != index)]
        if self.hold is not None and waiting and cycle - self.hold_start >= HOLD_LIMIT:
            self.hold = None
            self.hold_planes = set()
        if self.hold is not None or not waiting:
            return
        for step in range(1, SLICES + 1):
            index = (self.last_holder + step) % SLICES
            if index in waiting:
                self.hold = (index, self.queues[index][0].dest)
                self.hold_start = cycle
                self.last_holder = index
                return

    def busy(self, slice_index, cycle):
        """The outcome of an attempt is registered at the end of its c4."""
        return any(attempt is not None and attempt.slice == slice_index
                   for attempt in (self.attempts.get(cycle), self.attempts.get(cycle - 1)))

    def blocked(self, head, cycle):
        in_issue = self.attempts.get(cycle)
        in_choice = self.attempts.get(cycle - 1)
        if in_issue is not None and in_issue.dest == head.dest:
            return True
        # the c4 decision's write lands at the edge at which this read would be sampled
        if in_choice is not None and in_choice.dest >> 2 == head.dest >> 2:
            return True
        if any(entry.dest >> 1 == head.dest >> 1 for entry in self.aged_returns()):
            return True
        if self.hold is not None and self.hold[0] != head.slice and self.hold[1] == head.dest:
            return True
        if self.guarding and self.guarded(head):
            return True
        return False

    # A head refused REFUSAL_HOLD times keeps the credit of its destination
    # even after it gives up the hold, so that short frames of other slices
    # cannot take every return. Heads refused as often are left to the hold.
    def guarded(self, head):
        if self.refusals[head.slice] >= REFUSAL_HOLD:
            return False
        return any(self.refusals[index] >= REFUSAL_HOLD and self.queues[index][0].dest == head.dest
                   for index in range(SLICES) if index != head.slice)

    def arbitrate(self, cycle):
        """Arbitration in cycle t gives the attempt whose read is at the pins in t + 1."""
        waiting = []
        for step in range(1, SLICES + 1):
            slice_index = (self.last_served + step) % SLICES
            queue = self.queues[slice_index]
            if (not queue or queue[0].sent + DESC_TO_ARBITRATION > cycle
                    or self.busy(slice_index, cycle)):
                self.reached[slice_index] = None
                continue
            if self.reached[slice_index] is None:
                self.reached[slice_index] = cycle
            waiting.append((self.reached[slice_index], step, slice_index))
        for _, _, slice_index in sorted(waiting):
            head = self.queues[slice_index][0]
            if self.blocked(head, cycle):
                continue
            self.last_served = slice_index
            self.reached[slice_index] = None
            self.attempts[cycle + 1] = head
            return

    def write_returns(self, cycle):
        read = self.attempts.get(cycle)
        read_word = read.dest >> 1 if read is not None else None
        debit = self.debits.get(cycle)
        for sram in range(PLANES // 2):
            debit_word = debit[1] if debit is not None and debit[0] == sram else None
            best = None
            for plane in (2 * sram, 2 * sram + 1):
                queue = self.returns[plane]
                if not queue or queue[0].arrival + self.credit_latency > cycle:
                    continue
                word = queue[0].dest >> 1
                if debit_word is not None:
                    allowed = word == debit_word
                else:
                    allowed = word != read_word
                if allowed and (best is None or queue[0].wait > self.returns[best][0].wait):
                    best = plane
            for plane in (2 * sram, 2 * sram + 1):
                queue = self.returns[plane]
                if not queue or queue[0].arrival + self.credit_latency > cycle:
                    continue
                if plane == best:
                    word = queue[0].dest >> 1
                    if debit_word is not None and word != debit_word:
                        raise AssertionError(f"two words written on credit SRAM {sram} in cycle {cycle}")
                    if word == read_word and debit_word is None:
                        raise AssertionError(f"credit SRAM {sram} word {word} read and written at one edge")
                    entry = queue.popleft()
                    self.limit[entry.dest][plane] = entry.limit
                    self.return_waits.append(entry.wait)
                else:
                    queue[0].wait += 1
                    if queue[0].wait >= RETURN_INTERVAL:
                        raise AssertionError(f"credit return on plane {plane} waited {queue[0].wait} cycles")

    def step(self, cycle):
        """Cycle u decides for the attempt whose read was at the pins in u - 1."""
        decision = None
        attempt = self.attempts.get(cycle - 1)
        if attempt is not None:
            decision = self.decide(attempt, cycle)
        if self.sharing:
            self.pass_hold(cycle)
        self.write_returns(cycle)
        self.debits.pop(cycle, None)
        self.arbitrate(cycle)
        self.attempts.pop(cycle - 1, None)
        return decision, attempt


class FasModel:
    """Slices and scheduler, stepped once a cycle."""

    def __init__(self, contexts=16, timeout=TIMEOUT_RESET, weights=None,
                 close_to_desc=1, credit_latency=2, release=RELEASES[-1]):
        if not 16 <= contexts <= 48:
            raise ValueError("CONTEXTS must lie between 16 and 48")
        if release not in RELEASES:
            raise ValueError(f"release must be one of {', '.join(RELEASES)}")
        self.release = release
        version = tuple(int(part) for part in release.split("."))
        self.has_status = version >= (2, 2)
        self.timeout = timeout
        self.slices = [Slice(index, contexts, close_to_desc) for index in range(SLICES)]
        self.scheduler = Scheduler(weights or [0] * PLANES, credit_latency,
                                   sharing=version >= (2, 3), guarding=version >= (2, 4))
        self.cycle = 0
        self.frames = []
        self.decisions = []
        self.pending = {}
        self.credit_ready = [True] * PLANES
        self.credit_taken = 0
        self.latencies = []
        self.plane_frames = [0] * PLANES
        self.plane_frames_due = collections.defaultdict(list)
        self.bus_error = 0
        self.bus_error_due = {}
        for slice_model in self.slices:
            slice_model.update_ready()

    def host_ready(self, port):
        return self.slices[port].ready

    def step(self, host=None, credit=None):
        """Advance one cycle. host[n] is a Beat or None, credit[p] a (dest, limit) pair or None.

        Returns the host and credit transfers that were taken in this cycle.
        """
        cycle = self.cycle
        host = host or [None] * SLICES
        credit = credit or [None] * PLANES
        taken_host = [False] * SLICES
        taken_credit = [False] * PLANES

        # credit intake
        for plane in range(PLANES):
            if credit[plane] is not None and self.credit_ready[plane]:
                dest, limit = credit[plane]
                self.scheduler.returns[plane].append(CreditReturn(dest=dest, limit=limit % 256,
                                                                  arrival=cycle))
                taken_credit[plane] = True
                self.credit_taken += 1

        # host ports and framing
        for index, slice_model in enumerate(self.slices):
            slice_model.release_slots(cycle)
            if host[index] is not None and slice_model.ready:
                slice_model.host_beat(host[index], cycle)
                taken_host[index] = True
            slice_model.timeouts(cycle, self.timeout)

        # descriptors leave the slices
        for slice_model in self.slices:
            descriptor = slice_model.next_descriptor(cycle)
            if descriptor is not None:
                self.scheduler.queues[slice_model.index].append(descriptor)

        # scheduler
        decision, descriptor = self.scheduler.step(cycle)
        if decision is not None:
            self.record(decision, descriptor)

        # registered readies for the next cycle
        for slice_model in self.slices:
            slice_model.update_ready()
        for plane in range(PLANES):
            self.credit_ready[plane] = len(self.scheduler.returns[plane]) < CREDIT_QUEUE
        self.cycle += 1

        # plane frame counters and the bus error flag, as held in the new cycle
        for plane in self.plane_frames_due.pop(self.cycle, []):
            self.plane_frames[plane] = (self.plane_frames[plane] + 1) & COUNTER_MASK
        if self.cycle in self.bus_error_due:
            self.bus_error = self.bus_error_due.pop(self.cycle)
        return taken_host, taken_credit

    def read_register(self, offset):
        """Value returned by a read of the register map whose wait state is the current cycle.

        Only ID, PLANE_FRAMES and STATUS are modelled.
        """
        if offset == ID:
            return ID_VALUES[self.release]
        if offset % 4 == 0 and PLANE_FRAMES <= offset < PLANE_FRAMES + 4 * PLANES:
            return self.plane_frames[(offset - PLANE_FRAMES) // 4]
        if offset == STATUS:
            return self.bus_error if self.has_status else 0
        raise ValueError(f"register offset 0x{offset:03x} is not in the model")

    def data_phase(self, address, write, size=2, data=0):
        """A transfer of the management bus whose data phase starts in the current cycle.

        size is hsize (2 for 32 bits), and only bits 11:0 of the address are
        decoded. A refused transfer's ERROR response starts here, and it sets the
        bus error flag at the end of this cycle. A write of 1 to STATUS bit 0
        clears the flag at the same edge. Writes to TIMEOUT and WEIGHT are not
        modelled, and the other registers ignore writes. Returns True for an
        ERROR response.
        """
        offset = address % 0x1000
        refused = size != 2 or offset % 4 != 0 or offset >= MAP_END
        if write and not refused and (offset == TIMEOUT or WEIGHT <= offset < WEIGHT + 4 * PLANES):
            raise ValueError(f"writes to offset 0x{offset:03x} are not in the model")
        if self.cycle + 1 in self.bus_error_due:
            raise ValueError(f"two data phases start in cycle {self.cycle}")
        value = self.bus_error
        if refused:
            value = 1
        elif write and offset == STATUS and data & 1 and self.has_status:
            value = 0
        self.bus_error_due[self.cycle + 1] = value
        return refused

    def record(self, decision, descriptor):
        slice_model = self.slices[decision.slice]
        header = encode_header(decision.seq, descriptor.dest, descriptor.beats,
                               decision.slice, descriptor.packets)
        frame = Frame(slice=decision.slice, plane=decision.plane, start=decision.first_beat,
                      seq=decision.seq, dest=descriptor.dest, beats=descriptor.beats,
                      packets=descriptor.packets, payload=descriptor.payload, header=header,
                      decided=decision.cycle, descriptor_sent=descriptor.sent)
        if decision.first_beat % 2 != decision.phase:
            raise AssertionError("first beat off its phase")
        if not MIN_START <= decision.start < MIN_START + HORIZON:
            raise AssertionError(f"dec_start {decision.start} out of range")
        slice_model.send(descriptor.slot, decision.first_beat, descriptor.beats, descriptor.half)
        self.latencies.append(decision.cycle + 3 - descriptor.sent)
        self.decisions.append(decision)
        self.frames.append(frame)
        counted = decision.first_beat + PLANE_PORT_DELAY + PLANE_FRAMES_DELAY
        self.plane_frames_due[counted].append(decision.plane)

    def run_until_idle(self, limit=10000):
        for _ in range(limit):
            if self.idle():
                return
            self.step()
        raise RuntimeError("model did not drain")

    def idle(self):
        scheduler = self.scheduler
        return (all(not slice_model.closed and slice_model.packet is None
                    for slice_model in self.slices)
                and all(not queue for queue in scheduler.queues)
                and not scheduler.attempts
                and all(not queue for queue in scheduler.returns)
                and not self.plane_frames_due
                and not self.bus_error_due)

    def flush_open_frames(self):
        """Let every open frame time out and every frame be decided."""
        for _ in range(self.timeout + 2):
            self.step()
        self.run_until_idle()

    def plane_beats(self):
        """Cycles at which each plane carries a beat, as seen at the slices' beat pins."""
        beats = collections.defaultdict(list)
        for frame in self.frames:
            for index in range(frame.beats):
                beats[frame.plane].append(frame.start + 2 * index)
        return beats


# command line

def parse_stimulus(lines):
    packets = collections.defaultdict(list)
    credits = collections.defaultdict(list)
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        cycle = int(fields[0])
        kind = fields[1]
        values = dict(field.split("=", 1) for field in fields[2:])
        if kind == "packet":
            packet = Packet(dest=int(values["dest"]), beats=int(values["beats"]),
                            len=int(values["len"]) if "len" in values else None)
            packets[int(values["port"])].append((cycle, packet))
        elif kind == "credit":
            credits[int(values["plane"])].append((cycle, int(values["dest"]), int(values["limit"])))
        else:
            raise ValueError(f"line {number}: unknown event {kind!r}")
    return packets, credits


def run_stimulus(model, packets, credits, drain=True):
    streams = {port: collections.deque() for port in range(SLICES)}
    for port in range(SLICES):
        for cycle, packet in sorted(packets[port], key=lambda item: item[0]):
            for beat in packet.beat_list():
                streams[port].append((cycle, beat))
    returns = {plane: collections.deque(sorted(credits[plane])) for plane in range(PLANES)}
    while any(streams.values()) or any(returns.values()):
        host = [None] * SLICES
        for port in range(SLICES):
            if streams[port] and streams[port][0][0] <= model.cycle:
                host[port] = streams[port][0][1]
        credit = [None] * PLANES
        for plane in range(PLANES):
            if returns[plane] and returns[plane][0][0] <= model.cycle:
                credit[plane] = returns[plane][0][1:]
        taken_host, taken_credit = model.step(host, credit)
        for port in range(SLICES):
            if taken_host[port]:
                streams[port].popleft()
        for plane in range(PLANES):
            if taken_credit[plane]:
                returns[plane].popleft()
    if drain:
        model.flush_open_frames()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the FAS reference model on a stimulus file.")
    parser.add_argument("stimulus", help="stimulus file, or - for standard input")
    parser.add_argument("--contexts", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=TIMEOUT_RESET)
    parser.add_argument("--weight", type=int, nargs=PLANES, default=[0] * PLANES)
    args = parser.parse_args(argv)
    stream = sys.stdin if args.stimulus == "-" else open(args.stimulus)
    with stream:
        packets, credits = parse_stimulus(stream)
    model = FasModel(contexts=args.contexts, timeout=args.timeout, weights=args.weight)
    run_stimulus(model, packets, credits)
    print("# first_beat plane slice seq dest beats header")
    for frame in sorted(model.frames, key=lambda frame: (frame.start, frame.plane)):
        print(f"{frame.start} {frame.plane} {frame.slice} {frame.seq} {frame.dest} "
              f"{frame.beats} 0x{frame.header:016x}")
    print(f"# decisions {model.scheduler.decisions} refusals {model.scheduler.refused} "
          f"errors {sum(slice_model.errors for slice_model in model.slices)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
