"""Gain-scaled rotation and Q1.15 output of one element."""

from fixed import signed

ANGLES = (2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
          10430, 5215, 2608, 1304, 652, 326, 163, 81)
XY_BITS = 21
Z_BITS = 25
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767


def start_vector(theta, gain):
    quadrant = (theta >> 22) & 3
    return ((gain, 0), (0, gain), (-gain, 0), (0, -gain))[quadrant]


def rotate(theta, gain):
    x, y = start_vector(theta, gain)
    z = theta & (2**22 - 1)
    for i, angle in enumerate(ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        x = signed(x, XY_BITS)
        y = signed(y, XY_BITS)
        z = signed(z, Z_BITS)
    return x, y


def round_eighth(value):
    """value / 8 rounded half to even."""
    quotient = value >> 3
    remainder = value & 7
    if remainder > 4 or (remainder == 4 and quotient & 1):
        quotient += 1
    return quotient


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def sample(theta, gain):
    x, y = rotate(theta, gain)
    return saturate(round_eighth(x)), saturate(round_eighth(y))
