def clamp(value, low, high):
    return max(low, min(high, value))


def sat_signed(value, width):
    return clamp(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def wrap_unsigned(value, width):
    return value & ((1 << width) - 1)


def wrap_signed(value, width):
    value &= (1 << width) - 1
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


def sign(value):
    return (value > 0) - (value < 0)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift
