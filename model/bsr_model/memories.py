# ---------------------------------------------------------------------------
# memories.py : preamble buffer and calibration memory formats
# ---------------------------------------------------------------------------
from .fixed import to_signed, to_unsigned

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


class PreambleBuffer:
    """Two 256x32 banks written by bit mask, with the replay queue."""

    def __init__(self, slots):
        self.slots = slots
        self.bank_a = [0] * 256
        self.bank_b = [0] * 256
        self.write_count = [0] * slots
        self.queue = []
        self.start = {}

    def write(self, slot, b_i, b_q):
        row, position = preamble_location(slot, self.write_count[slot])
        sample = pack_sample(b_i, b_q)
        if position == 0:
            self.bank_a[row] = (self.bank_a[row] & ~0xFFFFF & 0xFFFFFFFF) | sample
        elif position == 1:
            self.bank_a[row] = (self.bank_a[row] & 0xFFFFF) | ((sample & 0xFFF) << 20)
            self.bank_b[row] = (self.bank_b[row] & ~0xFF & 0xFFFFFFFF) | (sample >> 12)
        else:
            self.bank_b[row] = (self.bank_b[row] & ~(0xFFFFF << 8) & 0xFFFFFFFF) | (sample << 8)
        self.write_count[slot] = (self.write_count[slot] + 1) % 128

    def read_sample(self, slot, count):
        row, position = preamble_location(slot, count)
        if position == 0:
            sample = self.bank_a[row] & 0xFFFFF
        elif position == 1:
            sample = (self.bank_a[row] >> 20) | ((self.bank_b[row] & 0xFF) << 12)
        else:
            sample = (self.bank_b[row] >> 8) & 0xFFFFF
        return unpack_sample(sample)

    def request(self, slot):
        if slot >= self.slots or slot in self.start:
            return False
        self.start[slot] = (self.write_count[slot] - 16) % 128
        self.queue.append(slot)
        return True

    def read_next(self):
        """One replay read: (slot, b_i, b_q, last) or None when idle."""
        if not self.queue:
            return None
        slot = self.queue[0]
        count = self.start[slot]
        b_i, b_q = self.read_sample(slot, count)
        last = (count + 1) % 128 == self.write_count[slot]
        self.start[slot] = (count + 1) % 128
        if last:
            self.queue.pop(0)
            del self.start[slot]
        return slot, b_i, b_q, last
