import math
import os
import re

LOOP_LATENCY = 11
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def package_taps(path=None):
    """Read TAPS from the block's package, the one place it is set."""
    path = path or os.path.join(ROOT, "rtl", "drfe_pkg.sv")
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*localparam int TAPS = (\d+);", line)
            if found:
                return int(found.group(1))
    raise ValueError(f"{path}: no TAPS setting")


TAPS = package_taps()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat8(value):
    return -128 if value < -128 else 127 if value > 127 else value


# COEFFICIENTS

def load_coefficients(taps=TAPS, path=None):
    """Read C[j][t] from the generated SystemVerilog package."""
    path = path or os.path.join(ROOT, "rtl", "drfe_coefficients_pkg.sv")
    table = [[0] * taps for _ in range(4)]
    current = None
    found = 0
    with open(path) as handle:
        for line in handle:
            head = re.match(r"\s*(\d+): case \(branch \* 8 \+ tap\)", line)
            if head:
                current = int(head.group(1))
                continue
            entry = re.match(r"\s*(\d+): return (-?\d+);", line)
            if entry and current == taps:
                index = int(entry.group(1))
                table[index // 8][index % 8] = int(entry.group(2))
                found += 1
    if found != 4 * taps:
        raise ValueError(f"{path}: expected {4 * taps} coefficients for TAPS={taps}, found {found}")
    return table


COEFFICIENTS = load_coefficients()


# PHASOR TABLE

def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


PHASOR = [(round_away(127.0 * math.cos(2.0 * math.pi * k / 1024.0)),
           round_away(127.0 * math.sin(2.0 * math.pi * k / 1024.0))) for k in range(1024)]


def rotate(i, q, theta):
    c, s = PHASOR[(theta >> 22) & 1023]
    return sat8((i * c + q * s + 64) >> 7), sat8((q * c - i * s + 64) >> 7)


# SEGMENT TABLE

def segment_words(length, a1=0, a2=0, a3=0, phase=0, b1=0, b2=0, b3=0):
    return [length & 0xFFFF, a1 & MASK48, a2 & MASK48, a3 & MASK48,
            phase & MASK32, b1 & MASK32, b2 & MASK32, b3 & MASK32]


def table_from_segments(segments):
    words = []
    for segment in segments:
        words += segment_words(*segment) if not isinstance(segment, list) else segment
    words += [0] * (512 - len(words))
    return words[:512]


class Engine:
    """Polynomial engine: forward differences over segments of the live table."""

    def __init__(self, table):
        self.table = table
        self.segment = 0
        self.ended = False
        self.load(0)

    def load(self, segment):
        base = 8 * (segment % 64)
        words = self.table[base:base + 8]
        self.segment = segment
        self.left = words[0] & 0xFFFF
        self.a1 = signed(words[1], 48)
        self.a2 = signed(words[2], 48)
        self.a3 = signed(words[3], 48)
        self.ph = words[4] & MASK32
        self.b1 = words[5] & MASK32
        self.b2 = words[6] & MASK32
        self.b3 = words[7] & MASK32
        if self.left == 0:
            self.ended = True

    def values(self):
        if abs(self.a1) >= 1 << 31:
            raise ValueError(f"a1 = {self.a1} is half a sample per pair or more")
        inc0 = self.a1
        inc1 = signed(self.a1 + (self.a2 >> 1), 48)
        even = self.ph
        odd = (self.ph + (signed(self.b1, 32) >> 1)) & MASK32
        return inc0, inc1, even, odd

    def step(self):
        self.a1 = signed(self.a1 + self.a2, 48)
        self.a2 = signed(self.a2 + self.a3, 48)
        self.ph = (self.ph + self.b1) & MASK32
        self.b1 = (self.b1 + self.b2) & MASK32
        self.b2 = (self.b2 + self.b3) & MASK32
        self.left -= 1
        if self.left == 0:
            self.load(self.segment + 1)


class Lanes:
    """Integer pointers and fractions of both Farrow lanes."""

    def __init__(self):
        self.q = [0, 1]
        self.acc = [0, 0]

    def advance(self, incs):
        for lane in (0, 1):
            total = self.acc[lane] + incs[lane]
            carry = total >> 32
            if carry not in (-1, 0, 1):
                raise ValueError(f"lane step carry {carry} out of range")
            self.acc[lane] = total & MASK32
            self.q[lane] += 2 + carry


def pair_positions(table, limit):
    """Yield (q0, q1) for each pair until the pass ends or limit pairs; timing-free."""
    engine = Engine(table)
    lanes = Lanes()
    m = 0
    while not engine.ended and m < limit:
        inc0, inc1, _, _ = engine.values()
        yield lanes.q[0], lanes.q[1]
        lanes.advance((inc0, inc1))
        engine.step()
        m += 1


def farrow(samples, q, acc, overflow):
    mu = (acc >> 22) & 1023
    out = []
    for part in (0, 1):
        taps = [samples[q + t][part] for t in range(TAPS)]
        branch = [sum(COEFFICIENTS[j][t] * taps[t] for t in range(TAPS)) for j in range(4)]
        h = branch[3]
        for j in (2, 1, 0):
            h = ((h * mu) >> 10) + branch[j]
            if not -(1 << 21) <= h < (1 << 21):
                overflow.append(h)
        for value in branch:
            if not -(1 << 21) <= value < (1 << 21):
                overflow.append(value)
        out.append(sat8((h + 128) >> 8))
    return out


class Resampler:
    """Pair-indexed data path from the sample stream to out_data."""

    def __init__(self, table, kp=0, ki=0):
        self.engine = Engine(table)
        self.lanes = Lanes()
        self.kp = kp
        self.ki = ki
        self.w = 0
        self.n = 0
        self.f_history = []
        self.m = 0
        self.overflow = []
        self.trace = []

    def needed(self):
        """Highest stream sample index that the next pair reads."""
        return max(self.lanes.q) + TAPS - 1

    def ended(self):
        return self.engine.ended

    def pair(self, samples):
        inc0, inc1, even, odd = self.engine.values()
        lane_out = []
        for lane in (0, 1):
            lane_out.append(farrow(samples, self.lanes.q[lane], self.lanes.acc[lane], self.overflow))
        v = self.f_history[self.m - LOOP_LATENCY] if self.m >= LOOP_LATENCY else 0
        theta0 = (even + self.n) & MASK32
        theta1 = (odd + self.n + v) & MASK32
        i0, q0 = rotate(lane_out[0][0], lane_out[0][1], theta0)
        i1, q1 = rotate(lane_out[1][0], lane_out[1][1], theta1)
        error = (1 if i0 >= 0 else -1) * q0 + (1 if i1 >= 0 else -1) * q1
        self.w = (self.w + ((error * self.ki) << 4)) & MASK32
        frequency = (self.w + ((error * self.kp) << 12)) & MASK32
        self.f_history.append(frequency)
        self.n = (self.n + 2 * v) & MASK32
        word = (i0 & 0xFF) | (q0 & 0xFF) << 8 | (i1 & 0xFF) << 16 | (q1 & 0xFF) << 24
        self.trace.append((self.lanes.q[0], self.lanes.q[1], error, frequency))
        self.lanes.advance((inc0, inc1))
        self.engine.step()
        self.m += 1
        return word

    def run(self, samples, limit=None):
        """Pairs computable from samples (a list of (I, Q)), until the pass ends or data runs out."""
        words = []
        while not self.engine.ended and self.needed() < len(samples):
            if limit is not None and self.m >= limit:
                break
            words.append(self.pair(samples))
        return words


def words_to_samples(words):
    samples = []
    for word in words:
        samples.append((signed(word, 8), signed(word >> 8, 8)))
        samples.append((signed(word >> 16, 8), signed(word >> 24, 8)))
    return samples
