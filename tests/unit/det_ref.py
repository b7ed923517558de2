#!/usr/bin/env python3
# =============================================================================
# det_ref.py
# Detector reference model and unit-test case writer
# =============================================================================
"""Writes the detector unit test's inputs and expected reports.

Usage: det_ref.py OUTPUT_DIR

The files are generated at each run and are not committed. The scenario
(occasions, slots, missing and late done beats) is the one that
tests/unit/det_tb.sv plays, and both must change together.
"""

import copy
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from interp_table import FRACTION_TABLE, QUOTIENT_BITS  # noqa: E402

SLICES = 4
OCCASIONS = 4
BEAMS = 8
BINS = 256
TAPS = 17
MASK32 = (1 << 32) - 1

# Report kinds and error codes
DETECTION = 0
END = 1
ERROR = 2
ERROR_TIMEOUT = 1
ERROR_SLOT = 2

# Register values written by the testbench, in this order
WINDOW_COUNT = 16
WINDOW_LENGTH = 13
THR_MULT = 48
THR_MIN_FIRST = 1 << 20
MAX_DET_FIRST = 8
TIMEOUT = 2
THR_MIN_SECOND = 3 << 21
MAX_DET_SECOND = 2
WINDOW_COUNT_LAST = 7
TIMEOUT_LAST = 12

# Scenario
FIRST_OCCASION, FIRST_SLOT = 0, 3
TIMEOUT_OCCASION, TIMEOUT_SLOT = 1, 3
SECOND_OCCASION, TRAILING_SLOT, NEWEST_SLOT = 2, 5, 9
ORDER_SLOT = 4
PING_OCCASION, PING_SLOT, PING_ROUNDS = 3, 5, 36
RESTART_OCCASION, RESTART_SLOT = 0, 14

PEAK_WIDTH = 0.9


# -----------------------------------------------------------------------------
# Specification
# -----------------------------------------------------------------------------

def combined(sums):
    """C[k] from the four slices' 35-bit sums."""
    return [sum(s[k] for s in sums) >> 5 for k in range(BINS)]


def slice_sums(profiles, occasion):
    """S[k] of every slice: the sum of its 8 beams."""
    return [[sum(profiles[s][occasion][b][k] for b in range(BEAMS)) for k in range(BINS)]
            for s in range(SLICES)]


def threshold(noise, thr_mult, thr_min):
    return max(thr_min, (noise * thr_mult) >> 4)


def search(c, count, length, limit, closed):
    best = None
    for k in range(BINS):
        if k >= count * length:
            continue
        if k // length in closed:
            continue
        if c[k] > limit and (best is None or c[k] > c[best]):
            best = k
    return best


def fraction(c, k):
    a = c[(k - 1) % BINS]
    b = c[k]
    n = c[(k + 1) % BINS]
    v = 2 * b - a - n
    if v <= 0:
        return 0
    slope = n - a
    quotient = min(1 << QUOTIENT_BITS, (abs(slope) << QUOTIENT_BITS) // v)
    size = FRACTION_TABLE[quotient]
    return size if slope >= 0 else -size


def cancel(profiles, occasion, k, coefficients, c):
    """Cancels in every slice and beam, then updates C for the 17 bins."""
    for s in range(SLICES):
        for b in range(BEAMS):
            beam = profiles[s][occasion][b]
            peak = beam[k]
            for d in range(-8, 9):
                j = (k + d) % BINS
                beam[j] = max(0, beam[j] - ((peak * coefficients[d + 8]) >> 16))
    sums = slice_sums(profiles, occasion)
    for d in range(-8, 9):
        j = (k + d) % BINS
        c[j] = sum(s[j] for s in sums) >> 5


def detection_report(occasion, slot, window, k, f, power):
    return (occasion << 46 | slot << 42 | DETECTION << 40 | window << 34 | k << 26
            | (f & 0x1F) << 21 | min(power >> 11, (1 << 21) - 1))


def end_report(occasion, slot, count, error, noise):
    return (occasion << 46 | slot << 42 | END << 40 | count << 34 | error << 21
            | min(noise >> 11, (1 << 21) - 1))


def error_report(occasion, slot, code):
    return occasion << 46 | slot << 42 | ERROR << 40 | code << 34


def newest_slot(slots, fallback):
    """The slot that every other slot trails by 0 to 7, lowest slice first."""
    for slot in slots:
        if all((slot - other) % 16 <= 7 for other in slots):
            return slot
    return fallback


def slot_mismatch(occasion, slots, completing):
    """Slot that stays in a complete set whose slots differ, and the error
    reports and releases of the trailing slots in the order of their lowest
    slice."""
    newest = newest_slot(slots, slots[completing])
    trailing = []
    for slot in slots:
        if slot != newest and slot not in trailing:
            trailing.append(slot)
    reports = [error_report(occasion, slot, ERROR_SLOT) for slot in trailing]
    return newest, reports, [(occasion, slot) for slot in trailing]


def restarted_timeout(occasion, slots, completing):
    """Reports and releases of a mismatch whose kept slices then time out.
    The restarted set holds the newest slot alone, and the time-out report
    names it."""
    newest, reports, releases = slot_mismatch(occasion, slots, completing)
    reports.append(error_report(occasion, newest, ERROR_TIMEOUT))
    releases.append((occasion, newest))
    return reports, releases


def serve(profiles, kernels, occasion, slot, error, thr_min, max_det,
          count=WINDOW_COUNT, length=WINDOW_LENGTH):
    c = combined(slice_sums(profiles, occasion))
    noise = sum(c) >> 8
    limit = threshold(noise, THR_MULT, thr_min)
    closed = set()
    reports = []
    while len(reports) < max_det:
        k = search(c, count, length, limit, closed)
        if k is None:
            break
        window = k // length
        f = fraction(c, k)
        reports.append(detection_report(occasion, slot, window, k, f, c[k]))
        closed.add(window)
        cancel(profiles, occasion, k, kernels[f + 8], c)
    reports.append(end_report(occasion, slot, len(reports), error, noise))
    return reports, limit


# -----------------------------------------------------------------------------
# Case
# -----------------------------------------------------------------------------

def shape(x):
    return math.exp(-x * x / (2 * PEAK_WIDTH * PEAK_WIDTH))


def make_kernels():
    return [[min(65535, round(65536 * shape(d - f / 16))) for d in range(-8, 9)]
            for f in range(-8, 9)]


def add_peak(profiles, occasion, centre, offset, amplitude, rng):
    for s in range(SLICES):
        for b in range(BEAMS):
            scale = amplitude * rng.uniform(0.5, 1.5)
            for d in range(-8, 9):
                j = (centre + d) % BINS
                value = profiles[s][occasion][b][j] + int(scale * shape(d - offset))
                profiles[s][occasion][b][j] = min(MASK32, value)


def make_profiles(rng):
    profiles = [[[[0] * BINS for _ in range(BEAMS)] for _ in range(OCCASIONS)]
                for _ in range(SLICES)]
    floors = {0: 1 << 26, 1: 1 << 22, 2: 1 << 20, 3: 1 << 22}
    for s in range(SLICES):
        for o in range(OCCASIONS):
            for b in range(BEAMS):
                profiles[s][o][b] = [rng.randrange(floors[o]) for _ in range(BINS)]

    # First occasion: bins 40 and 168 tie across the halves, bins 100 and 101
    # tie inside one, 50 and 157 share a window with a detection, and 212 lies
    # in window W. The floor takes the bin sum above 32 bits.
    add_peak(profiles, 0, 40, 0.3, 1 << 29, rng)
    add_peak(profiles, 0, 100, -0.2, 1 << 28, rng)
    add_peak(profiles, 0, 50, 0.0, 1 << 28, rng)
    add_peak(profiles, 0, 212, 0.0, 1 << 30, rng)
    for s in range(SLICES):
        for b in range(BEAMS):
            beam = profiles[s][0][b]
            for d in range(-8, 9):
                beam[168 + d] = beam[40 + d]
            beam[101] = beam[100]
    add_peak(profiles, 0, 157, 0.0, 1 << 28, rng)

    # Second occasion: bin 0 ties with bin 255, which lies in no window, and
    # a peak ends the low half
    add_peak(profiles, 2, 0, -0.35, 1 << 24, rng)
    add_peak(profiles, 2, 127, 0.25, 1 << 23, rng)
    add_peak(profiles, 2, 64, 0.0, 3 << 21, rng)
    for s in range(SLICES):
        for b in range(BEAMS):
            profiles[s][2][b][255] = profiles[s][2][b][0]

    # Occasion 1, served with W x L = 91: bin 90 ends the last window and its
    # curvature is 0, with the larger bin 91 in window W. Equal beams make
    # C equal to the beam value.
    for s in range(SLICES):
        for b in range(BEAMS):
            profiles[s][1][b][89] = (1 << 26) - (1 << 24)
            profiles[s][1][b][90] = 1 << 26
            profiles[s][1][b][91] = (1 << 26) + (1 << 24)
    return profiles


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    rng = random.Random(20250)
    kernels = make_kernels()
    profiles = make_profiles(rng)

    with open(out / "profiles.hex", "w") as f:
        for s in range(SLICES):
            for o in range(OCCASIONS):
                for b in range(BEAMS):
                    for k in range(BINS):
                        f.write(f"{profiles[s][o][b][k]:08x}\n")

    words = [0] * 128
    for index, kernel in enumerate(kernels):
        for tap, value in enumerate(kernel):
            words[5 * index + tap // 4] |= value << (16 * (tap % 4))
    with open(out / "kernel.hex", "w") as f:
        for word in words:
            f.write(f"{word:016x}\n")

    settings = [
        WINDOW_LENGTH - 1 << 8 | WINDOW_COUNT,
        THR_MULT,
        THR_MIN_FIRST,
        MAX_DET_FIRST,
        TIMEOUT,
        THR_MIN_SECOND,
        MAX_DET_SECOND,
        WINDOW_LENGTH - 1 << 8 | WINDOW_COUNT_LAST,
        TIMEOUT_LAST,
    ]
    with open(out / "settings.hex", "w") as f:
        for value in settings:
            f.write(f"{value:08x}\n")

    # The case must exercise what the test claims
    start = combined(slice_sums(profiles, FIRST_OCCASION))
    start_limit = threshold(sum(start) >> 8, THR_MULT, THR_MIN_FIRST)
    if sum(start) >> 32 == 0:
        sys.exit("case keeps the first bin sum below 32 bits")
    if not all(start[k] > start_limit for k in (50, 157, 212)):
        sys.exit("case has no closed-window or out-of-window peak above the threshold")
    unlimited, _ = serve(copy.deepcopy(profiles), kernels, SECOND_OCCASION, NEWEST_SLOT, 1,
                         THR_MIN_SECOND, 8)
    if len(unlimited) <= MAX_DET_SECOND + 1:
        sys.exit("case does not reach MAX_DET in the second occasion")

    first, first_limit = serve(profiles, kernels, FIRST_OCCASION, FIRST_SLOT, 0,
                               THR_MIN_FIRST, MAX_DET_FIRST)
    timed_out = [error_report(TIMEOUT_OCCASION, TIMEOUT_SLOT, ERROR_TIMEOUT)]
    mismatch = [error_report(SECOND_OCCASION, TRAILING_SLOT, ERROR_SLOT)]
    # The second occasion's end report carries the ingress error flag (bit 21)
    # and, for the beat with the wrong bin label, the combiner flag (bit 23)
    second, second_limit = serve(profiles, kernels, SECOND_OCCASION, NEWEST_SLOT, 1 | 4,
                                 THR_MIN_SECOND, MAX_DET_SECOND)

    # Occasions 3 and 1 complete together after occasion 2, so 3 goes first
    order = []
    for o in (PING_OCCASION, TIMEOUT_OCCASION):
        order += serve(profiles, kernels, o, ORDER_SLOT, 0, THR_MIN_SECOND, MAX_DET_SECOND,
                       WINDOW_COUNT_LAST)[0]
    if order[1] != detection_report(TIMEOUT_OCCASION, ORDER_SLOT, 6, 90, 0, 1 << 26):
        sys.exit("case does not detect bin 90 with fraction 0 in occasion 1")

    # Alternating slot mismatches, one error report each, then a served set
    ping = [error_report(PING_OCCASION, (PING_SLOT + r) % 16, ERROR_SLOT) for r in range(PING_ROUNDS)]
    final_slot = (PING_SLOT + PING_ROUNDS) % 16
    ping += serve(profiles, kernels, PING_OCCASION, final_slot, 0, THR_MIN_SECOND, MAX_DET_SECOND,
                  WINDOW_COUNT_LAST)[0]

    # Slice k alone reports slot RESTART_SLOT + k, the other three the next
    # slot, and slice k sends nothing more, for each k
    restart = []
    restart_releases = []
    for k in range(SLICES):
        slots = [(RESTART_SLOT + k + 1) % 16] * SLICES
        slots[k] = (RESTART_SLOT + k) % 16
        completing = max(s for s in range(SLICES) if s != k)
        reports, released = restarted_timeout(RESTART_OCCASION, slots, completing)
        if reports[-1] == error_report(RESTART_OCCASION, slots[k], ERROR_TIMEOUT):
            sys.exit("case times out with the slot of the set's first done beat")
        restart += reports
        restart_releases += released

    expected = first + timed_out + mismatch + second + order + ping + restart
    releases = ([(FIRST_OCCASION, FIRST_SLOT), (TIMEOUT_OCCASION, TIMEOUT_SLOT),
                 (SECOND_OCCASION, TRAILING_SLOT), (SECOND_OCCASION, NEWEST_SLOT),
                 (PING_OCCASION, ORDER_SLOT), (TIMEOUT_OCCASION, ORDER_SLOT)]
                + [(PING_OCCASION, (PING_SLOT + r) % 16) for r in range(PING_ROUNDS)]
                + [(PING_OCCASION, final_slot)]
                + restart_releases)

    if len(first) != 4 or len(second) != 3:
        sys.exit(f"case does not give 3 and 2 detections: {len(first) - 1}, {len(second) - 1}")
    if first_limit == THR_MIN_FIRST or second_limit != THR_MIN_SECOND:
        sys.exit("case does not exercise both sides of the threshold")
    fractions = {(r >> 21 & 31) for r in first + second if r >> 40 & 3 == DETECTION}
    if not {8, 0x18} <= fractions:
        sys.exit("case does not reach both fraction limits")
    if PING_ROUNDS <= 32:
        sys.exit("case does not use up the report credits")

    with open(out / "expected.hex", "w") as f:
        for report in expected:
            f.write(f"{report:012x}\n")
    with open(out / "expected_count.hex", "w") as f:
        f.write(f"{len(expected):08x}\n{len(releases):08x}\n{len(expected) - len(restart):08x}\n")
    with open(out / "releases.hex", "w") as f:
        for occasion, slot in releases:
            f.write(f"{occasion << 4 | slot:02x}\n")

    detections = sum(1 for r in expected if r >> 40 & 3 == DETECTION)
    print(f"{len(expected)} reports ({detections} detections) and {len(releases)} releases in {out}")

if __name__ == "__main__":
    main()
