"""Shared set-up and direct formulas for the model tests."""

import cmath
import math

import commands
from srstx_model import SrstxModel, unpack_beat

CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))


def sequence_length(rbs, comb):
    return rbs * 12 // comb


def load(model, words):
    for word in words:
        model.command(word)


def model_with(entries, lengths, groups=None):
    """A model whose active bank holds entries {resource: entry}.

    lengths maps length codes to sequence lengths and groups maps u to the
    code lists of that group.
    """
    model = SrstxModel()
    for code, m_len in lengths.items():
        load(model, commands.table_write(commands.LENGTH_TABLE_BASE + code, commands.length_entry(m_len)))
    for u, group_codes in (groups or {}).items():
        even, odd = commands.short_codes_words(group_codes)
        load(model, commands.table_write(2 * u, even))
        load(model, commands.table_write(2 * u + 1, odd))
    for resource, entry in entries.items():
        load(model, commands.schedule_write(resource, entry))
    model.command(commands.slot_swap())
    return model


def start(model, resource=0, u=0, v=0, comb_offset=0):
    symbols = model.command(commands.symbol_start(resource, u, v, comb_offset))
    assert len(symbols) == 1
    return symbols[0]


def occupied_samples(symbol):
    """Samples of every element in order, read back from the packed beats."""
    samples = []
    for _, data in symbol.beats:
        bins = unpack_beat(data)
        for k in range(16 // symbol.comb):
            samples.append(bins[symbol.comb * k + symbol.comb_offset])
    return samples


def standard_root(n_zc, u, v):
    """q from TS 38.211 section 5.2.2.1 in floating point."""
    q_bar = n_zc * (u + 1) / 31
    return math.floor(q_bar + 0.5) + v * (-1) ** math.floor(2 * q_bar)


def ramp(n, symbol):
    """Cyclic shift and delay ramp of element n, in radians."""
    cs_max = {2: 8, 4: 12, 8: 6}[symbol.comb]
    sub = 16 * symbol.start_block + symbol.comb_offset + symbol.comb * n
    return 2 * math.pi * (n * symbol.n_cs / cs_max + sub * symbol.ta_frac / (64 * 4096))


def ideal(symbol, n, sequence_value):
    value = symbol.gain * CORDIC_GAIN / 8 * sequence_value * cmath.exp(1j * ramp(n, symbol))
    return complex(max(-32768, min(32767, value.real)), max(-32768, min(32767, value.imag)))


def tolerance(symbol, n, sequence_lsb):
    """Bound on |model - ideal| in Q1.15 LSB for element n.

    sequence_lsb is the bound on the sequence phase error in units of 2^-24
    turn. The cyclic-shift step is rounded to 2^-24 turn, so its error grows
    with n. The CORDIC leaves at most the last angle (81) unrotated and 8 from
    the rounded angle table, and its truncated shifts add at most 16 x 1.17 x
    sqrt(2) units of x and y, 3.3 LSB after the division by 8. Output rounding
    adds 0.5.
    """
    cs_max = {2: 8, 4: 12, 8: 6}[symbol.comb]
    exact_step = symbol.n_cs * 2**24 / cs_max
    step_error = abs(round(exact_step) - exact_step)
    amplitude = symbol.gain * CORDIC_GAIN / 8
    angle_lsb = sequence_lsb + n * step_error + 81 + 8
    return 0.5 + 3.3 + amplitude * 2 * math.pi * angle_lsb / 2**24
