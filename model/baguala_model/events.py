from typing import NamedTuple


class Word(NamedTuple):
    cif_start: bool
    cu_index: int
    data: int


class PendingTable(NamedTuple):
    table: object


class InputReset(NamedTuple):
    pass


class DecoderReset(NamedTuple):
    pass


class Overflow(NamedTuple):
    pass
