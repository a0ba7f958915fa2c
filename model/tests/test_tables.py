import unittest

from baguala_model import EEP_A, EEP_B, UEP, Subchannel, Table, ring_map, ring_segment
from baguala_model.receiver import Status, kept_mask
from baguala_model.tables import (EEP_A_STEPS, EEP_B_STEPS, SUBCHANNEL_FIELDS, UEP_ROWS, eep_profile,
                                  profile_problems, uep_profile)


class ProfileTest(unittest.TestCase):
    def test_uep_rows(self):
        self.assertEqual(len(UEP_ROWS), 64)
        self.assertEqual(profile_problems(), [])
        for index, (bitrate, _, size, blocks, _) in enumerate(UEP_ROWS):
            profile = uep_profile(index)
            self.assertEqual(4 * sum(blocks), 3 * bitrate, index)
            self.assertIn(profile.padding, (0, 4, 8), index)
            self.assertEqual(int(kept_mask(profile).sum()) + profile.padding, 64 * size, index)

    def test_bad_row_is_reported(self):
        saved = UEP_ROWS[7]
        try:
            UEP_ROWS[7] = (48, 3, 35, (3, 4, 26, 3), (15, 10, 6, 10))
            self.assertEqual(len(profile_problems()), 1)
        finally:
            UEP_ROWS[7] = saved

    def test_eep_profiles(self):
        for form, steps, rate_step in ((EEP_A, EEP_A_STEPS, 8), (EEP_B, EEP_B_STEPS, 32)):
            for level in range(4):
                for n in range(1, 40):
                    size = n * steps[level]
                    if size > 864:
                        break
                    profile = eep_profile(form, level, size)
                    self.assertEqual(profile.bitrate, rate_step * n)
                    self.assertEqual(32 * sum(profile.blocks), profile.data_bits)
                    self.assertEqual(profile.padding, 0, (form, level, n))


class TableTest(unittest.TestCase):
    def test_valid(self):
        table = Table([Subchannel(0, 35, UEP, 4), Subchannel(35, 96, EEP_A, 0, route=1)])
        self.assertEqual(table.check(), [])
        self.assertEqual(table.total, 131)
        self.assertEqual(table.base(1), 35)

    def test_refused(self):
        refused = [
            [Subchannel(850, 20, EEP_A, 3)],
            [Subchannel(0, 0, EEP_A, 3)],
            [Subchannel(0, 34, UEP, 4)],
            [Subchannel(0, 13, EEP_A, 0)],
            [Subchannel(0, 12, EEP_A, 8)],
            [Subchannel(0, 12, 3, 0)],
            [Subchannel(0, 48, EEP_A, 2), Subchannel(40, 48, EEP_A, 2)],
            [Subchannel(0, 168, UEP, 42), Subchannel(200, 180, EEP_A, 2)],
            [Subchannel(0, 12, EEP_A, 0, route=1), Subchannel(20, 12, EEP_A, 0, route=1)],
        ]
        for rows in refused:
            self.assertNotEqual(Table(rows).check(), [], rows)

    def test_disabled_rows_ignored(self):
        base = Table([Subchannel(0, 12, EEP_A, 0)])
        other = Table([Subchannel(0, 12, EEP_A, 0), Subchannel(850, 20, EEP_A, 3, enable=False)])
        self.assertEqual(other.check(), [])
        self.assertTrue(base.same_as(other))
        self.assertFalse(base.same_as(Table([Subchannel(0, 12, EEP_A, 0, route=1)])))
        self.assertFalse(base.same_as(Table([None, Subchannel(0, 12, EEP_A, 0)])))

    def test_segment(self):
        table = Table([Subchannel(5, 35, UEP, 4), None, Subchannel(100, 54, EEP_B, 2, route=1)])
        value = table.segment()
        self.assertEqual(ring_map.field("subchannel0_enable").get(value), 1)
        self.assertEqual(ring_map.field("subchannel0_size").get(value), 35)
        self.assertEqual(ring_map.field("subchannel2_route").get(value), 1)
        self.assertEqual(value >> ring_map.CONFIG_LOW, table.config_bits())
        self.assertEqual(Table.from_segment(value), table)
        status = Status(framing_errors=3, rs_corrected=9, vit_steps=0x12345678, table_error=True)
        readback = ring_segment(table, status, busy=True)
        self.assertEqual(Table.from_segment(readback), table)
        for name, expected in (("busy", 1), ("table_error", 1), ("framing_errors", 3), ("rs_corrected", 9),
                               ("vit_steps", 0x12345678), ("muted", 1), ("erased_cus", 0)):
            self.assertEqual(ring_map.field(name).get(readback), expected, name)

    def test_ring_map(self):
        self.assertEqual(ring_map.problems(ring_map.FIELDS), [])
        self.assertEqual(sum(field.width for field in ring_map.FIELDS), ring_map.SEGMENT_BITS)
        self.assertEqual(ring_map.CONFIG_BITS, 4 * 29)
        names = [f"subchannel{s}_{name}" for s in range(4) for name in SUBCHANNEL_FIELDS]
        self.assertEqual([field.name for field in ring_map.CONFIG_FIELDS], names)
        status = {field.name for field in ring_map.FIELDS if field.access == "read-only"} - {"busy"}
        self.assertEqual(status, set(vars(Status())))
        shifted = [field._replace(position=field.position + 1) if field.name == "muted" else field for field in ring_map.FIELDS]
        self.assertNotEqual(ring_map.problems(shifted), [])


if __name__ == "__main__":
    unittest.main()
