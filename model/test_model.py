"""Self-checks of the reference model: python3 model/test_model.py"""

import sys
import traceback
from fractions import Fraction

import numpy as np

import asrc_model as model
import prototype

FRACTIONS = (0, 1, 2, 4095, 8191, 8192, 12345, (1 << 14) - 2, (1 << 14) - 1)


def check_table(h):
    problems = prototype.check(h)
    assert not problems, "; ".join(problems)


def check_delta_range(h):
    coef, delta = prototype.entries(h)
    assert delta.min() >= -(1 << 13) and delta.max() < (1 << 13), (delta.min(), delta.max())
    assert coef.min() >= -(1 << 17) and coef.max() < (1 << 17), (coef.min(), coef.max())

    # c_k lies between coef[j] and coef[j] + delta[j], and the lanes keep 18 bits of it
    reach = coef + delta
    assert reach.min() >= -(1 << 17) and reach.max() < (1 << 17), (reach.min(), reach.max())

    words = prototype.pack(coef, delta)
    back_coef, back_delta = prototype.unpack(words)
    assert np.array_equal(back_coef, coef) and np.array_equal(back_delta, delta), "pack and unpack differ"


def check_fold(h):
    """Folded integer coefficients against the unfolded float table, every
    phase bin at several fractions. Rounding allows half an LSB."""
    coef, delta = prototype.entries(h)
    worst = 0.0
    for p in range(prototype.PHASES):
        for f in FRACTIONS:
            phase = (p << 26) | (f << 12)
            folded = model.coefficients(coef, delta, phase)
            direct = model.coefficients_float(h, phase)
            error = np.abs(folded - direct)
            bad = np.nonzero(error > 0.5)[0]
            assert not bad.size, (f"phase {p} f {f}: tap {bad[0]} folded {folded[bad[0]]} "
                                  f"unfolded {direct[bad[0]]:.2f}")
            worst = max(worst, error.max())
    return f"worst {worst:.3f} LSB"


def check_fold_outputs(h):
    """Integer MAC against the float reference on noise, every bin at f = 0
    and f = 2^14 - 1, with a full history."""
    coef, delta = prototype.entries(h)
    rng = np.random.default_rng(2)
    x = rng.integers(-(1 << 23), 1 << 23, (200, 4)) >> 2
    padded = model.pad(x)
    n = 180
    for p in range(prototype.PHASES):
        for f in (0, (1 << 14) - 1):
            phase = (p << 26) | (f << 12)
            y = model.instant(padded, n, model.coefficients(coef, delta, phase))
            reference = model.instant_float(x, n, model.coefficients_float(h, phase))
            reference = np.clip(reference, model.SAMPLE_MIN, model.SAMPLE_MAX)
            bound = 1.0 + np.abs(x[n - 127:n + 1]).sum(axis=0) * 0.5 / (1 << 17)
            assert np.all(np.abs(y - reference) <= bound), (p, f, y, reference)


def check_ideal(h):
    """Quantized table against the unquantized windowed sinc."""
    ideal = prototype.ideal() * prototype.ONE
    scale = h[prototype.CENTRE - 64] / ideal[prototype.CENTRE - 64]
    error = np.abs(h - ideal * scale)
    assert error.max() < 40, error.max()
    return f"peak {h.max()} = {h.max() / prototype.ONE:.3f} full scale"


def check_rounding():
    acc = np.array([(1 << 16) - 1, 1 << 16, -(1 << 16), -(1 << 16) - 1, 1 << 45, -(1 << 45)])
    assert list(model.finish(acc)) == [0, 1, 0, -1, (1 << 23) - 1, -(1 << 23)]


def check_advance():
    assert model.advance(5, 0xFFFFFFFF, 1, 0) == (7, 0)
    assert model.advance(5, 0, -1, 0) == (5, 0xFFFFFFFF)
    assert model.advance(5, 0x80000000, -0x80000000, -1) == (5, 0xFFFFFFFF)
    assert model.advance(0, 0xF0000000, 0x7FFFFFFF, 0x7FFFFFFF) == (2, 0xEFFFFFFE)


def check_startup(h):
    """Taps before the first sample read zero: the first output is x[0] c_0."""
    coef, delta = prototype.entries(h)
    x = np.full((4, 4), (1 << 23) - 1, dtype=np.int64)
    y, positions = model.convert(x, 1 << 30, coef, delta)
    for (n, phase), row in zip(positions, y):
        c = model.coefficients(coef, delta, phase)
        expected = model.finish(np.int64((1 << 23) - 1) * c[:n + 1].sum())
        assert np.all(row == expected), (n, row, expected)


def check_accumulator():
    """The sum is kept modulo 2^48. Only 128 products of -2^17 and -2^23
    leave 48 bits, and they wrap to -2^47."""
    c = np.full(model.TAPS, -(1 << 17), dtype=np.int64)
    padded = model.pad(np.full((model.TAPS, 2), -(1 << 23), dtype=np.int64))
    assert model.instant(padded, model.TAPS - 1, c)[0] == model.SAMPLE_MIN
    padded[-1, 1] = 0
    assert model.instant(padded, model.TAPS - 1, c)[1] == model.SAMPLE_MAX
    assert model.wrap_signed(1 << 47, 48) == -(1 << 47)
    assert model.wrap_signed((1 << 47) - 1, 48) == (1 << 47) - 1


def check_framing():
    rows = [np.full(4, value) for value in range(10)]
    lasts = [0, 1, 1, 0, 0, 0, 0, 1, 0, 1]
    x, early, missing = model.frame_input(rows, lasts, 2)
    assert early and missing
    assert [int(v) for v in x[:, 0]] == [0, 8], x


def check_tracker():
    tracker = model.RatioTracker(shift=2)
    assert tracker.timestamp(100) == (0, 0, 0)
    period, cap_inc, ren_inc = tracker.timestamp(100 + 22083)
    assert period == 22083 << 16
    sys_period = Fraction(0x56435555, 1 << 16)
    assert cap_inc == int(sys_period * (1 << 32) / 22083) - (1 << 32)
    assert ren_inc == int(Fraction(22083) * (1 << 32) / sys_period) - (1 << 32)
    assert cap_inc > 0 > ren_inc

    # filter step and counter wrap
    period, _, _ = tracker.timestamp((100 + 22083 + 22087) % (1 << 32))
    assert period == (22083 << 16) + ((4 << 16) >> 2)
    tracker = model.RatioTracker(shift=6)
    tracker.timestamp(0xFFFFFF00)
    assert tracker.timestamp(0x00005543)[0] == 0x5643 << 16

    # equal periods give zero offsets
    assert model.ratio_incs(0x56435555, 0x56435555) == (0, 0)
    assert model.ratio_incs(1 << 16, 1) == ((1 << 31) - 1, -(1 << 31))


def check_guard_trim():
    """Guard and trim as functions of a given write count."""
    assert model.guard(10, 20, high=8, low=0) == (11, True)
    assert model.guard(10, 12, high=8, low=2) == (9, True)
    assert model.guard(10, 15, high=8, low=2) == (10, False)
    assert model.guard(10, 30, high=0, low=0) == (10, False)
    assert model.render_trim(20, 16, 10) == 4 << 10
    assert model.render_trim(10, 16, 10) == -6 << 10
    assert model.render_trim(10, 16, 0) == 0
    path = model.Path(0, None, None, occ_high=4)
    slips = [path.start(written) for written in (3, 9)]
    assert slips == [False, True] and path.n == 1


def check_refine():
    acc = [0] * model.LAGS
    acc[9], acc[10], acc[11] = 50, 100, 50
    assert model.refine(acc, 10) == 2560
    acc[11] = 100
    assert model.refine(acc, 10) == 2560 + 128
    acc[9], acc[10], acc[11] = -80, -100, 0
    assert model.refine(acc, 10) == 2560 - (128 * 80) // 120
    assert model.refine(acc, 0) == 0


def check_decimation_start():
    """The capture decimator runs from the estimator's start. Decimated samples
    formed before the queue holds 3 are dropped, and the first one formed
    after that is counted."""
    estimator = model.DriftEstimator(window=15)
    for index in range(24):
        estimator.capture(index + 1, index)
    assert not estimator.counting and not estimator.sync_lost
    for index in range(16 * model.QUEUE_LEAD):
        estimator.reference(1 << 10)
    for index in range(24, 32):
        estimator.capture(index + 1, index)
    assert estimator.counting and estimator.in_window == 1, estimator.in_window
    x = sum(range(17, 33)) >> 4
    assert estimator.acc[0] == x * (1 << 10), estimator.acc[0]
    assert len(estimator.queue) == model.QUEUE_LEAD - 1


def run_loop(lag, target, kp=4, ki=2):
    """Feed the estimator a reference and a capture that is the reference
    `lag` decimated samples later. Returns the records."""
    estimator = model.DriftEstimator(window=4, kp=kp, ki=ki, threshold=1, target=target,
                                     target_valid=True, target_manual=True)
    rng = np.random.default_rng(4)
    decimated = rng.integers(-(1 << 20), 1 << 20, 80)
    reference = np.repeat(decimated, 16)
    capture = np.concatenate([np.zeros(16 * lag, dtype=np.int64), reference])
    for index in range(16 * 3):
        estimator.reference(int(reference[index]))
    for index in range(len(reference) - 16 * 3):
        estimator.reference(int(reference[index + 16 * 3]))
        estimator.capture(int(capture[index]), index)
    return estimator.records


def check_drift_sign():
    """A lag above the target gives a positive d, below it a negative d, and
    an invalid window changes nothing."""
    late = run_loop(lag=6, target=5 * 256)
    assert late and late[-1]["valid"] and abs(late[-1]["lag"] - 6 * 256) < 128, late[-1]
    assert late[-1]["d"] > 0 and late[-1]["integ"] > 0, late[-1]
    early = run_loop(lag=4, target=5 * 256)
    assert early[-1]["d"] < 0, early[-1]

    estimator = model.DriftEstimator(window=1, kp=4, ki=2, threshold=1 << 20)
    estimator.d, estimator.integ = 123, 45
    for index in range(16 * 3):
        estimator.reference(0)
    for index in range(32):
        estimator.reference(0)
        estimator.capture(0, index)
    record = estimator.records[-1]
    assert not record["valid"] and record["d"] == 123 and record["integ"] == 45, record


def check_drift_cases(h):
    """Closed loop on the generated drift settings: the loop keeps the
    measured lag closer to the target than the open loop does."""
    import gen_cases
    coef, delta = prototype.entries(h)
    words = prototype.pack(coef, delta)
    closed = gen_cases.drift_ratio(words, coef, delta).drift
    valid = [record for record in closed if record["valid"]]
    assert len(valid) >= 2 and all(record["d"] > 0 for record in valid), valid
    step = gen_cases.drift_step(words, coef, delta).drift
    valid = [record for record in step if record["valid"]]
    assert valid[0]["target"] == (1 << 31) | valid[0]["lag"], valid[0]
    assert valid[-1]["lag"] - (valid[0]["target"] & 0x1FFFF) == 256 and valid[-1]["d"] > 0, valid
    return f"ratio d {[r['d'] for r in closed if r['valid']]}, step d {valid[-1]['d']}"


CHECKS = [
    ("prototype symmetry, ends and DC gain", check_table, True),
    ("delta and coefficient ranges", check_delta_range, True),
    ("folded read against unfolded float table", check_fold, True),
    ("integer MAC against float reference", check_fold_outputs, True),
    ("quantized against ideal prototype", check_ideal, True),
    ("round half up and saturation", check_rounding, False),
    ("phase update and index advance", check_advance, False),
    ("start from an empty history", check_startup, True),
    ("input framing", check_framing, False),
    ("accumulator modulo 2^48", check_accumulator, False),
    ("ratio tracker", check_tracker, False),
    ("capture decimation from the estimator start", check_decimation_start, False),
    ("occupancy guard and trim", check_guard_trim, False),
    ("lag refinement", check_refine, False),
    ("drift loop sign", check_drift_sign, False),
    ("drift cases", check_drift_cases, True),
]


def run(h, names=None):
    failures = 0
    for title, check, needs_table in CHECKS:
        if names and check.__name__ not in names:
            continue
        try:
            detail = check(h) if needs_table else check()
            print(f"PASS {title}" + (f" ({detail})" if detail else ""))
        except Exception:
            failures += 1
            print(f"FAIL {title}")
            traceback.print_exc(limit=1, file=sys.stdout)
    return failures


def main():
    h = prototype.build()
    failures = run(h)
    print(f"{failures} of {len(CHECKS)} checks failed" if failures else f"all {len(CHECKS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
