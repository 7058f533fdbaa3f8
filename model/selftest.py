#!/usr/bin/env python3
"""Model self-test"""

import math
import os
import random
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fbc_model import constants, engine, filterbank, top  # noqa: E402
from fbc_model.arith import pack, unpack  # noqa: E402
from fbc_model.config import CONTROL, ID_VALUE, Registers, header  # noqa: E402
from fbc_model.stimulus import CaseBuilder  # noqa: E402

failures = []


def check(name, condition, detail=""):
    print("%s: %s %s" % ("PASS" if condition else "FAIL", name, detail))
    if not condition:
        failures.append(name)


def test_transforms():
    """The radix-4 transforms against numpy's DFT."""
    generator = random.Random(11)
    worst_forward = 0.0
    worst_inverse = 0.0
    for _ in range(50):
        u = [(generator.randint(-100000, 100000), generator.randint(-100000, 100000)) for _ in range(16)]
        wide = filterbank.forward_transform(u)
        exact = numpy.fft.ifft(numpy.array([complex(*value) for value in u])) * 16 * 16384
        for b in range(16):
            worst_forward = max(worst_forward, abs(complex(*wide[b]) - exact[b]) / abs(exact).max())
        bins = [(generator.randint(-30000, 30000), generator.randint(-30000, 30000)) for _ in range(16)]
        wide = filterbank.inverse_transform(bins)
        exact = numpy.fft.fft(numpy.array([complex(*value) for value in bins])) * 16384
        for k in range(16):
            worst_inverse = max(worst_inverse, abs(complex(*wide[k]) - exact[k]) / abs(exact).max())
    # The twiddles are rounded to 2^-14, so allow a few parts in 10^4.
    check("analysis transform is the inverse DFT", worst_forward < 2e-4,
          "(largest deviation %.1e of the peak)" % worst_forward)
    check("synthesis transform is the forward DFT", worst_inverse < 2e-4,
          "(largest deviation %.1e of the peak)" % worst_inverse)


def test_delay():
    """With a zero reference nothing is cancelled: output k is RX k - 56."""
    case = CaseBuilder(seed=5, reference_level=-200.0, near_level=-12.0)
    case.frames(200)
    model = top.run(case.rx_words, case.ref_words)
    received = [unpack(word[2]) for word in case.rx_words]
    output = [unpack(word.data) for word in model.output]
    results = []
    for delay in (55, 56, 57):
        error = sum((output[k][0] - received[k - delay][0]) ** 2 + (output[k][1] - received[k - delay][1]) ** 2
                    for k in range(delay, len(output)))
        results.append(error)
    power = sum(i * i + q * q for i, q in received)
    error_db = 10.0 * math.log10(results[1] / power)
    check("filterbank delay is 56 samples", results[1] < min(results[0], results[2]) and error_db < -60.0,
          "(error %.1f dB at -12 dBFS)" % error_db)


def test_gram():
    """Sliding Gram terms equal the rebuild at every frame."""
    taps = constants.taps()
    generator = random.Random(12)
    history = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(200)]
    r00, r01 = engine.gram_rebuild(list(reversed(history[:taps + 2])), taps)
    same = True
    for n in range(taps + 2, 200):
        window = list(reversed(history[n - taps - 1:n + 1]))
        r00, r01 = engine.gram_slide(r00, r01, window, taps)
        if (r00, r01) != engine.gram_rebuild(window, taps):
            same = False
    check("Gram slide equals rebuild", same)


def test_engine_against_float():
    """Fixed-point engine against a floating-point order-2 affine projection."""
    taps = constants.taps()
    case = CaseBuilder(seed=21, bands=(0, 12))
    case.frames(300)
    rx_state = filterbank.analysis_reset_state()
    ref_state = filterbank.analysis_reset_state()
    received = [unpack(word[2]) for word in case.rx_words]
    reference = [unpack(word) for word in case.ref_words]
    band = 5
    desired = []
    regressor = []
    for f in range(300):
        d_bins, rx_state = filterbank.analysis_frame(rx_state, received[8 * f:8 * f + 8])
        x_bins, ref_state = filterbank.analysis_frame(ref_state, reference[8 * f:8 * f + 8])
        desired.append(d_bins[band])
        regressor.append(x_bins[band])

    step = 0x6000
    regularization = 0x0100
    state = engine.EngineState()
    words = [0] * (taps + 2)
    fixed = []
    for n in range(300):
        history = [pack(desired[n])] + [pack(regressor[n - k]) if n >= k else 0 for k in range(taps + 2)]
        task = engine.Task(subband=band, slot=1, hist_index=n % 32, phase=n % 2, fresh=n == 0, zero=n == 0,
                           step=step, reg=regularization)
        error, state, written = engine.engine_slot(state, task, words, history, taps)
        words = [word for _, word in written]
        fixed.append(complex(*error))

    x = numpy.array([complex(*value) for value in regressor])
    d = numpy.array([complex(*value) for value in desired])
    weights = numpy.zeros(taps, complex)
    floating = []
    for n in range(300):
        now = numpy.array([x[n - i] if n >= i else 0 for i in range(taps)])
        before = numpy.array([x[n - 1 - i] if n >= i + 1 else 0 for i in range(taps)])
        error = d[n] - numpy.vdot(weights, now)
        floating.append(error)
        if n % 2 == 0 and n > 0:
            matrix = numpy.stack([now, before], 1)
            gram = matrix.conj().T @ matrix + 16 * (regularization << 8) * numpy.eye(2)
            errors = numpy.array([numpy.conj(error), numpy.conj(d[n - 1] - numpy.vdot(weights, before))])
            weights = weights + step / 65536.0 * matrix @ numpy.linalg.solve(gram, errors)

    def tail_db(values):
        return 10.0 * math.log10(numpy.mean(numpy.abs(numpy.array(values[200:])) ** 2))

    echo_db = tail_db(list(d))
    fixed_db = tail_db(fixed)
    float_db = tail_db(floating)
    check("engine converges like the floating-point filter", abs(fixed_db - float_db) < 1.0 and fixed_db < echo_db - 15.0,
          "(desired %.1f, fixed %.1f, float %.1f dB)" % (echo_db, fixed_db, float_db))


def test_slot_map():
    """Every plan puts the four engines on four different banks in each slot."""
    good = True
    for first in range(16):
        for count in range(1, 13):
            for slot in range(3):
                banks = [band % 4 for band, _, band_slot in top.slot_map(first, count) if band_slot == slot]
                if len(banks) != len(set(banks)):
                    good = False
    check("slot map is one to one on banks", good)


def test_write_back():
    taps = constants.taps()
    generator = random.Random(23)
    history = [generator.getrandbits(32) for _ in range(taps + 3)]
    words = [0] * (taps + 2)
    state = engine.EngineState()
    base = 16 * (9 >> 2)

    # run two frames so the band holds coefficients
    for n in range(2):
        task = engine.Task(subband=9, slot=2, hist_index=n, phase=n, fresh=n == 0, zero=n == 0, step=0x6000)
        error, state, written = engine.engine_slot(state, task, words, history, taps)
        words = [word for _, word in written]
    addresses = [address for address, _ in written]
    check("write-backs in the order w[0..TAPS-1], r00, r01", addresses == [base + i for i in range(taps + 2)])

    # check that a quiet task writes nothing and keeps the coefficients
    task = engine.Task(subband=9, slot=2, hist_index=2, phase=0, step=0x6000)
    expected, _, _ = engine.engine_slot(state, task, words, history, taps)
    task.quiet = True
    error, quiet_state, written = engine.engine_slot(state, task, words, history, taps)
    decoded = engine.decode_band(words, taps)
    same = error == engine.residual(decoded.weights, [unpack(word) for word in history[1:]], unpack(history[0]))
    check("quiet task returns no written words", written == [] and quiet_state.pending[2] is None)
    check("quiet task uses the stored coefficients", same, "(full task %s, quiet %s)" % (expected, error))


def test_registers():
    registers = Registers()
    reply, _ = registers.packet([header(2, CONTROL, 6)])
    check("reset values read back", reply == [0x20000006, 0, 0x0C00, 0x1000, 0x0100, 0, ID_VALUE],
          "(%s)" % " ".join("%08x" % word for word in (reply or [])))


def main():
    print("model self-test, TAPS = %d" % constants.taps())
    test_transforms()
    test_delay()
    test_gram()
    test_engine_against_float()
    test_slot_map()
    test_write_back()
    test_registers()
    if failures:
        print("FAIL: %d checks failed" % len(failures))
        return 1
    print("PASS: all checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
