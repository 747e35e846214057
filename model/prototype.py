"""Symmetric interpolation prototype for Chasm-ASRC, quantized to Q1.17."""

import numpy as np

TAPS = 128
PHASES = 64
POINTS = TAPS * PHASES + 1
CENTRE = TAPS * PHASES // 2
ENTRIES = CENTRE
COEF_BITS = 18
DELTA_BITS = 14
ONE = 1 << (COEF_BITS - 1)

CUTOFF = 0.9
KAISER_BETA = 8.0


def ideal(cutoff=CUTOFF, beta=KAISER_BETA):
    """Windowed sinc at the 8,193 points, DC gain 1, ends pulled to zero."""
    t = (np.arange(POINTS) - CENTRE) / PHASES
    half = TAPS / 2
    window = np.i0(beta * np.sqrt(np.clip(1.0 - (t / half) ** 2, 0.0, None))) / np.i0(beta)
    edge = window[0]
    window = (window - edge) / (1.0 - edge)
    return cutoff * np.sinc(cutoff * t) * window


def phase_sums(h):
    return np.array([int(h[p:POINTS - 1:PHASES].sum()) for p in range(PHASES)])


def quantize(values, scale=1.0):
    h = np.round(values * scale * ONE).astype(np.int64)
    h[0] = 0
    h[-1] = 0

    # per-phase DC trim
    # Each phase p and its mirror 64 - p share one sum, so we move the point
    # next to the centre in phase p and its mirror together. Phase 32 holds
    # both points of its pair and phase 0 holds the centre alone.
    sums = phase_sums(h)
    h[CENTRE] += ONE - sums[0]
    for p in range(1, PHASES // 2):
        residual = ONE - sums[p]
        h[CENTRE + p] += residual
        h[CENTRE - p] += residual
    residual = ONE - sums[PHASES // 2]
    h[CENTRE + PHASES // 2] += residual // 2
    h[CENTRE - PHASES // 2] += residual // 2
    return h


def check(h):
    """Return a list of problems with a quantized 8,193-point table."""
    problems = []
    h = np.asarray(h, dtype=np.int64)
    if h.shape != (POINTS,):
        return [f"table has {h.shape} points"]
    if h[0] != 0 or h[-1] != 0:
        problems.append(f"ends are {h[0]} and {h[-1]}, not zero")
    asymmetric = np.nonzero(h != h[::-1])[0]
    if asymmetric.size:
        problems.append(f"{asymmetric.size} points break symmetry, first at {asymmetric[0]}")
    low, high = -(1 << (COEF_BITS - 1)), (1 << (COEF_BITS - 1)) - 1
    if h.min() < low or h.max() > high:
        problems.append(f"coefficient range {h.min()}..{h.max()} exceeds 18 bits")
    step = np.diff(h)
    low, high = -(1 << (DELTA_BITS - 1)), (1 << (DELTA_BITS - 1)) - 1
    if step.min() < low or step.max() > high:
        problems.append(f"delta range {step.min()}..{step.max()} exceeds 14 bits")
    sums = phase_sums(h)
    worst = int(np.abs(sums - ONE).max())
    if worst > 2:
        problems.append(f"phase DC gain off by {worst} LSB")
    return problems


def build():
    """Quantized table h[0..8192], with the peak scaled down until deltas fit."""
    values = ideal()
    scale = 1.0
    while True:
        h = quantize(values, scale)
        if np.abs(np.diff(h)).max() < (1 << (DELTA_BITS - 1)) and h.max() < ONE:
            break
        scale *= 0.98
    problems = check(h)
    if problems:
        raise ValueError("; ".join(problems))
    return h


def entries(h):
    """Stored entries 0..4095 as (coef, delta)."""
    h = np.asarray(h, dtype=np.int64)
    coef = h[:ENTRIES].copy()
    delta = h[1:ENTRIES + 1] - h[:ENTRIES]
    return coef, delta


def pack(coef, delta):
    """COEF_DATA words: coef in [31:14], delta in [13:0]."""
    coef_field = np.asarray(coef, dtype=np.int64) & ((1 << COEF_BITS) - 1)
    delta_field = np.asarray(delta, dtype=np.int64) & ((1 << DELTA_BITS) - 1)
    return (coef_field << DELTA_BITS) | delta_field


def unpack(words):
    words = np.asarray(words, dtype=np.int64)
    coef = (words >> DELTA_BITS) & ((1 << COEF_BITS) - 1)
    coef = np.where(coef >= 1 << (COEF_BITS - 1), coef - (1 << COEF_BITS), coef)
    delta = words & ((1 << DELTA_BITS) - 1)
    delta = np.where(delta >= 1 << (DELTA_BITS - 1), delta - (1 << DELTA_BITS), delta)
    return coef, delta


if __name__ == "__main__":
    table = build()
    coef, delta = entries(table)
    sums = phase_sums(table)
    print(f"peak {table.max()} ({table.max() / ONE:.4f} of full scale)")
    print(f"delta {delta.min()}..{delta.max()}")
    print(f"phase DC gain {sums.min()}..{sums.max()} against {ONE}")
