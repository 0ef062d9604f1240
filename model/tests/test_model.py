# ---------------------------------------------------------------------------
# test_model.py : unit tests of the reference model
# ---------------------------------------------------------------------------
import copy
import functools
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

from bsr_model.combiner import TopSetup, cordic_phase, decode_slot  # noqa: E402
from bsr_model.fixed import sat, to_signed, wrap  # noqa: E402
from bsr_model.links import (deframe, frame_cycles, pack_frame, parse_packet,  # noqa: E402
                             read_packet, record_packet, response_packet, write_packet)
from bsr_model.memories import (FRAME, WRITE_OFFSETS, PreambleBuffer, ReplayRun,  # noqa: E402
                                cal_read, cal_write, pack_entry, phase_offsets,
                                preamble_location, request_plans, unpack_entry,
                                unpack_sample, write_offsets)
from bsr_model.partition import (SINE_TABLE, ChannelSetup, Seed, condition, cosine,  # noqa: E402
                                 decimate, decimation_phase, mix, run_partition, sine)
from bsr_model.stimulus import Reply, reply_levels, synthesize  # noqa: E402

# ---------------------------------------------------------------------------
# Arithmetic helpers
# ---------------------------------------------------------------------------


def test_wrap_and_sat():
    assert wrap(2**19, 20) == -(2**19)
    assert wrap(-(2**19) - 1, 20) == 2**19 - 1
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768
    assert to_signed(0x3FF, 10) == -1
    assert (-7 >> 2) == -2


# ---------------------------------------------------------------------------
# Sine table and mixer
# ---------------------------------------------------------------------------


def test_sine_table():
    assert len(SINE_TABLE) == 256
    assert SINE_TABLE[0] == 6 and SINE_TABLE[255] == 2047
    angles = np.arange(1024)
    exact = 2047 * np.sin(2 * np.pi * (angles + 0.5) / 1024)
    assert np.max(np.abs(sine(angles) - exact)) <= 0.5
    assert np.all(cosine(angles) == sine((angles + 256) % 1024))


def test_mixer_brings_tone_to_dc():
    freq = (5 << 19) + 517
    n = np.arange(512)
    tone = 100 * np.exp(2j * np.pi * freq * n / 2**24)
    ci = np.round(tone.real).astype(np.int64)
    cq = np.round(tone.imag).astype(np.int64)
    oi, oq = mix(ci, cq, freq)
    assert abs(np.mean(oi) - 100) < 1.5 and abs(np.mean(oq)) < 1.5


def test_seed_load_takes_effect_after_first_sample():
    ci = np.full(4, 200, dtype=np.int64)
    cq = np.zeros(4, dtype=np.int64)
    oi, _ = mix(ci, cq, 0, Seed(phase=2048, gain=512, leak_i=10, leak_q=0))
    assert oi[0] == 199
    assert oi[1] < -200 + 5 - 10 + 2


# ---------------------------------------------------------------------------
# Conditioning and decimation
# ---------------------------------------------------------------------------


def test_dc_removal_converges():
    xi = np.full(4000, 37, dtype=np.int64)
    ci, cq = condition(xi, np.zeros(4000, dtype=np.int64))
    assert ci[0] == 37 and abs(int(ci[-1])) <= 1


def test_iq_correction():
    xi = np.array([100], dtype=np.int64)
    xq = np.array([50], dtype=np.int64)
    ci, cq = condition(xi, xq, iq_gain=2048, iq_phase=-512)
    assert ci[0] == 100 and cq[0] == (50 * 2048 - 100 * 512) >> 10


def test_cic_gain_and_phase():
    o = np.full(80, 100, dtype=np.int64)
    z, dumps = decimate(o, 3)
    assert list(dumps[:2]) == [3, 11]
    assert z[-1] == 100 * 64 // 4


def test_decimation_phases_are_distinct():
    for slots in range(4, 13):
        phases = [decimation_phase(s, slots) for s in range(slots)]
        if slots <= 8:
            assert len(set(phases)) == slots
        else:
            edges = {}
            for s, phase in enumerate(phases):
                edges.setdefault((s % 4) // 2, []).append(phase)
            for lane in range((slots + 3) // 4):
                for pair in ((0, 1), (2, 3)):
                    if 4 * lane + pair[1] < slots:
                        a = decimation_phase(4 * lane + pair[0], slots)
                        b = decimation_phase(4 * lane + pair[1], slots)
                        assert abs(a - b) == 1


# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------


def test_calibration_packing_round_trip():
    rng = np.random.default_rng(1)
    words = [0] * 512
    entries = {}
    for slot in range(12):
        for channel in range(50):
            value = int(rng.integers(0, 1 << 42))
            entries[(slot, channel)] = value
            cal_write(words, slot, channel, value)
    for key, value in entries.items():
        assert cal_read(words, *key) == value
    assert all(w == 0 for w in words[400:])
    assert all(words[2 * n + 1] >> 62 == 0 for n in range(200))
    assert unpack_entry(pack_entry(4095, 1023, -512, 511)) == (4095, 1023, -512, 511)


class ReplayCheck:
    """Drives a run and checks every sent sample against the written ones.

    Keeps the start ages, read when a held slot's pointer first moves, and
    the number of sent samples that a later write of the slot had overwritten."""

    def __init__(self, run):
        self.run = run
        self.held = set()
        self.next_index = {}
        self.start = {}
        self.ages = []
        self.lost = 0

    def step(self, request=None):
        run = self.run
        counts = [len(values) for values in run.values]
        pointers = list(run.buffer.pointer)
        accepted = request is not None and request < run.buffer.slots and request not in self.held

        write, sent, _ = run.step(request)

        assert run.buffer.fifo_fill <= PreambleBuffer.FIFO_DEPTH

        # Start reads
        for slot in self.held & set(self.start):
            if run.buffer.pointer[slot] != pointers[slot]:
                assert pointers[slot] == self.start[slot] % 128
                self.ages.append(counts[slot] - self.start.pop(slot))

        # Sent sample
        ending = None
        if sent is not None:
            slot, b_i, b_q, last = sent
            assert write is None or write[0] in self.held
            assert slot in self.next_index
            index = self.next_index[slot]
            if (b_i, b_q) != run.values[slot][index]:
                assert (b_i, b_q) in run.values[slot][index + 64::64]
                self.lost += 1
            newest = index == counts[slot] - 1
            assert last == (newest and (write is None or write[0] != slot))
            if last:
                del self.next_index[slot]
                ending = slot
            else:
                self.next_index[slot] = index + 1

        # Request
        if accepted:
            self.next_index[request] = counts[request] - 16
            self.start[request] = counts[request] - 16
            self.held.add(request)
        self.held.discard(ending)
        return write, sent

    def finish(self, limit=40000):
        for _ in range(limit):
            if not self.held:
                break
            self.step()
        assert not self.held and not self.next_index and not self.run.buffer.held_slots()


def replay_check(run, plan, limit=40000):
    """Requests from {cycle: slot}, returning the start ages and lost samples."""
    check = ReplayCheck(run)
    for cycle in range(max(plan, default=0) + 1):
        check.step(plan.get(cycle))
    check.finish(limit)
    return check.ages, check.lost


def test_write_offsets_follow_decimation_phases():
    for slots, offsets in WRITE_OFFSETS.items():
        assert phase_offsets(slots) == offsets
    for slots in range(4, 13):
        assert len(set(write_offsets(slots))) == slots


def warm_run(slots, frames=20):
    run = ReplayRun(slots)
    run.warm_up(frames)
    return run


def test_preamble_buffer_replay():
    run = warm_run(12)
    ages, lost = replay_check(run, {0: 5, 3: 5, 5: 12})
    assert len(ages) == 1 and 16 <= ages[0] <= 17 and lost == 0
    assert run.last_sends[5] - run.first_sends[5] >= 15

    # Sample 99 of slot 4 still waits in its stage register
    buffer = PreambleBuffer(12)
    for k in range(100):
        for slot in range(12):
            buffer.write(slot, (k + slot) % 500 - 250, -(k % 300))
    assert buffer.staged[4] and buffer.stored(4) == 99
    assert buffer.request(4)
    assert not buffer.request(4)
    assert not buffer.request(12)
    assert buffer.start_ages() == {4: 16}
    samples = [buffer.cycle() for _ in range(40)]
    sent = [sample for sample in samples if sample is not None]
    assert [sample[1] for sample in sent] == [(k + 4) % 500 - 250 for k in range(84, 100)]
    assert samples[:2] == [None] * 2 and samples[2] is not None
    assert sent[-1][3] and not any(s[3] for s in sent[:-1])
    assert buffer.cycle() is None and not buffer.held_slots()


@pytest.mark.parametrize("slots", [10, 11, 12])
def test_paired_writes_above_ten_slots(slots):
    buffer = PreambleBuffer(slots)
    macro_writes = 0
    for k in range(128):
        _, position = preamble_location(3, k)
        staging = buffer.stages(3)
        assert not staging or (position != 2 and k % 64 != 63)
        macro_writes += not staging
        buffer.write(3, k % 500, -k % 500)

        stored = k + 1 - buffer.staged[3]
        assert buffer.staged[3] == (stored == k)
        if buffer.staged[3]:
            assert unpack_sample(buffer.stage[3]) == (k % 500, -k % 500)
        for count in range(max(0, k - 63), stored):
            assert buffer.read_sample(3, count) == (count % 500, -count % 500)

    # Slot 3 region holds 21 whole rows and one sample
    assert macro_writes == (86 if slots > 10 else 128)


def test_replay_request_edges():
    run = warm_run(8)
    write_cycle = next(c for c in range(16) if run.writer.get((run.time + c) % 16) == 3)
    ages, lost = replay_check(run, {write_cycle: 3})
    assert len(ages) == 1 and lost == 0

    # Requests in the cycle of the pre_last and one cycle later
    base = copy.deepcopy(run)
    replay_check(run, {0: 3})
    last = run.last_sends[3] - base.time
    ignored = copy.deepcopy(base)
    ages, _ = replay_check(ignored, {0: 3, last: 3})
    assert len(ages) == 1
    ages, _ = replay_check(base, {0: 3, last + 1: 3})
    assert len(ages) == 2 and base.requests[3] == run.last_sends[3] + 1


def test_preamble_rows_of_neighbours():
    buffer = PreambleBuffer(8)
    for k in range(64):
        for slot in range(8):
            buffer.write(slot, slot * 10 + k % 7, -k)
    for slot in range(8):
        for k in range(64):
            assert buffer.read_sample(slot, k) == (slot * 10 + k % 7, -k)

    # Replays across the end of every region and across the wrap of the count
    for slots in (8, 12):
        for frames in (74, 76, 79, 140):
            run = warm_run(slots, frames)
            ages, lost = replay_check(run, {slot: slot for slot in range(slots)})
            assert len(ages) == slots and lost == 0


@functools.lru_cache(maxsize=None)
def all_at_once_results(slots):
    base = warm_run(slots)
    ages = []
    lost = 0
    for phase in (0, 3, 6, 9, 13):
        ready = copy.deepcopy(base)
        for _ in range(phase):
            ready.step()
        for plan in request_plans(slots, phase, count=4):
            found, overwritten = replay_check(copy.deepcopy(ready), plan)
            assert len(found) == slots
            ages += found
            lost += overwritten
    return max(ages), lost


@pytest.mark.parametrize("slots", range(4, 13))
def test_replay_rule_all_slots_in_one_frame(slots):
    worst, _ = all_at_once_results(slots)
    assert worst > 16


@pytest.mark.parametrize("slots", range(4, 13))
def test_replay_bound_all_slots_in_one_frame(slots):
    worst, lost = all_at_once_results(slots)
    assert lost == 0 and worst <= 64


def succession_results(slots, frames=400, delay=8):
    """Every slot requesting again delay cycles after its sixteenth live sample."""
    run = warm_run(slots)
    check = ReplayCheck(run)
    live = [len(values) - 16 for values in run.values]
    due = []
    for _ in range(frames * FRAME):
        for slot in range(slots):
            count = live[slot] + 16
            if (slot not in check.held and slot not in due and len(run.values[slot]) >= count
                    and run.write_times[slot][count - 1] + delay <= run.time):
                due.append(slot)
        _, sent = check.step(due.pop(0) if due else None)
        if sent is not None and sent[3]:
            live[sent[0]] = len(run.values[sent[0]])
    check.finish()
    return check.ages, check.lost


@pytest.mark.parametrize("slots", range(4, 13))
def test_replay_bound_in_succession(slots):
    ages, lost = succession_results(slots)
    assert len(ages) >= 5 * slots
    assert lost == 0 and max(ages) <= 64


# ---------------------------------------------------------------------------
# Combiner
# ---------------------------------------------------------------------------


def test_cordic_phase():
    for degrees in range(0, 360, 15):
        angle = np.radians(degrees)
        phase = cordic_phase(int(3000 * np.cos(angle)), int(3000 * np.sin(angle)))
        assert min(abs(phase - degrees * 256 / 360), 256 - abs(phase - degrees * 256 / 360)) < 1.6


def test_decoder_recovers_fm0_and_miller():
    rng = np.random.default_rng(2)
    for miller, chip in ((0, 0), (0, 2), (1, 1), (3, 0)):
        setup = TopSetup(det_en=1, miller=miller, chip=chip, reply_bits=2, preamble=0x0FF0,
                         det_threshold=300, valid_threshold=200, weight_shift=2)
        bits = [int(b) for b in rng.integers(0, 2, setup.bits)]
        levels = [0] * 8 + reply_levels(Reply(0, 8, bits, [1] * 4, 1, setup)) + [0] * 8

        class Output:
            pass
        outputs = []
        for gain in (1, -1, 1j, 0.5 + 0.5j):
            out = Output()
            values = np.array(levels) * gain * 40
            out.bi = np.round(values.real).astype(int)
            out.bq = np.round(values.imag).astype(int)
            out.vi = out.bi * 64
            out.vq = out.bq * 64
            outputs.append(out)
        records, _ = decode_slot(0, outputs, setup)
        assert len(records) == 1 and records[0].bits == bits and records[0].detect == 8


# ---------------------------------------------------------------------------
# Links and whole partition
# ---------------------------------------------------------------------------


def test_adc_framing_round_trip():
    samples = [(-512, 511), (3, -4), (100, -100), (-1, 0)]
    cycles = [(0, 0x55, 0xAA)] + frame_cycles(pack_frame(samples))
    assert deframe(cycles) == samples


def test_host_packets():
    assert write_packet(0x8001, 0x1234) == [1, 8, 0, 0, 1] + [0] * 12 + [1, 2, 3, 4]
    assert read_packet(0x4100) == [2, 4, 1, 0, 0]
    packet = response_packet(0x0003, 0x28)
    assert parse_packet(packet, 16) == {"kind": "response", "address": 3, "data": 0x28}
    record = record_packet(7, 0x123456, 0xBEEF, 16, [1, 2, 3, 255], [10, 20, 30, 65535])
    assert len(record) == 8 + 4 + 24
    parsed = parse_packet(record, 16)
    assert parsed["slot"] == 7 and parsed["stamp"] == 0x123456 and parsed["bits"] == 0xBEEF
    assert parsed["phase"] == [1, 2, 3, 255] and parsed["magnitude"] == [10, 20, 30, 65535]


def test_partition_outputs_one_per_eight_samples():
    rng = np.random.default_rng(3)
    streams, _ = synthesize(800, 8, [], rng)
    setup = ChannelSetup(slots=8)
    outputs = run_partition(*streams[0], setup)
    for slot, out in enumerate(outputs):
        assert len(out.vi) == 100
        assert out.complete[0] == slot
