from dataclasses import dataclass, field

from model import aes, codes, frame, rs


@dataclass
class GemItem:
    port: int
    last: bool
    payload: bytes
    encrypt: bool = False
    hec_flips: int = 0  # 40-bit pattern XORed onto the sent header
    idle: bool = False
    pli: int = None  # sent PLI when it differs from the payload length


@dataclass
class Allocation:
    alloc_id: int
    flags: int = 0
    start: int = 0
    stop: int = 0
    crc_error: bool = False

    def record(self):
        value = (self.alloc_id << 44) | (self.flags << 32) | (self.start << 16) | self.stop
        return value.to_bytes(7, "big")


@dataclass
class Frame:
    superframe: int
    fec: bool = True
    fec_indication: int = None  # sent Ident bit 31 when it differs from the FEC used
    ploam: bytes = None  # 12 bytes before the CRC
    ploam_crc_error: bool = False
    plend_crc_errors: tuple = (False, False)
    allocations: list = field(default_factory=list)
    alen: int = 0
    items: list = field(default_factory=list)
    key: bytes = None
    psync_flips: int = 0  # 32-bit pattern on the sent PSync
    line_flips: list = field(default_factory=list)  # line bit indices of the frame
    symbol_errors: list = field(default_factory=list)  # (line byte, pattern) after FEC, before scrambling
    shift_before: int = 0  # junk bits inserted on the line ahead of this frame


DEFAULT_PLOAM = bytes([0x7E, 0x0B]) + bytes(10)


def partition_start(frame_spec):
    return frame.PCBD_FIXED + 8 * len(frame_spec.allocations) + 53 * frame_spec.alen


def partition_size(frame_spec):
    return frame.data_bytes(frame_spec.fec) - partition_start(frame_spec)


def build_data(frame_spec):
    size = frame.data_bytes(frame_spec.fec)
    data = bytearray(size)
    data[0:4] = codes.PSYNC.to_bytes(4, "big")
    indication = frame_spec.fec if frame_spec.fec_indication is None else frame_spec.fec_indication
    ident = (int(indication) << 31) | (frame_spec.superframe & 0x3FFFFFFF)
    data[4:8] = ident.to_bytes(4, "big")

    ploam = frame_spec.ploam if frame_spec.ploam is not None else DEFAULT_PLOAM
    crc = codes.crc8(ploam) ^ (0x5A if frame_spec.ploam_crc_error else 0)
    data[8:21] = ploam + bytes([crc])

    blen = len(frame_spec.allocations)
    plend = ((blen << 20) | (frame_spec.alen << 8)).to_bytes(4, "big")
    for copy, bad in enumerate(frame_spec.plend_crc_errors):
        crc = codes.crc8(plend[:3])
        field = bytearray(plend[:3])
        if bad:
            # Damage Blen as well, so that a receiver using this copy goes wrong.
            field[0] ^= 0x10 << copy
            assert codes.crc8(bytes(field)) != crc
        data[22 + 4 * copy:26 + 4 * copy] = bytes(field) + bytes([crc])

    for index, allocation in enumerate(frame_spec.allocations):
        record = allocation.record()
        crc = codes.crc8(record) ^ (0x24 if allocation.crc_error else 0)
        data[30 + 8 * index:38 + 8 * index] = record + bytes([crc])

    # GEM PARTITION
    position = partition_start(frame_spec)
    for item in frame_spec.items:
        if item.idle:
            header = codes.hec_encode(0, 0, 0)
            payload = b""
        else:
            pli = len(item.payload) if item.pli is None else item.pli
            header = codes.hec_encode(pli, item.port, int(item.last))
            payload = item.payload
            if item.encrypt:
                counter = aes.fragment_counter(frame_spec.superframe, (position + 5) // 4)
                payload = aes.apply(frame_spec.key, counter, payload)
        header ^= item.hec_flips
        end = position + 5 + len(payload)
        if end > size:
            raise ValueError("GEM items overflow the partition")
        data[position:position + 5] = header.to_bytes(5, "big")
        data[position + 5:end] = payload
        position = end
    idle = codes.hec_encode(0, 0, 0).to_bytes(5, "big")
    while size - position >= 5:
        data[position:position + 5] = idle
        position += 5
    return data


def encode_line(data, fec):
    if not fec:
        return bytes(data)
    line = bytearray()
    for start in range(0, len(data), frame.CODEWORD_DATA):
        line += rs.encode(data[start:start + frame.CODEWORD_DATA])
    assert len(line) == frame.FRAME_BYTES
    return bytes(line)


class Transmitter:
    def __init__(self):
        self.previous_tail = None
        self.bits = 0
        self.length = 0
        self.frame_starts = []

    def add(self, frame_spec):
        data = build_data(frame_spec)

        # BIP over the previous frame from byte 22 and this frame to byte 20
        parity = codes.bip8(data[0:21])
        if self.previous_tail is not None:
            parity ^= self.previous_tail
        data[21] = parity
        self.previous_tail = codes.bip8(data[22:])

        line = bytearray(encode_line(data, frame_spec.fec))
        for position, pattern in frame_spec.symbol_errors:
            line[position] ^= pattern
        line = bytearray(frame.scramble(bytes(line)))
        line[0:4] = (codes.PSYNC ^ frame_spec.psync_flips).to_bytes(4, "big")
        for bit in frame_spec.line_flips:
            line[bit // 8] ^= 0x80 >> (bit % 8)

        if frame_spec.shift_before:
            self.append_bits(0x5A5A5A5A & ((1 << frame_spec.shift_before) - 1), frame_spec.shift_before)
        self.frame_starts.append(self.length)
        self.append_bits(int.from_bytes(line, "big"), 8 * len(line))
        return line

    def append_bits(self, value, count):
        self.bits = (self.bits << count) | value
        self.length += count

    def words(self):
        # pad to a whole word with the start of the last frame, so a loop over the last frame stays aligned
        bits, length = self.bits, self.length
        pad = (-length) % 32
        if pad:
            first = self.bits >> (self.length - self.frame_starts[-1] - pad) & ((1 << pad) - 1)
            bits = (bits << pad) | first
            length += pad
        count = length // 32
        return [(bits >> (32 * (count - 1 - i))) & 0xFFFFFFFF for i in range(count)]
