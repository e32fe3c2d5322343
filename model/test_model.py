# =============================================================================
# test_model.py : unit checks of the bit-exact model
# =============================================================================

import math
import os
import random
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ancud_ce_model as model


def naive_gold(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(1600 + length):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


class GoldSequence(unittest.TestCase):

    def test_against_definition(self):
        for slot, symbol, n_id in ((0, 4, 0), (7, 8, 17), (19, 8, 1023), (13, 4, 611)):
            c_init = model.scrambling_init(slot, symbol, n_id)
            self.assertEqual(model.gold_sequence(c_init, 2 * model.PILOTS), naive_gold(c_init, 2 * model.PILOTS))


class Cordic(unittest.TestCase):

    def test_angle_and_magnitude(self):
        generator = random.Random(7)
        for _ in range(2000):
            x = generator.randint(-(1 << 31), (1 << 31) - 1)
            y = generator.randint(-(1 << 31), (1 << 31) - 1)
            if math.hypot(x, y) < (1 << 20):
                continue
            angle, magnitude = model.cordic_vectoring(x, y)
            reference = math.atan2(y, x) / (2 * math.pi) * 65536
            error = (angle - reference + 32768) % 65536 - 32768
            self.assertLessEqual(abs(error), 4, (x, y, angle, reference))
            self.assertAlmostEqual(magnitude / (1.64676 * math.hypot(x, y)), 1.0, delta=1e-3)

    def test_quadrant_boundaries(self):
        self.assertEqual(model.cordic_vectoring(1 << 30, 0)[0], 0)
        self.assertEqual(model.cordic_vectoring(0, 1 << 30)[0], 16384)
        self.assertEqual(model.cordic_vectoring(-(1 << 30), 0)[0], 32768)
        self.assertEqual(model.cordic_vectoring(0, -(1 << 30))[0], 49152)


class Logarithm(unittest.TestCase):

    def test_powers_of_two(self):
        exponents = np.arange(35)
        self.assertTrue(np.array_equal(model.log2_fixed(np.int64(1) << exponents), 64 * exponents))
        self.assertEqual(int(model.log2_fixed(0)), 0)

    def test_against_log10(self):
        values = np.unique(np.concatenate([np.arange(1, 5000),
                                           np.random.default_rng(3).integers(1, 1 << 34, 20000)]))
        error = model.db16(values) - 160 * np.log10(values)
        self.assertLess(np.abs(error).max(), 4.0)


class DopplerLoop(unittest.TestCase):

    def test_constant_phase(self):
        block = model.AncudCe()
        block.loop_shadow = {address: block.registers[address] for address in model.LOOP_REGISTERS}
        phase = 22938
        for _ in range(200):
            block.loop_update(phase)
        self.assertLess(abs(model.signed(phase - block.theta, 16)), 64)
        self.assertEqual(block.lock_state, model.LOCKED)
        self.assertEqual(block.doppler_bin(), ((phase + 0x8000) & 0xFFFF) >> 10)

    def test_unlock_on_step(self):
        block = model.AncudCe()
        block.loop_shadow = {address: block.registers[address] for address in model.LOOP_REGISTERS}
        for _ in range(40):
            block.loop_update(10000)
        block.loop_update(10000 + 0x1400)
        self.assertEqual(block.lock_state, model.ACQUIRE)
        self.assertEqual(block.lock_count, 0)


class BandEdges(unittest.TestCase):

    def pilots(self):
        return (np.arange(model.PILOTS, dtype=np.int64) * 8 + 100)[None, :].repeat(model.ANTENNAS, axis=0)

    def check_layout(self, k0):
        pilots = self.pilots()
        estimate = model.AncudCe.frequency_interpolate(pilots, k0)[0]
        last = k0 + 4 * model.LAST_PILOT
        for k in range(model.SUBCARRIERS):
            if k <= k0:
                expected = pilots[0, 0]
            elif k >= last:
                expected = pilots[0, model.LAST_PILOT]
            else:
                m, f = (k - k0) >> 2, (k - k0) & 3
                expected = ((4 - f) * pilots[0, m] + f * pilots[0, m + 1]) >> 2
            self.assertEqual(estimate[k], expected, k)
        return estimate

    def test_k0_0(self):
        estimate = self.check_layout(0)
        self.assertTrue(np.all(estimate[3272:] == estimate[3272]))

    def test_k0_3(self):
        estimate = self.check_layout(3)
        self.assertTrue(np.all(estimate[:4] == estimate[0]))
        self.assertEqual(estimate[3275], self.pilots()[0, model.LAST_PILOT])

    def test_missing_neighbours(self):
        samples = np.zeros((model.SUBCARRIERS, model.ANTENNAS, 2), dtype=np.int64)
        samples[1, :, 0] = 1024
        samples[3274, :, 1] = -1024
        sign_re, sign_im = model.pilot_signs(0, 4, 0)
        block = model.AncudCe()

        # pilot 0 at k0 = 0 sees only its upper neighbour
        estimates = block.least_squares(samples, 0, 4, 0, 0, 64)
        z_re, z_im = -((64 * 1024) >> 7), 0
        self.assertEqual(estimates[0, 0, 0], (z_re * sign_re[0] + z_im * sign_im[0]) >> 1)

        # pilot 818 at k0 = 3 sees only its lower neighbour
        estimates = block.least_squares(samples, 0, 4, 0, 3, 64)
        z_re, z_im = 0, -((64 * 1024) >> 7)
        self.assertEqual(estimates[0, 818, 0], (z_re * sign_re[818] + z_im * sign_im[818]) >> 1)

    def test_last_word_repeats_last_pilot(self):
        block = model.AncudCe()
        block.history[2, 1] = np.stack([np.arange(819) - 400, 400 - np.arange(819)], axis=-1)
        word = block.history_words(2, 1)[163]
        fields = [(word >> (24 * position)) & 0xFFFFFF for position in range(5)]
        self.assertEqual(fields[4], fields[3])
        self.assertEqual(word >> 120, 0)


if __name__ == "__main__":
    unittest.main()
