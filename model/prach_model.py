# =============================================================================
# prach_model.py
# Bit-exact reference model of Dahlonega-PRACH
# =============================================================================

import math

import numpy as np

from interp_table import FRACTION_TABLE, QUOTIENT_BITS

# -----------------------------------------------------------------------------
# Sizes and limits
# -----------------------------------------------------------------------------

SLICES = 4
BEAMS = 8
OCCASIONS = 4
PAIRS = 70
SUBCARRIERS = 139
BINS = 256
MAX_REPS = 12
KERNEL_TAPS = 17
MARK_BASE = 112

FFT_LIMIT = 1 << 23
LANE_POWER_MAX = (1 << 28) - 1
PROFILE_MAX = (1 << 32) - 1
REPORT_POWER_MAX = (1 << 21) - 1

REPORT_DETECTION = 0
REPORT_END = 1
REPORT_ERROR = 2
ERROR_TIMEOUT = 1
ERROR_SLOT = 2
ERROR_STREAM_TIMEOUT = 3
ERROR_CANCEL_TIMEOUT = 4

# End report error flags, bit 0 of the field is report bit 21
FLAG_INGRESS = 1 << 0
FLAG_ANSWER_TIMEOUT = 1 << 1
FLAG_COMBINER = 1 << 2

# Slice STATUS bits
STATUS_TAG_ERROR = 1 << 0
STATUS_MISSING_PAIRS = 1 << 1
STATUS_REPEATED = 1 << 2
STATUS_MISSING_BLOCK = 1 << 3
STATUS_ABANDONED = 1 << 4

# Detector STATUS bits
DET_STATUS_TIMEOUT = 1 << 0
DET_STATUS_SLOT = 1 << 1
DET_STATUS_COMBINER = 1 << 2
DET_STATUS_ANSWER = 1 << 3

TARGET_DETECTOR = 4
TARGET_TOP = 5
TARGET_ALL_SLICES = 8


class RingError(Exception):
    """A ring access that the design answers with an error response."""


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat16(values):
    return np.clip(values, -32768, 32767)


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


def check_fft_range(*arrays):
    # The specification bounds every stage by 139 x 2^15 x sqrt(2), so a
    # value outside 24 bits means the model itself is wrong.
    for array in arrays:
        if array.size and (array.max() >= FFT_LIMIT or array.min() < -FFT_LIMIT):
            raise OverflowError("transform value outside 24 bits")


# -----------------------------------------------------------------------------
# Root sequence and rotator
# -----------------------------------------------------------------------------

def exponential_table():
    words = []
    for phase in range(SUBCARRIERS):
        angle = 2 * math.pi * phase / SUBCARRIERS
        e_i = round_half_away(32767 * math.cos(angle))
        e_q = round_half_away(-32767 * math.sin(angle))
        words.append(((e_q & 0xFFFF) << 16) | (e_i & 0xFFFF))
    return words


def root_phases(root):
    # Subcarrier k of root u's preamble is the table entry at index
    # 69 (v k^2 + k) mod 139 times a constant, where v = 1/u mod 139 and 69
    # is -1/2 mod 139. ROOTn keeps the standard's u.
    inverse = pow(root, -1, SUBCARRIERS)
    phases = []
    phase = 0
    step = 69 * (inverse + 1) % SUBCARRIERS
    for _ in range(SUBCARRIERS):
        phases.append(phase)
        phase = (phase + step) % SUBCARRIERS
        step = (step - inverse) % SUBCARRIERS
    return phases


def rotate(y_i, y_q, e_i, e_q):
    re = y_i * e_i + y_q * e_q
    im = y_q * e_i - y_i * e_q
    x_i = sat16((re + (1 << 15)) >> 16)
    x_q = sat16((im + (1 << 15)) >> 16)
    return x_i, x_q


def correlate(y_i, y_q, root, table):
    phases = root_phases(root)
    words = np.array([table[p] for p in phases], dtype=np.int64)
    e_i = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    e_q = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return rotate(np.asarray(y_i, np.int64), np.asarray(y_q, np.int64), e_i, e_q)


# -----------------------------------------------------------------------------
# Radix-2-squared transform
# -----------------------------------------------------------------------------

_twiddle_cache = {}


def twiddles(size):
    if size not in _twiddle_cache:
        c_r = np.zeros(size, dtype=np.int64)
        c_i = np.zeros(size, dtype=np.int64)
        half = size // 2
        quarter = size // 4
        for position in range(size):
            k1 = position // half
            k2 = (position // quarter) % 2
            n3 = position % quarter
            theta = 2 * math.pi * n3 * (k1 + 2 * k2) / size
            c_r[position] = round_half_away(16384 * math.cos(theta))
            c_i[position] = round_half_away(16384 * math.sin(theta))
        _twiddle_cache[size] = (c_r, c_i)
    return _twiddle_cache[size]


def radix22_step(v_r, v_i, size):
    """One step at size L on every block (one block a row)."""
    half = size // 2
    quarter = size // 4

    # first butterfly
    s_r = np.concatenate((v_r[:, :half] + v_r[:, half:], v_r[:, :half] - v_r[:, half:]), axis=1)
    s_i = np.concatenate((v_i[:, :half] + v_i[:, half:], v_i[:, :half] - v_i[:, half:]), axis=1)

    # trivial rotation by j
    rotated_r = -s_i[:, 3 * quarter:]
    rotated_i = s_r[:, 3 * quarter:].copy()
    s_r[:, 3 * quarter:] = rotated_r
    s_i[:, 3 * quarter:] = rotated_i
    check_fft_range(s_r, s_i)

    # second butterfly
    t_r = np.empty_like(s_r)
    t_i = np.empty_like(s_i)
    for base in (0, half):
        upper = slice(base, base + quarter)
        lower = slice(base + quarter, base + half)
        t_r[:, upper] = s_r[:, upper] + s_r[:, lower]
        t_i[:, upper] = s_i[:, upper] + s_i[:, lower]
        t_r[:, lower] = s_r[:, upper] - s_r[:, lower]
        t_i[:, lower] = s_i[:, upper] - s_i[:, lower]
    check_fft_range(t_r, t_i)

    # twiddle
    if size > 4:
        c_r, c_i = twiddles(size)
        out_r = (t_r * c_r - t_i * c_i + (1 << 13)) >> 14
        out_i = (t_r * c_i + t_i * c_r + (1 << 13)) >> 14
        check_fft_range(out_r, out_i)
        return out_r, out_i
    return t_r, t_i


def transform(x_i, x_q):
    """256-point inverse DFT of 139 samples, outputs in position order."""
    v_r = np.zeros(BINS, dtype=np.int64)
    v_i = np.zeros(BINS, dtype=np.int64)
    v_r[:SUBCARRIERS] = x_i
    v_i[:SUBCARRIERS] = x_q

    # Each step's four quarters are contiguous, so they become the rows of
    # the next step and the position order is kept.
    size = BINS
    while size >= 4:
        v_r, v_i = radix22_step(v_r.reshape(-1, size), v_i.reshape(-1, size), size)
        size //= 4
    return v_r.reshape(BINS), v_i.reshape(BINS)


BIN_OF_POSITION = np.array([bitrev8(j) for j in range(BINS)])


def positions_to_bins(values):
    bins = np.empty_like(values)
    bins[BIN_OF_POSITION] = values
    return bins


# -----------------------------------------------------------------------------
# Power and accumulation
# -----------------------------------------------------------------------------

def lane_power(x_r, x_i):
    return np.minimum((x_r * x_r + x_i * x_i) >> 15, LANE_POWER_MAX)


def accumulate(profile, power, first):
    if first:
        return power.copy()
    return np.minimum(profile + power, PROFILE_MAX)


def beam_power(y_i, y_q, root, table):
    """Rotator, transform and power of one transform, in bin order."""
    x_i, x_q = correlate(y_i, y_q, root, table)
    out_r, out_i = transform(x_i, x_q)
    return positions_to_bins(lane_power(out_r, out_i))


# -----------------------------------------------------------------------------
# Slice combined sums and cancellation
# -----------------------------------------------------------------------------

def slice_sum(profile):
    """S[k] over the 8 beams of one occasion (profile shape 8 x 256)."""
    return profile.sum(axis=0)


def slice_cancel(profile, peak, kernel):
    """Cancellation in one slice, returns the updated sums of the 17 bins."""
    peak_power = profile[:, peak].copy()
    updated = {}
    for d in range(-8, 9):
        j = (peak + d) % BINS
        reduction = (peak_power * kernel[d + 8]) >> 16
        profile[:, j] = np.maximum(0, profile[:, j] - reduction)
        updated[j] = int(profile[:, j].sum())
    return updated


# -----------------------------------------------------------------------------
# Detector arithmetic
# -----------------------------------------------------------------------------

def combine(slice_sums):
    total = np.zeros(BINS, dtype=np.int64)
    for sums in slice_sums:
        total += sums
    return total >> 5


def noise_floor(combined):
    return int(combined.sum()) >> 8


def threshold(noise, thr_mult, thr_min):
    return max(thr_min, (noise * thr_mult) >> 4)


def window_of(k, window_count, window_length):
    if k < window_count * window_length:
        return k // window_length
    return None


def search(combined, limit, used_windows, window_count, window_length):
    """Strongest eligible bin, lowest bin on a tie, or None."""
    best = None
    for k in range(BINS):
        window = window_of(k, window_count, window_length)
        if window is None or window in used_windows:
            continue
        value = int(combined[k])
        if value > limit and (best is None or value > int(combined[best])):
            best = k
    return best


def fraction_of(curvature, slope):
    """Fraction in sixteenths from v = 2b - a - c and c - a."""
    if curvature <= 0:
        return 0
    quotient = min(1 << QUOTIENT_BITS, (abs(slope) << QUOTIENT_BITS) // curvature)
    magnitude = FRACTION_TABLE[quotient]
    return magnitude if slope > 0 else -magnitude


def interpolate(combined, k):
    a = int(combined[(k - 1) % BINS])
    b = int(combined[k])
    c = int(combined[(k + 1) % BINS])
    return fraction_of(2 * b - a - c, c - a)


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def detection_report(occasion, slot, window, k, fraction, power):
    return ((occasion << 46) | (slot << 42) | (REPORT_DETECTION << 40) | (window << 34)
            | (k << 26) | ((fraction & 0x1F) << 21) | power)


def end_report(occasion, slot, count, error_flags, noise):
    return ((occasion << 46) | (slot << 42) | (REPORT_END << 40) | (count << 34)
            | (error_flags << 21) | min(noise >> 11, REPORT_POWER_MAX))


def error_report(occasion, slot, code, short_slices=0):
    return ((occasion << 46) | (slot << 42) | (REPORT_ERROR << 40) | (code << 34)
            | (short_slices << 30))


def decode_report(word):
    kind = (word >> 40) & 3
    fields = {"occasion": word >> 46, "slot": (word >> 42) & 0xF, "kind": kind}
    if kind == REPORT_DETECTION:
        fields.update(window=(word >> 34) & 0x3F, bin=(word >> 26) & 0xFF,
                      fraction=signed(word >> 21, 5), power=word & REPORT_POWER_MAX)
    elif kind == REPORT_END:
        fields.update(count=(word >> 34) & 0xF, error_flags=(word >> 21) & 0x1F,
                      noise=word & REPORT_POWER_MAX)
    else:
        fields.update(code=(word >> 34) & 0x3F, short_slices=(word >> 30) & 0xF)
    return fields


def abandon_occasion(reports, detection=None, short_slices=0xF, combiner=False,
                     in_flow=False):
    """Reports and detector STATUS of an occasion abandoned on the answer
    time-out, at its STREAM (detection None) or at the CANCEL of a detection
    counted from 0, from the reports that it sends when served in full.

    in_flow marks a time-out that cuts every slice's answer while its beats
    still arrive one a cycle. Every slice then has a beat in the combiner,
    so no slice is named short and short_slices must be 0."""
    *detections, end = reports
    fields = decode_report(end)
    if fields["kind"] != REPORT_END:
        raise ValueError("the occasion's reports do not close with an end report")
    if any(decode_report(word)["kind"] != REPORT_DETECTION for word in detections):
        raise ValueError("the occasion's reports hold more than detections and an end")
    if in_flow and short_slices != 0:
        raise ValueError(f"short slices {short_slices:#x} where every answer was in flow")
    if not in_flow and not 1 <= short_slices <= 0xF:
        raise ValueError(f"short slices {short_slices:#x} name no slice")
    occasion, slot = fields["occasion"], fields["slot"]
    flags = fields["error_flags"] | FLAG_ANSWER_TIMEOUT
    if combiner:
        flags |= FLAG_COMBINER

    if detection is None:
        kept = []
        code = ERROR_STREAM_TIMEOUT
        noise_field = 0
    else:
        if not 0 <= detection < len(detections):
            raise ValueError(f"detection {detection} of {len(detections)} has no CANCEL")
        kept = detections[:detection + 1]
        code = ERROR_CANCEL_TIMEOUT
        noise_field = fields["noise"]

    # The end report's noise field is kept as the model wrote it, already
    # shifted and limited, so it is placed back directly.
    closing = ((occasion << 46) | (slot << 42) | (REPORT_END << 40) | (len(kept) << 34)
               | (flags << 21) | noise_field)
    status = DET_STATUS_ANSWER | (DET_STATUS_COMBINER if combiner else 0)
    return kept + [error_report(occasion, slot, code, short_slices), closing], status


# -----------------------------------------------------------------------------
# Slice: registers, ingress and profiles
# -----------------------------------------------------------------------------

class DoneRecord:
    def __init__(self, occasion, slot, error, profile):
        self.occasion = occasion
        self.slot = slot
        self.error = error
        self.profile = profile


class Slice:
    def __init__(self, index):
        self.index = index
        self.table = [0] * BINS
        self.profile = np.zeros((BEAMS, OCCASIONS, BINS), dtype=np.int64)
        self.reset()

    def reset(self):
        # The table SRAM and the profile SRAMs keep their contents.
        self.shadow = {"roots": [1] * OCCASIONS, "occasions": 4, "repetitions": 1}
        self.active = {"roots": [1] * OCCASIONS, "occasions": 4, "repetitions": 1}
        self.armed = False
        self.armed_slot = 0
        self.status = 0
        self.table_address = 0
        self.mark_slot = 0
        self.in_slot = False
        self.slot_open = False
        self.done_records = []

    # register access

    def write(self, offset, data):
        if offset <= 0x003:
            root = data & 0xFF
            if not 1 <= root <= 138:
                raise RingError(f"root {root} out of range")
            self.shadow["roots"][offset] = root
        elif offset == 0x004:
            count = data & 0x7
            if not 1 <= count <= OCCASIONS:
                raise RingError(f"occasion count {count} out of range")
            self.shadow["occasions"] = count
        elif offset == 0x005:
            count = data & 0xF
            if not 1 <= count <= MAX_REPS:
                raise RingError(f"repetition count {count} out of range")
            self.shadow["repetitions"] = count
        elif offset == 0x006:
            self.armed = True
            self.armed_slot = data & 0xF
        elif offset == 0x008:
            self.status &= ~data
        elif offset == 0x00A:
            self.table_address = data & 0xFF
        elif offset == 0x00B:
            self.table[self.table_address] = data & 0xFFFFFFFF
            self.table_address = (self.table_address + 1) & 0xFF
        else:
            raise RingError(f"slice offset {offset:#05x} is not writable")

    # ingress

    def start_slot(self, slot):
        if self.slot_open and self.position < self.transform_count:
            self.flag(STATUS_ABANDONED)
            self.complete_transform()
        if self.armed and self.armed_slot == slot:
            self.active = {"roots": list(self.shadow["roots"]),
                           "occasions": self.shadow["occasions"],
                           "repetitions": self.shadow["repetitions"]}
            self.armed = False
        self.mark_slot = slot
        self.in_slot = True
        self.slot_open = True
        self.slot_error = False
        self.position = 0
        self.pair = 0
        self.samples_i = np.zeros(2 * PAIRS, dtype=np.int64)
        self.samples_q = np.zeros(2 * PAIRS, dtype=np.int64)
        self.transform_count = self.active["repetitions"] * self.active["occasions"] * BEAMS

    def flag(self, bit):
        self.status |= bit
        self.slot_error = True

    def store_pair(self, pair, data):
        for half in (0, 1):
            word = data >> (32 * half)
            self.samples_i[2 * pair + half] = signed(word, 16)
            self.samples_q[2 * pair + half] = signed(word >> 16, 16)

    def complete_transform(self):
        # A started transform is finished with zeros, and if it is an
        # occasion's last one, its done record carries the error just flagged.
        if self.pair:
            self.finish_transform()

    def finish_transform(self):
        occasions = self.active["occasions"]
        repetition, rest = divmod(self.position, occasions * BEAMS)
        occasion, beam = divmod(rest, BEAMS)

        power = beam_power(self.samples_i[:SUBCARRIERS], self.samples_q[:SUBCARRIERS],
                           self.active["roots"][occasion], self.table)
        self.profile[beam, occasion] = accumulate(self.profile[beam, occasion], power,
                                                  repetition == 0)

        if repetition == self.active["repetitions"] - 1 and beam == BEAMS - 1:
            self.done_records.append(DoneRecord(occasion, self.mark_slot, self.slot_error,
                                                self.profile[:, occasion].copy()))

        self.position += 1
        self.pair = 0
        self.samples_i[:] = 0
        self.samples_q[:] = 0
        if self.position == self.transform_count:
            self.slot_open = False

    def beat(self, tag, data):
        code = tag & 0x7F
        occasion = (tag >> 7) & 0x3
        beam = (tag >> 9) & 0x7

        if code >= MARK_BASE:
            self.start_slot(code - MARK_BASE)
            code = 0
        elif not self.in_slot:
            return

        if occasion >= self.active["occasions"] or PAIRS <= code < MARK_BASE:
            self.flag(STATUS_TAG_ERROR)
            self.complete_transform()
            self.in_slot = False
            return

        # Beats after the last transform of a slot are taken as repeats.
        if self.position >= self.transform_count:
            self.flag(STATUS_REPEATED)
            return

        # The tag holds no repetition, so the beat is placed in the
        # repetition that the ingress expects.
        occasions = self.active["occasions"]
        repetition = self.position // (occasions * BEAMS)
        target = (repetition * occasions + occasion) * BEAMS + beam

        if target < self.position or (target == self.position and code < self.pair):
            self.flag(STATUS_REPEATED)
            return

        if target > self.position:
            self.flag(STATUS_MISSING_BLOCK)
            while self.position < target:
                self.finish_transform()

        if code > self.pair:
            self.flag(STATUS_MISSING_PAIRS)
        self.store_pair(code, data)
        self.pair = code + 1
        if self.pair == PAIRS:
            self.finish_transform()

    def cancel(self, record, peak, kernel):
        return slice_cancel(record.profile, peak, kernel)


# -----------------------------------------------------------------------------
# Detector
# -----------------------------------------------------------------------------

class Detector:
    def __init__(self):
        self.kernel_words = [0] * 128
        self.reset()

    def reset(self):
        # The kernel SRAM keeps its contents.
        self.window_count = 16
        self.window_length = 16
        self.thr_mult = 64
        self.thr_min = 0
        self.max_det = 8
        self.timeout = 0x100
        self.kernel_address = 0
        self.kernel_high = 0
        self.last_served = OCCASIONS - 1

    def write(self, offset, data):
        if offset == 0x000:
            count = data & 0x7F
            length = ((data >> 8) & 0xFF) + 1
            if not 1 <= count <= 64 or count * length > BINS:
                raise RingError(f"window {count} x {length} out of range")
            self.window_count = count
            self.window_length = length
        elif offset == 0x001:
            self.thr_mult = data & 0xFF
        elif offset == 0x002:
            self.thr_min = data & 0xFFFFFF
        elif offset == 0x003:
            count = data & 0xF
            if not 1 <= count <= 8:
                raise RingError(f"MAX_DET {count} out of range")
            self.max_det = count
        elif offset == 0x004:
            self.timeout = data & 0xFFFF
        elif offset == 0x005:
            self.kernel_address = data & 0x7F
        elif offset == 0x006:
            self.kernel_high = data & 0xFFFFFFFF
        elif offset == 0x007:
            self.kernel_words[self.kernel_address] = (self.kernel_high << 32) | (data & 0xFFFFFFFF)
            self.kernel_address = (self.kernel_address + 1) & 0x7F
        elif offset == 0x00C:
            pass
        else:
            raise RingError(f"detector offset {offset:#05x} is not writable")

    def kernel(self, fraction):
        base = 5 * (fraction + 8)
        taps = []
        for index in range(KERNEL_TAPS):
            word = self.kernel_words[base + index // 4]
            taps.append((word >> (16 * (index % 4))) & 0xFFFF)
        return taps

    def serve(self, occasion, records, slices, trace=None):
        """Detections of one occasion with its four done records."""
        slot = records[0].slot
        combined = combine([slice_sum(record.profile) for record in records])
        noise = noise_floor(combined)
        limit = threshold(noise, self.thr_mult, self.thr_min)
        reports = []
        used_windows = set()
        entry = {"occasion": occasion, "slot": slot, "noise": noise, "threshold": limit,
                 "detections": [], "end": None}

        while len(used_windows) < self.max_det:
            k = search(combined, limit, used_windows, self.window_count, self.window_length)
            if k is None:
                break
            window = window_of(k, self.window_count, self.window_length)
            fraction = interpolate(combined, k)
            power = min(int(combined[k]) >> 11, REPORT_POWER_MAX)
            reports.append(detection_report(occasion, slot, window, k, fraction, power))
            entry["detections"].append(self.eligible_summary(combined, limit, used_windows, k))

            kernel = self.kernel(fraction)
            updated = [slices[n].cancel(records[n], k, kernel) for n in range(SLICES)]
            for j in updated[0]:
                combined[j] = sum(sums[j] for sums in updated) >> 5
            used_windows.add(window)

        if len(used_windows) < self.max_det:
            entry["end"] = self.eligible_summary(combined, limit, used_windows, None)
        error_flags = FLAG_INGRESS if any(record.error for record in records) else 0
        reports.append(end_report(occasion, slot, len(used_windows), error_flags, noise))
        if trace is not None:
            trace.append(entry)
        return reports

    def eligible_summary(self, combined, limit, used_windows, k):
        """Largest value of the windows still open and how often it occurs."""
        values = []
        for j in range(BINS):
            window = window_of(j, self.window_count, self.window_length)
            if window is not None and window not in used_windows:
                values.append(int(combined[j]))
        best = max(values) if values else 0
        return {"bin": k, "value": best, "ties": values.count(best), "threshold": limit}

    def run(self, slices, trace=None):
        """Serve every occasion from the slices' done records."""
        queues = [[[] for _ in range(OCCASIONS)] for _ in range(SLICES)]
        for n, item in enumerate(slices):
            for record in item.done_records:
                queues[n][record.occasion].append(record)

        reports = []
        while True:
            occasion = self.next_complete(queues)
            if occasion is None:
                break
            heads = [queues[n][occasion][0] for n in range(SLICES)]
            newest = newest_slot([head.slot for head in heads])
            if newest is None:
                raise ValueError("done slot numbers of one occasion span more than 7")
            trailing = sorted({head.slot for head in heads if head.slot != newest})
            if trailing:
                for slot in trailing:
                    reports.append(error_report(occasion, slot, ERROR_SLOT))
                for n in range(SLICES):
                    if heads[n].slot != newest:
                        queues[n][occasion].pop(0)
                continue
            for n in range(SLICES):
                queues[n][occasion].pop(0)
            reports += self.serve(occasion, heads, slices, trace)
            self.last_served = occasion

        for item in slices:
            item.done_records = []
        leftover = sum(len(queue) for per_slice in queues for queue in per_slice)
        if leftover:
            # Such an occasion ends on the time-out, which depends on
            # cycle timing that this model does not keep.
            raise ValueError(f"{leftover} done records need the time-out")
        return reports

    def next_complete(self, queues):
        for step in range(1, OCCASIONS + 1):
            occasion = (self.last_served + step) % OCCASIONS
            if all(queues[n][occasion] for n in range(SLICES)):
                return occasion
        return None


def newest_slot(slots):
    for candidate in slots:
        if all((candidate - other) % 16 <= 7 for other in slots):
            return candidate
    return None


# -----------------------------------------------------------------------------
# Whole design
# -----------------------------------------------------------------------------

class PrachModel:
    def __init__(self):
        self.slices = [Slice(n) for n in range(SLICES)]
        self.detector = Detector()
        self.scratch = 0

    def reset(self):
        for item in self.slices:
            item.reset()
        self.detector.reset()
        self.scratch = 0

    def write(self, address, data):
        target = address >> 12
        offset = address & 0xFFF
        if target < SLICES:
            self.slices[target].write(offset, data)
        elif target == TARGET_ALL_SLICES:
            for item in self.slices:
                item.write(offset, data)
        elif target == TARGET_DETECTOR:
            self.detector.write(offset, data)
        elif target == TARGET_TOP and offset == 0x001:
            self.scratch = data
        else:
            raise RingError(f"address {address:#06x} is not writable")

    def run(self, streams, trace=None):
        """Reports of four beat lists (tag, data), with ("write", address,
        data) items applied to the registers at their place in the list."""
        for n, items in enumerate(streams):
            for item in items:
                if item[0] == "write":
                    self.write_during_stream(n, item[1], item[2])
                else:
                    self.slices[n].beat(item[0], item[1])
        return self.detector.run(self.slices, trace)

    def write_during_stream(self, stream, address, data):
        target = address >> 12
        offset = address & 0xFFF
        if offset in (0x00A, 0x00B):
            raise ValueError("table access during the stream depends on lane timing")
        if target == stream:
            self.slices[stream].write(offset, data)
        elif target == TARGET_ALL_SLICES:
            self.slices[stream].write(offset, data)
        else:
            raise ValueError(f"write {address:#06x} does not belong to stream {stream}")
