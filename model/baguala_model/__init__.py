from . import ring_map
from .events import DecoderReset, InputReset, Overflow, PendingTable, Word
from .receiver import Frame, Receiver, Status
from .tables import EEP_A, EEP_B, UEP, Subchannel, Table, ring_segment
from .transmitter import Transmitter

__all__ = [
    "DecoderReset", "EEP_A", "EEP_B", "Frame", "InputReset", "Overflow", "PendingTable",
    "Receiver", "Status", "Subchannel", "Table", "Transmitter", "UEP", "Word", "ring_map", "ring_segment",
]
