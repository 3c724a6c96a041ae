#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# dpoa_model.py
# Reference model of the adapter datapath and vector writer
# -----------------------------------------------------------------------------

import argparse
import os
import random

STREAMS = 4
SLOTS = 64
WORD_BITS = 128
BLOCK_PAYLOAD_BITS = 128
SCRAMBLER_SEEDS = (0x7FFFFF, 0x7FFFFE, 0x7FFFFD, 0x7FFFFC)

# Sync headers as bit values 3:0, bit 0 sent first
HEADER_DATA = 0b1100
HEADER_IDLE = 0b0011

WORD_FILL = 0
WORD_DATA = 1
WORD_SDP = 2

TYPE_MAIN = 1
TYPE_SDP = 2
TYPE_CLOCK_SYNC = 3
TYPE_DESCRIPTOR = 4

SCRAMBLER_BLOCKS = 512


# =============================================================================
# Integer helpers
# =============================================================================

def mask(bits):
    return (1 << bits) - 1


def to_signed(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# =============================================================================
# Rate loop
# =============================================================================

class RateLoop:
    def __init__(self):
        self.kp = 0
        self.ki = 0
        self.jitter = 0
        self.fill_base = 0
        self.mvid_nominal = [0] * STREAMS
        self.nvid = [0] * STREAMS
        self.latency = [0] * STREAMS
        self.reset()

    def configure(self, kp=None, ki=None, jitter=None, fill_base=None):
        if kp is not None:
            self.kp = kp & 0x1F
        if ki is not None:
            self.ki = ki & 0x1F
        if jitter is not None:
            self.jitter = jitter & 0x1F
        if fill_base is not None:
            self.fill_base = fill_base & 0xFF

    def configure_stream(self, stream, mvid_nominal, nvid, latency):
        self.mvid_nominal[stream] = mvid_nominal & mask(24)
        self.nvid[stream] = nvid & mask(24)
        self.latency[stream] = latency & mask(32)

    def reset(self):
        """State after a snapshot or a core reset."""
        self.integ = [0] * STREAMS
        self.mvid = [min(n, d) for n, d in zip(self.mvid_nominal, self.nvid)]
        self.fill_target = [self.fill_base] * STREAMS

    def error(self, stream, timestamp, arrival):
        e48 = to_signed(arrival - timestamp - self.latency[stream], 48)
        return saturate(e48, 24)

    def update(self, stream, timestamp, arrival):
        e = self.error(stream, timestamp, arrival)
        self.integ[stream] = saturate(self.integ[stream] + (e >> self.ki), 32)
        m = self.mvid_nominal[stream] + (e >> self.kp) + (self.integ[stream] >> 8)
        self.mvid[stream] = max(0, min(m, self.nvid[stream]))
        self.fill_target[stream] = min(self.fill_base + (abs(e) >> self.jitter), 255)
        return self.mvid[stream], self.fill_target[stream]


# =============================================================================
# Scrambler, blocks and lanes
# =============================================================================

class Scrambler:
    def __init__(self, lane):
        self.state = SCRAMBLER_SEEDS[lane]

    def step(self):
        s = self.state
        out = (s >> 22) & 1
        feedback = ((s >> 22) ^ (s >> 20) ^ (s >> 15) ^ (s >> 7) ^ (s >> 4) ^ (s >> 1)) & 1
        self.state = ((s << 1) & mask(23)) | feedback
        return out

    def block(self):
        """Scrambler output for one block payload, bit k is the k-th bit sent."""
        bits = 0
        for k in range(BLOCK_PAYLOAD_BITS):
            bits |= self.step() << k
        return bits


def scrambler_blocks(lane, count):
    scrambler = Scrambler(lane)
    return [scrambler.block() for _ in range(count)]


def lane_payloads(words):
    """Stripe four crossing-buffer words over the four lanes."""
    reads = []
    for word in words:
        reads.append(word & mask(64))
        reads.append(word >> 64)
    payloads = []
    for lane in range(4):
        payload = 0
        for m, read in enumerate(reads):
            payload |= ((read >> (16 * lane)) & 0xFFFF) << (16 * m)
        payloads.append(payload)
    return payloads


def words_from_payloads(payloads):
    reads = [0] * 8
    for lane, payload in enumerate(payloads):
        for m in range(8):
            reads[m] |= ((payload >> (16 * m)) & 0xFFFF) << (16 * lane)
    return [reads[2 * j] | (reads[2 * j + 1] << 64) for j in range(4)]


def encode_block(header, payload, scrambler_bits, scramble=True):
    if scramble:
        payload ^= scrambler_bits
    return header | (payload << 4)


class LinkEncoder:
    """Lane words of a sequence of blocks, 16 bits per cycle per lane."""

    def __init__(self, scramble=True):
        self.scramble = scramble
        self.scramblers = [Scrambler(lane) for lane in range(4)]
        self.bits = [0] * 4
        self.count = 0

    def push(self, words=None):
        if words is None:
            header = HEADER_IDLE
            payloads = [0] * 4
        else:
            header = HEADER_DATA
            payloads = lane_payloads(words)
        for lane in range(4):
            block = encode_block(header, payloads[lane], self.scramblers[lane].block(), self.scramble)
            self.bits[lane] |= block << self.count
        self.count += 132

    def cycles(self):
        out = []
        while self.count >= 16:
            out.append([bits & 0xFFFF for bits in self.bits])
            self.bits = [bits >> 16 for bits in self.bits]
            self.count -= 16
        return out


class LaneDecoder:
    """Block lock on the sync headers, descrambling and word rebuild."""

    def __init__(self, scramble=True, lock_blocks=4):
        self.scramble = scramble
        self.lock_blocks = lock_blocks
        self.bits = [0] * 4
        self.count = 0
        self.offset = None
        self.scramblers = [Scrambler(lane) for lane in range(4)]

    def push(self, lane_words):
        for lane in range(4):
            self.bits[lane] |= lane_words[lane] << self.count
        self.count += 16
        blocks = []
        if self.offset is None:
            self.find_lock()
        while self.offset is not None and self.count - self.offset >= 132:
            blocks.append(self.take_block())
        return blocks

    def find_lock(self):
        need = 132 * self.lock_blocks + 131
        if self.count < need:
            return
        for offset in range(132):
            ok = True
            for b in range(self.lock_blocks):
                header = (self.bits[0] >> (offset + 132 * b)) & 0xF
                if header not in (HEADER_DATA, HEADER_IDLE):
                    ok = False
                    break
            if ok:
                self.offset = offset
                return

    def take_block(self):
        headers = []
        payloads = []
        for lane in range(4):
            block = (self.bits[lane] >> self.offset) & mask(132)
            self.bits[lane] >>= self.offset + 132
            headers.append(block & 0xF)
            payload = block >> 4
            bits = self.scramblers[lane].block()
            if self.scramble:
                payload ^= bits
            payloads.append(payload)
        self.count -= self.offset + 132
        self.offset = 0
        if any(h != headers[0] for h in headers):
            raise ValueError("lanes disagree on the block type")
        if headers[0] == HEADER_IDLE:
            return ("idle", payloads)
        if headers[0] == HEADER_DATA:
            return ("data", words_from_payloads(payloads))
        raise ValueError("bad sync header %x" % headers[0])


# =============================================================================
# MTP trailer and SDP words
# =============================================================================

def mtp_trailer(types, count):
    assert len(types) == SLOTS - 1
    word = 0
    for k, kind in enumerate(types):
        word |= (kind & 3) << (2 * k)
    return word | ((count & 3) << 126)


def parse_trailer(word):
    types = [(word >> (2 * k)) & 3 for k in range(SLOTS - 1)]
    return types, (word >> 126) & 3


def sdp_tag(kind, stream, frame, line):
    return ((kind & 0xF) << 28) | ((stream & 3) << 24) | ((frame & 3) << 22) | (line & 0xFFFF)


def sdp_words(kind, stream, frame, line, payload, descriptor):
    tag = sdp_tag(kind, stream, frame, line)
    word0 = (tag << 96) | (payload >> 192)
    word1 = (payload >> 64) & mask(128)
    word2 = ((payload & mask(64)) << 64) | ((descriptor & mask(32)) << 32)
    return [word0, word1, word2]


# =============================================================================
# Pacing, position and due rule
# =============================================================================

class Pacer:
    def __init__(self):
        self.acc = 0

    def slot(self, mvid, nvid, running, ring_has_word):
        """One slot of the stream that carries no SDP word; True sends data."""
        total = self.acc + mvid
        if total >= nvid and running and ring_has_word:
            self.acc = total - nvid
            return True
        self.acc = min(total, nvid)
        return False


class Position:
    def __init__(self, words_per_line, lines_per_frame):
        self.words_per_line = words_per_line
        self.lines_per_frame = lines_per_frame
        self.words = 0
        self.line = 0
        self.frame = 0

    def data_word(self):
        """Returns the line and frame strobes of one data word."""
        self.words += 1
        if self.words < self.words_per_line:
            return False, False
        self.words = 0
        if self.line + 1 >= self.lines_per_frame:
            self.line = 0
            self.frame = (self.frame + 1) & 3
            return True, True
        self.line += 1
        return True, False


def is_due(entry_frame, entry_line, stream_frame, stream_line):
    distance = (entry_frame - stream_frame) & 3
    if distance == 0:
        return entry_line <= stream_line
    return distance >= 2


# =============================================================================
# Vector files
# =============================================================================

# Record layout shared with the testbench, 256 bits per line:
#   255:248 kind, 247:240 stream, then fields a to e of 48 bits each
KIND_LOOP = 1
KIND_STREAM = 2
KIND_SNAPSHOT = 3
KIND_PACKET = 4
KIND_EXPECT = 5
KIND_CAPTURE = 6
KIND_END = 0xFF


def record(kind, stream=0, a=0, b=0, c=0, d=0, e=0):
    fields = [kind & 0xFF, stream & 0xFF] + [v & mask(48) for v in (a, b, c, d, e)]
    return "%02x_%02x_%012x_%012x_%012x_%012x_%012x" % tuple(fields)


def header_lines(name, what):
    return [
        "// %s: %s" % (name, what),
        "// Generated by model/dpoa_model.py (python3 model/dpoa_model.py --out tests/cases).",
        "// Do not edit; change the model and regenerate.",
    ]


class LoopVectors:
    def __init__(self):
        self.loop = RateLoop()
        self.lines = []
        self.pending = set()

    def set_loop(self, kp, ki, jitter, fill_base):
        self.loop.configure(kp, ki, jitter, fill_base)
        self.lines.append(record(KIND_LOOP, 0, kp, ki, jitter, fill_base))

    def set_stream(self, stream, mvid_nominal, nvid, latency):
        self.loop.configure_stream(stream, mvid_nominal, nvid, latency)
        self.lines.append(record(KIND_STREAM, stream, mvid_nominal, nvid, latency))

    def snapshot(self):
        self.loop.reset()
        self.lines.append(record(KIND_SNAPSHOT))
        self.expect_all()

    def packet(self, stream, timestamp, arrival):
        self.loop.update(stream, timestamp, arrival)
        self.lines.append(record(KIND_PACKET, stream, timestamp, arrival))
        self.pending.add(stream)

    def packet_error(self, stream, error, arrival):
        """A packet whose phase error before saturation is the given value."""
        timestamp = (arrival - self.loop.latency[stream] - error) & mask(48)
        self.packet(stream, timestamp, arrival)

    def expect(self, stream):
        self.lines.append(record(KIND_EXPECT, stream, self.loop.mvid[stream], self.loop.fill_target[stream]))

    def expect_pending(self):
        for stream in sorted(self.pending):
            self.expect(stream)
        self.pending.clear()

    def expect_all(self):
        for stream in range(STREAMS):
            self.expect(stream)
        self.pending.clear()


def rate_loop_vectors(seed=7):
    rng = random.Random(seed)
    vectors = LoopVectors()
    arrival = 0x0000_1000_0000

    # Nominal loop, clamp to NVID on stream 3, wrapped latency on stream 1
    vectors.set_loop(kp=2, ki=4, jitter=6, fill_base=40)
    vectors.set_stream(0, 3000, 6000, 100)
    vectors.set_stream(1, 5000, 5000, 0xFFFF_FFFF)
    vectors.set_stream(2, 0x7F_FFFF, 0xFF_FFFF, 0)
    vectors.set_stream(3, 1000, 800, 12345)
    vectors.snapshot()

    vectors.packet_error(0, 400, arrival)
    vectors.expect_pending()
    arrival += 5000
    vectors.packet_error(0, 400, arrival)
    vectors.packet_error(0, -1200, arrival + 1)
    vectors.expect_pending()
    arrival += 5000
    vectors.packet(1, 0x0000_0F00_0000, arrival)
    vectors.expect_pending()

    # Saturation of the phase error both ways, and the fill target limit
    vectors.packet(2, 0, 1 << 40)
    vectors.expect_pending()
    vectors.packet(2, 1 << 40, 0)
    vectors.expect_pending()
    vectors.packet_error(0, -(1 << 22), arrival)
    vectors.expect_pending()
    vectors.packet_error(3, 1 << 21, arrival)
    vectors.expect_pending()

    # Interleaved streams back to back
    arrival += 7000
    for stream, error in ((0, 900), (1, -300), (0, 50), (2, 12345), (3, -7), (1, 4)):
        vectors.packet_error(stream, error, arrival)
        arrival += 1
    vectors.expect_pending()

    # Integrator saturation with KI = 0, then back from either end
    vectors.set_loop(kp=9, ki=0, jitter=16, fill_base=7)
    vectors.set_stream(1, 2000, 0xFF_FFFF, 0)
    vectors.snapshot()
    for _ in range(258):
        vectors.packet_error(1, (1 << 23) - 1, arrival)
        arrival += 1
    vectors.expect_pending()
    vectors.packet_error(1, -(1 << 23), arrival)
    vectors.expect_pending()
    for _ in range(515):
        vectors.packet_error(1, -(1 << 23), arrival)
        arrival += 1
    vectors.expect_pending()
    vectors.packet_error(1, 1000, arrival)
    vectors.expect_pending()

    # Shift limits
    vectors.set_loop(kp=31, ki=31, jitter=0, fill_base=200)
    vectors.snapshot()
    vectors.packet_error(0, -5, arrival)
    vectors.packet_error(2, 60, arrival)
    vectors.expect_pending()

    # Random operation
    vectors.set_loop(kp=3, ki=6, jitter=5, fill_base=24)
    for stream in range(STREAMS):
        vectors.set_stream(stream, rng.randrange(1 << 20), rng.randrange(1 << 20, 1 << 24),
                           rng.randrange(1 << 32))
    vectors.snapshot()
    for _ in range(48):
        stream = rng.randrange(STREAMS)
        vectors.packet_error(stream, rng.randrange(-(1 << 21), 1 << 21), arrival)
        arrival += rng.randrange(1, 3000)
        if rng.random() < 0.4:
            vectors.expect_pending()
    vectors.expect_pending()

    vectors.lines.append(record(KIND_END))
    return vectors.lines


def capture_vectors():
    """Clock-sync packets taken by N capture pulses, and MVID after them."""
    loop = RateLoop()
    lines = []
    loop.configure(kp=3, ki=1, jitter=4, fill_base=10)
    loop.configure_stream(0, 5000, 10000, 0)
    lines.append(record(KIND_LOOP, 0, 3, 1, 4, 10))
    lines.append(record(KIND_STREAM, 0, 5000, 10000, 0))
    loop.reset()
    timestamp = 1000
    arrival = 4000
    for pulses in (0, 1, 2, 3, 1):
        taken = pulses if pulses < 3 else 2
        for _ in range(taken):
            loop.update(0, timestamp, arrival)
        lines.append(record(KIND_CAPTURE, 0, pulses, timestamp, arrival, loop.mvid[0], loop.fill_target[0]))
    lines.append(record(KIND_END))
    return lines


def write_file(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_vectors(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    write_file(os.path.join(out_dir, "rate_loop.hex"),
               header_lines("rate_loop.hex", "clock-sync packets and expected MVID and FILL_TARGET")
               + rate_loop_vectors())
    write_file(os.path.join(out_dir, "capture.hex"),
               header_lines("capture.hex", "clock-sync packets per capture and expected MVID")
               + capture_vectors())
    for lane in range(4):
        name = "scrambler_lane%d.hex" % lane
        blocks = scrambler_blocks(lane, SCRAMBLER_BLOCKS)
        write_file(os.path.join(out_dir, name),
                   header_lines(name, "scrambler output per block after a link reset, bit 0 first")
                   + ["%032x" % bits for bits in blocks])


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    args = parser.parse_args()
    write_vectors(args.out)


if __name__ == "__main__":
    main()
