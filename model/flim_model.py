#!/usr/bin/env python3
# flim_engine reference model

import argparse
import math
import random
import sys
from fractions import Fraction

BINS = 32
PIXELS = 256
LANES = 8
COUNT_MAX = 0xFFFF
W_SAT = (1 << 39) - 1
G_ONE = 4096

VERSION = 0x0100
REG_VERSION = 0x00
REG_OFFSET = 0x01
REG_BIN_SHIFT = 0x02
REG_PULSES_LO = 0x03
REG_PULSES_HI = 0x04
REG_ZERO_OFFSET = 0x05
REG_COMMIT = 0x06
REG_STATUS = 0x07
REG_FRAME_COUNT = 0x08

TYPE_HEADER = 0
TYPE_PIXEL = 1
TYPE_STATUS = 2
TYPE_RESPONSE = 3


def build_log_table():
    # Entry (j, k) covers p in [(4096 + 256k) * 2^(j-24), (4352 + 256k) * 2^(j-24))
    table = []
    for j in range(12):
        for k in range(16):
            pm = (4096 + 256 * k + 128) * 2.0 ** (j - 24)
            table.append(int(math.floor(G_ONE * (-math.log1p(-pm) / pm) + 0.5)))
    return table


LOG_TABLE = build_log_table()


def leading_one(value):
    return value.bit_length() - 1


def bin_weight(count, remaining):
    """Return (W, saturated) for one bin, W in units of 2^-36."""
    if count == 0:
        return 0, False
    if remaining <= count:
        return W_SAT, True

    # Normalize both operands to 24 bits
    ha = leading_one(count)
    hb = leading_one(remaining)
    hn = count << (23 - ha)
    dn = remaining << (23 - hb)

    # Restoring division, 14 quotient bits
    quotient = (hn << 13) // dn
    if quotient >= 1 << 13:
        mantissa = quotient >> 1
        exponent = ha - hb
    else:
        mantissa = quotient
        exponent = ha - hb - 1

    # Look up g(p)
    if exponent <= -13:
        gain = G_ONE
    else:
        gain = LOG_TABLE[16 * (exponent + 12) + ((mantissa >> 8) & 0xF)]

    # Scale to 2^-36 units
    product = mantissa * gain
    shift = exponent + 12
    weight = product << shift if shift >= 0 else product >> -shift
    return weight, False


def pixel_result(hist, pulses, bin_shift, zero_offset):
    running = 0
    s0 = 0
    s1 = 0
    pileup = False
    for index, count in enumerate(hist):
        weight, saturated = bin_weight(count, pulses - running)
        pileup |= saturated
        s0 += weight
        s1 += index * weight
        running += count

    if s0 == 0:
        center = 0
        lifetime = 0
        clamped = False
    else:
        center = (s1 << (4 + bin_shift)) // s0
        clamped = center < zero_offset
        lifetime = 0 if clamped else center - zero_offset

    return {
        "lifetime": lifetime,
        "center": center,
        "count": min(running, COUNT_MAX),
        "count_saturated": running > COUNT_MAX,
        "pileup": pileup,
        "clamped": clamped,
        "s0": s0,
        "s1": s1,
    }


class Engine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.offset = 0
        self.bin_shift = 0
        self.pulses_lo = 0xFFFF
        self.pulses_hi = 0x00FF
        self.zero_offset = 0
        self.commit_pending = False
        self.shadow = self.written_settings()
        self.frame_open = False
        self.frame_count = 0
        self.discards = 0
        self.count_saturations = 0
        self.marker_errors = 0
        self.hist = [[0] * BINS for _ in range(PIXELS)]
        self.packet = []
        self.packet_bad = False
        self.words = []

    def written_settings(self):
        return {
            "offset": self.offset,
            "bin_shift": self.bin_shift,
            "pulses": (self.pulses_hi << 16) | self.pulses_lo,
            "zero_offset": self.zero_offset,
        }

    def emit(self, word_type, data):
        self.words.append((word_type, data & 0xFFFFFFFF))

    # Registers

    def write(self, address, data):
        data &= 0xFFFF
        if address == REG_OFFSET:
            self.offset = data & 0xFFF
        elif address == REG_BIN_SHIFT:
            self.bin_shift = data & 0x7
        elif address == REG_PULSES_LO:
            self.pulses_lo = data
        elif address == REG_PULSES_HI:
            self.pulses_hi = data & 0xFF
        elif address == REG_ZERO_OFFSET:
            self.zero_offset = data
        elif address == REG_COMMIT:
            if data & 1:
                self.commit_pending = True

    def read(self, address):
        values = {
            REG_VERSION: VERSION,
            REG_OFFSET: self.offset,
            REG_BIN_SHIFT: self.bin_shift,
            REG_PULSES_LO: self.pulses_lo,
            REG_PULSES_HI: self.pulses_hi,
            REG_ZERO_OFFSET: self.zero_offset,
            REG_COMMIT: int(self.commit_pending),
            REG_STATUS: int(self.frame_open) | (int(self.commit_pending) << 3),
            REG_FRAME_COUNT: self.frame_count,
        }
        address &= 0xFF
        if address in values:
            data = (address << 24) | values[address]
        else:
            data = (address << 24) | (1 << 17)
        self.emit(TYPE_RESPONSE, data)

    def config_word(self, data, last):
        self.packet.append(data & 0xFFFF)
        if not last:
            return
        words = self.packet
        self.packet = []
        header = words[0]
        opcode = header >> 14
        address = header & 0xFF
        if header & 0x3F00:
            return
        if opcode == 0 and len(words) == 2:
            self.write(address, words[1])
        elif opcode == 1 and len(words) == 1:
            self.read(address)

    # Stamp flow

    def open_frame(self):
        self.frame_open = True
        if self.commit_pending:
            self.shadow = self.written_settings()
            self.commit_pending = False

    def count_discard(self, amount=1):
        self.discards = min(self.discards + amount, 0xFFFF)

    def count_marker_error(self):
        self.marker_errors = min(self.marker_errors + 1, 0xF)

    def bin_stamp(self, pixel, code):
        offset = self.shadow["offset"]
        if code < offset:
            self.count_discard()
            return
        index = (code - offset) >> self.shadow["bin_shift"]
        if index >= BINS:
            self.count_discard()
            return
        if self.hist[pixel][index] == COUNT_MAX:
            self.count_saturations = min(self.count_saturations + 1, 0xFF)
        else:
            self.hist[pixel][index] += 1

    def beat(self, stamps, start=False, end=False):
        start_held = False
        ends_frame = False

        # Resolve markers, end before start
        if end:
            if self.frame_open:
                ends_frame = True
                start_held = start
            else:
                self.count_marker_error()
        if start and not ends_frame:
            if self.frame_open:
                self.count_marker_error()
            else:
                self.open_frame()

        # Bin or discard the stamps
        if self.frame_open:
            for pixel, code in stamps:
                self.bin_stamp(pixel & 0xFF, code & 0xFFF)
        else:
            self.count_discard(len(stamps))

        if ends_frame:
            self.frame_open = False
            self.run_pass(start_held)
            if start_held:
                self.open_frame()

    def run_pass(self, start_held):
        settings = self.shadow
        self.emit(TYPE_HEADER, self.frame_count & 0xFFFF)
        pileup = False
        count_flag = False
        clamp = False
        for pixel in range(PIXELS):
            result = pixel_result(self.hist[pixel], settings["pulses"],
                                  settings["bin_shift"], settings["zero_offset"])
            pileup |= result["pileup"]
            count_flag |= result["count_saturated"]
            clamp |= result["clamped"]
            self.emit(TYPE_PIXEL, (result["lifetime"] << 16) | result["count"])
            self.hist[pixel] = [0] * BINS

        status = (self.discards << 16) | (self.count_saturations << 8)
        status |= self.marker_errors << 4
        status |= int(start_held) << 3 | int(pileup) << 2
        status |= int(count_flag) << 1 | int(clamp)
        self.emit(TYPE_STATUS, status)
        self.discards = 0
        self.count_saturations = 0
        self.marker_errors = 0
        self.frame_count = (self.frame_count + 1) & 0xFFFF


# Stimulus

def parse_int(text):
    return int(text, 0)


def parse_beat(tokens):
    start = False
    end = False
    lanes = {}
    next_lane = 0
    for token in tokens:
        if token == "start":
            start = True
        elif token == "end":
            end = True
        else:
            if "=" in token:
                lane_text, token = token.split("=", 1)
                lane = parse_int(lane_text)
            else:
                lane = next_lane
            pixel_text, code_text = token.split(":")
            if lane in lanes or not 0 <= lane < LANES:
                raise ValueError(f"lane {lane} used twice or out of range")
            lanes[lane] = (parse_int(pixel_text) & 0xFF, parse_int(code_text) & 0xFFF)
            next_lane = lane + 1
    return lanes, start, end


def read_stimulus(path):
    """Yield (kind, fields) for every transaction, repeats expanded."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split("#", 1)[0].split()
            if not tokens:
                continue
            repeat = 1
            if tokens[0] == "repeat":
                repeat = parse_int(tokens[1])
                tokens = tokens[2:]
            try:
                kind = tokens[0]
                if kind == "beat":
                    fields = parse_beat(tokens[1:])
                elif kind in ("write", "cfg"):
                    fields = (parse_int(tokens[1]), parse_int(tokens[2]))
                elif kind == "read":
                    fields = (parse_int(tokens[1]),)
                elif kind == "idle":
                    fields = (parse_int(tokens[1]),)
                else:
                    raise ValueError(f"unknown command {kind}")
            except (IndexError, ValueError) as error:
                raise SystemExit(f"{path}:{number}: {error}")
            for _ in range(repeat):
                yield kind, fields


def vector_line(kind, fields):
    if kind == "beat":
        lanes, start, end = fields
        mask = 0
        data = 0
        for lane, (pixel, code) in lanes.items():
            mask |= 1 << lane
            data |= ((pixel << 12) | code) << (20 * lane)
        return f"B {int(start)} {int(end)} {mask:02x} {data:040x}"
    if kind == "write":
        return f"W {fields[0]:02x} {fields[1]:04x}"
    if kind == "cfg":
        return f"C {fields[1] & 1} {fields[0]:04x}"
    if kind == "read":
        return f"R {fields[0]:02x}"
    return f"I {fields[0]}"


def run_stimulus(path, vector_path=None):
    engine = Engine()
    vectors = []
    for kind, fields in read_stimulus(path):
        vectors.append(vector_line(kind, fields))
        if kind == "beat":
            lanes, start, end = fields
            engine.beat([lanes[lane] for lane in sorted(lanes)], start, end)
        elif kind == "write":
            engine.write(*fields)
        elif kind == "cfg":
            engine.config_word(fields[0], fields[1] & 1)
        elif kind == "read":
            engine.read(*fields)
    if vector_path:
        with open(vector_path, "w") as handle:
            handle.write("\n".join(vectors) + "\n")
    return engine.words


# Self-test

def exact_center(hist, pulses, saturated_weight=W_SAT / 2.0 ** 36):
    running = 0
    s0 = 0.0
    s1 = 0.0
    for index, count in enumerate(hist):
        remaining = pulses - running
        if count == 0:
            weight = 0.0
        elif remaining <= count:
            weight = saturated_weight
        else:
            weight = -math.log1p(-count / remaining)
        s0 += weight
        s1 += index * weight
        running += count
    return s1 / s0 if s0 else 0.0


def decay(total, tau, first_bin):
    ratio = math.exp(-1.0 / tau)
    hist = [0] * BINS
    for index in range(first_bin, BINS):
        hist[index] = int(math.floor(total * (1 - ratio) * ratio ** (index - first_bin) + 0.5))
    return hist


def reference_weight(count, remaining):
    # Derive W from p = H/D as a fraction: e = floor(log2 p), m = floor(p * 2^(12-e))
    p = Fraction(count, remaining)
    exponent = -1
    while p < Fraction(1, 2 ** -exponent):
        exponent -= 1
    mantissa = math.floor(p * 2 ** (12 - exponent))
    if exponent <= -13:
        gain = G_ONE
    else:
        pm = (4096 + 256 * ((mantissa - 4096) >> 8) + 128) * 2.0 ** (exponent - 12)
        gain = int(math.floor(G_ONE * (-math.log(1 - pm) / pm) + 0.5))
    return math.floor(Fraction(mantissa * gain) * Fraction(2) ** (exponent + 12))


class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def check(self, name, condition, detail):
        self.checks += 1
        state = "ok  " if condition else "FAIL"
        print(f"  {state} {name}: {detail}")
        if not condition:
            self.failures += 1

    def arithmetic(self):
        print("arithmetic cases")

        # Pile-up to exhaustion at N = 1000
        hist = [500, 300, 150, 50] + [0] * 28
        result = pixel_result(hist, 1000, 0, 0)
        exact = exact_center(hist, 1000)
        self.check("N=1000, 500/300/150/50",
                   result["pileup"] and abs(result["center"] - exact * 16) <= 1
                   and result["count"] == 1000,
                   f"T={result['center']} (exact {exact * 16:.2f}), pile-up {result['pileup']}")
        for index in range(3):
            remaining = 1000 - sum(hist[:index])
            weight = bin_weight(hist[index], remaining)[0]
            lam = weight / 2.0 ** 36
            exact_lam = -math.log1p(-hist[index] / remaining)
            self.check(f"N=1000 bin {index} weight",
                       weight == reference_weight(hist[index], remaining),
                       f"W={weight}, lambda {lam:.5f} against {exact_lam:.5f} "
                       f"({lam / exact_lam - 1:+.2%})")
        self.check("N=1000 empty bins after exhaustion",
                   bin_weight(0, 0) == (0, False) and bin_weight(0, -7) == (0, False),
                   "H=0 with N-R at or below 0 gives W=0 and no flag")

        # One pulse more, no saturation
        result = pixel_result(hist, 1001, 0, 0)
        exact = exact_center(hist, 1001)
        self.check("N=1001, 500/300/150/50",
                   not result["pileup"] and abs(result["center"] - exact * 16) <= 1,
                   f"T={result['center']} (exact {exact * 16:.2f})")

        # No pulses programmed
        hist = [0, 0, 10, 0, 10] + [0] * 27
        result = pixel_result(hist, 0, 0, 0)
        self.check("N=0", result["pileup"] and result["center"] == 48,
                   f"T={result['center']} (equal weights in bins 2 and 4 give 48)")

        # Dark pixel
        result = pixel_result([0] * BINS, 400000, 0, 5)
        self.check("dark pixel", result["lifetime"] == 0 and result["s0"] == 0
                   and not result["clamped"] and result["count"] == 0,
                   f"lifetime {result['lifetime']}, S0 {result['s0']}, no clamp")

        # Result below the zero offset
        hist = decay(1000, 2, 0)
        result = pixel_result(hist, 100000, 0, 0x0400)
        self.check("result below offset", result["lifetime"] == 0 and result["clamped"],
                   f"T={result['center']}, ZERO_OFFSET 1024, lifetime {result['lifetime']}, "
                   f"clamp {result['clamped']}")
        result = pixel_result(hist, 100000, 0, 10)
        self.check("result above offset", result["lifetime"] == result["center"] - 10,
                   f"lifetime {result['lifetime']} = T - 10")

        # Low count at large N
        hist = decay(2000, 4, 2)
        result = pixel_result(hist, 400000, 0, 0)
        exact = exact_center(hist, 400000)
        nonzero = sum(1 for h in hist if h)
        weighted = sum(1 for index, h in enumerate(hist)
                       if h and bin_weight(h, 400000 - sum(hist[:index]))[0])
        self.check("N=400000, 2000 counts over 4 bins from bin 2",
                   abs(result["center"] - exact * 16) <= 1 and weighted == nonzero
                   and abs(result["center"] / 16 - 5.5) < 0.1,
                   f"T={result['center']} ({result['center'] / 16:.3f} bins, exact "
                   f"{exact:.3f}), {weighted} of {nonzero} bins weighted")

        # One count against the largest N
        weight, _ = bin_weight(1, (1 << 24) - 1)
        self.check("single count at N=2^24-1", weight.bit_length() >= 12,
                   f"W={weight} ({weight.bit_length()} significant bits)")

        # Pixel count saturation and bin width
        hist = [0] * BINS
        hist[3] = 40000
        hist[5] = 40000
        result = pixel_result(hist, (1 << 24) - 1, 3, 0)
        exact = exact_center(hist, (1 << 24) - 1)
        self.check("count saturation, BIN_SHIFT 3",
                   result["count"] == 0xFFFF and result["count_saturated"]
                   and abs(result["center"] - exact * 128) <= 1,
                   f"count {result['count']:#06x}, T={result['center']} (exact {exact * 128:.2f})")

    def weights(self):
        print("weights against an exact rational derivation")
        rng = random.Random(7)
        cases = [(1, (1 << 24) - 1), (1, 1 << 23), (1, 2), (65535, 65536), (3, 4),
                 (4095, (1 << 24) - 1), (100, 400000), (2, 3)]
        cases += [(rng.randint(1, 65535), rng.randint(2, (1 << 24) - 1)) for _ in range(20000)]
        wrong = [(h, d) for h, d in cases if h < d and bin_weight(h, d)[0] != reference_weight(h, d)]
        self.check("normalized quotient and table", not wrong,
                   f"{len(cases)} operand pairs, {len(wrong)} differ {wrong[:3]}")

    def table(self):
        print("log table")
        self.check("192 entries", len(LOG_TABLE) == 192, f"{len(LOG_TABLE)} entries")
        self.check("first entry", LOG_TABLE[0] == 4097, f"G(0,0)={LOG_TABLE[0]}")
        self.check("monotonic", all(a <= b for a, b in zip(LOG_TABLE, LOG_TABLE[1:])),
                   f"last entry {LOG_TABLE[-1]}")

    def frame_flow(self):
        print("frame and register flow")
        engine = Engine()

        # Stamps before a frame, an end outside a frame
        engine.beat([(0, 5), (1, 6)])
        engine.beat([], end=True)

        # Commit offset 100, bin shift 2, N 5000
        engine.write(REG_OFFSET, 100)
        engine.write(REG_BIN_SHIFT, 2)
        engine.write(REG_PULSES_LO, 5000)
        engine.write(REG_PULSES_HI, 0)
        engine.write(REG_COMMIT, 1)
        engine.read(REG_STATUS)
        engine.beat([(9, 104), (9, 99), (9, 100 + 128)], start=True)

        # A write inside the frame waits for the next commit
        engine.write(REG_OFFSET, 0)
        engine.write(REG_COMMIT, 1)
        engine.beat([(9, 105)], start=True)
        engine.beat([(17, 111)], start=True, end=True)
        engine.read(REG_FRAME_COUNT)
        engine.beat([(9, 0)], end=True)

        words = engine.words
        self.check("response before the frame",
                   words[0] == (TYPE_RESPONSE, 0x07000008),
                   f"STATUS read {words[0][1]:#010x} (commit pending)")
        header, pixels, status = words[1], words[2:258], words[258]
        self.check("frame header", header == (TYPE_HEADER, 0), f"{header[1]:#010x}")
        self.check("pixel 9", pixels[9] == (TYPE_PIXEL, (64 << 16) | 2),
                   f"{pixels[9][1]:#010x} (codes 104 and 105 in bin 1 at 4 codes a bin)")
        self.check("pixel 17", pixels[17] == (TYPE_PIXEL, (128 << 16) | 1),
                   f"{pixels[17][1]:#010x} (code 111 in bin 2)")
        expected = (4 << 16) | (0 << 8) | (2 << 4) | (1 << 3)
        self.check("frame status", status == (TYPE_STATUS, expected),
                   f"{status[1]:#010x}, expected {expected:#010x} (4 discards, "
                   "2 marker errors, start held)")
        self.check("frame count read", words[259] == (TYPE_RESPONSE, 0x08000001),
                   f"{words[259][1]:#010x}")

        # Second frame, opened by the held start with the offset of 0
        header, pixels, status = words[260], words[261:517], words[517]
        self.check("second header", header == (TYPE_HEADER, 1), f"{header[1]:#010x}")
        self.check("second frame offset", (pixels[9][1] & 0xFFFF) == 1
                   and pixels[9][1] >> 16 == 0, f"pixel 9 {pixels[9][1]:#010x}")
        self.check("second status", status == (TYPE_STATUS, 0), f"{status[1]:#010x}")

        # Count saturation
        engine = Engine()
        engine.beat([], start=True)
        for _ in range(0xFFFF // 8 + 1):
            engine.beat([(200, 31)] * 8)
        engine.beat([], end=True)
        pixel = engine.words[1 + 200]
        status = engine.words[-1]
        lost = (0xFFFF // 8 + 1) * 8 - 0xFFFF
        self.check("count saturation", (pixel[1] & 0xFFFF) == 0xFFFF
                   and (status[1] >> 8) & 0xFF == lost,
                   f"pixel {pixel[1]:#010x}, status {status[1]:#010x}, {lost} lost")

        # Packets
        engine = Engine()
        engine.config_word(0x0001, 0)
        engine.config_word(0x0123, 1)
        engine.config_word(0x4001, 1)
        engine.config_word(0x4001, 0)
        engine.config_word(0x0000, 1)
        engine.config_word(0x0101, 0)
        engine.config_word(0x0456, 1)
        engine.config_word(0x8001, 1)
        engine.config_word(0x4020, 1)
        self.check("packets", engine.words == [(TYPE_RESPONSE, 0x01000123),
                                               (TYPE_RESPONSE, 0x20020000)],
                   " ".join(f"{w[1]:#010x}" for w in engine.words))

    def memory_test(self):
        print("memory test")
        result = run_mem_test()
        self.check("clean memory", result["length"] == 6151 and result["status"] == 0x0002
                   and result["fail"] == 0 and result["issue_cycles"] == 6148,
                   f"{result['length']} cycles, {result['issue_cycles']} issued, "
                   f"status {hex_word(result['status'])}, fail {hex_word(result['fail'])}")
        self.check("no read meets a write of its word", not result["collisions"],
                   f"{len(result['collisions'])} collided reads")
        self.check("clean memory ends cleared", result["cleared"], "every word zero")

        cases = [
            ("sa0", 3, 0, 0, None, 0x0806, 0x1600),
            ("sa0", 3, 17, 5, None, 0x0806, 0x1611),
            ("sa0", 3, 511, 0, None, 0x0806, 0x27FF),
            ("sa1", 0, 0, 0, None, 0x0106, 0x2000),
            ("sa1", 7, 17, 31, None, 0x8006, 0x2E11),
            ("sa1", 3, 511, 0, None, 0x0806, 0x17FF),
            ("transition", 5, 0, 0, None, 0x2006, 0x1A00),
            ("transition", 5, 17, 0, None, 0x2006, 0x2A11),
            ("transition", 5, 511, 1, None, 0x2006, 0x1BFF),
            ("alias", 3, 17, 0, 200, 0x0806, 0x1611),
            ("alias", 3, 200, 0, 17, 0x0806, 0x1611),
            ("alias", 3, 0, 0, 200, 0x0806, 0x16C8),
            ("alias", 3, 511, 0, 200, 0x0806, 0x16C8),
            ("alias", 6, 0, 0, 1, 0x4006, 0x1C00),
            ("alias", 6, 511, 0, 510, 0x4006, 0x1DFE),
        ]
        for kind, bank, word, bit, target, status, fail in cases:
            result = run_mem_test(bank, kind=kind, word=word, bit=bit, target=target)
            self.check(describe_fault(kind, bank, word, bit, target),
                       result["length"] == 6151 and result["status"] == status
                       and result["fail"] == fail,
                       f"status {hex_word(result['status'])}, fail {hex_word(result['fail'])}, "
                       f"{result['length']} cycles")

        result = run_mem_test(2, kind="alias", word=0, target=511)
        options = [0x1400, 0x2400, 0x45FF, 0x55FF]
        self.check("alias, bank 2, word 0 reaches word 511",
                   result["status"] == 0x0406 and result["fail_options"] == options
                   and len(result["collisions"]) == 6,
                   f"status {hex_word(result['status'])}, fail one of "
                   f"{' '.join(hex_word(fail) for fail in result['fail_options'])}, "
                   f"{len(result['collisions'])} collided reads")

    def run(self):
        self.arithmetic()
        self.weights()
        self.table()
        self.frame_flow()
        self.memory_test()
        print(f"{self.checks - self.failures} passed, {self.failures} failed")
        return self.failures == 0


# Error sweep

def sample_decay(rng, counts, pulses, tau, first_bin):
    # Per-pulse rate of each bin, scaled so the expected detected total is counts
    shape = [0.0] * BINS
    for index in range(first_bin, BINS):
        shape[index] = math.exp(-(index - first_bin) / tau)
    total_rate = -math.log1p(-counts / pulses)
    scale = total_rate / sum(shape)
    hist = [0] * BINS
    remaining = pulses
    for index in range(BINS):
        # First photon in bin i, given none before it
        p = -math.expm1(-shape[index] * scale)
        if p > 0:
            mean = remaining * p
            draw = int(round(rng.gauss(mean, math.sqrt(mean * (1 - p))))) if mean > 50 \
                else poisson(rng, mean)
            draw = max(0, min(draw, remaining, COUNT_MAX))
        else:
            draw = 0
        hist[index] = draw
        remaining -= draw
    return hist


def poisson(rng, mean):
    limit = math.exp(-mean)
    k = 0
    product = rng.random()
    while product > limit:
        k += 1
        product *= rng.random()
    return k


def error_sweep(seed=1):
    rng = random.Random(seed)

    # Table error over p
    print("lambda error of the weight against -ln(1-p), exact p = H/D")
    print(f"  {'p range':>18} {'worst':>10} {'mean':>10}")
    ranges = [(2.0 ** -24, 2.0 ** -12), (2.0 ** -12, 2.0 ** -6), (2.0 ** -6, 0.125),
              (0.125, 0.25), (0.25, 0.5), (0.5, 0.75), (0.75, 0.9), (0.9, 0.99)]
    for low, high in ranges:
        worst = 0.0
        total = 0.0
        samples = 0
        while samples < 4000:
            p = math.exp(rng.uniform(math.log(low), math.log(high)))
            count = int(math.exp(rng.uniform(0, math.log(COUNT_MAX))))
            remaining = int(round(count / p))
            if not count < remaining < 1 << 24:
                continue
            weight, _ = bin_weight(count, remaining)
            exact = -math.log1p(-count / remaining)
            error = abs(weight / 2.0 ** 36 / exact - 1)
            worst = max(worst, error)
            total += error
            samples += 1
        print(f"  {low:8.2e}..{high:8.2e} {worst:10.2e} {total / samples:10.2e}")

    # Lifetime error on mono-exponential decays
    print()
    print("lifetime error against the exact center of mass, in 1/16 bin (BIN_SHIFT 0)")
    print("  T is the quotient, T* the quotient before its floor")
    counts_list = [100, 300, 1000, 3000, 10000, 30000, 100000]
    print(f"  {'counts':>7} {'N from':>9} {'pixels':>7} {'T worst':>8} {'T mean':>7} "
          f"{'T* worst':>9} {'T* mean':>8} {'lost bins':>9}")
    totals = {"worst": 0.0, "sum": 0.0, "raw worst": 0.0, "raw sum": 0.0, "pixels": 0}
    for counts in counts_list:
        worst = 0.0
        total = 0.0
        raw_worst = 0.0
        raw_total = 0.0
        lost = 0
        pixels = 0
        low_n = 10 * counts
        n_values = sorted({int(low_n * 2 ** (k / 2)) for k in range(0, 60)
                           if low_n * 2 ** (k / 2) < 1 << 24} | {(1 << 24) - 1})
        for pulses in n_values:
            for tau in (0.5, 1, 2, 4, 8, 16):
                for first_bin in (0, 2, 6):
                    hist = sample_decay(rng, counts, pulses, tau, first_bin)
                    result = pixel_result(hist, pulses, 0, 0)
                    if result["s0"] == 0:
                        continue
                    exact = exact_center(hist, pulses) * 16
                    error = abs(result["center"] - exact)
                    raw_error = abs(result["s1"] * 16 / result["s0"] - exact)
                    worst = max(worst, error)
                    total += error
                    raw_worst = max(raw_worst, raw_error)
                    raw_total += raw_error
                    running = 0
                    for count in hist:
                        if count and bin_weight(count, pulses - running)[0] == 0:
                            lost += 1
                        running += count
                    pixels += 1
        totals["worst"] = max(totals["worst"], worst)
        totals["raw worst"] = max(totals["raw worst"], raw_worst)
        totals["sum"] += total
        totals["raw sum"] += raw_total
        totals["pixels"] += pixels
        print(f"  {counts:7d} {low_n:9d} {pixels:7d} {worst:8.3f} {total / pixels:7.3f} "
              f"{raw_worst:9.4f} {raw_total / pixels:8.4f} {lost:9d}")
    pixels = totals["pixels"]
    print(f"  all {pixels} pixels: T worst {totals['worst']:.3f}, mean "
          f"{totals['sum'] / pixels:.3f}; T* worst {totals['raw worst']:.4f}, "
          f"mean {totals['raw sum'] / pixels:.4f}")


# Memory test (release 1.1)

MEM_BANKS = 8
MEM_WORDS = 512
MEM_ONES = 0xFFFFFFFF
MEM_READ_LATENCY = 2
MEM_FAULT_KINDS = ("sa0", "sa1", "transition", "alias")

# March C- elements as (descending, value read, value written)
MARCH_ELEMENTS = (
    (False, None, 0),
    (False, 0, 1),
    (False, 1, 0),
    (True, 0, 1),
    (True, 1, 0),
    (False, 0, None),
)
MARCH_NAMES = ("w0", "up r0,w1", "up r1,w0", "down r0,w1", "down r1,w0", "r0")


def march_word(solid, value, address):
    if solid:
        return MEM_ONES if value else 0
    word = 0x55555555 if address % 2 == 0 else 0xAAAAAAAA
    return word ^ MEM_ONES if value else word


def march_schedule():
    """Yield (step, address, value read, value written) for each issue cycle, None for a gap."""
    last_written = None
    for solid in (0, 1):
        for element, (descending, read_value, write_value) in enumerate(MARCH_ELEMENTS):
            addresses = range(MEM_WORDS - 1, -1, -1) if descending else range(MEM_WORDS)

            # Wait one cycle where the first read would share an edge with the last write
            if read_value is not None and addresses[0] == last_written:
                yield None

            for address in addresses:
                yield (solid << 3) | element, address, read_value, write_value
            last_written = addresses[-1] if write_value is not None else None


def step_name(step):
    background = "solid" if step >> 3 else "alternating"
    return f"{background} {MARCH_NAMES[step & 7]}"


class BankMemory:
    """One 512 x 32 bank, all zero after the reset clear, with at most one fault.

    sa0 and sa1 hold one bit of a word at 0 or 1. transition keeps one bit
    from rising from 0 to 1. alias is a decoder fault: every access to word A
    (word) reaches word B's (target) cells instead, so A's own cells are never
    reached and B's cells take the accesses to both words."""

    def __init__(self, kind=None, word=0, bit=0, target=None):
        self.kind = kind
        self.word = word
        self.mask = 1 << bit
        self.target = target
        self.cells = [0] * MEM_WORDS

    def cell(self, address):
        if self.kind == "alias" and address == self.word:
            return self.target
        return address

    def read(self, address):
        cell = self.cell(address)
        value = self.cells[cell]
        if cell == self.word and self.kind == "sa0":
            value &= ~self.mask
        if cell == self.word and self.kind == "sa1":
            value |= self.mask
        return value

    def write(self, address, value):
        cell = self.cell(address)
        if cell == self.word and self.kind == "transition":
            value &= ~self.mask | self.cells[cell]
        self.cells[cell] = value


def run_mem_test(fault_bank=None, **fault):
    """Run the test cycle by cycle; return its length, status, fail word and collisions.

    Cycle 1 is the first cycle after the edge that starts the test. A read
    issued in cycle t samples its word at the edge that ends cycle t, and the
    write issued with it lands one edge later, on the edge of the next read.
    A read whose cells are written at its own edge returns an unknown word."""
    banks = [BankMemory(**fault) if bank == fault_bank else BankMemory()
             for bank in range(MEM_BANKS)]
    compares = []
    collisions = []
    write_pending = None
    cycle = 0
    last_issue = 0
    last_read = 0

    for slot in march_schedule():
        cycle += 1
        if slot is None:
            issued_write = None
        else:
            step, address, read_value, write_value = slot
            last_issue = cycle
            solid = step >> 3

            # Sample the read at this cycle's edge
            if read_value is not None:
                last_read = cycle
                words = []
                for bank, memory in enumerate(banks):
                    if write_pending and memory.cell(write_pending[0]) == memory.cell(address):
                        collisions.append((cycle, bank, address))
                        words.append(None)
                    else:
                        words.append(memory.read(address))
                expected = march_word(solid, read_value, address)
                compares.append((cycle + MEM_READ_LATENCY, step, address, expected, words))

            issued_write = None
            if write_value is not None:
                issued_write = (address, march_word(solid, write_value, address))

        # Write the word issued one cycle earlier
        if write_pending:
            for memory in banks:
                memory.write(*write_pending)
        write_pending = issued_write

    if write_pending:
        for memory in banks:
            memory.write(*write_pending)

    # Running ends at the edge after the last compare is registered
    length = max(last_issue + 1, last_read + MEM_READ_LATENCY + 1)

    # Collect every fail word that the unknown reads allow, until a compare decides it
    fail_banks = 0
    unknown_banks = 0
    fail_options = []
    decided = False
    for _, step, address, expected, words in compares:
        mismatch = 0
        unknown = 0
        for bank, word in enumerate(words):
            if word is None:
                unknown |= 1 << bank
            elif word != expected:
                mismatch |= 1 << bank
        fail_banks |= mismatch
        unknown_banks |= unknown
        if decided or not mismatch | unknown:
            continue
        for failing in {mismatch | unknown, mismatch} - {0}:
            lowest = (failing & -failing).bit_length() - 1
            fail_options.append((step << 12) | (lowest << 9) | address)
        decided = bool(mismatch)
    if not decided:
        fail_options.append(0)
    fail_options = sorted(set(fail_options), key=fail_options.index)

    # A bank that only an unknown read could fail leaves the status open
    status = None
    if not unknown_banks & ~fail_banks:
        status = (fail_banks << 8) | (int(bool(fail_banks)) << 2) | (1 << 1)
    return {
        "length": length,
        "issue_cycles": last_issue,
        "status": status,
        "fail": fail_options[0] if len(fail_options) == 1 else None,
        "fail_options": fail_options,
        "collisions": collisions,
        "cleared": all(not any(memory.cells) for memory in banks),
    }


def describe_fault(kind, bank, word, bit, target):
    if kind == "alias":
        return f"alias, bank {bank}, word {word} reaches word {target}"
    return f"{kind}, bank {bank}, word {word}, bit {bit}"


def mem_fault_table():
    cases = []
    for kind in ("sa0", "sa1"):
        for word in (0, 17, 511):
            for bit in (0, 1):
                cases.append((kind, 3, word, bit, None))
    cases += [("alias", 3, 17, 0, 200), ("alias", 3, 200, 0, 17)]
    cases += [("transition", 5, 511, 0, None), ("transition", 5, 511, 1, None)]

    print("memory test, expected result of one planted fault")
    print(f"  {'fault':<10} {'bank':>4} {'word':>7} {'bit':>3} {'cycles':>6} "
          f"{'STATUS':>6} {'FAIL':>6}  first failing step")
    for kind, bank, word, bit, target in cases:
        result = run_mem_test(bank, kind=kind, word=word, bit=bit, target=target)
        where = f"{word}>{target}" if kind == "alias" else str(word)
        bit_text = "-" if kind == "alias" else str(bit)
        print(f"  {kind:<10} {bank:>4} {where:>7} {bit_text:>3} {result['length']:>6} "
              f"{hex_word(result['status']):>6} {hex_word(result['fail']):>6}  "
              f"{fail_step_text(result['fail'])}")


def hex_word(value):
    return "undef" if value is None else f"0x{value:04X}"


def fail_step_text(fail):
    if not fail:
        return "-"
    return f"{fail >> 12} ({step_name(fail >> 12)}), bank {(fail >> 9) & 7}, word {fail & 0x1FF}"


def print_mem_test(kind, bank, word, bit, target):
    if kind == "clean":
        print("memory test, no fault")
        result = run_mem_test()
    else:
        print(f"memory test, {describe_fault(kind, bank, word, bit, target)}")
        result = run_mem_test(bank, kind=kind, word=word, bit=bit, target=target)
    print(f"  length           {result['length']} cycles")
    print(f"  MEM_TEST_STATUS  {hex_word(result['status'])}")
    if result["fail"] is not None:
        print(f"  MEM_TEST_FAIL    {hex_word(result['fail'])}  {fail_step_text(result['fail'])}")
    else:
        print("  MEM_TEST_FAIL    one of these, by what the collided reads return:")
        for fail in result["fail_options"]:
            print(f"                   {hex_word(fail)}  {fail_step_text(fail)}")
    if result["collisions"]:
        cycle, bank, address = result["collisions"][0]
        print(f"  a read of word {address} in bank {bank} shares the edge of cycle {cycle} with "
              f"a write of its cells ({len(result['collisions'])} such reads)")


def main():
    parser = argparse.ArgumentParser(description="flim_engine reference model")
    parser.add_argument("stimulus", nargs="?", help="stimulus file from tests/cases")
    parser.add_argument("-o", "--output", help="write expected words here")
    parser.add_argument("--vectors", help="write the expanded transactions here")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--sweep", action="store_true", help="print the error table")
    parser.add_argument("--table", action="store_true", help="print the log table")
    parser.add_argument("--mem-test", choices=("clean",) + MEM_FAULT_KINDS,
                        help="run the memory test, clean or with one planted fault")
    parser.add_argument("--bank", type=parse_int, default=0, help="bank of the fault")
    parser.add_argument("--word", type=parse_int, default=0, help="word of the fault")
    parser.add_argument("--bit", type=parse_int, default=0, help="bit of the fault")
    parser.add_argument("--alias", type=parse_int, metavar="B",
                        help="alias fault: every access to --word reaches word B's cells")
    parser.add_argument("--mem-table", action="store_true",
                        help="print the expected results of the planted faults")
    args = parser.parse_args()

    if args.self_test:
        return 0 if SelfTest().run() else 1
    if args.sweep:
        error_sweep()
        return 0
    if args.mem_test:
        if not 0 <= args.bank < MEM_BANKS or not 0 <= args.word < MEM_WORDS \
                or not 0 <= args.bit < 32:
            parser.error("bank 0 to 7, word 0 to 511, bit 0 to 31")
        if args.mem_test == "alias" and (args.alias is None or not 0 <= args.alias < MEM_WORDS
                                         or args.alias == args.word):
            parser.error("an alias fault needs --alias, another word from 0 to 511")
        print_mem_test(args.mem_test, args.bank, args.word, args.bit, args.alias)
        return 0
    if args.mem_table:
        mem_fault_table()
        return 0
    if args.table:
        for j in range(12):
            print(" ".join(f"{value:5d}" for value in LOG_TABLE[16 * j:16 * j + 16]))
        return 0
    if not args.stimulus:
        parser.error("give a stimulus file, --self-test, --sweep, --table, "
                     "--mem-test or --mem-table")

    words = run_stimulus(args.stimulus, args.vectors)
    lines = [f"{word_type} {data:08x}" for word_type, data in words]
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
