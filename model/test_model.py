#!/usr/bin/env python3
# ============================================================================
# test_model.py    self-test of the pansharp reference model
# ============================================================================

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pansharp_model as model

# Coefficients typed in again here, so that an edited model table is caught.
TAPS = {-3: 7, -2: 65, -1: 247, 0: 386, 1: 247, 2: 65, 3: 7}


def random_stripe(height, seed):
    generator = np.random.default_rng(seed)
    pan = generator.integers(0, 4096, (height, model.WIDTH))
    ms = generator.integers(0, 4096, (height // 4, model.MS_WIDTH, model.BANDS))
    return pan, ms


class FlatImage(unittest.TestCase):

    def test_output_equals_ms(self):
        level = np.array([0, 1234, 2900, 4095])
        pan = np.full((16, model.WIDTH), 777)
        ms = np.broadcast_to(level, (4, model.MS_WIDTH, model.BANDS))
        for gain_limit, var_floor, default_gain in [(0x4000, 0x40, 0x1000),
                                                    (0xFFFF, 0, 0xFFFF),
                                                    (0, 0, 0)]:
            out = model.sharpen(pan, ms, gain_limit, var_floor, default_gain)
            self.assertTrue(np.array_equal(out, np.broadcast_to(level, out.shape)))


class Reciprocal(unittest.TestCase):

    def test_seed_ends(self):
        self.assertEqual(model.seed_table()[0], 65281)
        self.assertEqual(model.seed_table()[127], 32832)

    def test_every_v(self):
        # 2^31 / v - 2 < recip <= 2^31 / v over the whole normalized range
        v = np.arange(1 << 15, 1 << 16)
        recip = model.reciprocal(v)["recip"]
        self.assertTrue(np.all(recip * v <= 1 << 31))
        self.assertTrue(np.all((recip + 2) * v > 1 << 31))

    def test_hand_gains(self):
        # var 1000 with cov 500, 5000 and -3, and a vare just under the floor
        vare = np.array([16 * 1000, 16 * 1000, 16 * 1000, 16 * 0x40 - 1, 16 * 0x40])
        cove = np.array([16 * 500, 16 * 5000, -48, 16 * 500, 16 * 0x40])
        cove = np.repeat(cove[:, None], model.BANDS, axis=1)
        gain = model.gains(vare, cove, 0x4000, 0x40, 0x1000)["gain"][:, 0]
        self.assertLessEqual(abs(int(gain[0]) - 2048), 1)
        self.assertEqual(gain[1], 0x4000)
        self.assertEqual(gain[2], 0)
        self.assertEqual(gain[3], 0x1000)
        self.assertLessEqual(abs(int(gain[4]) - 4096), 1)


class Edges(unittest.TestCase):

    def test_mirror(self):
        self.assertEqual(model.mirror(-1, 12), 1)
        self.assertEqual(model.mirror(-3, 12), 3)
        self.assertEqual(model.mirror(12, 12), 10)
        self.assertEqual(model.mirror(14, 12), 8)
        self.assertEqual(model.mirror(5, 12), 5)
        with self.assertRaises(IndexError):
            model.mirror(-12, 12)

    def test_vertical_filter(self):
        height = 12
        pan, ms = random_stripe(height, 1)
        values = model.intermediates(pan, ms)
        top = (TAPS[0] * pan[0] + 2 * TAPS[1] * pan[1]
               + 2 * TAPS[2] * pan[2] + 2 * TAPS[3] * pan[3])
        self.assertTrue(np.array_equal(values["V1"][0], top))

        # rows H - 5 to H + 1 of output row H/2 - 1 read H - 5 to H - 1, H - 2, H - 3
        rows = [height - 5, height - 4, height - 3, height - 2,
                height - 1, height - 2, height - 3]
        bottom = sum(TAPS[tap] * pan[row] for tap, row in zip(range(-3, 4), rows))
        self.assertTrue(np.array_equal(values["V1"][-1], bottom))

    def test_horizontal_filter(self):
        pan, ms = random_stripe(12, 2)
        values = model.intermediates(pan, ms)
        v1 = values["V1"]
        columns = [251, 252, 253, 254, 255, 254, 253]
        right = sum(TAPS[tap] * v1[:, column] for tap, column in zip(range(-3, 4), columns))
        self.assertTrue(np.array_equal(values["L1"][:, 127], (right + (1 << 19)) >> 20))

    def test_window_top_left(self):
        pan, ms = random_stripe(12, 3)
        values = model.intermediates(pan, ms)
        l2 = values["L2"]
        index = [2, 1, 0, 1, 2]
        window = l2[np.ix_(index, index)]
        self.assertEqual(values["Sp"][0, 0], window.sum())
        self.assertEqual(values["Spp"][0, 0], (window * window).sum())
        self.assertEqual(values["var"][0, 0], 25 * (window * window).sum() - window.sum() ** 2)

    def test_expansion_corner(self):
        pan, ms = random_stripe(12, 4)
        values = model.intermediates(pan, ms)
        l2 = values["L2"]
        # pixel (11, 255): rows 2 and 1, columns 63 and 62, both weights 3
        vertical_63 = 1 * l2[2, 63] + 3 * l2[1, 63]
        vertical_62 = 1 * l2[2, 62] + 3 * l2[1, 62]
        self.assertEqual(values["L2e"][11, 255], 1 * vertical_63 + 3 * vertical_62)


class NegativeCovariance(unittest.TestCase):

    def test_zero_gain(self):
        generator = np.random.default_rng(6)
        coarse = generator.integers(500, 3500, (4, model.MS_WIDTH))
        pan = np.repeat(np.repeat(coarse, 4, axis=0), 4, axis=1)
        ms = np.stack([coarse, 4095 - coarse, coarse // 2, 4095 - coarse // 2], axis=-1)
        values = model.intermediates(pan, ms)
        gain = values["gain"]
        active = values["floor"] == 0
        self.assertGreater(active.sum(), 1000)
        self.assertTrue(np.all(values["cove"][..., 1][active] < 0))
        self.assertTrue(np.all(gain[..., 1][active] == 0))
        self.assertTrue(np.all(gain[..., 3][active] == 0))
        self.assertTrue(np.all(gain[..., 0][active] > 0))


if __name__ == "__main__":
    unittest.main()
