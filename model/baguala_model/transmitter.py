from collections import deque

import numpy as np

from . import gf256
from .events import Word
from .tables import CUS_PER_CIF, PUNCTURING_VECTORS, TAIL_VECTOR, vector_bits

TS_PACKET = 188
RS_CODEWORD = 204
SYNC_BYTE = 0x47


def bitrev4(value):
    return int(f"{value & 15:04b}"[::-1], 2)


def dispersal_sequence(length):
    # PRBS x^9 + x^5 + 1, all nine stages set to one at the first bit (EN 300 401, clause 10)
    stages = [1] * 9
    sequence = []
    for _ in range(length):
        bit = stages[8] ^ stages[4]
        sequence.append(bit)
        stages = [bit] + stages[:8]
    return sequence


def bytes_to_bits(data):
    return np.unpackbits(np.frombuffer(bytes(data), dtype=np.uint8))


def convolutional_encode(bits):
    # K=7 mother code of rate 1/4, octal 133 171 145 133 (EN 300 401, clause 11.1.1)
    data = np.concatenate([np.asarray(bits, dtype=np.uint8), np.zeros(6, dtype=np.uint8)])
    padded = np.concatenate([np.zeros(6, dtype=np.uint8), data])
    count = len(data)

    def delayed(k):
        return padded[6 - k:6 - k + count]

    x0 = delayed(0) ^ delayed(2) ^ delayed(3) ^ delayed(5) ^ delayed(6)
    x1 = delayed(0) ^ delayed(1) ^ delayed(2) ^ delayed(3) ^ delayed(6)
    x2 = delayed(0) ^ delayed(1) ^ delayed(4) ^ delayed(6)
    return np.stack([x0, x1, x2, x0], axis=1).reshape(-1)


def puncture(mother, profile):
    # L blocks of 128 bits per vector, each as four sub-blocks of 32, then the 24 tail bits
    pieces = []
    position = 0
    for count, pi in zip(profile.blocks, profile.vectors):
        if not count:
            continue
        vector = np.array(vector_bits(PUNCTURING_VECTORS[pi]), dtype=bool)
        sub_blocks = mother[position:position + 128 * count].reshape(4 * count, 32)
        pieces.append(sub_blocks[:, vector].reshape(-1))
        position += 128 * count
    tail = np.array(vector_bits(TAIL_VECTOR), dtype=bool)
    pieces.append(mother[position:position + 24][tail])
    position += 24
    if position != len(mother):
        raise ValueError("profile does not cover the mother code")
    kept = np.concatenate(pieces)

    # padding bits are sent as 0 and carry nothing
    padding = profile.frame_bits - len(kept)
    if padding < 0:
        raise ValueError("profile overflows the subchannel")
    return np.concatenate([kept, np.zeros(padding, dtype=np.uint8)]).astype(np.uint8)


def encode_frame(profile, payload):
    if len(payload) * 8 != profile.data_bits:
        raise ValueError(f"frame needs {profile.data_bits // 8} bytes, got {len(payload)}")
    scrambled = bytes_to_bits(payload) ^ np.array(dispersal_sequence(profile.data_bits), dtype=np.uint8)
    return puncture(convolutional_encode(scrambled), profile)


class TimeInterleaver:
    """Sends bit i of logical frame f in CIF f + bitrev4(i mod 16) (EN 300 401, clause 12)."""

    def __init__(self, frame_bits):
        self.frame_bits = frame_bits
        self.frames = deque([np.zeros(frame_bits, dtype=np.uint8)] * 16, maxlen=16)

    def push(self, frame):
        self.frames.append(np.asarray(frame, dtype=np.uint8))
        out = np.empty(self.frame_bits, dtype=np.uint8)
        for branch in range(16):
            # frames[-1] is the newest, frames[-1 - k] was pushed k CIFs ago
            out[branch::16] = self.frames[-1 - bitrev4(branch)][branch::16]
        return out


def rs_generator():
    # g(x) = (x + a^0)(x + a^1)...(x + a^15), highest power first
    generator = [1]
    for power in range(16):
        root = gf256.alpha(power)
        product = generator + [0]
        for k in range(len(generator)):
            product[k + 1] ^= gf256.mul(generator[k], root)
        generator = product
    return generator


RS_GENERATOR = rs_generator()


def rs_encode(packet):
    # RS(255,239) with 51 zero bytes in front, dropped again after encoding (EN 300 744, clause 4.3.2)
    if len(packet) != TS_PACKET:
        raise ValueError("a transport stream packet has 188 bytes")
    message = [0] * 51 + list(packet)
    remainder = [0] * 16
    for byte in message:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for k in range(16):
                remainder[k] ^= gf256.mul(feedback, RS_GENERATOR[k + 1])
    return bytes(packet) + bytes(remainder)


class ForneyInterleaver:
    """I = 12 branches, branch j a FIFO of 17 j bytes, sync bytes on branch 0 (EN 300 744, clause 4.3.2)."""

    def __init__(self):
        self.branches = [deque([0] * (17 * j)) for j in range(12)]
        self.switch = 0

    def push(self, data):
        out = bytearray()
        for byte in data:
            fifo = self.branches[self.switch]
            if fifo:
                fifo.append(byte)
                out.append(fifo.popleft())
            else:
                out.append(byte)
            self.switch = (self.switch + 1) % 12
        return bytes(out)


class Transmitter:
    def __init__(self, table, seed=0):
        problems = table.check()
        if problems:
            raise ValueError("; ".join(problems))
        self.table = table
        self.rng = np.random.default_rng(seed)
        self.rows = table.enabled()
        self.frames = {s: [] for s, _ in self.rows}
        self.coded = {s: [] for s, _ in self.rows}
        self.packets = []
        self.cifs_sent = 0
        self._interleavers = {s: TimeInterleaver(row.profile.frame_bits) for s, row in self.rows}
        self._forney = ForneyInterleaver()
        self._ts_stream = bytearray()
        self._ts_queue = deque()

        mask = np.zeros((CUS_PER_CIF, 64), dtype=bool)
        for _, row in self.rows:
            mask[row.start:row.start + row.size] = True
        self._mask = mask
        self._cus = [cu for cu in range(CUS_PER_CIF) if mask[cu, 0]]

    def random_packet(self):
        return bytes([SYNC_BYTE]) + self.rng.integers(0, 256, TS_PACKET - 1, dtype=np.uint8).tobytes()

    def _ts_frame(self, length):
        while len(self._ts_stream) < length:
            packet = self._ts_queue.popleft() if self._ts_queue else self.random_packet()
            self.packets.append(bytes(packet))
            self._ts_stream += self._forney.push(rs_encode(packet))
        frame = bytes(self._ts_stream[:length])
        del self._ts_stream[:length]
        return frame

    def run(self, count, payloads=None):
        payloads = payloads or {}
        for s, row in self.rows:
            if row.route and s in payloads:
                self._ts_queue.extend(payloads[s])
        cifs = []
        for k in range(count):
            cif = np.zeros((CUS_PER_CIF, 64), dtype=np.uint8)
            for s, row in self.rows:
                if row.route:
                    data = self._ts_frame(row.frame_bytes)
                elif s in payloads and k < len(payloads[s]):
                    data = bytes(payloads[s][k])
                else:
                    data = self.rng.integers(0, 256, row.frame_bytes, dtype=np.uint8).tobytes()
                self.frames[s].append(data)
                coded = encode_frame(row.profile, data)
                self.coded[s].append(coded)
                sent = self._interleavers[s].push(coded)
                cif[row.start:row.start + row.size] = sent.reshape(row.size, 64)
            cifs.append(cif)
            self.cifs_sent += 1
        return cifs

    def soft(self, bits, amplitude=7, noise=0.0, erasure_rate=0.0, flips=0, rng=None):
        rng = rng if rng is not None else self.rng
        values = np.where(bits != 0, -float(amplitude), float(amplitude))
        if noise:
            values = values + rng.normal(0.0, noise, values.shape)
        values = np.clip(np.rint(values), -8, 7).astype(np.int8)

        inside = np.flatnonzero(self._mask)
        flat = values.reshape(-1)
        if flips:
            chosen = rng.choice(inside, size=flips, replace=False)
            flat[chosen] = np.clip(-flat[chosen].astype(np.int16), -8, 7).astype(np.int8)
        if erasure_rate:
            chosen = inside[rng.random(len(inside)) < erasure_rate]
            flat[chosen] = 0
        return values

    def words(self, soft_cifs, all_cus=False):
        cus = list(range(CUS_PER_CIF)) if all_cus else self._cus
        shifts = (4 * np.arange(8)).astype(np.uint32)
        events = []
        for soft in soft_cifs:
            lanes = (np.asarray(soft)[cus].astype(np.int16) & 15).astype(np.uint32)
            data = (lanes.reshape(len(cus), 8, 8) << shifts).sum(axis=2, dtype=np.uint32)
            first = True
            for row, cu in enumerate(cus):
                for value in data[row].tolist():
                    events.append(Word(first, cu, value))
                    first = False
        return events
