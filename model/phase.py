"""Sequence phases, ramps and comb mapping of one symbol."""

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
BINS = 16
START_BIN_MASK = 4095


# comb and sizes

def comb_size(comb_code):
    return (2, 4, 8, 8)[comb_code]


def n_cs_max(comb):
    return {2: 8, 4: 12, 8: 6}[comb]


def elements_per_beat(comb):
    return BINS // comb


def beat_count(m_len, comb):
    return m_len // elements_per_beat(comb)


def element_bin(k, comb, offset):
    return comb * k + offset


def beat_start_bin(start_block, beat):
    return (16 * start_block + 16 * beat) & START_BIN_MASK


def subcarrier(start_block, offset, comb, n):
    return 16 * start_block + offset + comb * n


# root and residues

def root_q(n_zc, u, v, form30):
    if form30:
        return u + 1, 1
    a = n_zc * (u + 1)
    q = (2 * a + 31) // 62
    if v:
        q += 1 if (2 * a // 31) % 2 == 0 else -1
    return q, 0


def pn(residue, reciprocal):
    return ((residue * reciprocal) >> 11) & PHASE_MASK


def zc_residues(q, m_s, n_zc, per_beat, beats):
    """(R, D, S) of every beat, advanced as the generator does it."""
    r = q * m_s * (m_s + 1) // 2 % n_zc
    d = q * (m_s + 1) % n_zc
    s = (per_beat * d + q * per_beat * (per_beat - 1) // 2) % n_zc
    d_step = per_beat * q % n_zc
    s_step = per_beat * per_beat * q % n_zc
    residues = []
    for _ in range(beats):
        residues.append((r, d, s))
        r = (r + s) % n_zc
        s = (s + s_step) % n_zc
        d = (d + d_step) % n_zc
    return residues


# linear ramp

def ramp_step(n_cs, comb, phi):
    cs_max = n_cs_max(comb)
    cyclic = (2 * n_cs * (1 << PHASE_BITS) + cs_max) // (2 * cs_max)
    return (cyclic + comb * phi * 64) & PHASE_MASK


def ramp_start(start_block, offset, phi):
    return (subcarrier(start_block, offset, 0, 0) * phi * 64) & PHASE_MASK


# element phases

def code_phase(code):
    return ((2 * code - 3) << 21) & PHASE_MASK


def short_codes(even_word, odd_word, m_len):
    """Packed codes of one group for length m_len, element n at bits 2n+1:2n."""
    if m_len <= 6:
        return (even_word >> 48) & (2**12 - 1)
    if m_len <= 12:
        return (odd_word >> 36) & (2**24 - 1)
    if m_len <= 18:
        return odd_word & (2**36 - 1)
    return even_word & (2**48 - 1)


def short_phases(codes, m_len, ramp0, step):
    return [(ramp0 + n * step + code_phase((codes >> (2 * n)) & 3)) & PHASE_MASK
            for n in range(m_len)]


def zc_beat_terms(residues, reciprocal, q, n_zc, ramp0, step, per_beat):
    """Base phase and first increment of every beat, and the second increment."""
    inc2 = -pn(q % n_zc, reciprocal) & PHASE_MASK
    terms = []
    for beat, (r, d, _) in enumerate(residues):
        base = (ramp0 + beat * per_beat * step - pn(r, reciprocal)) & PHASE_MASK
        inc1 = (step - pn(d, reciprocal)) & PHASE_MASK
        terms.append((base, inc1))
    return terms, inc2


def zc_phases(terms, inc2, per_beat):
    phases = []
    for base, inc1 in terms:
        for k in range(per_beat):
            phases.append((base + k * inc1 + k * (k - 1) // 2 * inc2) & PHASE_MASK)
    return phases
