import unittest

import numpy as np

from baguala_model import EEP_A, EEP_B, UEP, Subchannel, Table, Transmitter
from baguala_model.receiver import bitrev4
from baguala_model.tables import EEP_A_STEPS, EEP_B_STEPS, UEP_ROWS
from support import REFILL, mismatches, pack_rows, receive, send


def layout(rows, gap=3):
    """Places (form, index, size) rows one after another, starting at CU 2."""
    placed = []
    start = 2
    for form, index, size in rows:
        placed.append(Subchannel(start, size, form, index))
        start += size + gap
    return Table(placed)


class CleanChainTest(unittest.TestCase):
    def run_tables(self, rows, cifs=REFILL + 1):
        for group in pack_rows(rows):
            table = layout(group)
            self.assertEqual(table.check(), [], group)
            tx, _, words = send(table, cifs)
            rx = receive(table, words)
            self.assertEqual(len(rx.frames), len(group) * (cifs - REFILL), group)
            self.assertEqual(mismatches(tx, rx), [], group)

    def test_every_uep_row(self):
        rows = [(UEP, index, size) for index, (_, _, size, _, _) in enumerate(UEP_ROWS) if size <= 336]
        self.assertEqual(len(rows), 63)
        self.run_tables(rows)

    def test_eep_levels(self):
        rows = []
        for level in range(4):
            rows += [(EEP_A, level, n * EEP_A_STEPS[level]) for n in (1, 2, 7)]
            rows += [(EEP_B, level, n * EEP_B_STEPS[level]) for n in (1, 3)]
        self.run_tables(rows)

    def test_transport_stream(self):
        table = Table([Subchannel(40, 35, UEP, 4), Subchannel(300, 96, EEP_A, 2, route=1)])
        tx, _, words = send(table, 28)
        rx = receive(table, words)
        self.assertEqual(mismatches(tx, rx), [])
        stream = b"".join(frame.data for frame in rx.frames if frame.route)
        self.assertEqual(stream, b"".join(tx.frames[1][:28 - REFILL]))
        self.assertGreater(len(rx.ts), 5)
        # lock on the sync byte of packet 2, then eleven packets held in the deinterleaver
        self.assertEqual([packet for packet, _ in rx.ts], tx.packets[2:2 + len(rx.ts)])
        self.assertFalse(any(error for _, error in rx.ts))
        self.assertEqual((rx.status.rs_corrected, rx.status.rs_uncorrectable), (0, 0))

    def test_output_order_and_tags(self):
        table = Table([Subchannel(500, 12, EEP_A, 0), None, Subchannel(20, 24, EEP_A, 2), Subchannel(100, 8, EEP_A, 1)])
        tx, _, words = send(table, REFILL + 2)
        rx = receive(table, words)
        order = [frame.subchannel for frame in rx.frames]
        self.assertEqual(order, [2, 3, 0, 2, 3, 0])
        expected = []
        for frame in range(2):
            for s in (2, 3, 0):
                expected += [(s, byte) for byte in tx.frames[s][frame]]
        self.assertEqual(rx.msc, expected)


class ErrorChainTest(unittest.TestCase):
    def test_random_errors_corrected(self):
        table = Table([Subchannel(5, 48, EEP_A, 2), Subchannel(300, 24, EEP_A, 0), Subchannel(600, 35, UEP, 4)])
        tx = Transmitter(table, seed=1)
        bits = tx.run(30)
        soft = [tx.soft(cif, noise=1.0, flips=12, erasure_rate=0.01) for cif in bits]
        wrong_sign = sum(int(np.sum((values != 0) & ((values < 0) != (cif == 1)))) for values, cif in zip(soft, bits))
        self.assertGreater(wrong_sign, 300)
        rx = receive(table, tx.words(soft))
        self.assertEqual(len(rx.frames), 3 * (30 - REFILL))
        self.assertEqual(mismatches(tx, rx), [])

    def test_noise_beyond_capability_is_not_hidden(self):
        table = Table([Subchannel(5, 16, UEP, 0)])
        tx, _, words = send(table, REFILL + 3, noise=9.0)
        rx = receive(table, words)
        self.assertEqual(len(mismatches(tx, rx)), 3)


class DeinterleaverDelayTest(unittest.TestCase):
    table = Table([Subchannel(3, 35, UEP, 4), Subchannel(60, 64, EEP_A, 3), Subchannel(200, 21, EEP_B, 1)])
    cifs = REFILL + 6

    def test_every_branch_takes_fifteen_cifs(self):
        tx, soft, words = send(self.table, self.cifs, noise=3.0)
        rx = receive(self.table, words, keep_deinterleaved=True)
        self.assertEqual([cif for cif, _ in rx.deinterleaved], list(range(REFILL, self.cifs)))
        for cif, out in rx.deinterleaved:
            frame = cif - REFILL
            for s, row in self.table.enabled():
                values = out[64 * self.table.base(s):64 * (self.table.base(s) + row.size)]
                for branch in range(16):
                    # sent in cif frame + bitrev4(branch), out in cif frame + 15
                    sent = soft[frame + bitrev4(branch)][row.start:row.start + row.size].reshape(-1)
                    np.testing.assert_array_equal(values[branch::16], sent[branch::16])
                coded = tx.coded[s][frame]
                self.assertLess(np.mean((values < 0) != (coded == 1)), 0.2)
        self.assertEqual(mismatches(tx, rx), [])

    def test_transmitter_delay_in_receiver_fails(self):
        def wrong_delay(branch):
            return bitrev4(branch)

        tx, _, words = send(self.table, self.cifs)
        rx = receive(self.table, words, delay=wrong_delay)
        self.assertEqual(len(rx.frames), 3 * (self.cifs - REFILL))
        wrong = mismatches(tx, rx)
        self.assertEqual(len(wrong), len(rx.frames))


if __name__ == "__main__":
    unittest.main()
