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

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2
READY_UNTIL_STALL = 3
READY_TOGGLE = 4

CLK_RESET_CYCLES = 16
RING_RESET_CYCLES = 4

ANY_STATUS = 0xF


def status_set(*statuses):
    return sum(1 << s for s in statuses)


def word(op, a=0, b=0, payload=0):
    return (op << 568) | ((a & 0xFFFFFFFF) << 536) | ((b & 0xFFFFFF) << 512) | payload


class Script:
    def __init__(self, name, model, watchdog_us, seed):
        self.name = name
        self.model = model
        self.words = [word(OP_CONFIG, watchdog_us)]
        self.sequence = 0
        self.stamp = 100
        self.tag = 0x5A
        self.random = random.Random(seed)
        self.notes = []

    # frames

    def frame(self, aw=None, ar=None, w=None, r=None, b=None, gap=0, tag=None, stamp=None, op=OP_FRAME,
              latency_limit=0):
        if stamp is not None:
            self.stamp = stamp
        frame = tbm.Frame(tag=self.tag if tag is None else tag, stamp=self.stamp,
                          aw=aw, ar=ar, w=w, r=r, b=b)
        self.stamp = (self.stamp + 1) & tbm.MASK32
        for record in self.model.frame(frame):
            self.words.append(word(OP_EXPECT, payload=record.pack()))
        a = latency_limit if op == OP_LATENCY else gap
        self.words.append(word(op, a, 0, frame.pack()))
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
             node=1, forward=False, busy_header=None):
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
        payload |= check << 132 | int(optional) << 133 | int(forward) << 134
        if busy_header is not None:
            payload |= 1 << 135 | busy_header << 136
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

    def reset(self, clk_cycles=0, ring_cycles=0):
        self.words.append(word(OP_RESET, clk_cycles, ring_cycles, 1 if clk_cycles else 0))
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
                   read_lengths=(0, 1, 2, 3, 4), strobes=True, spread=True):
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
            aw = bus.new_write(bus.id_in(free.pop()), bus.random.choice(write_lengths), strobes,
                               burst=bus.random.choice((0, 1, 2)), lock=bus.random.choice((0, 0, 0, 1)))
        if free and len(bus.reads) < max_reads:
            ar = bus.new_read(bus.id_in(free.pop()), bus.random.choice(read_lengths),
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
    random_traffic(bus, 300)
    script.window_start()
    random_traffic(bus, 2000)
    script.window_end(1000)
    random_traffic(bus, 100)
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

    # AW, AR, R, B and WLAST in every frame, each in its own engine. Each R is the
    # first beat of a two-beat read, so only the B completes and the slice sees one
    # record a frame. Distinct ids bound this to 32 reads an engine.
    reads_by_engine = {e: [] for e in range(engines)}
    writes = []
    frames = 32 * engines
    for index in range(frames):
        aw_engine = index % engines
        b_engine = (index - 2) % engines
        ar_engine = (index + 1) % engines
        r_engine = (index + 3) % engines
        assert len({aw_engine, b_engine, ar_engine, r_engine}) == 4
        aw = bus.new_write(bus.id_in(aw_engine), 0, strobes=True)
        writes.append(aw)
        b = bus.take_b(writes.pop(0)) if index >= 2 else None
        ar = bus.new_read(ar_engine + engines * (index // engines), 1)
        reads_by_engine[ar_engine].append(ar)
        r = None
        waiting = [read for read in reads_by_engine[r_engine] if read.sent == 0]
        if waiting and getattr(waiting[0], "issued", index) < index:
            r = bus.take_r(waiting[0])
        bus.send(aw=aw, ar=ar, w=bus.take_w(), r=r, b=b)
        if index == 4:
            script.window_start()
    script.window_end(1000)
    finish_traffic(bus)
    script.end()
    return script


CASES = {
    "workload": case_workload,
    "single_beat": case_single_beat,
    "full_frames": case_full_frames,
}


def main():
    parser = argparse.ArgumentParser(description="write the slice testbench scripts")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "slice"))
    parser.add_argument("--engines", type=int, default=4)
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
