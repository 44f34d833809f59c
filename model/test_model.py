#!/usr/bin/env python3
# ==========================================================================
# test_model.py: self-checks of the fold resolver model
# ==========================================================================

import argparse
import math
import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fold_resolver_model as frm  # noqa: E402
from fold_resolver_model import descriptor, header, sample  # noqa: E402

# Largest azimuth error of a noiseless target, in 1/4096 turn, as found by
# the sweep case of tests/gen_cases.py.
AZIMUTH_BOUND = 1


def stream_pair(block, a_records, b_records, a_count=None, b_count=None):
    """a_records: (range, doppler, samples); b_records: (range, doppler)."""
    a_count = len(a_records) if a_count is None else a_count
    b_count = len(b_records) if b_count is None else b_count
    words = [(descriptor(0, a_count), 1)]
    for range_bin, doppler, samples in a_records:
        words.append((header(range_bin, doppler), 0))
        words.extend((sample(real, imag), 0) for real, imag in samples)
    b_words = [(descriptor(1, b_count), 1)]
    b_words += [(header(range_bin, doppler), 0) for range_bin, doppler in b_records]
    out = []
    for group in (words, b_words):
        for index, (data, user) in enumerate(group):
            out += block.push(data, user, int(index == len(group) - 1))
    return out


def tone(spatial, velocity, settings, amplitude=16000.0):
    shift = 3 - settings.slot_shift
    samples = []
    for channel in range(8):
        turns = (channel * spatial + (channel >> shift) * velocity
                 * settings.phase_step / 256.0) / 65536.0
        samples.append((math.floor(amplitude * math.cos(2 * math.pi * turns) + 0.5),
                        math.floor(amplitude * math.sin(2 * math.pi * turns) + 0.5)))
    return samples


def compare(name, got, wanted):
    if got == wanted:
        return []
    return ["%s is %r, expected %r" % (name, got, wanted)]


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def check_table(bad):
    wanted = {0: 0, 128: 1447, 256: 2047}
    if bad:
        wanted[128] = 1448
    errors = []
    for index, value in wanted.items():
        errors += compare("Q[%d]" % index, frm.QUARTER[index], value)
    quadrants = {0: (0, 2047), 16384: (2047, 0), 32768: (0, -2047), 49152: (-2047, 0),
                 31: (0, 2047), 32: (frm.QUARTER[1], frm.QUARTER[255]), 65535: (0, 2047)}
    for phase, value in quadrants.items():
        errors += compare("S, C of phase %d" % phase, frm.sine_cosine(phase), value)
    return errors


def check_azimuth(bad):
    """A noiseless target stays within the sweep's bound of its azimuth."""
    block = frm.FoldResolver()
    settings = frm.Settings(block.registers)
    spatials = [1234, 8192 - 4096, 8192 + 4080, 30000, 65536 - 20000, 40000]
    velocity = 40
    records = [(100, velocity % settings.modulus_a, tone(spatial, velocity, settings))
               for spatial in spatials]
    words = stream_pair(block, records, [(100, velocity % settings.modulus_b)])
    errors = []
    for spatial, (word, _) in zip(spatials, words):
        fields = frm.decode_result(word)
        claimed = spatial + (5 * 16 if bad else 0)
        error = (fields["azimuth"] - claimed // 16 + 2048) % 4096 - 2048
        if abs(error) > AZIMUTH_BOUND:
            errors.append("azimuth %d for u = %d/65536 turn, error %d/4096 turn"
                          % (fields["azimuth"], claimed, error))
        if fields["quality"] & ~0xE0:
            errors.append("quality 0x%02X for u = %d/65536 turn" % (fields["quality"], spatial))
    return errors


def check_association(bad):
    """Gate [96, 104] of an A detection at 100 with d_A = 10, M_A = 64,
    M_B = 56, T = 1. Residues of k = 0, 1, -1, 2, -2, 3, -3, -4 are 10, 18,
    2, 26, 50, 34, 42, 34. B 1 (97, 19) agrees under k = 1 at distance 1,
    B 2 (99, 2) under k = -1 at 0, B 3 (101, 34) under k = 3 and k = -4 at 0.
    B 2 and B 3 tie on distance and range difference, so the lower index
    gives v = 10 - 64 = -54, and k = 3 against k = -1 makes it ambiguous."""
    block = frm.FoldResolver()
    settings = frm.Settings(block.registers)
    block.trace = []
    b_records = [(95, 19), (97, 19), (99, 2), (101, 34), (105, 2)]
    stream_pair(block, [(100, 10, tone(3000, -54, settings))], b_records)
    _, match, angle = block.trace[0]
    wanted = (-54, 2, -1, [1, 2, 3], 0, True, False)
    if bad:
        wanted = (-54, 3, 3, [1, 2, 3], 0, True, False)
    got = (match.velocity, match.best_index, match.best_k, match.candidates,
           match.distance, match.ambiguous, match.overflow)
    return compare("velocity, B index, k, candidates, distance, ambiguous, overflow",
                   got, wanted) + compare("edge", angle.edge, False)


def check_unresolved(bad):
    """No candidate: v is the centred fold (R5 gives v = -5 for d_A = M_A - 5)."""
    block = frm.FoldResolver()
    block.write(frm.TX_SLOTS, 1)
    settings = frm.Settings(block.registers)
    bins = [59, 31, 32, 0, 63]
    wanted = [-5, 31, -32, 0, -1]
    if bad:
        wanted[0] = 59
    records = [(10 * (index + 1), doppler, tone(5000, -5, settings))
               for index, doppler in enumerate(bins)]
    words = stream_pair(block, records, [(900, 59)])
    fields = [frm.decode_result(word) for word, _ in words[:-1]]
    return (compare("velocities", [item["velocity"] for item in fields], wanted)
            + compare("unresolved bits", [item["quality"] & frm.Q_UNRESOLVED for item in fields],
                      [1] * 5))


def check_overflow(bad):
    """Gates holding 64 and 65 entries: only the second overflows."""
    errors = []
    for count, wanted in ((64, False), (65, True)):
        block = frm.FoldResolver()
        block.trace = []
        stream_pair(block, [(300, 1, [(100, 0)] * 8)], [(300, 30)] * count)
        match = block.trace[0][1]
        errors += compare("overflow with %d entries" % count, match.overflow,
                          (not wanted) if bad else wanted)
        errors += compare("candidates with %d entries" % count, len(match.candidates), 64)
    return errors


def check_framing(bad):
    """A short A list, then a clean pair: trailer fields, STATUS and counters."""
    block = frm.FoldResolver()
    settings = frm.Settings(block.registers)
    records = [(5, 1, tone(0, 1, settings)), (6, 1, tone(0, 1, settings))]
    first = stream_pair(block, records, [(5, 1)], a_count=3)
    second = stream_pair(block, records, [(5, 1)])
    wanted = {"kind": 1, "sequence": 0, "count_a": 2, "count_b": 1, "flags": frm.FLAG_LENGTH_A,
              "first": 0}
    if bad:
        wanted["flags"] = 0
    errors = compare("first trailer", frm.decode_trailer(first[-1][0]), wanted)
    errors += compare("framing bit", frm.decode_result(first[0][0])["quality"] & frm.Q_FRAMING,
                      frm.Q_FRAMING)
    errors += compare("second trailer", frm.decode_trailer(second[-1][0]),
                      {"kind": 1, "sequence": 1, "count_a": 2, "count_b": 1, "flags": 0,
                       "first": 0})
    errors += compare("STATUS", block.read(frm.STATUS), 1)
    block.write(frm.STATUS, 1)
    errors += compare("STATUS after W1C", block.read(frm.STATUS), 0)
    errors += compare("counters", [block.read(address) for address in
                                   (frm.PAIR_COUNT, frm.RESOLVED_COUNT, frm.UNRESOLVED_COUNT)],
                      [2, 4, 0])
    return errors


def check_first(bad):
    """The first bit marks the first word of each packet, an empty pair's trailer included."""
    block = frm.FoldResolver()
    settings = frm.Settings(block.registers)
    records = [(5, 1, tone(0, 1, settings)), (6, 1, tone(0, 1, settings))]
    full = stream_pair(block, records, [(5, 1)])
    empty = stream_pair(block, [], [(5, 1)])
    wanted = [1, 0, 0, 1]
    if bad:
        wanted = [0, 0, 0, 0]
    return compare("first bits", [word & 1 for word, _ in full + empty], wanted)


def check_registers(bad):
    block = frm.FoldResolver()
    wanted = {0x00: 0x1, 0x04: 0x3840, 0x08: 0x0104, 0x0C: 0x0100, 0x10: 0x1, 0x14: 0x300,
              0x18: 0, 0x1C: 0, 0x20: 0, 0x24: 0, 0x28: 0, 0x05: 0}
    errors = []
    for address, value in wanted.items():
        errors += compare("reset value of 0x%02X" % address, block.read(address), value)
    block.write(frm.MODULI, 0x0100)
    block.write(frm.ZOOM_SPAN, 0)
    block.write(0x05, 0xFFFF)
    errors += compare("MODULI after 0x0100", block.read(frm.MODULI), 0x0100 if bad else 0x0202)
    errors += compare("ZOOM_SPAN after 0", block.read(frm.ZOOM_SPAN), 2)
    return errors


CHECKS = [
    ("table",       check_table),
    ("azimuth",     check_azimuth),
    ("association", check_association),
    ("unresolved",  check_unresolved),
    ("overflow",    check_overflow),
    ("framing",     check_framing),
    ("first",       check_first),
    ("registers",   check_registers),
]


def main(argv):
    parser = argparse.ArgumentParser(description="Self-checks of the fold resolver model.")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="give every check a wrong expectation; each must fail")
    options = parser.parse_args(argv[1:])

    failed = []
    for name, check in CHECKS:
        try:
            errors = check(options.selftest_bad)
        except Exception as error:  # a check that cannot run fails
            errors = ["did not run: %r" % error]
        print("%-4s %s" % ("FAIL" if errors else "PASS", name))
        for message in errors:
            print("     %s" % message)
        if errors:
            failed.append(name)

    if options.selftest_bad:
        missed = [name for name, _ in CHECKS if name not in failed]
        if missed:
            print("checks that passed on a bad input: %s" % ", ".join(missed))
            return 2
        print("every check failed on its bad input")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
