# ---------------------------------------------------------------------------
# combiner.py : reply detection, antenna combining and FM0/Miller decoding
# ---------------------------------------------------------------------------
from dataclasses import dataclass, field

from .fixed import sat

CORDIC_ANGLES = (512, 302, 160, 81, 41, 20, 10, 5)


@dataclass
class TopSetup:
    det_en: int = 0
    miller: int = 0
    chip: int = 0
    weight_shift: int = 4
    det_threshold: int = 0x1000
    valid_threshold: int = 0x1000
    reply_bits: int = 0x10
    preamble: int = 0x1D2B

    @property
    def ctrl(self):
        return (self.det_en | (self.miller << 1) | (self.chip << 4)
                | (self.weight_shift << 8))

    @property
    def bits(self):
        return 4 * (self.reply_bits if self.reply_bits else 16)

    @property
    def bit_length(self):
        return 2 * (1 << self.miller) * (1 << self.chip)

    @property
    def reply_length(self):
        """Slot samples from the first preamble sample to the last bit."""
        return 16 + self.bits * self.bit_length


@dataclass
class Record:
    slot: int
    detect: int                  # slot output index of the first ACQUIRE sample
    end: int                     # slot output index of the last decoded sample
    bits: list
    phase: list = field(default_factory=list)
    magnitude: list = field(default_factory=list)
    correlation: list = field(default_factory=list)

    @property
    def bits_value(self):
        value = 0
        for bit in self.bits:
            value = (value << 1) | bit
        return value


def cordic_phase(c_i, c_q):
    """8-bit phase of (c_i, c_q) from the vectoring CORDIC."""
    angle = 0
    if c_i < 0:
        c_i, c_q = -c_i, -c_q
        angle = 2048
    for k, step in enumerate(CORDIC_ANGLES):
        if c_q >= 0:
            c_i, c_q = c_i + (c_q >> k), c_q - (c_i >> k)
            angle += step
        else:
            c_i, c_q = c_i - (c_q >> k), c_q + (c_i >> k)
            angle -= step
    return (angle % 4096) >> 4


def energy(slot_outputs, index):
    return sum(abs(int(out.vi[index])) + abs(int(out.vq[index])) for out in slot_outputs)


def subcarrier(j, miller, chip_length):
    return -1 if miller > 0 and (j // chip_length) % 2 else 1


def decode_slot(slot, outputs, setup: TopSetup, segments=None, quiet_after=0):
    """Records of one slot. outputs: per antenna SlotOutput of this slot.

    segments: optional list of (first output index, TopSetup) that replace the
    setup from that output on; a reply takes the setup of its detection.
    """
    count = len(outputs[0].vi)
    records = []
    attempts = []
    index = 0
    while index < count:
        current = setup
        if segments:
            for start, seg_setup in segments:
                if index >= start:
                    current = seg_setup
        if not current.det_en or energy(outputs, index) <= current.det_threshold:
            index += 1
            continue
        if index + current.reply_length > count:
            break
        detect = index
        pattern = [1 if (current.preamble >> k) & 1 else -1 for k in range(16)]
        corr = []
        for out in outputs:
            c_i = sum(p * int(out.bi[detect + k]) for k, p in enumerate(pattern))
            c_q = sum(p * int(out.bq[detect + k]) for k, p in enumerate(pattern))
            corr.append((c_i, c_q))
        total = sum(abs(c_i) + abs(c_q) for c_i, c_q in corr)
        attempts.append((detect, total))
        if total <= current.valid_threshold:
            index = detect + 16
            continue
        weights = [(sat(c_i >> current.weight_shift, 10), sat(c_q >> current.weight_shift, 10))
                   for c_i, c_q in corr]
        chip_length = 1 << current.chip
        half = (1 << current.miller) * chip_length
        position = detect + 16
        bits = []
        for _ in range(current.bits):
            sums = [0, 0]
            for j in range(2 * half):
                y = sum(w_i * int(out.bi[position + j]) + w_q * int(out.bq[position + j])
                        for (w_i, w_q), out in zip(weights, outputs))
                sums[j // half] += subcarrier(j, current.miller, chip_length) * y
            flag = (sums[0] < 0) != (sums[1] < 0)
            bits.append(int(flag) if current.miller else int(not flag))
            position += 2 * half
        record = Record(slot, detect, position - 1, bits,
                        [cordic_phase(c_i, c_q) for c_i, c_q in corr],
                        [min(abs(c_i) + abs(c_q), 0xFFFF) for c_i, c_q in corr],
                        corr)
        records.append(record)
        index = position + quiet_after
    return records, attempts
