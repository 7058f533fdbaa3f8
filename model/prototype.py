#!/usr/bin/env python3
"""Prototype filter design"""

import argparse
import math
import os
import sys

# Keep numpy on one thread, because the matrices are small and the
# project runs with a fixed thread budget.
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("MKL_NUM_THREADS", "1")

import numpy  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fbc_model import filterbank  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "rtl", "fbc_prototype_pkg.sv")

LENGTH = 64
DECIMATION = 8
DELAY = 56

ANALYSIS_SHIFT = 2
SYNTHESIS_SHIFT = 2
OUTPUT_SHIFT = 14

# Start the stopband at pi/8 rather than 3*pi/16. Anything beyond pi/8 from
# the band centre folds back into the decimated band, where the engines
# cannot cancel it, so that whole region is kept low.
STOPBAND_EDGE = math.pi / 8.0
GRID = numpy.linspace(STOPBAND_EDGE, math.pi, 1500)
STARTS = 48
SEED = 1963


def lattice(angles):
    """Power-complementary pair of length 4 from four rotation angles."""
    first = numpy.array([math.cos(angles[0])])
    second = numpy.array([math.sin(angles[0])])
    for angle in angles[1:]:
        delayed = numpy.concatenate(([0.0], second))
        first = numpy.concatenate((first, [0.0]))
        cosine = math.cos(angle)
        sine = math.sin(angle)
        first, second = cosine * first - sine * delayed, sine * first + cosine * delayed
    return first, second


def prototype_from_angles(angles):
    """Symmetric prototype with unit-gain polyphase pairs.

    Branch q and q + 8 of the 16 polyphase branches form one lossless pair,
    and each pair carries energy 1/16. Branches 4 to 7 and 12 to 15 follow
    from the symmetry h[p] = h[63 - p].
    """
    taps = numpy.zeros(LENGTH)
    for q in range(4):
        first, second = lattice(angles[4 * q:4 * q + 4])
        for a in range(4):
            taps[q + 16 * a] = 0.25 * first[a]
            taps[q + 8 + 16 * a] = 0.25 * second[a]
    for p in range(LENGTH):
        branch = p % 16
        if branch in (4, 5, 6, 7, 12, 13, 14, 15):
            taps[p] = taps[LENGTH - 1 - p]
    return taps


STOPBAND_MATRIX = numpy.exp(-1j * numpy.outer(GRID, numpy.arange(LENGTH)))


def stopband_energy(angles):
    response = STOPBAND_MATRIX @ prototype_from_angles(angles)
    return float(numpy.mean(numpy.abs(response) ** 2))


def gradient(function, point, step=1e-6):
    result = numpy.zeros_like(point)
    for index in range(len(point)):
        upper = point.copy()
        lower = point.copy()
        upper[index] += step
        lower[index] -= step
        result[index] = (function(upper) - function(lower)) / (2.0 * step)
    return result


def minimize(function, start, iterations=400):
    """Plain BFGS with a backtracking line search."""
    point = start.copy()
    value = function(point)
    slope = gradient(function, point)
    inverse = numpy.eye(len(point))
    for _ in range(iterations):
        direction = -inverse @ slope
        if slope @ direction >= 0.0:
            inverse = numpy.eye(len(point))
            direction = -slope
        step = 1.0
        while step > 1e-12:
            candidate = point + step * direction
            candidate_value = function(candidate)
            if candidate_value <= value + 1e-4 * step * (slope @ direction):
                break
            step *= 0.5
        else:
            break
        candidate_slope = gradient(function, candidate)
        change = candidate - point
        slope_change = candidate_slope - slope
        curvature = change @ slope_change
        if curvature > 1e-18:
            rho = 1.0 / curvature
            identity = numpy.eye(len(point))
            inverse = (identity - rho * numpy.outer(change, slope_change)) @ inverse @ \
                (identity - rho * numpy.outer(slope_change, change)) + rho * numpy.outer(change, change)
        converged = abs(value - candidate_value) < 1e-16 * max(1.0, abs(value))
        point, value, slope = candidate, candidate_value, candidate_slope
        if converged:
            break
    return point, value


def design():
    """Best stopband over a fixed set of seeded starts."""
    generator = numpy.random.default_rng(SEED)
    best_angles = None
    best_value = None
    for start_number in range(STARTS):
        start = generator.uniform(-math.pi, math.pi, 16)
        angles, value = minimize(stopband_energy, start)
        print("  start %2d: stopband energy %.3e" % (start_number, value))
        if best_value is None or value < best_value:
            best_angles, best_value = angles, value
    taps = prototype_from_angles(best_angles)
    if numpy.sum(taps) < 0.0:
        taps = -taps
    return taps


def quantize(taps):
    """Scale for unit gain through both filterbanks and round to 16 bits."""
    scale = math.sqrt(2.0 ** (15 + ANALYSIS_SHIFT + SYNTHESIS_SHIFT + OUTPUT_SHIFT))
    coefficients = [int(round(value * scale)) for value in taps]
    for p in range(LENGTH):
        if coefficients[p] != coefficients[LENGTH - 1 - p]:
            raise RuntimeError("rounding broke the symmetry at tap %d" % p)
        if not -32768 <= coefficients[p] <= 32767:
            raise RuntimeError("tap %d does not fit 16 bits" % p)
    return coefficients


def complex_noise(generator, level_db, count):
    """Complex Gaussian noise at an RMS magnitude relative to full scale, clipped to 16 bits."""
    deviation = 32768.0 * 10.0 ** (level_db / 20.0) / math.sqrt(2.0)
    parts = numpy.rint(generator.normal(0.0, deviation, (count, 2)))
    clipped = int(numpy.sum(numpy.abs(parts) > 32767))
    parts = numpy.clip(parts, -32768, 32767).astype(int)
    return [(int(i), int(q)) for i, q in parts], clipped


def unexplained_output_saturations(samples, output):
    """Output parts at full scale where the delayed input is not."""
    count = 0
    for k in range(DELAY, len(output)):
        for part in range(2):
            if output[k][part] in (32767, -32768) and abs(samples[k - DELAY][part]) < 32700:
                count += 1
    return count


def reconstruct(coefficients, samples, stats):
    """Analysis, E = X, synthesis, with the integer model."""
    analysis_state = filterbank.analysis_reset_state()
    synthesis_state = filterbank.synthesis_reset_state()
    output = []
    for frame in range(len(samples) // DECIMATION):
        chunk = samples[DECIMATION * frame:DECIMATION * frame + DECIMATION]
        bins, analysis_state = filterbank.analysis_frame(analysis_state, chunk, coefficients, ANALYSIS_SHIFT, stats)
        block, synthesis_state = filterbank.synthesis_frame(synthesis_state, bins, coefficients, SYNTHESIS_SHIFT,
                                                            OUTPUT_SHIFT, stats)
        output.extend(block)
    return output


def error_db(samples, output):
    error = 0.0
    power = 0.0
    for k in range(DELAY, len(output)):
        reference = samples[k - DELAY]
        error += (output[k][0] - reference[0]) ** 2 + (output[k][1] - reference[1]) ** 2
        power += reference[0] ** 2 + reference[1] ** 2
    return 10.0 * math.log10(max(error, 1e-30) / power)


def best_delay(samples, output):
    """Delay with the smallest error, to confirm the 56 samples."""
    results = []
    for delay in range(40, 72):
        error = 0.0
        for k in range(delay, len(output)):
            reference = samples[k - delay]
            error += (output[k][0] - reference[0]) ** 2 + (output[k][1] - reference[1]) ** 2
        results.append((error, delay))
    return min(results)[1]


def float_figures(taps):
    response = numpy.abs(numpy.fft.fft(taps, 4096))
    frequency = numpy.arange(4096) * 2.0 * math.pi / 4096
    stop = response[(frequency >= STOPBAND_EDGE) & (frequency <= math.pi)]
    attenuation = 20.0 * math.log10(numpy.max(stop) / response[0])
    return attenuation


def polyphase_spread(coefficients):
    """Largest deviation of the 16 branch-pair energies from the target."""
    target = 2.0 ** (15 + ANALYSIS_SHIFT + SYNTHESIS_SHIFT + OUTPUT_SHIFT) / 16.0
    worst = 0.0
    for q in range(8):
        energy = sum(coefficients[p] ** 2 for p in range(q, LENGTH, 8))
        worst = max(worst, abs(energy / target - 1.0))
    return worst


def package_text(coefficients):
    lines = [
        "// Filterbank prototype",
        "// Generated by model/prototype.py; do not edit, rerun the generator instead.",
        "",
        "package fbc_prototype_pkg;",
        "",
        "  localparam int ANALYSIS_SHIFT = %d;" % ANALYSIS_SHIFT,
        "  localparam int SYNTHESIS_SHIFT = %d;" % SYNTHESIS_SHIFT,
        "  localparam int OUTPUT_SHIFT = %d;" % OUTPUT_SHIFT,
        "",
        "  function automatic logic signed [15:0] prototype_tap(input logic [5:0] index);",
        "    logic signed [15:0] tap;",
        "    case (index)",
    ]
    for index, value in enumerate(coefficients):
        if value < 0:
            literal = "-16'sd%d" % -value
        else:
            literal = "16'sd%d" % value
        lines.append("      6'd%d: tap = %s;" % (index, literal))
    lines += [
        "    endcase",
        "    return tap;",
        "  endfunction",
        "",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Design the filterbank prototype and write fbc_prototype_pkg.")
    parser.add_argument("--check", action="store_true", help="fail if the committed package differs")
    parser.add_argument("--frames", type=int, default=1024, help="frames of noise for the reconstruction test")
    parser.add_argument("--output", default=OUTPUT, help="package file to write or check")
    arguments = parser.parse_args()

    print("designing the prototype from %d seeded starts" % STARTS)
    taps = design()
    coefficients = quantize(taps)
    print("peak stopband gain from pi/8: %.1f dB" % float_figures(taps))
    print("largest branch energy deviation after rounding: %.2e" % polyphase_spread(coefficients))
    print("largest tap: %d" % max(abs(value) for value in coefficients))

    generator = numpy.random.default_rng(SEED)
    count = DECIMATION * arguments.frames
    print("reconstruction at -12 dBFS, %d samples" % count)
    samples, clipped = complex_noise(generator, -12.0, count)
    stats = {}
    output = reconstruct(coefficients, samples, stats)
    quiet_error = error_db(samples, output)
    print("  error against input delayed by %d: %.1f dB, best delay %d, saturations %s"
          % (DELAY, quiet_error, best_delay(samples, output), stats or "none"))

    print("saturation at -6 dBFS, %d samples" % count)
    samples, clipped = complex_noise(generator, -6.0, count)
    stats = {}
    output = reconstruct(coefficients, samples, stats)
    loud_error = error_db(samples, output)
    output_saturations = stats.pop("y", 0)
    unexplained = unexplained_output_saturations(samples, output)
    print("  input parts clipped %d, error %.1f dB, internal saturations %s" % (clipped, loud_error, stats or "none"))
    print("  output parts saturated %d, of which %d where the input is not at full scale"
          % (output_saturations, unexplained))

    failed = False
    if quiet_error > -40.0:
        print("FAIL: reconstruction error above -40 dB")
        failed = True
    if stats or unexplained:
        print("FAIL: saturation in the filterbanks at -6 dBFS")
        failed = True

    text = package_text(coefficients)
    if arguments.check:
        with open(arguments.output) as handle:
            if handle.read() != text:
                print("FAIL: %s differs from the generator's output" % arguments.output)
                failed = True
            else:
                print("package matches")
    else:
        with open(arguments.output, "w") as handle:
            handle.write(text)
        print("wrote %s" % arguments.output)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
