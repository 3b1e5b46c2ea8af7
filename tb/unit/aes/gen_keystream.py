"""Stimulus and expected output of the keystream bench, one record a cycle, from aes_golden."""
import random
import sys
from pathlib import Path

import aes_golden

KS_LATENCY = 12

INPUT_FIELDS = [
    ("present", 1), ("key0", 128), ("key1", 128), ("key_valid", 2), ("ks_arm", 1), ("ks_arm_sfc", 30),
    ("dl_valid", 1), ("dl_data", 32), ("dl_lane", 2), ("dl_count", 3), ("dl_start", 1), ("dl_end", 1),
    ("dl_eof", 1), ("dl_port", 12), ("dl_accept", 1), ("dl_encrypt", 1), ("dl_word", 14), ("dl_sfc", 30),
    ("dl_sof", 1), ("dl_lost", 1),
]
OUTPUT_FIELDS = [
    ("ks_valid", 1), ("ks_data", 32), ("ks_lane", 2), ("ks_count", 3), ("ks_start", 1), ("ks_end", 1),
    ("ks_eof", 1), ("ks_port", 12), ("ks_accept", 1), ("ks_error", 1), ("ks_sof", 1), ("ks_lost", 1),
    ("ev_key_drop", 1), ("active_slot", 1), ("switch_armed", 1), ("armed_sfc", 30), ("ev_key_switched", 1),
]


def pack(fields, record):
    value = 0
    for name, width in fields:
        value = (value << width) | (record.get(name, 0) & ((1 << width) - 1))
    width = sum(w for _, w in fields)
    return f"{value:0{(width + 3) // 4}x}"


class Stream:
    """Cycles of dl_ inputs with keys and arm pulses."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.cycles = []
        self.keys = {"key0": self.random.getrandbits(128), "key1": self.random.getrandbits(128), "key_valid": 3}
        self.sfc = 0

    def cycle(self, **fields):
        record = dict(self.keys)
        record["present"] = 1
        record["dl_sfc"] = self.sfc
        record.update(fields)
        self.cycles.append(record)

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def arm(self, sfc):
        self.cycle(ks_arm=1, ks_arm_sfc=sfc)

    def frame(self, sfc, items, first_byte=20, header=5, bubbles=0.0, arm_at=None):
        """One frame: items are ("frag", length, encrypt, cut[, accept]) or ("gap", bytes).

        A rejected fragment (accept 0) is never marked encrypted, as the delineator sends it.
        """
        self.sfc = sfc
        self.cycle(dl_sof=1)
        layout = []
        position = first_byte
        for item in items:
            if item[0] == "gap":
                position += item[1]
                continue
            _, length, encrypt, cut = item[:4]
            accept = item[4] if len(item) > 4 else 1
            position += header
            fragment = {"first": position, "length": length, "encrypt": encrypt and accept, "cut": cut,
                        "accept": accept, "port": self.random.getrandbits(12), "eof": self.random.getrandbits(1)}
            layout.append(fragment)
            position += length
        owner = {}
        for fragment in layout:
            for offset in range(fragment["length"]):
                owner[fragment["first"] + offset] = fragment
        stopped = False
        for word in range(first_byte // 4, (position + 3) // 4):
            if stopped:
                break
            lanes = [lane for lane in range(4) if 4 * word + lane in owner]
            if arm_at is not None and word == arm_at[0]:
                extra = {"ks_arm": 1, "ks_arm_sfc": arm_at[1]}
            else:
                extra = {}
            if not lanes:
                self.cycle(**extra)
                continue
            fragment = owner[4 * word + lanes[0]]
            first = fragment["first"]
            last = first + fragment["length"] - 1
            if fragment["cut"] and 4 * word > first + fragment["length"] // 2:
                self.cycle(dl_lost=1)
                stopped = True
                continue
            self.cycle(dl_valid=1, dl_data=self.random.getrandbits(32), dl_lane=lanes[0], dl_count=len(lanes),
                       dl_start=int(first // 4 == word), dl_end=int(last // 4 == word), dl_eof=fragment["eof"],
                       dl_port=fragment["port"], dl_accept=fragment["accept"], dl_encrypt=fragment["encrypt"],
                       dl_word=word, **extra)
            while self.random.random() < bubbles:
                self.cycle()


def expected(cycles):
    """Golden outputs for every cycle, KS_LATENCY after the inputs."""
    total = len(cycles) + KS_LATENCY + 2
    outputs = [dict() for _ in range(total)]
    active, armed, armed_sfc = 0, 0, 0
    fragment = None
    blocks = {}
    for time, record in enumerate(cycles):
        switch = record.get("dl_sof", 0) and armed and record["dl_sfc"] == armed_sfc
        slot = active ^ switch
        status = outputs[time + 1]
        status["active_slot"] = slot
        status["switch_armed"] = int(record.get("ks_arm", 0) or (armed and not switch))
        status["armed_sfc"] = record["ks_arm_sfc"] if record.get("ks_arm", 0) else armed_sfc
        status["ev_key_switched"] = int(bool(switch))
        active, armed, armed_sfc = slot, status["switch_armed"], status["armed_sfc"]
        out = outputs[time + KS_LATENCY]
        out["ks_sof"] = record.get("dl_sof", 0)
        out["ks_lost"] = record.get("dl_lost", 0)
        if not record.get("dl_valid", 0):
            continue
        key_ok = (record["key_valid"] >> slot) & 1
        encrypt = record["dl_encrypt"] and record["dl_accept"]
        if record["dl_start"]:
            key = record["key1" if slot else "key0"].to_bytes(16, "big")
            fragment = {"cipher": encrypt and key_ok, "key": key, "offset": 0,
                        "counter": (record["dl_sfc"] << 16) | record["dl_word"]}
        data = record["dl_data"]
        for lane in range(record["dl_lane"], record["dl_lane"] + record["dl_count"]):
            if fragment["cipher"]:
                index = fragment["counter"] + fragment["offset"] // 16
                if (fragment["key"], index) not in blocks:
                    blocks[(fragment["key"], index)] = aes_golden.encrypt_block(fragment["key"], aes_golden.counter_block(index))
                data ^= blocks[(fragment["key"], index)][fragment["offset"] % 16] << (24 - 8 * lane)
            fragment["offset"] += 1
        error = int(bool(record["dl_start"] and encrypt and not key_ok))
        out.update(ks_valid=1, ks_data=data, ks_lane=record["dl_lane"], ks_count=record["dl_count"],
                   ks_start=record["dl_start"], ks_end=record["dl_end"], ks_eof=record["dl_eof"],
                   ks_port=record["dl_port"], ks_accept=record["dl_accept"], ks_error=error, ev_key_drop=error)
    for time in range(1, total):
        for name in ("active_slot", "switch_armed", "armed_sfc"):
            outputs[time].setdefault(name, outputs[time - 1].get(name, 0))
    return outputs


def fragments_test(stream):
    lengths = [1, 15, 16, 17, 33, 4095]
    sfc = stream.random.getrandbits(30) - 40
    for frame in range(14):
        items = []
        size = 0
        while size < 9000:
            length = stream.random.choice(lengths + [stream.random.randint(1, 64)])
            items.append(("frag", length, int(stream.random.random() < 0.8), 0, int(stream.random.random() < 0.85)))
            if stream.random.random() < 0.3:
                items.append(("gap", stream.random.randint(1, 9)))
            size += length + 8
        if frame == 5:
            items[3] = ("frag", 300, 1, 1)
        stream.frame(sfc + frame, items, first_byte=stream.random.randint(8, 40), bubbles=0.1)
        stream.idle(3)
    stream.idle(KS_LATENCY + 2)


def burst_test(stream):
    sfc = stream.random.getrandbits(30)
    stream.frame(sfc, [("frag", 1, 1, 0)] * 3000)
    stream.frame(sfc + 1, [("frag", stream.random.choice([1, 17]), 1, 0) for _ in range(1500)])
    stream.frame(sfc + 2, [("frag", 17, 1, 0)] * 500 + [("frag", 1, 1, 0)] * 500)
    short = [1, 1, 1, 1, 2, 3, 16, 17, 18, 32, 33]
    stream.frame(sfc + 3, [("frag", stream.random.choice(short), 1, 0) for _ in range(2000)])
    stream.frame(sfc + 4, [("frag", 1, 1, 0), ("frag", stream.random.choice(short), 0, 0, 0)] * 1000)
    stream.idle(KS_LATENCY + 2)


def overload_test(stream):
    stream.frame(77, [("frag", 1, 1, 0)] * 200, header=3)
    stream.idle(KS_LATENCY + 2)


def switch_test(stream):
    sfc = (1 << 30) - 4
    mixed = [("frag", 40, 1, 0), ("frag", 3, 0, 0), ("frag", 17, 1, 0)]
    stream.arm(sfc + 2)
    for frame in range(10):
        value = (sfc + frame) % (1 << 30)
        arm_at = None
        if frame == 3:
            arm_at = (30, (sfc + 6) % (1 << 30))
        if frame == 4:
            arm_at = (30, (sfc + 7) % (1 << 30))
        stream.frame(value, mixed * 4, arm_at=arm_at)
        stream.idle(2)
    stream.sfc = (sfc + 10) % (1 << 30)
    stream.cycle(ks_arm=1, ks_arm_sfc=stream.sfc)
    stream.cycle(dl_sof=1, ks_arm=1, ks_arm_sfc=stream.sfc + 1)
    stream.frame(stream.sfc + 1, mixed)
    stream.idle(KS_LATENCY + 2)


def invalid_test(stream):
    mixed = [("frag", 20, 1, 0), ("frag", 5, 0, 0), ("frag", 1, 1, 0), ("frag", 64, 1, 0), ("frag", 9, 0, 0, 0)]
    stream.keys["key_valid"] = 1
    stream.frame(100, mixed * 3)
    stream.arm(102)
    stream.frame(101, mixed * 3)
    stream.frame(102, mixed * 3)
    stream.keys["key1"] = stream.random.getrandbits(128)
    stream.keys["key_valid"] = 3
    stream.frame(103, mixed * 3)
    stream.keys["key_valid"] = 2
    stream.frame(104, mixed * 3)
    stream.keys["key_valid"] = 0
    stream.frame(105, mixed * 3)
    stream.idle(KS_LATENCY + 2)


TESTS = {"fragments": fragments_test, "burst": burst_test, "switch": switch_test,
         "invalid": invalid_test, "overload": overload_test}


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for seed, (name, build) in enumerate(TESTS.items()):
        stream = Stream(seed + 1)
        build(stream)
        outputs = expected(stream.cycles)
        inputs = stream.cycles + [{"present": 1}] * (len(outputs) - len(stream.cycles))
        (folder / f"{name}_in.hex").write_text("".join(pack(INPUT_FIELDS, r) + "\n" for r in inputs))
        (folder / f"{name}_out.hex").write_text("".join(pack(OUTPUT_FIELDS, r) + "\n" for r in outputs))
        print(f"{name}: {len(inputs)} cycles")


if __name__ == "__main__":
    main()
