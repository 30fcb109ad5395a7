"""Sequence phases against TS 38.211 section 5.2.2, computed directly."""

import cmath
import math
import random
import unittest

import commands
import phase
from . import support

PRIMES = [n for n in range(23, 1700) if all(n % d for d in range(2, int(n**0.5) + 1))]


def zc_value(q, n_zc, m_s, n):
    m = n % n_zc + m_s
    return cmath.exp(-1j * math.pi * q * m * (m + 1) / n_zc)


def zc_phase_lsb(symbol, n):
    """Bound on the ZC phase error of element n, in 2^-24 turn.

    Each pn() term is off by less than 1.5, and the element sums 1 + k + k(k-1)/2 of them.
    """
    k = n % (16 // symbol.comb)
    return 1.5 * (1 + k + k * (k - 1) // 2)


class RootTest(unittest.TestCase):

    def test_root_against_standard(self):
        for n_zc in PRIMES:
            for u in range(30):
                for v in (0, 1):
                    q, m_s = phase.root_q(n_zc, u, v, form30=0)
                    self.assertEqual(q, support.standard_root(n_zc, u, v), (n_zc, u, v))
                    self.assertEqual(m_s, 0)

    def test_root_of_length_30(self):
        for u in range(30):
            for v in (0, 1):
                self.assertEqual(phase.root_q(31, u, v, form30=1), (u + 1, 1))


class ZadoffChuTest(unittest.TestCase):

    def check_symbol(self, symbol, q, n_zc, m_s=0):
        samples = support.occupied_samples(symbol)
        self.assertEqual(len(samples), symbol.m_len)
        for n, (i_value, q_value) in enumerate(samples):
            expected = support.ideal(symbol, n, zc_value(q, n_zc, m_s, n))
            error = abs(complex(i_value, q_value) - expected)
            bound = support.tolerance(symbol, n, zc_phase_lsb(symbol, n))
            self.assertLessEqual(error, bound, f"element {n} of M={symbol.m_len} q={q} comb {symbol.comb}")

    def run_case(self, rbs, comb_code, u, v, n_cs, ta_base, start_block=0, comb_offset=0, p0=92):
        comb = phase.comb_size(comb_code)
        m_len = support.sequence_length(rbs, comb)
        entry = commands.schedule_entry(start_block, comb_code, n_cs, 5, 0, p0, 0, 0, ta_base)
        model = support.model_with({7: entry}, {5: m_len})
        symbol = support.start(model, 7, u, v, comb_offset)
        n_zc = commands.largest_prime_below(m_len)
        q = support.standard_root(n_zc, u, v)
        self.assertEqual((symbol.n_zc, symbol.q), (n_zc, q))
        self.check_symbol(symbol, q, n_zc)
        return symbol

    def test_every_comb_and_length(self):
        generator = random.Random(11)
        cases = {0: (8, 16, 48, 96, 136, 192, 272), 1: (12, 16, 48, 96, 272), 2: (24, 48, 96, 272)}
        for comb_code, rbs_list in cases.items():
            comb = phase.comb_size(comb_code)
            for rbs in rbs_list:
                for u, v in ((0, 0), (0, 1), (29, 1), (generator.randrange(30), generator.randrange(2))):
                    with self.subTest(comb=comb, rbs=rbs, u=u, v=v):
                        self.run_case(rbs, comb_code, u, v,
                                      n_cs=generator.randrange(phase.n_cs_max(comb)),
                                      ta_base=generator.randrange(-32768, 32768),
                                      start_block=generator.randrange(256),
                                      comb_offset=generator.randrange(8),
                                      p0=generator.choice((92, -100, 40)))

    def test_conjugate_root_case(self):
        # 272 RBs at comb 2 with u = v = 0: element 1 must be at -52/1627 turn.
        symbol = self.run_case(272, 0, 0, 0, n_cs=0, ta_base=0)
        self.assertEqual((symbol.n_zc, symbol.q, len(symbol.beats)), (1627, 52, 204))
        exact = -52 / 1627 * 2**24
        signed_phase = symbol.phases[1] - 2**24 if symbol.phases[1] >= 2**23 else symbol.phases[1]
        self.assertLess(abs(signed_phase - exact), zc_phase_lsb(symbol, 1))
        i_value, q_value = support.occupied_samples(symbol)[1]
        self.assertGreater(i_value, 0)
        self.assertLess(q_value, 0)

    def test_residues_of_second_beat(self):
        # M = 48, N_ZC = 47, q = 1 at comb 2: beat 1 starts at element 8.
        symbol = self.run_case(8, 0, 0, 1, n_cs=0, ta_base=0)
        self.assertEqual((symbol.m_len, symbol.n_zc, symbol.q), (48, 47, 1))
        r, d, _ = symbol.residues[1]
        self.assertEqual((r, d), (36, 9))

    def test_residues_match_closed_form(self):
        for n_zc, q, per_beat in ((1627, 52, 8), (811, 500, 4), (401, 400, 2), (47, 1, 8), (31, 30, 2)):
            m_s = 1 if n_zc == 31 else 0
            beats = 2 * n_zc // per_beat + 3
            for beat, (r, d, s) in enumerate(phase.zc_residues(q, m_s, n_zc, per_beat, beats)):
                m = beat * per_beat + m_s
                self.assertEqual(r, q * m * (m + 1) // 2 % n_zc)
                self.assertEqual(d, q * (m + 1) % n_zc)
                m_next = m + per_beat
                self.assertEqual(s, (q * m_next * (m_next + 1) // 2 - q * m * (m + 1) // 2) % n_zc)


class Length30Test(unittest.TestCase):

    def test_length_30_against_standard(self):
        generator = random.Random(30)
        for u in range(30):
            n_cs = generator.randrange(6)
            entry = commands.schedule_entry(generator.randrange(256), 2, n_cs, 9, 0, 92, 0, 0,
                                            generator.randrange(-32768, 32768))
            model = support.model_with({0: entry}, {9: 30})
            symbol = support.start(model, 0, u, generator.randrange(2), generator.randrange(8))
            self.assertEqual((symbol.m_len, symbol.n_zc, symbol.form30, symbol.q, symbol.m_s),
                             (30, 31, 1, u + 1, 1))
            self.assertEqual(len(symbol.beats), 15)
            for n, (i_value, q_value) in enumerate(support.occupied_samples(symbol)):
                value = cmath.exp(-1j * math.pi * (u + 1) * (n + 1) * (n + 2) / 31)
                expected = support.ideal(symbol, n, value)
                bound = support.tolerance(symbol, n, zc_phase_lsb(symbol, n))
                self.assertLessEqual(abs(complex(i_value, q_value) - expected), bound, (u, n))


class ShortSequenceTest(unittest.TestCase):

    def test_codes_give_quarter_turn_phases(self):
        generator = random.Random(6)
        for trial in range(24):
            u = generator.randrange(30)
            group = {length: [generator.randrange(4) for _ in range(length)]
                     for length in commands.SHORT_LENGTHS}
            comb_code = generator.randrange(4)
            comb = phase.comb_size(comb_code)
            m_len = commands.SHORT_LENGTHS[trial % 4]
            if m_len % (16 // comb):
                m_len = 24
            entry = commands.schedule_entry(generator.randrange(256), comb_code,
                                            generator.randrange(phase.n_cs_max(comb)), 3, 0,
                                            generator.choice((92, 20)), 0, 0,
                                            generator.randrange(-32768, 32768))
            model = support.model_with({1: entry}, {3: m_len}, {u: group})
            symbol = support.start(model, 1, u, generator.randrange(2), generator.randrange(8))
            self.assertTrue(symbol.is_short)
            samples = support.occupied_samples(symbol)
            self.assertEqual(len(samples), m_len)
            for n, (i_value, q_value) in enumerate(samples):
                value = cmath.exp(1j * math.pi * (2 * group[m_len][n] - 3) / 4)
                expected = support.ideal(symbol, n, value)
                bound = support.tolerance(symbol, n, 0)
                self.assertLessEqual(abs(complex(i_value, q_value) - expected), bound, (m_len, n))

    def test_code_phase(self):
        turns = [phase.code_phase(code) / 2**24 for code in range(4)]
        self.assertEqual(turns, [1 - 3 / 8, 1 - 1 / 8, 1 / 8, 3 / 8])


if __name__ == "__main__":
    unittest.main()
