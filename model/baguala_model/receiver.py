from collections import deque
from dataclasses import dataclass
from functools import lru_cache

import numpy as np

from . import ring_map, rs, viterbi
from .events import DecoderReset, InputReset, Overflow, PendingTable, Word
from .tables import CUS_PER_CIF, PUNCTURING_VECTORS, TAIL_VECTOR, Table, vector_bits

LAST_CU = CUS_PER_CIF - 1
REFILL_CIFS = 15
SYNC_BYTE = 0x47
SYNC_PERIOD = 204
SYNC_MISSES = 4
PACKETS_HELD = 11
WRAPPING = ("vit_steps", "vit_busy_cycles")


def bitrev4(value):
    return (value & 1) << 3 | (value & 2) << 1 | (value & 4) >> 1 | (value & 8) >> 3


def deinterleaver_delay(branch):
    return 15 - bitrev4(branch)


@dataclass
class Status:
    framing_errors: int = 0
    erased_cus: int = 0
    msc_overruns: int = 0
    rs_corrected: int = 0
    rs_uncorrectable: int = 0
    vit_steps: int = 0
    vit_busy_cycles: int = 0
    fifo_overflow: bool = False
    table_error: bool = False
    muted: bool = True

    def count(self, name, amount=1):
        field = ring_map.field(name)
        value = getattr(self, name) + amount
        if name in WRAPPING:
            value &= field.mask
        else:
            value = min(value, field.mask)
        setattr(self, name, value)


@dataclass
class Frame:
    cif: int
    subchannel: int
    route: int
    generation: int
    data: bytes


@lru_cache(maxsize=None)
def kept_mask(profile):
    """Mother-code bits that the profile sends, in step order b0..b3."""
    mask = []
    for count, pi in zip(profile.blocks, profile.vectors):
        if count:
            mask += vector_bits(PUNCTURING_VECTORS[pi]) * (4 * count)
    mask += vector_bits(TAIL_VECTOR)
    return np.array(mask, dtype=bool)


def depuncture(profile, soft):
    mask = kept_mask(profile)
    kept = int(mask.sum())
    mother = np.zeros(len(mask), dtype=np.int8)
    mother[mask] = soft[:kept]
    return mother.reshape(-1, 4)


def descramble(bits):
    register = 0x1FF
    out = []
    for bit in bits:
        prbs = (register >> 8 ^ register >> 4) & 1
        register = (register << 1 | prbs) & 0x1FF
        out.append(bit ^ prbs)
    return bytes(np.packbits(np.array(out, dtype=np.uint8)))


def unpack_words(words):
    data = np.array(words, dtype=np.uint32)
    lanes = (data[:, None] >> (4 * np.arange(8, dtype=np.uint32))) & 15
    return np.where(lanes >= 8, lanes.astype(np.int16) - 16, lanes.astype(np.int16)).astype(np.int8).reshape(-1)


class TimeDeinterleaver:
    def __init__(self, delay=deinterleaver_delay):
        self.delays = [delay(branch) for branch in range(16)]
        self.restart()

    def restart(self):
        self.history = [None] * 16
        self.cifs = 0

    @property
    def muted(self):
        return self.cifs < REFILL_CIFS

    def push(self, packed):
        self.history[self.cifs % 16] = packed
        out = None
        if not self.muted:
            out = np.empty_like(packed)
            for branch, delay in enumerate(self.delays):
                out[branch::16] = self.history[(self.cifs - delay) % 16][branch::16]
        self.cifs += 1
        return out


class ForneyDeinterleaver:
    def __init__(self):
        self.drop_lock()
        self.generation = None

    def drop_lock(self):
        self.locked = False
        self.recent = deque(maxlen=2 * SYNC_PERIOD)
        self.held = {}
        self.packet = bytearray()

    def push(self, data, generation):
        packets = []
        for byte in data:
            if generation != self.generation:
                self.generation = generation
                self.drop_lock()
            if self.locked:
                packet = self._locked_byte(byte)
                if packet is not None:
                    packets.append(packet)
            else:
                self._search_byte(byte)
        return packets

    def _search_byte(self, byte):
        sync = byte == SYNC_BYTE
        recent = self.recent
        if sync and len(recent) == 2 * SYNC_PERIOD and recent[0] and recent[SYNC_PERIOD]:
            self.drop_lock()
            self.locked = True
            self.received = 0
            self.misses = 0
            self._locked_byte(byte)
            return
        recent.append(sync)

    def _locked_byte(self, byte):
        j = self.received
        if j % SYNC_PERIOD == 0:
            if byte == SYNC_BYTE:
                self.misses = 0
            else:
                self.misses += 1
                if self.misses == SYNC_MISSES:
                    self.drop_lock()
                    return None
        self.received += 1

        branch = j % 12
        self.held[j + SYNC_PERIOD * (11 - branch)] = byte
        # output position j leaves as byte j enters
        out = self.held.pop(j, None)
        if j < SYNC_PERIOD * PACKETS_HELD:
            return None
        self.packet.append(out)
        if len(self.packet) == SYNC_PERIOD:
            packet = bytes(self.packet)
            self.packet = bytearray()
            return packet
        return None


class Receiver:
    def __init__(self, delay=deinterleaver_delay, keep_deinterleaved=False):
        self.delay = delay
        self.keep_deinterleaved = keep_deinterleaved
        self.msc = []
        self.ts = []
        self.frames = []
        self.deinterleaved = []
        self.cif = -1
        self.status = Status()
        self._reset_decoder()

    def _reset_decoder(self):
        self.status = Status(table_error=self.status.table_error)
        self.applied = Table()
        self.pending = None
        self.generation = 0
        self.tdi = TimeDeinterleaver(self.delay)
        self.forney = ForneyDeinterleaver()
        self._set_selection()
        self._waiting = True
        self._cif_open = False

    def run(self, events):
        for event in events:
            kind = type(event)
            if kind is Word:
                self._word(event)
            elif kind is PendingTable:
                self._offer(event.table)
            elif kind is InputReset:
                self._waiting = True
            elif kind is DecoderReset:
                self._reset_decoder()
            elif kind is Overflow:
                self.status.fifo_overflow = True
            else:
                raise TypeError(f"unknown event {event!r}")
        self.status.muted = self.tdi.muted
        return self

    def _offer(self, table):
        if table.check():
            self.status.table_error = True
            return
        self.status.table_error = False
        self.pending = table

    def _set_selection(self):
        self.packed = np.full(CUS_PER_CIF, -1, dtype=np.int32)
        for s, row in self.applied.enabled():
            base = self.applied.base(s)
            self.packed[row.start:row.start + row.size] = np.arange(base, base + row.size)
        self.total = self.applied.total
        self.groups = -(-self.total // 4)

    def _word(self, word):
        index = word.cu_index
        if self._waiting:
            if not word.cif_start or index > LAST_CU:
                return
            self._waiting = False
            self._start_cif(restart=True)
        elif index > LAST_CU:
            self.status.count("framing_errors")
            return
        elif word.cif_start or index < self._previous:
            if not word.cif_start:
                self.status.count("framing_errors")
            self._start_cif(restart=False)
        self._previous = index

        if index == self._open_cu:
            self._open_words += 1
            if self._open_words > 8:
                self.status.count("framing_errors")
                return
        else:
            self._open_cu = index
            self._open_words = 1
            self._open_data = []
        self._open_data.append(word.data)
        if self._open_words == 8:
            position = int(self.packed[index])
            if position >= 0 and not self._cif_done:
                self._cif_data[64 * position:64 * position + 64] = unpack_words(self._open_data)
                self._complete += 1
                if position == self.total - 1:
                    self._finish_cif()

    def _start_cif(self, restart):
        if self._cif_open:
            self._finish_cif()
        self.cif += 1
        if self.pending is not None:
            if not self.pending.same_as(self.applied):
                self.applied = self.pending
                self._set_selection()
                restart = True
            self.pending = None
        if restart:
            self.tdi.restart()
            self.generation = (self.generation + 1) % 4
        self._cif_open = True
        self._cif_done = False
        self._cif_data = np.zeros(256 * self.groups, dtype=np.int8)
        self._complete = 0
        self._open_cu = None
        self._previous = -1

    def _finish_cif(self):
        if self._cif_done:
            return
        self._cif_done = True
        if not self.groups:
            return
        self.status.count("erased_cus", self.total - self._complete)
        out = self.tdi.push(self._cif_data)
        self.status.muted = self.tdi.muted
        if out is None:
            return
        if self.keep_deinterleaved:
            self.deinterleaved.append((self.cif, out))
        for s, row in self.applied.in_start_order():
            self._decode_frame(s, row, out[64 * self.applied.base(s):])

    def _decode_frame(self, s, row, soft):
        profile = row.profile
        steps = depuncture(profile, soft)
        bits = viterbi.decode(steps)
        self.status.count("vit_steps", len(steps))
        data = descramble(bits)
        self.frames.append(Frame(self.cif, s, row.route, self.generation, data))
        if row.route == 0:
            self.msc.extend((s, byte) for byte in data)
            return
        for codeword in self.forney.push(data, self.generation):
            corrected, errors, failed = rs.decode(codeword)
            if failed:
                self.status.count("rs_uncorrectable")
            elif errors:
                self.status.count("rs_corrected")
            self.ts.append((corrected[:188], failed))
