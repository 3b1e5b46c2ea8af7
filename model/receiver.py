import bisect
import math
from dataclasses import dataclass, field, replace

from model import aes, codes, frame, rs
from model import registers as reg

HUNT, PRESYNC, SYNC = 0, 1, 2
M2 = 5
LATENCY = 300  # nominal rx cycle to PCBd, delineation and reassembly
GUARD = 600  # no decision may depend on a register change closer than this
AXI_CYCLES = 16
SYNC_CYCLES = 2
CONTEXTS = 16
OUTPUT_DELAY = 20  # last byte of a frame to its first beat
OUTPUT_SLACK = 64  # error of the model's output estimate against the reassembly
RELEASE_CYCLES = 2  # most cycles that a dropped chain takes for each page it releases
READY_SHIFTS = (-GUARD, 0, GUARD)
PAGES = 192
PAGE_BYTES = 64
PLOAM_DEPTH = 8
READ_POINT = 5000


class AmbiguousTiming(Exception):
    pass


@dataclass
class Action:
    cycle: int
    kind: int
    address: int = 0
    data: int = 0
    mask: int = 0
    start: int = 0
    end: int = 0


def schedule(timeline):
    actions = []
    busy = 0
    for entry in timeline:
        action = Action(*entry)
        action.start = max(action.cycle, busy)
        if action.kind in (reg.WRITE, reg.READ, reg.READ_SLVERR, reg.WRITE_SLVERR):
            duration = AXI_CYCLES
        elif action.kind == reg.RESET_CORE:
            duration = action.data + SYNC_CYCLES
        elif action.kind == reg.RESET_CFG:
            duration = 2 * action.data + 2 * SYNC_CYCLES
        else:
            duration = 0
        action.end = action.start + duration
        busy = action.end
        actions.append(action)
    return actions


# FRAME SYNC

def psync_positions(words):
    stream = b"".join(w.to_bytes(4, "big") for w in words)
    value = int.from_bytes(stream, "big")
    total = 8 * len(stream)
    pattern = codes.PSYNC.to_bytes(4, "big")
    positions = set()
    for shift in range(8):
        shifted = ((value << shift) & ((1 << total) - 1)).to_bytes(len(stream), "big")
        index = shifted.find(pattern)
        while index >= 0:
            start = 8 * index + shift
            if start + 32 <= total:
                positions.add(start)
            index = shifted.find(pattern, index + 1)
    return sorted(positions), value, total


def detect_cycle(start):
    return start // 32 + 1


def compare_word(start):
    """rx word that holds the last bit; PSyncs with the same one are found in the same compare."""
    return (start + 31) // 32


def strobe_cycle(start):
    return compare_word(start) + 3


@dataclass
class SyncEvent:
    cycle: int
    kind: str  # frame or lost
    start: int = 0
    first: bool = False


def frame_sync(positions, limit_cycle, resets):
    """Return strobe cycles and frame and loss events; resets are (start, end) cycles."""
    found = set(positions)
    compares = {}
    for position in positions:
        compares.setdefault(compare_word(position), []).append(position)
    strobes = []
    events = []
    states = []

    def reset_between(low, high):
        for start, end in resets:
            if low <= start < high:
                return start, end
        return None

    def in_reset(cycle):
        return any(start <= cycle < end for start, end in resets)

    state = HUNT
    cycle = 0
    hunt_word = 0
    expected = 0
    misses = 0
    index = 0
    while cycle < limit_cycle:
        if state == HUNT:
            while index < len(positions) and (detect_cycle(positions[index]) < cycle
                                              or compare_word(positions[index]) < hunt_word
                                              or in_reset(detect_cycle(positions[index]))):
                index += 1
            if index == len(positions):
                break
            start = positions[index]
            hit = reset_between(cycle, detect_cycle(start))
            if hit:
                cycle = hit[1]
                continue
            if detect_cycle(start) >= limit_cycle:
                break
            strobes.append(strobe_cycle(start))
            state = PRESYNC
            states.append((detect_cycle(start), PRESYNC))
            expected = start + frame.FRAME_BITS
            cycle = detect_cycle(start) + 1
            continue

        target = detect_cycle(expected)
        hit = reset_between(cycle, target + 1)
        if hit:
            state = HUNT
            states.append((hit[0], HUNT))
            cycle = hit[1]
            continue
        if target >= limit_cycle:
            break
        strobes.append(strobe_cycle(expected))
        present = expected in found
        terminal = False
        if state == PRESYNC:
            if present:
                state = SYNC
                states.append((target, SYNC))
                misses = 0
                events.append(SyncEvent(target, "frame", expected, True))
            else:
                terminal = True
        else:
            misses = 0 if present else misses + 1
            if misses == M2:
                events.append(SyncEvent(target, "lost"))
                terminal = True
            else:
                events.append(SyncEvent(target, "frame", expected, False))
        if terminal:
            # A PSync at another offset of the same compare is taken at once; the hunt covers later compares.
            others = [start for start in compares.get(compare_word(expected), []) if start != expected]
            if others:
                state = PRESYNC
                states.append((target, PRESYNC))
                expected = max(others) + frame.FRAME_BITS
                cycle = target + 1
                continue
            state = HUNT
            states.append((target, HUNT))
            hunt_word = compare_word(expected) + 1
            cycle = target
            continue
        cycle = target + 1
        expected += frame.FRAME_BITS
    return sorted(set(strobes)), events, states


# DATA STRUCTURES

@dataclass
class Context:
    port: int
    data: bytearray = field(default_factory=bytearray)
    pages: int = 0


@dataclass
class Delivered:
    segment: int
    port: int
    payload: bytes
    finish: float  # last byte in the reassembly
    begin: float = 0.0  # taken from the output queue
    end: float = 0.0  # last beat accepted


@dataclass(frozen=True)
class Registers:
    ctrl: int = 0
    alloc: tuple = (0,) * 16
    keys: tuple = ((0,) * 4, (0,) * 4)
    key_valid: tuple = (False, False)
    table: tuple = (0,) * 1024


def apply_write(registers, address, data):
    if address == reg.CTRL:
        return replace(registers, ctrl=data & 0xFF03)
    if reg.ALLOC_ID <= address < reg.ALLOC_ID + 64:
        alloc = list(registers.alloc)
        alloc[(address - reg.ALLOC_ID) // 4] = data & 0x80000FFF
        return replace(registers, alloc=tuple(alloc))
    if reg.KEY0 <= address < reg.KEY1 + 16:
        slot = (address - reg.KEY0) // 16
        keys = [list(words) for words in registers.keys]
        keys[slot][(address % 16) // 4] = data
        valid = list(registers.key_valid)
        valid[slot] = False
        return replace(registers, keys=tuple(tuple(words) for words in keys), key_valid=tuple(valid))
    if address == reg.KEY_CTRL:
        return replace(registers, key_valid=(bool(data & 1), bool(data & 2)))
    if address == reg.TABLE_CMD and not data >> 31:
        table = list(registers.table)
        table[(data >> 16) & 0x3FF] = data & 0xFF
        return replace(registers, table=tuple(table))
    return registers


def port_entry(registers, port):
    """Accept and encrypt bits as the delineator passes them; both are 0 while table_enable is 0."""
    entry = registers.table[port // 4] >> (2 * (port % 4))
    accepted = bool(registers.ctrl & 1 and entry & 1)
    return accepted, accepted and bool(entry & 2)


class Receiver:
    def __init__(self, words, config, timeline, ploam_depth=PLOAM_DEPTH):
        self.case_words = len(words)
        tail = words[-frame.FRAME_WORDS:]
        self.words = list(words) + tail * 2
        self.read_cycle = self.case_words + READ_POINT
        self.ploam_depth = ploam_depth
        self.actions = schedule(timeline)
        self.config = config
        self.table = [0] * 1024
        self.reset_registers()
        for address, data in config:
            self.write(address, data, 0)
        self.segment = 0
        self.reset_core_state()
        self.delivered = []
        self.allocations = []
        self.action_index = 0
        self.read_results = {}
        self.notes = []
        self.zone = None
        self.ready_schedule = [(0, 0xFFFFFFFF)]
        self.ready_schedule += [(a.start, a.data) for a in self.actions if a.kind == reg.TREADY]
        self.history = self.register_history(config)
        self.history_times = [time for time, _ in self.history]

    # REGISTERS

    def reset_registers(self):
        self.ctrl = 0
        self.alloc = [0] * 16
        self.keys = [[0] * 4, [0] * 4]
        self.key_valid = [False, False]
        self.irq_mask = 0
        self.table_status = 0

    def reset_core_state(self):
        self.counters = [0] * 16
        self.counter_times = [[] for _ in range(16)]
        self.ploam_fifo = []
        self.ploam_word = 0
        self.ploam_times = []
        self.armed = False
        self.armed_sfc = 0
        self.active_slot = 0
        self.contexts = {}
        self.chains = []
        self.boundary = set()
        self.queue = []
        self.outputs = []
        self.stream_free = [0] * len(READY_SHIFTS)
        self.irq = 0
        self.sync_state = HUNT
        self.gem_state = HUNT
        self.previous = None

    def register_history(self, config):
        """Register values that the datapath uses, from each write's end and each control reset's start."""
        registers = Registers()
        for address, data in config:
            registers = apply_write(registers, address, data)
        history = [(-math.inf, registers)]
        for action in self.actions:
            if action.kind == reg.WRITE:
                registers = apply_write(registers, action.address, action.data)
                history.append((action.end, registers))
            elif action.kind == reg.RESET_CFG:
                registers = Registers(table=registers.table)
                history.append((action.start, registers))
        return history

    def registers_at(self, time):
        return self.history[bisect.bisect_right(self.history_times, time) - 1][1]

    def stable(self, time, decide, what):
        """Return a decision on the registers; it must be the same anywhere within GUARD of time."""
        values = {decide(self.registers_at(time - GUARD))}
        low = bisect.bisect_right(self.history_times, time - GUARD)
        high = bisect.bisect_right(self.history_times, time + GUARD)
        for _, registers in self.history[low:high]:
            values.add(decide(registers))
        if len(values) > 1:
            raise AmbiguousTiming(f"{what} at cycle {time} near a register change")
        return values.pop()

    def write(self, address, data, time):
        if address == reg.CTRL:
            self.ctrl = data & 0xFF03
        elif reg.ALLOC_ID <= address < reg.ALLOC_ID + 64:
            self.alloc[(address - reg.ALLOC_ID) // 4] = data & 0x80000FFF
        elif reg.KEY0 <= address < reg.KEY1 + 16:
            slot = (address - reg.KEY0) // 16
            self.keys[slot][(address % 16) // 4] = data
            self.key_valid[slot] = False
        elif address == reg.KEY_CTRL:
            self.key_valid = [bool(data & 1), bool(data & 2)]
        elif address == reg.IRQ_MASK:
            self.irq_mask = data & 0x7F
        elif address == reg.IRQ_STATUS:
            self.irq &= ~data
        elif address == reg.TABLE_CMD:
            byte = (data >> 16) & 0x3FF
            if data >> 31:
                self.table_status = self.table[byte]
            else:
                self.table[byte] = data & 0xFF

    def read(self, address, time):
        if address == 0:
            return reg.ID_VALUE
        if address == reg.CTRL:
            return self.ctrl
        if address == reg.STATUS:
            for change, _ in self.sync_states:
                if abs(change - time) < GUARD:
                    raise AmbiguousTiming(f"STATUS read at cycle {time} near a frame sync change")
            self.sync_state = HUNT
            for change, state in self.sync_states:
                if change <= time:
                    self.sync_state = state
            return self.sync_state | (self.gem_state << 2) | 0x10 | (self.active_slot << 5) | (int(self.armed) << 6)
        if address == reg.IRQ_STATUS:
            return self.irq
        if address == reg.IRQ_MASK:
            return self.irq_mask
        if address == reg.KEY_SWITCH_SFC:
            return self.armed_sfc
        if reg.ALLOC_ID <= address < reg.ALLOC_ID + 64:
            return self.alloc[(address - reg.ALLOC_ID) // 4]
        if reg.KEY0 <= address < reg.KEY1 + 16:
            return 0
        if address == reg.KEY_CTRL:
            return int(self.key_valid[0]) | (int(self.key_valid[1]) << 1)
        if address == reg.TABLE_STATUS:
            return self.table_status
        if address in (reg.PLOAM_STATUS, reg.PLOAM_DATA):
            for push in self.ploam_times:
                if abs(push - time) < GUARD:
                    raise AmbiguousTiming(f"PLOAM read at cycle {time} near a push at cycle {push}")
            if address == reg.PLOAM_STATUS:
                return len(self.ploam_fifo) | (self.ploam_word << 8 if self.ploam_fifo else 0)
            if not self.ploam_fifo:
                return 0
            message = self.ploam_fifo[0]
            value = int.from_bytes(message[4 * self.ploam_word:4 * self.ploam_word + 4], "big")
            self.ploam_word += 1
            if self.ploam_word == 3:
                self.ploam_fifo.pop(0)
                self.ploam_word = 0
            return value
        if reg.COUNTER <= address < reg.COUNTER + 64:
            index = (address - reg.COUNTER) // 4
            for increment in self.counter_times[index]:
                if abs(increment - time) < GUARD:
                    raise AmbiguousTiming(f"counter {index} read at cycle {time} near an increment")
            return self.counters[index]
        raise ValueError(f"read of unknown address {address:#x}")

    def count(self, index, time, amount=1):
        if amount:
            self.counters[index] = min(self.counters[index] + amount, 0xFFFFFFFF)
            self.counter_times[index].append(time)

    def event(self, bit):
        self.irq |= 1 << bit

    # TIMELINE

    def advance(self, time):
        """Apply timeline actions that start by time; return True when a core reset intervenes."""
        reset = False
        while self.action_index < len(self.actions) and self.actions[self.action_index].start <= time:
            action = self.actions[self.action_index]
            self.action_index += 1
            self.deliver_until(action.start)
            if action.kind == reg.WRITE:
                self.write(action.address, action.data, action.end)
            elif action.kind == reg.READ:
                self.read_results[id(action)] = self.read(action.address, action.start)
            elif action.kind == reg.RESET_CORE:
                self.reset_core_state()
                self.stream_free = [action.end] * len(READY_SHIFTS)
                self.segment += 1
                reset = True
            elif action.kind == reg.RESET_CFG:
                self.reset_registers()
        return reset

    # OUTPUT STREAM

    def ready_density(self, time, shift):
        pattern = 0xFFFFFFFF
        for start, value in self.ready_schedule:
            if start + shift <= time:
                pattern = value
        return bin(pattern).count("1") / 32

    def next_ready_change(self, time, shift):
        for start, _ in self.ready_schedule:
            if start + shift > time:
                return start + shift
        return None

    def send(self, entry):
        """Estimate when the output takes a completed frame and when its last beat leaves.

        The gem_tready pattern changes at bench cycles, which the latency of the block moves by up to
        GUARD against the model's times, so the estimate is made for the pattern moved by -GUARD, 0 and
        +GUARD.
        """
        entry.begins = []
        entry.ends = []
        for index, shift in enumerate(READY_SHIFTS):
            begin = max(entry.finish + OUTPUT_DELAY, self.stream_free[index])
            cursor = begin
            remaining = (len(entry.payload) + 3) // 4
            while remaining > 0:
                density = self.ready_density(cursor, shift)
                change = self.next_ready_change(cursor, shift)
                if density == 0:
                    if change is None:
                        cursor = math.inf
                        break
                    cursor = change
                    continue
                span = remaining / density
                if change is not None and cursor + span > change:
                    remaining -= (change - cursor) * density
                    cursor = change
                    continue
                cursor += span
                remaining = 0
            entry.begins.append(begin)
            entry.ends.append(cursor)
            self.stream_free[index] = cursor
        entry.begin = entry.begins[1]
        entry.end = entry.ends[1]

    def deliver_until(self, time):
        while self.queue and self.queue[0].end <= time:
            entry = self.queue.pop(0)
            self.count(reg.GEM_DELIVERED, math.ceil(entry.end))

    def output_bounds(self, time, held, end=None):
        """Least and most that completed frames can hold from time to end; held(entry, index, cycle) for one estimate."""
        end = time if end is None else end
        self.outputs = [entry for entry in self.outputs if max(entry.ends) > time - OUTPUT_SLACK]
        low = min(sum(held(entry, index, end + OUTPUT_SLACK) for entry in self.outputs)
                  for index in range(len(READY_SHIFTS)))
        high = max(sum(held(entry, index, time - OUTPUT_SLACK) for entry in self.outputs)
                   for index in range(len(READY_SHIFTS)))
        return low, high

    def held_pages(self, entry, index, cycle):
        """Pages leave the pool as the output reads them."""
        pages = self.frame_pages(len(entry.payload), complete=True)
        begin, end = entry.begins[index], entry.ends[index]
        if cycle < begin:
            return pages
        if cycle >= end:
            return 0
        return math.ceil(pages * (end - cycle) / (end - begin))

    @staticmethod
    def frame_pages(length, complete=False):
        """An open frame keeps its last one to three bytes in its context; completion writes them as a last word."""
        if complete:
            return (length + 63) // 64
        return (length // 4 + 15) // 16

    # REASSEMBLY

    def release(self, time, least, most, end=None):
        """A frame dropped between time and end keeps its context until its pages are released, one chain at a time."""
        end = time if end is None else end
        self.chains = [chain for chain in self.chains if chain[3] > time - GUARD]
        previous = self.chains[-1][3] if self.chains else end
        done = max(previous, end) + RELEASE_CYCLES * most + OUTPUT_SLACK
        self.chains.append((time, least, most, done))

    def chain_bounds(self, time):
        """Least and most contexts and pages that dropped chains can hold at time."""
        contexts = [0, 0]
        pages = [0, 0]
        for start, least, most, done in self.chains:
            left = max(0, least - max(0, time - start))
            contexts[0] += int(time < start + least)
            contexts[1] += int(time < done)
            pages[0] += left
            pages[1] += most if time < done else 0
        return contexts, pages

    def lost(self, time):
        for context in self.contexts.values():
            self.release(time, context.pages, context.pages)
            self.count(reg.DROP_LOSS, time)
            self.event(4)
        self.contexts.clear()
        self.boundary.clear()

    def drop(self, port, counter, time):
        context = self.contexts.pop(port, None)
        if context is not None:
            self.release(time, context.pages, context.pages)
        self.count(counter, time)
        self.event(4)

    def contexts_full(self, time):
        """Open frames and dropped chains that are still being released take the contexts."""
        chains, _ = self.chain_bounds(time)
        full = [len(self.contexts) + held >= CONTEXTS for held in chains]
        if full[0] != full[1]:
            raise AmbiguousTiming(f"context decision at cycle {time} depends on the release of dropped chains")
        return full[0]

    def allocate(self, context, length, time, finish, complete):
        """Grow a context to length bytes; return False when the pool is out of pages.

        Pages are taken word by word from time to finish, and the page of a completed frame's last word at
        finish, so the output may free pages in between.
        """
        needed = self.frame_pages(length, complete)
        extra = needed - context.pages
        if extra <= 0:
            return True
        open_pages = sum(other.pages for other in self.contexts.values())
        low, high = self.output_bounds(time, self.held_pages, finish)
        _, chains = self.chain_bounds(finish + OUTPUT_SLACK)
        least = low + chains[0]
        _, chains = self.chain_bounds(time - OUTPUT_SLACK)
        most = high + chains[1]
        out = [open_pages + held + extra > PAGES for held in (least, most)]
        if out[0] != out[1]:
            raise AmbiguousTiming(f"pool decision at cycle {time} depends on output timing or on page release")
        if out[0]:
            return False
        context.pages = needed
        return True

    def fragment(self, port, last, payload, time, finish, accepted=True, key_error=False, uncertain=False,
                 ends=True):
        """One fragment found in SYNC; uncertain when a frame sync loss may cut it before the reassembly.

        ends is False for a fragment that runs past the end of its partition: its end-of-frame bit is written,
        but it never completes, and the loss that follows drops it.
        """
        framed = port in self.boundary
        complete = last and ends
        if last:
            self.boundary.add(port)
        else:
            self.boundary.discard(port)
        context = self.contexts.get(port)
        if not accepted:
            if context is not None:
                self.drop(port, reg.DROP_LOSS, time)
            return
        if context is None and not framed:
            return
        if key_error:
            self.drop(port, reg.DROP_LOSS, time)
            return
        if uncertain and (context is None or complete):
            raise AmbiguousTiming(f"frame on Port-ID {port:#x} at cycle {time} may be cut by a frame sync loss")
        if context is None:
            if self.contexts_full(time):
                self.count(reg.DROP_CONTEXT, time)
                self.event(4)
                return
            context = Context(port)
            if not complete:
                self.contexts[port] = context
        length = len(context.data) + len(payload)
        if not self.allocate(context, length, time, finish, complete):
            if uncertain:
                raise AmbiguousTiming(f"pool drop on Port-ID {port:#x} at cycle {time} near a frame sync loss")
            # The words before the one that found no page have taken pages, which the chain releases.
            self.contexts.pop(port, None)
            self.release(time, context.pages, self.frame_pages(length, complete) - 1, finish)
            self.drop(port, reg.DROP_POOL, time)
            return
        context.data += payload
        if complete:
            self.contexts.pop(port, None)
            entry = Delivered(self.segment, port, bytes(context.data), finish)
            self.send(entry)
            self.queue.append(entry)
            self.outputs.append(entry)
            self.delivered.append(entry)

    # FRAME PROCESSING

    def frame_bytes(self, start):
        total = 32 * len(self.words)
        shift = total - start - frame.FRAME_BITS
        if shift < 0:
            return None
        value = (self.stream >> shift) & ((1 << frame.FRAME_BITS) - 1)
        return value.to_bytes(frame.FRAME_BYTES, "big")

    def cut(self, line_byte, what):
        """Words this close to a frame sync loss may be dropped inside the pipeline."""
        if self.zone is not None and line_byte >= self.zone:
            raise AmbiguousTiming(f"{what} at line byte {line_byte} may be cut by a frame sync loss")

    def process_frame(self, event, loss_follows=False):
        line = self.frame_bytes(event.start)
        sof = event.cycle
        raw = bytearray(frame.scramble(line))
        self.zone = frame.FRAME_BYTES - 4 * (LATENCY + GUARD) if loss_follows else None
        yield sof + LATENCY
        self.count(reg.FRAMES, sof)

        # FEC
        first, corrected = rs.decode(bytes(raw[0:frame.CODEWORD]))
        indication = (first[4] if first is not None else raw[4]) >> 7
        data = bytearray()
        if indication:
            for start, end in frame.codeword_spans():
                block, symbols = rs.decode(bytes(raw[start:end]))
                if block is None:
                    self.cut(end - 1, "uncorrectable codeword")
                    self.count(reg.FEC_UNCORRECTABLE, sof + LATENCY + start // 4)
                    self.event(1)
                    block = bytes(raw[start:end])
                else:
                    if symbols:
                        self.cut(end - 1, "corrected codeword")
                    self.count(reg.FEC_CORRECTED, sof + LATENCY + start // 4, symbols)
                data += block[:-16]
            raw_data = bytearray()
            for start, end in frame.codeword_spans():
                raw_data += raw[start:end - 16]
        else:
            data = raw
            raw_data = raw
        fec = bool(indication)

        def time_of(index):
            return sof + LATENCY + frame.line_byte(index, fec) // 4

        # BIP
        if not event.first and self.previous is not None:
            parity = codes.bip8(raw_data[0:21], self.previous)
            errors = bin(parity ^ raw_data[21]).count("1")
            if errors:
                self.count(reg.BIP_ERRORS, time_of(21), errors)
                self.event(6)
        self.previous = codes.bip8(raw_data[22:])

        # KEY SWITCH AND FRAME KEY SLOT
        superframe = int.from_bytes(data[4:8], "big") & 0x3FFFFFFF
        if self.armed and self.armed_sfc == superframe:
            self.active_slot ^= 1
            self.armed = False
            self.event(5)
        slot = self.active_slot

        # PLOAMD
        yield time_of(20)
        ploam = bytes(data[8:21])
        if codes.crc8(ploam[:12]) != ploam[12]:
            self.count(reg.PLOAM_CRC, time_of(20))
        else:
            onu_id = ploam[0]
            own = self.stable(time_of(20), lambda r: bool(r.ctrl & 2 and onu_id == (r.ctrl >> 8) & 0xFF),
                              "ONU-ID match")
            if own or onu_id == 0xFF:
                if ploam[1] == 0x13:
                    self.armed = True
                    self.armed_sfc = int.from_bytes(ploam[2:6], "big") & 0x3FFFFFFF
                self.ploam_times.append(time_of(20))
                # No_message is never pushed.
                if ploam[1] == 0x0B:
                    pass
                elif len(self.ploam_fifo) >= self.ploam_depth:
                    self.count(reg.PLOAM_OVERFLOW, time_of(20))
                    self.event(3)
                else:
                    self.ploam_fifo.append(ploam[:12])

        # PLEND
        plend = None
        for copy in range(2):
            field_bytes = bytes(data[22 + 4 * copy:26 + 4 * copy])
            if codes.crc8(field_bytes[:3]) == field_bytes[3]:
                if plend is None:
                    plend = field_bytes
            else:
                self.count(reg.PLEND_CRC, time_of(29))
        yield time_of(29)
        if plend is None:
            self.lost(time_of(29))
            return
        blen = plend[0] << 4 | plend[1] >> 4
        alen = (plend[1] & 0xF) << 8 | plend[2]

        # BWMAP
        for index in range(blen):
            position = 30 + 8 * index
            if position + 8 > len(data):
                self.notes.append("BWmap beyond the frame")
                break
            structure = bytes(data[position:position + 8])
            if codes.crc8(structure[:7]) != structure[7]:
                self.count(reg.BWMAP_CRC, time_of(position))
                continue
            alloc_id = structure[0] << 4 | structure[1] >> 4
            if self.stable(time_of(position), lambda r: any(entry >> 31 and entry & 0xFFF == alloc_id
                                                            for entry in r.alloc), "Alloc-ID match"):
                self.allocations.append((self.segment, structure[:7]))

        # GEM PARTITION
        start = 30 + 8 * blen + 53 * alen
        end = len(data)
        if start + 5 > end:
            self.notes.append("GEM partition empty or beyond the frame")
        position = start
        state = SYNC
        self.gem_state = SYNC
        while end - position >= 5:
            yield time_of(position)
            line_header = int.from_bytes(data[position:position + 5], "big")
            if state == SYNC:
                header, bits = codes.hec_decode(line_header)
                if header is None:
                    self.cut(frame.line_byte(position, fec), "uncorrectable header")
                    self.count(reg.HEC_UNCORRECTABLE, time_of(position))
                    self.event(2)
                    self.lost(time_of(position))
                    state = HUNT
                    self.gem_state = HUNT
                    position += 1
                    continue
                if bits:
                    self.cut(frame.line_byte(position, fec), "corrected header")
                    self.count(reg.HEC_CORRECTED, time_of(position))
            else:
                header = line_header ^ codes.HEADER_MASK
                if codes.hec_syndrome(header) != 0:
                    if state == PRESYNC:
                        state = HUNT
                        self.gem_state = HUNT
                    position += 1
                    continue
            pli, port, pti = codes.header_fields(header)
            payload_start = position + 5
            payload_end = payload_start + pli
            overrun = payload_end > end
            if overrun:
                payload_end = end
            position = payload_end
            if state == HUNT:
                state = PRESYNC
                self.gem_state = PRESYNC
                continue
            # The header that moves PRESYNC to SYNC delivers its fragment.
            state = SYNC
            self.gem_state = SYNC
            if pli == 0:
                continue
            accepted, encrypt = self.stable(time_of(payload_start - 5), lambda r: port_entry(r, port),
                                            f"Port-ID {port:#x} lookup")
            payload = bytes(data[payload_start:payload_end])
            fragment_time = time_of(payload_start)
            uncertain = self.zone is not None and frame.line_byte(payload_end - 1, fec) >= self.zone
            key_error = False
            if encrypt and payload:
                if self.stable(fragment_time, lambda r: r.key_valid[slot], f"key slot {slot} valid bit"):
                    words = self.stable(fragment_time, lambda r: r.keys[slot], f"key slot {slot}")
                    key = b"".join(word.to_bytes(4, "big") for word in words)
                    counter = aes.fragment_counter(superframe, payload_start // 4)
                    payload = aes.apply(key, counter, payload)
                else:
                    if uncertain:
                        raise AmbiguousTiming(f"key error at cycle {fragment_time} near a frame sync loss")
                    key_error = True
                    self.count(reg.DROP_KEY, fragment_time)
                    self.event(4)
            if payload:
                self.fragment(port, bool(pti & 1), payload, fragment_time, time_of(payload_end - 1), accepted,
                              key_error, uncertain, ends=not overrun)
            if overrun:
                # A payload that runs past the partition is a delineation loss; no word of it reaches the
                # reassembly when the header fills the partition.
                self.cut(frame.line_byte(end - 1, fec), "fragment past the partition")
                self.lost(time_of(end - 1))
                state = HUNT
                self.gem_state = HUNT
        self.zone = None

    def run(self):
        self.stream = int.from_bytes(b"".join(w.to_bytes(4, "big") for w in self.words), "big")
        positions, _, _ = psync_positions(self.words)
        resets = [(a.start, a.end) for a in self.actions if a.kind == reg.RESET_CORE]
        self.strobes, events, self.sync_states = frame_sync(positions, self.read_cycle, resets)
        for number, event in enumerate(events):
            if self.advance(event.cycle):
                self.previous = None
            if event.kind == "lost":
                self.count(reg.PSYNC_LOSSES, event.cycle)
                self.event(0)
                self.lost(event.cycle + LATENCY)
                self.previous = None
                self.sync_state = HUNT
                continue
            self.sync_state = SYNC
            loss_follows = number + 1 < len(events) and events[number + 1].kind == "lost"
            steps = self.process_frame(event, loss_follows)
            for time in steps:
                if self.advance(time):
                    steps.close()
                    self.previous = None
                    self.zone = None
                    break
        self.advance(self.read_cycle - 1)
        self.deliver_until(self.read_cycle)
        if self.queue:
            raise AmbiguousTiming("frames still queued at the final read")
        final_ploam = []
        while self.ploam_fifo:
            final_ploam.append(self.ploam_fifo.pop(0))
        return {
            "strobes": [c for c in self.strobes if c < self.read_cycle and not self.in_core_reset(c)],
            "gem": [(d.segment, d.port, d.payload) for d in self.delivered],
            "alloc": self.allocations,
            "ploam": final_ploam,
            "counters": list(self.counters),
            "reads": [(a, self.read_results.get(id(a))) for a in self.actions],
            "notes": self.notes,
        }

    def in_core_reset(self, cycle):
        return any(a.start <= cycle < a.end for a in self.actions if a.kind == reg.RESET_CORE)
