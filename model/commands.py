"""Encoders for SRSTX command words, table words and measurement reports."""

from fixed import unsigned

OP_SYMBOL_START = 0x1
OP_SLOT_SWAP = 0x2
OP_SCHEDULE_WRITE = 0x3
OP_TABLE_WRITE = 0x4
OP_CELL_WRITE = 0x5
OP_GLOBAL_WRITE = 0x6

REPORT_CELL = 0x1

REG_PCMAX = 0
REG_G_FULL = 1
REG_FILT_A = 2

LENGTH_TABLE_BASE = 64
SHORT_LENGTHS = (6, 12, 18, 24)


def _field(value, low, width, is_signed=False):
    if is_signed:
        low_limit, high_limit = -(1 << (width - 1)), (1 << (width - 1)) - 1
    else:
        low_limit, high_limit = 0, (1 << width) - 1
    if not low_limit <= value <= high_limit:
        raise ValueError(f"{value} does not fit a {width}-bit field")
    return unsigned(value, width) << low


def _header(opcode):
    return opcode << 60


# command headers

def symbol_start(resource, u, v, comb_offset):
    return (_header(OP_SYMBOL_START) | _field(resource, 48, 8) | _field(u, 40, 5)
            | _field(v, 36, 1) | _field(comb_offset, 32, 3))


def slot_swap():
    return _header(OP_SLOT_SWAP)


def schedule_write(resource, entry):
    entry = _field(entry, 0, 128)
    header = _header(OP_SCHEDULE_WRITE) | _field(resource, 48, 8)
    return [header, entry & (2**64 - 1), entry >> 64]


def table_write(address, word):
    return [_header(OP_TABLE_WRITE) | _field(address, 48, 7), _field(word, 0, 64)]


def cell_write(slot, enable, pci, ref_power_q4):
    return (_header(OP_CELL_WRITE) | _field(slot, 48, 4) | _field(int(enable), 40, 1)
            | _field(pci, 24, 10) | _field(ref_power_q4, 0, 9, True))


def global_write(register, value):
    return _header(OP_GLOBAL_WRITE) | _field(register, 48, 4) | _field(unsigned(value, 18), 0, 18)


# memory contents

def schedule_entry(start_block, comb_code, n_cs, len_code, cell, p0, alpha, f_cl, ta_base):
    return (_field(start_block, 0, 8) | _field(comb_code, 12, 2) | _field(n_cs, 16, 4)
            | _field(len_code, 20, 6) | _field(cell, 28, 4) | _field(p0, 32, 9, True)
            | _field(alpha, 41, 9) | _field(f_cl, 50, 9, True) | _field(ta_base, 64, 16, True))


def largest_prime_below(limit):
    for candidate in range(limit - 1, 1, -1):
        if all(candidate % divisor for divisor in range(2, int(candidate**0.5) + 1)):
            return candidate
    raise ValueError(f"no prime below {limit}")


def length_entry(m):
    if m == 30:
        n_zc, form30 = 31, 1
    else:
        n_zc, form30 = largest_prime_below(m), 0
    reciprocal = (2**36 + n_zc) // (2 * n_zc)

    # Short sequences never read W, and below N_ZC = 9 it would not fit its field.
    if m <= 24:
        reciprocal = 0
    return _field(m, 0, 11) | _field(n_zc, 11, 11) | _field(form30, 22, 1) | _field(reciprocal, 32, 32)


def pack_codes(codes):
    word = 0
    for index, code in enumerate(codes):
        word |= _field(code, 2 * index, 2)
    return word


def short_codes_words(group_codes):
    """Return the even and odd table words of one group.

    group_codes holds the four code lists of the group, as a mapping from
    length to list or as any sequence of lists, each placed by its length.
    """
    lists = group_codes.values() if hasattr(group_codes, "values") else group_codes
    by_length = {len(codes): codes for codes in lists}
    if sorted(by_length) != list(SHORT_LENGTHS):
        raise ValueError("a group needs code lists of length 6, 12, 18 and 24")
    even = pack_codes(by_length[24]) | pack_codes(by_length[6]) << 48
    odd = pack_codes(by_length[18]) | pack_codes(by_length[12]) << 36
    return [even, odd]


def report_word(pci, rsrp_q16, timing_q64, kind=REPORT_CELL):
    return (_field(kind, 60, 4) | _field(pci, 48, 10) | _field(rsrp_q16, 32, 12, True)
            | _field(timing_q64, 0, 20, True))
