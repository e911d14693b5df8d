# Reference model tests

import filecmp
import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import av1  # noqa: E402
import avs2  # noqa: E402
import binarizer  # noqa: E402
import cabac  # noqa: E402
import gen_cases  # noqa: E402
from bobbio_model import AV1, AVS2, H264, HEVC, Deadlock, run_lanes  # noqa: E402
from commands import (cdf_addr, cdf_dump, cdf_load, ctx_load, ctx_rest, ctx_save, decode, raw,  # noqa: E402
                      se, sym, term)
from packer import Packer, bytes_to_bits, words_to_segments  # noqa: E402

# Decoders keep their own references, so a patched encoder table cannot reach them
RANGE_TAB_LPS = cabac.RANGE_TAB_LPS
TRANS_IDX_LPS = cabac.TRANS_IDX_LPS
AVS2_LPS_OFFSET = avs2.LPS_OFFSET
AVS2_MPS_SHIFT = avs2.MPS_SHIFT


def progress(message):
    print(f"  {message}", flush=True)


# Decoders
class BitReader:
    def __init__(self, bits):
        self.bits = bits
        self.position = 0

    def read(self):
        bit = self.bits[self.position] if self.position < len(self.bits) else 0
        self.position += 1
        return bit


class CabacDecoder:
    """H.264 9.3.3.2 decoding engine."""

    def __init__(self, bits):
        self.reader = BitReader(bits)
        self.range = 510
        self.offset = 0
        for _ in range(9):
            self.offset = (self.offset << 1) | self.reader.read()

    def _renormalize(self):
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.reader.read()

    def decision(self, state):
        state_index, mps = state >> 1, state & 1
        range_lps = RANGE_TAB_LPS[state_index][(self.range >> 6) & 3]
        self.range -= range_lps
        if self.offset < self.range:
            bin_value = mps
            state_index = min(state_index + 1, 62) if state_index < 63 else 63
        else:
            bin_value = 1 - mps
            self.offset -= self.range
            self.range = range_lps
            if state_index == 0:
                mps = 1 - mps
            state_index = TRANS_IDX_LPS[state_index]
        self._renormalize()
        return bin_value, (state_index << 1) | mps

    def bypass(self):
        self.offset = (self.offset << 1) | self.reader.read()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        self._renormalize()
        return 0


class Avs2Decoder:
    """Interval decoder for the AVS2 coder, with its own state update."""

    def __init__(self, bits):
        self.reader = BitReader(bits)
        self.t1 = 255
        self.offset = 0
        for _ in range(9):
            self.offset = (self.offset << 1) | self.reader.read()

    def _decide(self, lps, mps):
        if self.t1 < lps:
            self.offset = (self.offset << 1) | self.reader.read()
            range_mps, range_lps = 512 + self.t1 - lps, self.t1 + lps
        else:
            range_mps, range_lps = 256 + self.t1 - lps, lps
        if self.offset < range_mps:
            self.t1 = range_mps - 256
            return mps
        self.offset -= range_mps
        while range_lps < 256:
            range_lps <<= 1
            self.offset = (self.offset << 1) | self.reader.read()
        self.t1 = range_lps - 256
        return 1 - mps

    def decision(self, state):
        lg_pmps, mps, cycno = state & 0x7FF, (state >> 11) & 1, (state >> 12) & 3
        bin_value = self._decide(lg_pmps >> 2, mps)
        if bin_value == mps:
            shift = AVS2_MPS_SHIFT[cycno]
            lg_pmps -= (lg_pmps >> shift) + (lg_pmps >> (shift + 2))
            cycno = max(cycno, 1)
        else:
            lg_pmps += AVS2_LPS_OFFSET[cycno]
            cycno = min(cycno + 1, 3)
            if lg_pmps >= 1024:
                lg_pmps = 2047 - lg_pmps
                mps = 1 - mps
        return bin_value, (cycno << 12) | (mps << 11) | lg_pmps

    def bypass(self):
        self.offset = (self.offset << 1) | self.reader.read()
        if self.offset >= 256 + self.t1:
            self.offset -= 256 + self.t1
            return 1
        return 0

    def terminate(self):
        return self._decide(1, 0)


class Av1Decoder:
    """od_ec decoder in the form of libaom's od_ec_decode_cdf_q15 search."""

    def __init__(self, bits):
        self.reader = BitReader(bits)
        self.range = 32768
        self.offset = 0
        for _ in range(15):
            self.offset = (self.offset << 1) | self.reader.read()

    def _normalize(self, new_range):
        while new_range < 32768:
            new_range <<= 1
            self.offset = (self.offset << 1) | self.reader.read()
        self.range = new_range

    def symbol(self, icdf, nsyms):
        # c counts down from the top of the range, as the dif window does
        top = self.range - 1 - self.offset
        scaled = self.range >> 8
        upper = self.range
        symbol = -1
        while True:
            symbol += 1
            value = icdf[symbol] if symbol < nsyms - 1 else 0
            lower = (scaled * (value >> 6) >> 1) + 4 * (nsyms - 1 - symbol)
            if top >= lower:
                break
            upper = lower
        self.offset -= self.range - upper
        self._normalize(upper - lower)
        return symbol

    def bit(self):
        top = self.range - 1 - self.offset
        v = ((self.range >> 8) * (16384 >> 6) >> 1) + 4
        if top < v:
            self.offset -= self.range - v
            self._normalize(v)
            return 1
        self._normalize(self.range - v)
        return 0


def read_slot(word, cdf_class, slot):
    lanes = (2, 4, 8, 16)[cdf_class]
    values = [(word >> (16 * (lanes * slot + j))) & 0xFFFF for j in range(lanes)]
    return values[:lanes - 1], values[lanes - 1] & 0x3F


def write_slot(word, cdf_class, slot, icdf, count):
    lanes = (2, 4, 8, 16)[cdf_class]
    for j, value in enumerate(list(icdf[:lanes - 1]) + [count]):
        shift = 16 * (lanes * slot + j)
        word = (word & ~(0xFFFF << shift)) | (value << shift)
    return word


def update_cdf(icdf, count, nsyms, symbol):
    rate = 4 + (count >> 4) + (nsyms > 3)
    icdf = list(icdf)
    for index in range(nsyms - 1):
        if index < symbol:
            icdf[index] += (32768 - icdf[index]) >> rate
        else:
            icdf[index] -= icdf[index] >> rate
    return icdf, count + (count < 32)


class LaneDecoder:
    """Decodes a lane's slices or tiles with its own context and CDF stores."""

    def __init__(self, fmt):
        self.fmt = fmt
        self.store = [0] * 1024
        self.cdf = [0] * 512
        self.decoded = 0

    def _state(self, entry):
        if self.fmt == AVS2:
            return self.store[entry] | (self.store[entry + 1] << 8)
        return self.store[entry] & 0x7F

    def _set_state(self, entry, state):
        self.store[entry] = state & 0xFF
        if self.fmt == AVS2:
            self.store[entry + 1] = state >> 8

    def segment(self, data, events):
        bits = bytes_to_bits(data)
        if self.fmt == AV1:
            decoder = Av1Decoder(bits)
        else:
            decoder = Avs2Decoder(bits) if self.fmt == AVS2 else CabacDecoder(bits)
        for event in events:
            name = event[0]
            if name == "store":
                self.store[event[1]:event[1] + len(event[2])] = event[2]
            elif name == "cdf":
                self.cdf[event[1]] = event[2]
            elif name == "dump":
                assert data == b"".join(word.to_bytes(32, "big") for word in event[1])
            elif name == "regular":
                bin_value, state = decoder.decision(self._state(event[1]))
                assert bin_value == event[3]
                self._set_state(event[1], state)
            elif name == "bypass":
                assert decoder.bypass() == event[1]
            elif name == "terminate":
                assert decoder.terminate() == event[1]
            elif name == "bit":
                assert decoder.bit() == event[1]
            else:
                _, _, nsyms, symbol, word, slot, cdf_class, adapt = event
                icdf, count = read_slot(self.cdf[word], cdf_class, slot)
                assert decoder.symbol(icdf, nsyms) == symbol
                if adapt:
                    icdf, count = update_cdf(icdf, count, nsyms, symbol)
                    self.cdf[word] = write_slot(self.cdf[word], cdf_class, slot, icdf, count)
            self.decoded += name in ("regular", "bypass", "terminate", "bit", "symbol")


def check_lanes(fmt, lanes):
    """Decode every slice, tile and dump of every lane from its output words."""
    decoded = 0
    for lane in lanes:
        segments, rest = words_to_segments(lane.words)
        assert rest == b""
        assert len(segments) == len(lane.segments)
        decoder = LaneDecoder(fmt)
        for data, (_, events) in zip(segments, lane.segments):
            decoder.segment(data, events)
        decoded += decoder.decoded
    return decoded


def regular_events(events):
    return [event for event in events if event[0] == "regular"]


# Random streams
def random_bac_stream(rng, fmt, length):
    commands = []
    bias = rng.random()
    for _ in range(length):
        choice = rng.random()
        if choice < 0.6:
            commands.append(se(binarizer.FL, int(rng.random() < bias), 0, rng.randrange(16), 0, 0))
        elif choice < 0.8:
            commands.append(gen_cases.random_se(rng, rng.choice((0, 1, 3, 4, 6)), rng.randrange(8)))
        elif choice < 0.9:
            commands.append(gen_cases.random_raw(rng))
        else:
            commands.append(term(int(rng.random() < 0.1)))
    return gen_cases.load_contexts(rng, commands, fmt) + commands + [term(1)]


@pytest.mark.parametrize("fmt", [H264, HEVC, AVS2])
def test_bac_roundtrip(fmt):
    rng = random.Random(fmt)
    total = 0
    for trial in range(40):
        lanes = run_lanes(fmt, [random_bac_stream(rng, fmt, rng.randrange(1, 400))])
        total += check_lanes(fmt, lanes)
    progress(f"format {fmt}: {total} bins decoded back")


def test_av1_roundtrip():
    rng = random.Random(3)
    total = 0
    for trial in range(20):
        cdfs = gen_cases.CdfSet(rng)
        words = [(index, cdfs.make_word(index, index % 4)) for index in range(8)]
        commands = gen_cases.load_words(rng, words) + gen_cases.av1_tile(rng, cdfs, rng.randrange(0, 300))
        commands += gen_cases.av1_tile(rng, cdfs, 50) + [cdf_dump(0, 2)]
        total += check_lanes(AV1, run_lanes(AV1, [commands]))
    progress(f"{total} symbols and bits decoded back")


# Broken encoders must fail the roundtrip
def broken_roundtrip(fmt, length=300):
    rng = random.Random(11)
    if fmt == AV1:
        cdfs = gen_cases.CdfSet(rng)
        words = [(index, cdfs.make_word(index, index % 4)) for index in range(8)]
        commands = gen_cases.load_words(rng, words) + gen_cases.av1_tile(rng, cdfs, length)
    else:
        commands = random_bac_stream(rng, fmt, length)
    check_lanes(fmt, run_lanes(fmt, [commands]))


def test_broken_cabac_table_fails(monkeypatch):
    broken = [list(row) for row in cabac.RANGE_TAB_LPS]
    for row in broken[10:40]:
        row[2] += 3
    monkeypatch.setattr(cabac, "RANGE_TAB_LPS", tuple(tuple(row) for row in broken))
    with pytest.raises(AssertionError):
        broken_roundtrip(HEVC)
    progress("rangeTabLPS entries changed: roundtrip fails")


def test_broken_cabac_transition_fails(monkeypatch):
    broken = list(cabac.TRANS_IDX_LPS)
    broken[20] = 30
    broken[12] = 2
    monkeypatch.setattr(cabac, "TRANS_IDX_LPS", tuple(broken))
    with pytest.raises(AssertionError):
        broken_roundtrip(H264)
    progress("transIdxLps entries changed: roundtrip fails")


def test_broken_avs2_offset_fails(monkeypatch):
    monkeypatch.setattr(avs2, "LPS_OFFSET", (197, 197, 96, 46))
    with pytest.raises(AssertionError):
        broken_roundtrip(AVS2, 1500)
    progress("AVS2 LPS offset 95 -> 96: roundtrip fails")


def test_broken_av1_min_prob_fails(monkeypatch):
    monkeypatch.setattr(av1, "MIN_PROB", 5)
    with pytest.raises(AssertionError):
        broken_roundtrip(AV1)
    progress("EC_MIN_PROB 4 -> 5: roundtrip fails")


# Outstanding-bit forms of the standards give the same bytes
class H264Reference:
    """H.264 9.3.4.2 with PutBit and bitsOutstanding."""

    def __init__(self):
        self.low, self.range, self.outstanding, self.first, self.bits = 0, 510, 0, True, []

    def put(self, bit):
        if self.first:
            self.first = False
        else:
            self.bits.append(bit)
        self.bits += [1 - bit] * self.outstanding
        self.outstanding = 0

    def renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self.put(0)
            elif self.low >= 512:
                self.low -= 512
                self.put(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, state, bin_value):
        state_index, mps = state >> 1, state & 1
        range_lps = RANGE_TAB_LPS[state_index][(self.range >> 6) & 3]
        self.range -= range_lps
        if bin_value != mps:
            self.low += self.range
            self.range = range_lps
        self.renormalize()

    def bypass(self, bin_value):
        self.low <<= 1
        if bin_value:
            self.low += self.range
        if self.low >= 1024:
            self.put(1)
            self.low -= 1024
        elif self.low < 512:
            self.put(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def terminate(self, bin_value):
        self.range -= 2
        if bin_value:
            self.low += self.range
            self.range = 2
            self.renormalize()
            self.put((self.low >> 9) & 1)
            self.bits += [(self.low >> 8) & 1, 1]
        else:
            self.renormalize()


class Avs2Reference:
    """AVS2 coder with a 10-bit low, bits to follow and the first bit swallowed."""

    def __init__(self):
        self.low, self.t1, self.follow, self.first, self.bits = 0, 255, 0, True, []

    def put(self, bit):
        if self.first:
            self.first = False
        else:
            self.bits.append(bit)
        self.bits += [1 - bit] * self.follow
        self.follow = 0

    def resolve(self, buffer, s, shift):
        top = 9 + s
        pending = (buffer >> top) & 1
        for _ in range(s + shift):
            current = pending
            top -= 1
            pending = (buffer >> top) & 1
            if current:
                self.put(1)
            elif pending:
                self.follow += 1
                pending = 0
            else:
                self.put(0)
        self.low = (buffer << shift) & ((pending << 9) | 0x1FF)

    def decide(self, bin_value, lps, mps):
        s = int(self.t1 < lps)
        if bin_value == mps:
            if s:
                self.resolve(self.low << 1, 1, 0)
            self.t1 = (self.t1 - lps) & 0xFF
            return
        buffer = (self.low << s) + 256 + ((self.t1 - lps) & 0xFF)
        range_lps = self.t1 + lps if s else lps
        shift = 0
        while range_lps < 256:
            range_lps <<= 1
            shift += 1
        self.resolve(buffer, s, shift)
        self.t1 = range_lps & 0xFF

    def decision(self, state, bin_value):
        self.decide(bin_value, (state & 0x7FF) >> 2, (state >> 11) & 1)

    def bypass(self, bin_value):
        self.resolve((self.low << 1) + (256 + self.t1 if bin_value else 0), 1, 0)

    def terminate(self, bin_value):
        self.decide(bin_value, 1, 0)
        if bin_value:
            self.put((self.low >> 9) & 1)
            self.bits += [(self.low >> 8) & 1, 1, 0, 0, 0, 0, 0, 0, 0, 1]


class Av1Reference:
    """od_ec with the 16-bit precarry buffer and a counter that starts at -9."""

    def __init__(self):
        self.low, self.range, self.count, self.precarry = 0, 32768, -9, []

    def normalize(self, low, new_range):
        d = 16 - new_range.bit_length()
        c = self.count
        s = c + d
        if s >= 0:
            c += 16
            mask = (1 << c) - 1
            if s >= 8:
                self.precarry.append(low >> c)
                low &= mask
                c -= 8
                mask >>= 8
            self.precarry.append(low >> c)
            s = c + d - 24
            low &= mask
        self.low, self.range, self.count = low << d, new_range << d, s

    def symbol(self, icdf, nsyms, symbol):
        offset, width = av1.interval(self.range, list(icdf[:nsyms - 1]) + [0], nsyms, symbol)
        self.normalize(self.low + offset, width)

    def bit(self, bit_value):
        offset, width = av1.bool_interval(self.range, bit_value)
        self.normalize(self.low + offset, width)

    def done(self):
        c = self.count
        s = c + 10
        end = ((self.low + 0x3FFF) & ~0x3FFF) | 0x4000
        if s > 0:
            mask = (1 << (c + 16)) - 1
            while s > 0:
                self.precarry.append(end >> (c + 16))
                end &= mask
                s -= 8
                c -= 8
                mask >>= 8
        out = bytearray(len(self.precarry))
        carry = 0
        for index in range(len(self.precarry) - 1, -1, -1):
            value = self.precarry[index] + carry
            out[index] = value & 0xFF
            carry = value >> 8
        return bytes(out)


def pad_bits(bits):
    bits = list(bits) + [0] * (-len(bits) % 8)
    return bytes(int("".join(map(str, bits[i:i + 8])), 2) for i in range(0, len(bits), 8))


@pytest.mark.parametrize("fmt", [H264, AVS2])
def test_bac_matches_outstanding_bit_form(fmt):
    rng = random.Random(21 + fmt)
    checked = 0
    for trial in range(60):
        lanes = run_lanes(fmt, [random_bac_stream(rng, fmt, rng.randrange(0, 500))])
        segments, _ = words_to_segments(lanes[0].words)
        for data, (kind, events) in zip(segments, lanes[0].segments):
            reference = Avs2Reference() if fmt == AVS2 else H264Reference()
            for event in events:
                if event[0] == "regular":
                    reference.decision(event[2], event[3])
                elif event[0] == "bypass":
                    reference.bypass(event[1])
                elif event[0] == "terminate":
                    reference.terminate(event[1])
            assert pad_bits(reference.bits) == data
            checked += 1
    progress(f"format {fmt}: {checked} slices equal to the outstanding-bit form")


def test_av1_matches_precarry_form():
    rng = random.Random(31)
    checked = 0
    for trial in range(40):
        cdfs = gen_cases.CdfSet(rng)
        words = [(index, cdfs.make_word(index, index % 4)) for index in range(8)]
        commands = gen_cases.load_words(rng, words) + gen_cases.av1_tile(rng, cdfs, rng.randrange(0, 400))
        lane = run_lanes(AV1, [commands])[0]
        segments, _ = words_to_segments(lane.words)
        reference = Av1Reference()
        for event in lane.segments[0][1]:
            if event[0] == "symbol":
                reference.symbol(event[1], event[2], event[3])
            elif event[0] == "bit":
                reference.bit(event[1])
        assert reference.done() == segments[0]
        checked += 1
    progress(f"{checked} tiles equal to the precarry form")


# Known answers worked by hand
def single_lane_words(fmt, commands):
    return [(f"{data:016x}", count, last) for data, count, last in run_lanes(fmt, [commands])[0].words]


def test_known_answers():
    # H.264: TERM 1 at slice start gives seven ones from the renormalization, then 01
    assert single_lane_words(H264, [term(1)]) == [("fe80000000000000", 2, True)]

    # AVS2: eight ones from the LPS of the terminating bin, then 0, 1000 0000 and 1
    assert single_lane_words(AVS2, [term(1)]) == [("ff40400000000000", 3, True)]

    # AVS2: one LPS on the initial state, then TERM 1 with t1 = 254
    words = single_lane_words(AVS2, [ctx_load(5, 0x03FF), se(binarizer.FL, 1, 0, 5), term(1)])
    assert words == [("ff60200000000000", 3, True)]
    assert avs2.next_state(0x03FF, 1) == 0x1B3B
    assert avs2.next_state(0x03FF, 0) == 0x1361

    # AV1: an empty tile is the single bit 1, a raw 1 gives 11
    assert single_lane_words(AV1, [term()]) == [("8000000000000000", 1, True)]
    assert single_lane_words(AV1, [raw(1, 1), term()]) == [("c000000000000000", 1, True)]

    # CABAC transitions, H.264 Tables 9-44 and 9-45
    assert cabac.RANGE_TAB_LPS[0] == (128, 176, 208, 240)
    assert cabac.RANGE_TAB_LPS[63] == (2, 2, 2, 2)
    assert cabac.next_state(0 << 1 | 1, 0) == 0 << 1 | 0
    assert cabac.next_state(62 << 1, 0) == 62 << 1
    assert cabac.next_state(30 << 1, 1) == 23 << 1
    progress("hand-worked answers hold")


def test_av1_adaptation():
    icdf, count = av1.adapt([24576, 8192, 0], 0, 4, 1)
    # rate 5: icdf[0] moves up by (32768 - 24576) >> 5, icdf[1] down by 8192 >> 5
    assert icdf == [24576 + 256, 8192 - 256, 0] and count == 1
    _, count = av1.adapt([16384], 31, 2, 0)
    assert count == 32
    _, count = av1.adapt([16384], 32, 2, 0)
    assert count == 32
    icdf, _ = av1.adapt([16384], 32, 2, 0)
    assert icdf == [16384 - (16384 >> 6)]
    progress("update_cdf rates and counter hold")


# Binarizer
def bin_string(kind, param, value):
    return "".join(str(b) for b, _ in binarizer.binarize(kind, param, value))


def test_binarizations():
    assert bin_string(binarizer.FL, 3, 5) == "0101"
    assert bin_string(binarizer.TU, 3, 3) == "111"
    assert bin_string(binarizer.TU, 3, 2) == "110"
    assert bin_string(binarizer.TR, 1, 5) == "1101"
    assert bin_string(binarizer.TR, 1, 8) == "1111"
    assert bin_string(binarizer.EGK, 0, 3) == "11000"
    assert bin_string(binarizer.EGK, 2, 5) == "10001"
    assert bin_string(binarizer.REM, 0, 6) == "11111000"
    uegk = binarizer.binarize(binarizer.UEGK, 14, 16)
    assert "".join(str(b) for b, _ in uegk) == "1" * 14 + "101"
    assert [forced for _, forced in uegk] == [False] * 14 + [True] * 3
    assert all(forced for _, forced in binarizer.binarize(binarizer.REM, 1, 40))
    progress("bin strings hold")


def test_rem_escape():
    # k = 2: four ones, then EG3 of 17 - 16 = 1 is 0 and 001
    assert bin_string(binarizer.REM, 2, 17) == "1111" + "0001"
    assert bin_string(binarizer.REM, 2, 15) == "111" + "0" + "11"


def parse_mb_type_i(bins):
    # decision order of H.264 9.3.3.1.2 for mb_type in I slices
    if bins[0] == 0:
        return 0, 1
    if bins[1] == 1:
        return 25, 2
    value = 1 + 12 * bins[2]
    position = 4
    if bins[3]:
        value += 4 + 4 * bins[4]
        position = 5
    return value + 2 * bins[position] + bins[position + 1], position + 2


def parse_mb_type_b(bins):
    if bins[0] == 0:
        return 0, 1
    if bins[1] == 0:
        return 1 + bins[2], 3
    code = bins[2] << 3 | bins[3] << 2 | bins[4] << 1 | bins[5]
    if code < 8:
        return code + 3, 6
    if code == 14:
        return 11, 6
    if code == 15:
        return 22, 6
    return ((code << 1) | bins[6]) - 4, 7


def parse_sub_mb_type_p(bins):
    if bins[0]:
        return 0, 1
    if bins[1] == 0:
        return 1, 2
    return (2, 3) if bins[2] else (3, 3)


def parse_sub_mb_type_b(bins):
    if bins[0] == 0:
        return 0, 1
    if bins[1] == 0:
        return 1 + bins[2], 3
    if bins[2]:
        if bins[3]:
            return 11 + bins[4], 5
        return 7 + 2 * bins[4] + bins[5], 6
    return 3 + 2 * bins[3] + bins[4], 5


def test_tab_tables_parse_back():
    parsers = (parse_mb_type_i, parse_mb_type_b, parse_sub_mb_type_p, parse_sub_mb_type_b)
    sizes = (26, 23, 4, 13)
    for table, (parser, size) in enumerate(zip(parsers, sizes)):
        assert len(binarizer.TABLES[table]) == size
        for value, string in enumerate(binarizer.TABLES[table]):
            bins = [int(c) for c in string] + [0] * 8
            assert parser(bins) == (value, len(string)), (table, value)
    progress("Tables 9-36, 9-37 and 9-38 parse back to their indices")


def test_context_increments():
    coded = binarizer.se_bins(binarizer.TU, 0, 1, 1020, 10, 6)
    assert [entry for _, entry in coded] == [1020, 1021, 1021, 1021, 1021, 1021, 1021]
    coded = binarizer.se_bins(binarizer.TU, 0, 3, 1022, 10, 3)
    assert [entry for _, entry in coded] == [1022, 1023, 0, 1]
    coded = binarizer.se_bins(binarizer.TU, 0, 2, 300, 10, 4, avs2=True)
    assert [entry for _, entry in coded] == [600, 602, 604, 604, 604]
    coded = binarizer.se_bins(binarizer.TU, 1, 2, 300, 10, 2)
    assert [entry for _, entry in coded] == [None, None, None]


# Lanes
def test_sequential_context_use():
    # X, Y, Z, X and four bins on one context code as one sequential stream
    for fmt in (H264, AVS2):
        loads = [ctx_load(pair, 0x03FF if fmt == AVS2 else 0x2A2A) for pair in range(8)]
        pattern = [se(binarizer.FL, b, 0, c) for c, b in ((1, 1), (2, 0), (3, 1), (1, 0), (4, 1), (4, 1), (4, 0), (4, 1))]
        lane = run_lanes(fmt, [loads + pattern + [term(1)]])[0]
        states = {}
        for event in regular_events(lane.segments[0][1]):
            _, entry, state, bin_value = event
            if entry in states:
                assert state == states[entry]
            states[entry] = (avs2.next_state if fmt == AVS2 else cabac.next_state)(state, bin_value)


def test_ctx_load_after_bin():
    commands = [ctx_load(0, 0x0000), se(binarizer.FL, 1, 0, 0), ctx_load(0, 0x0040), se(binarizer.FL, 1, 0, 0), term(1)]
    lane = run_lanes(HEVC, [commands])[0]
    assert [event[2] for event in regular_events(lane.segments[0][1])] == [0x00, 0x40]


def test_ignored_commands_change_nothing():
    rng = random.Random(41)
    for fmt in (H264, HEVC, AVS2, AV1):
        if fmt == AV1:
            cdfs = gen_cases.CdfSet(rng)
            words = [(index, cdfs.make_word(index, index % 4)) for index in range(4)]
            base = gen_cases.load_words(rng, words) + gen_cases.av1_tile(rng, cdfs, 100)
        else:
            base = random_bac_stream(rng, fmt, 200)
        noisy = list(base)
        for word in gen_cases.ignored_words(rng, fmt) * 3:
            noisy.insert(rng.randrange(len(noisy)), word)
        assert run_lanes(fmt, [noisy])[0].words == run_lanes(fmt, [base])[0].words
    progress("ignored words leave every format's output unchanged")


def flush_neighbour_class(word):
    name, fields = decode(word)
    if name == "SE":
        return "ignored" if fields["kind"] == binarizer.RESERVED else "se"
    if name == "TERM":
        return f"term{fields['value']}"
    return {"RAW": "raw", "CTX_LOAD": "load"}.get(name, "ignored")


def test_avs2_flush_case_neighbours():
    # every class of word stands before and after an AVS2 TERM 1 in every lane
    classes = ("se", "raw", "load", "term0", "term1", "ignored")
    wanted = {(before, after) for before in classes for after in classes}
    fmt, build = gen_cases.CASES["avs2_flush"]
    assert fmt == AVS2
    for lane, commands in enumerate(build(gen_cases.LANES)):
        found = set()
        for index in range(1, len(commands) - 1):
            if commands[index] == term(1):
                found.add((flush_neighbour_class(commands[index - 1]), flush_neighbour_class(commands[index + 1])))
        assert wanted <= found, (lane, sorted(wanted - found))
    progress(f"avs2_flush: {len(wanted)} neighbour pairs of TERM 1 in each of {gen_cases.LANES} lanes")


def test_avs2_slice_end_ignores_next_word():
    # the words of a slice, up to its bs_last, do not depend on the word after its TERM 1
    rng = random.Random(59)
    followers = [se(binarizer.FL, 1, 0, 3), raw(0x5A5A, 16), term(0), term(1), ctx_load(3, 0x03FF),
                 se(binarizer.EGK, 4000, 2, 5), sym(4, 0, 0, 2, 1)]
    for _ in range(30):
        slice_words = random_bac_stream(rng, AVS2, rng.randrange(1, 60))
        alone = run_lanes(AVS2, [slice_words])[0].words
        for follower in followers:
            words = run_lanes(AVS2, [slice_words + [follower, term(1)]])[0].words
            assert words[:len(alone)] == alone
    progress("AVS2 slice ends are unchanged by the word that follows TERM 1")


def test_save_restore_pairing():
    loads = [ctx_load(pair, 0x0202 * (pair % 60)) for pair in range(256)]
    bins = [se(binarizer.FL, 1, 0, entry) for entry in (4, 9, 200)]
    lane0 = loads + bins + [ctx_save()] + bins + [term(1), ctx_rest()] + bins + [term(1)]
    lane1 = [ctx_rest()] + bins + [ctx_save(), term(1)]
    lanes = run_lanes(HEVC, [lane0, lane1])
    loaded = [2 * ((entry >> 1) % 60) for entry in (4, 9, 200)]
    after_one = [cabac.next_state(state, 1) for state in loaded]
    assert [event[2] for event in regular_events(lanes[1].segments[0][1])[:3]] == after_one
    after_two = [cabac.next_state(state, 1) for state in after_one]
    assert [event[2] for event in regular_events(lanes[0].segments[1][1])[:3]] == after_two
    check_lanes(HEVC, lanes)
    with pytest.raises(Deadlock):
        run_lanes(HEVC, [[ctx_rest()], []])
    with pytest.raises(Deadlock):
        run_lanes(HEVC, [[ctx_save(), ctx_save()], []])
    progress("saves pair with restores across lanes, unpaired ones deadlock")


def test_cdf_load_chunks_and_dump():
    word = int.from_bytes(bytes(range(32)), "big")
    chunks = [(word >> (32 * k)) & 0xFFFFFFFF for k in range(8)]
    order = [5, 0, 3, 6, 1, 2, 4, 7]
    commands = [cdf_addr(511)] + [cdf_load(k, chunks[k]) for k in order]
    commands += [cdf_load(7, 0xDEADBEEF), cdf_dump(511, 2)]
    lane = run_lanes(AV1, [commands])[0]
    second = (word & ~(0xFFFFFFFF << 224)) | (0xDEADBEEF << 224)
    assert lane.cdf[511] == word and lane.cdf[0] == second
    data = [w for w, _, _ in lane.words]
    assert data[:4] == [(word >> (64 * part)) & ((1 << 64) - 1) for part in (3, 2, 1, 0)]
    assert [last for _, _, last in lane.words] == [False] * 7 + [True]
    assert all(count == 8 for _, count, _ in lane.words)


def test_sym_slots_and_adaptation():
    rng = random.Random(51)
    for cdf_class in range(4):
        cdfs = gen_cases.CdfSet(rng)
        word = cdfs.make_word(3, cdf_class)
        layout = cdfs.layout[3][1]
        commands = gen_cases.load_words(rng, [(3, word)])
        expected = word
        for slot, nsyms in enumerate(layout):
            symbol = rng.randrange(nsyms)
            commands.append(sym(3, slot, cdf_class, nsyms, symbol, 1))
            icdf, count = av1.read_slot(expected, cdf_class, slot)
            icdf, count = av1.adapt(icdf, count, nsyms, symbol)
            expected = av1.write_slot(expected, cdf_class, slot, icdf, count)
        commands.append(sym(3, 0, cdf_class, layout[0], 0, 0))
        lane = run_lanes(AV1, [commands + [term()]])[0]
        assert lane.cdf[3] == expected
    progress("every class and slot adapts in place")


def test_packer_carry_and_bytes():
    # a carry that resolves a run of 32 ones
    packer = Packer()
    packer.append(1, 0)
    packer.append(16, 0xFFFF)
    packer.append(16, 0xFFFF)
    packer.append(3, 0b1000)
    packer.append(1, 1, True)
    expected = int("1" + "0" * 35 + "1", 2) << 3
    assert packer.words == [(expected << 24, 5, True)]

    # 64 bits fill one word exactly, the flush bit starts the next
    packer = Packer()
    for _ in range(4):
        packer.append(16, 0xA5A5)
    packer.append(1, 1, True)
    assert packer.words == [(0xA5A5A5A5A5A5A5A5, 8, False), (1 << 63, 1, True)]
    with pytest.raises(ValueError):
        packer.append(2, 8)


# Case files
def test_cases_are_current(tmp_path):
    completed = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", str(tmp_path)],
                               capture_output=True, text=True, cwd=ROOT, timeout=300)
    print(completed.stdout)
    assert completed.returncode == 0, completed.stderr
    checked = os.path.join(ROOT, "tests", "cases")
    for case in sorted(gen_cases.CASES):
        generated = os.path.join(tmp_path, case)
        names = sorted(os.listdir(generated))
        assert names == sorted(os.listdir(os.path.join(checked, case))), case
        match, mismatch, errors = filecmp.cmpfiles(generated, os.path.join(checked, case), names, shallow=False)
        assert not mismatch and not errors, (case, mismatch, errors)
    progress("tests/cases equals a fresh run of model/gen_cases.py")


@pytest.mark.parametrize("case", sorted(gen_cases.CASES))
def test_case_decodes(case):
    fmt, build = gen_cases.CASES[case]
    lanes = run_lanes(fmt, build(gen_cases.LANES))
    decoded = check_lanes(fmt, lanes)
    for lane in lanes:
        with open(os.path.join(ROOT, "tests", "cases", case, f"lane{lane.index}_in.hex")) as handle:
            assert handle.readline() == gen_cases.HEADER
    progress(f"{case}: {decoded} bins or symbols decoded from {sum(len(l.words) for l in lanes)} words")
