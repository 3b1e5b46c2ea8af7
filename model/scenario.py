import random
from dataclasses import dataclass

from model import codes
from model import registers as reg
from model import transmitter as tx
from model.transmitter import Frame, GemItem


@dataclass
class UserFrame:
    port: int
    payload: bytes
    encrypt: bool = False
    expect: bool = True
    sent: int = 0


KEY_A = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
KEY_B = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")


class Scenario:
    def __init__(self, name, seed, superframe=0x1000):
        self.name = name
        self.random = random.Random(seed)
        self.frames = []
        self.pending = []
        self.config = []
        self.timeline = []
        self.intended = []
        self.superframe = superframe

    def payload(self, length):
        return bytes(self.random.getrandbits(8) for _ in range(length))

    def user(self, port, length, encrypt=False, expect=True):
        frame_data = UserFrame(port, self.payload(length), encrypt, expect)
        self.pending.append(frame_data)
        return frame_data

    def make(self, port, length, encrypt=False, expect=True):
        return UserFrame(port, self.payload(length), encrypt, expect)

    def position(self, spec):
        return tx.partition_size(spec) - self.space(spec) + tx.partition_start(spec)

    def idle_until(self, spec, data_byte):
        while self.position(spec) < data_byte and self.space(spec) >= 5:
            self.idle(spec)

    def pack_until(self, spec, data_byte):
        while self.pending:
            user = self.pending[0]
            if self.position(spec) + 5 + len(user.payload) - user.sent > data_byte:
                break
            self.place(spec, user)
            self.pending.pop(0)

    def hunt_safe(self, port, length, flips, last=True):
        """A user frame whose header carries flips and whose bytes hold no false header."""
        while True:
            user = self.make(port, length, expect=False)
            header = codes.hec_encode(length, port, int(last)) ^ flips
            idle = codes.hec_encode(0, 0, 0)
            stream = header.to_bytes(5, "big") + user.payload + idle.to_bytes(5, "big")
            clean = True
            for offset in range(1, 5 + length):
                window = int.from_bytes(stream[offset:offset + 5], "big") ^ codes.HEADER_MASK
                if codes.hec_syndrome(window) == 0:
                    clean = False
                    break
            if clean:
                return user

    def frame(self, fec=True, cut=True, allocations=(), key=KEY_A, fill=True, **options):
        spec = Frame(superframe=self.superframe, fec=fec, allocations=list(allocations), key=key, **options)
        self.superframe += 1
        self.frames.append(spec)
        if fill:
            self.pack(spec, cut)
        return spec

    def space(self, spec):
        used = sum(5 + len(item.payload) for item in spec.items)
        return tx.partition_size(spec) - used

    def place(self, spec, user, length=None, hec_flips=0):
        """Put the next fragment of user into spec; length None sends the rest."""
        remaining = len(user.payload) - user.sent
        if length is None or length >= remaining:
            length = remaining
        last = user.sent + length == len(user.payload)
        item = GemItem(user.port, last, user.payload[user.sent:user.sent + length], user.encrypt, hec_flips)
        user.sent += length
        spec.items.append(item)
        if last and user.expect:
            self.intended.append((user.port, user.payload))
        return item

    def prime(self, spec, ports):
        """One-byte frames that bring each Port-ID to a frame boundary; the block throws them away."""
        for port in ports:
            self.place(spec, self.make(port, 1, expect=False))

    def overrun(self, spec, port, extra):
        """A last fragment that fills the rest of the partition, with a PLI extra bytes longer."""
        length = self.space(spec) - 5
        assert 0 <= length and length + extra < 4096
        spec.items.append(GemItem(port, True, self.payload(length), pli=length + extra))

    def idle(self, spec, count=1):
        for _ in range(count):
            spec.items.append(GemItem(0, False, b"", idle=True))

    def pack(self, spec, cut=True):
        while self.pending:
            user = self.pending[0]
            space = self.space(spec)
            remaining = len(user.payload) - user.sent
            if 5 + remaining <= space:
                self.place(spec, user)
                self.pending.pop(0)
            elif cut and space >= 6:
                self.place(spec, user, space - 5)
                break
            else:
                break

    def lead(self, fec=True, shift=0):
        self.frame(fec=fec, fill=False, shift_before=shift)

    def tail(self, fec=True):
        self.frame(fec=fec, fill=False)

    def write(self, address, data):
        self.config.append((address, data))

    def at(self, cycle, kind, address=0, data=0, mask=0xFFFFFFFF):
        self.timeline.append([cycle, kind, address, data, mask])

    def words(self):
        transmitter = tx.Transmitter()
        for spec in self.frames:
            transmitter.add(spec)
        return transmitter.words()


def basic_config(scenario, ports, onu_id=0x21, keys=((0, KEY_A),), key_valid=1, allocs=()):
    scenario.write(reg.CTRL, reg.ctrl_value(True, onu_id))
    for slot, key in keys:
        for address, data in reg.key_writes(slot, key):
            scenario.write(address, data)
    scenario.write(reg.KEY_CTRL, key_valid)
    for index, alloc_id in enumerate(allocs):
        scenario.write(reg.ALLOC_ID + 4 * index, (1 << 31) | alloc_id)
    for address, data in reg.port_table_writes(ports):
        scenario.write(address, data)
