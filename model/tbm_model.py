"""Reference model of the Porthmadog-TBM monitor slice.

The model is untimed. It takes the frames of one slice in arrival order, the
ring writes that configure it, and the resets, and gives the records that the
slice must send for each id and direction in order, the counters and the
register values.
"""

import zlib
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF

# beat classes of the microcode address
CLASS_AW = 0
CLASS_AR = 1
CLASS_R = 2
CLASS_R_LAST = 3
CLASS_B = 4

# record kinds
KIND_DONE = 0
KIND_ORPHAN = 1
KIND_OVERFLOW = 2
KIND_LOST = 3

# ring packet types and status
RING_WRITE = 0
RING_READ = 1
RING_WRITE_RESPONSE = 2
RING_READ_RESPONSE = 3
STATUS_OKAY = 0
STATUS_SLVERR = 1
STATUS_RESET = 2
STATUS_DECERR = 3

# slice registers
REG_ID = 0x0000
REG_ENGINE_ENABLE = 0x0001
REG_ENGINE_READY = 0x0002
REG_FRAMES = 0x0003
REG_RECORDS = 0x0004
REG_DROPPED_BEATS = 0x0005
REG_SIG_DROPPED = 0x0006
REG_ENGINE_COUNT = 0x0010
REG_MICROCODE = 0x1000

LAYOUT_VERSION = 0x01


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def crc32(data):
    return zlib.crc32(bytes(data)) & MASK32


def beat_bytes(data, strb=0xFFFF):
    """Bytes of one 128-bit beat, byte 0 first, with strobed-off bytes as 00."""
    return [((data >> (8 * i)) & 0xFF) if (strb >> i) & 1 else 0 for i in range(16)]


# capture frame

@dataclass
class Request:
    id: int
    addr: int = 0
    len: int = 0
    size: int = 4
    burst: int = 1
    lock: int = 0
    cache: int = 0
    prot: int = 0
    qos: int = 0


@dataclass
class WBeat:
    data: int
    strb: int = 0xFFFF
    last: int = 1


@dataclass
class RBeat:
    id: int
    data: int
    resp: int = 0
    last: int = 1


@dataclass
class BBeat:
    id: int
    resp: int = 0


@dataclass
class Frame:
    tag: int = 0
    stamp: int = 0
    aw: Request = None
    ar: Request = None
    w: WBeat = None
    r: RBeat = None
    b: BBeat = None

    def pack(self):
        value = self.tag & 0xFF
        value |= (self.stamp & MASK32) << 8
        for request, base in ((self.aw, 40), (self.ar, 105)):
            if request is None:
                continue
            value |= 1 << base
            value |= (request.id & 0x7F) << (base + 1)
            value |= (request.addr & MASK32) << (base + 8)
            value |= (request.len & 0xFF) << (base + 40)
            value |= (request.size & 0x7) << (base + 48)
            value |= (request.burst & 0x3) << (base + 51)
            value |= (request.lock & 0x1) << (base + 53)
            value |= (request.cache & 0xF) << (base + 54)
            value |= (request.prot & 0x7) << (base + 58)
            value |= (request.qos & 0xF) << (base + 61)
        if self.w is not None:
            value |= 1 << 170
            value |= (self.w.data & ((1 << 128) - 1)) << 171
            value |= (self.w.strb & 0xFFFF) << 299
            value |= (self.w.last & 1) << 315
        if self.r is not None:
            value |= 1 << 316
            value |= (self.r.id & 0x7F) << 317
            value |= (self.r.data & ((1 << 128) - 1)) << 324
            value |= (self.r.resp & 0x3) << 452
            value |= (self.r.last & 1) << 454
        if self.b is not None:
            value |= 1 << 455
            value |= (self.b.id & 0x7F) << 456
            value |= (self.b.resp & 0x3) << 463
        return value

    @staticmethod
    def unpack(value):
        frame = Frame(tag=bits(value, 0, 8), stamp=bits(value, 8, 32))
        for name, base in (("aw", 40), ("ar", 105)):
            if bits(value, base, 1):
                setattr(frame, name, Request(
                    id=bits(value, base + 1, 7), addr=bits(value, base + 8, 32),
                    len=bits(value, base + 40, 8), size=bits(value, base + 48, 3),
                    burst=bits(value, base + 51, 2), lock=bits(value, base + 53, 1),
                    cache=bits(value, base + 54, 4), prot=bits(value, base + 58, 3),
                    qos=bits(value, base + 61, 4)))
        if bits(value, 170, 1):
            frame.w = WBeat(bits(value, 171, 128), bits(value, 299, 16), bits(value, 315, 1))
        if bits(value, 316, 1):
            frame.r = RBeat(bits(value, 317, 7), bits(value, 324, 128), bits(value, 452, 2),
                            bits(value, 454, 1))
        if bits(value, 455, 1):
            frame.b = BBeat(bits(value, 456, 7), bits(value, 463, 2))
        return frame


# transaction record

@dataclass
class Record:
    addr: int = 0
    id: int = 0
    dir: int = 0
    tag: int = 0
    len: int = 0
    size: int = 0
    burst: int = 0
    resp: int = 0
    latency: int = 0
    crc: int = 0
    kind: int = 0
    code: int = 0
    sig_lost: int = 0

    def pack(self):
        value = self.addr & MASK32
        value |= (self.id & 0x7F) << 32
        value |= (self.dir & 1) << 39
        value |= (self.tag & 0xFF) << 40
        value |= (self.len & 0xFF) << 48
        value |= (self.size & 0x7) << 56
        value |= (self.burst & 0x3) << 59
        value |= (self.resp & 0x3) << 61
        value |= (self.latency & 0xFFFF) << 63
        value |= (self.crc & MASK32) << 79
        value |= (self.kind & 0x7) << 111
        value |= (self.code & 0xF) << 114
        value |= (self.sig_lost & 1) << 118
        return value

    @staticmethod
    def unpack(value):
        return Record(
            addr=bits(value, 0, 32), id=bits(value, 32, 7), dir=bits(value, 39, 1),
            tag=bits(value, 40, 8), len=bits(value, 48, 8), size=bits(value, 56, 3),
            burst=bits(value, 59, 2), resp=bits(value, 61, 2), latency=bits(value, 63, 16),
            crc=bits(value, 79, 32), kind=bits(value, 111, 3), code=bits(value, 114, 4),
            sig_lost=bits(value, 118, 1))

    @property
    def key(self):
        return (self.dir, self.id)


# microcode

@dataclass(frozen=True)
class Microcode:
    alloc: int = 0
    pop: int = 0
    fold: int = 0
    emit: int = 0
    emit_orphan: int = 0
    emit_overflow: int = 0
    merge_resp: int = 0
    kind: int = 0
    code: int = 0
    count: int = 0

    def pack(self):
        return (self.alloc | self.pop << 1 | self.fold << 2 | self.emit << 3
                | self.emit_orphan << 4 | self.emit_overflow << 5 | self.merge_resp << 6
                | (self.kind & 7) << 7 | (self.code & 0xF) << 10 | (self.count & 7) << 14)

    @staticmethod
    def unpack(word):
        return Microcode(
            alloc=bits(word, 0, 1), pop=bits(word, 1, 1), fold=bits(word, 2, 1),
            emit=bits(word, 3, 1), emit_orphan=bits(word, 4, 1),
            emit_overflow=bits(word, 5, 1), merge_resp=bits(word, 6, 1),
            kind=bits(word, 7, 3), code=bits(word, 10, 4), count=bits(word, 14, 3))


def microcode_address(beat_class, qualifier):
    return (beat_class << 3) | (qualifier & 7)


def default_microcode():
    """Words of the engine section's default table, by address."""
    words = [0] * 64
    for qualifier in range(8):
        words[microcode_address(CLASS_AW, qualifier)] = Microcode(
            alloc=1, emit_overflow=1, count=1).pack()
        words[microcode_address(CLASS_AR, qualifier)] = Microcode(
            alloc=1, emit_overflow=1, count=2).pack()
    for resp in range(4):
        words[microcode_address(CLASS_R, resp)] = Microcode(
            fold=1, merge_resp=1).pack()
        words[microcode_address(CLASS_R_LAST, resp)] = Microcode(
            pop=1, fold=1, emit=1, emit_orphan=1, merge_resp=1, count=3).pack()
        words[microcode_address(CLASS_B, resp)] = Microcode(
            pop=1, emit=1, emit_orphan=1, merge_resp=1, count=4).pack()
    return words


def reachable_microcode_addresses():
    """Addresses that a beat can select: AW and AR with any qualifier, R and B with resp."""
    addresses = []
    for beat_class in (CLASS_AW, CLASS_AR):
        addresses += [microcode_address(beat_class, q) for q in range(8)]
    for beat_class in (CLASS_R, CLASS_R_LAST, CLASS_B):
        addresses += [microcode_address(beat_class, q) for q in range(4)]
    return addresses


def merge_response(current, resp):
    # SLVERR and DECERR rank above EXOKAY, which ranks above OKAY
    return max(current, resp)


# engine state

@dataclass
class Entry:
    request: Request
    stamp: int
    lost_ahead: int = 0
    # write signature: None while its W-done is outstanding
    crc: int = None
    sig_lost: int = 0


@dataclass
class Row:
    entries: list = field(default_factory=list)
    lost: int = 0
    # writes in request order, from the oldest whose W-done is still to come, each as
    # [kind, Entry or None, serial, W-done taken]. The lost W-done of a dropped AW comes
    # here at once, although the slice sends it behind those of the older writes of its id
    wdone_order: list = field(default_factory=list)
    # lost writes beyond the W pointer's skip count, whose W-dones find no write to land on
    skip_short: int = 0
    signature: int = 0
    started: bool = False
    resp: int = 0


class Engine:
    def __init__(self, model, index):
        self.model = model
        self.index = index
        self.microcode = [0] * 64
        self.enabled = False
        self.counters = [0] * 4
        self.clear()

    def clear(self):
        self.rows = {}
        self.used = 0
        self.freed = []

    def row(self, direction, id_value):
        key = (direction, id_value // self.model.engines)
        if key not in self.rows:
            self.rows[key] = Row()
        return self.rows[key]

    def word(self, beat_class, qualifier):
        return Microcode.unpack(self.microcode[microcode_address(beat_class, qualifier)])

    def count(self, word):
        if word.count:
            index = word.count - 1
            self.counters[index] = (self.counters[index] + 1) & MASK32

    def request(self, frame, direction, request, serial=None):
        beat_class = CLASS_AW if direction else CLASS_AR
        word = self.word(beat_class, (request.lock << 2) | request.burst)
        self.count(word)
        row = self.row(direction, request.id)
        if direction and word.pop:
            # an AW whose word pops acts on its row as a response does, and then
            # counts as a lost write like every AW that does not allocate
            if word.merge_resp:
                raise ModelError(f"AW on id {request.id:#x} with merge_resp, which has no resp to merge")
            self.pop(frame, direction, request.id, word, row, request=True)
            self.lost_write(row, serial)
            return
        if not word.alloc:
            # an AW that its word does not allocate is a lost write of its row
            if direction:
                self.lost_write(row, serial)
            return
        self.release()
        if self.used >= self.model.contexts and not self.model.full_rate:
            if any(frame_number != self.model.cycle for _, frame_number in self.freed):
                raise ModelError("a request finds the store full while an entry is on its way back")
        if self.used < self.model.contexts:
            if direction and row.skip_short:
                raise ModelError(f"write on id {request.id:#x} allocated while its W pointer skips too few")
            entry = Entry(request, frame.stamp, lost_ahead=row.lost)
            row.lost = 0
            row.entries.append(entry)
            self.used += 1
            if direction:
                row.wdone_order.append(["entry", entry, serial, False])
            return
        if direction:
            self.lost_write(row, serial)
        else:
            row.lost = min(row.lost + 1, LOST_LIMIT)
        if word.emit_overflow:
            # not tracked, so the address is zero
            self.model.emit(Record(
                id=request.id, dir=direction, tag=frame.tag,
                len=request.len, size=request.size, burst=request.burst,
                kind=KIND_OVERFLOW, code=word.code))

    def lost_write(self, row, serial):
        # a count stops at its limit, and the responses of the requests beyond it pop
        # entries early or find the row empty
        row.lost = min(row.lost + 1, LOST_LIMIT)
        # the W-dones that the model takes early still come in AW order at the engine
        if all(item[0] == "lost" for item in row.wdone_order):
            if len(row.wdone_order) - row.skip_short >= SKIP_LIMIT:
                row.skip_short += 1
        row.wdone_order.append(["lost", None, serial, False])

    def wdone(self, id_value, crc, sig_lost, serial):
        # a W-done belongs to its own AW, whatever the order in which the W-dones of an id arrive
        row = self.row(1, id_value)
        waiting = [index for index, item in enumerate(row.wdone_order) if item[2] == serial and not item[3]]
        if not waiting:
            raise ModelError(f"W-done for write id {id_value:#x} with no write waiting")
        index = waiting[0]
        kind, entry, _, _ = row.wdone_order[index]
        row.wdone_order[index][3] = True
        if kind == "entry":
            behind = 0
            for item in row.wdone_order[index + 1:]:
                if item[0] != "lost":
                    break
                behind += 1
            if behind > LOST_LIMIT:
                # the W pointer then skips too few W-dones, which the model does not follow
                raise ModelError(f"W-done on id {id_value:#x} with {behind} lost writes behind it")
            entry.crc = crc
            entry.sig_lost = sig_lost
        while row.wdone_order and row.wdone_order[0][3]:
            row.wdone_order.pop(0)
        # the W-dones that the skip count missed come last and are dropped
        row.skip_short = min(row.skip_short, len(row.wdone_order))

    def response(self, frame, direction, beat):
        if direction:
            word = self.word(CLASS_B, beat.resp)
        elif beat.last:
            word = self.word(CLASS_R_LAST, beat.resp)
        else:
            word = self.word(CLASS_R, beat.resp)
        self.count(word)
        row = self.row(direction, beat.id)
        if word.fold:
            if not row.started:
                row.signature = 0
                row.started = True
            row.signature = zlib.crc32(bytes(beat_bytes(beat.data)), row.signature) & MASK32
        if word.merge_resp:
            row.resp = merge_response(row.resp, beat.resp)
        if word.pop:
            self.pop(frame, direction, beat.id, word, row)

    def pop(self, frame, direction, id_value, word, row, request=False):
        # the record carries the row's response, which holds the beat's resp
        # only when the word merged it
        resp = row.resp
        crc = row.signature if (not direction and row.started) else 0
        row.started = False
        row.signature = 0
        row.resp = 0

        if row.entries and row.entries[0].lost_ahead:
            row.entries[0].lost_ahead -= 1
            self.lost_response(frame, direction, id_value, word, resp, crc)
        elif row.entries:
            entry = row.entries.pop(0)
            self.freed.append((self.model.beat_cycle, self.model.cycle))
            sig_lost = 0
            if direction:
                crc, sig_lost = self.popped_signature(id_value, entry, row, request)
            if word.emit:
                self.model.emit(Record(
                    addr=entry.request.addr, id=id_value, dir=direction, tag=frame.tag,
                    len=entry.request.len, size=entry.request.size, burst=entry.request.burst,
                    resp=resp, latency=min((frame.stamp - entry.stamp) & MASK32, 0xFFFF), crc=crc,
                    kind=word.kind, code=word.code, sig_lost=sig_lost))
        elif row.lost:
            row.lost -= 1
            self.lost_response(frame, direction, id_value, word, resp, crc)
        elif word.emit_orphan:
            self.model.emit(Record(
                id=id_value, dir=direction, tag=frame.tag, resp=resp, crc=crc,
                kind=KIND_ORPHAN, code=word.code))

    def popped_signature(self, id_value, entry, row, request):
        if entry.crc is not None:
            return entry.crc, entry.sig_lost
        if not request:
            raise ModelError(f"B for write id {id_value:#x} before its W burst")
        # an AW may pop a write whose burst has not ended. Its W-done comes late,
        # so the record has no signature and the W-done is discarded when it comes
        item = next(item for item in row.wdone_order if item[1] is entry)
        if any(wdone[0] == id_value and wdone[3] == item[2] for wdone in self.model.wdones_due):
            raise ModelError(f"AW on id {id_value:#x} pops a write whose W-done is on its way")
        item[0] = "lost"
        item[1] = None
        return 0, 1

    def release(self):
        # a popped entry returns three cycles after its response, so the request of
        # the same frame never takes it and one a frame or two behind takes it only
        # after stalls
        now = self.model.beat_cycle
        for freed in list(self.freed):
            if now - freed[0] >= FREE_DELAY_CYCLES:
                self.freed.remove(freed)
                self.used -= 1

    def lost_response(self, frame, direction, id_value, word, resp, crc):
        # a lost write has no signature
        if direction:
            crc = 0
        if word.emit:
            self.model.emit(Record(
                id=id_value, dir=direction, tag=frame.tag, resp=resp, crc=crc,
                kind=KIND_LOST, code=word.code))


FREE_DELAY_CYCLES = 3

# lost requests that one count holds: after a tail, between two entries or ahead of the head
LOST_LIMIT = 15

# W-dones of lost writes that a W pointer past the tail can owe
SKIP_LIMIT = 31


class ModelError(Exception):
    pass


class WriteTracker:
    """Pairs W bursts with AWs in arrival order."""

    def __init__(self, hold_depth, aw_depth):
        self.hold_depth = hold_depth
        self.aw_depth = aw_depth
        self.clear()

    def clear(self):
        self.crc = 0
        self.in_burst = False
        # AWs waiting for their burst, each with the AWs dropped directly before it
        self.pending = []
        self.pending_trail = 0
        # bursts waiting for their AW, each with the bursts dropped directly before it
        self.hold = []
        self.hold_trail = 0

    def aw(self, id_value, serial):
        """Returns a W-done (id, crc, sig_lost) or None, and whether a signature was dropped."""
        if self.hold or self.hold_trail:
            if not self.hold:
                self.hold_trail -= 1
                return (id_value, 0, 1, serial), False
            signature, dropped = self.hold[0]
            if dropped:
                self.hold[0] = (signature, dropped - 1)
                return (id_value, 0, 1, serial), False
            self.hold.pop(0)
            return (id_value, signature, 0, serial), False
        if len(self.pending) < self.aw_depth:
            self.pending.append((id_value, serial, self.pending_trail))
            self.pending_trail = 0
            return None, False
        self.pending_trail += 1
        return (id_value, 0, 1, serial), True

    def w(self, beat):
        """Returns a W-done (id, crc, sig_lost) or None, and whether a signature was dropped."""
        if not self.in_burst:
            self.crc = 0
            self.in_burst = True
        self.crc = zlib.crc32(bytes(beat_bytes(beat.data, beat.strb)), self.crc) & MASK32
        if not beat.last:
            return None, False
        self.in_burst = False
        signature = self.crc
        if self.pending or self.pending_trail:
            if not self.pending:
                self.pending_trail -= 1
                return None, False
            id_value, serial, dropped = self.pending[0]
            if dropped:
                self.pending[0] = (id_value, serial, dropped - 1)
                return None, False
            self.pending.pop(0)
            return (id_value, signature, 0, serial), False
        if len(self.hold) < self.hold_depth:
            self.hold.append((signature, self.hold_trail))
            self.hold_trail = 0
            return None, False
        self.hold_trail += 1
        return None, True


class SliceModel:
    def __init__(self, engines=4, contexts=128, hold_depth=4, aw_depth=16):
        self.engines = engines
        self.contexts = contexts
        self.engine = [Engine(self, e) for e in range(engines)]
        self.tracker = WriteTracker(hold_depth, aw_depth)
        self.records = []
        # cycles of the frame path; frames without stalls are one a cycle
        self.cycle = 0
        self.beat_cycle = 0
        self.aw_serial = {}
        self.full_rate = False
        self.wdones_due = []
        self.reset_clk()

    # resets and registers

    def reset_clk(self):
        self.frames = 0
        self.records_sent = 0
        self.dropped_beats = 0
        self.sig_dropped = 0
        for engine in self.engine:
            engine.enabled = False
            engine.counters = [0] * 4
            engine.clear()
        self.tracker.clear()

    @property
    def enable_mask(self):
        return sum(1 << e for e, engine in enumerate(self.engine) if engine.enabled)

    def set_enable(self, mask):
        for e, engine in enumerate(self.engine):
            on = bool((mask >> e) & 1)
            if on and not engine.enabled:
                engine.clear()
            if not on:
                engine.rows = {}
                engine.used = 0
            engine.enabled = on
        if mask == 0:
            self.tracker.clear()

    def register_read(self, address):
        """Returns (status, data) of a read, for a slice that is out of reset and idle."""
        n = self.engines
        if address == REG_ID:
            return STATUS_OKAY, (LAYOUT_VERSION << 8) | n
        if address in (REG_ENGINE_ENABLE, REG_ENGINE_READY):
            return STATUS_OKAY, self.enable_mask
        if address == REG_FRAMES:
            return STATUS_OKAY, self.frames
        if address == REG_RECORDS:
            return STATUS_OKAY, self.records_sent
        if address == REG_DROPPED_BEATS:
            return STATUS_OKAY, self.dropped_beats
        if address == REG_SIG_DROPPED:
            return STATUS_OKAY, self.sig_dropped
        if REG_ENGINE_COUNT <= address < REG_ENGINE_COUNT + 4 * n:
            offset = address - REG_ENGINE_COUNT
            return STATUS_OKAY, self.engine[offset // 4].counters[offset % 4]
        if REG_MICROCODE <= address < REG_MICROCODE + 0x40 * n:
            offset = address - REG_MICROCODE
            engine = self.engine[offset // 0x40]
            if engine.enabled:
                return STATUS_SLVERR, 0
            return STATUS_OKAY, engine.microcode[offset % 0x40]
        return STATUS_DECERR, 0

    def register_write(self, address, data):
        n = self.engines
        if address == REG_ENGINE_ENABLE:
            self.set_enable(data & ((1 << n) - 1))
            return STATUS_OKAY
        if REG_MICROCODE <= address < REG_MICROCODE + 0x40 * n:
            offset = address - REG_MICROCODE
            engine = self.engine[offset // 0x40]
            if engine.enabled:
                return STATUS_SLVERR
            engine.microcode[offset % 0x40] = data & 0x0FFFFFFF
            return STATUS_OKAY
        return STATUS_DECERR

    # traffic

    def advance(self, cycles):
        self.cycle += cycles

    def emit(self, record):
        self.records.append(record)
        self.records_sent = (self.records_sent + 1) & MASK32

    def engine_of(self, id_value):
        engine = self.engine[id_value % self.engines]
        return engine if engine.enabled else None

    def drop(self):
        self.dropped_beats = (self.dropped_beats + 1) & MASK32

    def send_wdone(self, wdone):
        id_value, crc, sig_lost, serial = wdone
        engine = self.engine_of(id_value)
        if engine is None:
            self.drop()
            return
        engine.wdone(id_value, crc, sig_lost, serial)

    def frame(self, frame):
        """Processes one frame and returns the records that it produced."""
        start = len(self.records)
        self.frames = (self.frames + 1) & MASK32
        self.cycle += 1
        # beats of one frame that meet in one engine go one a cycle
        beats_in_engine = [0] * self.engines

        # write tracker: the AW or the W burst that pairs with an older entry goes first
        tracking = any(engine.enabled for engine in self.engine)
        wdones = []
        serial = None
        if frame.aw is not None:
            serial = self.aw_serial.get(frame.aw.id, 0)
            self.aw_serial[frame.aw.id] = serial + 1
        steps = [("aw", frame.aw), ("w", frame.w)]
        if self.tracker.pending or self.tracker.pending_trail:
            steps.reverse()
        for name, beat in steps:
            if not tracking or beat is None:
                continue
            if name == "aw":
                wdone, dropped = self.tracker.aw(beat.id, serial)
            else:
                wdone, dropped = self.tracker.w(beat)
            if dropped:
                self.sig_dropped = (self.sig_dropped + 1) & MASK32
            if wdone:
                wdones.append(wdone)

        # beats in the order B, R, AW, AR
        self.wdones_due = wdones
        for direction, beat in ((1, frame.b), (0, frame.r), (1, frame.aw), (0, frame.ar)):
            if beat is None:
                continue
            engine = self.engine_of(beat.id)
            if engine is None:
                self.drop()
                continue
            self.beat_cycle = self.cycle + beats_in_engine[engine.index]
            beats_in_engine[engine.index] += 1
            if isinstance(beat, Request):
                engine.request(frame, direction, beat, serial if direction else None)
            else:
                engine.response(frame, direction, beat)
        self.cycle += max(beats_in_engine) - 1 if max(beats_in_engine) else 0

        # a W-done is applied after its AW has been allocated
        for wdone in wdones:
            self.send_wdone(wdone)
        return self.records[start:]
