"""Generate the testbench vector cases in tests/cases from the reference model."""

import argparse
import os
import shutil

import numpy as np

import asrc_model as model
import prototype

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

REGISTERS = {
    "CTRL": 0x004,
    "ERROR": 0x00C,
    "SYS_PERIOD": 0x010,
    "TS_FILTER": 0x014,
    "CAP_INC_SET": 0x018,
    "REN_INC_SET": 0x01C,
    "REN_TRIM": 0x038,
    "OCC_LIMIT": 0x03C,
    "DRIFT_CTRL": 0x040,
    "DRIFT_THRESH": 0x044,
    "DRIFT_TARGET": 0x048,
}

CAP_ENABLE = 1 << 0
REN_ENABLE = 1 << 1
RATIO_MANUAL = 1 << 2
DRIFT_ENABLE = 1 << 3
TARGET_MANUAL = 1 << 4

FULL = (1 << 23) - 1
WRAP = 1 << 32

# codec clock 100 ppm fast
CODEC_PPM = 100.0
CAP_INC_NOMINAL = int(round(CODEC_PPM * 1e-6 * WRAP))
REN_INC_NOMINAL = int(np.floor(WRAP / (1.0 + CODEC_PPM * 1e-6))) - WRAP


def drift_ctrl(cap_channel, ref_channel, window, kp, ki):
    return cap_channel | (ref_channel << 8) | (window << 12) | (kp << 16) | (ki << 24)


def manual_regs(cap_inc, ren_inc):
    return [
        ("CAP_INC_SET", cap_inc & 0xFFFFFFFF),
        ("REN_INC_SET", ren_inc & 0xFFFFFFFF),
        ("REN_TRIM", 0),
        ("OCC_LIMIT", 0),
    ]


# hex files

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


class Case:
    def __init__(self, name, coef_words):
        self.name = name
        self.coef_words = coef_words
        self.regs = []
        self.cap_in = []
        self.ren_in = []
        self.tlast_cap = None
        self.tlast_ren = None
        self.cap_out = []
        self.ren_out = []
        self.lead = 0
        self.drift = []
        self.ts = None
        self.tsexp = None
        self.note = ""

    def write(self, root):
        folder = os.path.join(root, self.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)
        meta = [len(self.regs), len(self.cap_in), len(self.ren_in),
                len(self.cap_out), len(self.ren_out), self.lead, len(self.drift)]
        write_lines(os.path.join(folder, "meta.hex"), meta, 8)
        write_lines(os.path.join(folder, "regs.hex"),
                    [(REGISTERS[name] << 32) | (value & 0xFFFFFFFF) for name, value in self.regs], 11)
        write_lines(os.path.join(folder, "coef.hex"), self.coef_words, 8)
        write_lines(os.path.join(folder, "cap_in.hex"), self.cap_in, 32)
        write_lines(os.path.join(folder, "ren_in.hex"), self.ren_in, 32)
        write_lines(os.path.join(folder, "cap_out.hex"), self.cap_out, 32)
        write_lines(os.path.join(folder, "ren_out.hex"), self.ren_out, 32)
        if self.tlast_cap is not None:
            write_lines(os.path.join(folder, "tlast_cap.hex"), self.tlast_cap, 1)
        if self.tlast_ren is not None:
            write_lines(os.path.join(folder, "tlast_ren.hex"), self.tlast_ren, 1)
        if self.drift:
            values = []
            for record in self.drift:
                values += [record["valid"], record["target"], record["lag"], record["d"], record["integ"]]
            write_lines(os.path.join(folder, "drift.hex"), values, 8)
            write_lines(os.path.join(folder, "peak.hex"),
                        [(record["peak"] >> 16) & 0xFFFFFFFF for record in self.drift], 8)
        if self.ts is not None:
            write_lines(os.path.join(folder, "ts.hex"), self.ts, 8)
            write_lines(os.path.join(folder, "tsexp.hex"), [v for row in self.tsexp for v in row], 8)


def table():
    h = prototype.build()
    coef, delta = prototype.entries(h)
    return h, coef, delta, prototype.pack(coef, delta)


def plain_case(name, words, coef, delta, cap_x, ren_x, cap_inc, ren_inc, cap_upper=None, ren_upper=None):
    """Both paths on manual ratio, no guard, trim or drift."""
    case = Case(name, words)
    case.regs = manual_regs(cap_inc, ren_inc) + [("CTRL", CAP_ENABLE | REN_ENABLE | RATIO_MANUAL)]
    cap_y, _ = model.convert(cap_x, cap_inc, coef, delta)
    ren_y, _ = model.convert(ren_x, ren_inc, coef, delta)
    case.cap_in = model.to_beats(cap_x, model.CAPTURE_BEATS, cap_upper)
    case.ren_in = model.to_beats(ren_x, model.RENDER_BEATS, ren_upper)
    case.cap_out = model.to_beats(cap_y, model.CAPTURE_BEATS)
    case.ren_out = model.to_beats(ren_y, model.RENDER_BEATS)
    return case


# signals

def tones(rng, instants, channels, amplitude):
    t = np.arange(instants)[:, None]
    freq = rng.uniform(0.005, 0.2, channels)[None, :]
    start = rng.uniform(0, 2 * np.pi, channels)[None, :]
    scale = amplitude * rng.uniform(0.3, 1.0, channels)[None, :]
    return scale * np.sin(2 * np.pi * freq * t + start)


def to_samples(values):
    return np.clip(np.round(values * FULL), -FULL - 1, FULL).astype(np.int64)


def workload(words, coef, delta):
    rng = np.random.default_rng(7)
    cap_count, ren_count = 100, 99
    cap = tones(rng, cap_count, 24, 0.7) + rng.normal(0, 0.02, (cap_count, 24))
    ren = tones(rng, ren_count, 8, 0.7) + rng.normal(0, 0.02, (ren_count, 8))

    # overdriven channels to reach saturation
    cap[:, 22] = rng.uniform(-1.0, 1.0, cap_count)
    cap[:, 23] = np.where((np.arange(cap_count) // 9) % 2, 1.0, -1.0)
    ren[:, 7] = np.where((np.arange(ren_count) // 7) % 2, 1.0, -1.0)

    case = plain_case("workload", words, coef, delta, to_samples(cap), to_samples(ren),
                      CAP_INC_NOMINAL, REN_INC_NOMINAL)
    case.note = "all channels, manual ratio at +100 ppm, 100 instants per path"
    return case


def impulse_offsets(positions, critical, taps, channels, rng):
    """Offsets (mod 128) so that every critical instant sees each tap in
    `taps` on its own channel. The rest of the channels get random offsets."""
    offsets = []
    for j in critical:
        n = positions[j][0]
        for k in taps:
            offsets.append((n - k) % model.TAPS)
    if len(offsets) > channels:
        raise ValueError("too few channels for the fold taps")
    offsets += list(rng.integers(0, model.TAPS, channels - len(offsets)))
    return offsets


def impulse_trains(count, offsets):
    x = np.zeros((count, len(offsets)), dtype=np.int64)
    for channel, offset in enumerate(offsets):
        x[offset::model.TAPS, channel] = FULL if channel % 2 == 0 else -FULL - 1
    return x


def critical_instants(inc, bins=(0, 31, 62, 63)):
    """First instant with n >= 127 in each bin, at f = 0 or f = 2^14 - 1."""
    n, phase = 0, 0
    found = {}
    j = 0
    while len(found) < len(bins):
        p, f = model.split_phase(phase)
        if n >= model.TAPS - 1 and p in bins and f in (0, (1 << 14) - 1) and p not in found:
            found[p] = j
        n, phase = model.advance(n, phase, inc, 0)
        j += 1
    return sorted(found.values())


def fold(name, words, coef, delta, cap_inc, ren_inc, seed):
    rng = np.random.default_rng(seed)
    cap_critical = critical_instants(cap_inc)
    ren_critical = critical_instants(ren_inc)
    instants = max(cap_critical[-1], ren_critical[-1]) + 1

    # positions first, then impulses placed on the taps we want
    _, cap_positions = model.convert(np.zeros((4 * instants, 1)), cap_inc, coef, delta, instants)
    _, ren_positions = model.convert(np.zeros((4 * instants, 1)), ren_inc, coef, delta, instants)
    cap_offsets = impulse_offsets(cap_positions, cap_critical, (127, 64, 63, 0), 24, rng)
    ren_offsets = impulse_offsets(ren_positions, ren_critical, (127, 63), 8, rng)
    cap_count = cap_positions[-1][0] + 1
    ren_count = ren_positions[-1][0] + 1
    case = plain_case(name, words, coef, delta, impulse_trains(cap_count, cap_offsets),
                      impulse_trains(ren_count, ren_offsets), cap_inc, ren_inc)
    case.note = (f"capture inc {cap_inc:#x} (bins at instants {cap_critical}), "
                 f"render inc {ren_inc & 0xFFFFFFFF:#x} (bins at instants {ren_critical})")
    return case


def startup(words, coef, delta):
    rng = np.random.default_rng(11)
    cap = to_samples(rng.uniform(-0.9, 0.9, (40, 24)))
    ren = to_samples(rng.uniform(-0.9, 0.9, (40, 8)))

    # junk in the ignored upper byte of every input slot
    cap_upper = rng.integers(0, 256, cap.shape)
    ren_upper = rng.integers(0, 256, ren.shape)
    case = plain_case("startup", words, coef, delta, cap, ren, 37 * 4295, -37 * 4295,
                      cap_upper, ren_upper)
    case.note = "full-scale noise from the first sample, junk in input bits [31:24]"
    return case


def malformed(words, coef, delta):
    rng = np.random.default_rng(5)
    cap_good = to_samples(tones(rng, 40, 24, 0.8))
    ren_good = to_samples(tones(rng, 40, 8, 0.8))
    junk_cap = to_samples(rng.uniform(-1, 1, (20, 4)))
    junk_ren = to_samples(rng.uniform(-1, 1, (20, 4)))

    def stream(good, junk, beats_per_instant):
        beats, lasts = [], []
        rows = good.reshape(-1, beats_per_instant, 4)
        junk_rows = iter(junk)

        def instant(index):
            for b in range(beats_per_instant):
                beats.append(rows[index][b])
                lasts.append(int(b == beats_per_instant - 1))

        def partial(count, last):
            for b in range(count):
                beats.append(next(junk_rows))
                lasts.append(int(last and b == count - 1))

        instant(0)
        instant(1)
        partial(beats_per_instant - 1, True)        # early tlast, one beat short
        instant(2)
        partial(1, True)                            # early tlast on beat 0
        instant(3)
        partial(beats_per_instant, False)           # missing tlast
        partial(3, True)                            # skipped up to this tlast
        for index in range(4, rows.shape[0]):
            instant(index)
        return beats, lasts

    cap_beats, cap_lasts = stream(cap_good, junk_cap, model.CAPTURE_BEATS)
    ren_beats, ren_lasts = stream(ren_good, junk_ren, model.RENDER_BEATS)
    cap_x, cap_early, cap_missing = model.frame_input(cap_beats, cap_lasts, model.CAPTURE_BEATS)
    ren_x, ren_early, ren_missing = model.frame_input(ren_beats, ren_lasts, model.RENDER_BEATS)
    assert np.array_equal(cap_x, cap_good) and np.array_equal(ren_x, ren_good)
    assert cap_early and cap_missing and ren_early and ren_missing

    case = plain_case("malformed", words, coef, delta, cap_x, ren_x, CAP_INC_NOMINAL, REN_INC_NOMINAL)
    case.cap_in = model.to_beats(np.array(cap_beats), 1)
    case.ren_in = model.to_beats(np.array(ren_beats), 1)
    case.tlast_cap = cap_lasts
    case.tlast_ren = ren_lasts
    case.note = "early tlast twice and a missing tlast on each input, ERROR ends at 0x0f"
    return case


def tracker(words):
    rng = np.random.default_rng(3)
    deltas = [22081 + int(v) for v in rng.integers(-3, 4, 24)]
    deltas += [22087 + int(v) for v in rng.integers(-3, 4, 16)]
    stamps = [0xFFFF0000]
    for step in deltas:
        stamps.append((stamps[-1] + step) % WRAP)
    shift = 3
    ratio = model.RatioTracker(shift=shift)
    expected = []
    for value in stamps:
        period, cap_inc, ren_inc = ratio.timestamp(value)
        expected.append((period, cap_inc, ren_inc))

    case = Case("tracker", words)
    case.regs = [("TS_FILTER", shift), ("CTRL", 0)]
    case.ts = stamps
    case.tsexp = expected
    case.note = "timestamps with jitter and a 6-cycle step, counter wraps after the first"
    return case


# drift cases

def hann_burst(u, width):
    inside = (u >= 0) & (u < width)
    return np.where(inside, np.sin(np.pi * np.clip(u, 0, width) / width) ** 2, 0.0)


def pulse(u, shape):
    """Shape A sums alike over both decimated halves, shape B with opposite
    signs, so the two are orthogonal after decimation by 16."""
    if shape == "A":
        return hann_burst(u, 32.0)
    return hann_burst(u, 16.0) - hann_burst(u - 16.0, 16.0)


def reference_signal(pulses):
    def signal(position):
        total = np.zeros_like(position, dtype=np.float64)
        for start, shape, amplitude in pulses:
            total += amplitude * pulse(position - 16 * start, shape)
        return total
    return signal


def drift_case(name, words, coef, delta, pulses, echo_delay, cap_inc, settings, cap_instants,
               echo_gain=0.6, lead=64):
    """Closed-loop drift run. The reference is a train of bursts on render
    input channel ref_channel, and the capture input is the same signal seen
    at the codec rate after echo_delay (a function of the codec sample)."""
    rng = np.random.default_rng(23)
    cap_channel, ref_channel = settings["cap_channel"], settings["ref_channel"]
    signal = reference_signal(pulses)
    rho = 1.0 / (1.0 + CODEC_PPM * 1e-6)

    # render input stops where the lead stops offering it
    ren_count = cap_instants + lead
    ren = tones(rng, ren_count, 8, 0.2)
    ren[:, ref_channel] = signal(np.arange(ren_count, dtype=np.float64))
    ren_x = to_samples(ren)
    ref = ren_x[:, ref_channel]

    cap_count = int(cap_instants * 1.2) + 8
    m = np.arange(cap_count, dtype=np.float64)
    cap = tones(rng, cap_count, 24, 0.2)
    delay = np.array([echo_delay(int(v)) for v in m])
    cap[:, cap_channel] = echo_gain * signal(m * rho - delay)
    cap_x = to_samples(cap)

    def estimator():
        target = settings.get("target")
        return model.DriftEstimator(
            window=settings["window"], kp=settings["kp"], ki=settings["ki"],
            threshold=settings["threshold"], target=target or 0,
            target_valid=target is not None, target_manual=target is not None,
            cap_channel=cap_channel, ref_channel=ref_channel)

    # cut the capture input after the newest sample of the last instant
    _, newest = model.capture_with_drift(cap_x, cap_inc, coef, delta, ref, estimator(), lead,
                                         limit=cap_instants)
    if len(newest) < cap_instants:
        raise ValueError(f"{name}: only {len(newest)} capture instants")
    cap_x = cap_x[:newest[-1] + 1]

    loop = estimator()
    cap_y, _ = model.capture_with_drift(cap_x, cap_inc, coef, delta, ref, loop, lead)
    assert cap_y.shape[0] == cap_instants and not loop.sync_lost, name
    ren_y, _ = model.convert(ren_x, REN_INC_NOMINAL, coef, delta)

    levels, start = model.queue_margins(ren_x.shape[0], cap_y.shape[0], lead, slack=16)
    if start < model.QUEUE_LEAD or any(low < 1 or high > model.QUEUE_DEPTH for low, high in levels):
        raise ValueError(f"{name}: reference queue out of range {levels}")

    case = Case(name, words)
    control = CAP_ENABLE | REN_ENABLE | RATIO_MANUAL | DRIFT_ENABLE
    case.regs = manual_regs(cap_inc, REN_INC_NOMINAL) + [
        ("DRIFT_CTRL", drift_ctrl(cap_channel, ref_channel, settings["window"], settings["kp"], settings["ki"])),
        ("DRIFT_THRESH", settings["threshold"]),
    ]
    if settings.get("target") is not None:
        case.regs.append(("DRIFT_TARGET", (1 << 31) | settings["target"]))
        control |= TARGET_MANUAL
    case.regs.append(("CTRL", control))
    case.cap_in = model.to_beats(cap_x, model.CAPTURE_BEATS)
    case.ren_in = model.to_beats(ren_x, model.RENDER_BEATS)
    case.cap_out = model.to_beats(cap_y, model.CAPTURE_BEATS)
    case.ren_out = model.to_beats(ren_y, model.RENDER_BEATS)
    case.lead = lead
    case.drift = loop.records
    return case


DRIFT_SETTINGS = {
    "cap_channel": 13,
    "ref_channel": 5,
    "window": 1,
    "threshold": 1 << 21,
}


def drift_ratio(words, coef, delta):
    error = 0.005
    settings = dict(DRIFT_SETTINGS, kp=22, ki=21, target=4 * 256)
    pulses = [(0, "A", 0.5), (6, "A", 0.6)]
    cap_inc = CAP_INC_NOMINAL - int(round(error * WRAP))
    case = drift_case("drift_ratio", words, coef, delta, pulses, lambda m: 0.0, cap_inc, settings, 232)
    case.note = f"capture ratio {error * 1e6:.0f} ppm slow, manual target of 4 lags"
    return case


# windows of one decimated sample
# With W = 0 a window ends every 16 capture instants and its d is due 32
# instants on, so two corrections wait at once. A window of one sample
# peaks at the oldest large reference sample in the line, so the bursts
# come every three decimated samples and grow, and the echo is 20 samples
# late. The lag then reads 0 or 357 against a manual target of 128, which
# moves d at every window. Kp and Ki are kept low enough that no d reaches
# the eco revision's clamp, so that the case holds in both revisions.

WINDOW0_SETTINGS = dict(DRIFT_SETTINGS, window=0, kp=8, ki=4, threshold=0, target=128)
WINDOW0_PULSES = [(3 * k, "A", 0.2 + 0.06 * k) for k in range(12)]
WINDOW0_INSTANTS = 160
WINDOW0_STOP = 112
ECO_CLAMP = 85899


def from_beats(beats, beats_per_instant):
    """Samples of every instant from 128-bit beats, the inverse of to_beats."""
    values = [[(beat >> (32 * slot)) & 0xFFFFFF for slot in range(4)] for beat in beats]
    samples = np.array(values, dtype=np.int64).reshape(-1, 4 * beats_per_instant)
    return np.where(samples >> 23, samples - (1 << 24), samples)


def exact_halves(run):
    """Result of run() and the count of sums that end in exactly half an LSB,
    where the two revisions round apart."""
    finish = model.finish
    count = [0]

    def watched(acc):
        count[0] += int(np.count_nonzero((np.asarray(acc) & 0x1FFFF) == 0x10000))
        return finish(acc)

    model.finish = watched
    try:
        result = run()
    finally:
        model.finish = finish
    return result, count[0]


def check_window0(case, first_d=0):
    """The bench takes the window of record w to end at instant 16w + 15 and
    one output instant per input instant, and the case must hold in both
    revisions."""
    for w, record in enumerate(case.drift):
        if record["index"] != 16 * w + 15 or not record["valid"] or abs(record["d"]) > ECO_CLAMP:
            raise ValueError(f"{case.name}: window {w} {record}")
    used = [first_d] + [record["d"] for record in case.drift]
    if any(a == b for a, b in zip(used, used[1:])):
        raise ValueError(f"{case.name}: a window leaves d as it was {used}")
    if len(case.cap_in) != len(case.cap_out):
        raise ValueError(f"{case.name}: {len(case.cap_in) // 6} inputs give {len(case.cap_out) // 6} outputs")


def window0_signal_case(name, words, coef, delta, settings, instants):
    """A closed-loop case on drift_window0's bursts, with no sum at exactly
    half an LSB, so that it holds in both revisions."""
    def run():
        return drift_case(name, words, coef, delta, WINDOW0_PULSES, lambda m: 20.0,
                          CAP_INC_NOMINAL, settings, instants)

    case, halves = exact_halves(run)
    if halves:
        raise ValueError(f"{name}: {halves} sums at exactly half an LSB")
    return case


def drift_window0(words, coef, delta):
    case = window0_signal_case("drift_window0", words, coef, delta, WINDOW0_SETTINGS, WINDOW0_INSTANTS)
    check_window0(case)
    case.note = "W = 0, Kp 8, Ki 4, manual target 128, every window valid, d moves at each window"
    return case


class RestartedEstimator(model.DriftEstimator):
    """Estimator of a capture path started again: the integrator and the
    loop's d stay, and the d in use is handed to the path as an update due
    at once, because the phase updates keep it."""

    def __init__(self, integ, d, in_use, **settings):
        super().__init__(**settings)
        self.integ = integ
        self.d = d
        self.handed = (in_use, 1)

    def capture(self, sample, index):
        update = super().capture(sample, index)
        if self.handed is not None and update is None:
            update, self.handed = self.handed, None
        return update


def restarted_case(name, first, stop, settings, words, coef, delta, target):
    """The capture path of case `first` stopped after `stop` instants and
    started again on the same inputs: the d that wait are dropped, the d in
    use, the loop's d and the integrator stay, and the target is kept if
    manual, else cleared. The render path runs on, so the case gives no
    render outputs. Returns the case, the closed records of the first run
    and the d in use at the stop."""
    closed = [record for record in first.drift if record["index"] < stop]
    due = [record for record in closed if record["index"] + model.APPLY_DELAY <= stop]
    in_use = due[-1]["d"] if due else 0
    cap_x = from_beats(first.cap_in, model.CAPTURE_BEATS)
    ref = from_beats(first.ren_in, model.RENDER_BEATS)[:, settings["ref_channel"]]
    loop = RestartedEstimator(
        closed[-1]["integ"], closed[-1]["d"], in_use,
        window=settings["window"], kp=settings["kp"], ki=settings["ki"], threshold=settings["threshold"],
        target=target or 0, target_valid=target is not None, target_manual=target is not None,
        cap_channel=settings["cap_channel"], ref_channel=settings["ref_channel"])
    (cap_y, _), halves = exact_halves(lambda: model.capture_with_drift(
        cap_x, CAP_INC_NOMINAL, coef, delta, ref, loop, first.lead))
    if halves or loop.sync_lost:
        raise ValueError(f"{name}: {halves} sums at half an LSB, sync lost {loop.sync_lost}")

    case = Case(name, words)
    case.regs = first.regs
    case.cap_in = first.cap_in
    case.ren_in = first.ren_in
    case.cap_out = model.to_beats(cap_y, model.CAPTURE_BEATS)
    case.lead = first.lead
    case.drift = loop.records
    return case, closed, in_use


def drift_window0_restart(words, coef, delta):
    # The first run stops after WINDOW0_STOP instants, with the d of two
    # windows still waiting, which the start drops.
    first = drift_window0(words, coef, delta)
    case, closed, in_use = restarted_case("drift_window0_restart", first, WINDOW0_STOP, WINDOW0_SETTINGS,
                                          words, coef, delta, WINDOW0_SETTINGS["target"])
    waiting = len(closed) - len([r for r in closed if r["index"] + model.APPLY_DELAY <= WINDOW0_STOP])
    if waiting != 2:
        raise ValueError(f"drift_window0_restart: {waiting} corrections wait at the stop")
    check_window0(case, in_use)
    case.note = (f"drift_window0 stopped after {WINDOW0_STOP} instants and started again, "
                 f"d in use {in_use}, integrator {closed[-1]['integ']}")
    return case


# capture starts against the result of the last window of the run before
# The first run is drift_window0's signal with an automatic target: window
# 15 sets the target and window 47, the last before the stop, moves d. The
# bench stops the capture path after RESTART_STOP instants and starts it
# again so that the end of the clear passes that window's result. The start
# drops the d of window 47 and, once the result has been applied, clears
# the target, so that window 15 of the new run sets it again and window 31
# of the new run gives the first d, due at its instant 63.

RESTART_SETTINGS = dict(DRIFT_SETTINGS, window=0, kp=6, ki=0, threshold=0)
RESTART_INSTANTS = 96
RESTART_STOP = 48


def check_restart(case, first_d):
    """Every window valid and ending at instant 16w + 15, the first setting
    the target, and no d at the eco revision's clamp."""
    for w, record in enumerate(case.drift):
        if record["index"] != 16 * w + 15 or not record["valid"] or abs(record["d"]) > ECO_CLAMP:
            raise ValueError(f"{case.name}: window {w} {record}")
    if case.drift[0]["d"] != first_d:
        raise ValueError(f"{case.name}: window 0 must set the target {case.drift[0]}")
    if len(case.cap_in) != len(case.cap_out):
        raise ValueError(f"{case.name}: {len(case.cap_in) // 6} inputs give {len(case.cap_out) // 6} outputs")


def drift_restart(words, coef, delta):
    case = window0_signal_case("drift_restart", words, coef, delta, RESTART_SETTINGS, RESTART_INSTANTS)
    check_restart(case, 0)
    case.note = "W = 0, Kp 6, Ki 0, automatic target, every window valid"
    return case


def drift_restart_restart(words, coef, delta):
    # The first run stops after RESTART_STOP instants. The d of its last
    # window is dropped, and the target is cleared after that window's
    # result.
    first = drift_restart(words, coef, delta)
    case, closed, in_use = restarted_case("drift_restart_restart", first, RESTART_STOP, RESTART_SETTINGS,
                                          words, coef, delta, None)
    dropped = closed[-1]["d"]
    if dropped == in_use:
        raise ValueError(f"drift_restart_restart: the dropped d equals the d in use {in_use}")
    check_restart(case, closed[-1]["d"])
    if case.drift[1]["d"] in (in_use, dropped) or case.drift[2]["d"] == dropped:
        raise ValueError(f"drift_restart_restart: the new run's d do not differ from {in_use} and {dropped}")
    case.note = (f"drift_restart stopped after {RESTART_STOP} instants and started again, "
                 f"d in use {in_use}, d dropped {dropped}, integrator {closed[-1]['integ']}")
    return case


# path stops against an offered instant
# Both ratios are a little fast, so that every input instant gives exactly
# one output instant and the bench can run a path dry after a few.

def stop_sweep(words, coef, delta):
    rng = np.random.default_rng(31)
    count = 8
    cap = to_samples(rng.uniform(-0.9, 0.9, (count, 24)))
    ren = to_samples(rng.uniform(-0.9, 0.9, (count, 8)))
    case, halves = exact_halves(lambda: plain_case("stop_sweep", words, coef, delta, cap, ren, 37 * 4295, 37 * 4295))
    if halves or len(case.cap_out) != len(case.cap_in) or len(case.ren_out) != len(case.ren_in):
        raise ValueError(f"stop_sweep: {halves} sums at half an LSB, outputs {len(case.cap_out)}, {len(case.ren_out)}")
    case.note = "noise on every channel, one output instant per input instant on both paths"
    return case


SEQUENCE_BUILDERS = ["drift_window0", "drift_window0_restart", "stop_sweep", "drift_restart", "drift_restart_restart"]


def drift_step(words, coef, delta):
    settings = dict(DRIFT_SETTINGS, kp=20, ki=16)
    pulses = [(0, "A", 0.5), (5, "A", 0.6)]
    case = drift_case("drift_step", words, coef, delta, pulses,
                      lambda m: 0.0 if m < 48 else 16.0, CAP_INC_NOMINAL, settings, 232)
    case.note = "echo delay steps by one lag (16 samples) at codec sample 48, target from the first valid window"
    return case


BUILDERS = ["workload", "fold", "fold_swap", "startup", "malformed", "tracker", "drift_step", "drift_ratio"]


def build(names):
    h, coef, delta, words = table()
    made = []
    for name in names:
        if name == "workload":
            made.append(workload(words, coef, delta))
        elif name == "drift_window0":
            made.append(drift_window0(words, coef, delta))
        elif name == "drift_window0_restart":
            made.append(drift_window0_restart(words, coef, delta))
        elif name == "stop_sweep":
            made.append(stop_sweep(words, coef, delta))
        elif name == "drift_restart":
            made.append(drift_restart(words, coef, delta))
        elif name == "drift_restart_restart":
            made.append(drift_restart_restart(words, coef, delta))
        elif name == "fold":
            made.append(fold("fold", words, coef, delta, 31 << 26, (31 << 26) - 1, 13))
        elif name == "fold_swap":
            made.append(fold("fold_swap", words, coef, delta, (31 << 26) - 1, 31 << 26, 17))
        elif name == "startup":
            made.append(startup(words, coef, delta))
        elif name == "malformed":
            made.append(malformed(words, coef, delta))
        elif name == "tracker":
            made.append(tracker(words))
        elif name == "drift_step":
            made.append(drift_step(words, coef, delta))
        elif name == "drift_ratio":
            made.append(drift_ratio(words, coef, delta))
        else:
            raise ValueError(f"unknown case {name}")
    return made


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=BUILDERS + SEQUENCE_BUILDERS)
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args()
    for case in build(args.cases):
        case.write(args.out)
        print(f"{case.name}: {len(case.cap_out) // 6} capture and {len(case.ren_out) // 2} render "
              f"instants, {len(case.drift)} windows. {case.note}")


if __name__ == "__main__":
    main()
