# Reference model self-test

import cmath
import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import ncm_model as model


# Helpers

def float_dft(x_i, x_q, f):
    return sum(complex(x_i[k], x_q[k]) * cmath.exp(-2j * math.pi * f * k / model.FFT_SIZE)
               for k in range(model.FFT_SIZE) if x_i[k] or x_q[k])


def random_fft_input(rng, length, limit):
    x_i = [rng.randint(-limit, limit) for _ in range(length)] + [0] * (model.FFT_SIZE - length)
    x_q = [rng.randint(-limit, limit) for _ in range(length)] + [0] * (model.FFT_SIZE - length)
    return x_i, x_q


def fft_error_bound(x_i, x_q):
    """L2 bound of the fixed-point error: four passes of rounding plus twiddle error"""
    norm = math.sqrt(sum(a * a for a in x_i) + sum(b * b for b in x_q))
    return 4 * math.sqrt(model.FFT_SIZE) * math.sqrt(0.5) + 4 * 1.8e-4 * norm


def subframe_words(values):
    return [model.pack_word(*gen_cases.quantize(v)) for v in values]


def feed_subframe(capture, tag, skip=None):
    for word in range(model.SUBFRAME_WORDS):
        if word != skip:
            capture.accept(tag, word % 12, word, -word)


# FFT

def test_fft_matches_dft():
    rng = random.Random(1)
    for trial in range(20):
        length, limit = (12, 2047) if trial % 2 else (256, 511)
        x_i, x_q = random_fft_input(rng, length, limit)
        out_i, out_q = model.fft256(x_i, x_q)
        worst = 0.0
        for f in range(model.FFT_SIZE):
            position = model.DIGIT_REVERSE[f]
            error = abs(complex(out_i[position], out_q[position]) - float_dft(x_i, x_q, f) / 16)
            worst = max(worst, error)
        # A rounding of at most half an LSB per part and pass, grown at most 2x per later pass
        assert worst <= math.sqrt(0.5) * 15 + 0.5, "bin error %.2f" % worst


def test_fft_parseval():
    rng = random.Random(2)
    for trial in range(20):
        length, limit = (12, 2047) if trial % 2 else (256, 511)
        x_i, x_q = random_fft_input(rng, length, limit)
        power_in = sum(a * a for a in x_i) + sum(b * b for b in x_q)
        power_out = sum(model.bin_magnitudes(*model.fft256(x_i, x_q)))
        assert abs(math.sqrt(power_out) - math.sqrt(power_in)) <= fft_error_bound(x_i, x_q), \
            "output power %d, input power %d" % (power_out, power_in)


def test_fft_single_tone():
    for tone in (0, 1, 37, 64, 200):
        x_i = [round(200 * math.cos(2 * math.pi * tone * k / 256)) for k in range(256)]
        x_q = [round(200 * math.sin(2 * math.pi * tone * k / 256)) for k in range(256)]
        magnitudes = model.bin_magnitudes(*model.fft256(x_i, x_q))
        assert model.find_peak(magnitudes)[1] == tone


def test_digit_reverse():
    assert model.digit_reverse4(1) == 64
    assert model.digit_reverse4(0b00011011) == 0b11100100
    assert sorted(model.DIGIT_REVERSE) == list(range(256))


def test_twiddle_and_root_tables():
    assert model.TWIDDLES[0] == (4096, 0)
    assert model.TWIDDLES[64] == (0, -4096)
    assert model.TWIDDLES[32] == (2896, -2896)
    assert model.ROOT_TABLE[0] == (2047, 0)
    assert model.round_half_away(2.5) == 3 and model.round_half_away(-2.5) == -3

    # Keep every table value clear of a rounding tie, so that libm differences cannot move it
    for t in range(256):
        for value in (4096 * math.cos(2 * math.pi * t / 256), 4096 * math.sin(2 * math.pi * t / 256)):
            assert abs(abs(value) % 1 - 0.5) > 1e-6
    for phase in range(131):
        for value in (2047 * math.cos(2 * math.pi * phase / 131), 2047 * math.sin(2 * math.pi * phase / 131)):
            assert abs(abs(value) % 1 - 0.5) > 1e-6


# NSSS detection

def test_nsss_bin_follows_shift():
    for identity in (0, 130, 300, 503):
        for shift in range(4):
            cell = gen_cases.Cell(identity, amplitude=3000.0, shift=shift)
            sequence = gen_cases.nsss_sequence(cell)
            y = [gen_cases.quantize(cell.amplitude * d) for d in sequence]
            detection = model.detect([v[0] for v in y], [v[1] for v in y], identity, model.DEFAULT_THRESHOLD)
            assert detection.detected
            assert detection.peak_bin == (256 - 64 * shift) % 256, "id %d shift %d bin %d" % (
                identity, shift, detection.peak_bin)
            assert model.frame_timing(detection.peak_bin) == (shift, 0)


def test_nsss_timing_offset():
    cell = gen_cases.Cell(200, amplitude=3000.0, shift=1, tau_us=3.0)
    sequence = gen_cases.nsss_sequence(cell)
    y = [gen_cases.quantize(cell.amplitude * d * gen_cases.timing_rotation(cell, n % 12))
         for n, d in enumerate(sequence)]
    detection = model.detect([v[0] for v in y], [v[1] for v in y], 200, model.DEFAULT_THRESHOLD)
    frame_position, timing = model.frame_timing(detection.peak_bin)
    assert frame_position == 1
    assert abs(timing - 3.0 / gen_cases.TIMING_STEP_US) <= 1


def test_no_signal_not_detected():
    zeros = [0] * model.NSSS_LENGTH
    detection = model.detect(zeros, zeros, 5, model.DEFAULT_THRESHOLD)
    assert detection.energy == 0 and not detection.detected


def lone_cell_samples(cell):
    """Quantized NSSS of one cell without noise"""
    case = gen_cases.Case("lone", seed=1, cells=[cell], noise_rms=0.0)
    values = gen_cases.subframe_signal(case, case.tags[0], random.Random(case.seed))
    y = [gen_cases.quantize(values[model.NSSS_FIRST_WORD + n]) for n in range(model.NSSS_LENGTH)]
    return [v[0] for v in y], [v[1] for v in y]


def test_block_exponent_edges():
    # Take the smallest shift at which no sum clips, on either side and in either part
    for largest, shift in ((8189, 0), (8190, 1), (-8194, 0), (-8195, 1), (16379, 1), (16380, 2),
                           (-16388, 1), (-16389, 2), (22528, 2), (-22528, 2)):
        sums = [0] * 11 + [largest]
        assert model.block_exponent(sums, [0] * 12) == shift, "sum %d" % largest
        assert model.block_exponent([0] * 12, sums) == shift, "sum %d in Q" % largest
        x_i, _ = model.fft_input(sums, [0] * 12, shift)
        assert x_i[11] == (largest + (2 << shift)) >> (2 + shift)

    # Keep the input of sums that fit as it was
    rng = random.Random(5)
    for _ in range(200):
        s_i = [rng.randint(-8194, 8189) for _ in range(12)]
        s_q = [rng.randint(-8194, 8189) for _ in range(12)]
        assert model.block_exponent(s_i, s_q) == 0
        x_i, x_q = model.fft_input(s_i, s_q, 0)
        assert x_i[:12] == [(s + 2) >> 2 for s in s_i] and x_q[:12] == [(s + 2) >> 2 for s in s_q]


def test_lone_cell_metric_over_amplitude():
    rng = random.Random(6)
    for amplitude in (1000, 4000, 8000, 11900, 12500, 16000, 24000, 32000):
        metrics = []
        for _ in range(12):
            cell = gen_cases.Cell(rng.randrange(504), float(amplitude), shift=rng.randrange(4),
                                  tau_us=rng.uniform(-2.0, 2.0), phase=rng.uniform(0.0, 2.0 * math.pi))
            detection = model.detect(*lone_cell_samples(cell), cell.identity, model.DEFAULT_THRESHOLD)
            metrics.append(detection.peak * 65536 / detection.energy)
            assert detection.detected, "id %d at %d missed" % (cell.identity, amplitude)
            assert model.frame_timing(detection.peak_bin)[0] == cell.shift
        print("      amplitude %5d: metric %.0f to %.0f" % (amplitude, min(metrics), max(metrics)))
        assert all(abs(metric - 2110) < 130 for metric in metrics), "amplitude %d: %.0f to %.0f" % (
            amplitude, min(metrics), max(metrics))


def test_strong_lone_cell():
    # Every NSSS RE at amplitude 32,000: every sum needs the largest shift
    cell = gen_cases.Cell(107, amplitude=32000.0, shift=0, tau_us=-0.06, phase=6.16)
    detection = model.detect(*lone_cell_samples(cell), 107, model.DEFAULT_THRESHOLD)
    metric = detection.peak * 65536 / detection.energy
    print("      id 107: shift %d, peak %d, E >> 2s %d, metric %.0f, bin %d" % (
        detection.shift, detection.peak, detection.energy, metric, detection.peak_bin))
    assert detection.detected and detection.shift == 2
    assert abs(metric - 2110) < 50
    assert model.frame_timing(detection.peak_bin) == (0, 0)


def test_frame_timing():
    assert model.frame_timing(0) == (0, 0)
    assert model.frame_timing(32) == (0, -32)
    assert model.frame_timing(33) == (3, 31)
    assert model.frame_timing(192) == (1, 0)


def test_candidate_order():
    detections = [model.Detection(i, True, 1000 - (i % 40), 0, 1) for i in range(100)]
    detections[3] = model.Detection(3, False, 5000, 0, 1)
    table = model.select_candidates(detections)
    assert len(table) == 32
    assert [d.identity for d in table[:3]] == [0, 40, 80]
    assert all(d.identity != 3 for d in table)
    assert all((a.peak, -a.identity) > (b.peak, -b.identity) for a, b in zip(table, table[1:]))

    # Rank on the scale of exponent 0: 300 at e = 2 counts as 4800, and 1200 at e = 1 ties with it
    detections = [model.Detection(i, True, 4000 - i, 0, 1) for i in range(40)]
    detections[39] = model.Detection(39, True, 300, 0, 1, shift=2)
    detections[38] = model.Detection(38, True, 1200, 0, 1, shift=1)
    detections[37] = model.Detection(37, True, 1200, 0, 1, shift=0)
    table = model.select_candidates(detections)
    assert [d.identity for d in table[:2]] == [38, 39]
    assert all(d.identity != 37 for d in table)
    occasion_peaks = [d.scaled_peak for d in table]
    assert occasion_peaks[:2] == [4800, 4800] and occasion_peaks == sorted(occasion_peaks, reverse=True)


# Gold sequence and NRS

def test_gold_jump_ahead():
    rng = random.Random(3)
    for _ in range(40):
        identity = rng.randrange(504)
        c_init = model.nrs_c_init(identity, rng.randrange(10), rng.randrange(2), rng.choice((5, 6)))
        serial = model.gold_serial(c_init, model.NRS_FIRST_BIT + model.NRS_BITS)
        assert serial[model.NRS_FIRST_BIT:] == model.nrs_gold_bits(c_init)


def test_gold_serial_start():
    # Check c_init 0, where x2 stays 0 and c follows x1 alone
    x1 = [1] + [0] * 30
    for k in range(model.GOLD_OFFSET + 222):
        x1.append(x1[k + 3] ^ x1[k])
    assert model.gold_serial(0, 4) == x1[model.GOLD_OFFSET:model.GOLD_OFFSET + 4]
    assert model.nrs_gold_bits(0) == x1[model.GOLD_OFFSET + 218:model.GOLD_OFFSET + 222]


def test_nrs_power_noise_free():
    identity, amplitude = 333, 1500.0
    tags = (9, 1, 4)
    cell = gen_cases.Cell(identity, amplitude, tau_us=4.7, phase=1.0)
    buffers = [[0] * model.SUBFRAME_WORDS for _ in range(3)]
    for b in (1, 2):
        values = [0j] * model.SUBFRAME_WORDS
        for slot in (0, 1):
            for symbol in model.NRS_SYMBOLS:
                for t in range(2):
                    k = model.nrs_subcarrier(identity, symbol, t)
                    values[model.nrs_word(slot, symbol, k)] = (
                        amplitude * cmath.exp(1j * cell.phase) * gen_cases.timing_rotation(cell, k)
                        * gen_cases.nrs_value(identity, tags[b], slot, symbol, t))
        buffers[b] = subframe_words(values)
    rsrp = model.rsrp_linear(model.nrs_correlation(buffers, tags, identity))
    assert abs(rsrp / amplitude ** 2 - 1) < 0.01, "RSRP_lin %d for %.0f" % (rsrp, amplitude ** 2)
    assert model.rssi_linear(buffers) == sum(
        model.unpack_word(w)[0] ** 2 + model.unpack_word(w)[1] ** 2 for b in (1, 2) for w in buffers[b]) >> 3


# NRSRP of a lone cell 10 dB over white noise: RMS error (dB) and share of draws more than 1.5 dB off, over
# NRSRP_DRAWS draws, each held to a range that another seed also meets
NRSRP_DRAWS = 20000
NRSRP_SNR_DB = 10.0
NRSRP_DEVIATION_DB = (0.50, 0.60)
NRSRP_OUTLIERS = (0.005, 0.012)


def nrsrp_errors(rng, draws, snr_db):
    errors = []
    for _ in range(draws):
        identity = rng.randrange(model.IDENTITIES)
        tags = (9, rng.randrange(10), rng.randrange(10))

        # Spread the level over four octaves, so that every step of D is crossed
        amplitude = 256.0 * 2 ** (4 * rng.random())
        cell = gen_cases.Cell(identity, amplitude, tau_us=rng.uniform(-4.7, 4.7), phase=rng.uniform(0, 2 * math.pi))
        buffers = nrs_draw(rng, [cell], amplitude / 10 ** (snr_db / 20), tags)
        rsrp_lin = model.rsrp_linear(model.nrs_correlation(buffers, tags, identity))
        errors.append(model.half_db(rsrp_lin) / 2.0 - 20 * math.log10(amplitude))
    return errors


def test_nrsrp_accuracy():
    errors = nrsrp_errors(random.Random(11), NRSRP_DRAWS, NRSRP_SNR_DB)
    deviation = math.sqrt(sum(e * e for e in errors) / len(errors))
    outliers = sum(abs(e) > 1.5 for e in errors) / len(errors)
    print("      %d draws: mean %+.2f dB, deviation %.3f dB, %.2f%% beyond 1.5 dB, error %+.2f to %+.2f dB" % (
        len(errors), sum(errors) / len(errors), deviation, 100 * outliers, min(errors), max(errors)))
    assert NRSRP_DEVIATION_DB[0] <= deviation <= NRSRP_DEVIATION_DB[1], "deviation %.3f dB" % deviation
    assert NRSRP_OUTLIERS[0] <= outliers <= NRSRP_OUTLIERS[1], "%.2f%% beyond 1.5 dB" % (100 * outliers)


def test_half_db():
    assert model.half_db(0) == 0
    assert model.half_db(1) == 0
    assert model.half_db(2) == 6
    assert model.half_db(1024) == 60

    # Check the truncated mantissa and the rounding of the code together
    rng = random.Random(4)
    samples = list(range(1, 70000)) + [rng.randrange(1, 1 << 38) for _ in range(20000)]
    errors = [model.half_db(x) - 20 * math.log10(x) for x in samples]
    assert max(errors) <= 0.75 and min(errors) >= -1.25, "D(x) error %.2f to %.2f" % (min(errors), max(errors))
    assert abs(sum(errors) / len(errors)) <= 0.4


def test_rsrq_code():
    assert model.rsrq_code(0, 1000) == -128
    assert model.rsrq_code(1000, 0) == -128
    assert model.rsrq_code(1000, 12000) == model.half_db(1000) - model.half_db(12000)
    assert model.rsrq_code(1 << 33, 1) == 127


def test_register_words():
    entry = model.Candidate(identity=300, peak=(1 << 30) - 1, peak_bin=0, frame_position=3, timing=-32,
                            rsrp_lin=0, rsrp=200, rsrq=-20, noise_lin=0, sinr=-7)
    words = model.table_words([entry])
    assert words[:3] == [0x0020312C, 0x3FFFFFFF, 0x00EC00C8]
    assert len(words) == 96 and not any(words[3:])
    words = model.table_words([entry], model.SINR_REVISION)
    assert words[:3] == [0x0020312C, 0x3FFFFFFF, 0x00ECF9C8]
    assert len(words) == 96 and not any(words[3:])
    words = model.table_words([entry], model.CLAMP_REVISION)
    assert words[:3] == [0x0020312C, 0x3FFFFFFF, 0x00ECF9C8]
    assert len(words) == 96 and not any(words[3:])

    # Clamp the SINR byte alone, never the identity word's bits 15:8
    for sinr, byte in ((127, 0x28), (41, 0x28), (-24, 0xE9), (-102, 0xE9), (-128, 0x80)):
        entry.sinr = sinr
        assert model.table_words([entry], model.CLAMP_REVISION)[:3] == [0x0020312C, 0x3FFFFFFF, 0x00EC00C8 | byte << 8]


# NRS SINR

def nrs_energy(buffers, tags, identity):
    """E: the energy of the sixteen NRS words of the pairs"""
    energy = 0
    for b in (1, 2):
        for slot in (0, 1):
            for symbol in model.NRS_SYMBOLS:
                for t in range(2):
                    word = buffers[b][model.nrs_word(slot, symbol, model.nrs_subcarrier(identity, symbol, t))]
                    y_i, y_q = model.unpack_word(word)
                    energy += y_i * y_i + y_q * y_q
    return energy


def check_noise_identity(buffers, tags, identity):
    corr = model.nrs_correlation(buffers, tags, identity)
    resid = model.nrs_residual(buffers, tags, identity)
    energy = nrs_energy(buffers, tags, identity)
    assert resid == 2 * energy - 2 * corr, "id %d: resid %d, E %d, corr %d" % (identity, resid, energy, corr)
    assert (energy - corr) >> 4 == resid >> 5 == model.noise_linear(resid)
    assert 0 <= resid < 1 << 39 and -(1 << 37) <= corr < 1 << 37


def random_word(rng):
    extremes = (-32768, -32767, -1, 0, 1, 32767)
    if rng.random() < 0.3:
        return model.pack_word(rng.choice(extremes), rng.choice(extremes))
    return model.pack_word(rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def test_noise_identity_random():
    rng = random.Random(7)
    for _ in range(300):
        tags = (9, rng.randrange(10), rng.randrange(10))
        buffers = [None] + [[random_word(rng) for _ in range(model.SUBFRAME_WORDS)] for _ in range(2)]
        for identity in rng.sample(range(model.IDENTITIES), 6):
            check_noise_identity(buffers, tags, identity)

    # Drive every NRS word to full scale, where the residual is largest
    for identity in range(6):
        for word in (model.pack_word(-32768, -32768), model.pack_word(-32768, 32767)):
            buffers = [None, [word] * model.SUBFRAME_WORDS, [word] * model.SUBFRAME_WORDS]
            check_noise_identity(buffers, (9, 1, 4), identity)


def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines]


def case_buffers(folder):
    """Buffers, tags and setup words after a case's stream"""
    setup = read_hex(os.path.join(folder, "setup.hex"))
    tags = model.subframe_tags(setup[1])
    capture = model.Capture(tags=tags)
    for word in read_hex(os.path.join(folder, "stream.hex")):
        capture.accept(word >> 36, (word >> 32) & 15, model.sign_extend(word, 16), model.sign_extend(word >> 16, 16))
    return capture.buffers, tags, setup


def test_sinr_cases():
    names = sorted(os.listdir(gen_cases.CASE_FOLDERS[model.SINR_REVISION]))
    assert names == sorted(make_case().name for make_case in gen_cases.revision_cases(model.SINR_REVISION))
    for name in names:
        folder = os.path.join(gen_cases.CASE_FOLDERS[model.SINR_REVISION], name)
        buffers, tags, setup = case_buffers(folder)
        for identity in range(model.IDENTITIES):
            check_noise_identity(buffers, tags, identity)

        # Compare the SINR byte with the model, and every other bit with the base revision's case
        table = read_hex(os.path.join(folder, "table.hex"))
        base_folder = os.path.join(gen_cases.CASE_FOLDERS[model.BASE_REVISION], name)
        if os.path.isdir(base_folder):
            base_table = read_hex(os.path.join(base_folder, "table.hex"))
            assert [w & ~0xFF00 if i % 3 == 2 else w for i, w in enumerate(table)] == base_table, name
            assert read_hex(os.path.join(base_folder, "setup.hex")) == setup, name
        for i in range(setup[3]):
            identity = table[3 * i] & 0x1FF
            rsrp_lin = model.rsrp_linear(model.nrs_correlation(buffers, tags, identity))
            noise_lin = model.noise_linear(model.nrs_residual(buffers, tags, identity))
            assert model.sign_extend(table[3 * i + 2] >> 8, 8) == model.sinr_code(rsrp_lin, noise_lin), name
        assert not any(table[3 * setup[3]:]), name


def test_clamp_code():
    assert model.clamp_sinr(model.SINR_NO_POWER) == -128
    assert model.clamp_sinr(model.SINR_NO_NOISE) == 40
    for code in range(-127, 128):
        expected = -23 if code < -23 else 40 if code > 40 else code
        assert model.clamp_sinr(code) == expected, code
    for code in range(-128, 128):
        assert model.sinr_field(code, model.BASE_REVISION) == 0
        assert model.sinr_field(code, model.SINR_REVISION) == code


def test_clamp_cases():
    folders = gen_cases.CASE_FOLDERS
    names = sorted(os.listdir(folders[model.CLAMP_REVISION]))
    assert names == sorted(make_case().name for make_case in gen_cases.revision_cases(model.CLAMP_REVISION))
    fields = set()
    for name in names:
        folder = os.path.join(folders[model.CLAMP_REVISION], name)
        buffers, tags, setup = case_buffers(folder)
        table = read_hex(os.path.join(folder, "table.hex"))

        # Match the final revision's case in every bit but a clamped SINR byte
        final_folder = os.path.join(folders[model.SINR_REVISION], name)
        if os.path.isdir(final_folder):
            final_table = read_hex(os.path.join(final_folder, "table.hex"))
            for i, (word, final_word) in enumerate(zip(table, final_table)):
                if i % 3 == 2:
                    code = model.sign_extend(final_word >> 8, 8)
                    assert word == final_word & ~0xFF00 | (model.clamp_sinr(code) & 0xFF) << 8, name
                else:
                    assert word == final_word, name
            assert read_hex(os.path.join(final_folder, "setup.hex")) == setup, name
            assert read_hex(os.path.join(final_folder, "stream.hex")) == read_hex(os.path.join(folder, "stream.hex"))

        # Compare each SINR byte with the model, clamped
        for i in range(setup[3]):
            identity = table[3 * i] & 0x1FF
            rsrp_lin = model.rsrp_linear(model.nrs_correlation(buffers, tags, identity))
            noise_lin = model.noise_linear(model.nrs_residual(buffers, tags, identity))
            code = model.sinr_code(rsrp_lin, noise_lin)
            field = model.sign_extend(table[3 * i + 2] >> 8, 8)
            assert field == model.clamp_sinr(code), name
            fields.add((code, field))
        assert not any(table[3 * setup[3]:]), name

    # Reach both bounds from either side, the noiseless code and -128
    for code, field in ((-128, -128), (-60, -23), (-24, -23), (-23, -23), (-22, -22), (39, 39), (40, 40), (41, 40),
                        (127, 40)):
        assert (code, field) in fields, "no SINR %d in the cases" % code


def test_sinr_code_special_values():
    assert model.sinr_code(0, 0) == -128
    assert model.sinr_code(0, 12345) == -128
    assert model.sinr_code(1, 0) == 127
    assert model.sinr_code((1 << 33) - 1, 0) == 127
    assert model.noise_linear(31) == 0 and model.noise_linear(32) == 1

    # Round halves up, odd differences of either sign included
    pairs = [(r, n) for r in range(1, 40) for n in range(1, 40)]
    for r, n in pairs:
        s = model.half_db(r) - model.half_db(n)
        assert model.sinr_code(r, n) == math.floor(s / 2 + 0.5)
    assert {model.half_db(r) - model.half_db(n) for r, n in pairs} >= {3, -3, -1, 1}

    # Stay inside the stated range for the largest values
    assert model.half_db((1 << 33) - 1) == 198 and model.half_db((1 << 34) - 1) == 204
    assert model.sinr_code((1 << 33) - 1, 1) == 99
    assert model.sinr_code(1, (1 << 34) - 1) == -102


def half_db_classes(bits):
    """(D, lowest dB, highest dB) of every set of values below 2^bits that share their D input"""
    classes = [(model.half_db(x), 10 * math.log10(x), 10 * math.log10(x)) for x in range(1, 32)]
    for e in range(5, bits):
        for f in range(16):
            low = (16 + f) << (e - 4)
            high = ((17 + f) << (e - 4)) - 1
            classes.append((model.half_db(low), 10 * math.log10(low), 10 * math.log10(high)))
    return classes


def test_sinr_code_bound():
    # Take each pair of value sets at its worst ends: that covers every RSRP_lin below 2^33 and NOISE_lin below 2^34
    noise_classes = half_db_classes(34)
    lowest = highest = 0.0
    for d_rsrp, rsrp_low, rsrp_high in half_db_classes(33):
        for d_noise, noise_low, noise_high in noise_classes:
            code = (d_rsrp - d_noise + 1) >> 1
            lowest = min(lowest, code - (rsrp_high - noise_low))
            highest = max(highest, code - (rsrp_low - noise_high))
    print("      SINR code - 10*log10(RSRP_lin/NOISE_lin): %.3f to %+.3f dB" % (lowest, highest))
    assert -0.82 <= lowest <= -0.81 and 1.31 <= highest <= 1.32

    # Check random values directly
    rng = random.Random(8)
    for _ in range(20000):
        rsrp_lin = rng.randrange(1, 1 << rng.randint(1, 33))
        noise_lin = rng.randrange(1, 1 << rng.randint(1, 34))
        error = model.sinr_code(rsrp_lin, noise_lin) - 10 * math.log10(rsrp_lin / noise_lin)
        assert -0.82 <= error <= 1.32


def nrs_draw(rng, cells, noise_rms, tags):
    """Buffers 1 and 2 holding the NRS of the cells and noise, and nothing else"""
    buffers = [None]
    for b in (1, 2):
        values = [0j] * model.SUBFRAME_WORDS
        for cell in cells:
            gain = cell.amplitude * cmath.exp(1j * cell.phase)
            for slot in (0, 1):
                for symbol in model.NRS_SYMBOLS:
                    for t in range(2):
                        k = model.nrs_subcarrier(cell.identity, symbol, t)
                        values[model.nrs_word(slot, symbol, k)] += (
                            gain * gen_cases.timing_rotation(cell, k)
                            * gen_cases.nrs_value(cell.identity, tags[b], slot, symbol, t))
        for word in gen_cases.nrs_positions(cells):
            values[word] += complex(gen_cases.gaussian(rng), gen_cases.gaussian(rng)) * noise_rms / math.sqrt(2.0)
        buffers.append(subframe_words(values))
    return buffers


def sinr_errors(rng, draws, snr_db, interferer):
    """SINR code minus the true SINR over random draws, and the number of draws that gave -128"""
    errors = []
    forced = 0
    for _ in range(draws):
        identity = rng.randrange(model.IDENTITIES)
        tags = (9, rng.randrange(10), rng.randrange(10))
        cells = [gen_cases.Cell(identity, 1000.0, tau_us=rng.uniform(-4.7, 4.7), phase=rng.uniform(0, 2 * math.pi))]
        if interferer:
            other = (identity + 6 * rng.randrange(1, 84)) % model.IDENTITIES
            cells.append(gen_cases.Cell(other, 1000.0, tau_us=rng.uniform(-4.7, 4.7),
                                        phase=rng.uniform(0, 2 * math.pi)))
        noise_rms = 1000.0 / 10 ** (snr_db / 20)
        buffers = nrs_draw(rng, cells, noise_rms, tags)
        rsrp_lin = model.rsrp_linear(model.nrs_correlation(buffers, tags, identity))
        noise_lin = model.noise_linear(model.nrs_residual(buffers, tags, identity))
        code = model.sinr_code(rsrp_lin, noise_lin)
        if code == -128:
            forced += 1
        else:
            true_sinr = -10 * math.log10(1 + 10 ** (-snr_db / 10)) if interferer else snr_db
            errors.append(code - true_sinr)
    return errors, forced


# SNR in dB: largest mean error, lowest and highest error, and draws at -128, over SINR_DRAWS draws
SINR_DRAWS = 4000
SINR_ACCURACY = {
    0.0: (0.6, -28.0, 10.0, 40),
    5.0: (0.6, -9.0, 9.0, 0),
    10.0: (0.6, -5.0, 8.0, 0),
    20.0: (0.6, -4.0, 8.0, 0),
}


def test_sinr_accuracy():
    rng = random.Random(9)
    for snr_db, (mean_limit, low, high, forced_limit) in sorted(SINR_ACCURACY.items()):
        errors, forced = sinr_errors(rng, SINR_DRAWS, snr_db, interferer=False)
        mean = sum(errors) / len(errors)
        spread = math.sqrt(sum((e - mean) ** 2 for e in errors) / len(errors))
        within = sum(abs(e) <= gen_cases.SINR_TOLERANCE_DB for e in errors) / SINR_DRAWS
        print("      %4.0f dB: mean %+.2f dB, deviation %.2f dB, error %+.0f to %+.0f dB, %.1f%% within %d dB, "
              "%d at -128" % (snr_db, mean, spread, min(errors), max(errors), 100 * within,
                              gen_cases.SINR_TOLERANCE_DB, forced))
        assert abs(mean) <= mean_limit and low <= min(errors) and max(errors) <= high and forced <= forced_limit


def test_sinr_interference():
    # Put a second cell of the same power on the same subcarriers, with noise 30 dB down
    rng = random.Random(10)
    errors, forced = sinr_errors(rng, SINR_DRAWS, 30.0, interferer=True)
    errors.sort()
    mean = sum(errors) / len(errors)
    low, high = errors[len(errors) // 20], errors[len(errors) * 19 // 20]
    print("      one interferer: mean %+.2f dB, 90%% of draws %+.0f to %+.0f dB, worst %+.0f to %+.0f dB, "
          "%d at -128" % (mean, low, high, errors[0], errors[-1], forced))
    assert abs(mean) <= 0.5 and -6.01 <= low and high <= 5.01 and -26.01 <= errors[0] and errors[-1] <= 33.01
    assert forced <= SINR_DRAWS // 100


# Capture

def test_capture_clean_frame():
    capture = model.Capture()
    for tag in range(10):
        feed_subframe(capture, tag)
    assert capture.complete == 0b111 and capture.arm == 0 and capture.re_errors == 0
    assert capture.buffers[0][167] == model.pack_word(167, -167)


def test_capture_first_subframe_only_sets_reference():
    capture = model.Capture(tags=(1, 2, 3))
    feed_subframe(capture, 1)
    assert capture.complete == 0
    feed_subframe(capture, 2)
    assert capture.complete == 0b010


def test_capture_errors():
    capture = model.Capture()
    feed_subframe(capture, 0)

    # Skip a position: one error, the rest of the subframe dropped uncounted
    feed_subframe(capture, 9, skip=50)
    assert capture.re_errors == 1 and capture.complete == 0 and capture.arm == 0b111

    # Start a subframe away from subcarrier 0
    feed_subframe(capture, 1, skip=0)
    assert capture.re_errors == 2 and capture.complete == 0

    # Carry subcarrier tag 13
    capture.accept(4, 0, 0, 0)
    capture.accept(4, 13, 0, 0)
    capture.accept(4, 14, 0, 0)
    assert capture.re_errors == 3

    # Send a 169th RE
    feed_subframe(capture, 9)
    capture.accept(9, 0, 0, 0)
    assert capture.re_errors == 4 and capture.complete == 0b001


def test_capture_busy_and_duplicates():
    capture = model.Capture(tags=(5, 5, 6))
    feed_subframe(capture, 0)
    feed_subframe(capture, 5)
    assert capture.complete == 0b001
    feed_subframe(capture, 0)
    feed_subframe(capture, 5)
    assert capture.complete == 0b011

    # Write nothing while an occasion runs
    capture.accept(6, 0, 1, 1)
    capture.start_occasion()
    feed_subframe(capture, 0)
    feed_subframe(capture, 6)
    capture.end_occasion()
    assert capture.complete == 0b011 and capture.buffers[2][0] == model.pack_word(1, 1)


# Runner

def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
            print("pass  %s" % name)
        except Exception:
            failed += 1
            print("FAIL  %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
