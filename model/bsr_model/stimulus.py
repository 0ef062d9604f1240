# ---------------------------------------------------------------------------
# stimulus.py : antenna sample streams with carriers and tag replies
# ---------------------------------------------------------------------------
from dataclasses import dataclass

import numpy as np

from .combiner import TopSetup
from .partition import decimation_phase

# Centre a preamble sample's eight ADC samples in the CIC window: the output
# at index i then weights them 5,6,7,8,7,6,5,4 of 64.
REPLY_LEAD = 11
RAMP = 6


@dataclass
class Reply:
    slot: int
    first: int                 # slot output index of the first preamble sample
    bits: list
    gains: list                # complex channel gain per antenna
    amplitude: float
    setup: TopSetup
    offset: int = 0            # carrier offset from the slot's FREQ word


def slot_frequency(slot):
    """Frequency word of a slot: 1 + 4 s MHz at 32 MS/s, with an odd offset."""
    return ((4 * slot + 1) << 19) + 517 + 9973 * slot


def reply_levels(reply):
    """Baseband level of every slot output of the reply (+1 or -1)."""
    setup = reply.setup
    levels = [1 if (setup.preamble >> k) & 1 else -1 for k in range(16)]
    chip_length = 1 << setup.chip
    half = (1 << setup.miller) * chip_length
    level = -levels[-1]
    previous = 1
    for bit in reply.bits:
        if setup.miller == 0:
            first = level
            second = first if bit else -first
            level = -second
        else:
            first = level
            if bit == 0 and previous == 0:
                first = -first
            second = -first if bit else first
            level = second
            previous = bit
        for j in range(2 * half):
            sign = -1 if (j // chip_length) % 2 and setup.miller else 1
            levels.append(sign * (first if j < half else second))
    return levels


def shape(levels, ramp=RAMP):
    """Eight ADC samples per level, with raised-cosine steps between levels."""
    steps = np.repeat(np.asarray(levels, dtype=float), 8)
    if ramp <= 1:
        return steps
    smooth = steps.copy()
    weight = 0.5 - 0.5 * np.cos(np.pi * (np.arange(ramp) + 0.5) / ramp)
    for k in range(1, len(levels)):
        edge = 8 * k
        low = edge - ramp // 2
        before, after = levels[k - 1], levels[k]
        smooth[low:low + ramp] = before + (after - before) * weight
    return smooth


def reply_start(reply, slots):
    return 8 * reply.first + decimation_phase(reply.slot, slots) - REPLY_LEAD


def synthesize(length, slots, replies, rng, leak=6.0, noise=1.0, dc=3.0, extra=None):
    """Four antennas of complex ADC samples, rounded and clipped to 10 bits."""
    n = np.arange(length)
    streams = []
    tone_phase = rng.uniform(0, 2 * np.pi, size=(4, slots))
    offsets = rng.uniform(-dc, dc, size=(4, 2))
    for antenna in range(4):
        x = np.zeros(length, dtype=complex)
        x += offsets[antenna, 0] + 1j * offsets[antenna, 1]
        for slot in range(slots):
            omega = 2 * np.pi * slot_frequency(slot) / 2**24
            x += leak * np.exp(1j * (omega * n + tone_phase[antenna, slot]))
        for reply in replies:
            omega = 2 * np.pi * (slot_frequency(reply.slot) + reply.offset) / 2**24
            start = reply_start(reply, slots)
            levels = shape(reply_levels(reply))
            stop = min(length, start + len(levels))
            span = np.arange(start, stop)
            x[span] += (reply.amplitude * reply.gains[antenna] * levels[:stop - start]
                        * np.exp(1j * omega * span))
        if extra is not None:
            x += extra[antenna]
        x += noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
        xi = np.clip(np.round(x.real), -512, 511).astype(np.int64)
        xq = np.clip(np.round(x.imag), -512, 511).astype(np.int64)
        streams.append((xi, xq))
    return streams, tone_phase


def random_gains(rng, low=0.55, high=1.0):
    return list(rng.uniform(low, high, 4) * np.exp(1j * rng.uniform(0, 2 * np.pi, 4)))


def leak_seed(streams_slot_mean):
    return int(round(streams_slot_mean.real)), int(round(streams_slot_mean.imag))
