import math

from roc_model import signed, template_address

ORDER = 4
TAU = 0.8


def shape(t):
    """Pulse of unit peak at t = ORDER * TAU, zero before t = 0."""
    if t <= 0.0:
        return 0.0
    u = t / TAU
    return (u / ORDER) ** ORDER * math.exp(ORDER - u)


def cfd_signal(t, fraction, delay):
    return fraction * shape(t) - shape(t - delay)


def crossing_time(fraction, delay):
    """Time after the pulse start where the CFD signal falls through zero."""
    t = ORDER * TAU
    step = 1.0 / 256
    while cfd_signal(t, fraction, delay) >= 0.0:
        t += step
    low, high = t - step, t
    for _ in range(40):
        middle = 0.5 * (low + high)
        if cfd_signal(middle, fraction, delay) >= 0.0:
            low = middle
        else:
            high = middle
    return 0.5 * (low + high)


def interpolation_bias(phase, fraction, delay):
    """True crossing minus the linear estimate, in 1/64 sample.

    phase is the true crossing position inside its sample interval (0 to 1).
    """
    crossing = crossing_time(fraction, delay)
    start = -crossing + phase
    before = cfd_signal(-start, fraction, delay)
    after = cfd_signal(1.0 - start, fraction, delay)
    estimate = before / (before - after)
    return 64.0 * (phase - estimate)


def pack(weight_q, weight_t):
    return ((weight_q & 0xFFFF) << 16) | (weight_t & 0xFFFF)


def standard(f, d, p, window):
    """256 template words for CFD fraction f/16, delay d and offset p."""
    fraction = f / 16.0
    delay = max(d, 1)
    crossing = crossing_time(fraction, delay)
    words = [0] * 256
    for phase_bin in range(32):
        q = 2 * phase_bin + 1
        # window position j lies 1 - p + j - q/64 after the crossing sample
        # interval start, so this far after the pulse start
        times = [crossing + 1 - p + j - q / 64.0 for j in range(window)]
        heights = [shape(t) for t in times]
        total = sum(heights)
        weights = [round(4096 * h / total) for h in heights]
        bias = interpolation_bias(q / 64.0, fraction, delay)
        for position in range(window):
            weight_t = round(weights[position] * bias)
            words[template_address(position, q)] = pack(weights[position], weight_t)
    return words


SPECIAL_WEIGHTS = {
    "charge_high": (30000, 300),
    "charge_negative": (-3000, 100),
    "time_high": (300, 32000),
    "time_low": (300, -32000),
    "ratio_plus": (600, 1800),
    "ratio_minus": (600, -1200),
    "ratio_two": (600, 1200),
    "ratio_minus_three": (600, -1800),
    "ratio_big_plus": (600, 22200),
    "ratio_big_minus": (600, -12600),
}


def special(window, kinds, words=None):
    """Templates that drive charge and fine time to their limits.

    kinds maps a phase bin to one of SPECIAL_WEIGHTS, or to "rounding", whose
    only weight is 4 at window position 0, so that x = 512 there gives
    Q = 2048 and a charge exactly on a rounding step.
    """
    words = list(words) if words else [0] * 256
    for phase_bin, kind in kinds.items():
        for position in range(window):
            if kind == "rounding":
                word = pack(4 if position == 0 else 0, 0)
            else:
                word = pack(*SPECIAL_WEIGHTS[kind])
            words[template_address(position, 2 * phase_bin)] = word
    return words


def describe(words, window):
    rows = []
    for phase_bin in range(32):
        q = 2 * phase_bin
        weight_q = [signed(words[template_address(j, q)] >> 16, 16) for j in range(window)]
        weight_t = [signed(words[template_address(j, q)], 16) for j in range(window)]
        rows.append((phase_bin, sum(weight_q), weight_q, weight_t))
    return rows


if __name__ == "__main__":
    from roc_model import window_depth
    w = window_depth()
    for row in describe(standard(8, 2, 1, w), w):
        print("bin %2d  sum %5d  q %s  t %s" % row)
