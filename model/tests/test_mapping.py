"""Comb mapping, start bin and beat count."""

import unittest

import commands
import phase
from srstx_model import pack_beat, unpack_beat
from . import support


class MappingTest(unittest.TestCase):

    def test_every_comb_and_offset(self):
        for comb_code in range(4):
            comb = phase.comb_size(comb_code)
            per_beat = 16 // comb
            m_len = support.sequence_length(48, comb)
            entry = commands.schedule_entry(40, comb_code, 0, 2, 0, 92, 0, 0, 0)
            model = support.model_with({9: entry}, {2: m_len})
            for offset_field in range(8):
                with self.subTest(comb_code=comb_code, offset_field=offset_field):
                    symbol = support.start(model, 9, 3, 1, offset_field)
                    offset = offset_field % comb
                    self.assertEqual(symbol.comb_offset, offset)
                    self.assertEqual(len(symbol.beats), m_len // per_beat)
                    occupied = {comb * k + offset for k in range(per_beat)}
                    for beat, (start_bin, data) in enumerate(symbol.beats):
                        self.assertEqual(start_bin, 16 * 40 + 16 * beat)
                        bins = unpack_beat(data)
                        for index, (i_value, q_value) in enumerate(bins):
                            if index in occupied:
                                sample = symbol.samples[beat * per_beat + (index - offset) // comb]
                                self.assertEqual((i_value, q_value), sample)
                                self.assertNotEqual(sample, (0, 0))
                            else:
                                self.assertEqual((i_value, q_value), (0, 0))

    def test_bin_layout(self):
        bins = {index: (index - 8, -index - 1) for index in range(16)}
        data = pack_beat(bins)
        for index in range(16):
            self.assertEqual(data >> (32 * index) & 0xFFFF, (index - 8) & 0xFFFF)
            self.assertEqual(data >> (32 * index + 16) & 0xFFFF, (-index - 1) & 0xFFFF)
        self.assertEqual(unpack_beat(data), [bins[index] for index in range(16)])

    def test_start_bin_wraps(self):
        entry = commands.schedule_entry(250, 0, 0, 0, 0, 92, 0, 0, 0)
        model = support.model_with({0: entry}, {0: 1632})
        symbol = support.start(model, 0)
        self.assertEqual(len(symbol.beats), 204)
        for beat, (start_bin, _) in enumerate(symbol.beats):
            self.assertEqual(start_bin, (4000 + 16 * beat) % 4096)
        self.assertEqual(symbol.beats[6][0], 0)

    def test_beat_counts(self):
        for rbs in (4, 8, 20, 48, 272):
            for comb in (2, 4, 8):
                m_len = support.sequence_length(rbs, comb)
                self.assertEqual(phase.beat_count(m_len, comb), rbs * 12 // 16)


if __name__ == "__main__":
    unittest.main()
