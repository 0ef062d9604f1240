# ---------------------------------------------------------------------------
# partition.py : antenna channel data path, sample in to slot out
# ---------------------------------------------------------------------------
from dataclasses import dataclass, field

import numpy as np

from .fixed import sat, wrap

# ---------------------------------------------------------------------------
# Sine table and NCO
# ---------------------------------------------------------------------------

SINE_TABLE = np.array([int(np.floor(2047 * np.sin(2 * np.pi * (k + 0.5) / 1024) + 0.5))
                       for k in range(256)], dtype=np.int64)


def sine(theta):
    """Sine of a 10-bit angle from the quarter-wave table, scalar or array."""
    theta = np.asarray(theta, dtype=np.int64) & 1023
    quadrant = theta >> 8
    index = theta & 255
    forward = SINE_TABLE[index]
    backward = SINE_TABLE[255 - index]
    return np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                     [forward, backward, -forward], -backward)


def cosine(theta):
    return sine((np.asarray(theta, dtype=np.int64) + 256) & 1023)


def decimation_phase(slot, slots):
    lane = slot // 4
    position = slot % 4
    if slots <= 8:
        return 4 * lane + position
    return (2 * lane + (position % 2) + 4 * (position // 2)) % 8


# ---------------------------------------------------------------------------
# Configuration and state
# ---------------------------------------------------------------------------

@dataclass
class Seed:
    phase: int
    gain: int
    leak_i: int
    leak_q: int


@dataclass
class ChannelSetup:
    """Register values and pending seed loads of one partition."""
    slots: int = 8
    iq_gain: int = 1024
    iq_phase: int = 0
    freq: list = field(default_factory=lambda: [0] * 12)
    seeds: dict = field(default_factory=dict)        # slot -> Seed, loaded at sample 0
    phi_offset: dict = field(default_factory=dict)   # slot -> start phase (variants only)
    dc_start: tuple = (0, 0)                         # DC accumulators (variants only)


@dataclass
class SlotOutput:
    vi: np.ndarray
    vq: np.ndarray
    bi: np.ndarray
    bq: np.ndarray
    complete: np.ndarray      # sample index that completes each output
    fcorr: np.ndarray = None  # correction computed from each output (loop runs only)


# ---------------------------------------------------------------------------
# Sample conditioning
# ---------------------------------------------------------------------------

def condition(xi, xq, iq_gain=1024, iq_phase=0, dc_start=(0, 0)):
    """DC removal and I/Q correction of the valid samples, in order."""
    count = len(xi)
    ei = np.zeros(count, dtype=np.int64)
    eq = np.zeros(count, dtype=np.int64)
    dci, dcq = dc_start
    for n in range(count):
        value_i = wrap(int(xi[n]) - (dci >> 8), 12)
        value_q = wrap(int(xq[n]) - (dcq >> 8), 12)
        dci = wrap(dci + value_i, 20)
        dcq = wrap(dcq + value_q, 20)
        ei[n] = value_i
        eq[n] = value_q
    ci = sat(ei, 12)
    cq = sat((eq * iq_gain + ei * iq_phase) >> 10, 12)
    return ci, cq


# ---------------------------------------------------------------------------
# Mixer, decimator and tracker of one slot
# ---------------------------------------------------------------------------

def mix(ci, cq, freq, seed=None, phi_start=0):
    count = len(ci)
    steps = np.arange(count, dtype=np.int64)
    phi = (phi_start + steps * freq) & 0xFFFFFF
    leak_i = np.zeros(count, dtype=np.int64)
    leak_q = np.zeros(count, dtype=np.int64)
    if seed is not None and count > 0:
        # The load is taken by the first sample, which still mixes with the old state.
        phi[1:] = ((seed.phase << 12) + (steps[1:] - 1) * freq) & 0xFFFFFF
        leak_i[1:] = seed.leak_i << 4
        leak_q[1:] = seed.leak_q << 4
    theta = phi >> 14
    sin_value = sine(theta)
    cos_value = cosine(theta)
    mi = ci * cos_value + cq * sin_value
    mq = cq * cos_value - ci * sin_value
    oi = sat((mi >> 11) - (leak_i >> 4), 14)
    oq = sat((mq >> 11) - (leak_q >> 4), 14)
    return oi, oq


def decimate(o, phase):
    """Second-order CIC by 8, dumping where the sample count mod 8 equals phase."""
    a1 = np.cumsum(o)
    a2 = np.cumsum(a1)
    dumps = np.arange(phase, len(o), 8)
    at_dump = a2[dumps]
    c1 = np.diff(np.concatenate(([0], at_dump)))
    c2 = wrap(np.diff(np.concatenate(([0], c1))), 20)
    return sat(c2 >> 2, 16), dumps


def track(z, gain):
    v = sat((z * gain) >> 9, 16)
    return v, sat(v >> 6, 10)


def run_partition(xi, xq, setup: ChannelSetup):
    """Slot outputs of one partition for its valid samples (index 0 first after reset)."""
    xi = np.asarray(xi, dtype=np.int64)
    xq = np.asarray(xq, dtype=np.int64)
    ci, cq = condition(xi, xq, setup.iq_gain, setup.iq_phase, setup.dc_start)
    outputs = []
    for slot in range(setup.slots):
        seed = setup.seeds.get(slot)
        oi, oq = mix(ci, cq, setup.freq[slot], seed, setup.phi_offset.get(slot, 0))
        phase = decimation_phase(slot, setup.slots)
        zi, dumps = decimate(oi, phase)
        zq, _ = decimate(oq, phase)
        gain = seed.gain if seed is not None else 512
        vi, bi = track(zi, gain)
        vq, bq = track(zq, gain)
        outputs.append(SlotOutput(vi, vq, bi, bq, dumps))
    return outputs
