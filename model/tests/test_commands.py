"""Command encoding, stream parsing, banks and resets."""

import random
import unittest

import commands
from fixed import bits
from srstx_model import GLOBAL_RESET, SrstxModel
from . import support


def control_state(model, slot):
    return model.active_bank, model.slot_counter, model.global_regs(), model.cell_state(slot)


class EncodingTest(unittest.TestCase):

    def test_headers(self):
        self.assertEqual(commands.symbol_start(0xAB, 29, 1, 5),
                         1 << 60 | 0xAB << 48 | 29 << 40 | 1 << 36 | 5 << 32)
        self.assertEqual(commands.slot_swap(), 2 << 60)
        self.assertEqual(commands.schedule_write(7, 2**127 | 5),
                         [3 << 60 | 7 << 48, 5, 2**63])
        self.assertEqual(commands.table_write(127, 2**64 - 1), [4 << 60 | 127 << 48, 2**64 - 1])
        self.assertEqual(commands.cell_write(15, 1, 1023, -1),
                         5 << 60 | 15 << 48 | 1 << 40 | 1023 << 24 | 0x1FF)
        self.assertEqual(commands.global_write(2, 300), 6 << 60 | 2 << 48 | 300)
        self.assertEqual(commands.global_write(0, -4), 6 << 60 | 0x3FFFC)

    def test_schedule_entry_fields(self):
        entry = commands.schedule_entry(0xC5, 3, 11, 63, 9, -256, 511, -1, -32768)
        expected = {(7, 0): 0xC5, (13, 12): 3, (19, 16): 11, (25, 20): 63, (31, 28): 9,
                    (40, 32): 0x100, (49, 41): 511, (58, 50): 0x1FF, (79, 64): 0x8000, (127, 80): 0}
        for (high, low), value in expected.items():
            self.assertEqual(bits(entry, high, low), value, (high, low))
        unused = bits(entry, 11, 8) | bits(entry, 15, 14) | bits(entry, 27, 26) | bits(entry, 63, 59)
        self.assertEqual(unused, 0)

    def test_length_entries(self):
        for m_len, n_zc, form30 in ((1632, 1627, 0), (816, 811, 0), (408, 401, 0), (48, 47, 0),
                                    (36, 31, 0), (30, 31, 1), (96, 89, 0)):
            word = commands.length_entry(m_len)
            fields = (bits(word, 10, 0), bits(word, 21, 11), bits(word, 22, 22))
            self.assertEqual(fields, (m_len, n_zc, form30))
            self.assertEqual(bits(word, 63, 32), round(2**35 / n_zc))
            self.assertEqual(bits(word, 31, 23), 0)

    def test_short_code_words(self):
        generator = random.Random(2)
        group = {length: [generator.randrange(4) for _ in range(length)] for length in (6, 12, 18, 24)}
        even, odd = commands.short_codes_words(list(reversed(group.values())))
        fields = {24: (even, 0), 6: (even, 48), 18: (odd, 0), 12: (odd, 36)}
        for length, (word, low) in fields.items():
            for n, code in enumerate(group[length]):
                self.assertEqual(bits(word, low + 2 * n + 1, low + 2 * n), code, (length, n))
        self.assertEqual(bits(even, 63, 60) | bits(odd, 63, 60), 0)

    def test_report_word(self):
        self.assertEqual(commands.report_word(1023, -1, -1),
                         1 << 60 | 1023 << 48 | 0xFFF << 32 | 0xFFFFF)
        self.assertEqual(commands.report_word(3, 2047, 2**19 - 1, kind=9),
                         9 << 60 | 3 << 48 | 2047 << 32 | 2**19 - 1)

    def test_out_of_range(self):
        with self.assertRaises(ValueError):
            commands.symbol_start(256, 0, 0, 0)
        with self.assertRaises(ValueError):
            commands.cell_write(0, 1, 0, 256)
        with self.assertRaises(ValueError):
            commands.schedule_entry(0, 0, 0, 0, 0, 0, 0, 0, 32768)


class StreamTest(unittest.TestCase):

    def test_schedule_write_goes_to_shadow(self):
        model = SrstxModel()
        support.load(model, commands.schedule_write(4, 1234))
        self.assertEqual((model.schedule_entry(0, 4), model.schedule_entry(1, 4)), (0, 1234))
        model.command(commands.slot_swap())
        self.assertEqual((model.active_bank, model.slot_counter), (1, 1))
        support.load(model, commands.schedule_write(4, 99))
        self.assertEqual((model.schedule_entry(0, 4), model.schedule_entry(1, 4)), (99, 1234))

    def test_symbol_reads_active_bank(self):
        first = commands.schedule_entry(10, 0, 0, 1, 0, 92, 0, 0, 0)
        second = commands.schedule_entry(20, 0, 0, 1, 0, 92, 0, 0, 0)
        model = support.model_with({0: first}, {1: 48})
        support.load(model, commands.schedule_write(0, second))
        self.assertEqual(support.start(model).start_block, 10)
        model.command(commands.slot_swap())
        self.assertEqual(support.start(model).start_block, 20)

    def test_data_words_taken_whatever_they_hold(self):
        model = SrstxModel()
        low = commands.symbol_start(1, 2, 0, 0)
        high = commands.slot_swap()
        header = commands.schedule_write(0, 0)[0]
        self.assertEqual([model.command(word) for word in (header, low, high)], [[], [], []])
        self.assertEqual((model.schedule_entry(1, 0), model.slot_counter), (high << 64 | low, 0))
        table_header = commands.table_write(70, 0)[0]
        self.assertEqual([model.command(word) for word in (table_header, high)], [[], []])
        self.assertEqual((model.table_word(70), model.active_bank), (high, 0))

    def test_other_opcodes_ignored(self):
        model = support.model_with({0: commands.schedule_entry(1, 0, 0, 0, 0, 0, 0, 0, 0)}, {0: 48})
        model.command(commands.cell_write(2, 1, 9, 4))
        before = control_state(model, 2)
        for opcode in (0, 7, 8, 12, 15):
            self.assertEqual(model.command(opcode << 60 | 0x0123456789ABCDE), [])
        self.assertEqual(control_state(model, 2), before)
        self.assertEqual(support.start(model).start_block, 1)

    def test_global_writes(self):
        model = SrstxModel()
        self.assertEqual(model.global_regs(), {"pcmax": 92, "g_full": 159188, "filt_a": 128})
        model.command(commands.global_write(commands.REG_PCMAX, 0x3FF00))
        model.command(commands.global_write(commands.REG_G_FULL, 2**18 - 1))
        model.command(commands.global_write(3, 5))
        model.command(commands.global_write(15, 5))
        self.assertEqual(model.global_regs(), {"pcmax": -256, "g_full": 2**18 - 1, "filt_a": 128})


class ResetTest(unittest.TestCase):

    def test_core_reset(self):
        entry = commands.schedule_entry(30, 0, 0, 1, 5, 92, 0, 0, 0)
        model = support.model_with({0: entry}, {1: 48})
        support.load(model, commands.schedule_write(0, entry + 1))
        model.command(commands.cell_write(5, 1, 9, 4))
        model.report(commands.report_word(9, -100, 70))
        model.command(commands.global_write(commands.REG_G_FULL, 1000))
        table = [model.table_word(address) for address in range(128)]
        self.assertEqual((model.active_bank, model.slot_counter), (1, 1))

        model.reset_core()
        self.assertEqual((model.active_bank, model.slot_counter, model.global_regs()), (0, 0, GLOBAL_RESET))
        self.assertTrue(all(model.cell_state(slot) == type(model.cell_state(slot))() for slot in range(16)))
        self.assertEqual([model.table_word(address) for address in range(128)], table)
        self.assertEqual((model.schedule_entry(0, 0), model.schedule_entry(1, 0)), (entry + 1, entry))

        # bank 0 is active again
        symbol = support.start(model)
        self.assertEqual((symbol.start_block, symbol.gain, symbol.ta), (31, 159188, 0))

    def test_core_reset_drops_command_in_progress(self):
        model = SrstxModel()
        header = commands.schedule_write(0, 0)[0]
        model.command(header)
        model.command(123)
        model.reset_core()
        self.assertEqual(model.command(commands.slot_swap()), [])
        self.assertEqual((model.slot_counter, model.schedule_entry(1, 0)), (1, 0))

    def test_measurement_reset_changes_nothing(self):
        model = support.model_with({0: commands.schedule_entry(30, 0, 0, 1, 5, 92, 0, 0, 0)}, {1: 48})
        model.command(commands.cell_write(5, 1, 9, 4))
        model.report(commands.report_word(9, -100, 70))
        model.command(commands.schedule_write(3, 77)[0])
        before = control_state(model, 5)
        model.reset_meas()
        self.assertEqual(control_state(model, 5), before)
        model.command(1)
        model.command(2)
        self.assertEqual(model.schedule_entry(0, 3), 2 << 64 | 1)


if __name__ == "__main__":
    unittest.main()
