import csv
import pathlib
from typing import NamedTuple

MAP_FILE = pathlib.Path(__file__).resolve().parents[2] / "doc" / "ring_map.csv"
SEGMENT_BITS = 256
COLUMNS = ["field", "position", "width", "reset", "access", "meaning"]
ACCESS = ("read-write", "read-only")


class Field(NamedTuple):
    name: str
    position: int
    width: int
    reset: int
    access: str
    meaning: str

    @property
    def mask(self):
        return (1 << self.width) - 1

    def get(self, segment):
        return segment >> self.position & self.mask

    def put(self, value):
        return (value & self.mask) << self.position


def load(path=MAP_FILE):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if header != COLUMNS:
            raise ImportError(f"{path.name}: columns {header}, expected {COLUMNS}")
        fields = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise ImportError(f"{path.name} line {number}: {len(row)} columns")
            name, position, width, reset, access, meaning = row
            fields.append(Field(name, int(position), int(width), int(reset, 0), access, meaning))
    return fields


def problems(fields):
    found = []
    names = [field.name for field in fields]
    if len(set(names)) != len(names):
        found.append("a field name is used twice")

    # ring order is most significant bit first, with no gap and no overlap
    expected = SEGMENT_BITS
    for field in fields:
        if field.width < 1 or field.position + field.width != expected:
            found.append(f"{field.name} at {field.position} with width {field.width} does not end at bit {expected - 1}")
        expected = field.position
        if field.access not in ACCESS:
            found.append(f"{field.name}: access {field.access}")
        if field.reset >> field.width:
            found.append(f"{field.name}: reset value wider than the field")
    if expected != 0:
        found.append(f"the fields stop at bit {expected}, not 0")

    # the configuration is one block above the status
    access = [field.access for field in fields]
    if access != sorted(access, key=ACCESS.index):
        found.append("a read-only field lies above a read-write one")
    return found


FIELDS = load()
_problems = problems(FIELDS)
if _problems:
    raise ImportError(f"{MAP_FILE.name}: " + "; ".join(_problems))

BY_NAME = {field.name: field for field in FIELDS}
CONFIG_FIELDS = [field for field in FIELDS if field.access == "read-write"]
CONFIG_LOW = min(field.position for field in CONFIG_FIELDS)
CONFIG_BITS = SEGMENT_BITS - CONFIG_LOW


def field(name):
    return BY_NAME[name]
