from dataclasses import dataclass

from . import ring_map

CUS_PER_CIF = 864
MAX_KEPT_CUS = 336
ROWS = 4

UEP = 0
EEP_A = 1
EEP_B = 2

SUBCHANNEL_FIELDS = ("enable", "start", "size", "form", "index", "route")

# puncturing vectors PI 1 to 24, first bit on the left (EN 300 401, clause 11.1.2)
PUNCTURING_VECTORS = [
    None,
    "1100 1000 1000 1000 1000 1000 1000 1000",
    "1100 1000 1000 1000 1100 1000 1000 1000",
    "1100 1000 1100 1000 1100 1000 1000 1000",
    "1100 1000 1100 1000 1100 1000 1100 1000",
    "1100 1100 1100 1000 1100 1000 1100 1000",
    "1100 1100 1100 1000 1100 1100 1100 1000",
    "1100 1100 1100 1100 1100 1100 1100 1000",
    "1100 1100 1100 1100 1100 1100 1100 1100",
    "1110 1100 1100 1100 1100 1100 1100 1100",
    "1110 1100 1100 1100 1110 1100 1100 1100",
    "1110 1100 1110 1100 1110 1100 1100 1100",
    "1110 1100 1110 1100 1110 1100 1110 1100",
    "1110 1110 1110 1100 1110 1100 1110 1100",
    "1110 1110 1110 1100 1110 1110 1110 1100",
    "1110 1110 1110 1110 1110 1110 1110 1100",
    "1110 1110 1110 1110 1110 1110 1110 1110",
    "1111 1110 1110 1110 1110 1110 1110 1110",
    "1111 1110 1110 1110 1111 1110 1110 1110",
    "1111 1110 1111 1110 1111 1110 1110 1110",
    "1111 1110 1111 1110 1111 1110 1111 1110",
    "1111 1111 1111 1110 1111 1110 1111 1110",
    "1111 1111 1111 1110 1111 1111 1111 1110",
    "1111 1111 1111 1111 1111 1111 1111 1110",
    "1111 1111 1111 1111 1111 1111 1111 1111",
]

TAIL_VECTOR = "1100 1100 1100 1100 1100 1100"

# UEP rows (EN 300 401, clause 11.3.1): kbit/s, level, size, L1..L4, PI1..PI4
UEP_ROWS = [
    (32, 5, 16, (3, 4, 17, 0), (5, 3, 2, 0)),
    (32, 4, 21, (3, 3, 18, 0), (11, 6, 5, 0)),
    (32, 3, 24, (3, 4, 14, 3), (15, 9, 6, 8)),
    (32, 2, 29, (3, 4, 14, 3), (22, 13, 8, 13)),
    (32, 1, 35, (3, 5, 13, 3), (24, 17, 12, 17)),
    (48, 5, 24, (4, 3, 26, 3), (5, 4, 2, 3)),
    (48, 4, 29, (3, 4, 26, 3), (9, 6, 4, 6)),
    (48, 3, 35, (3, 4, 26, 3), (15, 10, 6, 9)),
    (48, 2, 42, (3, 4, 26, 3), (24, 14, 8, 15)),
    (48, 1, 52, (3, 5, 25, 3), (24, 18, 13, 18)),
    (56, 5, 29, (6, 10, 23, 3), (5, 4, 2, 3)),
    (56, 4, 35, (6, 10, 23, 3), (9, 6, 4, 5)),
    (56, 3, 42, (6, 12, 21, 3), (16, 7, 6, 9)),
    (56, 2, 52, (6, 10, 23, 3), (23, 13, 8, 13)),
    (64, 5, 32, (6, 9, 31, 2), (5, 3, 2, 3)),
    (64, 4, 42, (6, 9, 33, 0), (11, 6, 5, 0)),
    (64, 3, 48, (6, 12, 27, 3), (16, 8, 6, 9)),
    (64, 2, 58, (6, 10, 29, 3), (23, 13, 8, 13)),
    (64, 1, 70, (6, 11, 28, 3), (24, 18, 12, 18)),
    (80, 5, 40, (6, 10, 41, 3), (6, 3, 2, 3)),
    (80, 4, 52, (6, 10, 41, 3), (11, 6, 5, 6)),
    (80, 3, 58, (6, 11, 40, 3), (16, 8, 6, 7)),
    (80, 2, 70, (6, 10, 41, 3), (23, 13, 8, 13)),
    (80, 1, 84, (6, 10, 41, 3), (24, 17, 12, 18)),
    (96, 5, 48, (7, 9, 53, 3), (5, 4, 2, 4)),
    (96, 4, 58, (7, 10, 52, 3), (9, 6, 4, 6)),
    (96, 3, 70, (6, 12, 51, 3), (16, 9, 6, 10)),
    (96, 2, 84, (6, 10, 53, 3), (22, 12, 9, 12)),
    (96, 1, 104, (6, 13, 50, 3), (24, 18, 13, 19)),
    (112, 5, 58, (14, 17, 50, 3), (5, 4, 2, 5)),
    (112, 4, 70, (11, 21, 49, 3), (9, 6, 4, 8)),
    (112, 3, 84, (11, 23, 47, 3), (16, 8, 6, 9)),
    (112, 2, 104, (11, 21, 49, 3), (23, 12, 9, 14)),
    (128, 5, 64, (12, 19, 62, 3), (5, 3, 2, 4)),
    (128, 4, 84, (11, 21, 61, 3), (11, 6, 5, 7)),
    (128, 3, 96, (11, 22, 60, 3), (16, 9, 6, 10)),
    (128, 2, 116, (11, 21, 61, 3), (22, 12, 9, 14)),
    (128, 1, 140, (11, 20, 62, 3), (24, 17, 13, 19)),
    (160, 5, 80, (11, 19, 87, 3), (5, 4, 2, 4)),
    (160, 4, 104, (11, 23, 83, 3), (11, 6, 5, 9)),
    (160, 3, 116, (11, 24, 82, 3), (16, 8, 6, 11)),
    (160, 2, 140, (11, 21, 85, 3), (22, 11, 9, 13)),
    (160, 1, 168, (11, 22, 84, 3), (24, 18, 12, 19)),
    (192, 5, 96, (11, 20, 110, 3), (6, 4, 2, 5)),
    (192, 4, 116, (11, 22, 108, 3), (10, 6, 4, 9)),
    (192, 3, 140, (11, 24, 106, 3), (16, 10, 6, 11)),
    (192, 2, 168, (11, 20, 110, 3), (22, 13, 9, 13)),
    (192, 1, 208, (11, 21, 109, 3), (24, 20, 13, 24)),
    (224, 5, 116, (12, 22, 131, 3), (8, 6, 2, 6)),
    (224, 4, 140, (12, 26, 127, 3), (12, 8, 4, 11)),
    (224, 3, 168, (11, 20, 134, 3), (16, 10, 7, 9)),
    (224, 2, 208, (11, 22, 132, 3), (24, 16, 10, 15)),
    (224, 1, 232, (11, 24, 130, 3), (24, 20, 12, 20)),
    (256, 5, 128, (11, 24, 154, 3), (6, 5, 2, 5)),
    (256, 4, 168, (11, 24, 154, 3), (12, 9, 5, 10)),
    (256, 3, 192, (11, 27, 151, 3), (16, 10, 7, 10)),
    (256, 2, 232, (11, 22, 156, 3), (24, 14, 10, 13)),
    (256, 1, 280, (11, 26, 152, 3), (24, 19, 14, 18)),
    (320, 5, 160, (11, 26, 200, 3), (8, 5, 2, 6)),
    (320, 4, 208, (11, 25, 201, 3), (13, 9, 5, 10)),
    (320, 2, 280, (11, 26, 200, 3), (24, 17, 9, 17)),
    (384, 5, 192, (11, 27, 247, 3), (8, 6, 2, 7)),
    (384, 3, 280, (11, 24, 250, 3), (16, 9, 7, 10)),
    (384, 1, 416, (12, 28, 245, 3), (24, 20, 14, 23)),
]

# EEP size steps in CUs for levels 1 to 4 (EN 300 401, clause 11.3.2)
EEP_A_STEPS = (12, 8, 6, 4)
EEP_B_STEPS = (27, 21, 18, 15)


def vector_bits(text):
    return [int(c) for c in text if c in "01"]


@dataclass(frozen=True)
class Profile:
    bitrate: int
    size: int
    blocks: tuple
    vectors: tuple

    @property
    def data_bits(self):
        return 24 * self.bitrate

    @property
    def steps(self):
        return self.data_bits + 6

    @property
    def frame_bits(self):
        return 64 * self.size

    @property
    def coded_bits(self):
        kept = sum(4 * count * (8 + pi) for count, pi in zip(self.blocks, self.vectors) if count)
        return kept + 12

    @property
    def padding(self):
        return self.frame_bits - self.coded_bits


def uep_profile(index):
    bitrate, _, size, blocks, vectors = UEP_ROWS[index]
    return Profile(bitrate, size, blocks, vectors)


def eep_profile(form, level, size):
    steps = EEP_A_STEPS if form == EEP_A else EEP_B_STEPS
    n = size // steps[level]
    if form == EEP_A:
        bitrate = 8 * n
        if level == 0:
            return Profile(bitrate, size, (6 * n - 3, 3), (24, 23))
        if level == 1:
            if n == 1:
                return Profile(bitrate, size, (5, 1), (13, 12))
            return Profile(bitrate, size, (2 * n - 3, 4 * n + 3), (14, 13))
        if level == 2:
            return Profile(bitrate, size, (6 * n - 3, 3), (8, 7))
        return Profile(bitrate, size, (4 * n - 3, 2 * n + 3), (3, 2))
    bitrate = 32 * n
    vectors = ((10, 9), (6, 5), (4, 3), (2, 1))[level]
    return Profile(bitrate, size, (24 * n - 3, 3), vectors)


@dataclass(frozen=True)
class Subchannel:
    start: int
    size: int
    form: int = UEP
    index: int = 0
    route: int = 0
    enable: bool = True

    def problems(self):
        found = []
        if self.size < 1:
            found.append("size below 1")
        if self.start + self.size > CUS_PER_CIF:
            found.append("ends beyond CU 863")
        if self.form == UEP:
            if self.index >= len(UEP_ROWS) or UEP_ROWS[self.index][2] != self.size:
                found.append("size does not suit the UEP row")
        elif self.form in (EEP_A, EEP_B):
            steps = EEP_A_STEPS if self.form == EEP_A else EEP_B_STEPS
            if self.index > 3:
                found.append("EEP index bits 6:3 not zero")
            elif self.size % steps[self.index]:
                found.append("size does not suit the EEP level")
        else:
            found.append("form above 2")
        return found

    @property
    def profile(self):
        if self.form == UEP:
            return uep_profile(self.index)
        return eep_profile(self.form, self.index & 3, self.size)

    @property
    def bitrate(self):
        return self.profile.bitrate

    @property
    def frame_bytes(self):
        return 3 * self.bitrate

    def values(self):
        return {"enable": int(self.enable), "start": self.start, "size": self.size, "form": self.form,
                "index": self.index, "route": self.route}

    def bits(self, s):
        """This row's configuration bits in row s of the ring segment."""
        return sum(ring_map.field(f"subchannel{s}_{name}").put(value) for name, value in self.values().items())

    @classmethod
    def from_bits(cls, segment, s):
        values = {name: ring_map.field(f"subchannel{s}_{name}").get(segment) for name in SUBCHANNEL_FIELDS}
        if not any(values.values()):
            return None
        values["enable"] = bool(values["enable"])
        return cls(**values)


class Table:
    def __init__(self, rows=()):
        rows = list(rows) + [None] * (ROWS - len(rows))
        if len(rows) != ROWS:
            raise ValueError("a table has four rows")
        self.rows = tuple(rows)

    def __eq__(self, other):
        return isinstance(other, Table) and self.rows == other.rows

    def __repr__(self):
        return f"Table({list(self.rows)!r})"

    def enabled(self):
        return [(s, row) for s, row in enumerate(self.rows) if row is not None and row.enable]

    def check(self):
        found = []
        enabled = self.enabled()
        for s, row in enabled:
            found += [f"row {s}: {text}" for text in row.problems()]
        ranges = sorted((row.start, row.start + row.size, s) for s, row in enabled)
        for (_, end, first), (start, _, second) in zip(ranges, ranges[1:]):
            if start < end:
                found.append(f"rows {first} and {second} overlap")
        if sum(row.size for _, row in enabled) > MAX_KEPT_CUS:
            found.append("more than 336 CUs")
        if sum(row.route for _, row in enabled) > 1:
            found.append("more than one row routed to the transport stream")
        return found

    def same_as(self, other):
        mine = {s: row.bits(s) for s, row in self.enabled()}
        theirs = {s: row.bits(s) for s, row in other.enabled()}
        return mine == theirs

    @property
    def total(self):
        return sum(row.size for _, row in self.enabled())

    def base(self, s):
        row = self.rows[s]
        return sum(other.size for _, other in self.enabled() if other.start < row.start)

    def in_start_order(self):
        return sorted(self.enabled(), key=lambda item: item[1].start)

    def segment(self):
        return sum(row.bits(s) for s, row in enumerate(self.rows) if row is not None)

    @classmethod
    def from_segment(cls, value):
        return cls([Subchannel.from_bits(value, s) for s in range(ROWS)])

    def config_bits(self):
        """The configuration part of the segment, as the testbench's control entries carry it."""
        return self.segment() >> ring_map.CONFIG_LOW


def ring_segment(table, status, busy=False):
    value = table.segment() | ring_map.field("busy").put(int(busy))
    for field in ring_map.FIELDS:
        if field.access == "read-only" and field.name != "busy":
            value |= field.put(int(getattr(status, field.name)))
    return value


def profile_problems():
    found = []
    for index, (bitrate, _, size, blocks, vectors) in enumerate(UEP_ROWS):
        profile = uep_profile(index)
        if 4 * sum(blocks) != 3 * bitrate:
            found.append(f"UEP row {index}: L1 + L2 + L3 + L4 is not 0.75 x {bitrate}")
        if profile.padding not in (0, 4, 8):
            found.append(f"UEP row {index}: {profile.padding} soft values of padding")
        if any(count and not 1 <= pi <= 24 for count, pi in zip(blocks, vectors)):
            found.append(f"UEP row {index}: vector out of range")
    for pi in range(1, 25):
        if sum(vector_bits(PUNCTURING_VECTORS[pi])) != 8 + pi:
            found.append(f"PI {pi} does not keep {8 + pi} bits")
    return found


_problems = profile_problems()
if _problems:
    raise ImportError("; ".join(_problems))
