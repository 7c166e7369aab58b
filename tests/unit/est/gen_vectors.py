#!/usr/bin/env python3
"""Unit test vectors for capture, NRS measurement and the dB code"""

import argparse
import os
import random
import sys

from est_ref import (WORDS, Capture, gold, c_init_of, half_db, measure, nrs_word,
                     rssi_linear, to_word)

# Operation codes, bits [63:56] of each vector
OP_RE = 0x01
OP_IDLE = 0x02
OP_SET = 0x03
OP_CLEAR = 0x04
OP_CHECK = 0x05
OP_RESET = 0x06
OP_WORD = 0x07
OP_DUMP_BEGIN = 0x08
OP_DUMP_END = 0x09
OP_RACE = 0x0A
OP_END = 0x0F
OP_OCCASION = 0x10
OP_LANE = 0x11
OP_RSSI = 0x12
OP_MEASURE = 0x13
OP_OCCASION_END = 0x14


def vector(op, payload=0):
    return (op << 56) | payload


def re_payload(subframe, subcarrier, word):
    return (subframe << 44) | (subcarrier << 40) | word


class CaptureScript:
    """Stimulus for the capture unit with the model's expectations."""

    def __init__(self, rng):
        self.rng = rng
        self.model = Capture()
        self.vectors = []
        self.tags = [9, 1, 4]
        self.arm = [1, 1, 1]
        self.freeze = 0

    def reset(self, junk_subframe=3):
        word = self.rng.getrandbits(32)
        self.vectors.append(vector(OP_RESET, re_payload(junk_subframe, 0, word)))
        self.model.reset()
        self.tags = [9, 1, 4]
        self.arm = [1, 1, 1]
        self.freeze = 0

    def set(self, tags=None, arm=None, freeze=None):
        if tags is not None:
            self.tags = list(tags)
        # Completion has cleared ARM bits that the model knows of
        self.arm = list(arm) if arm is not None else list(self.model.arm)
        if freeze is not None:
            self.freeze = freeze
        payload = (self.arm[0] | self.arm[1] << 1 | self.arm[2] << 2) | (self.freeze << 3)
        payload |= (self.tags[0] << 8) | (self.tags[1] << 12) | (self.tags[2] << 16)
        self.vectors.append(vector(OP_SET, payload))
        self.model.set(self.tags, self.arm, self.freeze)

    def re(self, subframe, subcarrier, word=None, gap=0.0):
        if word is None:
            word = self.rng.getrandbits(32)
        self.vectors.append(vector(OP_RE, re_payload(subframe, subcarrier, word)))
        self.model.accept(subframe, subcarrier, word)
        if gap and self.rng.random() < gap:
            self.idle(self.rng.randint(1, 3))

    def race(self, subframe, subcarrier):
        word = self.rng.getrandbits(32)
        self.vectors.append(vector(OP_RACE, re_payload(subframe, subcarrier, word)))
        self.model.accept(subframe, subcarrier, word)
        self.model.clear_errors()

    def idle(self, cycles):
        self.vectors.append(vector(OP_IDLE, cycles))

    def clear(self):
        self.vectors.append(vector(OP_CLEAR))
        self.model.clear_errors()

    def subframe(self, tag, first=0, last=WORDS - 1, gap=0.0):
        for word in range(first, last + 1):
            self.re(tag, word % 12, gap=gap)

    def check(self):
        model = self.model
        complete = model.complete[0] | model.complete[1] << 1 | model.complete[2] << 2
        done = sum((model.done[b] & 15) << (4 * b) for b in range(3))
        self.vectors.append(vector(OP_CHECK, model.errors | complete << 16 | done << 20))

    def dump(self):
        self.vectors.append(vector(OP_DUMP_BEGIN))
        self.model.set(self.tags, self.model.arm, 1)
        for buffer in range(3):
            for address, word in sorted(self.model.memory[buffer].items()):
                self.vectors.append(vector(OP_WORD, buffer << 40 | address << 32 | word))
        self.vectors.append(vector(OP_DUMP_END))
        self.model.set(self.tags, self.model.arm, self.freeze)

    def end(self):
        self.vectors.append(vector(OP_END))


def capture_vectors(rng, saturate):
    script = CaptureScript(rng)

    # The first RE after reset starts a subframe that is followed, never written
    script.reset()
    script.set(tags=[9, 1, 4], arm=[1, 1, 1], freeze=0)
    script.subframe(9, first=31)
    script.re(9, 5)
    script.check()
    script.reset()
    script.subframe(1)
    script.re(1, 0)
    script.check()
    for tag in (0, 1, 2, 3, 4, 5, 6, 7, 8, 9):
        script.subframe(tag)
    script.check()
    script.dump()

    # Errors of every kind
    script.set(arm=[1, 1, 1])
    script.subframe(1, last=49)
    script.re(1, 3)
    script.subframe(1, first=51, last=80)
    script.re(2, 3)
    script.subframe(2, first=1, last=30)
    script.subframe(3)
    script.re(3, 0)
    script.re(3, 1)
    script.subframe(4, last=99)
    script.re(4, 12)
    script.re(5, 15)
    script.re(5, 0)
    script.subframe(6, last=11)
    script.re(6, 11)
    script.subframe(0)
    script.check()
    script.dump()

    # Only buffer 1 armed, and ARM cleared on completion
    script.set(arm=[0, 1, 0])
    for tag in (9, 1, 2, 1, 4):
        script.subframe(tag)
    script.check()
    script.dump()

    # Freeze in the middle of a subframe, and release in the middle of another
    script.set(arm=[1, 1, 1])
    script.subframe(9, last=49)
    script.set(freeze=1)
    script.subframe(9, first=50)
    script.set(freeze=0)
    script.subframe(0)
    script.set(freeze=1)
    script.subframe(1, last=19)
    script.set(freeze=0)
    script.subframe(1, first=20)
    script.subframe(4)
    script.check()
    script.dump()

    # Equal tags go to the lowest armed buffer
    script.set(tags=[5, 5, 5], arm=[1, 1, 1])
    for tag in (5, 6, 5, 6, 5, 6, 5):
        script.subframe(tag, gap=0.05)
    script.check()
    script.dump()

    # A clear on the cycle of an error wins
    script.re(7, 4)
    script.re(8, 4)
    script.check()
    script.race(9, 4)
    script.check()
    script.re(10, 2)
    script.check()

    # Reset in the middle of a subframe
    script.set(tags=[9, 1, 4], arm=[1, 1, 1])
    script.subframe(9, last=29)
    script.reset(junk_subframe=9)
    script.subframe(9, first=30)
    script.subframe(1)
    script.check()
    script.dump()

    # Random streams with faults
    script.set(tags=[9, 1, 4], arm=[1, 1, 1], freeze=0)
    for round_index in range(40):
        choice = rng.random()
        if choice < 0.1:
            tags = [rng.randrange(16) for _ in range(3)]
            arm = [rng.randrange(2) for _ in range(3)]
            script.set(tags=tags, arm=arm, freeze=int(rng.random() < 0.2))
        elif choice < 0.15:
            script.clear()
        tag = rng.choice(script.tags + [rng.randrange(16)])
        if tag == script.model.reference:
            tag = (tag + 1) % 16
        length = WORDS if rng.random() < 0.6 else rng.randint(1, WORDS + 3)
        for word in range(length):
            subcarrier = word % 12
            fault = rng.random()
            if fault < 0.004:
                subcarrier = rng.randrange(16)
            elif fault < 0.006:
                continue
            script.re(tag, subcarrier, gap=0.02)
        if round_index % 8 == 7:
            script.check()
            script.dump()
    script.check()
    script.dump()

    # RE_ERRORS saturates
    if saturate:
        for count in range(65540):
            script.re(7 + (count & 1), 5)
        script.check()
        script.clear()
        script.check()

    script.end()
    return script.vectors


def random_buffer(rng, kind):
    if kind == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(WORDS)]
    if kind == "small":
        return [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(WORDS)]
    if kind == "zero":
        return [(0, 0)] * WORDS
    if kind == "extreme":
        return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(WORDS)]
    scale = 2 ** rng.randint(0, 15)
    return [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(WORDS)]


def clip16(value):
    return max(-32768, min(32767, value))


def add_cell(rng, buffer, subframe, cell_id, amplitude, noise):
    """Place scrambled NRS of a cell with a random channel into a buffer."""
    gain_i = rng.randint(-amplitude, amplitude)
    gain_q = rng.randint(-amplitude, amplitude)
    for slot in (0, 1):
        for symbol in (5, 6):
            c = gold(c_init_of(subframe, slot, symbol, cell_id), 222)
            for t in (0, 1):
                tp = t + 109
                sr = 1 - 2 * c[2 * tp]
                sq = 1 - 2 * c[2 * tp + 1]
                y_i = gain_i * sr - gain_q * sq + rng.randint(-noise, noise)
                y_q = gain_i * sq + gain_q * sr + rng.randint(-noise, noise)
                buffer[nrs_word(slot, symbol, t, cell_id)] = (clip16(y_i), clip16(y_q))


def est_case(rng, vectors, kind, tags, cells, candidates):
    buffers = [random_buffer(rng, kind) for _ in range(3)]
    for cell_id, amplitude in cells:
        for buffer_index in (1, 2):
            add_cell(rng, buffers[buffer_index], tags[buffer_index], cell_id, amplitude, 8)

    vectors.append(vector(OP_RESET, re_payload(tags[0], 0, 0)))
    payload = 0b111 | (tags[0] << 8) | (tags[1] << 12) | (tags[2] << 16)
    vectors.append(vector(OP_SET, payload))

    # Lead with another tag, since the first RE after reset is never written
    lead = next(tag for tag in range(16) if tag not in tags)
    vectors.append(vector(OP_RE, re_payload(lead, 0, 0)))
    for buffer_index, tag in enumerate(tags):
        for word in range(WORDS):
            vectors.append(vector(OP_RE, re_payload(tag, word % 12, to_word(buffers[buffer_index][word]))))
    vectors.append(vector(OP_CHECK, 0b111 << 16))

    vectors.append(vector(OP_OCCASION))
    for word in range(36, WORDS):
        vectors.append(vector(OP_LANE, to_word(buffers[0][word])))
    rssi_value = rssi_linear(buffers[1:])
    vectors.append(vector(OP_RSSI, half_db(rssi_value)))
    for index, cell_id in enumerate(candidates):
        rsrp, rsrq = measure(buffers[1:], tags[1:], cell_id, rssi_value)
        vectors.append(vector(OP_MEASURE, cell_id | index << 16 | rsrp << 24 | rsrq << 32))
    vectors.append(vector(OP_OCCASION_END))


def est_vectors(rng, cases):
    vectors = []
    kinds = ["full", "small", "zero", "extreme", "scaled"]
    for case in range(cases):
        kind = kinds[case % len(kinds)] if case < 2 * len(kinds) else rng.choice(kinds)
        tags = rng.sample(range(16) if case % 3 == 2 else range(10), 3)
        cells = []
        if kind in ("scaled", "small") or case % 4 == 1:
            cells = [(rng.randrange(504), 2 ** rng.randint(2, 13)) for _ in range(rng.randint(1, 3))]
        candidates = [cell_id for cell_id, _ in cells]
        candidates += [rng.randrange(504) for _ in range(rng.randint(2, 6))]
        if case == 0:
            candidates += [0, 5, 6, 503, 511]
        est_case(rng, vectors, kind, tags, cells, candidates)
    vectors.append(vector(OP_END))
    return vectors


def db_vectors(rng):
    values = [0, 1, 2, 3, 7, 8, 15, 16, 17, 31, 2**35 - 1]
    for length in range(1, 36):
        base = 1 << (length - 1)
        values += [base, (base << 1) - 1]
        values += [base | rng.getrandbits(length - 1) if length > 1 else base for _ in range(20)]
        values += [base | (f << max(length - 5, 0)) >> max(5 - length, 0) for f in range(16)]
    values += [rng.getrandbits(35) for _ in range(2000)]
    vectors = []
    for value in values:
        vectors.append((value << 8) | half_db(value) | (int(value == 0) << 60))
    return vectors


def write(path, vectors):
    with open(path, "w", encoding="ascii") as handle:
        for item in vectors:
            handle.write(f"{item:016x}\n")
    print(f"gen_vectors: wrote {len(vectors)} vectors to {path}")


def main():
    parser = argparse.ArgumentParser(description="Write the vector files of the est unit tests.")
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=20, help="NRS measurement cases")
    parser.add_argument("--no-saturate", action="store_true", help="skip the RE_ERRORS saturation run")
    args = parser.parse_args()

    os.makedirs(args.outdir, exist_ok=True)
    rng = random.Random(args.seed)
    write(os.path.join(args.outdir, "capture.hex"), capture_vectors(rng, not args.no_saturate))
    write(os.path.join(args.outdir, "est.hex"), est_vectors(rng, args.cases))
    write(os.path.join(args.outdir, "db.hex"), db_vectors(rng))
    return 0


if __name__ == "__main__":
    sys.exit(main())
