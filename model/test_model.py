#!/usr/bin/env python3
"""Checks of the reference model against figures and cases of the specification."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tbm_model as tbm  # noqa: E402


def enabled_model(**options):
    model = tbm.SliceModel(**options)
    for engine in range(model.engines):
        for address, value in enumerate(tbm.default_microcode()):
            model.register_write(tbm.REG_MICROCODE + 0x40 * engine + address, value)
    model.register_write(tbm.REG_ENGINE_ENABLE, (1 << model.engines) - 1)
    return model


class Crc(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(tbm.crc32(b"123456789"), 0xCBF43926)

    def test_strobed_bytes_count_as_zero(self):
        data = int.from_bytes(bytes(range(1, 17)), "little")
        masked = tbm.beat_bytes(data, 0x00FF)
        self.assertEqual(masked, list(range(1, 9)) + [0] * 8)


class Formats(unittest.TestCase):
    def test_frame_fields(self):
        frame = tbm.Frame(tag=0xA5, stamp=0x12345678,
                          aw=tbm.Request(0x7F, 0xDEADBEEF, 0xFF, 7, 3, 1, 0xF, 7, 0xF),
                          w=tbm.WBeat(1 << 127, 0x8001, 1), r=tbm.RBeat(0x55, 1, 3, 1), b=tbm.BBeat(0x2A, 2))
        value = frame.pack()
        self.assertLess(value.bit_length(), 466)
        self.assertEqual(tbm.bits(value, 41, 7), 0x7F)
        self.assertEqual(tbm.bits(value, 48, 32), 0xDEADBEEF)
        self.assertEqual(tbm.bits(value, 104, 1), 1)
        self.assertEqual(tbm.bits(value, 298, 1), 1)
        self.assertEqual(tbm.bits(value, 317, 7), 0x55)
        self.assertEqual(tbm.bits(value, 456, 7), 0x2A)
        self.assertEqual(tbm.Frame.unpack(value), frame)

    def test_record_fields(self):
        record = tbm.Record(addr=0x89ABCDEF, id=0x41, dir=1, tag=0x3C, len=0x10, size=5, burst=2,
                            resp=3, latency=0xFFFF, crc=0xCAFEF00D, kind=5, code=0xA, sig_lost=1)
        value = record.pack()
        self.assertEqual(tbm.bits(value, 79, 32), 0xCAFEF00D)
        self.assertEqual(tbm.bits(value, 118, 1), 1)
        self.assertEqual(value >> 119, 0)
        self.assertEqual(tbm.Record.unpack(value), record)


class Engine(unittest.TestCase):
    def test_read_signature_and_latency(self):
        model = enabled_model()
        model.frame(tbm.Frame(stamp=10, ar=tbm.Request(4, 0x100, 1)))
        model.frame(tbm.Frame(stamp=11, r=tbm.RBeat(4, 0x11, 0, 0)))
        records = model.frame(tbm.Frame(stamp=70010, r=tbm.RBeat(4, 0x22, 2, 1)))
        self.assertEqual(len(records), 1)
        expected = tbm.crc32(bytes(tbm.beat_bytes(0x11) + tbm.beat_bytes(0x22)))
        self.assertEqual(records[0].crc, expected)
        self.assertEqual(records[0].resp, 2)
        self.assertEqual(records[0].latency, 0xFFFF)

    def test_response_before_request_in_one_frame(self):
        model = enabled_model()
        records = model.frame(tbm.Frame(ar=tbm.Request(3), r=tbm.RBeat(3, 0, 0, 1)))
        self.assertEqual([r.kind for r in records], [tbm.KIND_ORPHAN])

    def test_lost_requests_ahead_of_an_entry(self):
        # A takes the last entry, B overflows, an entry frees, C is allocated
        model = enabled_model(contexts=2)
        model.frame(tbm.Frame(ar=tbm.Request(4, 0x1)))
        model.frame(tbm.Frame(ar=tbm.Request(0, 0xA)))
        overflow = model.frame(tbm.Frame(ar=tbm.Request(0, 0xB)))
        self.assertEqual([r.kind for r in overflow], [tbm.KIND_OVERFLOW])
        model.frame(tbm.Frame(r=tbm.RBeat(4, 0, 0, 1)))
        model.advance(8)
        model.frame(tbm.Frame(ar=tbm.Request(0, 0xC)))
        completions = []
        for _ in range(3):
            completions += model.frame(tbm.Frame(r=tbm.RBeat(0, 0, 0, 1)))
        self.assertEqual([(r.kind, r.addr) for r in completions],
                         [(tbm.KIND_DONE, 0xA), (tbm.KIND_LOST, 0), (tbm.KIND_DONE, 0xC)])

    def test_wdone_of_a_lost_write_is_discarded(self):
        model = enabled_model(contexts=1)
        model.frame(tbm.Frame(aw=tbm.Request(0, 0xA), w=tbm.WBeat(0xAAAA)))
        model.frame(tbm.Frame(aw=tbm.Request(0, 0xB), w=tbm.WBeat(0xBBBB)))
        first = model.frame(tbm.Frame(b=tbm.BBeat(0)))
        model.advance(8)
        model.frame(tbm.Frame(aw=tbm.Request(0, 0xC), w=tbm.WBeat(0xCCCC)))
        lost = model.frame(tbm.Frame(b=tbm.BBeat(0)))
        last = model.frame(tbm.Frame(b=tbm.BBeat(0)))
        self.assertEqual(first[0].crc, tbm.crc32(tbm.beat_bytes(0xAAAA)))
        self.assertEqual(lost[0].kind, tbm.KIND_LOST)
        self.assertEqual(last[0].crc, tbm.crc32(tbm.beat_bytes(0xCCCC)))

    def test_lost_count_stops_at_its_limit(self):
        model = enabled_model(contexts=1)
        model.frame(tbm.Frame(ar=tbm.Request(4)))
        for _ in range(16):
            model.frame(tbm.Frame(ar=tbm.Request(0)))
        kinds = [model.frame(tbm.Frame(r=tbm.RBeat(0, 0, 0, 1)))[0].kind for _ in range(16)]
        self.assertEqual(kinds, [tbm.KIND_LOST] * 15 + [tbm.KIND_ORPHAN])

        # a W pointer that would skip too few W-dones is beyond the model
        model = enabled_model(contexts=1)
        model.frame(tbm.Frame(aw=tbm.Request(0)))
        for _ in range(16):
            model.frame(tbm.Frame(aw=tbm.Request(0)))
        with self.assertRaises(tbm.ModelError):
            model.frame(tbm.Frame(w=tbm.WBeat(1)))

    def test_unallocated_writes_are_lost_writes(self):
        # FIXED bursts are counted only, and their W-dones never land on a tracked write
        words = tbm.default_microcode()
        for lock in (0, 1):
            words[tbm.microcode_address(tbm.CLASS_AW, lock << 2)] = tbm.Microcode(count=1).pack()
        model = tbm.SliceModel()
        for address, value in enumerate(words):
            model.register_write(tbm.REG_MICROCODE + address, value)
        model.register_write(tbm.REG_ENGINE_ENABLE, 1)
        for addr, burst, data in ((0xA, 1, 0xAAAA), (0xB, 0, 0xBBBB), (0xC, 2, 0xCCCC)):
            model.frame(tbm.Frame(aw=tbm.Request(0, addr, burst=burst), w=tbm.WBeat(data)))
        records = [model.frame(tbm.Frame(b=tbm.BBeat(0)))[0] for _ in range(4)]
        self.assertEqual([(r.kind, r.addr, r.crc) for r in records],
                         [(tbm.KIND_DONE, 0xA, tbm.crc32(tbm.beat_bytes(0xAAAA))),
                          (tbm.KIND_LOST, 0, 0),
                          (tbm.KIND_DONE, 0xC, tbm.crc32(tbm.beat_bytes(0xCCCC))),
                          (tbm.KIND_ORPHAN, 0, 0)])
        self.assertEqual(model.engine[0].counters[0], 3)

    def test_popping_aw_is_a_lost_write(self):
        # exclusive writes traced at their AW, whose word pops and allocates nothing
        def exclusive_model(b_pops):
            words = tbm.default_microcode()
            for burst in range(4):
                words[tbm.microcode_address(tbm.CLASS_AW, 4 | burst)] = 0x000541A
            if not b_pops:
                words[tbm.microcode_address(tbm.CLASS_B, 1)] = 0x0008000
            model = tbm.SliceModel()
            for address, value in enumerate(words):
                model.register_write(tbm.REG_MICROCODE + address, value)
            model.register_write(tbm.REG_ENGINE_ENABLE, 1)
            return model

        exclusive, normal = tbm.crc32(tbm.beat_bytes(0xE)), tbm.crc32(tbm.beat_bytes(0xA))
        for b_pops, expected in ((False, [[], [(tbm.KIND_LOST, 0, 0, 0)]]),
                                 (True, [[(tbm.KIND_LOST, 0, 1, 0)], [(tbm.KIND_DONE, 0xA0, 0, normal)]])):
            model = exclusive_model(b_pops)
            model.frame(tbm.Frame(ar=tbm.Request(4, 0x40, lock=1)))
            model.frame(tbm.Frame(r=tbm.RBeat(4, 0x1, 1, 1)))
            orphan = model.frame(tbm.Frame(aw=tbm.Request(4, 0xE0, lock=1)))
            self.assertEqual([(r.kind, r.code, r.crc) for r in orphan], [(tbm.KIND_ORPHAN, 5, 0)])
            model.frame(tbm.Frame(aw=tbm.Request(4, 0xA0)))
            model.frame(tbm.Frame(w=tbm.WBeat(0xE)))
            model.frame(tbm.Frame(w=tbm.WBeat(0xA)))
            seen = [model.frame(tbm.Frame(b=tbm.BBeat(4, resp))) for resp in (1, 0)]
            self.assertEqual([[(r.kind, r.addr, r.resp, r.crc) for r in records] for records in seen], expected)
            self.assertNotIn(exclusive, [r.crc for r in model.records])

        # an AW that pops a write before its burst ends takes no signature, and
        # both W-dones are discarded, so the next write keeps its own
        model = exclusive_model(True)
        model.frame(tbm.Frame(aw=tbm.Request(0, 0xA0)))
        popped = model.frame(tbm.Frame(aw=tbm.Request(0, 0xB0, lock=1)))
        self.assertEqual([(r.kind, r.addr, r.crc, r.sig_lost) for r in popped], [(tbm.KIND_DONE, 0xA0, 0, 1)])
        model.frame(tbm.Frame(aw=tbm.Request(0, 0xC0)))
        for value in (0xA, 0xB, 0xC):
            model.frame(tbm.Frame(w=tbm.WBeat(value)))
        records = [model.frame(tbm.Frame(b=tbm.BBeat(0)))[0] for _ in range(3)]
        self.assertEqual([(r.kind, r.addr, r.crc) for r in records],
                         [(tbm.KIND_LOST, 0, 0), (tbm.KIND_DONE, 0xC0, tbm.crc32(tbm.beat_bytes(0xC))),
                          (tbm.KIND_ORPHAN, 0, 0)])

        # the model does not know whether a W-done paired in the AW's own frame is in time
        model = exclusive_model(True)
        model.frame(tbm.Frame(aw=tbm.Request(0, 0xA0)))
        with self.assertRaises(tbm.ModelError):
            model.frame(tbm.Frame(aw=tbm.Request(0, 0xB0, lock=1), w=tbm.WBeat(0xA)))

    def test_wdones_beyond_the_skip_count_are_dropped(self):
        # 32 lost writes ahead of their bursts: the skip count holds 31, and the W-done
        # beyond it finds no write and is dropped
        model = enabled_model(contexts=1, aw_depth=32)
        model.frame(tbm.Frame(ar=tbm.Request(4)))
        for _ in range(32):
            model.frame(tbm.Frame(aw=tbm.Request(0)))
        self.assertEqual(model.engine[0].row(1, 0).skip_short, 1)
        for value in range(32):
            model.frame(tbm.Frame(w=tbm.WBeat(value)))
        self.assertEqual(model.engine[0].row(1, 0).skip_short, 0)
        kinds = [model.frame(tbm.Frame(b=tbm.BBeat(0)))[0].kind for _ in range(16)]
        self.assertEqual(kinds, [tbm.KIND_LOST] * 15 + [tbm.KIND_ORPHAN])

        # the model does not follow a write allocated while W-dones beyond the count are owed
        model = enabled_model(contexts=1, aw_depth=32)
        model.frame(tbm.Frame(ar=tbm.Request(4)))
        for _ in range(32):
            model.frame(tbm.Frame(aw=tbm.Request(0)))
        model.frame(tbm.Frame(r=tbm.RBeat(4, 0, 0, 1)))
        model.advance(8)
        with self.assertRaises(tbm.ModelError):
            model.frame(tbm.Frame(aw=tbm.Request(0)))

    def test_entry_returns_three_cycles_after_its_response(self):
        model = enabled_model(contexts=1)
        model.frame(tbm.Frame(ar=tbm.Request(2)))
        same = model.frame(tbm.Frame(r=tbm.RBeat(2, 0, 0, 1), ar=tbm.Request(2)))
        self.assertEqual([r.kind for r in same], [tbm.KIND_DONE, tbm.KIND_OVERFLOW])
        model.frame(tbm.Frame(r=tbm.RBeat(2, 0, 0, 1)))
        model.frame(tbm.Frame(ar=tbm.Request(2)))
        model.frame(tbm.Frame(r=tbm.RBeat(2, 0, 0, 1)))
        with self.assertRaises(tbm.ModelError):
            model.frame(tbm.Frame(ar=tbm.Request(2)))

        # with frames one a cycle the entry comes back for the request three frames behind
        model = enabled_model(contexts=1)
        model.full_rate = True
        model.frame(tbm.Frame(ar=tbm.Request(2)))
        model.frame(tbm.Frame(r=tbm.RBeat(2, 0, 0, 1)))
        kinds = [[r.kind for r in model.frame(tbm.Frame(ar=tbm.Request(6)))] for _ in range(3)]
        self.assertEqual(kinds, [[tbm.KIND_OVERFLOW], [tbm.KIND_OVERFLOW], []])


class Tracker(unittest.TestCase):
    def test_hold_overflow_marks_lost_signatures(self):
        model = enabled_model(hold_depth=2)
        for value in (1, 2, 3):
            model.frame(tbm.Frame(w=tbm.WBeat(value)))
        model.frame(tbm.Frame(aw=tbm.Request(0)))
        model.frame(tbm.Frame(w=tbm.WBeat(4)))
        model.frame(tbm.Frame(w=tbm.WBeat(5)))
        for id_value in (4, 8, 12, 16, 20):
            model.frame(tbm.Frame(aw=tbm.Request(id_value)))
        model.frame(tbm.Frame(w=tbm.WBeat(6)))
        seen = []
        for id_value in (0, 4, 8, 12, 16, 20):
            record = model.frame(tbm.Frame(b=tbm.BBeat(id_value)))[0]
            seen.append("lost" if record.sig_lost else record.crc)
        crc = [tbm.crc32(tbm.beat_bytes(v)) for v in range(7)]
        # W1 and W2 held, W3 dropped, W4 held behind that drop, W5 dropped after the last held one
        self.assertEqual(seen, [crc[1], crc[2], "lost", crc[4], "lost", crc[6]])
        self.assertEqual(model.sig_dropped, 2)


if __name__ == "__main__":
    unittest.main()
