"""Analysis and synthesis filterbanks."""

import math

from .arith import cadd, cmul, conj, crs, csat, jpow, rs
from . import constants


def twiddle(n):
    """V(n) of the specification, 2^14 scale."""
    angle = 2.0 * math.pi * n / 16.0
    return (int(round(16384.0 * math.cos(angle))), int(round(16384.0 * math.sin(angle))))


TWIDDLES = [twiddle(n) for n in range(10)]


def _count(stats, key, values, bits):
    if stats is None:
        return
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    for value in values:
        for part in value:
            if part > high or part < low:
                stats[key] = stats.get(key, 0) + 1


def polyphase(window, prototype, stats=None):
    """Return u[0..15] of one frame.

    window holds the 64 newest samples, oldest first, so window[63] is
    s[8f + 7] and window[63 - p] is s[8f + 7 - p].
    """
    result = []
    for k in range(16):
        acc_i = 0
        acc_q = 0
        for m in range(4):
            p = k + 16 * m
            coefficient = prototype[p]
            sample = window[63 - p]
            acc_i += coefficient * sample[0]
            acc_q += coefficient * sample[1]
        value = (rs(acc_i, 15), rs(acc_q, 15))
        _count(stats, "u", [value], 18)
        result.append(csat(value, 18))
    return result


def forward_transform(u):
    """Radix-4 transform of the analysis, exact before the final shift."""
    wide = [None] * 16
    for b1 in range(4):
        t_row = []
        for k2 in range(4):
            a_value = (0, 0)
            for k1 in range(4):
                a_value = cadd(a_value, jpow(u[4 * k1 + k2], b1 * k1))
            t_row.append(cmul(a_value, TWIDDLES[b1 * k2]))
        for b2 in range(4):
            total = (0, 0)
            for k2 in range(4):
                total = cadd(total, jpow(t_row[k2], b2 * k2))
            wide[b1 + 4 * b2] = total
    return wide


def analysis_frame(delay_state, samples, prototype=None, shift=None, stats=None):
    """Run one analysis frame.

    delay_state is the list of the 56 previous samples, oldest first, and
    samples the frame's eight (I, Q) samples. Returns (bins, new_state),
    bins being X[0..15] as (I, Q).
    """
    if prototype is None:
        prototype = constants.prototype()
    if shift is None:
        shift = constants.analysis_shift()
    window = list(delay_state) + list(samples)
    u = polyphase(window, prototype, stats)
    rounded = [crs(value, 14 + shift) for value in forward_transform(u)]
    _count(stats, "X", rounded, 16)
    bins = [csat(value, 16) for value in rounded]
    return bins, window[8:]


def analysis_reset_state():
    return [(0, 0)] * 56


def inverse_transform(bins):
    """Radix-4 transform of the synthesis, exact before the final shift."""
    s3 = [None] * 16
    s2 = [[None] * 4 for _ in range(4)]
    for b1 in range(4):
        for k2 in range(4):
            s1 = (0, 0)
            for b2 in range(4):
                s1 = cadd(s1, jpow(bins[b1 + 4 * b2], -(b2 * k2)))
            s2[b1][k2] = cmul(s1, conj(TWIDDLES[b1 * k2]))
    for k1 in range(4):
        for k2 in range(4):
            total = (0, 0)
            for b1 in range(4):
                total = cadd(total, jpow(s2[b1][k2], -(b1 * k1)))
            s3[4 * k1 + k2] = total
    return s3


def synthesis_vector(bins, shift=None, stats=None):
    """Return v_f[0..15] for the subband values E[0..15]."""
    if shift is None:
        shift = constants.synthesis_shift()
    rounded = [crs(value, 14 + shift) for value in inverse_transform(bins)]
    _count(stats, "v", rounded, 16)
    return [csat(value, 16) for value in rounded]


def output_block(vectors, prototype=None, shift=None, stats=None):
    """Overlap-add of the last eight vectors, vectors[i] being v_(f-i)."""
    if prototype is None:
        prototype = constants.prototype()
    if shift is None:
        shift = constants.output_shift()
    block = []
    for j in range(8):
        acc_i = 0
        acc_q = 0
        for i in range(8):
            coefficient = prototype[63 - j - 8 * i]
            value = vectors[i][(15 - j - 8 * i) % 16]
            acc_i += coefficient * value[0]
            acc_q += coefficient * value[1]
        value = (rs(acc_i, shift), rs(acc_q, shift))
        _count(stats, "y", [value], 16)
        block.append(csat(value, 16))
    return block


def synthesis_reset_state():
    return [[(0, 0)] * 16 for _ in range(8)]


def synthesis_frame(synthesis_state, bins, prototype=None, synthesis_shift=None, output_shift=None,
                    stats=None):
    """Run one synthesis frame.

    synthesis_state is the list of the last eight v vectors, newest first
    (v_(f-1) to v_(f-8)). Returns (block, new_state), block being the
    eight output samples y_f[0..7].
    """
    vector = synthesis_vector(bins, synthesis_shift, stats)
    vectors = [vector] + list(synthesis_state[:7])
    block = output_block(vectors, prototype, output_shift, stats)
    return block, vectors
