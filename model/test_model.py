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
import tables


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


def loop_block():
    block = model.AncudCe()
    block.loop_shadow = {address: block.registers[address] for address in model.LOOP_REGISTERS}
    return block


class DopplerLoop(unittest.TestCase):

    def test_constant_phase(self):
        block = loop_block()
        phase = 12000
        for _ in range(200):
            block.loop_update(phase)
        self.assertLess(abs(phase - block.theta), 32)
        self.assertEqual(block.lock_state, model.LOCKED)
        self.assertEqual(block.doppler_bin(), (phase >> 9) + 32)

    def test_unlock_on_step(self):
        block = loop_block()
        for _ in range(40):
            block.loop_update(10000)
        block.loop_update(10000 + 0x1400)
        self.assertEqual(block.lock_state, model.ACQUIRE)
        self.assertEqual(block.lock_count, 0)

    def test_saturation(self):
        block = loop_block()
        for _ in range(100):
            block.loop_update(36000)
        self.assertEqual(block.theta, 32767)
        self.assertEqual(block.doppler_bin(), 63)
        self.assertEqual(block.doppler_register() >> 16, 0x7FFF)

    def test_bins(self):
        block = model.AncudCe()
        for theta, expected in ((0, 32), (511, 32), (512, 33), (-1, 31), (-512, 31), (-513, 30),
                                (16383, 63), (16384, 63), (-16384, 0), (-16385, 0), (-32768, 0)):
            block.theta = theta
            self.assertEqual(block.doppler_bin(), expected, theta)

    def test_step_within_settling(self):
        # noise-free steps between bin centres settle within the specified 23 updates
        for start, end in ((57, 6), (6, 57), (32, 63), (0, 63), (40, 39)):
            block = loop_block()
            for _ in range(200):
                block.loop_update((start - 32) * 512 + 256)
            bins = []
            for _ in range(23):
                block.loop_update((end - 32) * 512 + 256)
                bins.append(block.doppler_bin())
            self.assertEqual(bins[-1], end, (start, end, bins))


    def test_first_update_loads_phase(self):
        block = loop_block()
        block.loop_update(13279)
        self.assertEqual((block.theta, block.omega, block.lock_state, block.lock_count), (13279, 0, model.ACQUIRE, 0))
        self.assertEqual(block.doppler_bin(), 57)
        block.loop_update(13279)
        self.assertEqual((block.theta, block.omega, block.lock_count), (13279, 0, 1))

    def test_coarse_only_leaves_lock_count(self):
        block = loop_block()
        for _ in range(3):
            block.loop_update(2000)
        count = block.lock_count
        block.loop_update(2000, refined=False)
        self.assertEqual(block.lock_count, count)
        block.loop_update(2000 + 0x1800, refined=False)
        self.assertEqual(block.lock_count, count)
        for _ in range(40):
            block.loop_update(2000)
        self.assertEqual(block.lock_state, model.LOCKED)
        block.loop_update(block.theta + 0x1FFF, refined=False)
        self.assertEqual(block.lock_state, model.LOCKED)
        block.loop_update(block.theta + 0x2800, refined=False)
        self.assertEqual(block.lock_state, model.ACQUIRE)


class QualityGate(unittest.TestCase):

    def test_threshold(self):
        block = loop_block()
        self.assertTrue(block.gate(0, 0))
        self.assertTrue(block.gate(0, 1000))
        self.assertTrue(block.gate(8 * 1000 // 256, 1000))
        self.assertFalse(block.gate(8 * 1000 // 256 + 1, 1000))
        block.loop_shadow[model.ADDR_CLASS_THRESH] = 0x008CB4C8
        self.assertTrue(block.gate(0, 1000))
        self.assertFalse(block.gate(1, 1000))

    def test_zero_pair_holds_the_loop(self):
        from channel import Scenario, TrainChannel
        channel = TrainChannel(Scenario(seed=5, snr_db=10.0, doppler_steps=((0.0, 1200.0),)))
        block = model.AncudCe()
        block.write(model.ADDR_SCRAMBLE, 9)
        block.write(model.ADDR_LAYOUT, 0x51)
        for slot in range(3):
            for symbol in (4, 8):
                block.ingest_symbol(slot, symbol, channel.receive(14 * slot + symbol, slot, symbol, 9, 1))
        before = block.read(model.ADDR_DOPPLER)[0]
        zero = np.zeros((model.SUBCARRIERS, model.ANTENNAS, 2), dtype=np.int64)
        block.ingest_symbol(3, 4, channel.receive(14 * 3 + 4, 3, 4, 9, 1))
        result = block.ingest_symbol(3, 8, zero)
        self.assertTrue(result.lag1_valid and result.gated and result.p1 > 0)
        self.assertEqual(block.read(model.ADDR_DOPPLER)[0], before)
        block.ingest_symbol(4, 4, zero)
        result = block.ingest_symbol(4, 8, zero)
        self.assertTrue(result.lag1_valid and result.gated and result.p1 == 0)
        self.assertEqual(block.read(model.ADDR_DOPPLER)[0], before)


class DopplerEstimator(unittest.TestCase):

    @staticmethod
    def lag_sums(shift, amplitude=1 << 24):
        four_symbols = 2 * math.pi * shift * 4 * 0.5e-3 / 14
        one_slot = 2 * math.pi * shift * 0.5e-3
        r1 = (round(amplitude * math.cos(four_symbols)), round(amplitude * math.sin(four_symbols)))
        r2 = (round(amplitude * math.cos(one_slot)), round(amplitude * math.sin(one_slot)))
        return r1, r2

    def test_range(self):
        for shift in np.arange(-3450.0, 3450.0, 37.0):
            r1, r2 = self.lag_sums(shift)
            result = model.SymbolResult(0, 8, 1, 0, True, True, r1=r1, r2=r2)
            model.AncudCe.estimate(result)
            self.assertLess(abs(result.phi * 2000 / 16384 - shift), 0.5, shift)
            self.assertLess(abs(result.coarse * 2000 / 16384 - shift), 2.0, shift)
            self.assertLessEqual(abs(result.phi - result.coarse), 8192)

    def test_coarse_only(self):
        r1, _ = self.lag_sums(-1600.0)
        result = model.SymbolResult(0, 8, 1, 0, True, False, r1=r1)
        model.AncudCe.estimate(result)
        self.assertEqual(result.phi, result.coarse)
        self.assertEqual(result.beta, 0)

    def test_empty_one_slot_lag(self):
        r1, _ = self.lag_sums(1600.0)
        result = model.SymbolResult(0, 8, 1, 0, True, True, r1=r1, r2=(0, 0))
        model.AncudCe.estimate(result)
        self.assertFalse(result.refined)
        self.assertEqual(result.phi, result.coarse)

    def test_rounded_products(self):
        new = np.full((model.ANTENNAS, model.PILOTS, 2), 45, dtype=np.int64)
        (real, imag), power = model.AncudCe.correlate(new, new)
        self.assertEqual((real, imag), (model.ANTENNAS * model.PILOTS * 16, 0))
        self.assertEqual(power, model.ANTENNAS * model.PILOTS * 32)

    def test_coarse_error_margin(self):
        # the one-slot phase is kept while the coarse phase is off by less than half a turn
        r1, r2 = self.lag_sums(1620.0)
        for coarse_error in (-8000, -4000, 4000, 8000):
            result = model.SymbolResult(0, 8, 1, 0, True, True, r1=r1, r2=r2)
            model.AncudCe.estimate(result)
            exact = result.phi
            beta = result.beta
            coarse = result.coarse + coarse_error
            self.assertEqual(coarse + model.signed(beta - coarse, 14), exact)


class LagTags(unittest.TestCase):

    def block_with(self, tags):
        block = model.AncudCe()
        for slot, tag in enumerate(tags):
            block.valid[slot] = tag is not None
            block.tags[slot] = tag or (0, 0)
        return block

    def test_in_slot(self):
        block = self.block_with([(7, 4), (7, 8), (6, 8), None])
        self.assertTrue(block.in_slot_partner(0, 7, 8))
        self.assertFalse(block.in_slot_partner(1, 8, 4))
        self.assertFalse(block.in_slot_partner(2, 7, 8))
        self.assertFalse(block.in_slot_partner(3, 7, 8))

    def test_one_slot_wraps_at_frame_end(self):
        block = self.block_with([(19, 8), (0, 4), None, None])
        self.assertTrue(block.one_slot_partner(0, 0, 8))
        self.assertFalse(block.one_slot_partner(0, 1, 8))
        self.assertFalse(block.one_slot_partner(1, 1, 8))

    def test_gap_of_one_frame(self):
        # bursts of two slots 20 slots apart repeat the slot numbers
        block = self.block_with([(18, 4), (18, 8), (19, 4), (19, 8)])
        block.hist_ptr = 3
        self.assertFalse(block.in_slot_partner(3, 18, 4))
        self.assertFalse(block.one_slot_partner(2, 18, 4))
        block.valid[0], block.tags[0] = True, (18, 4)
        self.assertTrue(block.in_slot_partner(0, 18, 8))
        self.assertFalse(block.one_slot_partner(3, 18, 8))

    def test_gap_of_one_slot_bursts(self):
        block = self.block_with([(5, 4), (5, 8), (5, 4), None])
        self.assertFalse(block.in_slot_partner(1, 5, 4))
        self.assertFalse(block.one_slot_partner(0, 5, 4))
        self.assertTrue(block.in_slot_partner(2, 5, 8))
        self.assertFalse(block.one_slot_partner(1, 5, 8))


class Bursts(unittest.TestCase):

    def test_no_update_across_a_gap(self):
        from channel import Scenario, TrainChannel
        channel = TrainChannel(Scenario(seed=9, snr_db=20.0, doppler_steps=((0.0, 900.0),)))
        block = model.AncudCe()
        block.write(model.ADDR_SCRAMBLE, 77)
        block.write(model.ADDR_LAYOUT, 0x51)
        block.write(model.ADDR_CTRL, 0x3)
        block.write(model.ADDR_ICI_COEF, 0)
        flags, doppler, passes = [], [], []
        for absolute in (3, 4, 23, 24):
            for symbol in (4, 8):
                samples = channel.receive(14 * absolute + symbol, absolute % 20, symbol, 77, 1)
                result = block.ingest_symbol(absolute % 20, symbol, samples)
                flags.append((result.lag1_valid, result.lag2_valid))
                doppler.append(block.read(model.ADDR_DOPPLER)[0])
                if symbol == 8 and absolute in (4, 23):
                    passes.append(block.strobe())
        self.assertEqual(flags, [(False, False), (True, False), (False, False), (True, True),
                                 (False, False), (True, False), (False, False), (True, True)])
        self.assertEqual(doppler[4], doppler[3])
        self.assertEqual(passes[0].older, True)
        self.assertEqual(passes[1].older, False)
        self.assertEqual(passes[1].words[:5], [12, 11, 10, 9, 8])
        self.assertEqual(passes[1].taps[0], (passes[1].hist_ptr, (passes[1].hist_ptr - 1) % 4))

    def test_pass_needs_the_pair_of_one_slot(self):
        block = model.AncudCe()
        block.write(model.ADDR_CTRL, 0x3)
        block.valid = [True, True, False, False]
        block.tags = [(6, 8), (7, 8), (0, 0), (0, 0)]
        block.hist_ptr = 1
        self.assertIsNone(block.strobe())
        block.tags = [(7, 4), (7, 8), (0, 0), (0, 0)]
        self.assertTrue(block.pass_ready())
        block.tags = [(7, 5), (7, 9), (0, 0), (0, 0)]
        self.assertTrue(block.pass_ready())
        block.tags = [(7, 6), (7, 10), (0, 0), (0, 0)]
        self.assertFalse(block.pass_ready())


class MirroredWords(unittest.TestCase):

    def test_mirror_gives_the_newer_pair(self):
        # word m = 12 - l with negated imaginary fields, applied to the taps in swapped order,
        # gives the weights of the pair (4, 8) for symbol l
        for tap_split in (5, 6):
            for doppler_bin in (0, 6, 31, 32, 57, 63):
                for symbol in range(tap_split):
                    word = tables.coefficient_word(doppler_bin, 12 - symbol, tap_split)
                    fields = [model.signed(word >> shift, 16) for shift in (48, 32, 16, 0)]
                    mirrored = (fields[0], -fields[1], fields[2], -fields[3])

                    fraction = max(-0.5, min(1.5, (symbol - 4) / 4))
                    phase = 2 * math.pi * tables.bin_phase_per_slot(doppler_bin) / 14
                    direct_old = (1 - fraction) * complex(math.cos(phase * (symbol - 4)), math.sin(phase * (symbol - 4)))
                    direct_new = fraction * complex(math.cos(phase * (symbol - 8)), math.sin(phase * (symbol - 8)))
                    # in swapped order the older input is age 0 (symbol 8)
                    expected = (tables.q14(direct_new.real), tables.q14(direct_new.imag),
                                tables.q14(direct_old.real), tables.q14(direct_old.imag))
                    self.assertEqual(mirrored, expected, (tap_split, doppler_bin, symbol))


    def test_word_14_for_symbols_5_and_9(self):
        # with the TRS on 5 and 9 symbol 0 mirrors to word 14, the newer pair beyond its end
        for doppler_bin in (6, 32, 57):
            word = tables.coefficient_word(doppler_bin, 14, 7, (5, 9))
            fields = [model.signed(word >> shift, 16) for shift in (48, 32, 16, 0)]
            phase = 2 * math.pi * tables.bin_phase_per_slot(doppler_bin) / 14
            old = -0.5 * complex(math.cos(phase * 9), math.sin(phase * 9))
            new = 1.5 * complex(math.cos(phase * 5), math.sin(phase * 5))
            self.assertEqual(fields, [tables.q14(old.real), tables.q14(old.imag), tables.q14(new.real),
                                      tables.q14(new.imag)])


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

    def test_negated_fields(self):
        block = model.AncudCe()
        generator = np.random.default_rng(5)
        block.history[:] = generator.integers(-2048, 2048, block.history.shape)
        for fields in ((9000, -3000, -4000, 12000), (16384, -32768, 0, 32767)):
            word = 0
            for value in fields:
                word = (word << 16) | (value & 0xFFFF)
            negated = 0
            for value in (fields[0], -fields[1], fields[2], -fields[3]):
                negated = (negated << 16) | (value & 0xFFFF)
            mirrored = block.time_interpolate(2, 1, word, mirror=True)
            direct = block.time_interpolate(2, 1, negated)
            self.assertTrue(np.array_equal(mirrored[0], direct[0]) and np.array_equal(mirrored[1], direct[1]))
        self.assertFalse(np.array_equal(block.time_interpolate(2, 1, word)[1], mirrored[1]))


class EstimateNoise(unittest.TestCase):

    def block_with_history(self, channel, sigma, seed):
        """Three valid history symbols (slot 2 symbol 8, slot 3 symbols 4 and 8) of a flat channel."""
        generator = np.random.default_rng(seed)
        block = model.AncudCe()
        block.coef_table[:] = np.array(tables.coefficient_table(5), dtype=np.uint64)
        noise = generator.normal(0, sigma, block.history.shape)
        block.history[:] = np.clip(np.round(channel + noise), -2048, 2047).astype(np.int64)
        block.tags = [(2, 8), (3, 4), (3, 8), (0, 0)]
        block.valid = [True, True, True, False]
        block.hist_ptr = 2
        block.noise = block.noise_power(block.history[2])
        return block

    def test_unit_weights(self):
        word = 16384 << 48
        self.assertEqual(model.AncudCe.noise_unit(word, 1000), 80000)
        self.assertEqual((80000 * 16) >> 8, 5000)

    def test_spread_weights(self):
        spread = model.AncudCe.spread_weights(1)
        self.assertEqual(list(spread[:7]), [16, 16, 10, 8, 10, 16, 10])
        self.assertTrue(np.all(spread[1 + 4 * model.LAST_PILOT:] == 16))

    def test_noise_alone(self):
        # about half of the REs keep no signal once the estimate noise is removed
        result = self.block_with_history(0, 40, 11).run_pass()
        empty = np.mean(result.sinr == -2048)
        self.assertTrue(0.35 < empty < 0.7, empty)

    def test_strong_channel(self):
        # four antennas of power 2 x 800^2 against NP = 0.8 x 2 x 10^2
        result = self.block_with_history(800, 10, 12).run_pass()
        expected = 10 * math.log10(4 * 2 * 800 ** 2 / (0.8 * 2 * 10 ** 2))
        self.assertAlmostEqual(np.mean(result.sinr) / 16, expected, delta=0.3)


if __name__ == "__main__":
    unittest.main()
