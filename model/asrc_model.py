"""Bit-exact reference model of the Chasm-ASRC capture and render paths."""

import numpy as np

import prototype

TAPS = prototype.TAPS
PHASES = prototype.PHASES
CAPTURE_BEATS = 6
RENDER_BEATS = 2
WRAP = 1 << 32

SAMPLE_MIN = -(1 << 23)
SAMPLE_MAX = (1 << 23) - 1
ACC_BITS = 48


def signed(value, bits=32):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=32):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return min(max(value, low), high)


# coefficient interpolation

def split_phase(phase):
    return (phase >> 26) & 0x3F, (phase >> 12) & 0x3FFF


def coefficients(coef, delta, phase):
    """Folded read: the 128 interpolated coefficients c_k of one phase."""
    p, f = split_phase(phase)
    k = np.arange(TAPS)
    lower = k < 64
    entry = np.where(lower, 64 * k + p, 64 * (127 - k) + 63 - p)
    weight = np.where(lower, f, (1 << 14) - f)
    step = np.asarray(delta, dtype=np.int64)[entry] * weight
    return np.asarray(coef, dtype=np.int64)[entry] + ((step + (1 << 13)) >> 14)


def coefficients_float(table, phase):
    """Unfolded table, evaluated directly at 64k + p + f/2^14."""
    p, f = split_phase(phase)
    table = np.asarray(table, dtype=np.float64)
    point = 64 * np.arange(TAPS) + p
    fraction = f / float(1 << 14)
    return table[point] + (table[point + 1] - table[point]) * fraction


# MAC, rounding and saturation

def finish(acc):
    return np.clip((acc + (1 << 16)) >> 17, SAMPLE_MIN, SAMPLE_MAX)


def instant(padded, n, c):
    """One output instant of every channel. padded holds 127 zero rows ahead of x[0]."""
    window = padded[n:n + TAPS][::-1]
    acc = wrap_signed(c @ window, ACC_BITS)
    return finish(acc)


def wrap_signed(value, bits):
    """Two's complement value modulo 2^bits, for scalars and arrays."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def instant_float(x, n, c):
    """Float MAC without rounding, for comparison with the integer result."""
    taps = np.arange(TAPS)
    index = n - taps
    rows = np.zeros((TAPS, x.shape[1]))
    valid = (index >= 0) & (index < x.shape[0])
    rows[valid] = x[index[valid]]
    return (c @ rows) / float(1 << 17)


def pad(x):
    x = np.asarray(x, dtype=np.int64)
    return np.vstack([np.zeros((TAPS - 1, x.shape[1]), dtype=np.int64), x])


# position update

def advance(n, phase, inc, corr):
    total = phase + inc + corr
    return n + 1 + total // WRAP, total % WRAP


def render_trim(occupancy, setpoint, shift):
    if shift == 0:
        return 0
    return signed((occupancy - setpoint) << shift)


def guard(n, written, high, low):
    """Occupancy guard at instant start. Returns the new n and whether it slipped."""
    occupancy = written - 1 - n
    if high and occupancy > high:
        return n + 1, True
    if low and occupancy < low:
        return n - 1, True
    return n, False


class Path:
    """Position of one path. Guard and trim need the write count W at the
    moment the hardware samples it, which the caller supplies."""

    def __init__(self, inc, coef, delta, occ_high=0, occ_low=0):
        self.inc = inc
        self.coef = coef
        self.delta = delta
        self.occ_high = occ_high
        self.occ_low = occ_low
        self.n = 0
        self.phase = 0
        self.slips = 0

    def start(self, written=None):
        if written is None or not (self.occ_high or self.occ_low):
            return False
        self.n, slipped = guard(self.n, written, self.occ_high, self.occ_low)
        self.slips += slipped
        return slipped

    def compute(self, padded):
        c = coefficients(self.coef, self.delta, self.phase)
        return instant(padded, self.n, c)

    def move(self, corr=0):
        self.n, self.phase = advance(self.n, self.phase, self.inc, corr)


def convert(x, inc, coef, delta, limit=None):
    """Run one path over a whole input with a fixed inc and no trim or guard.
    Returns the outputs of every instant whose newest input exists, and the
    positions (n, phase) used."""
    x = np.asarray(x, dtype=np.int64)
    padded = pad(x)
    path = Path(inc, coef, delta)
    outputs, positions = [], []
    while path.n < x.shape[0] and (limit is None or len(outputs) < limit):
        positions.append((path.n, path.phase))
        outputs.append(path.compute(padded))
        path.move()
    return np.array(outputs, dtype=np.int64).reshape(-1, x.shape[1]), positions


# input framing

def frame_input(beats, lasts, beats_per_instant):
    """Split a beat stream into complete instants, as the stream input does.
    beats is a list of 4-sample rows. Returns the instants and the error flags
    (early, missing)."""
    instants = []
    current = []
    skipping = False
    early = missing = False
    for row, last in zip(beats, lasts):
        if skipping:
            if last:
                skipping = False
            continue
        current.append(row)
        if last and len(current) < beats_per_instant:
            early = True
            current = []
        elif len(current) == beats_per_instant:
            if last:
                instants.append(np.concatenate(current))
            else:
                missing = True
                skipping = True
            current = []
    return np.array(instants, dtype=np.int64).reshape(-1, 4 * beats_per_instant), early, missing


# ratio tracker

class RatioTracker:
    def __init__(self, sys_period=0x56435555, shift=6):
        self.sys_period = sys_period
        self.shift = shift
        self.last = None
        self.period = None
        self.cap_inc = 0
        self.ren_inc = 0

    def timestamp(self, value):
        if self.last is None:
            self.last = value
            return self.registers()
        measured = (((value - self.last) % WRAP) << 16) % WRAP
        if self.period is None:
            self.period = measured
        else:
            self.period = (self.period + ((measured - self.period) >> self.shift)) % WRAP
        self.last = value
        self.cap_inc, self.ren_inc = ratio_incs(self.sys_period, self.period)
        return self.registers()

    def registers(self):
        return (self.period or 0), self.cap_inc, self.ren_inc


def ratio_incs(sys_period, period):
    """CAP_INC and REN_INC from Q16.16 periods. A zero divisor saturates."""
    top = (1 << 31) - 1
    cap = saturate((sys_period << 32) // period - WRAP) if period else top
    ren = saturate((period << 32) // sys_period - WRAP) if sys_period else top
    return cap, ren


# drift estimator

LAGS = 512
QUEUE_DEPTH = 8
QUEUE_LEAD = 3
DECIMATION = 16
APPLY_DELAY = 32


class Decimator:
    def __init__(self):
        self.total = 0
        self.count = 0

    def push(self, sample):
        self.total += sample
        self.count += 1
        if self.count < DECIMATION:
            return None
        value = self.total >> 4
        self.total = 0
        self.count = 0
        return value


def refine(acc, lag):
    """Lag in 1/256 of a decimated sample from the peak and its neighbours."""
    peak = acc[lag]
    sign = -1 if peak < 0 else 1
    if lag == 0 or lag == LAGS - 1:
        return 256 * lag
    a = sign * acc[lag - 1]
    b = abs(peak)
    c = sign * acc[lag + 1]
    divisor = 2 * b - a - c
    if divisor == 0:
        return 256 * lag
    q = (128 * abs(c - a)) // divisor
    return 256 * lag + (q if c >= a else -q)


class DriftEstimator:
    def __init__(self, window=8, kp=0, ki=0, threshold=0, target=0,
                 target_valid=False, target_manual=False, cap_channel=0, ref_channel=0):
        self.cap_channel = cap_channel
        self.ref_channel = ref_channel
        self.window = window
        self.kp = kp
        self.ki = ki
        self.threshold = threshold
        self.target = target
        self.target_valid = target_valid
        self.target_manual = target_manual
        self.d = 0
        self.integ = 0
        self.sync_lost = False
        self.records = []
        self.restart()

    def restart(self):
        self.line = [0] * LAGS
        self.acc = np.zeros(LAGS, dtype=np.int64)
        self.queue = []
        self.ref_decimator = Decimator()
        self.cap_decimator = Decimator()
        self.counting = False
        self.in_window = 0
        self.slipped = False
        if not self.target_manual:
            self.target_valid = False

    def reference(self, sample):
        value = self.ref_decimator.push(sample)
        if value is None:
            return
        if len(self.queue) == QUEUE_DEPTH:
            self.sync_lost = True
            self.restart()
            return
        self.queue.append(value)

    def slip(self):
        self.slipped = True

    def capture(self, sample, index):
        """Feed capture output `index`. Returns (d, first instant) when the
        window that ends here gives a new d, else None."""
        x = self.cap_decimator.push(sample)
        if x is None:
            return None
        if not self.counting:
            if len(self.queue) < QUEUE_LEAD:
                return None
            self.counting = True
        if not self.queue:
            self.sync_lost = True
            self.restart()
            return None
        self.line = [self.queue.pop(0)] + self.line[:-1]
        products = x * np.array(self.line, dtype=np.int64)
        if self.in_window == 0:
            self.acc = products
        else:
            self.acc = self.acc + products
        self.in_window += 1
        if self.in_window < (1 << self.window):
            return None
        self.in_window = 0
        return self.close(index)

    def close(self, index):
        acc = [int(value) for value in self.acc]
        magnitude = [abs(value) for value in acc]
        peak_lag = int(np.argmax(magnitude))
        peak = magnitude[peak_lag]
        total = sum(magnitude)
        valid = peak >= (self.threshold << 16) and 64 * peak >= total
        lag = refine(acc, peak_lag)
        self.last_lag = lag
        self.last_peak = peak
        update = None
        if self.slipped:
            self.target_valid = False
            self.slipped = False
        elif valid and not self.target_valid:
            self.target = lag
            self.target_valid = True
        elif valid:
            error = lag - self.target
            self.integ = saturate(self.integ + (error << self.ki))
            self.d = saturate(self.integ + (error << self.kp))
            update = (self.d, index + APPLY_DELAY)
        self.records.append({
            "valid": int(valid),
            "target": (int(self.target_valid) << 31) | (self.target & 0x1FFFF),
            "lag": lag & 0x1FFFF,
            "d": self.d,
            "integ": self.integ,
            "index": index,
            "peak": peak,
        })
        return update


def capture_with_drift(cap_x, inc, coef, delta, ref, estimator, lead, enabled=True, limit=None):
    """Capture path closed through the drift estimator. Returns the outputs
    and the newest input index n of every instant.

    ref holds the reference channel of every complete render input instant.
    Render instants 0 to j + lead - 1 are taken to have reached the estimator
    before capture result j does, which is what the render lead of the case
    produces. The result does not depend on that order as long as the queue
    neither empties nor fills, which the caller checks with queue_margins."""
    cap_x = np.asarray(cap_x, dtype=np.int64)
    padded = pad(cap_x)
    path = Path(inc, coef, delta)
    d_use = 0
    pending = []
    fed = 0
    outputs, newest = [], []
    while path.n < cap_x.shape[0] and (limit is None or len(outputs) < limit):
        j = len(outputs)
        newest.append(path.n)
        y = path.compute(padded)
        outputs.append(y)
        while fed < min(len(ref), j + lead):
            estimator.reference(int(ref[fed]))
            fed += 1
        update = estimator.capture(int(y[estimator.cap_channel]), j)
        if update is not None:
            pending.append(update)
        while pending and pending[0][1] <= j + 1:
            d_use = pending.pop(0)[0]
        path.move(d_use if enabled else 0)
    return np.array(outputs, dtype=np.int64).reshape(-1, cap_x.shape[1]), newest


def queue_margins(ref_count, cap_count, lead, slack):
    """Smallest and largest reference queue level seen by a decimated capture
    sample when render input runs between `slack` instants behind and one
    instant ahead of the lead."""
    levels = []
    for q in range(cap_count // DECIMATION):
        j = DECIMATION * q + DECIMATION - 1
        low = min(ref_count, max(0, j + lead - slack)) // DECIMATION - q
        high = min(ref_count, j + lead + 1) // DECIMATION - q
        levels.append((low, high))
    start = min(ref_count, max(0, lead - slack)) // DECIMATION
    return levels, start


# stream formatting

def to_beats(samples, beats_per_instant, upper=None):
    """Instants of samples to 128-bit beats; upper gives bits [31:24] per slot
    (sign copies when None)."""
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, beats_per_instant, 4)
    words = samples & 0xFFFFFF
    if upper is None:
        words = np.where(samples < 0, words | 0xFF000000, words)
    else:
        words = words | (np.asarray(upper, dtype=np.int64).reshape(words.shape) << 24)
    beats = []
    for instant_words in words:
        for beat in instant_words:
            value = 0
            for slot in range(4):
                value |= int(beat[slot]) << (32 * slot)
            beats.append(value)
    return beats

