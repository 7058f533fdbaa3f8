"""Stimulus streams for the test cases.

Every value is made with integer arithmetic from random.getrandbits, so a
case comes out the same on every machine. Multi-tone references use
math.cos and math.sin rounded to integers.
"""

import math
import random

from .arith import pack, rs, sat
from .config import COMMAND_READ, COMMAND_WRITE, header

FULL_SCALE = 32768

# Echo path, complex taps at 2^14 scale, keyed by delay in samples. The
# bulk delay of 10 samples keeps the subband echo causal within the taps.
ECHO_PATH = {
    10: (1638, 655),
    14: (7373, 3277),
    19: (-4096, 2458),
    25: (1638, -1966),
    30: (-492, 328),
}


def level_to_deviation(level_db):
    """Per-part standard deviation of complex noise at an RMS magnitude in dBFS."""
    return int(round(FULL_SCALE * 10.0 ** (level_db / 20.0) / math.sqrt(2.0)))


class Noise:
    """Complex noise, each part a sum of three uniform integers."""

    def __init__(self, seed, deviation):
        self.random = random.Random(seed)
        self.deviation = deviation

    def part(self):
        total = 0
        for _ in range(3):
            total += self.random.getrandbits(13) - 4096
        return (total * self.deviation) >> 12

    def sample(self):
        return (self.part(), self.part())


class BandNoise:
    """Complex noise limited to the band centres first to first + count - 1.

    White noise from Noise goes through a Hamming-windowed complex bandpass
    of 63 taps, rounded to integers at 2^14 scale, so that subbands outside
    the plan carry little echo.
    """

    LENGTH = 63

    def __init__(self, seed, deviation, first, count):
        centre = (first + (count - 1) / 2.0) / 16.0
        cutoff = ((count - 1) / 2.0 + 0.3) / 16.0
        taps = []
        energy = 0.0
        for k in range(self.LENGTH):
            offset = k - (self.LENGTH - 1) / 2.0
            if offset == 0:
                ideal = 2.0 * cutoff
            else:
                ideal = math.sin(2.0 * math.pi * cutoff * offset) / (math.pi * offset)
            window = 0.54 - 0.46 * math.cos(2.0 * math.pi * k / (self.LENGTH - 1))
            value = ideal * window
            angle = 2.0 * math.pi * centre * offset
            taps.append((int(round(16384.0 * value * math.cos(angle))), int(round(16384.0 * value * math.sin(angle)))))
            energy += (value * 16384.0) ** 2
        self.taps = taps
        self.white = Noise(seed, int(round(deviation * 16384.0 / math.sqrt(energy))))
        self.history = [(0, 0)] * self.LENGTH

    def sample(self):
        self.history = self.history[1:] + [self.white.sample()]
        acc_i = 0
        acc_q = 0
        for k, tap in enumerate(self.taps):
            value = self.history[self.LENGTH - 1 - k]
            acc_i += tap[0] * value[0] - tap[1] * value[1]
            acc_q += tap[0] * value[1] + tap[1] * value[0]
        return (rs(acc_i, 14), rs(acc_q, 14))


class MultiTone:
    """Sum of complex tones at fixed frequencies and a total RMS level."""

    def __init__(self, seed, deviation, frequencies):
        generator = random.Random(seed)
        self.amplitude = deviation * math.sqrt(2.0) / math.sqrt(len(frequencies))
        self.tones = [(frequency, generator.getrandbits(16) / 65536.0 * 2.0 * math.pi) for frequency in frequencies]
        self.index = 0

    def sample(self):
        i_part = 0.0
        q_part = 0.0
        for frequency, phase in self.tones:
            angle = 2.0 * math.pi * frequency * self.index + phase
            i_part += self.amplitude * math.cos(angle)
            q_part += self.amplitude * math.sin(angle)
        self.index += 1
        return (int(round(i_part)), int(round(q_part)))


class CaseBuilder:
    """RX and reference streams of one case, with packets in the RX stream."""

    def __init__(self, seed, reference_level=-18.0, near_level=-55.0, tones=None, bands=None):
        deviation = level_to_deviation(reference_level)
        if tones is not None:
            self.reference = MultiTone(seed, deviation, tones)
        elif bands is not None:
            self.reference = BandNoise(seed, deviation, bands[0], bands[1])
        else:
            self.reference = Noise(seed, deviation)
        self.near = Noise(seed + 1, level_to_deviation(near_level))
        self.history = []
        self.rx_words = []
        self.ref_words = []
        self.samples_done = 0

    def _echo(self):
        acc_i = 0
        acc_q = 0
        newest = len(self.history) - 1
        for delay, tap in ECHO_PATH.items():
            if newest - delay < 0:
                continue
            value = self.history[newest - delay]
            acc_i += tap[0] * value[0] - tap[1] * value[1]
            acc_q += tap[0] * value[1] + tap[1] * value[0]
        return (rs(acc_i, 14), rs(acc_q, 14))

    def samples(self, count, gain=1, near_gain=1):
        """Append count samples to both streams, the reference scaled by gain."""
        for _ in range(count):
            base = self.reference.sample()
            reference = (sat(base[0] * gain, 16), sat(base[1] * gain, 16))
            self.history.append(reference)
            echo = self._echo()
            near = self.near.sample()
            received = (sat(echo[0] + near[0] * near_gain, 16), sat(echo[1] + near[1] * near_gain, 16))
            self.rx_words.append((0, 0, pack(received)))
            self.ref_words.append(pack(reference))
            self.samples_done += 1

    def frames(self, count, gain=1, near_gain=1):
        self.samples(8 * count, gain, near_gain)

    def to_frame(self, frame, gain=1):
        """Append samples until the given frame is next to start."""
        self.samples(8 * frame - self.samples_done, gain)

    def finish(self):
        """Complete the last frame, so that every sample has its output."""
        self.samples(-self.samples_done % 8)

    @property
    def frame(self):
        return self.samples_done // 8

    def raw(self, words, last_index=None):
        """Append tagged words with rx_last on last_index, the final word by default.

        A last_index of -1 leaves rx_last low on every word, for a packet
        that the next sample truncates.
        """
        if last_index is None:
            last_index = len(words) - 1
        for index, data in enumerate(words):
            self.rx_words.append((1, int(index == last_index), data & 0xFFFFFFFF))

    def write(self, address, values):
        self.raw([header(COMMAND_WRITE, address, len(values))] + list(values))

    def read(self, address, count):
        self.raw([header(COMMAND_READ, address, count)])
