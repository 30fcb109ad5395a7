"""CORDIC rotation, rounding and saturation."""

import cmath
import math
import random
import unittest

import commands
import cordic
from . import support

G_MAX = 2**18 - 1


class RoundingTest(unittest.TestCase):

    def test_ties_go_to_even(self):
        cases = {4: 0, 12: 2, 20: 2, 28: 4, -4: 0, -12: -2, -20: -2, -28: -4,
                 3: 0, 5: 1, -3: 0, -5: -1, 11: 1, 13: 2, -11: -1, -13: -2}
        for value, expected in cases.items():
            self.assertEqual(cordic.round_eighth(value), expected, value)

    def test_random_against_round(self):
        generator = random.Random(8)
        for _ in range(20000):
            value = generator.randrange(-2**20, 2**20)
            self.assertEqual(cordic.round_eighth(value), round(value / 8), value)

    def test_saturation(self):
        self.assertEqual(cordic.saturate(32767), 32767)
        self.assertEqual(cordic.saturate(32768), 32767)
        self.assertEqual(cordic.saturate(-32768), -32768)
        self.assertEqual(cordic.saturate(-32769), -32768)
        self.assertEqual(cordic.saturate(cordic.round_eighth(8 * 32767 + 4)), 32767)
        self.assertEqual(cordic.saturate(cordic.round_eighth(-8 * 32768 - 4)), -32768)


class CordicTest(unittest.TestCase):

    def test_angle_table(self):
        expected = [round(math.atan(2.0**-i) * 2**24 / (2 * math.pi)) for i in range(16)]
        self.assertEqual(list(cordic.ANGLES), expected)

    def test_quadrant_start(self):
        gain = 100000
        for quadrant, (x0, y0) in enumerate(((gain, 0), (0, gain), (-gain, 0), (0, -gain))):
            self.assertEqual(cordic.start_vector(quadrant << 22, gain), (x0, y0))

    def test_rotation_against_float(self):
        # Unrotated angle at most 81 + 8 units of 2^-24 turn, truncation at most 27 units of x, y.
        generator = random.Random(16)
        thetas = [0, 2**22, 2**23, 3 * 2**22, 2**24 - 1, 2**21, 1]
        thetas += [generator.randrange(2**24) for _ in range(4000)]
        for theta in thetas:
            gain = generator.choice((G_MAX, 159188, generator.randrange(G_MAX + 1)))
            x, y = cordic.rotate(theta, gain)
            expected = gain * support.CORDIC_GAIN * cmath.exp(2j * math.pi * theta / 2**24)
            bound = gain * support.CORDIC_GAIN * 2 * math.pi * 89 / 2**24 + 27
            self.assertLessEqual(abs(complex(x, y) - expected), bound, (theta, gain))

    def test_steps_where_z_reaches_zero(self):
        # Angles that are sums of table entries leave z exactly 0 after some step,
        # where the interface rotates positive.
        angles = cordic.ANGLES
        thetas = [angles[0], angles[0] + angles[1], angles[0] - angles[1] + angles[2],
                  angles[1], 2**22 + angles[0], 3 * 2**22 + angles[0] + angles[1]]
        for theta in thetas:
            for gain in (159188, 2**18 - 1, 777):
                quadrant = theta >> 22
                start = complex(gain, 0) * 1j**quadrant
                x, y, z = int(start.real), int(start.imag), theta & (2**22 - 1)
                for i, angle in enumerate(angles):
                    sigma = 1 if z >= 0 else -1
                    x, y = x - sigma * (y >> i), y + sigma * (x >> i)
                    z -= sigma * angle
                self.assertEqual(cordic.rotate(theta, gain), (x, y), theta)

    def test_zero_gain(self):
        for theta in (0, 12345, 2**23 + 7):
            self.assertEqual(cordic.sample(theta, 0), (0, 0))


class FullGainTest(unittest.TestCase):

    def test_saturates_at_full_gain(self):
        entry = commands.schedule_entry(3, 0, 1, 0, 0, 200, 0, 0, 17)
        model = support.model_with({0: entry}, {0: 1632})
        model.command(commands.global_write(commands.REG_G_FULL, G_MAX))
        symbol = support.start(model, 0, 5, 0, 1)
        self.assertEqual(symbol.gain, G_MAX)

        samples = support.occupied_samples(symbol)
        saturated = 0
        for n, (i_value, q_value) in enumerate(samples):
            saturated += i_value in (32767, -32768) or q_value in (32767, -32768)
            k = n % 8
            m = n % symbol.n_zc
            value = cmath.exp(-1j * math.pi * symbol.q * m * (m + 1) / symbol.n_zc)
            bound = support.tolerance(symbol, n, 1.5 * (1 + k + k * (k - 1) // 2))
            self.assertLessEqual(abs(complex(i_value, q_value) - support.ideal(symbol, n, value)), bound, n)
        self.assertGreater(saturated, len(samples) // 2)


if __name__ == "__main__":
    unittest.main()
