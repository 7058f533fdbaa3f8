"""Engine arithmetic of one slot task."""

from dataclasses import dataclass, field

from .arith import bitlen, clamp, cmul, conj, csub, pack, rs, sat, to_signed, unpack
from . import constants


@dataclass
class Task:
    """Fields of one slot task, as on the engine's task_* ports."""
    subband: int
    slot: int
    hist_index: int
    phase: int
    fresh: bool = False
    zero: bool = False
    step: int = 0x1000
    reg: int = 0x0100
    freeze: bool = False
    quiet: bool = False

    @property
    def bank(self):
        return self.subband % 4

    @property
    def local(self):
        return self.subband >> 2


@dataclass
class SolveValues:
    """What the update frame leaves for the second column."""
    a_scaled: int
    b_scaled: tuple
    e0: tuple
    e1: tuple
    gain: int
    m: int
    s: int
    determinant: int


@dataclass
class EngineState:
    """Per-slot solve values of one engine, None where no column is owed."""
    pending: list = field(default_factory=lambda: [None, None, None])

    def copy(self):
        return EngineState(list(self.pending))


@dataclass
class BandState:
    """Decoded contents of a band's coefficient region."""
    weights: list
    r00: int
    residual: tuple
    r01: tuple


def coefficient_base(subband):
    return 16 * (subband >> 2)


def history_address(hist_index, subband, stream):
    """History word address, stream 0 for d and 1 for x."""
    return 8 * hist_index + 2 * (subband >> 2) + stream


def read_addresses(task, taps=None):
    """Addresses of the slot's reads.

    Returns (coefficient, history): the TAPS + 2 coefficient addresses
    base .. base + TAPS + 1, and the TAPS + 3 history addresses of d(n),
    x(n), x(n - 1) .. x(n - TAPS - 1), in the order engine_slot takes them.
    """
    if taps is None:
        taps = constants.taps()
    base = coefficient_base(task.subband)
    coefficient = [base + i for i in range(taps + 2)]
    history = [history_address(task.hist_index, task.subband, 0)]
    for k in range(taps + 2):
        history.append(history_address((task.hist_index - k) % 32, task.subband, 1))
    return coefficient, history


def decode_band(words, taps=None):
    """Turn the TAPS + 2 coefficient words into a BandState."""
    if taps is None:
        taps = constants.taps()
    weights = []
    for i in range(taps):
        weights.append((to_signed(words[i] >> 32, 32), to_signed(words[i], 32)))
    r00 = to_signed(words[taps] >> 32, 32)
    residual = unpack(words[taps] & 0xFFFFFFFF)
    r01 = (to_signed(words[taps + 1] >> 32, 32), to_signed(words[taps + 1], 32))
    return BandState(weights, r00, residual, r01)


def encode_band(band):
    """Turn a BandState into its TAPS + 2 coefficient words."""
    words = []
    for weight in band.weights:
        words.append(((weight[0] & 0xFFFFFFFF) << 32) | (weight[1] & 0xFFFFFFFF))
    words.append(((band.r00 & 0xFFFFFFFF) << 32) | pack(band.residual))
    words.append(((band.r01[0] & 0xFFFFFFFF) << 32) | (band.r01[1] & 0xFFFFFFFF))
    return words


def pterm(sample):
    return (sample[0] * sample[0] + sample[1] * sample[1]) >> 4


def qterm(sample, previous):
    product = cmul(conj(sample), previous)
    return (product[0] >> 4, product[1] >> 4)


def gram_rebuild(x, taps):
    """r00(n) and r01(n) from x[k] = x(n - k)."""
    r00 = 0
    r01_i = 0
    r01_q = 0
    for i in range(taps):
        r00 += pterm(x[i])
        term = qterm(x[i], x[i + 1])
        r01_i += term[0]
        r01_q += term[1]
    return r00, (r01_i, r01_q)


def gram_slide(r00, r01, x, taps):
    """Add the newest product and drop the oldest."""
    new_term = qterm(x[0], x[1])
    old_term = qterm(x[taps], x[taps + 1])
    r00 = r00 + pterm(x[0]) - pterm(x[taps])
    r01 = (r01[0] + new_term[0] - old_term[0], r01[1] + new_term[1] - old_term[1])
    return r00, r01


def residual(weights, x, d):
    """e = sat16(d - rs(sum conj(w >> 14) x, 16))."""
    acc_i = 0
    acc_q = 0
    for i, weight in enumerate(weights):
        product = cmul(conj((weight[0] >> 14, weight[1] >> 14)), x[i])
        acc_i += product[0]
        acc_q += product[1]
    return (sat(d[0] - rs(acc_i, 16), 16), sat(d[1] - rs(acc_q, 16), 16))


def normalize(d_value):
    """Dn with its leading one at bit 15, and m = bitlen(D)."""
    m = bitlen(d_value)
    if m >= 16:
        return d_value >> (m - 16), m
    return d_value << (16 - m), m


def epsilon(gain, nu, m, s):
    """eps and its column shift for one numerator."""
    t = max(0, bitlen(max(abs(nu[0]), abs(nu[1]))) - 17)
    eps = (rs(gain * (nu[0] >> t), 16), rs(gain * (nu[1] >> t), 16))
    shift = clamp(m + s - t - 27, 0, 47)
    return eps, shift


def apply_column(weights, eps, shift, x, offset):
    """w[i] = sat32(w[i] + rs(eps x[i + offset], shift))."""
    result = []
    for i, weight in enumerate(weights):
        product = cmul(eps, x[i + offset])
        result.append((sat(weight[0] + rs(product[0], shift), 32), sat(weight[1] + rs(product[1], shift), 32)))
    return result


def solve(r00_now, r00_before, r01_now, e0, e1, step, regularization):
    """The 2x2 solve of an update frame."""
    reg = regularization << 8
    a_value = r00_now + reg
    c_value = r00_before + reg
    s = max(0, bitlen(max(a_value, c_value)) - 17)
    a_scaled = a_value >> s
    c_scaled = c_value >> s
    b_scaled = (sat(r01_now[0] >> s, 18), sat(r01_now[1] >> s, 18))
    raw_determinant = a_scaled * c_scaled - b_scaled[0] * b_scaled[0] - b_scaled[1] * b_scaled[1]
    determinant = max(raw_determinant, 1)
    normalized, m = normalize(determinant)
    gain = (step << 15) // normalized
    return SolveValues(a_scaled, b_scaled, e0, e1, gain, m, s, raw_determinant), c_scaled


def first_numerator(c_scaled, values):
    return csub((c_scaled * values.e0[0], -c_scaled * values.e0[1]), cmul(values.b_scaled, conj(values.e1)))


def second_numerator(values):
    own = (values.a_scaled * values.e1[0], -values.a_scaled * values.e1[1])
    return csub(own, cmul(conj(values.b_scaled), conj(values.e0)))


def engine_slot(state, task, coefficient_words, history_words, taps=None):
    """Run one slot task of one engine.

    state is the EngineState, coefficient_words the TAPS + 2 words read at
    base .. base + TAPS + 1 and history_words the TAPS + 3 words d(n),
    x(n), x(n - 1) .. x(n - TAPS - 1). Returns (residual, new_state,
    written_words), the residual as (I, Q) and written_words as a list of
    (coefficient address, 64-bit word) in the order w[0] .. w[TAPS - 1],
    the r00 word, the r01 word. A quiet task writes nothing.
    """
    if taps is None:
        taps = constants.taps()
    band = decode_band(coefficient_words, taps)
    d = unpack(history_words[0])
    x = [unpack(word) for word in history_words[1:taps + 3]]
    new_state = state.copy()
    owed = state.pending[task.slot]
    new_state.pending[task.slot] = None

    # form the residual alone in a quiet task
    if task.quiet:
        weights = band.weights
        if task.zero:
            weights = [(0, 0)] * taps
        return residual(weights, x, d), new_state, []

    # slide or rebuild the Gram terms
    if task.fresh:
        r00, r01 = gram_rebuild(x, taps)
    else:
        r00, r01 = gram_slide(band.r00, band.r01, x, taps)
    r00 = to_signed(r00, 32)
    r01 = (to_signed(r01[0], 32), to_signed(r01[1], 32))

    # apply the owed second column
    weights = band.weights
    if task.phase == 1 and owed is not None and not task.fresh:
        eps1, shift1 = epsilon(owed.gain, second_numerator(owed), owed.m, owed.s)
        weights = apply_column(weights, eps1, shift1, x, 2)

    # form the residual
    if task.zero:
        weights = [(0, 0)] * taps
    error = residual(weights, x, d)

    # solve and apply the first column
    if task.phase == 0 and not task.fresh and not task.freeze:
        values, c_scaled = solve(r00, band.r00, r01, error, band.residual, task.step, task.reg)
        eps0, shift0 = epsilon(values.gain, first_numerator(c_scaled, values), values.m, values.s)
        weights = apply_column(weights, eps0, shift0, x, 0)
        new_state.pending[task.slot] = values

    # pack the write-back
    words = encode_band(BandState(weights, r00, error, r01))
    base = coefficient_base(task.subband)
    written = [(base + i, word) for i, word in enumerate(words)]
    return error, new_state, written
