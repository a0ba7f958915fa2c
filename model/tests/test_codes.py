import random
import time
import unittest
from unittest import mock

import numpy as np

from baguala_model import gf256, rs, viterbi
from baguala_model.receiver import ForneyDeinterleaver, depuncture, descramble
from baguala_model.tables import EEP_B, eep_profile, uep_profile
from baguala_model.transmitter import (ForneyInterleaver, convolutional_encode, dispersal_sequence, encode_frame,
                                       rs_encode)


def literal_acs(soft):
    """Add-compare-select on 11-bit modulo metrics, one state at a time."""
    metric = [0] + [256] * 63
    survivors = []
    for step in soft:
        costs = []
        for value in step:
            value = -7 if value == -8 else int(value)
            costs.append((7 - value, 7 + value))
        new_metric = []
        word = 0
        for state in range(64):
            candidates = []
            for decision in (0, 1):
                register = (state << 1) | decision
                taps = [register >> (6 - k) & 1 for k in range(7)]
                x0 = taps[0] ^ taps[2] ^ taps[3] ^ taps[5] ^ taps[6]
                x1 = taps[0] ^ taps[1] ^ taps[2] ^ taps[3] ^ taps[6]
                x2 = taps[0] ^ taps[1] ^ taps[4] ^ taps[6]
                branch = sum(costs[k][bit] for k, bit in enumerate((x0, x1, x2, x0)))
                candidates.append((metric[((state << 1) & 63) | decision] + branch) % 2048)
            take_one = (candidates[1] - candidates[0]) % 2048 >= 1024
            new_metric.append(candidates[1] if take_one else candidates[0])
            word |= int(take_one) << state
        metric = new_metric
        survivors.append(word)
    return survivors, metric


def literal_best_state(metrics):
    """First state whose 11-bit metric no other state undercuts modulo 2048."""
    best = 0
    for state in range(1, 64):
        if (int(metrics[state]) - int(metrics[best])) % 2048 >= 1024:
            best = state
    return best


def literal_traceback(survivors, metrics):
    """Block traceback through a 256-step survivor memory, as the steps are decided."""
    memory = [0] * 256
    steps = len(survivors)
    out = {}
    delivered = 0

    def trace(start, stop, state=0):
        bits = {}
        for step in range(start, stop - 1, -1):
            bits[step] = state >> 5
            state = (2 * state) % 64 + (memory[step % 256] >> state & 1)
        return bits

    for step in range(steps):
        memory[step % 256] = survivors[step]
        if (step + 1) % 64 == 0 and step + 1 >= 128 and step < steps - 1:
            bits = trace(step, step - 127, literal_best_state(metrics[step]))
            for k in range(step - 127, step - 63):
                out[k] = bits[k]
            delivered = step - 63
    bits = trace(steps - 1, delivered)
    for k in range(delivered, steps - 6):
        out[k] = bits[k]
    return [out[k] for k in range(steps - 6)]


def clean_soft(bits):
    return np.where(convolutional_encode(bits) == 1, -7, 7).reshape(-1, 4)


class DispersalTest(unittest.TestCase):
    def test_first_bits(self):
        expected = [int(c) for c in "0000011110111110"]
        self.assertEqual(dispersal_sequence(16), expected)
        self.assertEqual(list(np.unpackbits(np.frombuffer(descramble([0] * 16), dtype=np.uint8))), expected)

    def test_period(self):
        sequence = dispersal_sequence(1022)
        self.assertEqual(sequence[:511], sequence[511:])
        self.assertNotEqual(sequence[:255], sequence[255:510])


class ViterbiTest(unittest.TestCase):
    def test_clean_frames(self):
        rng = np.random.default_rng(3)
        for length in (24, 192, 768, 1000):
            bits = rng.integers(0, 2, length)
            self.assertEqual(viterbi.decode(clean_soft(bits)), list(bits))

    def test_modulo_metrics_match_literal_rule(self):
        rng = np.random.default_rng(5)
        bits = rng.integers(0, 2, 250)
        soft = clean_soft(bits) + rng.integers(-6, 7, (256, 4))
        soft = np.clip(soft, -8, 7)
        soft[rng.random(soft.shape) < 0.3] = 0
        survivors, history = viterbi.add_compare_select(soft)
        expected_survivors, expected_metric = literal_acs(soft)
        self.assertEqual(survivors, expected_survivors)
        self.assertEqual(list(history[-1]), expected_metric)

    def test_ties_take_decision_zero(self):
        soft = np.zeros((40, 4), dtype=int)
        survivors, _ = viterbi.add_compare_select(soft)
        self.assertEqual(survivors, literal_acs(soft)[0])
        self.assertEqual(survivors[-1], 0)

    def test_spread_bound_is_checked(self):
        rng = np.random.default_rng(7)
        soft = clean_soft(rng.integers(0, 2, 100))
        with mock.patch.object(viterbi, "SPREAD_LATER", 40):
            with self.assertRaises(viterbi.SpreadError):
                viterbi.add_compare_select(soft)

    def test_block_traceback_schedule(self):
        # pure noise, so every traceback start and length shows in the bits
        rng = np.random.default_rng(9)
        for steps in (100, 250, 640, 700):
            soft = rng.integers(-8, 8, (steps, 4))
            survivors, wrapped = viterbi.add_compare_select(soft)
            _, metrics = viterbi.add_compare_select(soft, wrap=False)
            self.assertEqual(viterbi.traceback(survivors, metrics), literal_traceback(survivors, wrapped))

    def test_error_free_weakest_profiles(self):
        # right signs at every magnitude must decode exactly at rates up to 8/9
        rng = np.random.default_rng(13)
        for profile in (eep_profile(EEP_B, 3, 15), uep_profile(0)):
            for frame in range(40):
                payload = bytes(rng.integers(0, 256, profile.data_bits // 8, dtype=np.uint8))
                sent = encode_frame(profile, payload)
                magnitude = rng.integers(1, 8, len(sent))
                soft = np.where(sent == 1, -magnitude, magnitude)
                decoded = descramble(viterbi.decode(depuncture(profile, soft)))
                self.assertEqual(decoded, payload, f"frame {frame} at {profile}")

    def test_speed(self):
        rng = np.random.default_rng(11)
        bits = rng.integers(0, 2, 20000)
        soft = np.clip(clean_soft(bits) + rng.integers(-4, 5, (20006, 4)), -8, 7)
        start = time.process_time()
        decoded = viterbi.decode(soft)
        rate = len(soft) / (time.process_time() - start)
        self.assertEqual(decoded, list(bits))
        self.assertGreater(rate, 20000)


class ReedSolomonTest(unittest.TestCase):
    def setUp(self):
        self.random = random.Random(13)

    def corrupt(self, codeword, count):
        damaged = bytearray(codeword)
        for position in self.random.sample(range(204), count):
            damaged[position] ^= self.random.randrange(1, 256)
        return bytes(damaged)

    def packet(self):
        return bytes([0x47] + [self.random.randrange(256) for _ in range(187)])

    def test_generator_roots(self):
        codeword = rs_encode(self.packet())
        self.assertEqual(rs.syndromes(codeword), [0] * 16)

    def test_corrects_up_to_eight(self):
        for count in range(9):
            for _ in range(6):
                codeword = rs_encode(self.packet())
                corrected, errors, failed = rs.decode(self.corrupt(codeword, count))
                self.assertFalse(failed)
                self.assertEqual(errors, count)
                self.assertEqual(corrected, codeword)

    def test_flags_nine_and_more(self):
        for count in (9, 10, 12, 16, 40):
            for _ in range(6):
                damaged = self.corrupt(rs_encode(self.packet()), count)
                corrected, _, failed = rs.decode(damaged)
                self.assertTrue(failed, count)
                self.assertEqual(corrected, damaged)


    def test_locator_rule(self):
        def locator_for(positions, length):
            locator = [1] + [0] * 16
            for power in positions:
                root = gf256.alpha(power)
                locator = [locator[0]] + [locator[i] ^ gf256.mul(root, locator[i - 1]) for i in range(1, 17)]
            return lambda found: (locator, length)

        damaged = self.corrupt(rs_encode(self.packet()), 3)
        cases = [(range(0, 180, 20), 9), (range(3, 6), 4), (range(200, 206), 6)]
        for positions, length in cases:
            with mock.patch.object(rs, "berlekamp_massey", locator_for(positions, length)):
                corrected, errors, failed = rs.decode(damaged)
                self.assertTrue(failed, (list(positions), length))
                self.assertEqual(corrected, damaged)
        with mock.patch.object(rs, "berlekamp_massey", locator_for(range(3, 11), 8)):
            self.assertFalse(rs.decode(damaged)[2])


class ForneyTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(17)
        self.packets = [bytes([0x47] + [rng.randrange(256) for _ in range(187)]) for _ in range(40)]
        self.codewords = [rs_encode(packet) for packet in self.packets]
        self.stream = ForneyInterleaver().push(b"".join(self.codewords))

    def test_numbering(self):
        out = ForneyDeinterleaver().push(self.stream, 0)
        # lock comes on the third sync byte, which is packet 2, and packet 11 is the first passed on
        self.assertEqual(len(out), 40 - 2 - 11)
        self.assertEqual(out, self.codewords[2:2 + len(out)])

    def test_burst_spreads_below_capability(self):
        damaged = bytearray(self.stream)
        for position in range(3000, 3000 + 12 * 8):
            damaged[position] ^= 0x5A
        out = ForneyDeinterleaver().push(bytes(damaged), 0)
        self.assertNotEqual(out, self.codewords[2:2 + len(out)])
        for received, sent in zip(out, self.codewords[2:]):
            corrected, errors, failed = rs.decode(received)
            self.assertFalse(failed)
            self.assertLessEqual(errors, 8)
            self.assertEqual(corrected, sent)

    def test_lock_drops_after_four_misses(self):
        damaged = bytearray(self.stream)
        for packet in range(20, 24):
            damaged[204 * packet] = 0x00
        deinterleaver = ForneyDeinterleaver()
        first = deinterleaver.push(bytes(damaged[:204 * 23]), 0)
        self.assertTrue(deinterleaver.locked)
        deinterleaver.push(bytes(damaged[204 * 23:204 * 23 + 1]), 0)
        self.assertFalse(deinterleaver.locked)
        rest = deinterleaver.push(bytes(damaged[204 * 23 + 1:]), 0)
        self.assertEqual(first, self.codewords[2:12])
        # search restarts after the fourth miss and locks on the sync byte of packet 26
        self.assertEqual(rest, self.codewords[26:29])

    def test_generation_change_drops_lock(self):
        deinterleaver = ForneyDeinterleaver()
        first = deinterleaver.push(self.stream[:204 * 20], 0)
        second = deinterleaver.push(self.stream[204 * 20:], 1)
        self.assertEqual(first, self.codewords[2:2 + len(first)])
        self.assertEqual(second, self.codewords[22:22 + len(second)])
        self.assertEqual(len(second), 40 - 22 - 11)


if __name__ == "__main__":
    unittest.main()
