#!/usr/bin/env python3
"""Writes the slice testbench's scripts into tests/cases/slice from the reference model.

Each script is a list of 576-bit words for $readmemh: operation [575:568],
argument a [567:536], argument b [535:512] and payload [511:0].
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tbm_model as tbm  # noqa: E402

OP_FRAME = 0x01
OP_IDLE = 0x02
OP_RING = 0x03
OP_WAIT_READY = 0x04
OP_REC_READY = 0x05
OP_DRAIN = 0x06
OP_WINDOW_START = 0x07
OP_WINDOW_END = 0x08
OP_RESET = 0x09
OP_EXPECT = 0x0A
OP_LATENCY = 0x0B
OP_RESET_IN_WRITE = 0x0C
OP_GAPS = 0x0D
OP_CONFIG = 0x0E
OP_PAUSE = 0x0F
OP_END = 0x10
OP_TALLY_START = 0x11
OP_RING_LATER = 0x12
OP_TALLY_END = 0x13

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2
READY_UNTIL_STALL = 3
READY_TOGGLE = 4

CLK_RESET_CYCLES = 16
RING_RESET_CYCLES = 4

# clk cycles for 3 ring_clk cycles, the wait before the first flit after ring_rst_n
RING_SETTLE_CYCLES = 13

ANY_STATUS = 0xF


def status_set(*statuses):
    return sum(1 << s for s in statuses)


def word(op, a=0, b=0, payload=0):
    return (op << 568) | ((a & 0xFFFFFFFF) << 536) | ((b & 0xFFFFFF) << 512) | payload


class Words(list):
    """Script words; every operation but a frame lets the frame path run dry."""

    def __init__(self, model, first):
        super().__init__([first])
        self.model = model

    def append(self, value):
        if value >> 568 not in (OP_FRAME, OP_EXPECT, OP_LATENCY, OP_WINDOW_START, OP_WINDOW_END, OP_RING_LATER):
            self.model.advance(64)
        super().append(value)


class Script:
    def __init__(self, name, model, watchdog_us, seed):
        self.name = name
        self.model = model
        self.words = Words(model, word(OP_CONFIG, watchdog_us))
        self.sequence = 0
        self.stamp = 100
        self.tag = 0x5A
        self.random = random.Random(seed)
        self.notes = []

    # frames

    def frame(self, aw=None, ar=None, w=None, r=None, b=None, gap=0, tag=None, stamp=None, op=OP_FRAME,
              latency_limit=0, junk=False):
        if stamp is not None:
            self.stamp = stamp
        frame = tbm.Frame(tag=self.tag if tag is None else tag, stamp=self.stamp,
                          aw=aw, ar=ar, w=w, r=r, b=b)
        self.stamp = (self.stamp + 1) & tbm.MASK32
        if op == OP_LATENCY:
            self.drain(4)
        self.model.advance(gap)
        for record in self.model.frame(frame):
            self.words.append(word(OP_EXPECT, payload=record.pack()))
        value = frame.pack()
        if junk:
            # fields of a channel whose valid bit is low must be ignored
            for channel, low, high in (("aw", 41, 104), ("ar", 106, 169), ("w", 171, 315),
                                       ("r", 317, 454), ("b", 456, 464)):
                if getattr(frame, channel) is None:
                    value |= self.random.getrandbits(high - low + 1) << low
            value |= self.random.getrandbits(47) << 465
        a = latency_limit if op == OP_LATENCY else gap
        self.words.append(word(op, a, 0, value))
        return frame

    def idle(self, cycles):
        self.words.append(word(OP_IDLE, cycles))

    def pause(self, cycles):
        self.words.append(word(OP_PAUSE, cycles))

    def gaps(self, percent, longest):
        self.words.append(word(OP_GAPS, percent, longest))

    def rec_ready(self, mode, after=READY_HIGH):
        self.words.append(word(OP_REC_READY, mode, after))

    def drain(self, idle=32):
        self.words.append(word(OP_DRAIN, idle))

    def window_start(self):
        self.words.append(word(OP_WINDOW_START))

    def window_end(self, minimum, label=0):
        self.words.append(word(OP_WINDOW_END, minimum, label))

    # ring

    def ring(self, kind, address, data=0, allowed=None, expect=None, alternative=None, optional=False,
             node=1, forward=False, unchanged=False, busy_header=None, after_ring_reset=False, later=None):
        self.sequence = (self.sequence + 1) & 0xFF
        header = (kind << 14) | ((node & 0xF) << 10) | self.sequence
        if expect is None:
            expect = 0
            check = 0
        else:
            check = 1
        if alternative is None:
            alternative = expect
        payload = header | (address << 16) | (data << 32) | (expect << 64) | (alternative << 96)
        payload |= (allowed if allowed is not None else status_set(tbm.STATUS_OKAY)) << 128
        payload |= check << 132 | int(optional) << 133 | int(forward) << 134 | int(unchanged) << 153
        payload |= int(after_ring_reset) << 154
        if busy_header is not None:
            payload |= 1 << 135 | busy_header << 136
        if later is not None:
            # started that many clk cycles on, while the frames that follow keep flowing
            self.words.append(word(OP_RING_LATER, later, payload=payload))
        else:
            self.words.append(word(OP_RING, payload=payload))

    def write(self, address, data, **options):
        status = self.model.register_write(address, data)
        if "allowed" not in options:
            options["allowed"] = status_set(status)
        self.ring(tbm.RING_WRITE, address, data, **options)

    def read(self, address, **options):
        status, data = self.model.register_read(address)
        if "allowed" not in options:
            options["allowed"] = status_set(status)
        if status == tbm.STATUS_OKAY and "expect" not in options:
            options["expect"] = data
        self.ring(tbm.RING_READ, address, **options)

    def tally_start(self):
        self.words.append(word(OP_TALLY_START))

    def tally_end(self, beats):
        self.words.append(word(OP_TALLY_END, beats))

    def wait_ready(self, mask):
        self.words.append(word(OP_WAIT_READY, mask))

    def load_microcode(self, engine, words=None):
        words = words or tbm.default_microcode()
        for address in tbm.reachable_microcode_addresses():
            self.write(tbm.REG_MICROCODE + 0x40 * engine + address, words[address])

    def configure(self, mask=None, microcode=None):
        mask = (1 << self.model.engines) - 1 if mask is None else mask
        for engine in range(self.model.engines):
            self.load_microcode(engine, microcode)
        self.enable(mask)

    def enable(self, mask):
        self.write(tbm.REG_ENGINE_ENABLE, mask)
        self.wait_ready(mask)

    def counters(self):
        for address in (tbm.REG_ID, tbm.REG_ENGINE_ENABLE, tbm.REG_ENGINE_READY, tbm.REG_FRAMES,
                        tbm.REG_RECORDS, tbm.REG_DROPPED_BEATS, tbm.REG_SIG_DROPPED):
            self.read(address)
        for index in range(4 * self.model.engines):
            self.read(tbm.REG_ENGINE_COUNT + index)

    # resets

    def reset(self, clk_cycles=0, ring_cycles=0, background=False):
        flags = (1 if clk_cycles else 0) | int(background) << 1
        self.words.append(word(OP_RESET, clk_cycles, ring_cycles, flags))
        if clk_cycles:
            self.model.reset_clk()

    def reset_in_write(self, offset, address, old, new, clk=False, ring=False):
        self.sequence = (self.sequence + 1) & 0xFF
        header = (tbm.RING_WRITE << 14) | (1 << 10) | self.sequence
        payload = header | (address << 16) | (new << 32)
        payload |= status_set(tbm.STATUS_OKAY, tbm.STATUS_RESET) << 128
        payload |= 1 << 133
        payload |= int(clk) << 480 | int(ring) << 481
        self.words.append(word(OP_RESET_IN_WRITE, offset, 0, payload))
        if clk:
            self.model.reset_clk()

    def end(self):
        self.drain(64)
        self.counters()
        self.words.append(word(OP_END))

    def save(self, folder):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write(f"// generated by model/slice_cases.py: run {self.name}\n")
            for note in self.notes:
                handle.write(f"// {note}\n")
            for value in self.words:
                handle.write(f"{value:0144x}\n")
        return len(self.words)


# legal AXI4 traffic

class Write:
    def __init__(self, request, beats):
        self.request = request
        self.beats = beats
        self.sent = 0
        self.last_frame = None


class Read:
    def __init__(self, request, beats):
        self.request = request
        self.beats = beats
        self.sent = 0


class Bus:
    """Keeps one bus legal: W in AW order, responses after their requests, in order per id."""

    def __init__(self, script, engines):
        self.script = script
        self.random = script.random
        self.engines = engines
        self.writes = []
        self.reads = []
        self.frame_index = 0
        self.address = 0x1000_0000

    def next_address(self):
        self.address = (self.address + 0x40 + self.random.randrange(0, 0x1000, 0x10)) & 0xFFFFFFF0
        return self.address

    def data(self):
        return self.random.getrandbits(128)

    def new_write(self, id_value, length=0, strobes=False, burst=1, lock=0, size=4):
        beats = []
        for index in range(length + 1):
            strb = self.random.getrandbits(16) if strobes else 0xFFFF
            beats.append(tbm.WBeat(self.data(), strb, int(index == length)))
        request = tbm.Request(id_value, self.next_address(), length, size, burst, lock,
                              cache=self.random.randrange(16), prot=self.random.randrange(8),
                              qos=self.random.randrange(16))
        write = Write(request, beats)
        self.writes.append(write)
        return write

    def new_read(self, id_value, length=0, responses=None, burst=1, lock=0, size=4):
        beats = []
        for index in range(length + 1):
            resp = responses[index] if responses else 0
            beats.append(tbm.RBeat(id_value, self.data(), resp, int(index == length)))
        request = tbm.Request(id_value, self.next_address(), length, size, burst, lock,
                              cache=self.random.randrange(16), prot=self.random.randrange(8),
                              qos=self.random.randrange(16))
        read = Read(request, beats)
        self.reads.append(read)
        return read

    def next_w(self):
        for write in self.writes:
            if write.sent < len(write.beats):
                return write
        return None

    def take_w(self):
        write = self.next_w()
        if write is None:
            return None
        beat = write.beats[write.sent]
        write.sent += 1
        if write.sent == len(write.beats):
            write.last_frame = self.frame_index
        return beat

    def b_candidates(self):
        """Writes whose B may go now: burst done in an earlier frame, oldest of its id."""
        seen = set()
        result = []
        for write in self.writes:
            id_value = write.request.id
            if id_value in seen:
                continue
            seen.add(id_value)
            if write.last_frame is not None and write.last_frame < self.frame_index:
                result.append(write)
        return result

    def take_b(self, write, resp=0):
        self.writes.remove(write)
        return tbm.BBeat(write.request.id, resp)

    def r_candidates(self):
        """Reads whose next beat may go now: the oldest read of its id, not issued in this frame."""
        seen = set()
        result = []
        for read in self.reads:
            id_value = read.request.id
            if id_value in seen:
                continue
            seen.add(id_value)
            if getattr(read, "issued", self.frame_index) < self.frame_index:
                result.append(read)
        return result

    def take_r(self, read):
        beat = read.beats[read.sent]
        read.sent += 1
        if read.sent == len(read.beats):
            self.reads.remove(read)
        return beat

    def send(self, aw=None, ar=None, w=None, r=None, b=None, **options):
        if aw is not None and hasattr(aw, "request"):
            aw.issued = self.frame_index
            aw = aw.request
        if ar is not None and hasattr(ar, "request"):
            ar.issued = self.frame_index
            ar = ar.request
        frame = self.script.frame(aw=aw, ar=ar, w=w, r=r, b=b, **options)
        self.frame_index += 1
        return frame

    def engine(self, id_value):
        return id_value % self.engines

    def id_in(self, engine, rows=32):
        return engine + self.engines * self.random.randrange(rows)


def random_traffic(bus, frames, max_writes=20, max_reads=30, write_lengths=(0, 1, 2),
                   read_lengths=(0, 1, 2, 3, 4), strobes=True, spread=True, rows=32):
    """Frames with up to one beat of every channel, each in its own engine."""
    n = bus.engines
    for _ in range(frames):
        used = set()
        b = r = aw = ar = None
        candidates = bus.b_candidates()
        bus.random.shuffle(candidates)
        for write in candidates:
            if bus.engine(write.request.id) not in used:
                used.add(bus.engine(write.request.id))
                b = bus.take_b(write, bus.random.choice((0, 0, 0, 1, 2, 3)))
                break
        candidates = bus.r_candidates()
        bus.random.shuffle(candidates)
        for read in candidates:
            if not spread or bus.engine(read.request.id) not in used:
                used.add(bus.engine(read.request.id))
                r = bus.take_r(read)
                break
        free = [e for e in range(n) if e not in used] if spread else list(range(n))
        bus.random.shuffle(free)
        unfinished = sum(1 for write in bus.writes if write.sent < len(write.beats))
        if free and len(bus.writes) < max_writes and unfinished < 12:
            aw = bus.new_write(bus.id_in(free.pop(), rows), bus.random.choice(write_lengths), strobes,
                               burst=bus.random.choice((0, 1, 2)), lock=bus.random.choice((0, 0, 0, 1)))
        if free and len(bus.reads) < max_reads:
            ar = bus.new_read(bus.id_in(free.pop(), rows), bus.random.choice(read_lengths),
                              [bus.random.choice((0, 0, 1, 2, 3)) for _ in range(8)],
                              burst=bus.random.choice((0, 1, 2)), lock=bus.random.choice((0, 0, 0, 1)))
        w = bus.take_w() if aw is not None or bus.next_w() is not None else None
        bus.send(aw=aw, ar=ar, w=w, r=r, b=b)


def finish_traffic(bus, limit=4000):
    """Sends the remaining W beats and responses, one engine per channel and frame."""
    for _ in range(limit):
        if not bus.writes and not bus.reads:
            return
        used = set()
        b = r = None
        for write in bus.b_candidates():
            used.add(bus.engine(write.request.id))
            b = bus.take_b(write)
            break
        for read in bus.r_candidates():
            if bus.engine(read.request.id) not in used:
                r = bus.take_r(read)
                break
        w = bus.take_w()
        bus.send(w=w, r=r, b=b)
    raise RuntimeError("traffic did not finish")


def new_case(name, watchdog_us, seed, engines):
    model = tbm.SliceModel(engines=engines)
    script = Script(name, model, watchdog_us, seed)
    script.reset(CLK_RESET_CYCLES * 2, RING_RESET_CYCLES * 2)
    script.drain(4)
    return script, Bus(script, engines)


# runs

def case_workload(seed, engines):
    script, bus = new_case("workload", 400, seed, engines)
    script.read(tbm.REG_ID)
    script.configure()

    # bursts of one to eight beats, the figure of the slice
    random_traffic(bus, 300, write_lengths=range(8), read_lengths=range(8))
    script.window_start()
    random_traffic(bus, 2000, write_lengths=range(8), read_lengths=range(8))
    script.window_end(1000)

    # bursts of one to three and one to five beats, nearly a record every frame; no goal
    script.window_start()
    random_traffic(bus, 600)
    script.window_end(0, label=2)
    finish_traffic(bus)
    script.end()
    return script


def case_single_beat(seed, engines):
    script, bus = new_case("single_beat", 300, seed, engines)
    script.configure()

    # single-beat writes over every engine, B two frames behind in another engine
    frames = 1200
    for index in range(frames):
        engine = index % engines
        write = bus.new_write(bus.id_in(engine), 0, strobes=True)
        b = None
        for candidate in bus.b_candidates():
            if bus.engine(candidate.request.id) != engine:
                b = bus.take_b(candidate)
                break
        bus.send(aw=write, w=bus.take_w(), b=b)
        if index == 200:
            script.window_start()
        if index == 1199:
            script.window_end(1000)
    finish_traffic(bus)
    script.drain()

    # back-to-back AW and W into one engine, no response in between
    script.window_start()
    for index in range(100):
        write = bus.new_write(engines * (index % 32), 0, strobes=True)
        bus.send(aw=write, w=bus.take_w())
    script.window_end(1000, label=1)
    finish_traffic(bus)
    script.end()
    return script


def case_full_frames(seed, engines):
    script, bus = new_case("full_frames", 300, seed, engines)
    script.configure()
    if engines >= 4:
        full_frames_four(script, bus, engines)
    else:
        full_frames_few(script, bus, engines)
    finish_traffic(bus)
    script.end()
    return script


def full_frames_four(script, bus, engines):
    # AW, AR, R, B and WLAST in every frame, each in its own engine. Each R is the
    # first beat of a two-beat read, so only the B completes and the slice sees one
    # record a frame. Distinct ids bound this to 32 reads an engine.
    reads_by_engine = {e: [] for e in range(engines)}
    writes = []
    for index in range(32 * 4):
        aw_engine = index % 4
        b_engine = (index - 2) % 4
        ar_engine = (index + 1) % 4
        r_engine = (index + 3) % 4
        aw = bus.new_write(bus.id_in(aw_engine), 0, strobes=True)
        writes.append(aw)
        b = bus.take_b(writes.pop(0)) if index >= 2 else None
        ar = bus.new_read(ar_engine + engines * (index // 4), 1)
        reads_by_engine[ar_engine].append(ar)
        r = None
        waiting = [read for read in reads_by_engine[r_engine] if read.sent == 0]
        if waiting and getattr(waiting[0], "issued", index) < index:
            r = bus.take_r(waiting[0])
        bus.send(aw=aw, ar=ar, w=bus.take_w(), r=r, b=b)
        if index == 4:
            script.window_start()
    script.window_end(1000)


def full_frames_few(script, bus, engines):
    # One beat in every engine and a WLAST in every frame: a single-beat AW in one
    # engine, and a B, an AR or an R in turn in the other. The AWs outrun their
    # Bs, so the window stops before the context stores fill.
    writes = []
    reads = []
    for index in range(180):
        aw_engine = index % engines
        other = (index + 1) % engines
        aw = bus.new_write(bus.id_in(aw_engine), 0, strobes=True)
        b = ar = r = None
        turn = index % 3
        if turn == 0:
            candidates = [w for w in bus.b_candidates() if bus.engine(w.request.id) == other]
            if candidates:
                b = bus.take_b(candidates[0])
        elif turn == 1:
            ar = bus.new_read(bus.id_in(other), 1)
            reads.append(ar)
        else:
            candidates = [read for read in bus.r_candidates() if bus.engine(read.request.id) == other]
            if candidates:
                r = bus.take_r(candidates[0])
        bus.send(aw=aw, ar=ar, w=bus.take_w(), r=r, b=b)
        if index == 12:
            script.window_start()
    script.window_end(1000)


def fill(bus, engine, count, rows=(1, 31)):
    """Single-beat reads into one engine, one a frame, on rows other than row 0."""
    reads = []
    for index in range(count):
        row = rows[0] + index % (rows[1] - rows[0] + 1)
        read = bus.new_read(engine + bus.engines * row, 0)
        bus.send(ar=read)
        reads.append(read)
    return reads


def respond(bus, read=None, write=None, resp=0, **options):
    """Sends the next beat of one read and the B of one write in a frame."""
    r = bus.take_r(read) if read is not None else None
    b = bus.take_b(write, resp) if write is not None else None
    bus.send(r=r, b=b, **options)
    return r, b


def case_record_pressure(seed, engines):
    script, bus = new_case("record_pressure", 400, seed, engines)
    script.configure()
    script.rec_ready(READY_RANDOM)
    contexts = bus_contexts(script)
    others = list(range(1, engines))

    # reads and writes on the other engines, to complete later
    for index in range(40):
        engine = others[index % len(others)]
        read = bus.new_read(engine + engines * (index % 32), 0)
        write = bus.new_write(engine + engines * ((index + 16) % 32), 0, strobes=True)
        bus.send(aw=write, ar=read, w=bus.take_w())

    # both context stores of engine 0 full
    for index in range(contexts // 2):
        read = bus.new_read(engines * (index % 32), 0)
        write = bus.new_write(engines * ((index + 7) % 32), 0)
        bus.send(aw=write, ar=read, w=bus.take_w())

    # overflow records of AW and AR beside RLAST and B in every frame
    for index in range(40):
        aw = bus.new_write(engines * (index % 32), 0)
        ar = bus.new_read(engines * ((index + 3) % 32), 0)
        reads = [r for r in bus.r_candidates() if bus.engine(r.request.id) != 0]
        writes = [w for w in bus.b_candidates() if bus.engine(w.request.id) != 0]
        r = bus.take_r(reads[0]) if reads else None
        b = bus.take_b(writes[0]) if writes else None
        bus.send(aw=aw, ar=ar, w=bus.take_w(), r=r, b=b)
    finish_traffic(bus)
    script.drain()

    # record port held low until the buffer and the lanes are full, then RLAST and B in every frame
    for index in range(100):
        read = bus.new_read(index % engines + engines * (index // engines % 32), 0)
        write = bus.new_write((index + 1) % engines + engines * (index // engines % 32), 0)
        bus.send(aw=write, ar=read, w=bus.take_w())
    script.drain()
    script.rec_ready(READY_UNTIL_STALL, READY_RANDOM)
    for index in range(100):
        write = bus.b_candidates()[0]
        b = bus.take_b(write)
        read = next(r for r in bus.r_candidates() if bus.engine(r.request.id) != bus.engine(b.id))
        bus.send(r=bus.take_r(read), b=b)
    finish_traffic(bus)
    script.drain()
    script.rec_ready(READY_TOGGLE)
    random_traffic(bus, 300)
    finish_traffic(bus)
    script.rec_ready(READY_HIGH)
    script.end()
    return script


def bus_contexts(script):
    return script.model.contexts


def case_overflow(seed, engines):
    script, bus = new_case("overflow", 400, seed, engines)
    script.configure()
    contexts = bus_contexts(script)

    # A takes the last entry, B overflows, an entry frees, C is allocated; then A, B and C respond
    others = fill(bus, 0, contexts - 1)
    a = bus.new_read(0, 1)
    bus.send(ar=a)
    b = bus.new_read(0, 0)
    bus.send(ar=b)
    respond(bus, read=others.pop(0))
    c = bus.new_read(0, 2)
    bus.send(ar=c, gap=16)
    for read in (a, a, b, c, c, c):
        respond(bus, read=read)
    finish_traffic(bus)
    script.drain()

    # a write overflows while its burst is under way; a later write on its row is tracked,
    # and the B of the lost write comes while its W-done may still be queued
    others = fill(bus, 1, contexts - 1)
    first = bus.new_write(1, 0, strobes=True)
    bus.send(aw=first, w=bus.take_w())
    lost = bus.new_write(1, 1, strobes=True)
    bus.send(aw=lost, w=bus.take_w())
    respond(bus, write=first)
    respond(bus, read=others.pop(0))
    later = bus.new_write(1, 0, strobes=True)
    bus.send(aw=later, w=bus.take_w(), gap=16)
    bus.send(w=bus.take_w(), b=bus.take_b(lost))
    respond(bus, write=later)
    finish_traffic(bus)
    script.drain()

    # a brief overflow on a row that takes a request every frame, with overlapping reads
    others = fill(bus, 2, contexts - 2)
    row_reads = []
    for index in range(12):
        read = bus.new_read(2, index % 3)
        gap = 0
        if index in (4, 6):
            respond(bus, read=others.pop(0))
            gap = 16
        bus.send(ar=read, gap=gap)
        row_reads.append(read)
    for read in row_reads:
        while read in bus.reads:
            other = others.pop(0) if others else None
            bus.send(r=bus.take_r(read), ar=None)
            if other is not None:
                respond(bus, read=other)
    finish_traffic(bus)
    script.drain()

    # every engine full, lost requests of both directions on many rows, then every response
    for engine in range(engines):
        fill(bus, engine, contexts)
    for index in range(24):
        write = bus.new_write(bus.id_in(index % engines), index % 2, strobes=True)
        read = bus.new_read(bus.id_in((index + 1) % engines), index % 3)
        bus.send(aw=write, ar=read, w=bus.take_w())
    finish_traffic(bus)
    script.drain()

    # an entry comes back three cycles after the response that freed it: requests
    # one frame behind the response, then in the response's own frame
    engine = engines - 1
    for same_frame in (False, True):
        others = fill(bus, engine, contexts)
        script.model.full_rate = True
        for index in range(4):
            if same_frame:
                bus.send(r=bus.take_r(others.pop(0)), ar=bus.new_read(engine, 0))
            else:
                respond(bus, read=others.pop(0))
                bus.send(ar=bus.new_read(engine, 0))
        script.model.full_rate = False
        finish_traffic(bus)
        script.drain()

    # the store refilled while the oldest entry frees every fourth frame, so that requests
    # take entries far below the highest one in use. The last entry is still tracked and
    # one request more overflows
    rows = 128 // engines
    for engine in range(engines):
        reads = []
        while len(reads) + 3 <= contexts:
            if reads:
                respond(bus, read=reads.pop(0))
            for _ in range(3):
                reads.append(bus.new_read(engine + engines * (len(bus.reads) % rows), 0))
                bus.send(ar=reads[-1])
        script.drain(4)
        while len(bus.reads) <= contexts:
            bus.send(ar=bus.new_read(engine + engines * (len(bus.reads) % rows), 0))
        finish_traffic(bus)
        script.drain()

    # sixteen lost writes on every write row of both full engines, with each row's AWs
    # ahead of its bursts. The count after the tail stops at 15, so the last B of a row
    # finds the row empty and gives an orphan
    queue = 16
    for engine in range(engines):
        fill(bus, engine, contexts)
    lost = [bus.new_write(engine + engines * row, 0, strobes=True)
            for row in range(rows) for engine in range(engines) for _ in range(queue)]
    for index in range(len(lost) + queue + 1):
        aw = lost[index] if index < len(lost) else None
        w = bus.take_w() if index >= queue else None
        candidates = [write for write in bus.b_candidates() if write in lost]
        b = bus.take_b(candidates[0]) if candidates else None
        bus.send(aw=aw, w=w, b=b)
    finish_traffic(bus)
    script.drain()
    unallocated_writes(script, bus, engines, contexts)
    popping_writes(script, bus, engines)
    script.end()
    return script


def reload(script, words):
    script.enable(0)
    for engine in range(script.model.engines):
        script.load_microcode(engine, words)
    script.enable((1 << script.model.engines) - 1)


def unallocated_writes(script, bus, engines, contexts):
    # AW words that count and do not allocate: one AW and its single-beat burst a frame,
    # and every frame must be taken at full rate
    words = tbm.default_microcode()
    for qualifier in range(8):
        words[tbm.microcode_address(tbm.CLASS_AW, qualifier)] = tbm.Microcode(count=1).pack()
    reload(script, words)
    script.window_start()
    for index in range(160):
        write = bus.new_write(bus.id_in(index % engines, rows=4), 0, strobes=True)
        bus.send(aw=write, w=bus.take_w())
    script.window_end(1000, label=2)
    finish_traffic(bus)
    script.drain()

    # FIXED bursts not allocated, the others tracked, mixed on each row: AWs ahead of
    # their bursts, then at random with the burst in the AW's frame or later. Every
    # tracked write's record carries its own signature
    words = tbm.default_microcode()
    for lock in (0, 1):
        words[tbm.microcode_address(tbm.CLASS_AW, lock << 2)] = tbm.Microcode(count=1).pack()
    reload(script, words)
    for engine in range(engines):
        shapes = ((1, 0), (0, 1), (1, 2), (0, 0), (0, 2), (2, 1), (1, 0), (0, 0), (2, 0))
        writes = [bus.new_write(engine + engines * 3, length, strobes=True, burst=burst, lock=index % 2)
                  for index, (burst, length) in enumerate(shapes)]
        for write in writes:
            bus.send(aw=write)
        while bus.next_w() is not None:
            bus.send(w=bus.take_w())
        for write in writes:
            respond(bus, write=write)
    random_traffic(bus, 400, max_writes=12, rows=2)
    finish_traffic(bus)
    script.drain()

    # 32 lost writes of one id ahead of their bursts in engine 0, whose store is full of
    # reads: 16 queued in the write tracker, 15 dropped and owed by the 16th, and the 32nd
    # in the frame of the first burst. The W pointer's skip count stops at 31, and the
    # W-done beyond it must be dropped, so that the writes of another id behind it and the
    # reads' responses still pass. Then tracked writes of the same id
    reload(script, tbm.default_microcode())
    reads = fill(bus, 0, contexts)
    lost = [bus.new_write(engines * 40, 0, strobes=True) for _ in range(32)]
    for write in lost[:-1]:
        bus.send(aw=write)
    bus.send(aw=lost[-1], w=bus.take_w())
    while bus.next_w() is not None:
        bus.send(w=bus.take_w())
    for write in lost:
        respond(bus, write=write)
    for _ in range(8):
        write = bus.new_write(engines * 41, 0, strobes=True)
        bus.send(aw=write, w=bus.take_w())
    for read in reads:
        respond(bus, read=read)
    finish_traffic(bus)
    script.drain(4)
    for _ in range(4):
        write = bus.new_write(engines * 40, 0, strobes=True)
        bus.send(aw=write, w=bus.take_w())
    finish_traffic(bus)
    script.drain()

    # in each engine, 24 lost writes of one id ahead of their bursts, the first burst,
    # then a tracked write of the id. Its W-done lands only after the other 23, so a
    # skip count held above 15 decides the signature in its record
    for engine in range(engines):
        reads = fill(bus, engine, contexts)
        id_value = engine + engines * 11
        lost = [bus.new_write(id_value, 0, strobes=True) for _ in range(24)]
        for write in lost:
            bus.send(aw=write)
        bus.send(w=bus.take_w(), r=bus.take_r(reads.pop(0)))
        script.drain(4)
        tracked = bus.new_write(id_value, 0, strobes=True)
        bus.send(aw=tracked)
        while bus.next_w() is not None:
            bus.send(w=bus.take_w())
        script.drain(4)
        for write in lost + [tracked]:
            respond(bus, write=write)
        for read in reads:
            respond(bus, read=read)
        finish_traffic(bus)
        script.drain()


def popping_microcode(exclusive_b_pops, wrap_alloc=False):
    """Exclusive writes traced at their AW, whose word pops and so allocates nothing."""
    words = tbm.default_microcode()
    for burst in range(4):
        words[tbm.microcode_address(tbm.CLASS_AW, 4 | burst)] = tbm.Microcode(
            alloc=int(wrap_alloc and burst == 2), pop=1, emit=1, emit_orphan=1, code=5, count=1).pack()
    if not exclusive_b_pops:
        words[tbm.microcode_address(tbm.CLASS_B, 1)] = tbm.Microcode(count=2).pack()
    return words


def idle(bus, frames):
    for _ in range(frames):
        bus.send()


def exclusive_pair(bus, id_value):
    # exclusive read, exclusive write traced at its AW, then a normal write of the id
    read = bus.new_read(id_value, 0, [1], lock=1)
    bus.send(ar=read)
    bus.send(r=bus.take_r(read))
    exclusive = bus.new_write(id_value, 0, strobes=True, lock=1)
    bus.send(aw=exclusive)
    normal = bus.new_write(id_value, 0, strobes=True)
    bus.send(aw=normal)
    bus.send(w=bus.take_w())
    bus.send(w=bus.take_w())
    idle(bus, 3)
    bus.send(b=bus.take_b(exclusive, 1))
    bus.send(b=bus.take_b(normal, 0))


def ordinary_writes(bus, id_value, count=3):
    writes = [bus.new_write(id_value, index % 2, strobes=True) for index in range(count)]
    for write in writes:
        bus.send(aw=write, w=bus.take_w())
        while write.sent < len(write.beats):
            bus.send(w=bus.take_w())
    for write in writes:
        respond(bus, write=write)


def finish_writes(bus, writes):
    while bus.next_w() is not None:
        bus.send(w=bus.take_w())
    idle(bus, 3)
    for write in writes:
        respond(bus, write=write)


def popping_writes(script, bus, engines):
    # an exclusive B that does not pop leaves the exclusive write's lost request on
    # its row, so the normal write's B uses it up and the normal write stays outstanding
    ids = [engine + engines * row for engine in range(engines) for row in (5, 22)]
    reload(script, popping_microcode(False))
    for id_value in ids:
        exclusive_pair(bus, id_value)
    script.drain()

    # with the default exclusive B, each B ends its own write
    reload(script, popping_microcode(True))
    for id_value in ids:
        exclusive_pair(bus, id_value)
        ordinary_writes(bus, id_value)
    script.drain()

    # an exclusive WRAP word that also sets alloc acts as pop alone, like the others
    reload(script, popping_microcode(True, wrap_alloc=True))
    for engine in range(engines):
        id_value = engine + engines * 9
        burst = 2 if engine % 2 else 1

        # the AW pops a write whose W-done has been applied, then is lost
        tracked = bus.new_write(id_value, 0, strobes=True)
        bus.send(aw=tracked, w=bus.take_w())
        idle(bus, 4)
        popping = bus.new_write(id_value, 0, strobes=True, burst=burst, lock=1)
        bus.send(aw=popping)
        finish_writes(bus, [tracked, popping])
        ordinary_writes(bus, id_value)

        # the AW pops the tail entry at the W pointer before its burst; the
        # pointer then skips that W-done and the AW's own, and the write
        # allocated next keeps its signature
        tracked = bus.new_write(id_value, 1, strobes=True)
        bus.send(aw=tracked)
        popping = bus.new_write(id_value, 0, strobes=True, burst=burst, lock=1)
        bus.send(aw=popping)
        later = bus.new_write(id_value, 0, strobes=True)
        bus.send(aw=later)
        idle(bus, 3)
        finish_writes(bus, [tracked, popping, later])
        ordinary_writes(bus, id_value)

        # the AW finds only lost requests: first with the lost write's W-done
        # discarded long before, then with its WLAST in the AW's frame or the
        # frame before, so that the W-done can still be queued
        for delay in (None, 0, 1):
            first = bus.new_write(id_value, 0, strobes=True, burst=burst, lock=1)
            if delay is None:
                bus.send(aw=first, w=bus.take_w())
                idle(bus, 4)
            else:
                bus.send(aw=first)
                idle(bus, 2)
                if delay:
                    bus.send(w=bus.take_w())
            second = bus.new_write(id_value, 0, strobes=True, burst=burst, lock=1)
            bus.send(aw=second, w=bus.take_w() if delay == 0 else None)
            later = bus.new_write(id_value, 0, strobes=True)
            bus.send(aw=later)
            finish_writes(bus, [first, second, later])
            ordinary_writes(bus, id_value)

        # the AW uses up a lost request ahead of the head entry
        first = bus.new_write(id_value, 0, strobes=True, burst=burst, lock=1)
        bus.send(aw=first, w=bus.take_w())
        tracked = bus.new_write(id_value, 0, strobes=True)
        bus.send(aw=tracked, w=bus.take_w())
        idle(bus, 3)
        second = bus.new_write(id_value, 0, strobes=True, burst=burst, lock=1)
        bus.send(aw=second)
        later = bus.new_write(id_value, 0, strobes=True)
        bus.send(aw=later)
        finish_writes(bus, [first, tracked, second, later])
        ordinary_writes(bus, id_value)
    script.drain()


def case_table_patterns(seed, engines):
    script, bus = new_case("table_patterns", 300, seed, engines)
    script.configure()
    contexts = bus_contexts(script)
    rows = 128 // engines

    # reads on one engine and writes on the next, in the same frames
    for reads_on in range(engines):
        writes_on = (reads_on + 1) % engines

        def request_pair(slot, gap=0):
            read = bus.new_read(reads_on + engines * (slot % rows), 0)
            write = bus.new_write(writes_on + engines * (slot % rows), 0, strobes=True)
            bus.send(ar=read, aw=write, w=bus.take_w(), gap=gap)

        # two entries on every row, up to two lost requests behind each tail, then
        # one entry freed and one allocated on every row, so that tails hold lost counts
        for slot in range(contexts):
            request_pair(slot)
        for slot in range(rows):
            for _ in range(1 + slot % 3):
                request_pair(slot)

        # a gap only holds between beats at the engine when the slice is not backed up
        script.drain(4)
        for slot in range(rows):
            read_id = reads_on + engines * slot
            write_id = writes_on + engines * slot
            read = next(r for r in bus.reads if r.request.id == read_id)
            write = next(w for w in bus.writes if w.request.id == write_id)
            respond(bus, read=read, write=write)
            request_pair(slot, gap=4)
        finish_traffic(bus)
        script.drain()

        # entries freed in random order over the whole store, then the store filled again
        for slot in range(contexts):
            request_pair(slot)
        freed = 0
        for slot in bus.random.sample(range(rows), rows * 3 // 4):
            for _ in range(1 + slot % 2):
                read = next(r for r in bus.reads if r.request.id == reads_on + engines * slot)
                write = next(w for w in bus.writes if w.request.id == writes_on + engines * slot)
                respond(bus, read=read, write=write)
                freed += 1
        script.drain(4)
        for slot in range(freed + 4):
            request_pair(bus.random.randrange(rows), gap=4)
        finish_traffic(bus)
        script.drain()

    # writes of two rows queued ahead of their bursts, on entries in the middle of the store
    for engine in range(engines):
        others = fill(bus, engine, 26)
        first = engine + engines * 3
        second = first + engines * 8
        writes = [bus.new_write(first if index % 2 else second, index % 2, strobes=True) for index in range(16)]
        for write in writes:
            bus.send(aw=write)
        while bus.next_w() is not None:
            bus.send(w=bus.take_w())
        for write in writes:
            respond(bus, write=write)
        for read in others:
            respond(bus, read=read)
        script.drain()

    # two writes on every write row queued ahead of their bursts, eight rows at a time
    for engine in range(engines):
        for first_row in range(0, rows, 8):
            ids = [engine + engines * row for row in range(first_row, first_row + 8)]
            writes = [bus.new_write(id_value, turn, strobes=True) for turn in range(2) for id_value in ids]
            for write in writes:
                bus.send(aw=write)
            while bus.next_w() is not None:
                bus.send(w=bus.take_w())
            for write in writes:
                respond(bus, write=write)
        script.drain()
    script.end()
    return script


def case_aw_queue_same_id(seed, engines):
    script, bus = new_case("aw_queue_same_id", 200, seed, engines)
    script.notes.append("the AW queue overflow on one id alone; the early_w run repeats it among the sign-off runs")
    script.configure()

    # 17 AWs of one id ahead of their bursts; only the 17th loses its signature
    writes = [bus.new_write(1, index % 2, strobes=True) for index in range(17)]
    for write in writes:
        bus.send(aw=write)
    while bus.next_w() is not None:
        bus.send(w=bus.take_w())
    for write in writes:
        respond(bus, write=write)
    random_traffic(bus, 100)
    finish_traffic(bus)
    script.end()
    return script


def owed_wdones(bus, queue):
    """A full AW queue whose last two AWs, P and X, are in different engines, 4 to 15
    dropped AWs of P's id owed by P, and the B of X 1 to 3 cycles after X's WLAST,
    with idle cycles or the first dropped bursts in between."""
    for bursts_between in (False, True):
        for owed in range(4, 16):
            for delay in range(1, 4):
                p_id = bus.id_in(0, 64)
                x_id = bus.id_in(1, 64)
                others = bus.random.sample([i for i in range(128) if i not in (p_id, x_id)], queue - 2)
                writes = [bus.new_write(id_value, 0, strobes=True) for id_value in others + [p_id, x_id]]
                dropped = [bus.new_write(p_id, 0, strobes=True) for _ in range(owed)]
                for write in writes + dropped:
                    bus.send(aw=write)
                for _ in writes:
                    bus.send(w=bus.take_w())
                if bursts_between:
                    for _ in range(delay - 1):
                        bus.send(w=bus.take_w())
                    respond(bus, write=writes[-1])
                else:
                    respond(bus, write=writes[-1], gap=delay - 1)
                finish_traffic(bus)
                bus.script.drain()


def full_wdone_queue(bus):
    """The W-done queue of engine 0 kept full by Bs on the row of its head W-done while
    more WLASTs for engine 0 arrive, and behind the tracker's head the W-done of X in
    engine 1, whose B comes 1 to 3 frames after its WLAST. With gaps, the frames of
    the fourth WLAST and of the WLAST of X carry no B, and every W-done of engine 0
    is of the head's id, so the queue is full only in the cycle before the B of X."""
    for gap in (False, True):
        for delay in range(1, 4):
            head_id = bus.id_in(0, 64)
            if gap:
                ids = [head_id] * 6
            else:
                ids = [head_id] + bus.random.sample([i for i in range(0, 128, bus.engines) if i != head_id], 4)
            done = [bus.new_write(head_id, 0, strobes=True) for _ in range(len(ids) + delay - 2 * gap)]
            for write in done:
                bus.send(aw=write, w=bus.take_w())
            waiting = [bus.new_write(id_value, 0, strobes=True) for id_value in ids]
            x = bus.new_write(bus.id_in(1, 64), 0, strobes=True)
            for write in waiting + [x]:
                bus.send(aw=write)
            for index in range(len(ids) + delay):
                b = None
                if not (gap and index in (3, len(ids))):
                    b = bus.take_b(done.pop(0))
                bus.send(w=bus.take_w(), b=b)
            respond(bus, write=x)
            finish_traffic(bus)
            bus.script.drain()


def case_early_w(seed, engines):
    hold = 4
    script, bus = new_case("early_w", 300, seed, engines)
    script.notes.append(f"write tracker hold of {hold} signatures")
    script.configure()

    def early(count, length=1):
        writes = []
        for _ in range(count):
            write = bus.new_write(bus.id_in(bus.random.randrange(engines)), length, strobes=True)
            bus.writes.remove(write)
            writes.append(write)
            for beat in write.beats:
                script.frame(w=beat)
                bus.frame_index += 1
        return writes

    def issue(writes):
        for write in writes:
            write.sent = len(write.beats)
            write.last_frame = bus.frame_index
            bus.writes.append(write)
            bus.send(aw=write)
        for write in writes:
            respond(bus, write=write)

    # one early burst more than the hold, then ordinary writes
    issue(early(hold + 1))
    for _ in range(8):
        write = bus.new_write(bus.id_in(bus.random.randrange(engines)), 1, strobes=True)
        bus.send(aw=write, w=bus.take_w())
        bus.send(w=bus.take_w())
    finish_traffic(bus)
    script.drain()

    # a drop between two held signatures and one after the last held one
    first = early(hold + 1)
    issue(first[:1])
    second = early(2, 0)
    issue(first[1:] + second)
    finish_traffic(bus)

    # one AW more than the AW queue before any burst, then the bursts in order
    queue = 16
    writes = [bus.new_write(bus.id_in(index % engines), index % 2, strobes=True) for index in range(queue + 1)]
    for write in writes:
        bus.send(aw=write)
    while bus.next_w() is not None:
        bus.send(w=bus.take_w())
    for write in writes:
        respond(bus, write=write)

    # a full AW queue with an AW and the WLAST of the oldest AW in one frame: the
    # burst pairs first, so the AW finds a place
    writes = [bus.new_write(bus.id_in(index % engines), 0, strobes=True) for index in range(queue)]
    for write in writes:
        bus.send(aw=write)
    extra = bus.new_write(bus.id_in(1), 0, strobes=True)
    bus.send(aw=extra, w=bus.take_w())
    while bus.next_w() is not None:
        bus.send(w=bus.take_w())
    for write in writes + [extra]:
        respond(bus, write=write)

    # W in the same frame as its AW while the hold is not empty
    held = early(2, 0)
    write = bus.new_write(bus.id_in(0), 0, strobes=True)
    bus.writes.remove(write)
    script.frame(aw=held[0].request, w=write.beats[0])
    bus.frame_index += 1
    held[0].sent = 1
    held[0].last_frame = bus.frame_index
    bus.writes.append(held[0])
    issue(held[1:])
    respond(bus, write=held[0])
    write.sent = 1
    write.last_frame = bus.frame_index
    bus.writes.append(write)
    bus.send(aw=write)
    respond(bus, write=write)
    random_traffic(bus, 200)
    finish_traffic(bus)

    # one AW more than the AW queue, all of one id: only the last loses its signature
    writes = [bus.new_write(1, index % 2, strobes=True) for index in range(queue + 1)]
    for write in writes:
        bus.send(aw=write)
    while bus.next_w() is not None:
        bus.send(w=bus.take_w())
    for write in writes:
        respond(bus, write=write)
    finish_traffic(bus)

    # one AW more than the AW queue, sharing its id with exactly one queued AW, at each
    # place from the oldest to the youngest
    for place in range(queue):
        ids = bus.random.sample(range(128), queue)
        writes = [bus.new_write(id_value, 0, strobes=True) for id_value in ids + [ids[place]]]
        for write in writes:
            bus.send(aw=write)
        while bus.next_w() is not None:
            bus.send(w=bus.take_w())
        for write in writes:
            respond(bus, write=write)
    finish_traffic(bus)

    # the W-done of X waits behind the lost W-dones that P owes, and the B of X
    # comes soon after its WLAST
    owed_wdones(bus, queue)

    # the W-done of X waits behind a W-done that a full W-done queue refuses
    full_wdone_queue(bus)
    script.end()
    return script


def case_beat_order(seed, engines):
    script, bus = new_case("beat_order", 300, seed, engines)
    script.configure()

    # a response and a request of one id in one frame, on an empty row
    write = bus.new_write(5, 0)
    bus.send(aw=write, w=bus.take_w(), b=tbm.BBeat(5, 0), junk=True)
    read = bus.new_read(6, 0)
    bus.send(ar=read, r=tbm.RBeat(6, bus.data(), 1, 1), junk=True)
    bus.send(r=tbm.RBeat(6 + engines, bus.data(), 0, 0))
    bus.send(r=tbm.RBeat(6 + engines, bus.data(), 3, 1))
    respond(bus, read=read, write=write)

    # and on a row with a request outstanding
    older = bus.new_write(9, 0)
    bus.send(aw=older, w=bus.take_w())
    bus.send(junk=True)
    newer = bus.new_write(9, 0)
    bus.writes.remove(newer)
    bus.send(aw=newer, w=bus.take_w() or newer.beats[0], b=bus.take_b(older), junk=True)
    newer.sent = 1
    newer.last_frame = bus.frame_index - 1
    bus.writes.append(newer)
    respond(bus, write=newer)

    # RLAST and B of different ids in one engine in one frame
    for index in range(8):
        read = bus.new_read(engines * index, 0)
        write = bus.new_write(engines * (index + 8), 0)
        bus.send(aw=write, w=bus.take_w())
        bus.send(ar=read)
        respond(bus, read=read, write=write, resp=index % 4)

    # every response code through merge_resp, and every qualifier of a request
    patterns = [(0, 0), (1, 0), (0, 1, 0, 0), (1, 0, 2, 0), (3, 1, 0, 0), (2, 3), (1, 1), (0, 0, 0, 3), (2,)]
    for index, responses in enumerate(patterns):
        lock, burst = index // 4 % 2, index % 4
        read = bus.new_read(3 + engines * index, len(responses) - 1, list(responses), burst=burst, lock=lock)
        write = bus.new_write(2 + engines * index, index % 3, strobes=True, burst=burst, lock=lock)
        bus.send(aw=write, ar=read, w=bus.take_w())
        while read in bus.reads:
            bus.send(r=bus.take_r(read), w=bus.take_w())
        while write.sent < len(write.beats):
            bus.send(w=bus.take_w())
        respond(bus, write=write, resp=responses[-1])

    # a B one frame behind its WLAST, with its W-done at each place of the engine's queue
    # in turn. The B beats of older writes on one row keep that row's W-done at the
    # head, and the B must take its own from where it stands
    for engine in range(engines):
        for place in range(4):
            ids = [engine + engines * (40 + 4 * place + k) for k in range(place + 1)]
            target, others = ids[0], ids[2:]
            held = ids[1] if place else target
            older = [bus.new_write(held, 0, strobes=True) for _ in range(place + 1)]
            for write in older:
                bus.send(aw=write, w=bus.take_w())
            fresh = [bus.new_write(id_value, 0, strobes=True) for id_value in ([held] if place else []) + others]
            fresh.append(bus.new_write(target, 0, strobes=True))
            for write in fresh:
                bus.send(aw=write)
            script.drain(4)
            for write in older:
                bus.send(w=bus.take_w(), b=bus.take_b(write))
            respond(bus, write=fresh[-1])
            for write in fresh[:-1]:
                respond(bus, write=write)

    # latency beyond 16 bits saturates, and the stamp may wrap
    read = bus.new_read(1, 0)
    bus.send(ar=read)
    script.stamp += 70000
    respond(bus, read=read)
    script.stamp = 0xFFFFFFF0
    write = bus.new_write(1, 0)
    bus.send(aw=write, w=bus.take_w())
    script.stamp = 0x20
    respond(bus, write=write)

    # tags change from frame to frame
    for index in range(300):
        script.tag = bus.random.randrange(256)
        random_traffic(bus, 1)
    script.tag = 0x5A
    finish_traffic(bus)
    script.end()
    return script


def custom_microcode(engine):
    """Every word its own code, kinds 4 to 7 for completions and every counter."""
    words = tbm.default_microcode()
    for address in tbm.reachable_microcode_addresses():
        fields = tbm.Microcode.unpack(words[address])
        values = dict(fields.__dict__)
        values["code"] = (address + engine) & 0xF
        values["count"] = 1 + (address + engine) % 4
        if values["emit"]:
            values["kind"] = 4 + address % 4
        words[address] = tbm.Microcode(**values).pack()
    return words


def case_enable_reload(seed, engines):
    full = (1 << engines) - 1
    script, bus = new_case("enable_reload", 400, seed, engines)
    script.configure()

    # the first beat after reset and enable is an orphan, on tables that held random data
    bus.send(r=tbm.RBeat(7, bus.data(), 0, 1))
    bus.send(b=tbm.BBeat(4, 2))
    random_traffic(bus, 150, max_reads=30)
    script.drain()

    # engine 1 refuses microcode while enabled, then is disabled with transactions outstanding
    address = tbm.REG_MICROCODE + 0x40 * 1 + tbm.microcode_address(tbm.CLASS_AR, 1)
    script.write(address, 0x1234)
    script.read(address)
    stale = [r.request.id for r in bus.reads if bus.engine(r.request.id) == 1]
    stale += [w.request.id for w in bus.writes if bus.engine(w.request.id) == 1]
    script.write(tbm.REG_ENGINE_ENABLE, full & ~0x2)
    script.read(tbm.REG_ENGINE_READY)
    random_traffic(bus, 100)
    finish_traffic(bus)
    script.drain()

    # reload with other words, enable again once the bus is idle; no stale row survives
    script.read(address)
    script.load_microcode(1, custom_microcode(1))
    script.read(address)
    script.enable(full)
    for id_value in stale[:4]:
        if id_value in [w.request.id for w in bus.writes]:
            continue
        bus.send(r=tbm.RBeat(id_value, bus.data(), 0, 1))
    random_traffic(bus, 200)
    finish_traffic(bus)
    script.drain()

    # every engine disabled with a burst under way, then again with a burst held before its AW
    for index in range(6):
        write = bus.new_write(bus.id_in(index % engines), 0, strobes=True)
        bus.send(aw=write, w=bus.take_w())
    partial = bus.new_write(bus.id_in(1), 2, strobes=True)
    bus.send(aw=partial, w=bus.take_w())
    script.drain()
    script.enable(0)
    finish_traffic(bus)
    script.drain()
    script.enable(full)
    random_traffic(bus, 100)
    finish_traffic(bus)
    early = bus.new_write(bus.id_in(2), 1, strobes=True)
    bus.writes.remove(early)
    for beat in early.beats:
        script.frame(w=beat)
        bus.frame_index += 1
    script.drain()
    script.enable(0)
    bus.send(w=tbm.WBeat(bus.data(), last=0))
    script.drain()

    # every engine reloaded with words of their own, then every qualifier of every class
    for engine in range(engines):
        script.load_microcode(engine, custom_microcode(engine))
    script.enable(full)
    qualifier_sweep(bus)
    random_traffic(bus, 200)
    finish_traffic(bus)
    script.drain(64)
    script.counters()

    # an engine disabled during a stream of its beats, at several points
    disable_streams(script, bus)

    # where each disable lands follows the ring's timing, which the model does not
    # know, so a reset brings the counters back to known values
    script.reset(CLK_RESET_CYCLES)
    script.end()
    return script


# (frame at which the ENGINE_ENABLE write starts, clk cycles before it starts)
DISABLE_POINTS = [(10, 0), (10, 1), (40, 2), (40, 3), (70, 0), (70, 2)]
STREAM_FRAMES = 120


def disable_streams(script, bus):
    """Orphan RLAST beats of one engine, one a frame, with that engine disabled during
    the stream. The model gives the records of every beat, and the bench checks that
    the slice sends the records of the first beats and counts every later beat in
    DROPPED_BEATS."""
    engines = bus.engines
    full = (1 << engines) - 1
    for index, (launch, delay) in enumerate(DISABLE_POINTS):
        engine = index % engines
        mask = full & ~(1 << engine)
        script.tally_start()
        for frame in range(STREAM_FRAMES):
            if frame == launch:
                script.ring(tbm.RING_WRITE, tbm.REG_ENGINE_ENABLE, mask, later=delay)
            bus.send(r=tbm.RBeat(bus.id_in(engine), bus.data(), 0, 1))
        script.tally_end(STREAM_FRAMES)
        script.model.register_write(tbm.REG_ENGINE_ENABLE, mask)
        script.enable(full)


def qualifier_sweep(bus):
    engines = bus.engines
    for engine in range(engines):
        for qualifier in range(8):
            lock, burst = qualifier >> 2, qualifier & 3
            resp = qualifier & 3
            read = bus.new_read(engine + engines * (qualifier + 1), 1, [resp, 3 - resp],
                                burst=burst, lock=lock)
            write = bus.new_write(engine + engines * (qualifier + 9), 0, strobes=True, burst=burst, lock=lock)
            bus.send(aw=write, w=bus.take_w())
            bus.send(ar=read)
            bus.send(r=bus.take_r(read))
            respond(bus, read=read, write=write, resp=resp)


def case_resets(seed, engines):
    model = tbm.SliceModel(engines=engines)
    script = Script("resets", model, 600, seed)
    bus = Bus(script, engines)
    full = (1 << engines) - 1
    spare = tbm.REG_MICROCODE + 0x40 * (engines - 1) + 0x3F

    # both resets together at their minimum length from the start state, an access at once after
    script.reset(CLK_RESET_CYCLES, RING_RESET_CYCLES)
    script.frame(ar=tbm.Request(3))
    script.idle(RING_SETTLE_CYCLES)
    script.read(tbm.REG_ID, allowed=status_set(tbm.STATUS_OKAY, tbm.STATUS_RESET))
    script.drain(4)
    script.read(tbm.REG_ID)
    script.configure()

    # rst_n alone in mid-traffic; a frame and an access in the first cycle after it ends
    random_traffic(bus, 120)
    script.reset(CLK_RESET_CYCLES)
    bus.writes.clear()
    bus.reads.clear()
    bus.send(ar=bus.new_read(3, 0))
    bus.reads.clear()
    script.read(tbm.REG_FRAMES, allowed=status_set(tbm.STATUS_OKAY, tbm.STATUS_RESET), expect=0, alternative=1)
    script.drain(8)
    script.counters()
    script.read(tbm.REG_MICROCODE + tbm.microcode_address(tbm.CLASS_B, 2))
    script.enable(full)
    random_traffic(bus, 100)
    finish_traffic(bus)
    script.drain()

    # ring_rst_n alone in mid-traffic: every record still arrives and the registers keep their values
    random_traffic(bus, 60)
    script.reset(0, RING_RESET_CYCLES)
    script.idle(RING_SETTLE_CYCLES)
    script.read(tbm.REG_ID)
    random_traffic(bus, 60)
    finish_traffic(bus)
    script.drain()
    script.read(tbm.REG_ENGINE_ENABLE)

    # a request in the first ring_clk cycle after ring_rst_n ends; the ring controller
    # must wait 3 cycles, so the request may be lost, but the ring serves the next one
    for _ in range(2):
        script.reset(0, RING_RESET_CYCLES)
        script.ring(tbm.RING_READ, tbm.REG_ID, after_ring_reset=True)
        script.read(tbm.REG_ENGINE_ENABLE)

    # ring_rst_n in each clk cycle of a register write
    old, new = 0x0AAAAAA, 0x5555555
    script.write(tbm.REG_ENGINE_ENABLE, full & ~(1 << (engines - 1)))
    script.wait_ready(full & ~(1 << (engines - 1)))
    script.write(spare, old)
    for offset in range(0, 48):
        script.reset_in_write(offset, spare, old, new, ring=True)
        script.read(spare, expect=old, alternative=new)
        script.write(spare, old)

    # rst_n in clk cycles of a register write, and an access while the clk side is in reset
    for offset in range(0, 48, 3):
        script.reset_in_write(offset, spare, old, new, clk=True)
        script.drain(4)
        script.read(spare, expect=old, alternative=new)
        script.write(spare, old)
    script.reset(400, background=True)
    script.read(tbm.REG_ID, allowed=status_set(tbm.STATUS_RESET))
    script.write(spare, new, allowed=status_set(tbm.STATUS_RESET))
    script.drain(8)
    script.read(spare, expect=old)

    # both together in mid-traffic, then traffic again
    script.enable(full)
    random_traffic(bus, 80)
    script.reset(CLK_RESET_CYCLES, RING_RESET_CYCLES)
    bus.writes.clear()
    bus.reads.clear()
    script.drain(8)
    script.read(tbm.REG_ENGINE_ENABLE)
    script.enable(full)
    random_traffic(bus, 100)
    finish_traffic(bus)
    script.end()
    return script


def case_registers(seed, engines):
    script, bus = new_case("registers", 300, seed, engines)
    n = engines
    full = (1 << n) - 1

    # reset values
    script.counters()

    # read-only and unlisted addresses
    read_only = [tbm.REG_ID, tbm.REG_ENGINE_READY, tbm.REG_FRAMES, tbm.REG_RECORDS,
                 tbm.REG_DROPPED_BEATS, tbm.REG_SIG_DROPPED, tbm.REG_ENGINE_COUNT,
                 tbm.REG_ENGINE_COUNT + 4 * n - 1]
    unlisted = [0x0007, 0x000F, tbm.REG_ENGINE_COUNT + 4 * n, 0x0100, 0x0FFF,
                tbm.REG_MICROCODE + 0x40 * n, 0x2000, 0x8001, 0xFFFF]
    for address in read_only + unlisted:
        script.write(address, 0xFFFFFFFF)
    for address in unlisted:
        script.read(address)
    script.counters()

    # enable bits beyond N_ENGINES read as zero
    script.write(tbm.REG_ENGINE_ENABLE, 0xFFFFFFFF & ~((1 << n) - 1))
    script.read(tbm.REG_ENGINE_ENABLE)

    # microcode words hold 28 bits, and are refused while their engine is enabled
    for engine in range(n):
        for address in (0, 0x15, 0x2A, 0x3F):
            value = bus.random.getrandbits(32)
            script.write(tbm.REG_MICROCODE + 0x40 * engine + address, value)
            script.read(tbm.REG_MICROCODE + 0x40 * engine + address)
    script.configure(mask=0x1)
    script.write(tbm.REG_MICROCODE + 0x3F, 0x1)
    script.read(tbm.REG_MICROCODE + 0x3F)
    script.read(tbm.REG_MICROCODE + 0x40 + 0x3F)
    script.enable(full)

    # forwarding with the node field decreased, responses forwarded unchanged
    for node in (0, 2, 3, 8, 9, 15):
        script.ring(tbm.RING_READ, 0x0000, node=node, forward=True)
        script.ring(tbm.RING_WRITE, 0x0001, 0x5, node=node, forward=True)
    for kind in (tbm.RING_WRITE_RESPONSE, tbm.RING_READ_RESPONSE):
        script.ring(kind, 0x0001, 0xABCD1234, node=0, forward=True, unchanged=True)

    # a request sent to the node while it still holds another is discarded
    script.ring(tbm.RING_READ, tbm.REG_ID, expect=(tbm.LAYOUT_VERSION << 8) | n,
                busy_header=(tbm.RING_WRITE << 14) | (1 << 10) | 0xEE)
    script.read(tbm.REG_ENGINE_ENABLE)

    # counters after traffic
    random_traffic(bus, 200)
    finish_traffic(bus)
    script.end()
    return script


def case_latency(seed, engines):
    script, bus = new_case("latency", 200, seed, engines)
    script.configure()
    limit = 10
    for index in range(engines):
        read = bus.new_read(index + engines, 1)
        write = bus.new_write(((index + 1) % engines) + engines, 0)
        bus.send(aw=write, ar=read, w=bus.take_w())
        bus.send(r=bus.take_r(read))
        script.drain(4)
        r = bus.take_r(read)
        script.frame(r=r, op=OP_LATENCY, latency_limit=limit)
        bus.frame_index += 1
        b = bus.take_b(write)
        script.frame(b=b, op=OP_LATENCY, latency_limit=limit)
        bus.frame_index += 1
    script.frame(r=tbm.RBeat(2, bus.data(), 0, 1), op=OP_LATENCY, latency_limit=limit)
    script.end()
    return script


CASES = {
    "workload": case_workload,
    "single_beat": case_single_beat,
    "full_frames": case_full_frames,
    "record_pressure": case_record_pressure,
    "overflow": case_overflow,
    "early_w": case_early_w,
    "beat_order": case_beat_order,
    "enable_reload": case_enable_reload,
    "resets": case_resets,
    "registers": case_registers,
    "latency": case_latency,
    "table_patterns": case_table_patterns,
    "aw_queue_same_id": case_aw_queue_same_id,
}


def main():
    parser = argparse.ArgumentParser(description="write the slice testbench scripts")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "slice"))
    parser.add_argument("--engines", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.cases or CASES:
        script = CASES[name](arguments.seed, arguments.engines)
        count = script.save(arguments.out)
        print(f"{name}: {count} words, {len(script.model.records)} records")


if __name__ == "__main__":
    main()
