"""Transmit power, lane gain and timing advance of a resource."""

BACKOFF_LIMIT = 1023
GAIN_STEPS = tuple(round(2**16 * 2 ** (-fraction / 64)) for fraction in range(64))


def transmit_power(p0, alpha, pathloss, f_cl, pcmax):
    p_raw = p0 + ((alpha * pathloss + 512) >> 10) + f_cl
    power = min(p_raw, pcmax)
    backoff = min(pcmax - power, BACKOFF_LIMIT)
    return power, backoff


def lane_gain(backoff, g_full):
    # 2721 / 2^16 is log2(10) / 80, one quarter dB of power in octaves of amplitude
    exponent = 2721 * backoff
    shift = exponent >> 16
    fraction = (exponent >> 10) & 63
    return (g_full * GAIN_STEPS[fraction]) >> (16 + shift)


def timing_advance(ta_base, offset, drift, age):
    return ta_base + offset + ((drift * age) >> 4)


def split_timing_advance(ta):
    """Integer part for ta_offset (low 16 bits) and the fraction phi."""
    return (ta >> 6) & 0xFFFF, ta & 63
