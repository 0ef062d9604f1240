#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pull_in.py : carrier offset and leakage sweep of the loops
# ---------------------------------------------------------------------------
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bsr_model.fixed import sat  # noqa: E402
from bsr_model.loops import Loops, track_slot  # noqa: E402
from bsr_model.partition import ChannelSetup, condition  # noqa: E402
from bsr_model.stimulus import slot_frequency  # noqa: E402

# Partition CTRL at reset, run with both loop enables set
CTRL_RESET = 0x8260
CTRL = CTRL_RESET | 0x3
KI = (CTRL >> 4) & 0xF
KP = (CTRL >> 8) & 0xF
LSHIFT = (CTRL >> 12) & 0xF

# Run
SLOT = 2
OUTPUTS = 8192
SEEDS = (1, 2, 3, 4)
NOISE = 1.0
DELAY = 4

# Criteria
SETTLE = 256
ENERGY_LIMIT = 1024
FREQUENCY_ERROR = 64
AVERAGE = 64
HOLD = 1024

HERTZ_PER_UNIT = 32e6 / 2**24
LEVELS = (64, 128, 192, 256, 320, 384, 448, 480)
OFFSETS = (0, 125, 250, 375, 500, 750, 1000, 1500, 2000, 3000, 4000, 6000, 8000)


# ---------------------------------------------------------------------------
# One run
# ---------------------------------------------------------------------------

def exciter(offset, level, seed):
    """ADC samples of one antenna: the slot's exciter tone and noise."""
    rng = np.random.default_rng(seed)
    samples = np.arange(8 * OUTPUTS)
    omega = 2 * np.pi * (slot_frequency(SLOT) + offset) / 2**24
    x = level * np.exp(1j * (omega * samples + rng.uniform(0, 2 * np.pi)))
    x += NOISE * (rng.standard_normal(len(samples)) + 1j * rng.standard_normal(len(samples)))
    xi = np.clip(np.round(x.real), -512, 511).astype(np.int64)
    xq = np.clip(np.round(x.imag), -512, 511).astype(np.int64)
    return xi, xq


def correction(output):
    """fcorr after each output, from the tracker's formulas."""
    integrator = 0
    values = []
    for vi, vq in zip(output.vi, output.vq):
        error = int(vq) if vi >= 0 else -int(vq)
        integrator = sat(integrator + (error >> KI), 20)
        values.append(sat((integrator >> 4) + (error >> KP), 16))
    return np.asarray(values)


results = {}


def run(offset, level):
    """Cancelled, pulled in and the largest frequency error after SETTLE, over the seeds."""
    key = (offset, level)
    if key not in results:
        setup = ChannelSetup()
        setup.freq = [slot_frequency(slot) for slot in range(12)]
        loops = Loops(start=0, delay=DELAY, ki=KI, kp=KP, lshift=LSHIFT)
        cancelled = pulled_in = True
        worst = 0.0
        for seed in SEEDS:
            ci, cq = condition(*exciter(offset, level, seed))
            output = track_slot(ci, cq, setup, SLOT, loops)
            energy = np.abs(output.vi) + np.abs(output.vq)
            error = np.convolve(output.fcorr - offset, np.ones(AVERAGE) / AVERAGE, "valid")
            cancelled &= bool(energy[SETTLE:].max() < ENERGY_LIMIT)
            pulled_in &= bool(np.abs(error[-HOLD:]).max() <= FREQUENCY_ERROR)
            worst = max(worst, float(np.abs(error[SETTLE:]).max()))
        results[key] = (cancelled, pulled_in, worst)
    return results[key]


def largest(values, passes):
    """Largest value up to which every value passes, or None."""
    found = None
    for value in values:
        if not passes(value):
            break
        found = value
    return found


def offset_text(offset):
    if offset is None:
        return "none"
    return f"{offset} ({offset * HERTZ_PER_UNIT / 1e3:.2f} kHz)"


# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------

print(f"CTRL 0x{CTRL:04X} (reset shifts ki {KI}, kp {KP}, lshift {LSHIFT}, both loops on), "
      f"slot {SLOT}, one antenna")
print(f"exciter tone from sample 0, noise {NOISE} LSB rms per component, {OUTPUTS} outputs "
      f"({OUTPUTS / 4e3:.3f} ms), seeds {' '.join(str(seed) for seed in SEEDS)}")
print(f"cancelled: |vi| + |vq| < {ENERGY_LIMIT} at every output from output {SETTLE} on")
print(f"pulled in: fcorr within {FREQUENCY_ERROR} units of the offset ({AVERAGE}-output mean) "
      f"over the last {HOLD} outputs")
print()
print(f"{'level':>6}  {'largest offset cancelled':>26}  {'largest offset pulled in':>26}  "
      f"{'largest fcorr error at offset 0':>31}")
for level in LEVELS:
    cancel_offset = largest(OFFSETS, lambda offset: run(offset, level)[0])
    pull_offset = largest(OFFSETS, lambda offset: run(offset, level)[1])
    print(f"{level:>6}  {offset_text(cancel_offset):>26}  {offset_text(pull_offset):>26}  "
          f"{offset_text(round(run(0, level)[2])):>31}")
print()
print(f"largest leakage cancelled at offset 0: "
      f"{largest(LEVELS, lambda level: run(0, level)[0])} LSB")
print("offsets and errors in FREQ units (turns times 2^24 per sample), levels in ADC LSB")
