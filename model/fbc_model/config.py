"""Configuration registers and packets."""

CONTROL = 0
PLAN = 1
STEP = 2
REGULARIZE = 3
STATUS = 4
ID = 5

REGISTER_COUNT = 6
ID_VALUE = 0x46424301

RESET_VALUES = {
    CONTROL: 0x00000000,
    PLAN: 0x00000C00,
    STEP: 0x00001000,
    REGULARIZE: 0x00000100,
}

# Keep only the defined fields. The other bits of a written value are
# dropped and read back as 0.
FIELD_MASKS = {
    CONTROL: 0x00000003,
    PLAN: 0x00000F0F,
    STEP: 0x0000FFFF,
    REGULARIZE: 0x0000FFFF,
}

COMMAND_WRITE = 1
COMMAND_READ = 2

STATUS_BANK_CONFLICT = 0x1
STATUS_PACKET_ERROR = 0x2


def header(command, address, count):
    return ((command & 0xF) << 28) | ((address & 0xFF) << 16) | (count & 0xFF)


def plan_valid(value):
    count = (value >> 8) & 0xF
    return 1 <= count <= 12


class Settings:
    """Register values as taken by the scheduler at a frame."""

    def __init__(self, values=None):
        if values is None:
            values = dict(RESET_VALUES)
        self.values = dict(values)

    def copy(self):
        return Settings(self.values)

    @property
    def squelch(self):
        return bool(self.values[CONTROL] & 1)

    @property
    def freeze(self):
        return bool(self.values[CONTROL] & 2)

    @property
    def first(self):
        return self.values[PLAN] & 0xF

    @property
    def count(self):
        return (self.values[PLAN] >> 8) & 0xF

    @property
    def step(self):
        return self.values[STEP] & 0xFFFF

    @property
    def regularization(self):
        return self.values[REGULARIZE] & 0xFFFF

    def active_bands(self):
        return [(self.first + i) % 16 for i in range(self.count)]


class Registers:
    """Register file as seen by reads, and the packet checks."""

    def __init__(self):
        self.values = dict(RESET_VALUES)
        self.status = 0

    def read(self, address):
        if address == STATUS:
            return self.status
        if address == ID:
            return ID_VALUE
        return self.values[address]

    def check(self, words):
        """Return the reason a complete packet is malformed, or None."""
        first_word = words[0]
        command = (first_word >> 28) & 0xF
        address = (first_word >> 16) & 0xFF
        count = first_word & 0xFF
        if command not in (COMMAND_WRITE, COMMAND_READ):
            return "command %d" % command
        if count < 1 or count > 8:
            return "count %d" % count
        if address + count - 1 >= REGISTER_COUNT:
            return "register outside 0 to 5"
        expected = 1 + count if command == COMMAND_WRITE else 1
        if len(words) != expected:
            return "rx_last on word %d of %d" % (len(words) - 1, expected - 1)
        if command == COMMAND_WRITE:
            for offset in range(count):
                register = address + offset
                if register == ID:
                    return "write to ID"
                if register == PLAN and not plan_valid(words[1 + offset]):
                    return "PLAN count %d" % ((words[1 + offset] >> 8) & 0xF)
        return None

    def packet(self, words):
        """Handle a complete packet.

        Returns (reply, taken): reply is the list of status words or None,
        and taken maps register to value for the scheduler, or is None.
        """
        problem = self.check(words)
        if problem is not None:
            self.status |= STATUS_PACKET_ERROR
            return None, None
        first_word = words[0]
        command = (first_word >> 28) & 0xF
        address = (first_word >> 16) & 0xFF
        count = first_word & 0xFF
        if command == COMMAND_READ:
            reply = [header(COMMAND_READ, address, count)]
            for offset in range(count):
                reply.append(self.read(address + offset))
            return reply, None
        taken = {}
        for offset in range(count):
            register = address + offset
            value = words[1 + offset]
            if register == STATUS:
                self.status &= ~value & 0x3
            else:
                self.values[register] = value & FIELD_MASKS[register]
                taken[register] = self.values[register]
        return None, taken

    def truncated(self):
        self.status |= STATUS_PACKET_ERROR
