#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pull_in.py : carrier offset and leakage sweep of the loops
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys
from multiprocessing import Pool

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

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
PHASES = 256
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
GRID = (125, 250, 375, 500, 750, 1000, 1500, 2000, 3000, 4000, 6000, 8000)

SPECIFICATION = os.path.join(os.path.dirname(HERE), "doc", "plan.rst")
TABLE_TITLE = "Loop range at the reset shifts"


# ---------------------------------------------------------------------------
# One run
# ---------------------------------------------------------------------------

def exciter(offset, level, phase, phases):
    """ADC samples of one antenna: the slot's exciter tone, starting at
    phase / phases of a turn, and noise seeded by phase."""
    rng = np.random.default_rng(phase)
    samples = np.arange(8 * OUTPUTS)
    omega = 2 * np.pi * (slot_frequency(SLOT) + offset) / 2**24
    x = level * np.exp(1j * (omega * samples + 2 * np.pi * phase / phases))
    x += NOISE * (rng.standard_normal(len(samples)) + 1j * rng.standard_normal(len(samples)))
    xi = np.clip(np.round(x.real), -512, 511).astype(np.int64)
    xq = np.clip(np.round(x.imag), -512, 511).astype(np.int64)
    return xi, xq


def run(point):
    """Cancelled and pulled in at every phase, and at offset 0 the largest
    frequency error after SETTLE over the phases. A point other than offset 0
    stops at the first phase that fails both criteria, since no later phase
    can change its result."""
    offset, level, phases = point
    setup = ChannelSetup()
    setup.freq = [slot_frequency(slot) for slot in range(12)]
    loops = Loops(start=0, delay=DELAY, ki=KI, kp=KP, lshift=LSHIFT)
    cancelled = pulled_in = True
    worst = 0.0
    for phase in range(phases):
        ci, cq = condition(*exciter(offset, level, phase, phases))
        output = track_slot(ci, cq, setup, SLOT, loops)
        energy = np.abs(output.vi) + np.abs(output.vq)
        error = np.convolve(output.fcorr - offset, np.ones(AVERAGE) / AVERAGE, "valid")
        cancelled &= bool(energy[SETTLE:].max() < ENERGY_LIMIT)
        pulled_in &= bool(np.abs(error[-HOLD:]).max() <= FREQUENCY_ERROR)
        worst = max(worst, float(np.abs(error[SETTLE:]).max()))
        if offset != 0 and not cancelled and not pulled_in:
            break
    return (offset, level), (cancelled, pulled_in, worst)


def largest(offsets, passes):
    """Largest offset up to which every offset passes, 0 if only 0 does, None if not even 0."""
    if not passes(0):
        return None
    found = 0
    for offset in offsets:
        if not passes(offset):
            break
        found = offset
    return found


def span_text(low, high):
    if low is None or high is None:
        return "none"
    return f"-{low} to +{high}"


def hertz_text(offset):
    return f"{offset * HERTZ_PER_UNIT / 1e3:.2f} kHz"


# ---------------------------------------------------------------------------
# Specification table
# ---------------------------------------------------------------------------

def stated_ranges(specification):
    """Level -> (cancelled, pulled in) spans from the specification's table."""
    with open(specification) as text:
        lines = text.read().splitlines()
    start = next((index for index, line in enumerate(lines) if TABLE_TITLE in line), None)
    if start is None:
        raise SystemExit(f"pull_in: no table '{TABLE_TITLE}' in the specification")
    ranges = {}
    rules = 0
    for line in lines[start + 1:]:
        if re.match(r"^\s*=+(\s+=+)+\s*$", line):
            rules += 1
            if rules == 3:
                break
            continue
        if rules < 2 or not line.strip():
            continue
        cells = re.split(r"\s{2,}", line.strip())
        if len(cells) != 4 or not cells[0].isdigit():
            raise SystemExit(f"pull_in: unparsed table line '{line.strip()}'")
        ranges[int(cells[0])] = (parse_span(cells[1], line), parse_span(cells[2], line))
    if sorted(ranges) != sorted(LEVELS):
        raise SystemExit(f"pull_in: the table gives levels {sorted(ranges)}, the sweep runs {list(LEVELS)}")
    return ranges


def parse_span(cell, line):
    if cell == "none":
        return None
    found = re.match(r"^-(\d+) to \+(\d+)\b", cell)
    if not found:
        raise SystemExit(f"pull_in: unparsed range '{cell}' in '{line.strip()}'")
    return int(found.group(1)), int(found.group(2))


# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Loop range of the reference model")
    parser.add_argument("--check", action="store_true",
                        help="fail unless every range the specification states is met")
    parser.add_argument("--levels", type=int, nargs="+", default=list(LEVELS))
    parser.add_argument("--phases", type=int, default=PHASES,
                        help="carrier phases of each point, evenly spaced over a turn")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--specification", default=SPECIFICATION)
    options = parser.parse_args()

    stated = stated_ranges(options.specification) if options.check else {}
    offsets = [0] + [sign * offset for offset in GRID for sign in (1, -1)]
    points = [(offset, level, options.phases) for level in options.levels for offset in offsets]
    with Pool(options.jobs) as pool:
        results = dict(pool.imap_unordered(run, points))

    print(f"CTRL 0x{CTRL:04X} (reset shifts ki {KI}, kp {KP}, lshift {LSHIFT}, both loops on), "
          f"slot {SLOT}, one antenna")
    print(f"exciter tone from sample 0 at {options.phases} phases evenly spaced over a turn, "
          f"noise {NOISE} LSB rms per component, {OUTPUTS} outputs ({OUTPUTS / 4e3:.3f} ms), "
          f"correction used {DELAY} samples after its output")
    print(f"cancelled: |vi| + |vq| < {ENERGY_LIMIT} at every output from output {SETTLE} on")
    print(f"pulled in: fcorr within {FREQUENCY_ERROR} units of the offset ({AVERAGE}-output mean) "
          f"over the last {HOLD} outputs")
    print()
    print(f"{'level':>6}  {'offsets cancelled':>18}  {'offsets pulled in':>18}  "
          f"{'largest fcorr error at offset 0':>31}")

    failures = []
    for level in options.levels:
        spans = []
        for column in (0, 1):
            high = largest(GRID, lambda offset: results[(offset, level)][column])
            low = largest(GRID, lambda offset: results[(-offset, level)][column])
            spans.append((low, high))
        worst = round(results[(0, level)][2])
        print(f"{level:>6}  {span_text(*spans[0]):>18}  {span_text(*spans[1]):>18}  "
              f"{worst:>16} ({hertz_text(worst)})")
        if options.check:
            for column, name in ((0, "cancelled"), (1, "pulled in")):
                claim = stated[level][column]
                if claim is None:
                    continue
                for offset in [0] + [o for o in GRID if o <= claim[1]] + [-o for o in GRID if o <= claim[0]]:
                    if not results[(offset, level)][column]:
                        failures.append(f"level {level}: offset {offset:+d} not {name}, "
                                        f"the specification states {span_text(*claim)}")
    print()
    print("offsets and errors in FREQ units (turns times 2^24 per sample), levels in ADC LSB")
    if options.check:
        for failure in failures:
            print(f"FAIL: {failure}")
        print(f"pull-in check: {len(failures)} failures against the specification's table "
              f"over levels {' '.join(str(level) for level in options.levels)}")
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
