"""Page data, delta values and program times shared by the model and the testbench."""

MASK32 = 0xFFFFFFFF
BEATS = 1024


def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def page_beat(lpn, beat):
    # The logical page number and beat index sit in the top bits, so the
    # testbench can tell a page from its first beat without storing it.
    first = mix32((lpn + 0x9E3779B9 * (beat + 1)) & MASK32)
    second = mix32(first ^ 0xA5A5A5A5 ^ lpn)
    return ((lpn & MASK32) << 96) | ((beat & 0x3FF) << 64) | (first << 32) | second


def parity_beat(lpns, beat):
    value = 0
    for lpn in lpns:
        value ^= page_beat(lpn, beat)
    return value


def delta_value(index):
    # Bits [63:62] stay 00, as for every FTL delta.
    return ((0x0D << 56) | ((index & 0xFFFFFF) << 32) | mix32(index ^ 0x3C6EF372)) & ((1 << 62) - 1)


def spread(seed, index, low, high):
    if high <= low:
        return low
    return low + mix32(seed ^ mix32(index)) % (high - low + 1)
