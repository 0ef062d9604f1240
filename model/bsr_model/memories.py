# ---------------------------------------------------------------------------
# memories.py : preamble buffer and calibration memory formats
# ---------------------------------------------------------------------------
import copy
import random

from .fixed import to_signed, to_unsigned
from .partition import decimation_phase

# ---------------------------------------------------------------------------
# Calibration entries
# ---------------------------------------------------------------------------

CAL_CHANNELS = 50


def pack_entry(phase, gain, leak_i, leak_q):
    return (to_unsigned(phase, 12) | (to_unsigned(gain, 10) << 12)
            | (to_unsigned(leak_i, 10) << 22) | (to_unsigned(leak_q, 10) << 32))


def unpack_entry(entry):
    return (entry & 0xFFF, (entry >> 12) & 0x3FF,
            to_signed(entry >> 22, 10), to_signed(entry >> 32, 10))


def cal_location(slot, channel):
    """Group and position of entry (slot, channel)."""
    index = CAL_CHANNELS * slot + channel
    return index // 3, index % 3


def cal_write(words, slot, channel, entry):
    """Write one entry into a list of 64-bit words, as the bit masks do."""
    group, position = cal_location(slot, channel)
    even = 2 * group
    odd = even + 1
    mask42 = (1 << 42) - 1
    if position == 0:
        words[even] = (words[even] & ~mask42 & (2**64 - 1)) | entry
    elif position == 1:
        words[even] = (words[even] & ((1 << 42) - 1)) | ((entry & 0x3FFFFF) << 42)
        words[odd] = (words[odd] & ~0xFFFFF & (2**64 - 1)) | (entry >> 22)
    else:
        words[odd] = (words[odd] & ~(mask42 << 20) & (2**64 - 1)) | (entry << 20)


def cal_read(words, slot, channel):
    group, position = cal_location(slot, channel)
    even = words[2 * group]
    odd = words[2 * group + 1]
    if position == 0:
        return even & ((1 << 42) - 1)
    if position == 1:
        return (even >> 42) | ((odd & 0xFFFFF) << 22)
    return (odd >> 20) & ((1 << 42) - 1)


# ---------------------------------------------------------------------------
# Preamble buffer
# ---------------------------------------------------------------------------

PREAMBLE_DEPTH = 64


def pack_sample(b_i, b_q):
    return to_unsigned(b_i, 10) | (to_unsigned(b_q, 10) << 10)


def unpack_sample(sample):
    return to_signed(sample, 10), to_signed(sample >> 10, 10)


def preamble_location(slot, count):
    index = PREAMBLE_DEPTH * slot + count % PREAMBLE_DEPTH
    return index // 3, index % 3


# ---------------------------------------------------------------------------
# Write schedule
# ---------------------------------------------------------------------------

FRAME = 16

# Measured offset of each slot's write within the frame of clk_div2 cycles
WRITE_OFFSETS = {
    8: (0, 2, 5, 7, 8, 10, 13, 15),
    12: (0, 2, 9, 11, 4, 6, 13, 15, 8, 10, 1, 3),
}


def phase_offsets(slots):
    """Write offsets from the decimation phases, two cycles per phase.

    Positions 2 and 3 of a lane are captured one clk_div2 edge after
    positions 0 and 1, so their writes come one cycle later."""
    return tuple((2 * decimation_phase(slot, slots) + slot % 4 // 2) % FRAME
                 for slot in range(slots))


def write_offsets(slots):
    return WRITE_OFFSETS.get(slots) or phase_offsets(slots)


# ---------------------------------------------------------------------------
# Buffer and replay engine
# ---------------------------------------------------------------------------

class PreambleBuffer:
    """Two 256x32 banks written by bit mask, with stage registers and replays."""

    FIFO_DEPTH = 6

    def __init__(self, slots):
        self.slots = slots
        self.pair_writes = slots > 10
        self.bank_a = [0] * 256
        self.bank_b = [0] * 256
        self.write_count = [0] * slots
        self.stage = [0] * slots
        self.staged = [False] * slots
        self.start = {}
        self.pointer = [0] * slots
        self.turn = 0
        self.fifo = []
        self.in_flight = []

    # Macro access

    def write_position(self, row, position, sample):
        if position == 0:
            self.bank_a[row] = (self.bank_a[row] & ~0xFFFFF & 0xFFFFFFFF) | sample
        elif position == 1:
            self.bank_a[row] = (self.bank_a[row] & 0xFFFFF) | ((sample & 0xFFF) << 20)
            self.bank_b[row] = (self.bank_b[row] & ~0xFF & 0xFFFFFFFF) | (sample >> 12)
        else:
            self.bank_b[row] = (self.bank_b[row] & ~(0xFFFFF << 8) & 0xFFFFFFFF) | (sample << 8)

    def read_row(self, row):
        """The three samples of one row, by position."""
        return (unpack_sample(self.bank_a[row] & 0xFFFFF),
                unpack_sample((self.bank_a[row] >> 20) | ((self.bank_b[row] & 0xFF) << 12)),
                unpack_sample((self.bank_b[row] >> 8) & 0xFFFFF))

    def read_sample(self, slot, count):
        row, position = preamble_location(slot, count)
        return self.read_row(row)[position]

    # Writes

    def stages(self, slot):
        """Whether the slot's next sample waits in its stage register."""
        count = self.write_count[slot]
        _, position = preamble_location(slot, count)
        return (self.pair_writes and not self.staged[slot] and position != 2
                and count % PREAMBLE_DEPTH != PREAMBLE_DEPTH - 1)

    def stored(self, slot):
        """Write count less a sample waiting in the stage register."""
        return (self.write_count[slot] - self.staged[slot]) % 128

    def write(self, slot, b_i, b_q):
        count = self.write_count[slot]
        row, position = preamble_location(slot, count)
        sample = pack_sample(b_i, b_q)
        if self.stages(slot):
            self.stage[slot] = sample
            self.staged[slot] = True
        else:
            # A staged sample always sits just ahead of the new one in its row
            if self.staged[slot]:
                self.write_position(row, (position - 1) % 3, self.stage[slot])
                self.staged[slot] = False
            self.write_position(row, position, sample)
        self.write_count[slot] = (count + 1) % 128

    # Requests

    def request(self, slot, count=None):
        """Holds the slot with its start 16 samples behind count, the write count by default."""
        if slot >= self.slots or slot in self.start:
            return False
        if count is None:
            count = self.write_count[slot]
        self.start[slot] = (count - 16) % 128
        self.pointer[slot] = self.start[slot]
        return True

    def held_slots(self):
        return set(self.start)

    def start_ages(self):
        """Samples written since each held slot's start count."""
        return {slot: (self.write_count[slot] - start) % 128 for slot, start in self.start.items()}

    @property
    def fifo_fill(self):
        return len(self.fifo)

    # Replay fetch

    def next_fetch(self, held, counts):
        """First held slot with unread samples from the turn, or None."""
        for step in range(self.slots):
            slot = (self.turn + step) % self.slots
            if slot in held and self.pointer[slot] != counts[slot]:
                return slot
        return None

    def fetch(self, slot):
        pointer = self.pointer[slot]
        stored = self.stored(slot)
        if pointer != stored:
            row, position = preamble_location(slot, pointer)
            count = min(3 - position, (stored - pointer) % 128,
                        PREAMBLE_DEPTH - pointer % PREAMBLE_DEPTH)
            samples = self.read_row(row)[position:position + count]
        else:
            count = 1
            samples = [unpack_sample(self.stage[slot])]
        self.pointer[slot] = (pointer + count) % 128
        self.turn = (slot + 1) % self.slots
        return [(slot,) + sample for sample in samples]

    # Cycle

    def cycle(self, write=None, request=None):
        """One clk_div2 cycle, returning the sent (slot, b_i, b_q, last) or None."""
        write_slot = None if write is None else write[0]
        held = set(self.start)
        counts = list(self.write_count)
        pointers = list(self.pointer)
        fill = len(self.fifo)
        arriving = self.in_flight
        macro_write = write is not None and not self.stages(write_slot)

        # Fetch
        fetched = []
        if not macro_write and fill + len(arriving) <= 3:
            slot = self.next_fetch(held, counts)
            if slot is not None:
                fetched = self.fetch(slot)

        # Send
        sent = None
        if fill and (write is None or write_slot in held):
            head = self.fifo[0]
            slot = head[0]
            last = (all(entry[0] != slot for entry in self.fifo[1:])
                    and all(entry[0] != slot for entry in arriving)
                    and pointers[slot] == counts[slot] and write_slot != slot)
            sent = head + (last,)

        # End of cycle
        if write is not None:
            self.write(*write)
        if request is not None and request < self.slots and request not in held:
            self.request(request, counts[request])
        if sent is not None:
            self.fifo.pop(0)
            if sent[3]:
                del self.start[sent[0]]
        self.fifo.extend(arriving)
        self.in_flight = fetched
        return sent

# ---------------------------------------------------------------------------
# Scheduled runs
# ---------------------------------------------------------------------------

class ReplayRun:
    """Buffer fed by the slot write schedule, with sent samples checked."""

    def __init__(self, slots, offsets=None, seed=0):
        self.buffer = PreambleBuffer(slots)
        self.writer = {offset: slot for slot, offset in enumerate(offsets or write_offsets(slots))}
        self.rng = random.Random(seed)
        self.values = [[] for _ in range(slots)]
        self.write_times = [[] for _ in range(slots)]
        self.next_index = {}
        self.waiting = set()
        self.unread = set()
        self.ages = []
        self.requests = {}
        self.first_sends = {}
        self.last_sends = {}
        self.errors = 0
        self.time = 0

    def warm_up(self, frames=20):
        for _ in range(frames * FRAME):
            self.step()

    def step(self, request=None):
        """One cycle, returning the write, the sent sample and the held slots.

        A start's age is taken in the cycle that reads it."""
        buffer = self.buffer
        held = buffer.held_slots()
        pointers = list(buffer.pointer)
        ages = buffer.start_ages()
        if request is not None and request < buffer.slots and request not in held:
            self.next_index[request] = len(self.values[request]) - 16
            self.waiting.add(request)
            self.unread.add(request)
            self.requests[request] = self.time

        write = None
        slot = self.writer.get(self.time % FRAME)
        if slot is not None:
            write = (slot, len(self.values[slot]) % 1024 - 512, self.rng.randrange(-512, 512))
            self.values[slot].append(write[1:])
            self.write_times[slot].append(self.time)

        sent = buffer.cycle(write, request)

        # Start reads
        for slot in held & self.unread:
            if buffer.pointer[slot] != pointers[slot]:
                self.unread.discard(slot)
                self.ages.append(ages[slot])

        # Sent sample
        if sent is not None:
            replay = sent[0]
            index = self.next_index[replay]
            if replay in self.waiting:
                self.waiting.discard(replay)
                self.first_sends[replay] = self.time
            # A replay in the first 16 samples after reset sends what the buffer held
            if index >= 0 and self.values[replay][index] != sent[1:3]:
                self.errors += 1
            if sent[3]:
                if index != len(self.values[replay]) - 1:
                    self.errors += 1
                self.last_sends[replay] = self.time
                del self.next_index[replay]
            else:
                self.next_index[replay] = index + 1
        self.time += 1
        return write, sent, held

    def settle(self, limit=20000):
        """Runs until no slot is held, and returns False at the limit."""
        for _ in range(limit):
            if not self.buffer.held_slots():
                return True
            self.step()
        return False


# ---------------------------------------------------------------------------
# Replay figures
# ---------------------------------------------------------------------------

def request_plans(slots, phase, count=20, seed=1, offsets=None):
    """Requests of every slot within one frame, as {cycle: slot}."""
    rng = random.Random(seed + phase)

    # Consecutive cycles
    forward = list(range(slots))
    orders = [forward[k:] + forward[:k] for k in range(slots)]
    orders += [order[::-1] for order in orders]
    orders += [rng.sample(forward, slots) for _ in range(count)]
    plans = [dict(enumerate(order)) for order in orders]

    # Random cycles
    for _ in range(count):
        plans.append(dict(zip(rng.sample(range(FRAME), slots), rng.sample(forward, slots))))

    # Combiner timing
    offsets = offsets or write_offsets(slots)
    plans.append({(offsets[slot] + 8 - phase) % FRAME: slot for slot in forward})
    return plans


def all_at_once(slots, count=20, phases=range(FRAME), offsets=None):
    """Worst start age, error count and plans run, every slot requesting in one frame."""
    base = ReplayRun(slots, offsets)
    base.warm_up()
    worst = 0
    errors = 0
    plans = 0
    for phase in phases:
        ready = copy.deepcopy(base)
        for _ in range(phase):
            ready.step()
        for plan in request_plans(slots, phase, count, offsets=offsets):
            run = copy.deepcopy(ready)
            for cycle in range(FRAME):
                run.step(plan.get(cycle))
            if not run.settle():
                errors += 1
            worst = max([worst] + run.ages)
            errors += run.errors
            plans += 1
    return worst, errors, plans


def succession(slots, delay=8, frames=1000, offsets=None):
    """Worst start age and error count, every slot replaying in turn.

    A slot requests again delay cycles after the sixteenth write that follows
    its pre_last. The ages of the first half are left out, because every slot
    requests in the first frame."""
    run = ReplayRun(slots, offsets)
    run.warm_up()
    live = [len(values) - 16 for values in run.values]
    due = []
    settled = None
    for cycle in range(frames * FRAME):
        if cycle == frames * FRAME // 2:
            settled = len(run.ages)
        held = run.buffer.held_slots()
        for slot in range(slots):
            count = live[slot] + 16
            if (slot not in held and slot not in due and len(run.values[slot]) >= count
                    and run.write_times[slot][count - 1] + delay <= run.time):
                due.append(slot)
        _, sent, _ = run.step(due.pop(0) if due else None)
        if sent is not None and sent[3]:
            live[sent[0]] = len(run.values[sent[0]])
        if run.errors:
            return max(run.ages), run.errors
    return max(run.ages[settled:]), run.errors


def lone_latency(slots, offsets=None):
    """Worst cycles from a lone request to its first sent sample."""
    base = ReplayRun(slots, offsets)
    base.warm_up()
    worst = 0
    for phase in range(FRAME):
        for slot in range(slots):
            run = copy.deepcopy(base)
            for _ in range(phase):
                run.step()
            run.step(slot)
            for _ in range(4 * FRAME):
                if slot in run.first_sends:
                    break
                run.step()
            else:
                raise RuntimeError("no sample sent for slot %d" % slot)
            worst = max(worst, run.first_sends[slot] - run.requests[slot])
    return worst


def replay_table(slot_range=range(4, 13), count=20):
    """Rows of SLOTS, worst age all at once, in succession, lone latency, plans."""
    rows = []
    for slots in slot_range:
        once, once_errors, plans = all_at_once(slots, count)
        steady, steady_errors = succession(slots)
        rows.append((slots, once, once_errors, steady, steady_errors, lone_latency(slots), plans))
    return rows
