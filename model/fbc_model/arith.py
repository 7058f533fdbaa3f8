"""Integer operators of the specification."""


def rs(value, shift):
    """Rounding shift right, round half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    """Clamp to a signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def bitlen(value):
    """Number of bits of a non-negative integer."""
    return value.bit_length()


def clamp(value, low, high):
    return max(low, min(high, value))


def cmul(a, b):
    """Exact complex product of two (I, Q) pairs."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cshift(a, shift):
    """Arithmetic shift right of each part."""
    return (a[0] >> shift, a[1] >> shift)


def crs(a, shift):
    return (rs(a[0], shift), rs(a[1], shift))


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


def jpow(a, power):
    """Multiply by j to the given power, exactly."""
    power %= 4
    if power == 0:
        return a
    if power == 1:
        return (-a[1], a[0])
    if power == 2:
        return (-a[0], -a[1])
    return (a[1], -a[0])


def pack(value):
    """Pack (I, Q) into a 32-bit word, I in 31:16."""
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def unpack(word):
    """Split a 32-bit word into signed (I, Q)."""
    i_part = (word >> 16) & 0xFFFF
    q_part = word & 0xFFFF
    if i_part & 0x8000:
        i_part -= 0x10000
    if q_part & 0x8000:
        q_part -= 0x10000
    return (i_part, q_part)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value
