# =============================================================================
# fixed.py  Saturation, shifts and bit fields
# =============================================================================


def sat(x, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return low if x < low else high if x > high else x


def asr(x, s):
    return x >> s


def to_signed(x, w):
    x &= (1 << w) - 1
    return x - (1 << w) if x >> (w - 1) else x


def to_unsigned(x, w):
    return x & ((1 << w) - 1)


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def parity(x):
    return bin(x).count("1") & 1
