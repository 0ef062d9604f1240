#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# trace.py : preamble buffer cycle trace from the model
# ---------------------------------------------------------------------------
import argparse
import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bsr_model.memories import FRAME, PreambleBuffer, pack_sample, write_offsets  # noqa: E402

# Every slot writes 30 samples before the first request, so that no replay
# reads a row position that the macros have never been written at.
WARM_UP = 30 * FRAME
DRAIN = 2000
SLOT_NUMBERS = 16


class Trace:
    def __init__(self, slots, seed):
        self.slots = slots
        self.buffer = PreambleBuffer(slots)
        self.writer = {offset: slot for slot, offset in enumerate(write_offsets(slots))}
        self.rng = random.Random(seed)
        self.time = 0
        self.lines = []
        self.writes = [0] * slots
        self.ended = []
        self.figures = dict.fromkeys(["requests", "accepted", "held", "outside", "at_last",
                                      "replays", "samples", "overlaid"], 0)

    # Inputs

    def next_write(self):
        """This cycle's write as the model takes it, or None."""
        slot = self.writer.get(self.time % FRAME)
        if slot is None:
            return None
        return (slot, self.rng.randrange(-512, 512), self.rng.randrange(-512, 512))

    def ends_now(self, write):
        """Slot whose pre_last the model sends in this cycle, or None."""
        if not self.buffer.held_slots():
            return None
        sent = copy.deepcopy(self.buffer).cycle(write)
        return sent[0] if sent is not None and sent[3] else None

    # Cycle

    def step(self, write, request=None):
        figures = self.figures
        held = self.buffer.held_slots()

        # Fields that are not valid carry random values, which the buffer must ignore
        if write is None:
            write_fields = (0, self.rng.randrange(SLOT_NUMBERS), self.rng.randrange(1 << 20))
        else:
            write_fields = (1, write[0], pack_sample(*write[1:]))
        if request is None:
            request_fields = (0, self.rng.randrange(SLOT_NUMBERS))
        else:
            request_fields = (1, request)
            figures["requests"] += 1
            if request >= self.slots:
                figures["outside"] += 1
            elif request in held:
                figures["held"] += 1
            else:
                figures["accepted"] += 1

        sent = self.buffer.cycle(write, request)

        if sent is None:
            expected = (0, 0, 0, 0)
        else:
            slot, b_i, b_q, last = sent
            expected = (1, int(last), slot, pack_sample(b_i, b_q))
            figures["samples"] += 1
            figures["overlaid"] += write is not None
            if last:
                figures["replays"] += 1
                self.ended.append(slot)
        if write is not None:
            self.writes[write[0]] += 1

        self.lines.append("%x%x%05x%x%x%x%x%x%05x" % (write_fields + request_fields + expected))
        self.time += 1

    def idle(self, cycles):
        for _ in range(cycles):
            self.step(self.next_write())

    def settle(self, limit=20000):
        for _ in range(limit):
            if not self.buffer.held_slots() and not self.buffer.fifo and not self.buffer.in_flight:
                return
            self.step(self.next_write())
        sys.exit("trace.py: replays still running %d cycles after the last request" % limit)

    # Phases

    def bursts(self, end):
        """Every slot requests within one frame, in random order, until the cycle end.

        Half the bursts take consecutive cycles, the rest random cycles of the
        frame, whose free cycles may request any slot number."""
        rng = self.rng
        consecutive = True
        while self.time + 4 * FRAME < end:
            self.idle(rng.randrange(FRAME))
            order = rng.sample(range(self.slots), self.slots)
            if consecutive:
                plan = dict(enumerate(order))
            else:
                plan = dict(zip(rng.sample(range(FRAME), self.slots), order))
            for cycle in range(FRAME):
                request = plan.get(cycle)
                if request is None and not consecutive and rng.random() < 0.3:
                    request = rng.randrange(SLOT_NUMBERS)
                self.step(self.next_write(), request)
            consecutive = not consecutive
            self.settle()
            self.idle(rng.randrange(40))

    def random_requests(self, end):
        """Single requests of any slot number, some in the cycle of a pre_last or the next."""
        rng = self.rng
        follow = None
        while self.time < end:
            write = self.next_write()
            request = None
            if follow is not None:
                request, follow = follow, None
            elif rng.random() < 0.25:
                ending = self.ends_now(write)
                if ending is not None:
                    if rng.random() < 0.5:
                        request = ending
                        self.figures["at_last"] += 1
                    else:
                        follow = ending
            if request is None and rng.random() < 1 / 12:
                request = rng.randrange(SLOT_NUMBERS)
            self.step(write, request)

    def succession(self, end):
        """Each slot requests again a few cycles after its sixteenth write past its pre_last."""
        rng = self.rng
        due = []
        waiting = {slot: 0 for slot in rng.sample(range(self.slots), self.slots)}
        live = {}
        self.ended = []
        while self.time < end:
            for slot, cycle in list(waiting.items()):
                if cycle <= self.time:
                    due.append(slot)
                    del waiting[slot]
            request = due.pop(0) if due else None
            write = self.next_write()
            self.step(write, request)

            for slot in self.ended:
                live[slot] = self.writes[slot] + 16
            self.ended = []
            if write is not None and live.get(write[0]) == self.writes[write[0]]:
                del live[write[0]]
                waiting[write[0]] = self.time + rng.randrange(11)


def main(argv):
    parser = argparse.ArgumentParser(description="Preamble buffer inputs and model outputs, one hex line a cycle.")
    parser.add_argument("--slots", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    if not 4 <= args.slots <= 12:
        sys.exit("trace.py: SLOTS = %d, the buffer is built for 4 to 12 slots" % args.slots)
    if args.cycles < WARM_UP + DRAIN + 40 * FRAME:
        sys.exit("trace.py: %d cycles leave no room for the requests" % args.cycles)

    # Phases
    trace = Trace(args.slots, args.seed)
    busy = args.cycles - WARM_UP - DRAIN
    trace.idle(WARM_UP)
    trace.bursts(WARM_UP + busy * 35 // 100)
    trace.random_requests(WARM_UP + busy * 65 // 100)
    trace.succession(args.cycles - DRAIN)
    trace.settle()
    trace.idle(args.cycles - trace.time)
    if trace.time != args.cycles:
        sys.exit("trace.py: the last replays ran past cycle %d" % args.cycles)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(trace.lines) + "\n")

    figures = trace.figures
    print("trace at SLOTS = %d, seed %d: %d cycles, %d requests (%d taken, %d of held slots, "
          "%d in a pre_last cycle, %d above the slots), %d replays, %d samples sent, %d in write cycles"
          % (args.slots, args.seed, trace.time, figures["requests"], figures["accepted"], figures["held"],
             figures["at_last"], figures["outside"], figures["replays"], figures["samples"], figures["overlaid"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
