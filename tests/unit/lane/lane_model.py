# NSSS detection reference for one identity

import math

H_MASKS = (0, 31, 63, 127)


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def digit_reverse4(position):
    result = 0
    for _ in range(4):
        result = (result << 2) | (position & 3)
        position >>= 2
    return result


def coefficient(identity, n):
    u = identity % 126 + 3
    q = identity // 126
    n_prime = n % 131
    m = n % 128
    phase = (u * n_prime * (n_prime + 1) // 2) % 131
    angle = 2 * math.pi * phase / 131
    z_i = round_away(2047 * math.cos(angle))
    z_q = -round_away(2047 * math.sin(angle))
    sign = -1 if bin(m & H_MASKS[q]).count("1") & 1 else 1
    return sign * z_i, sign * z_q


def twiddle(index):
    angle = 2 * math.pi * index / 256
    return round_away(4096 * math.cos(angle)), -round_away(4096 * math.sin(angle))


def strip(identity, words):
    products = []
    for n, word in enumerate(words):
        y_i = signed16(word)
        y_q = signed16(word >> 16)
        c_i, c_q = coefficient(identity, n)
        v_i = y_i * c_i + y_q * c_q
        v_q = y_q * c_i - y_i * c_q
        products.append((sat((v_i + (1 << 14)) >> 15, 12), sat((v_q + (1 << 14)) >> 15, 12)))
    return products


def fft(points, stats=None):
    x = list(points)
    for p in range(1, 5):
        span = 4 ** (4 - p)
        for base in range(0, 256, 4 * span):
            for j in range(span):
                a = [x[base + j + r * span] for r in range(4)]
                d02 = (a[0][0] - a[2][0], a[0][1] - a[2][1])
                d13 = (a[1][0] - a[3][0], a[1][1] - a[3][1])
                s02 = (a[0][0] + a[2][0], a[0][1] + a[2][1])
                s13 = (a[1][0] + a[3][0], a[1][1] + a[3][1])
                butterfly = [
                    (s02[0] + s13[0], s02[1] + s13[1]),
                    (d02[0] + d13[1], d02[1] - d13[0]),
                    (s02[0] - s13[0], s02[1] - s13[1]),
                    (d02[0] - d13[1], d02[1] + d13[0]),
                ]
                for r in range(4):
                    w_i, w_q = twiddle(r * j * 64 // span)
                    b_i, b_q = butterfly[r]
                    z_i = b_i * w_i - b_q * w_q
                    z_q = b_i * w_q + b_q * w_i
                    out_i = (z_i + 4096) >> 13
                    out_q = (z_q + 4096) >> 13
                    if stats is not None:
                        stats["butterfly"] = max(stats.get("butterfly", 0), abs(b_i), abs(b_q))
                        stats["output"] = max(stats.get("output", 0), abs(out_i), abs(out_q))
                    x[base + j + r * span] = (sat(out_i, 16), sat(out_q, 16))
    return x


def block_exponent(sums):
    """The smallest shift at which every rounded sum fits 12 bits"""
    for shift in (0, 1):
        half = 2 << shift
        if all(-2048 <= (part + half) >> (2 + shift) <= 2047 for pair in sums for part in pair):
            return shift
    return 2


def detect(identity, words, threshold, stats=None):
    """Return (peak, bin, detected, energy, shift) for one identity and 132 words, energy scaled as the FFT input."""
    products = strip(identity, words)
    sums = [(sum(products[12 * s + k][0] for s in range(11)),
             sum(products[12 * s + k][1] for s in range(11))) for k in range(12)]
    shift = block_exponent(sums)
    energy = sum(p_i * p_i + p_q * p_q for p_i, p_q in products) >> (2 * shift)
    points = [((s_i + (2 << shift)) >> (2 + shift), (s_q + (2 << shift)) >> (2 + shift)) for s_i, s_q in sums]
    points += [(0, 0)] * (256 - 12)
    spectrum = fft(points, stats)
    magnitudes = [0] * 256
    for position, (x_i, x_q) in enumerate(spectrum):
        x_i = sat(x_i, 13)
        x_q = sat(x_q, 13)
        magnitudes[digit_reverse4(position)] = x_i * x_i + x_q * x_q
    peak = max(magnitudes)
    peak_bin = magnitudes.index(peak)
    detected = peak * 65536 > threshold * energy
    return peak, peak_bin, detected, energy, shift
