"""Capture and NRS measurement reference"""

WORDS = 168
LOG_TABLE = [0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15]
RESET_TAGS = (9, 1, 4)


def half_db(value):
    """D(x): 20*log10(x) in half decibels."""
    if value == 0:
        return 0
    leading = value.bit_length() - 1
    if leading >= 4:
        fraction = (value >> (leading - 4)) & 15
    else:
        fraction = (value << (4 - leading)) & 15
    log_value = 16 * leading + LOG_TABLE[fraction]
    return (log_value * 1541 + 2048) >> 12


def gold(c_init, length):
    """c(0) to c(length-1), running both registers from the start."""
    total = 1600 + length
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for k in range(total - 31):
        x1.append(x1[k + 3] ^ x1[k])
        x2.append(x2[k + 3] ^ x2[k + 2] ^ x2[k + 1] ^ x2[k])
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(length)]


def c_init_of(subframe, slot, symbol, cell_id):
    ns = 2 * subframe + slot
    return 2**10 * (7 * (ns + 1) + symbol + 1) * (2 * cell_id + 1) + 2 * cell_id + 1


def descramble(sample, c_real, c_imag):
    sr = 1 - 2 * c_real
    sq = 1 - 2 * c_imag
    y_i, y_q = sample
    return (y_i * sr + y_q * sq, y_q * sr - y_i * sq)


def nrs_word(slot, symbol, t, cell_id):
    v = 0 if symbol == 5 else 3
    k = 6 * t + (v + cell_id % 6) % 6
    return 12 * (7 * slot + symbol) + k


def rssi_linear(buffers):
    total = 0
    for buffer in buffers:
        for symbol in (5, 6, 12, 13):
            for k in range(12):
                y_i, y_q = buffer[12 * symbol + k]
                total += y_i * y_i + y_q * y_q
    return total >> 3


def rsrp_linear(buffers, subframes, cell_id):
    corr = 0
    for buffer, subframe in zip(buffers, subframes):
        for symbol in (5, 6):
            sequences = [gold(c_init_of(subframe, slot, symbol, cell_id), 222) for slot in (0, 1)]
            for t in (0, 1):
                tp = t + 109
                pair = []
                for slot in (0, 1):
                    c = sequences[slot]
                    sample = buffer[nrs_word(slot, symbol, t, cell_id)]
                    pair.append(descramble(sample, c[2 * tp], c[2 * tp + 1]))
                corr += pair[0][0] * pair[1][0] + pair[0][1] * pair[1][1]
    assert -(2**37) <= corr < 2**37
    return max(corr, 0) >> 4


def measure(buffers, subframes, cell_id, rssi_value):
    """RSRP and RSRQ codes of one candidate, RSRQ as an 8-bit pattern."""
    rsrp_value = rsrp_linear(buffers, subframes, cell_id)
    rsrp = half_db(rsrp_value)
    if rsrp_value == 0 or rssi_value == 0:
        rsrq = -128
    else:
        rsrq = max(-128, min(127, rsrp - half_db(rssi_value)))
    return rsrp, rsrq & 0xFF


def to_word(sample):
    y_i, y_q = sample
    return ((y_q & 0xFFFF) << 16) | (y_i & 0xFFFF)


class Capture:
    """Capture rules 1 to 6, one accepted RE at a time."""

    def __init__(self):
        self.memory = [dict() for _ in range(3)]
        self.done = [0, 0, 0]
        self.reset()

    def reset(self):
        self.started = False
        self.reference = 0
        self.in_order = False
        self.next_word = 0
        self.target = None
        self.complete = [0, 0, 0]
        self.errors = 0
        self.tags = list(RESET_TAGS)
        self.arm = [1, 1, 1]
        self.freeze = 0

    def set(self, tags, arm, freeze):
        self.tags = list(tags)
        self.arm = list(arm)
        self.freeze = freeze
        if freeze:
            self.target = None

    def clear_errors(self):
        self.errors = 0

    def _error(self):
        self.errors = min(self.errors + 1, 65535)
        self.in_order = False
        self.target = None

    def _write(self, address, word):
        if self.target is None or self.freeze:
            return
        buffer = self.target
        if address == 0:
            self.complete[buffer] = 0
        self.memory[buffer][address] = word
        if address == WORDS - 1:
            self.complete[buffer] = 1
            self.arm[buffer] = 0
            self.done[buffer] += 1

    def accept(self, subframe, subcarrier, word):
        first = not self.started
        self.started = True
        if first or subframe != self.reference:
            self.reference = subframe
            if subcarrier != 0:
                self._error()
                return
            self.in_order = True
            self.next_word = 1
            self.target = None
            if not self.freeze and not first:
                for buffer in range(3):
                    if self.tags[buffer] == subframe and self.arm[buffer]:
                        self.target = buffer
                        break
            self._write(0, word)
            return
        if not self.in_order:
            return
        if subcarrier == self.next_word % 12 and self.next_word < WORDS:
            address = self.next_word
            self.next_word += 1
            self._write(address, word)
        else:
            self._error()
