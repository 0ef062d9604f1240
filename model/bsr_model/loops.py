# ---------------------------------------------------------------------------
# loops.py : partition data path with tracking and leakage loops
# ---------------------------------------------------------------------------
from dataclasses import dataclass

import numpy as np

from .fixed import sat, wrap
from .partition import SlotOutput, condition, cosine, decimation_phase, sine

SINE = [int(v) for v in sine(np.arange(1024))]
COSINE = [int(v) for v in cosine(np.arange(1024))]


@dataclass
class Loops:
    """CTRL shifts and the timing that the pins leave open."""
    start: int       # first sample whose slot output updates the loops
    delay: int       # samples from a slot output to the lane's use of its correction
    ki: int = 6
    kp: int = 2
    lshift: int = 8
    iq_change: tuple = None   # (first sample, IQ gain, IQ phase) of a later IQ write

    @property
    def ctrl(self):
        return 0x3 | (self.ki << 4) | (self.kp << 8) | (self.lshift << 12)


def track_slot(ci, cq, setup, slot, loops):
    """Slot outputs of one slot, sample by sample."""
    seed = setup.seeds.get(slot)
    freq = setup.freq[slot]
    dump = decimation_phase(slot, setup.slots)
    gain = seed.gain if seed is not None else 512
    phi = setup.phi_offset.get(slot, 0)
    leak_i = leak_q = 0
    fcorr = step_i = step_q = 0
    pending = None
    integrator = 0

    # CIC state
    a1_i = a2_i = a1_q = a2_q = 0
    last_i = last_q = 0
    comb_i = comb_q = 0

    vi, vq, bi, bq, complete = [], [], [], [], []
    fcorr_out = []
    for n in range(len(ci)):
        if pending is not None and n >= pending[0]:
            _, fcorr, step_i, step_q = pending
            pending = None

        # Mixer and leakage subtraction
        theta = phi >> 14
        mi = int(ci[n]) * COSINE[theta] + int(cq[n]) * SINE[theta]
        mq = int(cq[n]) * COSINE[theta] - int(ci[n]) * SINE[theta]
        used_i, used_q = leak_i >> 4, leak_q >> 4
        oi = sat((mi >> 11) - used_i, 14)
        oq = sat((mq >> 11) - used_q, 14)

        # Lane state update
        if n == 0 and seed is not None:
            phi = seed.phase << 12
            leak_i = seed.leak_i << 4
            leak_q = seed.leak_q << 4
        else:
            phi = (phi + freq + wrap(fcorr, 16)) & 0xFFFFFF
            leak_i = sat(leak_i + step_i, 17)
            leak_q = sat(leak_q + step_q, 17)

        # Decimator
        a1_i += oi
        a2_i += a1_i
        a1_q += oq
        a2_q += a1_q
        if n % 8 != dump:
            continue
        c1_i, c1_q = a2_i - last_i, a2_q - last_q
        last_i, last_q = a2_i, a2_q
        zi = sat(wrap(c1_i - comb_i, 20) >> 2, 16)
        zq = sat(wrap(c1_q - comb_q, 20) >> 2, 16)
        comb_i, comb_q = c1_i, c1_q

        # Tracker
        scaled_i = sat((zi * gain) >> 9, 16)
        scaled_q = sat((zq * gain) >> 9, 16)
        vi.append(scaled_i)
        vq.append(scaled_q)
        bi.append(sat(scaled_i >> 6, 10))
        bq.append(sat(scaled_q >> 6, 10))
        complete.append(n)
        if n >= loops.start:
            # The phase detector reads the carrier before the leakage subtraction
            carrier_i = zi + (used_i << 4)
            carrier_q = zq + (used_q << 4)
            detected_q = sat(carrier_q, 16)
            error = detected_q if carrier_i >= 0 else -detected_q
            integrator = sat(integrator + (error >> loops.ki), 20)
            correction = sat((integrator >> 4) + (error >> loops.kp), 16)
            fcorr_out.append(correction)
            pending = (n + loops.delay, correction, sat(zi >> loops.lshift, 8),
                       sat(zq >> loops.lshift, 8))
        else:
            pending = (n + loops.delay, 0, 0, 0)
            fcorr_out.append(0)

    columns = (vi, vq, bi, bq, complete, fcorr_out)
    return SlotOutput(*(np.asarray(values, dtype=np.int64) for values in columns))


def run_partition_loops(xi, xq, setup, loops):
    """Slot outputs of one partition whose loops switch on at loops.start."""
    xi = np.asarray(xi, dtype=np.int64)
    xq = np.asarray(xq, dtype=np.int64)
    ci, cq = condition(xi, xq, setup.iq_gain, setup.iq_phase, setup.dc_start)
    if loops.iq_change is not None:
        # DC removal comes ahead of the I/Q correction, so the two settings splice exactly
        first, gain, phase = loops.iq_change
        later_i, later_q = condition(xi, xq, gain, phase, setup.dc_start)
        ci = np.concatenate((ci[:first], later_i[first:]))
        cq = np.concatenate((cq[:first], later_q[first:]))
    return [track_slot(ci, cq, setup, slot, loops) for slot in range(setup.slots)]
