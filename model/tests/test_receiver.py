import unittest

from baguala_model import (EEP_A, UEP, DecoderReset, InputReset, Overflow, PendingTable, Receiver, Subchannel,
                           Table, Transmitter, Word)
from support import REFILL, mismatches, receive, send, split_cifs

TABLE = Table([Subchannel(10, 12, EEP_A, 0), Subchannel(40, 8, EEP_A, 1), Subchannel(100, 6, EEP_A, 2)])
OTHER = Table([Subchannel(10, 12, EEP_A, 0), Subchannel(40, 8, EEP_A, 1), Subchannel(100, 12, EEP_A, 0, route=1)])


def output_cifs(rx):
    return sorted({frame.cif for frame in rx.frames})


def flatten(cifs):
    return [word for cif in cifs for word in cif]


class FramingTest(unittest.TestCase):
    cifs = REFILL + 4

    def setUp(self):
        self.tx, _, words = send(TABLE, self.cifs)
        self.words = split_cifs(words)

    def check(self, events, framing=0, erased=0):
        rx = Receiver().run([PendingTable(TABLE)] + events)
        self.assertEqual(output_cifs(rx), list(range(REFILL, self.cifs)))
        self.assertEqual(mismatches(self.tx, rx), [])
        self.assertEqual((rx.status.framing_errors, rx.status.erased_cus), (framing, erased))
        return rx

    def test_clean(self):
        rx = self.check(flatten(self.words))
        steps = sum(24 * row.bitrate + 6 for _, row in TABLE.enabled())
        self.assertEqual(rx.status.vit_steps, steps * (self.cifs - REFILL))
        self.assertFalse(rx.status.muted)

    def test_all_cus_sent(self):
        _, _, words = send(TABLE, self.cifs, all_cus=True)
        self.assertEqual(words[0].cu_index, 0)
        self.check(words)

    def test_dropped_flag(self):
        self.words[REFILL + 1][0] = self.words[REFILL + 1][0]._replace(cif_start=False)
        self.check(flatten(self.words), framing=1)

    def test_missing_word(self):
        del self.words[REFILL][3]
        self.check(flatten(self.words), erased=1)

    def test_missing_cu_and_last_word(self):
        del self.words[REFILL][8:16]
        del self.words[REFILL + 2][-1]
        self.check(flatten(self.words), erased=2)

    def test_ninth_word(self):
        self.words[REFILL].insert(8, self.words[REFILL][7])
        self.check(flatten(self.words), framing=1)

    def test_index_above_863(self):
        self.words[REFILL].insert(20, Word(False, 900, 0x12345678))
        self.check(flatten(self.words), framing=1)

    def test_flag_on_index_above_863_is_dropped(self):
        # the flag goes with the word, so the next CIF starts on the lower index rule
        self.words[REFILL + 1].insert(0, Word(True, 864, 0))
        self.words[REFILL + 1][1] = self.words[REFILL + 1][1]._replace(cif_start=False)
        self.check(flatten(self.words), framing=2)

    def test_odd_total_padded(self):
        table = Table([Subchannel(0, 35, UEP, 4), Subchannel(35, 96, EEP_A, 0)])
        self.assertEqual(table.total % 4, 3)
        tx, _, words = send(table, REFILL + 1)
        rx = receive(table, words)
        self.assertEqual(len(rx.frames), 2)
        self.assertEqual(mismatches(tx, rx), [])


class ResetTest(unittest.TestCase):
    cifs = 38

    def setUp(self):
        self.tx, _, words = send(TABLE, self.cifs)
        self.words = split_cifs(words)

    def test_input_reset_mid_cif(self):
        cif = 18
        kept = 4 * 8 + 3
        events = flatten(self.words[:cif]) + self.words[cif][:kept] + [InputReset()]
        events += self.words[cif][kept:] + flatten(self.words[cif + 1:])
        rx = Receiver().run([PendingTable(TABLE)] + events)
        self.assertEqual(output_cifs(rx), [15, 16, 17, 18] + list(range(cif + 1 + REFILL, self.cifs)))
        self.assertEqual(mismatches(self.tx, rx), [])
        self.assertEqual(rx.status.erased_cus, TABLE.total - 4)
        self.assertEqual(rx.status.framing_errors, 0)

    def test_input_reset_between_cifs(self):
        events = flatten(self.words[:20]) + [InputReset()] + flatten(self.words[20:])
        rx = Receiver().run([PendingTable(TABLE)] + events)
        self.assertEqual(output_cifs(rx), [15, 16, 17, 18, 19] + list(range(35, self.cifs)))
        self.assertEqual(rx.status.erased_cus, 0)

    def test_decoder_reset(self):
        rx = Receiver()
        rx.run([PendingTable(TABLE)] + flatten(self.words[:16]) + [Word(False, 900, 0), Overflow()])
        self.assertEqual(rx.status.framing_errors, 1)
        self.assertTrue(rx.status.fifo_overflow)
        rx.run(flatten(self.words[16:20]) + [DecoderReset(), PendingTable(TABLE)])
        self.assertEqual(rx.status.framing_errors, 0)
        self.assertFalse(rx.status.fifo_overflow)
        self.assertTrue(rx.status.muted)
        rx.run(flatten(self.words[20:]))
        self.assertEqual(output_cifs(rx), [15, 16, 17, 18, 19] + list(range(35, self.cifs)))
        self.assertEqual(mismatches(self.tx, rx), [])

    def test_decoder_reset_needs_table(self):
        events = flatten(self.words[:20]) + [DecoderReset()] + flatten(self.words[20:])
        rx = Receiver().run([PendingTable(TABLE)] + events)
        self.assertEqual(output_cifs(rx), [15, 16, 17, 18, 19])

    def test_overflow_flag(self):
        rx = Receiver().run([Overflow()])
        self.assertTrue(rx.status.fifo_overflow)


class TableChangeTest(unittest.TestCase):
    change = 20
    cifs = 38

    def setUp(self):
        self.first, _, words = send(TABLE, self.change)
        self.words = words

    def test_change_restarts_and_frames_finish_under_own_table(self):
        second, _, words = send(OTHER, self.cifs - self.change, seed=2)
        rx = Receiver().run([PendingTable(TABLE)] + self.words + [PendingTable(OTHER)] + words)
        restart = self.change + REFILL
        self.assertEqual(output_cifs(rx), list(range(REFILL, self.change)) + list(range(restart, self.cifs)))
        self.assertEqual(mismatches(self.first, rx, generation=1), [])
        self.assertEqual(mismatches(second, rx, first_output=restart, generation=2), [])
        last = [(frame.subchannel, frame.route) for frame in rx.frames if frame.cif == self.change - 1]
        self.assertEqual(last, [(0, 0), (1, 0), (2, 0)])
        routed = [frame for frame in rx.frames if frame.route]
        self.assertEqual([frame.cif for frame in routed], list(range(restart, self.cifs)))
        self.assertEqual(b"".join(frame.data for frame in routed), b"".join(second.frames[2][:len(routed)]))

    def test_equal_table_discarded(self):
        same = Table(list(TABLE.rows[:3]) + [Subchannel(700, 20, EEP_A, 3, enable=False)])
        tx = Transmitter(TABLE, seed=1)
        bits = tx.run(self.cifs)
        words = tx.words([tx.soft(cif) for cif in bits])
        cifs = split_cifs(words)
        rx = Receiver().run([PendingTable(TABLE)] + flatten(cifs[:20]) + [PendingTable(same)] + flatten(cifs[20:]))
        self.assertEqual(output_cifs(rx), list(range(REFILL, self.cifs)))
        self.assertEqual(mismatches(tx, rx), [])
        self.assertEqual({frame.generation for frame in rx.frames}, {1})

    def test_later_of_two_tables_applied(self):
        second, _, words = send(OTHER, self.cifs - self.change, seed=2)
        offers = [PendingTable(Table([TABLE.rows[0]])), PendingTable(OTHER)]
        rx = Receiver().run([PendingTable(TABLE)] + self.words + offers + words)
        restart = self.change + REFILL
        self.assertEqual(mismatches(second, rx, first_output=restart, generation=2), [])
        self.assertEqual(len([frame for frame in rx.frames if frame.generation == 2]), 3 * (self.cifs - restart))

    def test_refused_table_keeps_applied(self):
        bad = Table([Subchannel(850, 20, EEP_A, 3)])
        tx, _, words = send(TABLE, REFILL + 3)
        cifs = split_cifs(words)
        rx = Receiver().run([PendingTable(TABLE)] + flatten(cifs[:16]) + [PendingTable(bad)] + flatten(cifs[16:]))
        self.assertTrue(rx.status.table_error)
        self.assertEqual(output_cifs(rx), [15, 16, 17])
        self.assertEqual(mismatches(tx, rx), [])
        rx.run([PendingTable(TABLE)])
        self.assertFalse(rx.status.table_error)


if __name__ == "__main__":
    unittest.main()
