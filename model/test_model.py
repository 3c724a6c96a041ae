# -----------------------------------------------------------------------------
# test_model.py
# Hand-worked checks of the reference model
# -----------------------------------------------------------------------------

import filecmp
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpoa_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


class Rates(unittest.TestCase):
    def test_link_payload(self):
        self.assertAlmostEqual(40 * 128 / 132 * 63 / 64, 38.18, places=2)

    def test_ingress(self):
        self.assertAlmostEqual(128 / 1.176, 108.84, places=2)
        self.assertAlmostEqual(38.1818 / 108.8435, 0.3508, places=4)


class RateLoop(unittest.TestCase):
    def setUp(self):
        self.loop = model.RateLoop()
        self.loop.configure(kp=2, ki=4, jitter=6, fill_base=40)
        self.loop.configure_stream(0, 3000, 6000, 100)
        self.loop.configure_stream(1, 5000, 5000, 0xFFFF_FFFF)
        self.loop.configure_stream(3, 1000, 800, 0)
        self.loop.reset()

    def test_reset_clamps_to_nvid(self):
        self.assertEqual(self.loop.mvid[0], 3000)
        self.assertEqual(self.loop.mvid[3], 800)
        self.assertEqual(self.loop.fill_target, [40] * 4)

    def test_small_error(self):
        # e = 1500 - 1000 - 100 = 400, integ = 400 >> 4 = 25,
        # m = 3000 + 100 + 0, fill = 40 + (400 >> 6)
        self.assertEqual(self.loop.update(0, 1000, 1500), (3100, 46))
        self.assertEqual(self.loop.integ[0], 25)
        self.assertEqual(self.loop.update(0, 1000, 1500), (3100, 46))
        # e = -1200, integ = 50 - 75 = -25, m = 3000 - 300 + (-25 >> 8)
        self.assertEqual(self.loop.update(0, 3300, 2200), (2699, 58))
        self.assertEqual(self.loop.integ[0], -25)

    def test_error_saturates(self):
        self.assertEqual(self.loop.error(0, 0, (1 << 40) + 100), 8388607)
        self.assertEqual(self.loop.error(0, 1 << 40, 0), -8388608)
        self.assertEqual(self.loop.update(0, 1 << 40, 0)[1], 255)

    def test_latency_wraps_in_48_bits(self):
        self.assertEqual(self.loop.error(1, 0, 0xFFFF_FFFF + 7), 7)
        self.assertEqual(self.loop.error(1, 0, 0), -8388608)

    def test_clamp_at_zero(self):
        self.assertEqual(self.loop.update(0, 1 << 22, 100)[0], 0)

    def test_integrator_saturates(self):
        self.loop.configure(kp=31, ki=0, jitter=0, fill_base=0)
        self.loop.configure_stream(2, 0, 0xFF_FFFF, 0)
        self.loop.reset()
        for _ in range(257):
            self.loop.update(2, 0, (1 << 23) - 1)
        self.assertEqual(self.loop.integ[2], (1 << 31) - 1)
        self.assertEqual(self.loop.mvid[2], 8388607)


class Scrambler(unittest.TestCase):
    def test_lane0_start(self):
        scrambler = model.Scrambler(0)
        bits = [scrambler.step() for _ in range(24)]
        self.assertEqual(bits[:23], [1] * 23)
        self.assertEqual(bits[23], 0)

    def test_lane3_start(self):
        scrambler = model.Scrambler(3)
        bits = [scrambler.step() for _ in range(23)]
        self.assertEqual(bits[:21], [1] * 21)
        self.assertEqual(bits[21:], [0, 0])

    def test_period_is_maximal_in_a_window(self):
        scrambler = model.Scrambler(0)
        seen = set()
        for _ in range(5000):
            scrambler.step()
            self.assertNotIn(scrambler.state, seen)
            seen.add(scrambler.state)


class Lanes(unittest.TestCase):
    def test_striping(self):
        words = [0x000F_000E_000D_000C_000B_000A_0009_0008 + (j << 120) for j in range(4)]
        payloads = model.lane_payloads(words)
        self.assertEqual(payloads[0] & 0xFFFF, 0x0008)
        self.assertEqual((payloads[0] >> 16) & 0xFFFF, 0x000C)
        self.assertEqual((payloads[3] >> 16) & 0xFFFF, 0x000F)
        self.assertEqual(model.words_from_payloads(payloads), words)

    def test_round_trip_with_lock(self):
        rng = random.Random(3)
        encoder = model.LinkEncoder()
        sent = []
        for block in range(40):
            if block % 5 == 4:
                encoder.push(None)
                sent.append(("idle", None))
            else:
                words = [rng.getrandbits(128) for _ in range(4)]
                encoder.push(words)
                sent.append(("data", words))
        cycles = encoder.cycles()
        shift = 37
        streams = [0] * 4
        for index, cycle in enumerate(cycles):
            for lane in range(4):
                streams[lane] |= cycle[lane] << (16 * index + shift)
        decoder = model.LaneDecoder()
        got = []
        for index in range(len(cycles)):
            got += decoder.push([(s >> (16 * index)) & 0xFFFF for s in streams])
        self.assertEqual(decoder.offset is not None, True)
        for (kind, words), (got_kind, got_value) in zip(sent, got):
            self.assertEqual(kind, got_kind)
            if kind == "data":
                self.assertEqual(words, got_value)
            else:
                self.assertEqual(got_value, [0] * 4)


class Framing(unittest.TestCase):
    def test_trailer(self):
        word = model.mtp_trailer([model.WORD_DATA] * 63, 2)
        self.assertEqual(word, 0x9555_5555_5555_5555_5555_5555_5555_5555)
        self.assertEqual(model.parse_trailer(word), ([1] * 63, 2))

    def test_sdp_tag_and_words(self):
        self.assertEqual(model.sdp_tag(0xA, 3, 2, 0x1234), 0xA380_1234)
        payload = (0x1111 << 256) | (0x2222 << 192) | (0x3333 << 64) | 0x4444
        words = model.sdp_words(0xA, 3, 2, 0x1234, payload, 0xDEAD_BEEF)
        self.assertEqual(words[0] >> 96, 0xA380_1234)
        self.assertEqual(words[0] & ((1 << 96) - 1), (0x1111 << 64) | 0x2222)
        self.assertEqual(words[1], 0x3333)
        self.assertEqual(words[2], (0x4444 << 64) | (0xDEAD_BEEF << 32))


class Pacing(unittest.TestCase):
    def pattern(self, mvid, nvid, slots, running=True):
        pacer = model.Pacer()
        return "".join("D" if pacer.slot(mvid, nvid, running, True) else "F" for _ in range(slots))

    def test_one_third(self):
        self.assertEqual(self.pattern(1, 3, 6), "FFDFFD")

    def test_two_thirds(self):
        self.assertEqual(self.pattern(2, 3, 6), "FDDFDD")

    def test_credit_limited_while_stopped(self):
        pacer = model.Pacer()
        for _ in range(5):
            pacer.slot(2, 3, False, True)
        self.assertEqual(pacer.acc, 3)
        self.assertTrue(pacer.slot(2, 3, True, True))
        self.assertEqual(pacer.acc, 2)

    def test_position(self):
        position = model.Position(2, 3)
        strobes = [position.data_word() for _ in range(6)]
        self.assertEqual(strobes, [(False, False), (True, False), (False, False),
                                   (True, False), (False, False), (True, True)])
        self.assertEqual((position.line, position.frame), (0, 1))

    def test_due_rule(self):
        self.assertFalse(model.is_due(1, 5, 1, 4))
        self.assertTrue(model.is_due(1, 5, 1, 5))
        self.assertFalse(model.is_due(2, 0, 1, 100))
        self.assertTrue(model.is_due(0, 900, 1, 0))
        self.assertTrue(model.is_due(3, 900, 1, 0))


class Vectors(unittest.TestCase):
    def test_committed_vectors_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            model.write_vectors(folder)
            for name in sorted(os.listdir(folder)):
                committed = os.path.join(CASES, name)
                self.assertTrue(os.path.exists(committed), name)
                self.assertTrue(filecmp.cmp(os.path.join(folder, name), committed, shallow=False), name)


if __name__ == "__main__":
    unittest.main()
