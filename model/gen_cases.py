# Test case generator

import argparse
import cmath
import filecmp
import math
import os
import random
import sys
import tempfile
import time
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ncm_model as model

TESTS_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests")
CASE_FOLDERS = {
    model.BASE_REVISION: os.path.join(TESTS_FOLDER, "cases"),
    model.SINR_REVISION: os.path.join(TESTS_FOLDER, "cases_sinr"),
    model.CLAMP_REVISION: os.path.join(TESTS_FOLDER, "cases_m1"),
}
CASE_FILES = ("stream.hex", "setup.hex", "table.hex")
SUBCARRIER_SPACING = 15e3
TIMING_STEP_US = 1e6 / (256 * SUBCARRIER_SPACING)
SUBFRAMES_PER_FRAME = 10


@dataclass
class Cell:
    identity: int
    amplitude: float
    shift: int = 0
    tau_us: float = 0.0
    phase: float = 0.0
    nrs_amplitude: float = None
    nsss_gains: tuple = None


@dataclass
class Case:
    name: str
    seed: int
    cells: list
    noise_rms: float
    threshold: int = model.DEFAULT_THRESHOLD
    tags: tuple = (9, 1, 4)
    frames: int = 1
    faults: dict = field(default_factory=dict)
    quiet_nsss: set = field(default_factory=set)
    nsss_elements: dict = None
    nsss_energy: int = 0
    second_threshold: int = 0
    fixed_words: dict = field(default_factory=dict)
    sinr_targets: dict = field(default_factory=dict)


# Signal

def gaussian(rng):
    # Draw Box-Muller from uniforms only, so that every Python version gives the same stream
    radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    return radius * math.cos(2.0 * math.pi * rng.random())


def qpsk(rng, amplitude):
    scale = amplitude / math.sqrt(2.0)
    return complex(scale if rng.random() < 0.5 else -scale, scale if rng.random() < 0.5 else -scale)


def timing_rotation(cell, subcarrier):
    return cmath.exp(-2j * math.pi * subcarrier * SUBCARRIER_SPACING * cell.tau_us * 1e-6)


def nsss_sequence(cell):
    """d(n) of 36.211 10.2.7.2 for the cell's identity and cyclic shift"""
    u, q = model.nsss_indices(cell.identity)
    theta = 33.0 / 132.0 * cell.shift
    row = model.HADAMARD_ROWS[q]
    sequence = []
    for n in range(model.NSSS_LENGTH):
        n1 = n % model.NSSS_ROOT_LENGTH
        m = n % 128
        sign = -1.0 if model.parity(m & row) else 1.0
        sequence.append(sign * cmath.exp(-2j * math.pi * theta * n)
                        * cmath.exp(-1j * math.pi * u * n1 * (n1 + 1) / model.NSSS_ROOT_LENGTH))
    return sequence


def nrs_value(identity, subframe, slot, symbol, t):
    """r(m') of antenna port 0 at NRS t of the symbol"""
    sr, sq = model.nrs_signs(identity, subframe, slot, symbol)[t]
    return complex(sr, sq) / math.sqrt(2.0)


def nrs_amplitude(cell):
    return cell.amplitude if cell.nrs_amplitude is None else cell.nrs_amplitude


def nrs_positions(cells):
    positions = set()
    for cell in cells:
        for slot in (0, 1):
            for symbol in model.NRS_SYMBOLS:
                for t in range(2):
                    positions.add(model.nrs_word(slot, symbol, model.nrs_subcarrier(cell.identity, symbol, t)))
    return positions


def subframe_signal(case, subframe, rng):
    """168 complex REs of one subframe, noise included, before rounding"""
    values = [0j] * model.SUBFRAME_WORDS
    strongest = max(case.cells, key=lambda c: c.amplitude) if case.cells else None

    # NSSS of every cell in the NSSS subframe
    if subframe == case.tags[0]:
        occupied = set(range(model.NSSS_FIRST_WORD, model.SUBFRAME_WORDS))
        for cell in case.cells:
            gain = cell.amplitude * cmath.exp(1j * cell.phase)
            sequence = nsss_sequence(cell)
            for n in range(model.NSSS_LENGTH):
                k = n % model.SUBCARRIERS
                fade = 1.0 if cell.nsss_gains is None else cell.nsss_gains[k]
                values[model.NSSS_FIRST_WORD + n] += fade * gain * sequence[n] * timing_rotation(cell, k)

    # NRS of every cell elsewhere
    else:
        occupied = nrs_positions(case.cells)
        for cell in case.cells:
            gain = nrs_amplitude(cell) * cmath.exp(1j * cell.phase)
            for slot in (0, 1):
                for symbol in model.NRS_SYMBOLS:
                    for t in range(2):
                        k = model.nrs_subcarrier(cell.identity, symbol, t)
                        word = model.nrs_word(slot, symbol, k)
                        reference = nrs_value(cell.identity, subframe, slot, symbol, t)
                        values[word] += gain * reference * timing_rotation(cell, k)

    # Data of the strongest cell on the free REs
    if strongest is not None:
        for word in range(model.SUBFRAME_WORDS):
            if word not in occupied:
                values[word] += qpsk(rng, strongest.amplitude)

    # Noise
    quiet = case.quiet_nsss if subframe == case.tags[0] else set()
    for word in range(model.SUBFRAME_WORDS):
        noise = complex(gaussian(rng), gaussian(rng)) * case.noise_rms / math.sqrt(2.0)
        if word not in quiet:
            values[word] += noise

    # Fixed NSSS elements, zero and noise-free elsewhere
    if subframe == case.tags[0] and case.nsss_elements is not None:
        for n in range(model.NSSS_LENGTH):
            values[model.NSSS_FIRST_WORD + n] = case.nsss_elements.get(n, 0j)

    # Fixed words, over signal and noise
    for word, value in case.fixed_words.get(subframe, {}).items():
        values[word] = value
    return values


def nsss_energy(values):
    """E of identity 0 for the quantized NSSS subframe"""
    samples = [quantize(values[model.NSSS_FIRST_WORD + n]) for n in range(model.NSSS_LENGTH)]
    p_i, p_q = model.strip([s[0] for s in samples], [s[1] for s in samples], 0)
    return model.product_energy(p_i, p_q)


def scale_to_energy(values, target):
    """Scale a subframe until E of identity 0 lies between target and target + 8192"""
    gain = 1.0
    for _ in range(8):
        energy = nsss_energy([v * gain for v in values])
        if target <= energy < target + 8192:
            break
        gain *= math.sqrt((target + 4096) / energy)
    return [v * gain for v in values]


def quantize(value):
    return (model.saturate(model.round_half_away(value.real), 16),
            model.saturate(model.round_half_away(value.imag), 16))


# Stream

def subframe_res(subframe, values):
    """(subframe tag, subcarrier tag, re_i, re_q) in link order"""
    res = []
    for word, value in enumerate(values):
        re_i, re_q = quantize(value)
        res.append((subframe, word % model.SUBCARRIERS, re_i, re_q))
    return res


def apply_fault(res, fault):
    """Corrupt one subframe's REs as the fault names it"""
    kind, word = fault[0], fault[1]
    res = list(res)
    if kind == "tag":
        tag, subcarrier, re_i, re_q = res[word]
        res[word] = (tag, fault[2], re_i, re_q)
    elif kind == "skip":
        del res[word]
    elif kind == "extra":
        res.append(res[-1])
    return res


def build_stream(case):
    rng = random.Random(case.seed)
    stream = []
    for frame in range(case.frames):
        for subframe in range(SUBFRAMES_PER_FRAME):
            values = subframe_signal(case, subframe, rng)
            if subframe == case.tags[0] and case.nsss_energy:
                values = scale_to_energy(values, case.nsss_energy)
            res = subframe_res(subframe, values)
            for fault in case.faults.get((frame, subframe), ()):
                res = apply_fault(res, fault)
            stream += res
    return stream


# Cases

def spread_identities(rng, count):
    # Give every cell its own root u: cells that share a root leak into each other's identities
    roots = rng.sample(range(126), count)
    return [u + 126 * rng.randrange(4) for u in roots]


def case_no_cell():
    return Case("no_cell", seed=11, cells=[], noise_rms=1500.0)


def case_one_cell():
    cell = Cell(identity=287, amplitude=3000.0, shift=2, tau_us=1.3, phase=0.7)
    return Case("one_cell", seed=12, cells=[cell], noise_rms=300.0)


def case_many_cells():
    rng = random.Random(210)
    cells = [Cell(identity, amplitude=1000.0, shift=rng.randrange(4), tau_us=rng.uniform(-2.0, 2.0),
                  phase=rng.uniform(0.0, 2.0 * math.pi)) for identity in spread_identities(rng, 8)]
    return Case("many_cells", seed=210, cells=cells, noise_rms=100.0, threshold=64, tags=(9, 2, 7))


def case_offsets():
    cells = [
        Cell(identity=30, amplitude=2400.0, shift=0, tau_us=0.0, phase=0.3),
        Cell(identity=175, amplitude=2000.0, shift=1, tau_us=2.0, phase=2.1),
        Cell(identity=338, amplitude=1800.0, shift=3, tau_us=4.0, phase=4.0),
        Cell(identity=461, amplitude=1600.0, shift=2, tau_us=4.7, phase=5.5),
    ]
    return Case("offsets", seed=14, cells=cells, noise_rms=150.0, threshold=192, tags=(9, 0, 4), frames=2)


def case_bad_tags():
    cell = Cell(identity=77, amplitude=2500.0, shift=1, tau_us=-0.8, phase=1.9)
    faults = {
        (0, 9): [("tag", 70, 13), ("tag", 100, 13)],
        (1, 0): [("skip", 31)],
        (1, 2): [("extra", 0)],
        (1, 9): [("skip", 0)],
    }
    return Case("bad_tags", seed=15, cells=[cell], noise_rms=250.0, frames=3, faults=faults)


def case_ties():
    cells = []
    for u, amplitude, shift, tau_us, phase in ((40, 1500.0, 1, 0.5, 0.4), (95, 1400.0, 3, -1.0, 2.0),
                                               (12, 1300.0, 0, 2.0, 4.1)):
        for q in (0, 1):
            cells.append(Cell(u + 126 * q, amplitude, shift, tau_us, phase))

    # Keep noise off the elements where each pair cancels, so that every identity u + 126 ties with u
    quiet = {model.NSSS_FIRST_WORD + n for n in range(model.NSSS_LENGTH)
             if model.parity((n % 128) & model.HADAMARD_ROWS[1])}
    return Case("ties", seed=18, cells=cells, noise_rms=200.0, threshold=96, quiet_nsss=quiet)


def case_equal_peaks():
    # Elements 0 and 131 have P = 0 and a sign of +1 in every row, so every identity strips them alike
    elements = {0: complex(-3235, 2585), 131: complex(3493, -3996)}
    cell = Cell(identity=7, amplitude=2000.0, shift=0, tau_us=0.4, phase=1.2)
    return Case("equal_peaks", seed=19, cells=[cell], noise_rms=200.0, threshold=32, nsss_elements=elements,
                second_threshold=33)


def case_full_scale():
    # Bring 65535 * E just past 2^42, so that THRESHOLD * E >> 16 at THRESHOLD 65535 needs 27 bits while
    # its low 26 bits fall below most identities' peaks
    cell = Cell(identity=401, amplitude=9000.0, shift=1, tau_us=0.9, phase=2.6)
    return Case("full_scale", seed=20, cells=[cell], noise_rms=2500.0, nsss_energy=(1 << 26) + 4096,
                second_threshold=65535)


def case_many_cells_default():
    # Spread twelve cells over 13 dB, so that at the default THRESHOLD only the strongest pass
    rng = random.Random(222)
    cells = [Cell(identity, amplitude=round(3000.0 * 10 ** (-1.2 * rank / 20)), shift=rng.randrange(4),
                  tau_us=rng.uniform(-2.0, 2.0), phase=rng.uniform(0.0, 2.0 * math.pi))
             for rank, identity in enumerate(spread_identities(rng, 12))]
    return Case("many_cells_default", seed=222, cells=cells, noise_rms=150.0, tags=(9, 3, 6), second_threshold=192)


CASES = (case_no_cell, case_one_cell, case_many_cells, case_offsets, case_bad_tags, case_ties, case_equal_peaks,
         case_full_scale, case_many_cells_default)


def case_strong_cell():
    # Fade the strong cell's NSSS to three subcarriers, so that its sums need the largest block exponent while its
    # peak stays within 16 times that of the 40 weak cells and of the identities that their leakage lifts past a
    # low THRESHOLD. Ranking on each identity's own scale would then drop the strong cell from the full table.
    # Noise on the other subframes keeps the SINR codes inside the metal revision's clamp.
    rng = random.Random(23)
    fade = tuple(0.8 if k == 5 else 0.4 if k in (4, 6) else 0.0 for k in range(model.SUBCARRIERS))
    strong = Cell(identity=107, amplitude=32000.0, shift=0, tau_us=-0.06, phase=6.16, nsss_gains=fade)
    identities = [identity for identity in spread_identities(rng, 41) if identity % 126 != strong.identity % 126]
    cells = [strong] + [Cell(identity, amplitude=1500.0, shift=rng.randrange(4), tau_us=rng.uniform(-2.0, 2.0),
                             phase=rng.uniform(0.0, 2.0 * math.pi)) for identity in identities[:40]]
    quiet = {model.NSSS_FIRST_WORD + n for n in range(model.NSSS_LENGTH)}
    return Case("strong_cell", seed=23, cells=cells, noise_rms=1000.0, threshold=32, quiet_nsss=quiet)


def case_lone_full_scale():
    # Every NSSS RE at amplitude 32,000 and free of noise, whose subcarrier sums need the largest block exponent;
    # noise on the other subframes keeps the SINR code inside the metal revision's clamp
    cell = Cell(identity=107, amplitude=32000.0, shift=0, tau_us=-0.06, phase=6.16)
    quiet = {model.NSSS_FIRST_WORD + n for n in range(model.NSSS_LENGTH)}
    return Case("lone_full_scale", seed=23, cells=[cell], noise_rms=1000.0, quiet_nsss=quiet)


# The metal revision's folder is locked with its release, so later cases go to the other two folders
LATER_CASES = (case_strong_cell, case_lone_full_scale)


def case_sinr_snr():
    # Give each cell its own NRS subcarriers and its own NRS power, as after fading between the subframes
    noise_rms = 200.0
    cells = []
    for identity, snr_db, shift, tau_us in ((402, 0.0, 0, 0.6), (31, 5.0, 1, -1.1), (188, 10.0, 2, 1.8),
                                            (75, 15.0, 3, -0.4), (268, 20.0, 0, 1.2), (395, 30.0, 1, -1.6)):
        cells.append(Cell(identity, amplitude=2500.0, shift=shift, tau_us=tau_us, phase=0.2 + 1.3 * len(cells),
                          nrs_amplitude=noise_rms * 10 ** (snr_db / 20)))
    return Case("sinr_snr", seed=31, cells=cells, noise_rms=noise_rms, threshold=192, tags=(9, 3, 7))


def case_sinr_offsets():
    cells = [
        Cell(identity=42, amplitude=2000.0, shift=0, tau_us=-4.7, phase=0.9),
        Cell(identity=139, amplitude=2000.0, shift=1, tau_us=-2.5, phase=2.6),
        Cell(identity=230, amplitude=2000.0, shift=2, tau_us=0.0, phase=4.4),
        Cell(identity=363, amplitude=2000.0, shift=3, tau_us=2.5, phase=5.8),
        Cell(identity=472, amplitude=2000.0, shift=1, tau_us=4.7, phase=1.7),
    ]
    return Case("sinr_offsets", seed=33, cells=cells, noise_rms=2000.0 / 10 ** 0.75, threshold=256, tags=(9, 2, 5))


def case_sinr_cells():
    # Put twelve cells on the six NRS shifts, so that most share their NRS subcarriers
    rng = random.Random(243)
    cells = [Cell(identity, amplitude=1500.0, shift=rng.randrange(4), tau_us=rng.uniform(-2.0, 2.0),
                  phase=rng.uniform(0.0, 2.0 * math.pi)) for identity in spread_identities(rng, 12)]
    return Case("sinr_cells", seed=243, cells=cells, noise_rms=150.0, threshold=96, tags=(9, 5, 8))


def case_sinr_limits():
    # Send no noise, and no NRS for the second cell, so that both forced codes appear
    cells = [
        Cell(identity=101, amplitude=3000.0, shift=2, tau_us=1.1, phase=0.4),
        Cell(identity=416, amplitude=2500.0, shift=0, tau_us=-3.0, phase=3.3, nrs_amplitude=0.0),
    ]
    return Case("sinr_limits", seed=34, cells=cells, noise_rms=0.0)


# Slot 0 word of an NRS pair, by the turn r = conj(s_a) * s_b / 2 between its slots' signs. Slot 1 takes r times
# the word where r is +-j, which fits 16 bits, and the word itself where r is +-1, since -32768 has no negative
FULL_SCALE_WORDS = {1: complex(-32768, -32768), -1: complex(-32768, -32768), 1j: complex(-32768, 32767),
                    -1j: complex(32767, -32768)}


def case_sinr_full_scale():
    # Give the pairs whose slots have opposite signs -32768 in every part, so that h_b = -h_a at |h| = 65536,
    # and the others h_b = h_a, which keeps corr above 0
    cell = Cell(identity=9, amplitude=3000.0, shift=1, tau_us=0.6, phase=2.2)
    tags = (9, 1, 4)
    words = {}
    for subframe in tags[1:]:
        words[subframe] = {}
        for symbol in model.NRS_SYMBOLS:
            signs = [model.nrs_signs(cell.identity, subframe, slot, symbol) for slot in (0, 1)]
            for t in range(2):
                k = model.nrs_subcarrier(cell.identity, symbol, t)
                turn = complex(*signs[0][t]).conjugate() * complex(*signs[1][t]) / 2
                first = FULL_SCALE_WORDS[turn]
                words[subframe][model.nrs_word(0, symbol, k)] = first
                words[subframe][model.nrs_word(1, symbol, k)] = first * turn if turn.imag else first
    return Case("sinr_full_scale", seed=35, cells=[cell], noise_rms=300.0, tags=tags, fixed_words=words)


SINR_CASES = (case_sinr_snr, case_sinr_offsets, case_sinr_cells, case_sinr_limits, case_sinr_full_scale)


def pair_words(identity, tags, level, residual):
    """NRS words that give each of the cell's eight pairs h_a = 2*level and h_b = 2*(level + j*residual)"""
    words = {}
    for subframe in tags[1:]:
        words[subframe] = {}
        for symbol in model.NRS_SYMBOLS:
            signs = [model.nrs_signs(identity, subframe, slot, symbol) for slot in (0, 1)]
            for t in range(2):
                k = model.nrs_subcarrier(identity, symbol, t)
                words[subframe][model.nrs_word(0, symbol, k)] = level * complex(*signs[0][t])
                words[subframe][model.nrs_word(1, symbol, k)] = complex(level, residual) * complex(*signs[1][t])
    return words


def clamp_case(name, seed, tags, rows):
    # Build each cell's NRS pairs from a level and a residual, which gives RSRP_lin = 2 * level^2 and
    # NOISE_lin = residual^2 exactly. A row without a level keeps the cell's own NRS, noiseless.
    cells = []
    words = {subframe: {} for subframe in tags[1:]}
    targets = {}
    for identity, amplitude, shift, tau_us, pair, code in rows:
        cells.append(Cell(identity, amplitude, shift=shift, tau_us=tau_us, phase=0.5 + 0.9 * len(cells),
                          nrs_amplitude=0.0 if code == model.SINR_NO_POWER else None))
        if pair is not None:
            for subframe, values in pair_words(identity, tags, *pair).items():
                words[subframe].update(values)
        targets[identity] = code
    return Case(name, seed=seed, cells=cells, noise_rms=0.0, threshold=96, tags=tags, fixed_words=words,
                sinr_targets=targets)


def case_clamp_low():
    # Place codes below, at and just inside the lower bound, and a cell without NRS for -128
    rows = (
        (293, 3000.0, 3, 2.08, None, -128),
        (54, 2800.0, 0, -2.08, (4, 5515), -60),
        (121, 2600.0, 1, 0.5, (10, 1379), -40),
        (380, 2400.0, 3, -1.2, (30, 666), -24),
        (207, 2200.0, 2, 1.6, (30, 587), -23),
        (460, 2000.0, 3, -0.7, (30, 528), -22),
    )
    return clamp_case("clamp_low", seed=41, tags=(9, 2, 6), rows=rows)


def case_clamp_high():
    # Place codes just inside, at and above the upper bound, a mid-range code and the noiseless code
    rows = (
        (445, 3000.0, 3, -2.08, None, model.SINR_NO_NOISE),
        (12, 2800.0, 1, 2.08, (2000, 31), 39),
        (104, 2600.0, 3, 0.9, (2000, 28), 40),
        (315, 2400.0, 0, -1.5, (2000, 25), 41),
        (484, 2200.0, 2, 0.3, (3000, 8), 55),
        (263, 2000.0, 3, 1.2, (1000, 1379), 0),
    )
    return clamp_case("clamp_high", seed=42, tags=(9, 4, 7), rows=rows)


CLAMP_CASES = (case_clamp_low, case_clamp_high)


def revision_cases(revision):
    if revision == model.BASE_REVISION:
        return CASES + LATER_CASES
    if revision == model.SINR_REVISION:
        return CASES + SINR_CASES + LATER_CASES
    return CASES + SINR_CASES + CLAMP_CASES


# Expected results

@dataclass
class Result:
    stream: list
    capture: model.Capture
    status_after_stream: int
    table: list
    rssi: int
    status_after_occasion: int
    detections: list
    second_count: int = 0
    second_detections: list = field(default_factory=list)


def simulate(case):
    stream = build_stream(case)
    capture = model.Capture(tags=case.tags)
    for re in stream:
        capture.accept(*re)
    status_after_stream = capture.status()
    registers = {"THRESHOLD": case.threshold, "SUBFRAME_TAGS": tags_register(case.tags)}
    table, rssi, error = model.run_occasion(capture, registers)
    detections = [] if error else model.detect_all(capture.buffers[0], case.threshold)
    result = Result(stream, capture, status_after_stream, table, rssi if rssi is not None else 0,
                    capture.status(error=error), detections)

    # Second occasion on the same buffers
    if case.second_threshold and not error:
        registers["THRESHOLD"] = case.second_threshold
        second_table, _ = model.occasion(capture.buffers, registers)
        result.second_count = len(second_table)
        result.second_detections = model.detect_all(capture.buffers[0], case.second_threshold)
    return result


def tags_register(tags):
    return tags[0] | (tags[1] << 8) | (tags[2] << 16)


def write_case(folder, case, result, revision):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stream.hex"), "w") as out:
        for tag, subcarrier, re_i, re_q in result.stream:
            out.write("%010x\n" % ((tag << 36) | (subcarrier << 32) | model.pack_word(re_i, re_q)))
    setup = [
        len(result.stream),
        tags_register(case.tags),
        case.threshold,
        len(result.table),
        result.rssi,
        result.capture.re_errors,
        result.status_after_stream,
        result.status_after_occasion,
        case.second_threshold,
        result.second_count,
    ]
    with open(os.path.join(folder, "setup.hex"), "w") as out:
        out.writelines("%08x\n" % word for word in setup)
    with open(os.path.join(folder, "table.hex"), "w") as out:
        out.writelines("%08x\n" % word for word in model.table_words(result.table, revision))


# Case checks

class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def true_power_half_db(cell):
    return 2.0 * 20.0 * math.log10(nrs_amplitude(cell))


def true_sinr_db(case, cell):
    """NRS power over noise plus the NRS of the other cells on the same subcarriers"""
    interference = sum(nrs_amplitude(other) ** 2 for other in case.cells
                       if other is not cell and other.identity % 6 == cell.identity % 6)
    return 10.0 * math.log10(nrs_amplitude(cell) ** 2 / (case.noise_rms ** 2 + interference))


def normalized_peak(detection):
    return detection.peak * 65536 / detection.energy if detection.energy else 0.0


def summarize(case, result):
    """Print the case's statistics and check what it was built to show"""
    true_ids = {cell.identity for cell in case.cells}
    table_ids = [c.identity for c in result.table]
    detected = [d for d in result.detections if d.detected]
    print("  stream %d REs, RE_ERRORS %d, STATUS 0x%03x then 0x%03x, RSSI %d (%.1f dB)" % (
        len(result.stream), result.capture.re_errors, result.status_after_stream,
        result.status_after_occasion, result.rssi, result.rssi / 2.0))
    print("  detected %d, CAND_COUNT %d, true cells in table %d of %d" % (
        len(detected), len(result.table), len(true_ids & set(table_ids)), len(true_ids)))
    cells = {cell.identity: cell for cell in case.cells}
    for rank, c in enumerate(result.table[:6]):
        note = "cell" if c.identity in cells else "no cell"
        print("  #%-2d id %3d  peak %8d  bin %3d  frame %d  timing %3d  RSRP %3d  RSRQ %4d  SINR %4d  (%s)" % (
            rank, c.identity, c.peak, c.peak_bin, c.frame_position, c.timing, c.rsrp, c.rsrq, c.sinr, note))
    if len(result.table) > 6:
        print("  ... %d more" % (len(result.table) - 6))

    # Separation between the cells and the best identity without a cell
    if result.detections and true_ids:
        true_peaks = [normalized_peak(d) for d in result.detections if d.identity in true_ids]
        false_peaks = [normalized_peak(d) for d in result.detections if d.identity not in true_ids]
        print("  normalized peak (65536*M/E): cells %.0f to %.0f, best identity without a cell %.0f, ratio %.2f" % (
            min(true_peaks), max(true_peaks), max(false_peaks), min(true_peaks) / max(false_peaks)))
    CHECKS[case.name](case, result, cells)


def check_no_cell(case, result, cells):
    require(len(result.table) == 0, "noise alone gave %d candidates" % len(result.table))


def check_one_cell(case, result, cells):
    require(len(result.table) == 1, "expected one candidate, got %d" % len(result.table))
    check_cell_entry(result.table[0], cells[result.table[0].identity])


def check_many_cells(case, result, cells):
    detected = sum(d.detected for d in result.detections)
    require(detected > model.TABLE_SIZE, "only %d detected" % detected)
    leading = [c.identity for c in result.table[:len(cells)]]
    require(set(leading) == set(cells), "the cells do not lead the table")
    last_cell, first_other = result.table[len(cells) - 1], result.table[len(cells)]
    print("  cells take places 0 to %d; last cell peak %d, next entry (id %d) peak %d, ratio %.2f" % (
        len(cells) - 1, last_cell.peak, first_other.identity, first_other.peak, last_cell.peak / first_other.peak))
    require(last_cell.peak >= 1.25 * first_other.peak, "cells not clearly above the other identities")


def check_offsets(case, result, cells):
    require(len({identity % 6 for identity in cells}) == len(cells), "two cells share their NRS subcarriers")
    require({c.identity for c in result.table} == set(cells), "the table does not hold exactly the cells")
    for c in result.table:
        check_cell_entry(c, cells[c.identity])


def check_bad_tags(case, result, cells):
    require(result.capture.re_errors == 4, "RE_ERRORS %d, expected 4" % result.capture.re_errors)
    require(result.table and result.table[0].identity in cells, "the cell does not lead the table")
    check_cell_entry(result.table[0], cells[result.table[0].identity])


def check_ties(case, result, cells):
    ranked = sorted((d for d in result.detections if d.detected), key=lambda d: (-d.peak, d.identity))
    ties = 0
    for first, second in zip(ranked, ranked[1:]):
        if first.peak == second.peak:
            require(first.identity < second.identity, "tie not in rising identity order")
            ties += 1
    print("  equal-peak neighbours among the detected: %d" % ties)
    for first, second in zip(result.table[:len(cells)], result.table[1:len(cells)]):
        if first.identity + 126 == second.identity:
            require(first.peak == second.peak, "pair %d, %d does not tie" % (first.identity, second.identity))
    require({c.identity for c in result.table[:len(cells)]} == set(cells), "the cells do not lead the table")

    # Tie across the last place of the table
    require(len(ranked) > model.TABLE_SIZE, "table not full")
    kept, dropped = ranked[model.TABLE_SIZE - 1], ranked[model.TABLE_SIZE]
    require(kept.peak == dropped.peak, "no tie at the last place")
    require(result.table[-1].identity == kept.identity, "last place not taken by the lower identity")
    print("  last place: id %d kept, id %d dropped, both peak %d" % (kept.identity, dropped.identity, kept.peak))


def check_cell_entry(entry, cell):
    """Frame position, timing and RSRP of a detected cell against the truth"""
    expected_timing = cell.tau_us / TIMING_STEP_US
    rsrp_error = entry.rsrp / 2.0 - true_power_half_db(cell) / 2.0
    print("  id %3d: frame %d (sent %d), timing %3d (sent %.1f), RSRP %.1f dB, true %.1f dB, error %+.2f dB" % (
        entry.identity, entry.frame_position, cell.shift, entry.timing, expected_timing,
        entry.rsrp / 2.0, true_power_half_db(cell) / 2.0, rsrp_error))
    require(entry.frame_position == cell.shift, "id %d: frame position %d, sent %d" % (
        entry.identity, entry.frame_position, cell.shift))
    require(abs(entry.timing - expected_timing) <= 2.0, "id %d: timing %d, expected %.1f" % (
        entry.identity, entry.timing, expected_timing))
    require(abs(rsrp_error) <= 1.5, "id %d: RSRP error %.2f dB" % (entry.identity, rsrp_error))


def check_equal_peaks(case, result, cells):
    first = result.detections[0]
    require(all(d.detected and (d.peak, d.energy, d.peak_bin) == (first.peak, first.energy, first.peak_bin)
                for d in result.detections), "not every identity detected with the same peak")
    require([c.identity for c in result.table] == list(range(model.TABLE_SIZE)), "table not identities 0 to 31")

    # THRESHOLD * E within THRESHOLD above peak * 65536, so that any bit of E decides
    margin = case.second_threshold * first.energy - first.peak * 65536
    print("  every identity: peak %d, E %d; second THRESHOLD %d passes peak * 65536 by %d, CAND_COUNT %d" % (
        first.peak, first.energy, case.second_threshold, margin, result.second_count))
    require(0 <= margin < case.second_threshold, "second THRESHOLD not at the detection boundary")
    require(result.second_count == 0, "detections left at the second THRESHOLD")


def check_full_scale(case, result, cells):
    check_one_cell(case, result, cells)

    # Identities whose THRESHOLD * E >> 16 passes 2^26 by less than their peak
    wide = [d for d in result.second_detections
            if (case.second_threshold * d.energy) >> 16 >= 1 << 26
            and ((case.second_threshold * d.energy) >> 16) % (1 << 26) < d.peak]
    energies = [d.energy for d in result.second_detections]
    print("  E from 2^26 %+d to 2^26 %+d; at THRESHOLD %d, %d identities pass 2^26 by less than their peak" % (
        min(energies) - (1 << 26), max(energies) - (1 << 26), case.second_threshold, len(wide)))
    require(len(wide) >= 400, "too few identities just past 2^26")
    require(result.second_count == 0, "detections at the second THRESHOLD")


def check_many_cells_default(case, result, cells):
    require(result.table, "no candidate at the default THRESHOLD")
    require(all(c.identity in cells for c in result.table), "an identity without a cell passes the default THRESHOLD")
    second = [d.identity for d in result.second_detections if d.detected]
    print("  THRESHOLD %d keeps %d of %d cells and no other identity; THRESHOLD %d keeps %d cells, %d others" % (
        case.threshold, len(result.table), len(cells), case.second_threshold,
        sum(identity in cells for identity in second), sum(identity not in cells for identity in second)))
    require(all(identity in cells for identity in second), "an identity without a cell passes the second THRESHOLD")
    require(result.second_count > len(result.table), "the second THRESHOLD adds no cell")


def check_lone_full_scale(case, result, cells):
    check_one_cell(case, result, cells)
    detection = result.detections[case.cells[0].identity]
    s_i, s_q = model.subcarrier_sums(*model.strip(*model.nsss_samples(result.capture.buffers[0]), detection.identity))
    largest = max(abs((s + 2) >> 2) for s in s_i + s_q)
    print("  id %d: largest |(S(k) + 2) >> 2| %d, block exponent %d, normalized peak %.0f" % (
        detection.identity, largest, detection.shift, normalized_peak(detection)))
    require(largest > 2047 and detection.shift == 2, "the cell's sums fit 12 bits without a block exponent")
    require(abs(normalized_peak(detection) - 2110) < 50, "normalized peak far from a lone cell's")

    # Keep the SINR code where the metal revision's clamp leaves it alone
    entry = result.table[0]
    require(model.SINR_LOWEST <= entry.sinr <= model.SINR_HIGHEST, "SINR %d outside the clamp's range" % entry.sinr)
    require(model.table_words(result.table, model.SINR_REVISION) == model.table_words(result.table, model.CLAMP_REVISION),
            "the table words differ between the final and metal revisions")


def check_strong_cell(case, result, cells):
    strong = case.cells[0]
    detection = result.detections[strong.identity]
    s_i, s_q = model.subcarrier_sums(*model.strip(*model.nsss_samples(result.capture.buffers[0]), detection.identity))
    largest = max(abs((s + 2) >> 2) for s in s_i + s_q)
    shifts = [sum(d.shift == shift for d in result.detections) for shift in range(3)]
    detected = [d for d in result.detections if d.detected]
    print("  id %d: largest |(S(k) + 2) >> 2| %d, block exponent %d, peak %d, on the scale of e = 0 %d; "
          "identities at exponents 0, 1, 2: %d, %d, %d" % (
              detection.identity, largest, detection.shift, detection.peak, detection.scaled_peak, *shifts))
    require(largest > 2047 and detection.shift == 2, "the cell's sums fit 12 bits without a block exponent")
    require(detection.detected, "the strong cell is not detected")
    weak = sum(d.identity in cells for d in detected) - 1
    print("  detected %d identities, %d of them weak cells" % (len(detected), weak))
    require(weak > model.TABLE_SIZE, "only %d weak cells detected" % weak)

    # Ranked on each identity's own scale, the strong cell misses the table
    own_scale = sorted(detected, key=lambda d: (-d.peak, d.identity))
    place = own_scale.index(detection)
    print("  strong cell: place %d on the scale of e = 0, place %d on its own scale; table exponents %s" % (
        [c.identity for c in result.table].index(detection.identity), place,
        "".join(str(result.detections[c.identity].shift) for c in result.table)))
    require(place >= model.TABLE_SIZE, "the strong cell keeps its place on its own scale")
    require(result.table[0].identity == strong.identity, "the strong cell does not lead the table")
    require(len({result.detections[c.identity].shift for c in result.table}) > 1, "one exponent in the whole table")

    # Keep the SINR codes where the metal revision's clamp leaves them alone
    require(all(model.SINR_LOWEST <= c.sinr <= model.SINR_HIGHEST or c.sinr == model.SINR_NO_POWER
                for c in result.table), "a SINR code outside the clamp's range")
    require(model.table_words(result.table, model.SINR_REVISION) == model.table_words(result.table, model.CLAMP_REVISION),
            "the table words differ between the final and metal revisions")


# SINR checks

SINR_TOLERANCE_DB = 4


def check_sinr_entry(case, entry, cell):
    true_sinr = true_sinr_db(case, cell)
    print("  id %3d: SINR %4d dB, true %5.1f dB, error %+5.1f dB (RSRP_lin %d, NOISE_lin %d)" % (
        entry.identity, entry.sinr, true_sinr, entry.sinr - true_sinr, entry.rsrp_lin, entry.noise_lin))
    require(abs(entry.sinr - true_sinr) <= SINR_TOLERANCE_DB, "id %d: SINR error %.1f dB" % (
        entry.identity, entry.sinr - true_sinr))


def require_own_subcarriers(cells):
    require(len({identity % 6 for identity in cells}) == len(cells), "two cells share their NRS subcarriers")


def check_sinr_snr(case, result, cells):
    require_own_subcarriers(cells)
    require({c.identity for c in result.table} == set(cells), "the table does not hold exactly the cells")
    for c in sorted(result.table, key=lambda c: true_sinr_db(case, cells[c.identity])):
        check_sinr_entry(case, c, cells[c.identity])


def check_sinr_offsets(case, result, cells):
    require_own_subcarriers(cells)
    require({c.identity for c in result.table} == set(cells), "the table does not hold exactly the cells")
    for c in sorted(result.table, key=lambda c: cells[c.identity].tau_us):
        check_cell_entry(c, cells[c.identity])
        check_sinr_entry(case, c, cells[c.identity])


def check_sinr_cells(case, result, cells):
    require(len(result.table) == model.TABLE_SIZE, "table not full")
    shifts = [identity % 6 for identity in cells]
    measured = [c for c in result.table if c.identity in cells]
    print("  %d of %d cells in the table; SINR of the others %s" % (
        len(measured), len(cells), sorted(c.sinr for c in result.table if c.identity not in cells)))
    for c in measured:
        if shifts.count(c.identity % 6) == 1:
            check_sinr_entry(case, c, cells[c.identity])
        else:
            print("  id %3d: SINR %4d dB, true %5.1f dB with %d cells on its NRS subcarriers" % (
                c.identity, c.sinr, true_sinr_db(case, cells[c.identity]), shifts.count(c.identity % 6)))
    require(any(shifts.count(c.identity % 6) == 1 for c in measured), "no cell with its own NRS subcarriers")
    require(any(c.rsrp_lin == 0 and c.sinr == -128 for c in measured), "no cell with RSRP_lin 0")


def check_sinr_limits(case, result, cells):
    require({c.identity for c in result.table} == set(cells), "the table does not hold exactly the cells")
    for c in result.table:
        print("  id %3d: RSRP_lin %d, NOISE_lin %d, SINR %d" % (c.identity, c.rsrp_lin, c.noise_lin, c.sinr))
        if nrs_amplitude(cells[c.identity]):
            require(c.rsrp_lin > 0 and c.noise_lin == 0 and c.sinr == 127, "id %d: not 127" % c.identity)
        else:
            require(c.rsrp_lin == 0 and c.noise_lin == 0 and c.sinr == -128, "id %d: not -128" % c.identity)


def check_sinr_full_scale(case, result, cells):
    require({c.identity for c in result.table} == set(cells), "the table does not hold exactly the cell")
    entry = result.table[0]
    pairs = model.nrs_pairs(result.capture.buffers, case.tags, entry.identity)
    largest = max(part for pair in pairs for element in pair for part in element)
    residuals = [(a_i - b_i) ** 2 + (a_q - b_q) ** 2 for (a_i, a_q), (b_i, b_q) in pairs]
    largest_e = max(max(abs(a_i - b_i), abs(a_q - b_q)) for (a_i, a_q), (b_i, b_q) in pairs)
    corr = model.nrs_correlation(result.capture.buffers, case.tags, entry.identity)
    print("  id %3d: largest h part %d, largest e part %d, |e|^2 of the pairs %s" % (
        entry.identity, largest, largest_e, ["2^34" if r == 1 << 34 else r for r in residuals]))
    print("  corr %d, resid %d, RSRP_lin %d (code %d), NOISE_lin %d (code %d), SINR %d, RSRQ %d" % (
        corr, sum(residuals), entry.rsrp_lin, entry.rsrp, entry.noise_lin, model.half_db(entry.noise_lin),
        entry.sinr, entry.rsrq))
    require(largest == 1 << 16, "no descrambled part at +65536")
    require(largest_e == 1 << 17 and max(residuals) == 1 << 34, "no pair residual at full scale")
    require(any(residuals[n] == residuals[n + 4] == 1 << 34 for n in range(4)),
            "no pair at full scale in both buffers")
    require(entry.rsrp_lin > 0 and entry.noise_lin > 0, "SINR %d is a forced code" % entry.sinr)


# Clamp checks

def signed_byte(value):
    return model.sign_extend(value, 8)


def table_id_bytes(entry):
    """Bits [15:8] of CAND_ID as read, and of the table word that the sequencer writes"""
    read = signed_byte(model.cand_id_word(entry) >> 8)
    stored = signed_byte(((entry.timing & 31) << 3) | (entry.frame_position << 1) | (entry.identity >> 8))
    return read, stored


def outside_clamp(code):
    return not model.SINR_LOWEST <= code <= model.SINR_HIGHEST


def check_clamp(case, result, cells):
    measured = {c.identity: c for c in result.table if c.identity in cells}
    require(set(measured) == set(cells), "a cell is missing from the table")
    for identity, target in case.sinr_targets.items():
        c = measured[identity]
        field = model.sinr_field(c.sinr, model.CLAMP_REVISION)
        read, stored = table_id_bytes(c)
        print("  id %3d: RSRP_lin %d, NOISE_lin %d, SINR %4d, clamped %4d; CAND_ID bits 15:8 %4d read, %4d stored" % (
            identity, c.rsrp_lin, c.noise_lin, c.sinr, field, read, stored))
        require(c.sinr == target, "id %d: SINR %d, built for %d" % (identity, c.sinr, target))

    # Give the bench identity words that a clamp on the table or the read path would change
    require(any(outside_clamp(table_id_bytes(c)[0]) for c in measured.values()),
            "no CAND_ID read with bits 15:8 outside the clamp's range")
    require(any(outside_clamp(table_id_bytes(c)[1]) and table_id_bytes(c)[1] != model.SINR_NO_POWER
                for c in measured.values()), "no table word with bits 15:8 outside the clamp's range")


CHECKS = {
    "no_cell": check_no_cell,
    "one_cell": check_one_cell,
    "many_cells": check_many_cells,
    "offsets": check_offsets,
    "bad_tags": check_bad_tags,
    "ties": check_ties,
    "equal_peaks": check_equal_peaks,
    "full_scale": check_full_scale,
    "many_cells_default": check_many_cells_default,
    "strong_cell": check_strong_cell,
    "lone_full_scale": check_lone_full_scale,
    "sinr_snr": check_sinr_snr,
    "sinr_offsets": check_sinr_offsets,
    "sinr_cells": check_sinr_cells,
    "sinr_limits": check_sinr_limits,
    "sinr_full_scale": check_sinr_full_scale,
    "clamp_low": check_clamp,
    "clamp_high": check_clamp,
}


# Threshold study

STUDY_SEED = 500
STUDY_DRAWS = 20
STUDY_ROWS = ((1, 20.0), (1, 0.0), (4, 20.0), (8, 20.0), (16, 20.0), (40, 20.0))


def study_draw(rng, count, snr_db):
    """Normalized peaks of the cells, and the largest of the other identities, for one NSSS subframe"""
    cells = [Cell(identity, amplitude=1000.0, shift=rng.randrange(4), tau_us=rng.uniform(-2.0, 2.0),
                  phase=rng.uniform(0.0, 2.0 * math.pi)) for identity in spread_identities(rng, count)]
    noise_rms = 1000.0 * math.sqrt(count / 10 ** (snr_db / 10))
    case = Case("study", seed=rng.randrange(1 << 30), cells=cells, noise_rms=noise_rms)
    values = subframe_signal(case, case.tags[0], random.Random(case.seed))
    buffer0 = [model.pack_word(*quantize(v)) for v in values]
    identities = {cell.identity for cell in cells}
    detections = model.detect_all(buffer0, model.DEFAULT_THRESHOLD)
    return ([normalized_peak(d) for d in detections if d.identity in identities],
            max(normalized_peak(d) for d in detections if d.identity not in identities))


def threshold_study(seed, draws):
    """Print the range of THRESHOLD that keeps every cell and no other identity, by number of cells"""
    rng = random.Random(seed)
    print("cells  SNR dB  lowest cell  median cell  highest other  draws separated  THRESHOLD      "
          "cells above %d" % model.DEFAULT_THRESHOLD)
    for count, snr_db in STUDY_ROWS:
        started = time.time()
        draws_peaks = [study_draw(rng, count, snr_db) for _ in range(draws)]
        cell_peaks = sorted(peak for cells, other in draws_peaks for peak in cells)
        highest_other = max(other for cells, other in draws_peaks)
        separated = sum(min(cells) > other for cells, other in draws_peaks)
        above_default = sum(peak > model.DEFAULT_THRESHOLD for peak in cell_peaks)
        if cell_peaks[0] > highest_other:
            span = "%d to %d" % (math.ceil(highest_other), math.ceil(cell_peaks[0]) - 1)
        else:
            span = "none"
        print("%5d  %6.0f  %11.0f  %11.0f  %13.0f  %9d of %-3d  %-13s  %d of %d   (%.1f s)" % (
            count, snr_db, cell_peaks[0], cell_peaks[len(cell_peaks) // 2], highest_other, separated, draws, span,
            above_default, len(cell_peaks), time.time() - started))


# Main

def generate(folders):
    """Write every case of the revisions in folders, a map from revision to folder"""
    makers = []
    for revision in folders:
        makers += [make_case for make_case in revision_cases(revision) if make_case not in makers]
    failures = 0
    for make_case in makers:
        case = make_case()
        started = time.time()
        print("%s: %d cells, THRESHOLD %d, tags %s" % (case.name, len(case.cells), case.threshold, case.tags))
        result = simulate(case)
        for revision, folder in folders.items():
            if make_case in revision_cases(revision):
                write_case(os.path.join(folder, case.name), case, result, revision)
        try:
            summarize(case, result)
            print("  written in %.1f s" % (time.time() - started))
        except CaseError as error:
            print("  FAILED: %s" % error)
            failures += 1
    return failures


def compare(generated, committed):
    """Count the case files of generated that differ from those of committed, both maps from revision to folder"""
    differences = 0
    for revision in generated:
        for make_case in revision_cases(revision):
            name = make_case().name
            for file_name in CASE_FILES:
                new = os.path.join(generated[revision], name, file_name)
                old = os.path.join(committed[revision], name, file_name)
                if not os.path.exists(old) or not filecmp.cmp(new, old, shallow=False):
                    print("differs: %s" % os.path.relpath(old, TESTS_FOLDER))
                    differences += 1
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the reference model.")
    parser.add_argument("--revision", choices=model.REVISIONS + ("all",), default="all",
                        help="base writes tests/cases, ncm_sinr tests/cases_sinr, ncm_sinr_m1 tests/cases_m1, "
                             "all every one (default)")
    parser.add_argument("--check", action="store_true", help="regenerate and compare with the case folders")
    parser.add_argument("--output", help="folder for the cases of a single revision")
    parser.add_argument("--threshold-study", action="store_true",
                        help="print the THRESHOLD that separates cells from other identities")
    parser.add_argument("--seed", type=int, default=STUDY_SEED, help="seed of the threshold study")
    parser.add_argument("--draws", type=int, default=STUDY_DRAWS, help="draws per row of the threshold study")
    arguments = parser.parse_args()
    started = time.time()
    if arguments.threshold_study:
        threshold_study(arguments.seed, arguments.draws)
        return 0

    # Pick the folders
    revisions = model.REVISIONS if arguments.revision == "all" else (arguments.revision,)
    if arguments.output and len(revisions) > 1:
        parser.error("--output needs a single --revision")
    folders = {revision: arguments.output or CASE_FOLDERS[revision] for revision in revisions}
    count = len({make_case for revision in revisions for make_case in revision_cases(revision)})

    # Compare with the committed cases
    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            generated = {revision: os.path.join(scratch, revision) for revision in revisions}
            failures = generate(generated)
            differences = compare(generated, folders)
        print("%d cases, %d case files differ, %d case checks failed (%.1f s)" % (
            count, differences, failures, time.time() - started))
        return 1 if differences or failures else 0

    failures = generate(folders)
    print("%d cases written, %d case checks failed (%.1f s)" % (count, failures, time.time() - started))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
