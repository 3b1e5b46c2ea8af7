import os
import sys

from model import frame, receiver
from model import registers as reg
from model import transmitter as tx
from model.scenario import KEY_A, KEY_B, Scenario, basic_config
from model.transmitter import Allocation, GemItem

W = 9720  # words a frame
OUTPUT = os.path.join("tests", "cases")
KEY_C = bytes.fromhex("f0e1d2c3b4a5968778695a4b3c2d1e0f")
ONU = 0x21


def ploam(onu_id, message_id, data=b"", fill=b"\0"):
    return bytes([onu_id, message_id]) + data.ljust(10, fill)


def key_switch(onu_id, superframe):
    return ploam(onu_id, 0x13, superframe.to_bytes(4, "big"))


def symbol_errors(scenario, codeword, count, low=0):
    start = codeword * 255
    end = min(start + 255, W * 4)
    positions = scenario.random.sample(range(max(start, low), end), count)
    return [(position, scenario.random.randrange(1, 256)) for position in positions]


def flips(scenario, bits):
    value = 0
    for bit in scenario.random.sample(range(40), bits):
        value |= 1 << bit
    return value


# RUNS

def workload():
    s = Scenario("workload", 101)
    ports = {port: (True, True) for port in range(4096)}
    basic_config(s, ports, ONU)
    lengths = [1, 17, 33] * 12 + [2, 3, 4, 5, 6, 7, 8, 15, 16, 31, 32, 48, 64, 4095, 4094, 4093, 4092]
    while sum(lengths) < 3 * 36000:
        lengths.append(s.random.choice([s.random.randint(1, 64), s.random.randint(65, 1500), s.random.randint(1500, 4095)]))
    s.random.shuffle(lengths)
    for length in lengths:
        s.user(s.random.randrange(1, 4096), length, encrypt=True)
    s.lead()
    spec = s.frame(fill=False)
    s.prime(spec, sorted({user.port for user in s.pending}))
    s.pack(spec)
    s.frame()
    s.frame(cut=False)
    s.pending.clear()
    s.tail()
    return s


def fec():
    s = Scenario("fec", 102)
    basic_config(s, {0x040: (True, True), 0x041: (True, False), 0x042: (True, True)}, ONU)

    def traffic(count):
        for _ in range(count):
            s.user(s.random.choice([0x040, 0x041, 0x042]), s.random.randint(1, 4095), encrypt=None)
        for user in s.pending:
            user.encrypt = user.port != 0x041

    s.lead(shift=5)
    traffic(12)
    s.frame(symbol_errors=symbol_errors(s, 0, 8, 4) + symbol_errors(s, 151, 8) + symbol_errors(s, 152, 8))
    traffic(12)
    s.frame(symbol_errors=symbol_errors(s, 0, 7, 5), line_flips=[32])
    traffic(12)
    spec = s.frame(symbol_errors=[(239 + i, 0x11 * (i + 1) & 0xFF or 1) for i in range(9)])
    spec.symbol_errors += [(10 * 255 + 239 + i, 0x3C) for i in range(9)]
    spec.symbol_errors += [(100 * 255 + 239 + i, 0xA5) for i in range(12)]
    traffic(12)
    s.frame(fec=False)
    traffic(12)
    s.frame(symbol_errors=symbol_errors(s, 0, 8, 4) + symbol_errors(s, 152, 8))
    traffic(12)
    s.frame(fec=False, cut=False)
    traffic(10)
    s.frame(symbol_errors=symbol_errors(s, 0, 5, 4) + symbol_errors(s, 152, 8), cut=False)
    s.pending.clear()
    s.tail()
    return s


def hec():
    s = Scenario("hec", 103)
    basic_config(s, {0x123: (True, False), 0x124: (True, True), 0xABC: (True, False)}, ONU)
    s.lead(shift=11)
    spec = s.frame(fill=False)
    for lane in range(4):
        for bits in (1, 2, 1, 2):
            while s.position(spec) % 4 != lane:
                s.idle(spec)
            user = s.make(s.random.choice([0x123, 0x124]), s.random.randint(1, 300))
            user.encrypt = user.port == 0x124
            s.place(spec, user, hec_flips=flips(s, bits))
    for lane in range(4):
        while s.position(spec) % 4 != lane:
            s.idle(spec)
        pattern = flips(s, 3)
        bad = s.hunt_safe(0xABC, s.random.randint(20, 60), pattern)
        s.place(spec, bad, hec_flips=pattern)
        s.idle(spec, 3)
        for _ in range(3):
            user = s.make(0x123, s.random.randint(1, 200))
            s.place(spec, user)
    spec = s.frame(fill=False)
    while s.space(spec) >= 5:
        item = GemItem(0, False, b"", idle=True, hec_flips=flips(s, s.random.choice((1, 2))))
        spec.items.append(item)
    s.tail()
    return s


def sync():
    s = Scenario("sync", 104)
    basic_config(s, {0x200: (True, True), 0x201: (True, False)}, ONU)

    def traffic(count):
        for _ in range(count):
            port = s.random.choice([0x200, 0x201])
            s.user(port, s.random.randint(1, 3000), encrypt=port == 0x200)

    s.lead(shift=31)
    s.frame(fill=False, psync_flips=0x00010000)
    s.frame(fill=False)
    traffic(20)
    s.frame()
    traffic(20)
    s.frame(cut=False, psync_flips=0x80000001)
    s.pending.clear()
    s.frame(fill=False, shift_before=13)
    for _ in range(3):
        s.frame(fill=False)
    s.frame(fill=False, psync_flips=0x0000FF00)
    s.frame(fill=False)
    traffic(16)
    s.frame(cut=False)
    s.pending.clear()

    # line dark after a loss: five missed PSyncs, three frames without one, then FEC back in step
    for missed in range(8):
        errors = symbol_errors(s, 2, 8, 4) + symbol_errors(s, 100, 3)
        if missed < 3:
            traffic(8)
            s.frame(cut=False, psync_flips=0x00FF0000, symbol_errors=errors)
            s.pending.clear()
        else:
            s.frame(fill=False, psync_flips=0x00FF0000, symbol_errors=errors)
    s.frame(fill=False)
    s.frame(fill=False)
    traffic(16)
    s.frame(cut=False, symbol_errors=symbol_errors(s, 0, 8, 4) + symbol_errors(s, 152, 7))
    s.pending.clear()
    s.tail()
    return s


def pcbd():
    s = Scenario("pcbd", 105)
    allocs = [0x100 + 7 * i for i in range(16)]
    basic_config(s, {0x300: (True, False), 0x301: (True, True)}, ONU, allocs=allocs)

    def traffic(count):
        for _ in range(count):
            port = s.random.choice([0x300, 0x301])
            s.user(port, s.random.randint(1, 2000), encrypt=port == 0x301)

    every = [Allocation(a, s.random.getrandbits(12), s.random.getrandbits(16), s.random.getrandbits(16)) for a in allocs]
    others = [Allocation(0x800 + i, 1, 2, 3) for i in range(3)]
    bad = [Allocation(allocs[3], 5, 6, 7, crc_error=True), Allocation(0x999, 5, 6, 7, crc_error=True)]
    # Stored messages are padded with ones, since those of the other cases leave the low data bytes zero
    messages = [
        dict(ploam=ploam(ONU, 0x01, b"own-1", b"\xff")),
        dict(ploam=ploam(0xFF, 0x02, b"bcast-1", b"\xff")),
        dict(ploam=ploam(ONU, 0x03, b"crc-bad"), ploam_crc_error=True),
        dict(ploam=key_switch(0x22, 0x1003)),
        dict(ploam=ploam(ONU, 0x04, b"own-2", b"\xff"), plend_crc_errors=(True, False)),
        dict(ploam=ploam(ONU, 0x05, b"own-3", b"\xff"), plend_crc_errors=(False, True)),
        dict(ploam=ploam(ONU, 0x06, b"own-4", b"\xff"), plend_crc_errors=(True, True)),
        dict(ploam=ploam(ONU, 0x07, b"own-5", b"\xff")),
        dict(ploam=ploam(0xFF, 0x08, b"bcast-2", b"\xff")),
        dict(ploam=ploam(ONU, 0x09, b"own-6", b"\xff")),
        dict(ploam=ploam(ONU, 0x0A, b"own-7", b"\xff")),
    ]
    s.lead(shift=17)
    for index, options in enumerate(messages):
        allocations = []
        if index % 3 == 0:
            allocations = every + others
        elif index % 3 == 1:
            allocations = others[:1] + every[5:9] + bad
        if options.get("plend_crc_errors") == (True, True):
            s.frame(allocations=allocations, fill=False, **options)
            continue
        traffic(6)
        s.frame(allocations=allocations, cut=False, **options)
    s.tail()
    return s


def keyswitch():
    s = Scenario("keyswitch", 106, superframe=0x3FFFFFF0)
    basic_config(s, {0x400: (True, True), 0x401: (True, False), 0x402: (True, True)}, ONU,
                 keys=((0, KEY_A), (1, KEY_B)), key_valid=3)

    def traffic(count, ports=(0x400, 0x401, 0x402)):
        for _ in range(count):
            port = s.random.choice(ports)
            s.user(port, s.random.randint(1, 1500), encrypt=port != 0x401)

    s.lead(shift=23)
    traffic(12)
    first = s.frame(ploam=key_switch(ONU, s.superframe + 2), key=KEY_A)
    traffic(12)
    s.frame(key=KEY_A)
    traffic(12)
    s.frame(key=KEY_B, cut=False)
    s.pending.clear()

    # slot 1 rewritten while in use, valid again only in the next frame but one
    spec = s.frame(key=KEY_B, fill=False)
    traffic(8)
    s.pack_until(spec, 12000)
    traffic(30, ports=(0x401,))
    s.pack(spec, cut=False)
    s.pending.clear()
    start = W * len(s.frames[:-1])
    for address, data in reg.key_writes(1, KEY_C):
        s.at(start + 7000, reg.WRITE, address, data)
    s.at(start + 7000, reg.READ, reg.KEY_CTRL, 1, 3)

    spec = s.frame(key=KEY_C, fill=False)
    for _ in range(10):
        port = s.random.choice((0x400, 0x401))
        s.user(port, s.random.randint(1, 1500), encrypt=port == 0x400, expect=port == 0x401)
    s.pack(spec, cut=False)
    s.pending.clear()
    s.at(start + W + 7000, reg.WRITE, reg.KEY_CTRL, 3)
    traffic(12)
    s.frame(key=KEY_C, cut=False)
    s.pending.clear()
    s.at(W * 2 + 7000, reg.READ, reg.STATUS, 0x40, 0x60)
    s.at(W * 2 + 7000, reg.READ, reg.KEY_SWITCH_SFC, first.superframe + 2)
    s.at(W * 4 + 7000, reg.READ, reg.STATUS, 0x20, 0x60)
    s.tail()
    return s


def pool():
    s = Scenario("pool", 107)
    ports = [0x500 + i for i in range(32)]
    big = [0x600, 0x601, 0x602, 0x603]
    lost_port = 0x700
    basic_config(s, {p: (True, False) for p in ports + big + [lost_port, lost_port + 1]}, ONU)
    s.lead(shift=29)

    # context exhaustion, each dropped fragment followed in the next word by a continuation
    spec = s.frame(fill=False)
    s.prime(spec, ports + big + [lost_port, lost_port + 1])
    heads = [s.make(port, 200) for port in ports]
    for user in heads[16:]:
        user.expect = False
    for user in heads[:16]:
        s.place(spec, user, 100)
    for pair in range(16):
        while s.position(spec) % 4 != 3 * (pair % 2):
            s.idle(spec)
        s.place(spec, heads[16 + pair], 1)
        s.place(spec, heads[pair], 1)
    spec = s.frame(fill=False)
    for user in heads:
        s.place(spec, user)

    # lost continuation, with a second open frame of more than 64 pages freed after the first
    spec = s.frame(fill=False)
    lost = s.make(lost_port, 3000, expect=False)
    other = s.make(lost_port + 1, 6000, expect=False)
    s.place(spec, other, 4000)
    s.place(spec, other, 1000)
    s.idle_until(spec, 36432 - 1010)
    s.place(spec, lost, s.space(spec) - 5)
    spec = s.frame(fill=False)
    pattern = flips(s, 3)
    middle_length = 40
    probe = s.hunt_safe(lost_port, middle_length, pattern, last=False)
    lost.payload = lost.payload[:lost.sent] + probe.payload + lost.payload[lost.sent + middle_length:]
    s.place(spec, lost, middle_length, hec_flips=pattern)
    s.idle(spec, 3)
    s.place(spec, lost)
    s.place(spec, other)
    s.place(spec, s.make(lost_port, 777))
    s.place(spec, s.make(lost_port + 1, 555))
    s.prime(spec, big)

    # pool exhaustion under a full stall, which also shows any page that the drops above failed to free
    s.at(W * 5 - 1500, reg.TREADY, data=0)
    spec = s.frame(fill=False)
    for port in big[:3]:
        s.place(spec, s.make(port, 4095))
    dropped = s.make(big[3], 1500, expect=False)
    s.place(spec, dropped, 1000)
    spec = s.frame(fill=False)
    s.place(spec, dropped)
    s.at(W * 6 + 3000, reg.TREADY, data=0x0F0F0F0F)
    s.at(W * 7 - 200, reg.TREADY, data=0xFFFFFFFF)
    s.tail()
    return s


def reset_core():
    s = Scenario("reset_core", 108)
    basic_config(s, {0x0F0: (True, True), 0x0F1: (True, False)}, ONU, allocs=[0x55])

    def traffic(count):
        for _ in range(count):
            port = s.random.choice([0x0F0, 0x0F1])
            s.user(port, s.random.randint(1, 2500), encrypt=port == 0x0F0)

    s.lead(shift=2)
    traffic(20)
    s.frame(allocations=[Allocation(0x55, 1, 100, 200)], ploam=ploam(ONU, 0x31, b"before"))
    traffic(20)
    s.frame(allocations=[Allocation(0x55, 1, 300, 400)], cut=False)
    s.pending.clear()
    s.at(W * 2 + 5000, reg.RESET_CORE, data=4)
    s.at(W * 3 + 5000, reg.READ, reg.STATUS, 0x11, 0x13)
    s.at(W * 3 + 5000, reg.READ, reg.COUNTER, 0)
    s.frame(fill=False, ploam=ploam(ONU, 0x32, b"lost"))
    traffic(20)
    s.frame(allocations=[Allocation(0x55, 1, 500, 600)], ploam=ploam(ONU, 0x33, b"after"))
    traffic(20)
    s.frame(cut=False)
    s.pending.clear()

    # second core reset among one-byte encrypted fragments of a frame whose key slot is not valid
    s.at(W * 6 - 1200, reg.WRITE, reg.KEY_CTRL, 0)
    s.at(W * 6 + 5000, reg.RESET_CORE, data=4)
    s.at(W * 7 + 5000, reg.WRITE, reg.KEY_CTRL, 1)
    spec = s.frame(fill=False)
    while s.space(spec) >= 6:
        s.place(spec, s.make(0x0F0, 1, encrypt=True, expect=False))
    s.frame(fill=False)
    traffic(20)
    s.frame(cut=False, ploam=ploam(ONU, 0x34, b"after-2"))
    s.pending.clear()
    s.tail()
    return s


def reset_cfg():
    s = Scenario("reset_cfg", 109)
    ports = {0x0E0: (True, True), 0x0E1: (True, False), 0x0E2: (False, False)}
    basic_config(s, ports, ONU, keys=((0, KEY_A),), allocs=[0x66])
    config = list(s.config)

    def traffic(count):
        for _ in range(count):
            port = s.random.choice([0x0E0, 0x0E1])
            s.user(port, s.random.randint(1, 2500), encrypt=port == 0x0E0)

    s.lead(shift=8)
    traffic(20)
    s.frame(allocations=[Allocation(0x66, 1, 100, 200)], ploam=ploam(ONU, 0x41, b"before"))
    spec = s.frame(allocations=[Allocation(0x66, 1, 300, 400)], fill=False)
    traffic(30)
    s.pack_until(spec, 9000)
    s.pending.clear()
    s.idle_until(spec, 22000)
    traffic(20)
    s.pack(spec, cut=False)
    s.pending.clear()
    cycle = W * 2 + 4000
    s.at(cycle, reg.RESET_CFG, data=4)
    s.at(cycle, reg.READ, reg.CTRL, 0)
    s.at(cycle, reg.READ, reg.ALLOC_ID, 0)
    s.at(cycle, reg.READ, reg.KEY_CTRL, 0)
    for address, data in config:
        if address != reg.TABLE_CMD:
            s.at(cycle, reg.WRITE, address, data)
    s.at(cycle, reg.READ, reg.CTRL, reg.ctrl_value(True, ONU))
    traffic(20)
    s.frame(allocations=[Allocation(0x66, 1, 500, 600)], ploam=ploam(ONU, 0x42, b"after"), cut=False)
    s.pending.clear()
    s.tail()
    return s


def axi():
    s = Scenario("axi", 110)
    basic_config(s, {0x010: (True, True), 0x011: (True, False), 0x3FF: (True, True)}, ONU, allocs=[0x77, 0x78])

    def traffic(count):
        for _ in range(count):
            port = s.random.choice([0x010, 0x011, 0x3FF])
            s.user(port, s.random.randint(1, 2000), encrypt=port != 0x011)

    s.lead(shift=14)
    traffic(15)
    s.frame(allocations=[Allocation(0x77, 2, 10, 20), Allocation(0x79, 2, 10, 20)], ploam=ploam(ONU, 0x51, b"first"))
    traffic(15)
    s.frame(allocations=[Allocation(0x78, 2, 30, 40)], ploam=ploam(0xFF, 0x52, b"second"))
    traffic(15)
    s.frame(ploam=ploam(ONU, 0x53, b"third"), cut=False)
    s.pending.clear()
    cycle = W * 2 + 6000
    s.at(cycle, reg.READ, 0x000, reg.ID_VALUE)
    s.at(cycle, reg.READ, reg.STATUS, 0x1A, 0x1F)
    s.at(cycle, reg.READ, reg.PLOAM_STATUS, None)
    s.at(cycle, reg.READ, reg.PLOAM_DATA, None)
    s.at(cycle, reg.READ, reg.PLOAM_STATUS, None)
    s.at(cycle, reg.READ, reg.PLOAM_DATA, None)
    s.at(cycle, reg.READ, reg.PLOAM_DATA, None)
    s.at(cycle, reg.READ, reg.PLOAM_STATUS, None)
    s.at(cycle, reg.WRITE, *reg.table_read(0x010 // 4))
    s.at(cycle, reg.READ, reg.TABLE_STATUS, None)
    s.at(W * 3 + 6000, reg.READ, reg.COUNTER + 4 * reg.FRAMES, None)
    s.at(W * 3 + 6000, reg.READ, reg.COUNTER + 4 * reg.GEM_DELIVERED, None)
    s.at(cycle, reg.READ_SLVERR, 0x018)
    s.tail()
    return s


def random_mix(name, seed, frames, shift):
    s = Scenario(name, seed)
    ports = {}
    for _ in range(24):
        ports[s.random.randrange(1, 4096)] = (True, s.random.random() < 0.6)
    ports[s.random.randrange(1, 4096)] = (False, False)
    allocs = [s.random.randrange(4096) for _ in range(4)]
    basic_config(s, ports, ONU, allocs=allocs)
    port_list = sorted(ports)
    s.lead(shift=shift)
    fec_on = True
    for index in range(frames):
        for _ in range(s.random.randint(10, 40)):
            port = s.random.choice(port_list)
            accept, encrypt = ports[port]
            s.user(port, s.random.choice([s.random.randint(1, 64), s.random.randint(1, 4095)]), encrypt=encrypt, expect=accept)
        allocations = [Allocation(s.random.choice(allocs + [0x800]), s.random.getrandbits(12), 1, 2)
                       for _ in range(s.random.randint(0, 6))]
        onu = s.random.choice([ONU, 0xFF, 0x40])
        errors = []
        if fec_on:
            for codeword in s.random.sample(range(153), 6):
                errors += symbol_errors(s, codeword, s.random.randint(1, 8), 4)
        last = index == frames - 1
        spec = s.frame(fec=fec_on, allocations=allocations, ploam=ploam(onu, index + 1, b"random"),
                       symbol_errors=errors, cut=not last, fill=False)
        while s.pending:
            user = s.pending[0]
            space = s.space(spec)
            remaining = len(user.payload) - user.sent
            pattern = flips(s, s.random.choice((1, 2))) if s.random.random() < 0.2 else 0
            if 5 + remaining <= space:
                s.place(spec, user, hec_flips=pattern)
                s.pending.pop(0)
            elif not last and space >= 6:
                s.place(spec, user, space - 5, hec_flips=pattern)
                break
            else:
                break
        if last:
            s.pending.clear()
        fec_on = s.random.random() < 0.7
    s.tail()
    return s


def slip():
    s = Scenario("slip", 113)
    ports = [0x0A0, 0x0A1, 0x0A2, 0x0A3]
    basic_config(s, {port: (True, port % 2 == 0) for port in ports}, ONU, allocs=[0x0B1, 0x0B2])

    def traffic(spec, count=16, prime=False):
        if prime:
            s.prime(spec, ports)
        for _ in range(count):
            port = s.random.choice(ports)
            s.user(port, s.random.randint(1, 1500), encrypt=port % 2 == 0)
        s.pack(spec, cut=False)
        s.pending.clear()

    # PRESYNC miss: the next PSync comes 14 bits late, its last bit in the word of the missed one
    s.lead(fec=False, shift=7)
    s.frame(fec=False, fill=False, shift_before=14)
    spec = s.frame(fec=False, fill=False, allocations=[Allocation(0x0B1, 1, 10, 20), Allocation(0x0B2, 2, 30, 40)],
                   ploam=ploam(ONU, 0x61, b"presync"))
    traffic(spec, prime=True)
    traffic(s.frame(fec=False, fill=False))

    # fifth miss in SYNC: four corrupted PSyncs, then one 9 bits late in the window of the expected one
    for _ in range(4):
        traffic(s.frame(fec=False, fill=False, psync_flips=0x00FF0000), 8)
    s.frame(fec=False, fill=False, shift_before=9)
    spec = s.frame(fec=False, fill=False, allocations=[Allocation(0x0B2, 3, 50, 60)], ploam=ploam(ONU, 0x62, b"sync"))
    traffic(spec, prime=True)
    s.tail(fec=False)
    return s


def tails():
    s = Scenario("tails", 114)
    early = [0x0C0 + i for i in range(8)]
    steady = [0x0D0 + i for i in range(12)]
    fresh = [0x0E0 + i for i in range(8)]
    nogem = [0x0F0, 0x0F1]
    basic_config(s, {port: (True, False) for port in early + steady + fresh + nogem}, ONU)

    def heads(ports, spec, first=(100, 150)):
        users = [s.make(port, s.random.randint(300, 600), expect=False) for port in ports]
        for user in users:
            s.place(spec, user, s.random.randint(*first))
        return users

    def whole(ports, spec, count, expect=True):
        for _ in range(count):
            s.place(spec, s.make(s.random.choice(ports), s.random.randint(64, 1500), expect=expect))

    # first fragments in the frame that ends the hunt after reset, last fragments in the first frame in SYNC
    spec = s.frame(fec=False, fill=False, shift_before=3)
    s.idle_until(spec, frame.FRAME_BYTES - 1300)
    opened = heads(early, spec)
    spec = s.frame(fec=False, fill=False)
    for user in opened:
        s.place(spec, user)
    s.prime(spec, steady + nogem)
    whole(early + steady, spec, 12)

    # loss after three missed PSyncs and one more whose frame ends with first fragments on new Port-IDs
    for _ in range(3):
        whole(steady + early, s.frame(fec=False, fill=False, psync_flips=0x0000FF00), 12)
    spec = s.frame(fec=False, fill=False, psync_flips=0x0000FF00)
    whole(steady, spec, 8)
    s.idle_until(spec, frame.FRAME_BYTES - 1200)
    cut = heads(fresh, spec, (130, 145))
    spec = s.frame(fec=False, fill=False, psync_flips=0x0000FF00)
    unseen = heads(steady, spec)
    s.frame(fec=False, fill=False, shift_before=13)
    spec = s.frame(fec=False, fill=False)
    for user in cut + unseen:
        s.place(spec, user)
    whole(fresh + steady, spec, 16)

    # frame whose two Plend copies fail, carrying first fragments
    spec = s.frame(fec=False, fill=False, plend_crc_errors=(True, True))
    whole(nogem, spec, 3, expect=False)
    unseen = heads(nogem, spec)
    spec = s.frame(fec=False, fill=False)
    for user in unseen:
        s.place(spec, user)
    s.prime(spec, steady)
    whole(nogem + steady, spec, 12)
    s.tail(fec=False)
    return s


def burst():
    s = Scenario("burst", 115)
    long_port = 0x100
    short_ports = [0x101 + i for i in range(15)]
    basic_config(s, {port: (True, port % 3 == 0) for port in [long_port] + short_ports}, ONU)

    def fill(spec, long_length, short_count, short_length):
        while True:
            group = [s.make(long_port, long_length, encrypt=long_port % 3 == 0)]
            for _ in range(s.random.randint(*short_count)):
                port = s.random.choice(short_ports)
                group.append(s.make(port, s.random.randint(*short_length), encrypt=port % 3 == 0))
            for user in group:
                if s.space(spec) < 5 + len(user.payload):
                    return
                s.place(spec, user)

    s.lead(fec=False, shift=19)
    for index in range(2):
        spec = s.frame(fec=False, fill=False)
        if index == 0:
            s.prime(spec, [long_port] + short_ports)
        fill(spec, 1518, (24, 31), (64, 64))
    for _ in range(2):
        fill(s.frame(fec=False, fill=False), 4095, (20, 40), (1, 64))
    s.tail(fec=False)
    return s


def reject():
    s = Scenario("reject", 116)
    ports = [0x140 + i for i in range(8)]
    switched = 0x150
    gated = 0x160
    basic_config(s, {port: (True, False) for port in ports + [switched, gated]}, ONU,
                 keys=((0, KEY_A), (1, KEY_B)), key_valid=3, allocs=[0x0C5, 0x0C6])
    config = list(s.config)
    s.lead(fec=False, shift=5)
    spec = s.frame(fec=False, fill=False, allocations=[Allocation(0x0C5, 1, 2, 3)], ploam=ploam(ONU, 0x71, b"before"))
    s.prime(spec, ports + [switched, gated])
    for port in ports:
        s.place(spec, s.make(port, s.random.randint(64, 463)))

    # control reset 100 cycles before the next PSync, configuration written again with table_enable last
    spec = s.frame(fec=False, fill=False)
    users = [s.make(port, s.random.randint(300, 900), expect=False) for port in ports]
    for user in users:
        s.place(spec, user, s.random.randint(100, 200))
    start = W * 3
    s.at(start - 100, reg.RESET_CFG, data=10)
    for address, data in config:
        if address == reg.CTRL:
            data = reg.ctrl_value(False, ONU)
        s.at(start - 100, reg.WRITE, address, data)
    s.at(start + 3000, reg.WRITE, reg.CTRL, reg.ctrl_value(True, ONU))
    s.at(start + 4000, reg.READ, reg.CTRL, reg.ctrl_value(True, ONU))
    spec = s.frame(fec=False, fill=False)
    s.idle_until(spec, 1600)
    for user in users[:4]:
        s.place(spec, user)
    for user in users[4:]:
        s.place(spec, user, s.random.randint(50, 100))
    spec = s.frame(fec=False, fill=False, allocations=[Allocation(0x0C6, 4, 5, 6)], ploam=ploam(ONU, 0x72, b"after"))
    for port in ports[:4]:
        s.place(spec, s.make(port, s.random.randint(64, 463)))
    for user in users[4:]:
        s.place(spec, user)
    for port in ports[4:]:
        s.place(spec, s.make(port, s.random.randint(64, 463)))

    # accept bit, then table_enable, cleared and set again while a frame is open
    for index, port in enumerate((switched, gated)):
        first = W * (5 + 2 * index)
        if port == switched:
            s.at(first + 2000, reg.WRITE, *reg.table_write(port // 4, 0))
            s.at(first + 5000, reg.WRITE, *reg.table_write(port // 4, 1))
        else:
            s.at(first + 2000, reg.WRITE, reg.CTRL, reg.ctrl_value(False, ONU))
            s.at(first + 5000, reg.WRITE, reg.CTRL, reg.ctrl_value(True, ONU))
        user = s.make(port, 2000, expect=False)
        spec = s.frame(fec=False, fill=False)
        s.place(spec, user, 300)
        s.idle_until(spec, 12000)
        s.place(spec, user, 300)
        spec = s.frame(fec=False, fill=False)
        s.place(spec, user)
        s.place(spec, s.make(port, s.random.randint(64, 463)))
        s.place(spec, s.make(ports[index], s.random.randint(64, 463)))
    s.tail(fec=False)
    return s


def queue():
    s = Scenario("queue", 117)
    ports = [0x210 + 3 * i for i in range(52)]
    open_port = 0x2F0
    overrun_port = 0x2F1
    basic_config(s, {port: (True, port % 4 == 0) for port in ports + [open_port, overrun_port]}, ONU)

    def short(port):
        return s.make(port, s.random.randint(20, 64), encrypt=port % 4 == 0)

    # full stall: one frame in the output controller and 51 in the queue, each holding one page
    s.lead(fec=False, shift=27)
    s.at(1000, reg.TREADY, data=0)
    spec = s.frame(fec=False, fill=False)
    s.prime(spec, ports + [open_port, overrun_port])
    for port in ports:
        s.place(spec, short(port))
    release = W + receiver.LATENCY + s.position(spec) // 4 + 800
    s.at(release, reg.TREADY, data=0xFFFFFFFF)
    s.at(release + 2000, reg.TREADY, data=0x01010101)

    # slow output: a burst builds a backlog in the queue, then frames arrive about as fast as they leave
    s.idle_until(spec, frame.FRAME_BYTES - 11000)
    for _ in range(44):
        s.place(spec, short(s.random.choice(ports)))
    while s.position(spec) < frame.FRAME_BYTES - 800:
        s.idle_until(spec, s.position(spec) + 270)
        s.place(spec, short(s.random.choice(ports)))

    # open frame, then a payload past the partition end while frames still wait
    s.place(spec, s.make(open_port, 600, expect=False), 100)
    s.overrun(spec, overrun_port, 300)
    s.tail(fec=False)
    return s


def backlog():
    s = Scenario("backlog", 118)
    long_port = 0x330
    short_ports = [0x331 + i for i in range(15)]
    ports = [long_port] + short_ports
    basic_config(s, {port: (True, port % 3 == 0) for port in ports}, ONU)

    def make(port, length):
        return s.make(port, length, encrypt=port % 3 == 0)

    s.lead(fec=False, shift=21)
    spec = s.frame(fec=False, fill=False)
    s.prime(spec, ports)

    # last words of one to three bytes at every lane, whole and after held bytes, and across a page boundary
    for lane in range(4):
        for length in (1, 2, 3, 5, 6, 7, 65, 66, 67):
            while s.position(spec) % 4 != lane:
                s.idle(spec)
            s.place(spec, make(s.random.choice(short_ports), length))
        for length, first in ((5, 1), (6, 3), (7, 2), (7, 3), (65, 62), (66, 61), (66, 64), (67, 63)):
            user = make(s.random.choice(short_ports), length)
            s.place(spec, user, first)
            s.place(spec, user)

    # a long frame leaves while short ones complete behind it at line rate, each taking its page and a queue entry
    for _ in range(3):
        spec = s.frame(fec=False, fill=False)
        s.place(spec, make(long_port, 4095))
        for _ in range(s.random.randint(55, 70)):
            s.place(spec, make(s.random.choice(short_ports), 64))
    spec = s.frame(fec=False, fill=False)
    user = make(long_port, 9000)
    while user.sent < len(user.payload):
        s.place(spec, user, 4095)
    for _ in range(130):
        s.place(spec, make(s.random.choice(short_ports), 64))
    s.tail(fec=False)
    return s


RUNS = {
    "workload": workload,
    "fec": fec,
    "hec": hec,
    "sync": sync,
    "pcbd": pcbd,
    "keyswitch": keyswitch,
    "pool": pool,
    "reset_core": reset_core,
    "reset_cfg": reset_cfg,
    "axi": axi,
    "random": lambda: random_mix("random", 111, 4, 20),
    "random2": lambda: random_mix("random2", 112, 3, 26),
    "slip": slip,
    "tails": tails,
    "burst": burst,
    "reject": reject,
    "queue": queue,
    "backlog": backlog,
}


# FILES

def write_file(path, records):
    with open(path, "w") as handle:
        handle.write(f"{len(records):08x}\n")
        for record in records:
            handle.write(record + "\n")


def write_case(scenario, result, words, folder):
    os.makedirs(folder, exist_ok=True)
    write_file(os.path.join(folder, "rx.hex"), [f"{w:08x}" for w in words])
    write_file(os.path.join(folder, "config.hex"), [f"{a:03x} {d:08x}" for a, d in scenario.config])
    timeline = []
    for action, value in result["reads"]:
        data = action.data if value is None else value
        mask = action.mask if action.kind == reg.READ else 0
        if action.kind not in (reg.WRITE, reg.READ, reg.WRITE_SLVERR, reg.RESET_CORE, reg.RESET_CFG, reg.TREADY):
            data = 0
        timeline.append(f"{action.cycle:08x} {action.kind:x} {action.address:03x} {data:08x} {mask:08x}")
    write_file(os.path.join(folder, "timeline.hex"), timeline)
    gem = []
    count = 0
    for segment, port, payload in result["gem"]:
        count += 1
        lines = [f"{segment:x} {port:03x} {len(payload):04x}"]
        padded = payload + bytes(-len(payload) % 4)
        for i in range(0, len(padded), 4):
            lines.append(f"{int.from_bytes(padded[i:i + 4], 'little'):08x}")
        gem.append("\n".join(lines))
    write_file(os.path.join(folder, "expect_gem.hex"), gem)
    write_file(os.path.join(folder, "expect_alloc.hex"),
               [f"{segment:x} {record.hex()}" for segment, record in result["alloc"]])
    write_file(os.path.join(folder, "expect_ploam.hex"),
               [" ".join(message[i:i + 4].hex() for i in (0, 4, 8)) for message in result["ploam"]])
    write_file(os.path.join(folder, "expect_strobe.hex"), [f"{c:08x}" for c in result["strobes"]])
    write_file(os.path.join(folder, "expect_counters.hex"), [f"{c:08x}" for c in result["counters"]])


def in_order(part, whole):
    position = 0
    for item in part:
        while position < len(whole) and whole[position] != item:
            position += 1
        if position == len(whole):
            return False
        position += 1
    return True


def compare(scenario, result):
    delivered = [(port, payload) for segment, port, payload in result["gem"]]
    last_segment = max([segment for segment, _, _ in result["gem"]], default=0)
    if last_segment:
        after = [(port, payload) for segment, port, payload in result["gem"] if segment == last_segment]
        before = [(port, payload) for segment, port, payload in result["gem"] if segment < last_segment]
        if before == scenario.intended[:len(before)] and after == scenario.intended[-len(after):]:
            status = "match"
        elif in_order(before, scenario.intended) and in_order(after, scenario.intended):
            status = "in order"
        else:
            status = "MISMATCH"
        return f"{len(before)} before and {len(after)} after the reset, {len(scenario.intended)} sent, {status}"
    # Frames that the boundary rule throws away after sync or a loss are missing from an otherwise ordered list.
    if delivered == scenario.intended:
        status = "match"
    elif in_order(delivered, scenario.intended):
        status = f"in order, {len(scenario.intended) - len(delivered)} not delivered"
    else:
        status = "MISMATCH"
    return f"{len(delivered)} delivered, {len(scenario.intended)} intended, {status}"


def main(names):
    summary = []
    for name in names or RUNS:
        scenario = RUNS[name]()
        scenario.timeline.sort(key=lambda action: action[0])
        words = scenario.words()
        result = receiver.Receiver(words, scenario.config, scenario.timeline).run()
        write_case(scenario, result, words, os.path.join(OUTPUT, name))
        line = f"{name}: {len(words)} words, {compare(scenario, result)}, counters {result['counters']}"
        if result["notes"]:
            line += f", notes {result['notes']}"
        print(line)
        summary.append(line)
    return summary


if __name__ == "__main__":
    main(sys.argv[1:])
