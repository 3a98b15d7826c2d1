import numpy as np

from . import modes
from .crc import crc8

TS_PACKET_BYTES = 188
ISSY_BYTES = 3
UP_BYTES = TS_PACKET_BYTES + ISSY_BYTES
UPL = 8 * UP_BYTES
HEADER_BYTES = 10
SYNC_BYTE = 0x47
SYNCD_NONE = 0xFFFF
MATYPE1 = 0xD8


def ts_packet(stream, number, pid, seed=0):
    rng = np.random.default_rng([seed, stream, number])
    packet = bytearray(TS_PACKET_BYTES)
    packet[0] = SYNC_BYTE
    packet[1] = (pid >> 8) & 0x1F
    packet[2] = pid & 0xFF
    packet[3] = 0x10 | (number & 0xF)
    packet[4:8] = number.to_bytes(4, "big")
    packet[8:] = rng.integers(0, 256, TS_PACKET_BYTES - 8, dtype=np.uint8).tobytes()
    return bytes(packet)


def issy(iscr):
    value = (0b10 << 22) | (iscr & (modes.ISCR_MODULUS - 1))
    return value.to_bytes(3, "big")


def header(dfl, syncd, matype2=0):
    fields = bytes([MATYPE1, matype2 & 0xFF]) + UPL.to_bytes(2, "big") + dfl.to_bytes(2, "big") \
        + bytes([SYNC_BYTE]) + syncd.to_bytes(2, "big")
    return fields + bytes([crc8(fields)])


class ModeAdapter:
    def __init__(self, matype2=0):
        self.matype2 = matype2
        self.queue = bytearray()
        self.previous_crc = 0
        self.consumed = 0

    def add(self, packet, iscr):
        user_packet = bytearray(packet) + issy(iscr)
        user_packet[0] = self.previous_crc
        self.previous_crc = crc8(user_packet[1:])
        self.queue.extend(user_packet)

    def queued_bits(self):
        return 8 * len(self.queue)

    def frame(self, rate):
        k_bits = modes.info_bits(rate)
        take = min((k_bits - 8 * HEADER_BYTES) // 8, len(self.queue))
        offset = (-self.consumed) % UP_BYTES
        syncd = 8 * offset if offset < take else SYNCD_NONE
        data = bytes(self.queue[:take])
        del self.queue[:take]
        self.consumed += take
        frame = header(8 * take, syncd, self.matype2) + data
        return frame + bytes(k_bits // 8 - len(frame))


def frame_to_bits(frame):
    return np.unpackbits(np.frombuffer(bytes(frame), dtype=np.uint8))


def bits_to_frame(bits):
    return np.packbits(np.asarray(bits, dtype=np.uint8)).tobytes()


def bits_to_words(bits):
    # bit i of word g is information bit 64g + i
    bits = np.asarray(bits, dtype=np.uint64).reshape(-1, 64)
    weights = np.left_shift(np.uint64(1), np.arange(64, dtype=np.uint64))
    return [int(value) for value in (bits * weights).sum(axis=1, dtype=np.uint64)]


def words_to_bits(words):
    out = np.zeros(64 * len(words), dtype=np.uint8)
    for g, word in enumerate(words):
        for i in range(64):
            out[64 * g + i] = (word >> i) & 1
    return out


class Parser:
    def __init__(self):
        self.partial = None
        self.pending = None
        self.gap = False
        self.relock = False
        self.records = []
        self.header_crc = 0
        self.packet_crc = 0
        self.packets = 0

        # packets lost by the parser's own rule (bb_parser, Lost packets)
        self.lost = 0
        self.following = False
        self.phase = None

    def in_hand(self):
        return (self.pending is not None) + bool(self.partial)

    def lose(self):
        self.lost += self.in_hand()
        self.partial = None
        self.pending = None
        self.gap = True

    def flush(self):
        self.lost += self.in_hand()
        if self.partial is not None or self.pending is not None:
            self.gap = True
        self.partial = None
        self.pending = None
        self.relock = True
        self.following = False
        self.phase = None

    def lose_untrusted(self, rate):
        # a frame that is not ok or has an invalid header is taken to carry a full field
        if self.phase is None and self.following:
            self.phase = len(self.partial) if self.partial else UP_BYTES
        self.lose()
        self.following = False
        if self.phase is None:
            return
        self.phase += modes.info_bits(rate) // 8 - HEADER_BYTES
        while self.phase > UP_BYTES:
            self.lost += 1
            self.phase -= UP_BYTES

    def complete(self, user_packet):
        if self.pending is not None:
            if user_packet[0] == crc8(self.pending[1:]):
                self.emit(self.pending)
            else:
                self.packet_crc += 1
                self.gap = True
        self.pending = bytes(user_packet)

    def emit(self, user_packet):
        flags = (modes.FLAG_GAP if self.gap else 0) | (modes.FLAG_RELOCK if self.relock else 0)
        self.gap = False
        self.relock = False
        packet = bytes([SYNC_BYTE]) + user_packet[1:TS_PACKET_BYTES]
        words = [int.from_bytes(packet[4 * n:4 * n + 4], "big") for n in range(47)]
        words.append((flags << 24) | int.from_bytes(user_packet[TS_PACKET_BYTES:], "big"))
        self.records.append(words)
        self.packets += 1

    def frame(self, rate, ok, words, marked=False):
        # a frame after a lost block or frame never continues a packet
        if marked:
            self.lose()
            self.following = False
            self.phase = None
        if not ok:
            self.lose_untrusted(rate)
            return
        data = bits_to_frame(words_to_bits(words))
        k_bytes = modes.info_bits(rate) // 8
        head = data[:HEADER_BYTES]
        dfl = int.from_bytes(head[4:6], "big")
        syncd = int.from_bytes(head[7:9], "big")
        valid = crc8(head[:9]) == head[9] and dfl % 8 == 0 and dfl <= 8 * (k_bytes - HEADER_BYTES) \
            and (syncd == SYNCD_NONE or (syncd % 8 == 0 and syncd < dfl))
        if not valid:
            self.header_crc += 1
            self.lose_untrusted(rate)
            return
        self.phase = None
        field = data[HEADER_BYTES:HEADER_BYTES + dfl // 8]
        if syncd == SYNCD_NONE:
            if self.partial is not None:
                self.partial += field
                if len(self.partial) == UP_BYTES:
                    self.complete(self.partial)
                    self.partial = None
                elif len(self.partial) > UP_BYTES:
                    self.lose()
                    self.following = False
            return
        start = syncd // 8
        if self.partial is not None:
            if len(self.partial) + start == UP_BYTES:
                self.complete(self.partial + field[:start])
            else:
                self.lose()
        elif start:
            self.gap = True
        self.following = True
        position = start
        while position + UP_BYTES <= len(field):
            self.complete(field[position:position + UP_BYTES])
            position += UP_BYTES
        self.partial = bytearray(field[position:]) if position < len(field) else None

    def counts(self):
        return {"header_crc": self.header_crc, "packet_crc": self.packet_crc, "packet": self.packets}


def record_iscr(record):
    return record[47] & (modes.ISCR_MODULUS - 1)


def record_packet(record):
    return b"".join(word.to_bytes(4, "big") for word in record[:47])
