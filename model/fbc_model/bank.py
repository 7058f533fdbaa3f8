"""Bank memories and the slot task on a bank."""

from .engine import engine_slot, read_addresses


class Bank:
    """Coefficient memory (64 x 64) and history memory (256 x 32) of one bank."""

    def __init__(self):
        self.coefficient = [0] * 64
        self.history = [0] * 256

    def clear(self):
        self.coefficient = [0] * 64
        self.history = [0] * 256


def run_task(state, task, bank, taps=None):
    """Read the task's words from the bank, run it and write back.

    Returns (residual, new_state, written_words) like engine_slot.
    """
    coefficient_addresses, history_addresses = read_addresses(task, taps)
    coefficient_words = [bank.coefficient[address] for address in coefficient_addresses]
    history_words = [bank.history[address] for address in history_addresses]
    error, new_state, written = engine_slot(state, task, coefficient_words, history_words, taps)
    for address, word in written:
        bank.coefficient[address] = word
    return error, new_state, written
