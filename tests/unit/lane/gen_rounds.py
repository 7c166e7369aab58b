#!/usr/bin/env python3
# Lane unit test rounds: writes rounds.hex for lane_tb

import argparse
import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import lane_model  # noqa: E402

WORDS = 132


def pack(y_i, y_q):
    y_i = max(-32768, min(32767, y_i))
    y_q = max(-32768, min(32767, y_q))
    return ((y_q & 0xFFFF) << 16) | (y_i & 0xFFFF)


def synthetic(rng, identity, amplitude, noise, frame_position, delay):
    """NSSS of one cell with a cyclic shift and a timing offset, plus noise."""
    words = []
    for n in range(WORDS):
        c_i, c_q = lane_model.coefficient(identity, n)
        k = n % 12
        turn = cmath.exp(-2j * math.pi * (frame_position * n / 4 + delay * k / 256))
        value = amplitude * complex(c_i, c_q) / 2047 * turn
        y_i = round(value.real + rng.gauss(0, noise))
        y_q = round(value.imag + rng.gauss(0, noise))
        words.append(pack(y_i, y_q))
    return words


def noise_words(rng, sigma):
    return [pack(round(rng.gauss(0, sigma)), round(rng.gauss(0, sigma))) for _ in range(WORDS)]


def uniform_words(rng):
    return [rng.getrandbits(32) for _ in range(WORDS)]


def build_rounds(rng, extra):
    rounds = []

    # Fixed corner cases
    rounds.append((0, 384, [0] * WORDS))
    rounds.append((503, 0, [pack(-32768, -32768)] * WORDS))
    rounds.append((126, 65535, [pack(32767, 32767)] * WORDS))
    rounds.append((252, 0, [pack(1, 0)] + [0] * (WORDS - 1)))
    rounds.append((378, 384, uniform_words(rng)))

    # Cells found by their own identity, one per scrambling mask
    for identity in (5, 131, 300, 480, 77, 125):
        words = synthetic(rng, identity, rng.choice((3000, 8000, 20000)), 400,
                          rng.randrange(4), rng.randrange(-32, 32))
        rounds.append((identity, 384, words))

    # Strong cell in saturation, and a cell tested with a wrong identity
    rounds.append((42, 384, synthetic(rng, 42, 60000, 0, 2, 7)))
    rounds.append((43, 384, synthetic(rng, 42, 8000, 200, 1, -5)))

    # Noise at several levels and random identities
    for sigma in (30, 800, 6000, 30000):
        rounds.append((rng.randrange(504), rng.randrange(1 << 16), noise_words(rng, sigma)))
    for _ in range(4):
        rounds.append((rng.randrange(504), rng.randrange(1 << 16), uniform_words(rng)))

    # Random cells, identities and thresholds
    for _ in range(extra):
        identity = rng.randrange(504)
        cell = identity if rng.random() < 0.7 else rng.randrange(504)
        words = synthetic(rng, cell, rng.choice((500, 2000, 8000, 30000)), rng.choice((0, 300, 3000)),
                          rng.randrange(4), rng.randrange(-32, 32))
        rounds.append((identity, rng.choice((0, 384, 1000, rng.randrange(1 << 16))), words))

    # Thresholds on both sides of the detection boundary
    for _ in range(3):
        identity = rng.randrange(504)
        words = synthetic(rng, identity, 4000, 2000, rng.randrange(4), rng.randrange(-32, 32))
        peak, _, _, energy, _ = lane_model.detect(identity, words, 0)
        limit = min(peak * 65536 // energy, 65535)
        for threshold in (limit, max(limit - 1, 0), min(limit + 1, 65535)):
            rounds.append((identity, threshold, words))
    return rounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path, help="folder for rounds.hex")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=20, help="random rounds besides the fixed ones")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    rounds = build_rounds(rng, args.random)

    stats = {}
    lines = [f"{len(rounds):08x}"]
    detected_count = 0
    for index, (identity, threshold, words) in enumerate(rounds):
        peak, peak_bin, detected, energy, shift = lane_model.detect(identity, words, threshold, stats)
        detected_count += detected
        print(f"round {index:2d}: id {identity:3d} threshold {threshold:5d} "
              f"peak {peak:8d} e {shift} bin {peak_bin:3d} energy {energy:10d} detected {int(detected)}")
        lines += [f"{identity:08x}", f"{threshold:08x}", f"{peak << (2 * shift):08x}",
                  f"{(int(detected) << 8) | peak_bin:08x}"]
        lines += [f"{word:08x}" for word in words]

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "rounds.hex").write_text("\n".join(lines) + "\n")
    print(f"{len(rounds)} rounds, {detected_count} detected; largest butterfly part "
          f"{stats['butterfly']}, largest pass output {stats['output']}")


if __name__ == "__main__":
    main()
