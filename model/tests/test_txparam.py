"""Transmit power, lane gain and timing advance."""

import unittest

import commands
import txparam
from . import support


class GainTest(unittest.TestCase):

    def test_gain_steps(self):
        self.assertEqual(len(txparam.GAIN_STEPS), 64)
        self.assertEqual(txparam.GAIN_STEPS[0], 65536)
        self.assertEqual(txparam.GAIN_STEPS[32], 46341)
        for fraction, step in enumerate(txparam.GAIN_STEPS):
            exact = 2**16 * 2 ** (-fraction / 64)
            self.assertLessEqual(abs(step - exact), 0.5)
            self.assertGreater(abs(abs(step - exact) - 0.5), 1e-6)

    def test_gain_follows_backoff(self):
        # The 2721 / 2^16 factor and the truncated fraction keep G from 0 to
        # 1.5% above g_full * 10^(-b/80), less one LSB of truncation.
        g_full = 159188
        self.assertEqual(txparam.lane_gain(0, g_full), g_full)
        previous = g_full
        for backoff in range(1024):
            gain = txparam.lane_gain(backoff, g_full)
            exact = g_full * 10 ** (-backoff / 80)
            self.assertLessEqual(gain, previous)
            self.assertLessEqual(gain, exact * 1.015)
            self.assertGreaterEqual(gain, exact - 1)
            previous = gain

    def test_gain_zero_from_shift_18(self):
        self.assertEqual((2721 * 434) >> 16, 18)
        for g_full in (159188, 2**18 - 1):
            self.assertEqual(txparam.lane_gain(434, g_full), 0)
            self.assertEqual(txparam.lane_gain(1023, g_full), 0)
        step = txparam.GAIN_STEPS[(2721 * 433 >> 10) & 63]
        self.assertEqual(txparam.lane_gain(433, 2**18 - 1), ((2**18 - 1) * step) >> 33)

    def test_worked_backoff(self):
        # 10 dB: e = 108840, sh = 1, fr = 42
        self.assertEqual(txparam.lane_gain(40, 159188), (159188 * round(2**16 * 2 ** (-42 / 64))) >> 17)


class PowerTest(unittest.TestCase):

    def test_pathloss_term_rounds_half_up(self):
        cases = {1: 0, 2: 1, -1: 0, -2: 0, -3: -1, 6: 2}
        for pathloss, term in cases.items():
            self.assertEqual(txparam.transmit_power(0, 256, pathloss, 0, 92), (term, 92 - term), pathloss)

    def test_pcmax_cap(self):
        self.assertEqual(txparam.transmit_power(80, 128, 40, 20, 92), (92, 0))
        self.assertEqual(txparam.transmit_power(80, 128, 40, 7, 92), (92, 0))
        self.assertEqual(txparam.transmit_power(80, 128, 40, 6, 92), (91, 1))
        self.assertEqual(txparam.transmit_power(-256, 0, 0, -256, 255), (-512, 767))
        self.assertEqual(txparam.transmit_power(-256, 511, -3071, -256, 255)[1], 1023)

    def test_power_through_model(self):
        # Cell 4: ref 60 dBm, RSRP -80 dBm, so PL = 140 dB = 2240 in 1/16 dB.
        entry = commands.schedule_entry(0, 0, 0, 0, 4, -256, 51, -8, 0)
        model = support.model_with({2: entry}, {0: 96})
        model.command(commands.cell_write(4, 1, 501, 240))
        model.report(commands.report_word(501, -1280, 0))
        self.assertEqual(model.cell_state(4).pathloss, 2240)
        symbol = support.start(model, 2)
        self.assertEqual((symbol.power, symbol.backoff), (-256 + 112 - 8, 92 + 152))
        self.assertEqual(symbol.gain, txparam.lane_gain(244, 159188))

        model.command(commands.cell_write(4, 1, 501, 0))
        self.assertEqual(model.cell_state(4).pathloss, 1280)
        model.command(commands.global_write(commands.REG_PCMAX, 0x1FF))
        symbol = support.start(model, 2)
        self.assertEqual((symbol.power, symbol.backoff), (-256 + 64 - 8, 199))
        self.assertEqual(symbol.gain, txparam.lane_gain(199, 159188))

    def test_backoff_through_model(self):
        entry = commands.schedule_entry(0, 0, 0, 0, 0, -256, 0, -8, 0)
        model = support.model_with({0: entry}, {0: 96})
        symbol = support.start(model)
        self.assertEqual((symbol.power, symbol.backoff), (-264, 356))
        exponent = 2721 * 356
        step = txparam.GAIN_STEPS[(exponent >> 10) & 63]
        self.assertEqual(symbol.gain, (159188 * step) >> (16 + (exponent >> 16)))
        self.assertGreater(symbol.gain, 0)


class TimingAdvanceTest(unittest.TestCase):

    def test_split(self):
        cases = {0: (0, 0), 63: (0, 63), 64: (1, 0), -1: (0xFFFF, 63), -64: (0xFFFF, 0),
                 -65: (0xFFFE, 63), 64 * 32767 + 5: (32767, 5), -64 * 32768: (0x8000, 0)}
        for ta, expected in cases.items():
            self.assertEqual(txparam.split_timing_advance(ta), expected, ta)

    def test_drift_term_floors(self):
        self.assertEqual(txparam.timing_advance(0, 0, -1, 1), -1)
        self.assertEqual(txparam.timing_advance(0, 0, 1, 15), 0)
        self.assertEqual(txparam.timing_advance(0, 0, 1, 16), 1)
        self.assertEqual(txparam.timing_advance(0, 0, -17, 1), -2)
        self.assertEqual(txparam.timing_advance(100, -300, 32767, 255), 100 - 300 + (32767 * 255 >> 4))

    def test_negative_advance_through_model(self):
        entry = commands.schedule_entry(5, 1, 0, 0, 2, 0, 0, 0, -1000)
        model = support.model_with({0: entry}, {0: 48})
        model.command(commands.cell_write(2, 1, 77, 0))
        model.report(commands.report_word(77, 0, -50))
        model.command(commands.slot_swap())
        model.command(commands.slot_swap())
        model.report(commands.report_word(77, 0, -80))
        # even number of swaps, so the entry's bank is active again
        for _ in range(4):
            model.command(commands.slot_swap())

        cell = model.cell_state(2)
        self.assertEqual((cell.offset, cell.drift, model.cell_age(2)), (-80, -240, 4))
        symbol = support.start(model, 0)
        ta = -1000 - 80 + ((-240 * 4) >> 4)
        self.assertEqual(ta, -1140)
        self.assertEqual((symbol.ta, symbol.ta_offset, symbol.ta_frac), (ta, (ta >> 6) & 0xFFFF, ta % 64))
        self.assertEqual((symbol.ta_offset, symbol.ta_frac), (0xFFEE, 12))

        # the fraction sets the delay slope
        self.assertEqual(symbol.ramp0, (16 * 5 * 12 * 64) % 2**24)
        self.assertEqual(symbol.step, (round(0 * 2**24 / 12) + 4 * 12 * 64) % 2**24)


if __name__ == "__main__":
    unittest.main()
