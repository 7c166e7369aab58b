# Chaozhou-NCM reference model

import math
from dataclasses import dataclass

SUBFRAME_WORDS = 168
SUBCARRIERS = 12
BUFFERS = 3
TABLE_SIZE = 32
RE_ERRORS_MAX = 65535

NSSS_FIRST_WORD = 36
NSSS_LENGTH = 132
NSSS_ROOT_LENGTH = 131
HADAMARD_ROWS = (0, 31, 63, 127)
IDENTITIES = 504

FFT_SIZE = 256
NRS_SYMBOLS = (5, 6)
GOLD_OFFSET = 1600
NRS_FIRST_BIT = 218
NRS_BITS = 4

D_FRACTION = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15)

DEFAULT_THRESHOLD = 384
DEFAULT_SUBFRAME_TAGS = 0x040109

BASE_REVISION = "base"
SINR_REVISION = "ncm_sinr"
CLAMP_REVISION = "ncm_sinr_m1"
REVISIONS = (BASE_REVISION, SINR_REVISION, CLAMP_REVISION)

SINR_NO_POWER = -128
SINR_NO_NOISE = 127
SINR_LOWEST = -23
SINR_HIGHEST = 40


# Integer helpers

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return int(magnitude) if value >= 0 else -int(magnitude)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return low if value < low else high if value > high else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_word(re_i, re_q):
    return ((re_q & 0xFFFF) << 16) | (re_i & 0xFFFF)


def unpack_word(word):
    return sign_extend(word, 16), sign_extend(word >> 16, 16)


def parity(value):
    return bin(value).count("1") & 1


def subframe_tags(register):
    return tuple((register >> (8 * b)) & 0xF for b in range(BUFFERS))


# RE capture

class Capture:
    """Capture unit state after reset, fed one accepted RE at a time"""

    def __init__(self, tags=(9, 1, 4), arm=0b111):
        self.tags = list(tags)
        self.arm = arm
        self.complete = 0
        self.re_errors = 0
        self.busy = False
        self.buffers = [[0] * SUBFRAME_WORDS for _ in range(BUFFERS)]
        self.reference = None
        self.position = 0
        self.dropping = False
        self.target = None

    def _select_buffer(self, tag):
        if self.busy:
            return None
        for b in range(BUFFERS):
            if self.tags[b] == tag and (self.arm >> b) & 1:
                return b
        return None

    def accept(self, tag, subcarrier, re_i, re_q):
        # Start a subframe on a new tag
        if self.reference is None or tag != self.reference:
            first = self.reference is None
            self.reference = tag
            self.dropping = False
            self.target = None if first else self._select_buffer(tag)
            expected = 0
        elif self.dropping:
            return
        else:
            expected = self.position

        # Drop an RE out of place
        if subcarrier > 11 or expected >= SUBFRAME_WORDS or subcarrier != expected % SUBCARRIERS:
            self.re_errors = min(self.re_errors + 1, RE_ERRORS_MAX)
            self.dropping = True
            self.target = None
            return

        # Write the RE
        if self.target is not None:
            b = self.target
            if expected == 0:
                self.complete &= ~(1 << b)
            self.buffers[b][expected] = pack_word(re_i, re_q)
            if expected == SUBFRAME_WORDS - 1:
                self.complete |= 1 << b
                self.arm &= ~(1 << b)
        self.position = expected + 1

    def start_occasion(self):
        self.busy = True
        self.target = None

    def end_occasion(self):
        self.busy = False

    def status(self, done=False, error=False):
        return (self.complete << 8) | (int(error) << 2) | (int(done) << 1) | int(self.busy)


# Stripping coefficients

def _nsss_root_table():
    table = []
    for phase in range(NSSS_ROOT_LENGTH):
        angle = 2 * math.pi * phase / NSSS_ROOT_LENGTH
        table.append((round_half_away(2047 * math.cos(angle)), -round_half_away(2047 * math.sin(angle))))
    return table


ROOT_TABLE = _nsss_root_table()


def nsss_indices(identity):
    return identity % 126 + 3, identity // 126


def nsss_coefficients(identity):
    """C(n) = b(m) * Z(P(n)) for n = 0 to 131, as (C_i, C_q) lists"""
    u, q = nsss_indices(identity)
    row = HADAMARD_ROWS[q]
    coefficient_i = []
    coefficient_q = []
    for n in range(NSSS_LENGTH):
        n1 = n % NSSS_ROOT_LENGTH
        m = n % 128
        phase = (u * n1 * (n1 + 1) // 2) % NSSS_ROOT_LENGTH
        z_i, z_q = ROOT_TABLE[phase]
        sign = -1 if parity(m & row) else 1
        coefficient_i.append(sign * z_i)
        coefficient_q.append(sign * z_q)
    return coefficient_i, coefficient_q


_coefficient_cache = {}


def cached_coefficients(identity):
    if identity not in _coefficient_cache:
        _coefficient_cache[identity] = nsss_coefficients(identity)
    return _coefficient_cache[identity]


# NSSS correlation

def nsss_samples(buffer0):
    samples = [unpack_word(buffer0[NSSS_FIRST_WORD + n]) for n in range(NSSS_LENGTH)]
    return [s[0] for s in samples], [s[1] for s in samples]


def strip(y_i, y_q, identity):
    """Stripped products p(n), 12 bits per part"""
    c_i, c_q = cached_coefficients(identity)
    p_i = []
    p_q = []
    for n in range(NSSS_LENGTH):
        v_i = y_i[n] * c_i[n] + y_q[n] * c_q[n]
        v_q = y_q[n] * c_i[n] - y_i[n] * c_q[n]
        p_i.append(saturate((v_i + 16384) >> 15, 12))
        p_q.append(saturate((v_q + 16384) >> 15, 12))
    return p_i, p_q


def subcarrier_sums(p_i, p_q):
    s_i = [sum(p_i[k::SUBCARRIERS]) for k in range(SUBCARRIERS)]
    s_q = [sum(p_q[k::SUBCARRIERS]) for k in range(SUBCARRIERS)]
    return s_i, s_q


def product_energy(p_i, p_q):
    return sum(a * a for a in p_i) + sum(b * b for b in p_q)


def block_exponent(s_i, s_q):
    """The smallest s for which every (S + 2^(1+s)) >> (2+s) fits 12 bits"""
    for shift in range(2):
        rounded = [(s + (2 << shift)) >> (2 + shift) for s in s_i + s_q]
        if all(-2048 <= x <= 2047 for x in rounded):
            return shift
    return 2


def fft_input(s_i, s_q, shift):
    x_i = [saturate((s + (2 << shift)) >> (2 + shift), 12) for s in s_i] + [0] * (FFT_SIZE - SUBCARRIERS)
    x_q = [saturate((s + (2 << shift)) >> (2 + shift), 12) for s in s_q] + [0] * (FFT_SIZE - SUBCARRIERS)
    return x_i, x_q


# Radix-4 FFT

def _twiddle(t):
    angle = 2 * math.pi * t / FFT_SIZE
    return round_half_away(4096 * math.cos(angle)), -round_half_away(4096 * math.sin(angle))


TWIDDLES = [_twiddle(t) for t in range(FFT_SIZE)]


def digit_reverse4(n):
    result = 0
    for _ in range(4):
        result = (result << 2) | (n & 3)
        n >>= 2
    return result


DIGIT_REVERSE = [digit_reverse4(n) for n in range(FFT_SIZE)]


def _pass_plan():
    plan = []
    for p in range(1, 5):
        span = 4 ** (4 - p)
        butterflies = []
        for group in range(0, FFT_SIZE, 4 * span):
            for j in range(span):
                positions = tuple(group + j + r * span for r in range(4))
                twiddles = tuple(TWIDDLES[r * j * 64 // span] for r in range(4))
                butterflies.append((positions, twiddles))
        plan.append(butterflies)
    return plan


FFT_PLAN = _pass_plan()


def scale(z_i, z_q):
    return saturate((z_i + 4096) >> 13, 16), saturate((z_q + 4096) >> 13, 16)


def fft256(x_i, x_q):
    """In-place DIF passes; returns the 13-bit outputs in position order"""
    x_i = list(x_i)
    x_q = list(x_q)
    for butterflies in FFT_PLAN:
        for (n0, n1, n2, n3), twiddles in butterflies:
            a0_i, a1_i, a2_i, a3_i = x_i[n0], x_i[n1], x_i[n2], x_i[n3]
            a0_q, a1_q, a2_q, a3_q = x_q[n0], x_q[n1], x_q[n2], x_q[n3]

            # Skip all-zero inputs, which scale back to zero exactly
            if not (a0_i or a1_i or a2_i or a3_i or a0_q or a1_q or a2_q or a3_q):
                continue

            # Butterfly
            sum02_i = a0_i + a2_i
            sum02_q = a0_q + a2_q
            diff02_i = a0_i - a2_i
            diff02_q = a0_q - a2_q
            sum13_i = a1_i + a3_i
            sum13_q = a1_q + a3_q
            diff13_i = a1_i - a3_i
            diff13_q = a1_q - a3_q
            outputs = (
                (sum02_i + sum13_i, sum02_q + sum13_q),
                (diff02_i + diff13_q, diff02_q - diff13_i),
                (sum02_i - sum13_i, sum02_q - sum13_q),
                (diff02_i - diff13_q, diff02_q + diff13_i),
            )

            # Twiddle and scale
            for position, (b_i, b_q), (w_i, w_q) in zip((n0, n1, n2, n3), outputs, twiddles):
                x_i[position], x_q[position] = scale(b_i * w_i - b_q * w_q, b_i * w_q + b_q * w_i)
    return [saturate(v, 13) for v in x_i], [saturate(v, 13) for v in x_q]


def bin_magnitudes(x_i, x_q):
    """M(f) for f = 0 to 255"""
    return [x_i[DIGIT_REVERSE[f]] ** 2 + x_q[DIGIT_REVERSE[f]] ** 2 for f in range(FFT_SIZE)]


def find_peak(magnitudes):
    peak = max(magnitudes)
    return peak, magnitudes.index(peak)


def frame_timing(peak_bin):
    w = (FFT_SIZE - peak_bin + 32) % FFT_SIZE
    return w >> 6, (w % 64) - 32


@dataclass
class Detection:
    identity: int
    detected: bool
    peak: int
    peak_bin: int
    energy: int
    shift: int = 0

    @property
    def scaled_peak(self):
        """The peak on the scale of block exponent 0, which ranks and reports it"""
        return self.peak << (2 * self.shift)


def detect(y_i, y_q, identity, threshold):
    """Detection of one identity; energy is E >> 2s, on the scale of the FFT input"""
    p_i, p_q = strip(y_i, y_q, identity)
    s_i, s_q = subcarrier_sums(p_i, p_q)
    shift = block_exponent(s_i, s_q)
    energy = product_energy(p_i, p_q) >> (2 * shift)
    peak, peak_bin = find_peak(bin_magnitudes(*fft256(*fft_input(s_i, s_q, shift))))
    return Detection(identity, peak * 65536 > threshold * energy, peak, peak_bin, energy, shift)


def detect_all(buffer0, threshold):
    y_i, y_q = nsss_samples(buffer0)
    return [detect(y_i, y_q, identity, threshold) for identity in range(IDENTITIES)]


def select_candidates(detections):
    """The table order: falling peak on the scale of e = 0, rising identity; at most 32"""
    detected = [d for d in detections if d.detected]
    detected.sort(key=lambda d: (-d.scaled_peak, d.identity))
    return detected[:TABLE_SIZE]


# Gold sequence

def gold_serial(c_init, length):
    """c(0) to c(length-1) by the serial recurrence"""
    total = GOLD_OFFSET + length
    x1 = [1] + [0] * 30
    x2 = [(c_init >> k) & 1 for k in range(31)]
    for k in range(total - 31):
        x1.append(x1[k + 3] ^ x1[k])
        x2.append(x2[k + 3] ^ x2[k + 2] ^ x2[k + 1] ^ x2[k])
    return [x1[k + GOLD_OFFSET] ^ x2[k + GOLD_OFFSET] for k in range(length)]


def _jump_ahead_tables(first, count):
    """x1(first + i) and the c_init bit mask that gives x2(first + i)"""
    total = GOLD_OFFSET + first + count
    x1 = [1] + [0] * 30
    masks = [1 << k for k in range(31)]
    for k in range(total - 31):
        x1.append(x1[k + 3] ^ x1[k])
        masks.append(masks[k + 3] ^ masks[k + 2] ^ masks[k + 1] ^ masks[k])
    start = GOLD_OFFSET + first
    return x1[start:start + count], masks[start:start + count]


X1_NRS, X2_MASKS_NRS = _jump_ahead_tables(NRS_FIRST_BIT, NRS_BITS)


def nrs_gold_bits(c_init):
    """c(218) to c(221) by jump-ahead"""
    return [X1_NRS[i] ^ parity(c_init & X2_MASKS_NRS[i]) for i in range(NRS_BITS)]


def nrs_c_init(identity, subframe, slot, symbol):
    ns = 2 * subframe + slot
    return (1 << 10) * (7 * (ns + 1) + symbol + 1) * (2 * identity + 1) + 2 * identity + 1


def nrs_signs(identity, subframe, slot, symbol):
    """(sr, sq) for t = 0 and 1"""
    bits = nrs_gold_bits(nrs_c_init(identity, subframe, slot, symbol))
    return [(1 - 2 * bits[2 * t], 1 - 2 * bits[2 * t + 1]) for t in range(2)]


def nrs_subcarrier(identity, symbol, t):
    v = 0 if symbol == 5 else 3
    return 6 * t + (v + identity % 6) % 6


def nrs_word(slot, symbol, subcarrier):
    return SUBCARRIERS * (7 * slot + symbol) + subcarrier


# NRS measurement

def descramble(word, signs):
    y_i, y_q = unpack_word(word)
    sr, sq = signs
    return y_i * sr + y_q * sq, y_q * sr - y_i * sq


def nrs_pairs(buffers, tags, identity):
    """Descrambled (h_a, h_b) of the eight pairs, slot 0 first"""
    pairs = []
    for b in (1, 2):
        for symbol in NRS_SYMBOLS:
            signs = [nrs_signs(identity, tags[b], slot, symbol) for slot in (0, 1)]
            for t in range(2):
                k = nrs_subcarrier(identity, symbol, t)
                h_a = descramble(buffers[b][nrs_word(0, symbol, k)], signs[0][t])
                h_b = descramble(buffers[b][nrs_word(1, symbol, k)], signs[1][t])
                pairs.append((h_a, h_b))
    return pairs


def nrs_correlation(buffers, tags, identity):
    return sum(a_i * b_i + a_q * b_q for (a_i, a_q), (b_i, b_q) in nrs_pairs(buffers, tags, identity))


def nrs_residual(buffers, tags, identity):
    """resid: the power of h_a - h_b over the eight pairs"""
    return sum((a_i - b_i) ** 2 + (a_q - b_q) ** 2 for (a_i, a_q), (b_i, b_q) in nrs_pairs(buffers, tags, identity))


def rsrp_linear(corr):
    return max(corr, 0) >> 4


def rssi_linear(buffers):
    total = 0
    for b in (1, 2):
        for slot in (0, 1):
            for symbol in NRS_SYMBOLS:
                for k in range(SUBCARRIERS):
                    y_i, y_q = unpack_word(buffers[b][nrs_word(slot, symbol, k)])
                    total += y_i * y_i + y_q * y_q
    return total >> 3


def half_db(x):
    """D(x): 20*log10(x) in half decibels"""
    if x <= 0:
        return 0
    e = x.bit_length() - 1
    f = (x >> (e - 4)) & 15 if e >= 4 else (x << (4 - e)) & 15
    level = 16 * e + D_FRACTION[f]
    return (level * 1541 + 2048) >> 12


def rsrq_code(rsrp_lin, rssi_lin):
    if rsrp_lin == 0 or rssi_lin == 0:
        return -128
    return saturate(half_db(rsrp_lin) - half_db(rssi_lin), 8)


def noise_linear(resid):
    return resid >> 5


def sinr_code(rsrp_lin, noise_lin):
    if rsrp_lin == 0:
        return SINR_NO_POWER
    if noise_lin == 0:
        return SINR_NO_NOISE
    return saturate((half_db(rsrp_lin) - half_db(noise_lin) + 1) >> 1, 8)


def clamp_sinr(code):
    """The metal revision's field: every code but -128 held to the RS-SINR report's range"""
    if code == SINR_NO_POWER:
        return code
    return min(max(code, SINR_LOWEST), SINR_HIGHEST)


def sinr_field(code, revision):
    if revision == BASE_REVISION:
        return 0
    if revision == CLAMP_REVISION:
        return clamp_sinr(code)
    return code


# Occasion

@dataclass
class Candidate:
    identity: int
    peak: int
    peak_bin: int
    frame_position: int
    timing: int
    rsrp_lin: int
    rsrp: int
    rsrq: int
    noise_lin: int
    sinr: int


def occasion(buffers, registers):
    """Table and RSSI code, given complete buffers and the THRESHOLD and SUBFRAME_TAGS values"""
    threshold = registers.get("THRESHOLD", DEFAULT_THRESHOLD) & 0xFFFF
    tags = subframe_tags(registers.get("SUBFRAME_TAGS", DEFAULT_SUBFRAME_TAGS))
    rssi_lin = rssi_linear(buffers)
    table = []
    for d in select_candidates(detect_all(buffers[0], threshold)):
        frame_position, timing = frame_timing(d.peak_bin)
        rsrp_lin = rsrp_linear(nrs_correlation(buffers, tags, d.identity))
        noise_lin = noise_linear(nrs_residual(buffers, tags, d.identity))
        table.append(Candidate(d.identity, d.scaled_peak, d.peak_bin, frame_position, timing,
                               rsrp_lin, half_db(rsrp_lin), rsrq_code(rsrp_lin, rssi_lin),
                               noise_lin, sinr_code(rsrp_lin, noise_lin)))
    return table, half_db(rssi_lin)


def run_occasion(capture, registers):
    """START with BUSY 0: table, RSSI code and ERROR, as the registers show them"""
    if capture.complete != (1 << BUFFERS) - 1:
        return [], None, True
    capture.start_occasion()
    table, rssi = occasion(capture.buffers, registers)
    capture.end_occasion()
    return table, rssi, False


# Register words

def cand_id_word(c):
    return c.identity | (c.frame_position << 12) | ((c.timing & 63) << 16)


def cand_peak_word(c):
    return c.peak & ((1 << 30) - 1)


def cand_power_word(c, revision=BASE_REVISION):
    sinr = sinr_field(c.sinr, revision) & 0xFF
    return (c.rsrp & 0xFF) | (sinr << 8) | ((c.rsrq & 0xFF) << 16)


def table_words(table, revision=BASE_REVISION):
    """CAND_ID, CAND_PEAK and CAND_POWER of all 32 entries"""
    words = []
    for i in range(TABLE_SIZE):
        if i < len(table):
            c = table[i]
            words += [cand_id_word(c), cand_peak_word(c), cand_power_word(c, revision)]
        else:
            words += [0, 0, 0]
    return words
