#!/usr/bin/env python3
# =============================================================================
# test_model.py
# Self-checks of the reference model
# =============================================================================

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases as cases  # noqa: E402
import prach_model as model  # noqa: E402


# -----------------------------------------------------------------------------
# Transform
# -----------------------------------------------------------------------------

def transform_inputs():
    rng = np.random.default_rng(5)
    inputs = []

    impulse = np.zeros(model.SUBCARRIERS, dtype=np.int64)
    impulse[0] = 32767
    inputs.append(("impulse at 0", impulse, np.zeros_like(impulse)))

    impulse = np.zeros(model.SUBCARRIERS, dtype=np.int64)
    impulse[138] = -32768
    inputs.append(("impulse at 138", impulse, -impulse))

    corners = rng.choice([-32768, 32767], (2, model.SUBCARRIERS))
    inputs.append(("full-scale corners", corners[0], corners[1]))

    noise = np.clip(np.round(rng.normal(0, 8000, (2, model.SUBCARRIERS))), -32768, 32767)
    inputs.append(("Gaussian", noise[0].astype(np.int64), noise[1].astype(np.int64)))

    k = np.arange(model.SUBCARRIERS)
    tone = 20000 * np.exp(2j * np.pi * k * 37.3 / model.BINS)
    inputs.append(("tone at bin 37.3", np.round(tone.real).astype(np.int64),
                   np.round(tone.imag).astype(np.int64)))
    return inputs


def check_transform_float():
    """Within rounding of the float inverse DFT, in bit-reversed order."""
    problems = []
    for label, x_i, x_q in transform_inputs():
        out_r, out_i = model.transform(x_i, x_q)
        padded = np.zeros(model.BINS, dtype=complex)
        padded[:model.SUBCARRIERS] = x_i + 1j * x_q
        reference = np.fft.ifft(padded) * model.BINS
        for position in range(model.BINS):
            k = model.bitrev8(position)
            error = abs(out_r[position] + 1j * out_i[position] - reference[k])
            # Three twiddle stages, each with a coefficient error below
            # 2^-14.5 of the value and a rounding error below one LSB.
            limit = 2 ** -13 * np.abs(reference).max() + 2
            if error > limit:
                problems.append(f"{label}: position {position} (bin {k}) off by {error:.1f}")
                break
    return problems


def reference_step(values, size):
    """Steps 1 to 5 of the transform on Python integers, one sample at a time."""
    half = size // 2
    quarter = size // 4
    s = list(values)
    for i in range(half):
        s[i] = (values[i][0] + values[i + half][0], values[i][1] + values[i + half][1])
        s[i + half] = (values[i][0] - values[i + half][0], values[i][1] - values[i + half][1])
    for i in range(3 * quarter, size):
        s[i] = (-s[i][1], s[i][0])
    t = list(s)
    for h in (0, 1):
        base = h * half
        for i in range(quarter):
            upper = s[base + i]
            lower = s[base + i + quarter]
            t[base + i] = (upper[0] + lower[0], upper[1] + lower[1])
            t[base + i + quarter] = (upper[0] - lower[0], upper[1] - lower[1])
    if size > 4:
        for i in range(size):
            k1, k2, n3 = i // half, (i // quarter) % 2, i % quarter
            theta = 2 * math.pi * n3 * (k1 + 2 * k2) / size
            c_r = model.round_half_away(16384 * math.cos(theta))
            c_i = model.round_half_away(16384 * math.sin(theta))
            t_r, t_i = t[i]
            t[i] = ((t_r * c_r - t_i * c_i + 8192) >> 14, (t_r * c_i + t_i * c_r + 8192) >> 14)
        out = []
        for part in range(4):
            out += reference_step(t[part * quarter:(part + 1) * quarter], quarter)
        return out
    return t


def check_transform_exact():
    """The vectorized transform equals a plain reading of the five steps."""
    problems = []
    for label, x_i, x_q in transform_inputs():
        values = [(int(x_i[n]), int(x_q[n])) for n in range(model.SUBCARRIERS)]
        values += [(0, 0)] * (model.BINS - model.SUBCARRIERS)
        expected = reference_step(values, model.BINS)
        out_r, out_i = model.transform(x_i, x_q)
        for position in range(model.BINS):
            if (int(out_r[position]), int(out_i[position])) != expected[position]:
                problems.append(f"{label}: position {position} differs")
                break
    return problems


# -----------------------------------------------------------------------------
# Root sequence
# -----------------------------------------------------------------------------

STANDARD_ROOTS = [1, 15, 20, 55, 82, 85, 91, 118, 125, 138]
CYCLIC_SHIFTS = [0, 13, 29, 64]


def standard_preamble(root, shift):
    """Subcarriers of the short preamble x_u((n + C_v) mod 139), |y| = 1."""
    n = np.arange(model.SUBCARRIERS)
    x = np.exp(-1j * np.pi * root * n * (n + 1) / model.SUBCARRIERS)
    return np.fft.fft(np.roll(x, -shift)) / math.sqrt(model.SUBCARRIERS)


def check_standard_preambles():
    """Noise-free preambles peak at bin 0, or 256 - 256 C_v / 139 when shifted."""
    problems = []
    table = model.exponential_table()
    for root in STANDARD_ROOTS:
        if not np.allclose(cases.root_sequence(root), standard_preamble(root, 0), atol=1e-9):
            problems.append(f"root {root}: the generator's preamble is not the standard's")
        for shift in CYCLIC_SHIFTS:
            y = 20000 * standard_preamble(root, shift)
            power = model.beam_power(cases.quantize(y.real), cases.quantize(y.imag), root, table)
            wanted = round(model.BINS - model.BINS * shift / model.SUBCARRIERS) % model.BINS
            peak = int(np.argmax(power))
            if peak != wanted:
                problems.append(f"root {root}, cyclic shift {shift}: peak at bin {peak} "
                                f"({int(power[peak])}), expected bin {wanted} "
                                f"({int(power[wanted])})")
    return problems


# -----------------------------------------------------------------------------
# Delay recovery
# -----------------------------------------------------------------------------

def check_delay():
    """A single noise-free preamble is found within 1/16 bin of its delay."""
    problems = []
    root = 29
    for sixteenths in range(16):
        delay = 100 + sixteenths / 16
        design = model.PrachModel()
        config = (cases.table_writes() + cases.slice_writes([root], 1, 1)
                  + cases.detector_writes(8, 32, 48) + cases.kernel_writes())
        for address, data in config:
            design.write(address, data)
        preamble = cases.Preamble(3, delay, 8000, np.ones(model.SLICES * model.BEAMS))
        slot = cases.Slot(1, [root], 1, [[preamble]], sigma=0.0)
        blocks = cases.slot_blocks(np.random.default_rng(0), slot)
        reports = design.run([cases.model_items(cases.flatten(b)) for b in blocks])

        detections = [model.decode_report(word) for word in reports
                      if model.decode_report(word)["kind"] == model.REPORT_DETECTION]
        if len(detections) != 1:
            problems.append(f"delay {delay}: {len(detections)} detections")
            continue
        estimate = detections[0]["bin"] + detections[0]["fraction"] / 16
        if abs(estimate - delay) > 1 / 16:
            problems.append(f"delay {delay:.4f}: estimate {estimate:.4f}, "
                            f"error {16 * (estimate - delay):+.0f}/16 bin")
    return problems


def check_delay_off_grid():
    """The same between sixteenths, at odd multiples of 1/64 bin."""
    problems = []
    root = 71
    for step in range(32):
        delay = 60 + (2 * step + 1) / 64
        design = model.PrachModel()
        config = (cases.table_writes() + cases.slice_writes([root], 1, 1)
                  + cases.detector_writes(8, 32, 48) + cases.kernel_writes())
        for address, data in config:
            design.write(address, data)
        preamble = cases.Preamble(1, delay, 3000, np.ones(model.SLICES * model.BEAMS))
        slot = cases.Slot(1, [root], 1, [[preamble]], sigma=0.0)
        blocks = cases.slot_blocks(np.random.default_rng(0), slot)
        reports = design.run([cases.model_items(cases.flatten(b)) for b in blocks])

        detections = [fields for fields in map(model.decode_report, reports)
                      if fields["kind"] == model.REPORT_DETECTION]
        if len(detections) != 1:
            problems.append(f"delay {delay}: {len(detections)} detections")
            continue
        estimate = detections[0]["bin"] + detections[0]["fraction"] / 16
        if abs(estimate - delay) > 1 / 16:
            problems.append(f"delay {delay:.4f}: estimate {estimate:.4f}, "
                            f"error {16 * (estimate - delay):+.2f}/16 bin")
    return problems


# -----------------------------------------------------------------------------
# Search rules
# -----------------------------------------------------------------------------

def check_search_rules():
    """Eligibility by window and threshold, and the lowest bin on a tie."""
    problems = []
    window_count, window_length = 4, 8
    combined = np.full(model.BINS, 10, dtype=np.int64)
    combined[40] = 5000
    combined[5] = 900
    combined[12] = 900
    combined[20] = 100

    def expect(limit, used, wanted, label):
        found = model.search(combined, limit, used, window_count, window_length)
        if found != wanted:
            problems.append(f"{label}: bin {found}, expected {wanted}")

    expect(50, set(), 5, "tie between windows 0 and 1")
    expect(50, {0}, 12, "window 0 used")
    expect(50, {0, 1}, 20, "windows 0 and 1 used")
    expect(100, {0, 1}, None, "value equal to the threshold")
    expect(50, {0, 1, 2}, None, "bin beyond W x L")

    combined[13] = 900
    expect(50, {0}, 12, "tie inside window 1")
    return problems


# -----------------------------------------------------------------------------
# Ingress rules
# -----------------------------------------------------------------------------

def slice_profile(beats):
    item = model.Slice(0)
    item.table = model.exponential_table() + [0] * (model.BINS - model.SUBCARRIERS)
    for address, data in cases.slice_writes([40], 1, 3):
        item.write(address & 0xFFF, data)
    for tag, data in beats:
        item.beat(tag, data)
    return item


def check_ingress():
    """Missing pairs and blocks become zeros, repeats are dropped."""
    problems = []
    rng = np.random.default_rng(9)
    preamble = cases.Preamble(2, 77.25, 6000, np.ones(model.SLICES * model.BEAMS))
    slot = cases.Slot(3, [40], 1, [[preamble]], sigma=500.0)
    blocks = cases.slot_blocks(rng, slot)[0]
    clean = [(tag, data) for _, tag, data in cases.flatten(blocks)]

    zeroed = []
    broken = []
    for index, (tag, data) in enumerate(clean):
        beam, pair = divmod(index, model.PAIRS)
        missing = beam == 5 or (beam == 2 and 30 <= pair <= 34)
        zeroed.append((tag, 0 if missing else data))
        if not missing:
            broken.append((tag, data))
        if beam == 0 and pair == 10:
            broken.append((tag, data ^ 0x0123_4567_89AB_CDEF))
    reference = slice_profile(zeroed)
    result = slice_profile(broken)

    if not np.array_equal(result.profile, reference.profile):
        problems.append("profile differs from the zero-filled stream")
    wanted = model.STATUS_MISSING_PAIRS | model.STATUS_MISSING_BLOCK | model.STATUS_REPEATED
    if result.status != wanted:
        problems.append(f"STATUS {result.status:#04x}, expected {wanted:#04x}")
    if [record.error for record in result.done_records] != [True]:
        problems.append("done record without the error flag")
    if reference.done_records[0].error:
        problems.append("error flag on the clean stream")
    return problems


def done_flag_slice(beats, roots, repetitions):
    item = model.Slice(0)
    item.table = model.exponential_table() + [0] * (model.BINS - model.SUBCARRIERS)
    for address, data in cases.slice_writes(roots, repetitions, 3):
        item.write(address & 0xFFF, data)
    for tag, data in beats:
        item.beat(tag, data)
    return item


def check_done_flag():
    """Errors count up to the end of each occasion's last transform."""
    problems = []
    rng = np.random.default_rng(11)
    roots = [40, 41]
    repetitions = 2
    blocks = [cases.slot_blocks(rng, cases.Slot(number, roots, repetitions, [[], []],
                                                sigma=500.0))[0]
              for number in (3, 4)]
    last = repetitions - 1

    def stream(number, change=None):
        beats = []
        for key in sorted(blocks[number - 3]):
            for pair, (_, tag, data) in enumerate(blocks[number - 3][key]):
                beat = change(key, pair, tag, data) if change else (tag, data)
                if beat is not None:
                    beats.append(beat)
        return beats

    def expect(label, beats, flags, zeroed=None):
        result = done_flag_slice(beats, roots, repetitions)
        found = [(record.slot, record.error) for record in result.done_records]
        if found != flags:
            problems.append(f"{label}: done records {found}, expected {flags}")
        if zeroed is not None and len(found) == len(flags):
            reference = done_flag_slice(zeroed, roots, repetitions)
            for record, wanted in zip(result.done_records, reference.done_records):
                if not np.array_equal(record.profile, wanted.profile):
                    problems.append(f"{label}: occasion {record.occasion} profile differs "
                                    "from the zero-filled stream")

    def tail_pairs_from(occasion, first, replace):
        def change(key, pair, tag, data):
            if key == (last, occasion, 7) and pair >= first:
                return replace(pair, tag, data)
            return (tag, data)
        return change

    expect("clean", stream(3), [(3, False), (3, False)])

    # Pairs 60 to 69 of occasion 0's last transform missing, completed at
    # occasion 1's first beat
    expect("late missing pairs", stream(3, tail_pairs_from(0, 60, lambda p, t, d: None)),
           [(3, True), (3, True)],
           stream(3, tail_pairs_from(0, 60, lambda p, t, d: (t, 0))))

    # An error after occasion 0's last transform counts for occasion 1 alone
    def after_tail(key, pair, tag, data):
        return None if key == (last, 1, 0) and pair == 5 else (tag, data)
    expect("error after the last transform", stream(3, after_tail), [(3, False), (3, True)])

    # Tag error at pair 40 of occasion 1's last transform
    def tag_error(pair, tag, data):
        if pair == 40:
            return (tag | (3 << 7), data)
        return None
    expect("tag error in the last transform", stream(3, tail_pairs_from(1, 40, tag_error)),
           [(3, False), (3, True)],
           stream(3, tail_pairs_from(1, 40, lambda p, t, d: (t, 0))))

    # Slot 4's mark at pair 40 of occasion 1's last transform; the error
    # stays with slot 3
    cut = stream(3, tail_pairs_from(1, 40, lambda p, t, d: None))
    expect("mark in the last transform", cut + stream(4),
           [(3, False), (3, True), (4, False), (4, False)],
           stream(3, tail_pairs_from(1, 40, lambda p, t, d: (t, 0))) + stream(4))
    return problems


# -----------------------------------------------------------------------------
# Answer time-out
# -----------------------------------------------------------------------------

def check_abandon():
    """Reports of an occasion abandoned at its STREAM or at a CANCEL."""
    problems = []
    occasion, slot, noise = 2, 9, 0x5_4321 << 11
    served = [model.detection_report(occasion, slot, 1, 45, -3, 700),
              model.detection_report(occasion, slot, 4, 140, 5, 650),
              model.detection_report(occasion, slot, 6, 200, 0, 610),
              model.end_report(occasion, slot, 3, model.FLAG_INGRESS, noise)]

    def expect(label, result, words, status):
        if result != (words, status):
            found = ", ".join(f"{word:012X}" for word in result[0])
            problems.append(f"{label}: {found} with STATUS {result[1]:#x}")

    expect("STREAM, slice 1 short", model.abandon_occasion(served, None, 0b0010),
           [0xA60C_0000_0000 | (0b0010 << 30), 0xA500_0000_0000 | (0b011 << 21)],
           0x8)
    expect("CANCEL of detection 1, slices 0 and 3 short, combiner",
           model.abandon_occasion(served, 1, 0b1001, combiner=True),
           served[:2] + [0xA610_0000_0000 | (0b1001 << 30),
                         0xA508_0000_0000 | (0b111 << 21) | 0x5_4321],
           0xC)
    expect("CANCEL of the last detection, all short", model.abandon_occasion(served, 2),
           served[:3] + [0xA610_0000_0000 | (0b1111 << 30),
                         0xA50C_0000_0000 | (0b011 << 21) | 0x5_4321],
           0x8)

    expect("STREAM cut in full flow, no slice short",
           model.abandon_occasion(served, None, 0, in_flow=True),
           [0xA60C_0000_0000, 0xA500_0000_0000 | (0b011 << 21)],
           0x8)

    fields = model.decode_report(model.abandon_occasion(served, 0, 0b0100)[0][1])
    if (fields["code"], fields["short_slices"]) != (model.ERROR_CANCEL_TIMEOUT, 0b0100):
        problems.append(f"error report decodes as {fields}")
    for label, detection, short, in_flow in (("CANCEL of a fourth detection", 3, 1, False),
                                             ("no short slice", None, 0, False),
                                             ("a short slice in full flow", None, 1, True)):
        try:
            model.abandon_occasion(served, detection, short, in_flow=in_flow)
            problems.append(f"{label} was not refused")
        except ValueError:
            pass
    return problems


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

CHECKS = [
    ("transform against the float inverse DFT", check_transform_float),
    ("transform against the plain five steps", check_transform_exact),
    ("standard preambles peak at their cyclic shift", check_standard_preambles),
    ("single preamble delay within 1/16 bin", check_delay),
    ("single preamble delay within 1/16 bin off the sixteenths", check_delay_off_grid),
    ("search eligibility and tie rule", check_search_rules),
    ("ingress zero fill and drops", check_ingress),
    ("done flag up to the last transform", check_done_flag),
    ("occasion abandoned on the answer time-out", check_abandon),
]


def main():
    passed = failed = 0
    for label, check in CHECKS:
        try:
            problems = check()
        except Exception as error:  # a crash is a failure, never a pass
            problems = [f"{type(error).__name__}: {error}"]
        if problems:
            failed += 1
            print(f"FAIL  {label}")
            for line in problems:
                print(f"      {line}")
        else:
            passed += 1
            print(f"PASS  {label}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
