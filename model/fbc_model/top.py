"""Frame-level model of fbc_top."""

from dataclasses import dataclass, field

from .arith import pack, unpack
from .bank import Bank, run_task
from .config import Registers, Settings
from .engine import EngineState, Task, history_address, read_addresses
from . import constants
from . import filterbank


@dataclass
class RxWord:
    tag: int
    last: int
    data: int


@dataclass
class OutWord:
    tag: int
    last: int
    data: int


@dataclass
class FrameRecord:
    """What the model did with one frame, for traces and summaries."""
    frame: int
    settings: Settings
    mode: str
    quiet: bool = False
    tasks: list = field(default_factory=list)
    residuals: dict = field(default_factory=dict)
    block: list = field(default_factory=list)
    determinants: list = field(default_factory=list)
    traffic: list = field(default_factory=list)


def slot_map(first, count):
    """(band, engine, slot) of every active subband."""
    result = []
    for i in range(count):
        result.append(((first + i) % 16, i // 3, i % 3))
    return result


class FbcTop:
    """The datapath of fbc_top at frame level, from the reset on."""

    def __init__(self, taps=None):
        self.taps = constants.taps() if taps is None else taps
        self.registers = Registers()
        self.settings = Settings()
        self.changes = []
        self.banks = [Bank() for _ in range(4)]
        self.engines = [EngineState() for _ in range(4)]
        self.rx_analysis = filterbank.analysis_reset_state()
        self.ref_analysis = filterbank.analysis_reset_state()
        self.synthesis = filterbank.synthesis_reset_state()
        self.frame = 0
        self.rx_samples = []
        self.ref_samples = []
        self.packet = None
        self.output = []
        self.records = []
        self.reference_bands = set()
        self.zero_owed = [True] * 16
        self.fresh_next = True
        self.previous_squelch = False
        self.refill_end = None

    # accept the RX stream

    def rx_word(self, word):
        """Accept one RX word."""
        if word.tag:
            if self.packet is None:
                self.packet = []
            self.packet.append(word.data)
            if word.last:
                self._packet_end(self.packet)
                self.packet = None
            return
        if self.packet is not None:
            self.registers.truncated()
            self.packet = None
        self.rx_samples.append(unpack(word.data))
        self._run_frames()

    def ref_sample(self, data):
        self.ref_samples.append(unpack(data))
        self._run_frames()

    def _packet_end(self, words):
        reply, taken = self.registers.packet(words)
        if taken:
            accepted = len(self.rx_samples)
            frame = (accepted + 7) // 8
            if frame % 2:
                frame += 1
            self.changes.append((frame, taken))
        if reply:
            for index, value in enumerate(reply):
                self.output.append(OutWord(1, int(index == len(reply) - 1), value))

    # run complete frames

    def _run_frames(self):
        while len(self.rx_samples) >= 8 * (self.frame + 1) and len(self.ref_samples) >= 8 * (self.frame + 1):
            self._frame()

    def _take_changes(self):
        """Merge the packets whose frame F is this frame, in stream order."""
        taken = {}
        remaining = []
        for frame, values in self.changes:
            if frame == self.frame:
                taken.update(values)
            else:
                remaining.append((frame, values))
        self.changes = remaining
        return taken

    def _frame(self):
        f = self.frame
        taken = self._take_changes()
        settings = self.settings.copy()
        start = 8 * f
        rx_chunk = self.rx_samples[start:start + 8]
        ref_chunk = self.ref_samples[start:start + 8]
        active = slot_map(settings.first, settings.count)

        # Apply the packet values from the next frame on. This frame runs
        # with the old values and is quiet unless squelched.
        self.settings.values.update(taken)

        # emit zeros while squelched, and make the first refill frame fresh
        if settings.squelch:
            record = FrameRecord(f, settings, "squelch")
            record.block = [(0, 0)] * 8
            self._emit(record)
            self.previous_squelch = True
            self.fresh_next = True
            return

        # count the refill after squelch
        if self.previous_squelch:
            self.refill_end = f + constants.package()["REFILL_FRAMES"]
        self.previous_squelch = False
        refill = self.refill_end is not None and f < self.refill_end
        quiet = bool(taken)

        # mark the fresh bands and those that restart from zero
        members = [band for band, _, _ in active]
        fresh = self.fresh_next or (self.refill_end is not None and f == self.refill_end)
        if fresh:
            for band in members:
                if band not in self.reference_bands:
                    self.zero_owed[band] = True
        self.fresh_next = quiet

        # analyse both streams and write the history
        d_bins, self.rx_analysis = filterbank.analysis_frame(self.rx_analysis, rx_chunk)
        x_bins, self.ref_analysis = filterbank.analysis_frame(self.ref_analysis, ref_chunk)
        index = f % 32
        for band in range(16):
            bank = self.banks[band % 4]
            bank.history[history_address(index, band, 0)] = pack(d_bins[band])
            bank.history[history_address(index, band, 1)] = pack(x_bins[band])

        # run the slot tasks
        record = FrameRecord(f, settings, "refill" if refill else "normal", quiet)
        for slot in range(3):
            for band, engine, band_slot in active:
                if band_slot != slot:
                    continue
                task = Task(subband=band, slot=slot, hist_index=index, phase=f % 2,
                            fresh=fresh, zero=fresh and self.zero_owed[band],
                            step=settings.step, reg=settings.regularization,
                            freeze=settings.freeze or refill, quiet=quiet)
                if fresh and not quiet:
                    self.zero_owed[band] = False
                bank = self.banks[band % 4]
                coefficient_addresses, history_addresses = read_addresses(task, self.taps)
                reads = ([bank.coefficient[address] for address in coefficient_addresses],
                         [bank.history[address] for address in history_addresses])
                error, self.engines[engine], written = run_task(self.engines[engine], task, bank, self.taps)
                record.tasks.append((engine, task))
                record.traffic.append((engine, task, reads, error, written))
                solved = self.engines[engine].pending[slot]
                if solved is not None:
                    record.determinants.append(solved.determinant)
                record.residuals[band] = error

        # update the reference set, except in a refill frame that is not fresh
        if fresh or not refill:
            self.reference_bands = set(members)

        # rebuild the output block
        bins = [record.residuals.get(band, d_bins[band]) for band in range(16)]
        block, self.synthesis = filterbank.synthesis_frame(self.synthesis, bins)
        record.block = [(0, 0)] * 8 if refill else block
        self._emit(record)

    def _emit(self, record):
        for sample in record.block:
            self.output.append(OutWord(0, 0, pack(sample)))
        self.records.append(record)
        self.frame += 1


def run(rx_words, ref_words, taps=None):
    """Run a whole case. rx_words are (tag, last, data), ref_words 32-bit.

    The reference and RX streams are fed in frame order, so a reply comes
    out after the blocks of the frames whose samples precede its packet.
    """
    top = FbcTop(taps)
    ref_position = 0
    for tag, last, data in rx_words:
        top.rx_word(RxWord(tag, last, data))
        while ref_position < len(ref_words) and ref_position < len(top.rx_samples):
            top.ref_sample(ref_words[ref_position])
            ref_position += 1
    while ref_position < len(ref_words):
        top.ref_sample(ref_words[ref_position])
        ref_position += 1
    return top
