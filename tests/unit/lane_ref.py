#!/usr/bin/env python3
# ============================================================================
# lane_ref.py
# Lane reference arithmetic and unit test vectors
# ============================================================================
"""Bit-exact rendering of the rotator, transform and power arithmetic.

Run from the repository root: ``python3 tests/unit/lane_ref.py [folder]``.
The vectors go to build/lane unless a folder is given.
"""

import cmath
import math
import os
import random
import sys

SUBCARRIERS = 139
BINS = 256
FFT_W = 24
POWER_MAX = (1 << 28) - 1


# ----------------------------------------------------------------------------
# Number helpers
# ----------------------------------------------------------------------------

def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def sat16(value):
    return max(-32768, min(32767, value))


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def check_range(value):
    limit = 1 << (FFT_W - 1)
    if not -limit <= value < limit:
        raise ValueError(f"transform value {value} leaves {FFT_W} bits")
    return value


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


# ----------------------------------------------------------------------------
# Root sequence and rotator
# ----------------------------------------------------------------------------

def table_entry(phase):
    angle = 2 * math.pi * phase / SUBCARRIERS
    return round_away(32767 * math.cos(angle)), round_away(-32767 * math.sin(angle))


def table_word(e_i, e_q):
    return (to_unsigned(e_q, 16) << 16) | to_unsigned(e_i, 16)


def standard_table():
    return [table_word(*table_entry(phase)) for phase in range(SUBCARRIERS)]


def phase_indices(root):
    # 69 (v k^2 + k) mod 139 with v = 1/u mod 139
    inverse = pow(root, -1, SUBCARRIERS)
    phase = 0
    step = 69 * (inverse + 1) % SUBCARRIERS
    indices = []
    for _ in range(SUBCARRIERS):
        indices.append(phase)
        phase = (phase + step) % SUBCARRIERS
        step = (step - inverse) % SUBCARRIERS
    return indices


def rotate(y_i, y_q, e_i, e_q):
    re = y_i * e_i + y_q * e_q
    im = y_q * e_i - y_i * e_q
    return sat16((re + (1 << 15)) >> 16), sat16((im + (1 << 15)) >> 16)


def rotator(subcarriers, root, table):
    """subcarriers: 139 (I, Q) pairs; table: 32-bit words by phase index."""
    samples = []
    for (y_i, y_q), phase in zip(subcarriers, phase_indices(root)):
        word = table[phase]
        samples.append(rotate(y_i, y_q, to_signed(word, 16), to_signed(word >> 16, 16)))
    samples += [(0, 0)] * (BINS - SUBCARRIERS)
    return samples


# ----------------------------------------------------------------------------
# Radix-2-squared transform
# ----------------------------------------------------------------------------

def twiddle_coefficient(position, size):
    k1 = position // (size // 2)
    k2 = (position // (size // 4)) % 2
    n3 = position % (size // 4)
    theta = 2 * math.pi * n3 * (k1 + 2 * k2) / size
    return round_away(16384 * math.cos(theta)), round_away(16384 * math.sin(theta))


def r22_step(block):
    size = len(block)
    half = size // 2
    quarter = size // 4

    first = [None] * size
    for i in range(half):
        (a_r, a_i), (b_r, b_i) = block[i], block[i + half]
        first[i] = (check_range(a_r + b_r), check_range(a_i + b_i))
        first[i + half] = (check_range(a_r - b_r), check_range(a_i - b_i))

    for i in range(3 * quarter, size):
        re, im = first[i]
        first[i] = (check_range(-im), re)

    second = [None] * size
    for h in range(2):
        base = h * half
        for i in range(quarter):
            (a_r, a_i), (b_r, b_i) = first[base + i], first[base + i + quarter]
            second[base + i] = (check_range(a_r + b_r), check_range(a_i + b_i))
            second[base + i + quarter] = (check_range(a_r - b_r), check_range(a_i - b_i))

    if size == 4:
        return second

    rotated = []
    for position, (t_r, t_i) in enumerate(second):
        c_r, c_i = twiddle_coefficient(position, size)
        out_r = (t_r * c_r - t_i * c_i + (1 << 13)) >> 14
        out_i = (t_r * c_i + t_i * c_r + (1 << 13)) >> 14
        rotated.append((check_range(out_r), check_range(out_i)))

    result = []
    for q in range(4):
        result += r22_step(rotated[q * quarter:(q + 1) * quarter])
    return result


def transform(samples):
    """Returns the 256 outputs in position order (position j holds bin bitrev8(j))."""
    return r22_step(list(samples))


def power(re, im):
    return min((re * re + im * im) >> 15, POWER_MAX)


# ----------------------------------------------------------------------------
# Test vectors
# ----------------------------------------------------------------------------

def beats_of(subcarriers):
    words = []
    for m in range(70):
        low = subcarriers[2 * m]
        high = subcarriers[2 * m + 1] if 2 * m + 1 < SUBCARRIERS else (0x1234, -0x1235)
        word = (to_unsigned(high[1], 16) << 48) | (to_unsigned(high[0], 16) << 32) \
            | (to_unsigned(low[1], 16) << 16) | to_unsigned(low[0], 16)
        words.append(word)
    return words


def random_subcarriers(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
            for _ in range(SUBCARRIERS)]


# Short preambles, root and cyclic shift, checked for their peak bin
PREAMBLES = [(1, 0), (15, 13), (20, 29), (55, 64), (82, 0), (85, 13), (91, 29), (118, 64),
             (125, 0), (138, 13)]
PREAMBLE_AMPLITUDE = 20000
NO_PEAK = 0x100


def preamble_subcarriers(root, shift):
    """DFT of x_u((n + C_v) mod 139) from the time-domain sequence, |y| = 20000."""
    sequence = [cmath.exp(-1j * math.pi * root * n * (n + 1) / SUBCARRIERS)
                for n in range(SUBCARRIERS)]
    shifted = sequence[shift:] + sequence[:shift]
    scale = PREAMBLE_AMPLITUDE / math.sqrt(SUBCARRIERS)
    subcarriers = []
    for k in range(SUBCARRIERS):
        value = scale * sum(x * cmath.exp(-2j * math.pi * m * k / SUBCARRIERS)
                            for m, x in enumerate(shifted))
        subcarriers.append((sat16(round_away(value.real)), sat16(round_away(value.imag))))
    return subcarriers


def peak_bin(shift):
    return round(BINS - BINS * shift / SUBCARRIERS) % BINS


def build_cases(rng):
    """The order and table of each transform must match lane_tb.sv."""
    table = standard_table()
    # On this table every rotated sample is (-Y_i, 0) for Y_i = Y_q, and
    # (32767, 0) with saturation for Y = -32768. Constant input then puts
    # 139 Y_i into bin 0, which sets its power above or just below the limit.
    saturating_table = [table_word(-32768, -32768)] * SUBCARRIERS
    return [
        ("back_to_back_a", rng.randint(1, 138), random_subcarriers(rng, 32768), table),
        ("back_to_back_b", rng.randint(1, 138), random_subcarriers(rng, 32768), table),
        ("paused", rng.randint(1, 138), random_subcarriers(rng, 8192), table),
        ("zero", rng.randint(1, 138), [(0, 0)] * SUBCARRIERS, table),
        ("gaps_and_table_access", 138, random_subcarriers(rng, 32768), table),
        ("saturation", 1, [(-32768, -32768)] * SUBCARRIERS, saturating_table),
        ("power_above_limit", 1, [(-25000, -25000)] * SUBCARRIERS, saturating_table),
        ("power_below_limit", 1, [(-21336, -21336)] * SUBCARRIERS, saturating_table),
    ] + [
        (f"preamble_{root}_shift_{shift}", root, preamble_subcarriers(root, shift), table)
        for root, shift in PREAMBLES
    ], table, saturating_table


def expected_peak(name):
    for root, shift in PREAMBLES:
        if name == f"preamble_{root}_shift_{shift}":
            return peak_bin(shift)
    return NO_PEAK


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join("build", "lane")
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(20240611)
    cases, table, saturating_table = build_cases(rng)

    beats, roots, rotated, outputs, powers, peaks = [], [], [], [], [], []
    failures = 0
    for name, root, subcarriers, case_table in cases:
        samples = rotator(subcarriers, root, case_table)
        bins = transform(samples)
        beats += beats_of(subcarriers)
        roots.append(root)
        rotated += [(to_unsigned(q, 16) << 16) | to_unsigned(i, 16) for i, q in samples]
        outputs += [(to_unsigned(q, 24) << 24) | to_unsigned(i, 24) for i, q in bins]
        powers += [power(i, q) for i, q in bins]
        peak = max(power(i, q) for i, q in bins)
        saturated = sum(power(i, q) == POWER_MAX for i, q in bins)
        line = f"{name:24s} root {root:3d} peak power {peak:9d} saturated bins {saturated}"

        # A preamble must peak at its cyclic shift's bin here too, or the
        # bench would compare against a wrong reference.
        wanted = expected_peak(name)
        peaks.append(wanted)
        if wanted != NO_PEAK:
            by_bin = {bitrev8(position): power(i, q) for position, (i, q) in enumerate(bins)}
            found = max(range(BINS), key=lambda k: (by_bin[k], -k))
            line += f", peak bin {found}, expected {wanted}"
            if found != wanted:
                line += " FAILED"
                failures += 1
        print(line)

    write_lines(os.path.join(folder, "lane_table.hex"), table, 8)
    write_lines(os.path.join(folder, "lane_table_saturating.hex"), saturating_table, 8)
    write_lines(os.path.join(folder, "lane_beats.hex"), beats, 16)
    write_lines(os.path.join(folder, "lane_roots.hex"), roots, 2)
    write_lines(os.path.join(folder, "lane_rotated.hex"), rotated, 8)
    write_lines(os.path.join(folder, "lane_bins.hex"), outputs, 12)
    write_lines(os.path.join(folder, "lane_power.hex"), powers, 7)
    write_lines(os.path.join(folder, "lane_peaks.hex"), peaks, 3)
    print(f"{len(cases)} transforms written to {folder}")
    if failures:
        print(f"{failures} preambles off their expected bin")
        sys.exit(1)


if __name__ == "__main__":
    main()
