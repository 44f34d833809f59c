#!/usr/bin/env python3
# ==========================================================================
# fold_resolver_model.py: bit-accurate model of the fold resolver
# ==========================================================================

import math
import sys

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

CONTROL          = 0x00
MODULI           = 0x04
GATE             = 0x08
PHASE_STEP       = 0x0C
TX_SLOTS         = 0x10
ZOOM_SPAN        = 0x14
STATUS           = 0x18
PAIR_COUNT       = 0x1C
RESOLVED_COUNT   = 0x20
UNRESOLVED_COUNT = 0x24
AMBIGUOUS_COUNT  = 0x28
EDGE_COUNT       = 0x2C

RESET_VALUES = {
    CONTROL:    0x1,
    MODULI:     0x3840,
    GATE:       0x0104,
    PHASE_STEP: 0x0100,
    TX_SLOTS:   0x1,
    ZOOM_SPAN:  0x300,
}

REGISTER_NAMES = {
    CONTROL:          "CONTROL",
    MODULI:           "MODULI",
    GATE:             "GATE",
    PHASE_STEP:       "PHASE_STEP",
    TX_SLOTS:         "TX_SLOTS",
    ZOOM_SPAN:        "ZOOM_SPAN",
    STATUS:           "STATUS",
    PAIR_COUNT:       "PAIR_COUNT",
    RESOLVED_COUNT:   "RESOLVED_COUNT",
    UNRESOLVED_COUNT: "UNRESOLVED_COUNT",
    AMBIGUOUS_COUNT:  "AMBIGUOUS_COUNT",
    EDGE_COUNT:       "EDGE_COUNT",
}

# Trailer flags
FLAG_LENGTH_A   = 0x01
FLAG_LENGTH_B   = 0x02
FLAG_COUNT      = 0x04
FLAG_FRAME      = 0x08
FLAG_ORDER      = 0x10
FLAG_DOPPLER    = 0x20
FLAG_DESCRIPTOR = 0x40
FLAG_DROPPED    = 0x80
FRAMING_FLAGS   = 0x7F

# Quality bits
Q_UNRESOLVED = 0x01
Q_AMBIGUOUS  = 0x02
Q_OVERFLOW   = 0x04
Q_EDGE       = 0x08
Q_FRAMING    = 0x10

MAX_RECORDS    = 256
MAX_CANDIDATES = 64
HYPOTHESES     = (0, 1, -1, 2, -2, 3, -3, -4)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# --------------------------------------------------------------------------
# Sine and cosine generator
# --------------------------------------------------------------------------

def quarter_table():
    return [int(math.floor(2047 * math.sin(math.pi * n / 512) + 0.5))
            for n in range(257)]


QUARTER = quarter_table()


def sine_cosine(phase):
    point = ((phase + 32) >> 6) % 1024
    quadrant = point >> 8
    index = point % 256
    if quadrant == 0:
        return QUARTER[index], QUARTER[256 - index]
    if quadrant == 1:
        return QUARTER[256 - index], -QUARTER[index]
    if quadrant == 2:
        return -QUARTER[index], -QUARTER[256 - index]
    return -QUARTER[256 - index], QUARTER[index]


def rotate(real, imag, phase):
    """Full-precision product of a sample with W(phase) = C - jS."""
    sine, cosine = sine_cosine(phase)
    return real * cosine + imag * sine, imag * cosine - real * sine


def power(real, imag):
    return (real >> 15) ** 2 + (imag >> 15) ** 2


# --------------------------------------------------------------------------
# Working copy of the pair settings
# --------------------------------------------------------------------------

class Settings:
    def __init__(self, registers):
        moduli = registers[MODULI]
        gate = registers[GATE]
        self.modulus_a = moduli & 0xFF
        self.modulus_b = (moduli >> 8) & 0xFF
        self.gate = gate & 0x3F
        self.tolerance = (gate >> 8) & 0xFF
        self.phase_step = registers[PHASE_STEP] & 0xFFFF
        self.slot_shift = registers[TX_SLOTS] & 0x3
        self.span = registers[ZOOM_SPAN] & 0xFFE


# --------------------------------------------------------------------------
# Association
# --------------------------------------------------------------------------

class Association:
    def __init__(self):
        self.velocity = 0
        self.distance = 0
        self.resolved = False
        self.ambiguous = False
        self.overflow = False
        self.candidates = []
        self.best_index = None
        self.best_k = None


def residue_distance(residue, bin_b, modulus_b):
    error = abs(residue - bin_b)
    return min(error, modulus_b - error)


def associate(range_a, bin_a, b_ranges, b_bins, table_lookup, base, settings):
    """Sweep one gate from the carried base. Returns (result, new base)."""
    result = Association()
    count_b = len(b_ranges)
    low = max(range_a - settings.gate, 0)
    high = range_a + settings.gate

    index = max(base, table_lookup(low >> 4))
    while index < count_b and b_ranges[index] < low:
        index += 1
    new_base = index

    tested = 0
    while index < count_b and b_ranges[index] <= high and tested < MAX_CANDIDATES:
        if b_ranges[index] >= low:
            result.candidates.append(index)
            tested += 1
        index += 1
    if tested == MAX_CANDIDATES and index < count_b and b_ranges[index] <= high:
        result.overflow = True

    modulus_a = settings.modulus_a
    modulus_b = settings.modulus_b
    hypotheses = [(k, bin_a + k * modulus_a) for k in HYPOTHESES]
    residues = [(k, velocity, velocity % modulus_b) for k, velocity in hypotheses]

    best = None
    agreeing = []
    for index in result.candidates:
        bin_b = b_bins[index]
        if bin_b >= modulus_b:
            continue
        choice = None
        for k, velocity, residue in residues:
            distance = residue_distance(residue, bin_b, modulus_b)
            if distance > settings.tolerance:
                continue
            agreeing.append((distance, k))
            if choice is None or distance < choice[0]:
                choice = (distance, k, velocity)
        if choice is None:
            continue
        key = (choice[0], abs(range_a - b_ranges[index]), index)
        if best is None or key < best[0]:
            best = (key, choice)

    if best is None:
        result.velocity = bin_a if 2 * bin_a < modulus_a else bin_a - modulus_a
        return result, new_base

    (distance, _, index), (_, k, velocity) = best
    result.resolved = True
    result.velocity = velocity
    result.distance = distance
    result.best_index = index
    result.best_k = k
    result.ambiguous = len({kk for dd, kk in agreeing if dd == distance}) > 1
    return result, new_base


# --------------------------------------------------------------------------
# Compensation, coarse and zoom DFT, interpolation
# --------------------------------------------------------------------------

class Angle:
    def __init__(self):
        self.compensated = []
        self.coarse_powers = []
        self.coarse_peak = 0
        self.fine_powers = []
        self.fine_peak = 0
        self.edge = False
        self.spatial = 0
        self.azimuth = 0
        self.magnitude = 0


def compensate(samples, velocity, settings):
    shift = 3 - settings.slot_shift
    out = []
    for channel, (real, imag) in enumerate(samples):
        slot = channel >> shift
        theta = ((slot * velocity * settings.phase_step) >> 8) % 65536
        rot_real, rot_imag = rotate(real, imag, theta)
        out.append(((rot_real + 1024) >> 11, (rot_imag + 1024) >> 11))
    return out


def spectrum_power(compensated, step):
    """Power of sum over c of y_c W((c step) mod 65536)."""
    total_real = 0
    total_imag = 0
    for channel, (real, imag) in enumerate(compensated):
        rot_real, rot_imag = rotate(real, imag, (channel * step) % 65536)
        total_real += rot_real
        total_imag += rot_imag
    return power(total_real, total_imag)


def refine(samples, velocity, settings):
    angle = Angle()
    angle.compensated = compensate(samples, velocity, settings)

    # coarse beam peak
    for beam in range(8):
        total_real = 0
        total_imag = 0
        for channel, (real, imag) in enumerate(angle.compensated):
            rot_real, rot_imag = rotate(real, imag, 8192 * ((beam * channel) % 8))
            total_real += rot_real
            total_imag += rot_imag
        angle.coarse_powers.append(power(total_real, total_imag))
    angle.coarse_peak = max(range(8), key=lambda b: (angle.coarse_powers[b], -b))

    # zoom bins
    span = settings.span
    half = span // 2
    fine_bins = [(8192 * angle.coarse_peak + (2 * f - 15) * half) % 65536
                 for f in range(16)]
    angle.fine_powers = [spectrum_power(angle.compensated, u) for u in fine_bins]
    peak = max(range(16), key=lambda f: (angle.fine_powers[f], -f))
    angle.fine_peak = peak

    # parabolic offset
    if peak in (0, 15):
        angle.edge = True
        spatial = fine_bins[peak]
    else:
        minus = angle.fine_powers[peak - 1]
        centre = angle.fine_powers[peak]
        plus = angle.fine_powers[peak + 1]
        numerator = minus - plus
        denominator = 2 * centre - minus - plus
        fraction = (abs(numerator) * 2048) // denominator if denominator else 0
        magnitude = min((fraction * span) // 4096, half)
        if numerator > 0:
            offset = -magnitude
        elif numerator < 0:
            offset = magnitude
        else:
            offset = 0
        spatial = (fine_bins[peak] + offset) % 65536

    angle.spatial = spatial
    angle.azimuth = ((spatial + 8) >> 4) % 4096
    angle.magnitude = angle.fine_powers[peak] >> 15
    return angle


# --------------------------------------------------------------------------
# Word formats
# --------------------------------------------------------------------------

def result_word(range_bin, velocity, azimuth, magnitude, quality, first=0):
    return ((range_bin & 0x3FF) << 53 | (velocity & 0xFFF) << 41
            | (azimuth & 0xFFF) << 29 | (magnitude & 0xFFFF) << 13
            | (quality & 0xFF) << 5 | (first & 1))


def trailer_word(sequence, count_a, count_b, flags, first=0):
    return (1 << 63 | (sequence & 0xFFFF) << 47 | (count_a & 0x1FF) << 38
            | (count_b & 0x1FF) << 29 | (flags & 0xFF) << 21 | (first & 1))


def decode_result(word):
    return {
        "kind":      word >> 63,
        "range":     (word >> 53) & 0x3FF,
        "velocity":  sign_extend(word >> 41, 12),
        "azimuth":   sign_extend(word >> 29, 12),
        "magnitude": (word >> 13) & 0xFFFF,
        "quality":   (word >> 5) & 0xFF,
        "first":     word & 1,
    }


def decode_trailer(word):
    return {
        "kind":     word >> 63,
        "sequence": (word >> 47) & 0xFFFF,
        "count_a":  (word >> 38) & 0x1FF,
        "count_b":  (word >> 29) & 0x1FF,
        "flags":    (word >> 21) & 0xFF,
        "first":    word & 1,
    }


def descriptor(frame, count, extra=0):
    return (frame & 1) << 31 | (extra & 0x3FFFFF) << 9 | (count & 0x1FF)


def header(range_bin, doppler, magnitude=0):
    return (range_bin & 0x3FF) << 22 | (doppler & 0xFF) << 14 | (magnitude & 0x3FFF)


def sample(real, imag):
    return (real & 0xFFFF) << 16 | (imag & 0xFFFF)


# --------------------------------------------------------------------------
# Block at the ports
# --------------------------------------------------------------------------

WAIT_A, LIST_A, WAIT_B, LIST_B = range(4)


class FoldResolver:
    def __init__(self):
        self.trace = None
        self.core_reset()

    # ---- core reset
    def core_reset(self):
        self.registers = dict(RESET_VALUES)
        self.status = 0
        self.pair_count = 0
        self.resolved_count = 0
        self.unresolved_count = 0
        self.ambiguous_count = 0
        self.edge_count = 0
        self.state = WAIT_A
        self.dropped = False
        self.pair = None

    # ---- register port
    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.registers[CONTROL] = data & 0x1
        elif address == MODULI:
            modulus_a = max(data & 0xFF, 2)
            modulus_b = max((data >> 8) & 0xFF, 2)
            self.registers[MODULI] = modulus_b << 8 | modulus_a
        elif address == GATE:
            self.registers[GATE] = data & 0xFF3F
        elif address == PHASE_STEP:
            self.registers[PHASE_STEP] = data & 0xFFFF
        elif address == TX_SLOTS:
            self.registers[TX_SLOTS] = data & 0x3
        elif address == ZOOM_SPAN:
            self.registers[ZOOM_SPAN] = (data & 0xFFE) or 2
        elif address == STATUS:
            self.status &= ~data & 0xFF

    def read(self, address):
        if address in self.registers:
            return self.registers[address]
        return {
            STATUS:           self.status,
            PAIR_COUNT:       self.pair_count,
            RESOLVED_COUNT:   self.resolved_count,
            UNRESOLVED_COUNT: self.unresolved_count,
            AMBIGUOUS_COUNT:  self.ambiguous_count,
            EDGE_COUNT:       self.edge_count,
        }.get(address, 0)

    # ---- detection input
    def ready(self):
        return not (self.state == WAIT_A and not self.registers[CONTROL] & 1)

    def idle(self):
        return self.state == WAIT_A

    def push(self, data, user, last):
        """Accept one word. Returns the output words (tdata, tlast) of a
        pair completed by it, which the model queues at once."""
        if not self.ready():
            raise RuntimeError("word offered while ENABLE holds the input closed")
        data &= 0xFFFFFFFF
        if self.state == WAIT_A:
            if user and not data >> 31:
                self._open_a(data, last)
            else:
                self.dropped = True
            return []
        if self.state == LIST_A:
            self._record_a(data)
            if last:
                self._close_a()
            return []
        if self.state == WAIT_B:
            if user:
                return self._open_b(data, last)
            self.pair["flags"] |= FLAG_DROPPED
            return []
        self._record_b(data)
        if last:
            return self._close_b()
        return []

    def _check_descriptor(self, data):
        flags = 0
        if (data >> 9) & 0x3FFFFF:
            flags |= FLAG_DESCRIPTOR
        if data & 0x1FF > MAX_RECORDS:
            flags |= FLAG_COUNT
        return flags

    def _open_a(self, data, last):
        settings = Settings(self.registers)
        self.pair = {
            "settings": settings,
            "flags":    self._check_descriptor(data) | (FLAG_DROPPED if self.dropped else 0),
            "count_a":  data & 0x1FF,
            "words_a":  0,
            "a":        [],
            "stored_a": 0,
            "last_a":   None,
        }
        self.dropped = False
        self.state = LIST_A
        if last:
            self._close_a()

    def _record_a(self, data):
        pair = self.pair
        offset = pair["words_a"]
        pair["words_a"] += 1
        record, position = divmod(offset, 9)
        if record >= min(pair["count_a"], MAX_RECORDS):
            return
        if position == 0:
            range_bin = data >> 22
            bin_a = (data >> 14) & 0xFF
            if pair["last_a"] is not None and range_bin < pair["last_a"]:
                pair["flags"] |= FLAG_ORDER
            pair["last_a"] = range_bin
            if bin_a >= pair["settings"].modulus_a:
                pair["flags"] |= FLAG_DOPPLER
            pair["a"].append({"range": range_bin, "doppler": bin_a,
                              "magnitude": data & 0x3FFF, "samples": []})
        else:
            pair["a"][record]["samples"].append(
                (sign_extend(data >> 16, 16), sign_extend(data, 16)))
            if position == 8:
                pair["stored_a"] = record + 1

    def _close_a(self):
        pair = self.pair
        if pair["words_a"] != 9 * pair["count_a"]:
            pair["flags"] |= FLAG_LENGTH_A
        self.state = WAIT_B

    def _open_b(self, data, last):
        pair = self.pair
        pair["flags"] |= self._check_descriptor(data)
        if not data >> 31:
            pair["flags"] |= FLAG_FRAME
        pair.update({"count_b": data & 0x1FF, "words_b": 0, "b_ranges": [],
                     "b_bins": [], "table": [0] * 64, "last_block": None,
                     "last_b": None})
        self.state = LIST_B
        if last:
            return self._close_b()
        return []

    def _record_b(self, data):
        pair = self.pair
        index = pair["words_b"]
        pair["words_b"] += 1
        if index >= min(pair["count_b"], MAX_RECORDS):
            return
        range_bin = data >> 22
        bin_b = (data >> 14) & 0xFF
        if pair["last_b"] is not None and range_bin < pair["last_b"]:
            pair["flags"] |= FLAG_ORDER
        pair["last_b"] = range_bin
        if bin_b >= pair["settings"].modulus_b:
            pair["flags"] |= FLAG_DOPPLER
        block = range_bin >> 4
        last_block = pair["last_block"]
        if last_block is None or block > last_block:
            first = 0 if last_block is None else last_block + 1
            for entry in range(first, block + 1):
                pair["table"][entry] = index
            pair["last_block"] = block
        pair["b_ranges"].append(range_bin)
        pair["b_bins"].append(bin_b)

    def _close_b(self):
        pair = self.pair
        if pair["words_b"] != pair["count_b"]:
            pair["flags"] |= FLAG_LENGTH_B
        words = self._process(pair)
        self.pair = None
        self.state = WAIT_A
        return words

    # ---- processing of a loaded pair
    def _process(self, pair):
        settings = pair["settings"]
        flags = pair["flags"]
        b_ranges = pair["b_ranges"]
        count_b = len(b_ranges)
        table = pair["table"]
        last_block = pair["last_block"]

        def lookup(block):
            if last_block is not None and block <= last_block:
                return table[block]
            return count_b

        words = []
        base = 0
        for detection in pair["a"][:pair["stored_a"]]:
            match, base = associate(detection["range"], detection["doppler"],
                                    b_ranges, pair["b_bins"], lookup, base, settings)
            angle = refine(detection["samples"], match.velocity, settings)
            quality = min(match.distance, 7) << 5
            if not match.resolved:
                quality |= Q_UNRESOLVED
            if match.ambiguous:
                quality |= Q_AMBIGUOUS
            if match.overflow:
                quality |= Q_OVERFLOW
            if angle.edge:
                quality |= Q_EDGE
            if flags & FRAMING_FLAGS:
                quality |= Q_FRAMING
            if match.resolved:
                self.resolved_count = (self.resolved_count + 1) & 0xFFFFFFFF
            else:
                self.unresolved_count = (self.unresolved_count + 1) & 0xFFFFFFFF
            if quality & Q_AMBIGUOUS:
                self.ambiguous_count = (self.ambiguous_count + 1) & 0xFFFFFFFF
            if quality & Q_EDGE:
                self.edge_count = (self.edge_count + 1) & 0xFFFFFFFF
            words.append((result_word(detection["range"], match.velocity,
                                      angle.azimuth, angle.magnitude, quality,
                                      first=int(not words)), 0))
            if self.trace is not None:
                self.trace.append((detection, match, angle))

        words.append((trailer_word(self.pair_count, pair["stored_a"], count_b, flags,
                                   first=int(not words)), 1))
        self.status |= flags
        self.pair_count = (self.pair_count + 1) & 0xFFFFFFFF
        return words


# --------------------------------------------------------------------------
# Test case semantics
# --------------------------------------------------------------------------

KIND_WORD, KIND_WRITE, KIND_WRITE_LIVE, KIND_SYNC = 0x0, 0x1, 0x2, 0x3
KIND_CORE_RESET, KIND_READ, KIND_REG_RESET, KIND_END = 0x4, 0x5, 0x6, 0xF
EXPECT_REQUIRED, EXPECT_OPTIONAL, EXPECT_END = 0x0, 0x1, 0xF


class CaseRunner:
    """Runs input entries through the block and builds the expected list."""

    def __init__(self):
        self.block = FoldResolver()
        self.pending = []
        self.expected = []
        self.read_errors = []

    def word(self, data, user=0, last=0):
        self.pending.extend(self.block.push(data, user, last))

    def write(self, address, data):
        self.block.write(address, data)

    def sync(self):
        self.expected.extend((EXPECT_REQUIRED, data, last) for data, last in self.pending)
        self.pending = []

    def core_reset(self):
        self.expected.extend((EXPECT_OPTIONAL, data, last) for data, last in self.pending)
        self.pending = []
        self.block.core_reset()

    def read(self, address):
        return self.block.read(address)

    def end(self):
        self.sync()

    def apply(self, entry):
        kind = entry >> 44
        address = (entry >> 32) & 0xFF
        data = entry & 0xFFFFFFFF
        if kind == KIND_WORD:
            self.word(data, (entry >> 33) & 1, (entry >> 32) & 1)
        elif kind in (KIND_WRITE, KIND_WRITE_LIVE):
            self.write(address, data)
        elif kind == KIND_SYNC:
            self.sync()
        elif kind == KIND_CORE_RESET:
            self.core_reset()
        elif kind == KIND_READ:
            value = self.read(address)
            if value != data:
                self.read_errors.append((address, data, value))
        elif kind == KIND_END:
            self.end()
            return False
        elif kind != KIND_REG_RESET:
            raise ValueError("unknown input kind %X" % kind)
        return True

    def expected_lines(self):
        lines = ["%020X" % (kind << 76 | last << 64 | data)
                 for kind, data, last in self.expected]
        lines.append("%020X" % (EXPECT_END << 76))
        return lines


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def run_case(entries):
    runner = CaseRunner()
    for entry in entries:
        if not runner.apply(entry):
            break
    else:
        runner.end()
    return runner


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main(argv):
    if len(argv) != 2 or argv[1].startswith("-"):
        sys.stderr.write("usage: fold_resolver_model.py NAME.in.hex > NAME.exp.hex\n")
        return 2
    runner = run_case(read_hex(argv[1]))
    print("// expected output of %s from model/fold_resolver_model.py" % argv[1])
    print("\n".join(runner.expected_lines()))
    for address, wanted, value in runner.read_errors:
        sys.stderr.write("read of 0x%02X expects 0x%08X, model gives 0x%08X\n"
                         % (address, wanted, value))
    return 1 if runner.read_errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
