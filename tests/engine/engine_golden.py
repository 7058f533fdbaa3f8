"""Engine arithmetic of the specification, band by band."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.fbc_model.arith import bitlen, clamp, rs, sat, to_signed  # noqa: E402


def pterm(x):
    return (x[0] * x[0] + x[1] * x[1]) >> 4


def qterm(newer, older):
    re = newer[0] * older[0] + newer[1] * older[1]
    im = newer[0] * older[1] - newer[1] * older[0]
    return (re >> 4, im >> 4)


def pack16(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def unpack16(word):
    return (to_signed(word >> 16, 16), to_signed(word, 16))


def pack32(value):
    return ((value[0] & 0xFFFFFFFF) << 32) | (value[1] & 0xFFFFFFFF)


def unpack32(word):
    return (to_signed(word >> 32, 32), to_signed(word, 32))


class Band:
    """Stored words of one band and the solve values kept for the second column."""

    def __init__(self, taps):
        self.taps = taps
        self.w = [(0, 0)] * taps
        self.r00 = 0
        self.r01 = (0, 0)
        self.e = (0, 0)
        self.pending = None

    def words(self):
        result = [pack32(value) for value in self.w]
        result.append(((self.r00 & 0xFFFFFFFF) << 32) | pack16(self.e))
        result.append(pack32(self.r01))
        return result

    def load(self, words):
        self.w = [unpack32(word) for word in words[: self.taps]]
        self.r00 = to_signed(words[self.taps] >> 32, 32)
        self.e = unpack16(words[self.taps])
        self.r01 = unpack32(words[self.taps + 1])


def column(w, eps, shift, regressor):
    result = []
    for i, value in enumerate(w):
        x = regressor[i]
        re = eps[0] * x[0] - eps[1] * x[1]
        im = eps[0] * x[1] + eps[1] * x[0]
        result.append((sat(value[0] + rs(re, shift), 32), sat(value[1] + rs(im, shift), 32)))
    return result


def epsilon(g, nu):
    t = max(0, bitlen(max(abs(nu[0]), abs(nu[1]))) - 17)
    short = (nu[0] >> t, nu[1] >> t)
    return (rs(g * short[0], 16), rs(g * short[1], 16)), t


def quiet_residual(band, x_of, d, zero):
    """Residual of a quiet task: stored or zero coefficients, nothing kept."""
    taps = band.taps
    w = [(0, 0)] * taps if zero else band.w
    acc_re = 0
    acc_im = 0
    for i in range(taps):
        wh = (w[i][0] >> 14, w[i][1] >> 14)
        x = x_of(i)
        acc_re += wh[0] * x[0] + wh[1] * x[1]
        acc_im += wh[0] * x[1] - wh[1] * x[0]
    band.pending = None
    return (sat(d[0] - rs(acc_re, 16), 16), sat(d[1] - rs(acc_im, 16), 16))


def run_task(band, x_of, d, phase, fresh, zero, freeze, step, regularization, quiet=False):
    """Process one slot task; x_of(k) is x(n - k). Returns the residual (I, Q)."""
    if quiet:
        return quiet_residual(band, x_of, d, zero)
    taps = band.taps
    if zero:
        band.w = [(0, 0)] * taps
    r00_previous = band.r00
    if fresh:
        band.r00 = sum(pterm(x_of(i)) for i in range(taps))
        re = 0
        im = 0
        for i in range(taps):
            q = qterm(x_of(i), x_of(i + 1))
            re += q[0]
            im += q[1]
        band.r01 = (re, im)
    else:
        band.r00 = band.r00 + pterm(x_of(0)) - pterm(x_of(taps))
        q_new = qterm(x_of(0), x_of(1))
        q_old = qterm(x_of(taps), x_of(taps + 1))
        band.r01 = (band.r01[0] + q_new[0] - q_old[0], band.r01[1] + q_new[1] - q_old[1])

    solve = phase == 0 and not fresh and not freeze
    if band.pending is not None and not fresh and not solve:
        a_norm, b_norm, e0, e1, g, exponent = band.pending
        nu_re = a_norm * e1[0] - (b_norm[0] * e0[0] - b_norm[1] * e0[1])
        nu_im = -a_norm * e1[1] + (b_norm[0] * e0[1] + b_norm[1] * e0[0])
        eps, t = epsilon(g, (nu_re, nu_im))
        shift = clamp(exponent - t - 27, 0, 47)
        band.w = column(band.w, eps, shift, [x_of(i + 2) for i in range(taps)])
    band.pending = None

    acc_re = 0
    acc_im = 0
    for i in range(taps):
        wh = (band.w[i][0] >> 14, band.w[i][1] >> 14)
        x = x_of(i)
        acc_re += wh[0] * x[0] + wh[1] * x[1]
        acc_im += wh[0] * x[1] - wh[1] * x[0]
    e = (sat(d[0] - rs(acc_re, 16), 16), sat(d[1] - rs(acc_im, 16), 16))
    e1 = band.e
    band.e = e

    if solve:
        reg = regularization << 8
        a = band.r00 + reg
        c = r00_previous + reg
        s = max(0, bitlen(max(a, c)) - 17)
        a_norm = a >> s
        c_norm = c >> s
        b_norm = (sat(band.r01[0] >> s, 18), sat(band.r01[1] >> s, 18))
        det = a_norm * c_norm - b_norm[0] ** 2 - b_norm[1] ** 2
        if det < 1:
            det = 1
        m = bitlen(det)
        normalized = det >> (m - 16) if m >= 16 else det << (16 - m)
        g = (step << 15) // normalized
        e0 = e
        nu_re = c_norm * e0[0] - (b_norm[0] * e1[0] + b_norm[1] * e1[1])
        nu_im = -c_norm * e0[1] - (b_norm[1] * e1[0] - b_norm[0] * e1[1])
        eps, t = epsilon(g, (nu_re, nu_im))
        shift = clamp(m + s - t - 27, 0, 47)
        band.w = column(band.w, eps, shift, [x_of(i) for i in range(taps)])
        band.pending = (a_norm, b_norm, e0, e1, g, m + s)
    return e
