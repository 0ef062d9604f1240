#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_to_memory.py : clk_div2 domain reset wired to the core synchronizer
# ---------------------------------------------------------------------------
"""Writes a copy of a chip netlist in which the clock generator's clk_div2
reset flop is cleared by the core reset synchronizer's output, so that the
core reset pad clears the partitions' SRAM controls between clk_div2 edges.
check_reset_assertion.tcl must fail on it."""
import re
import sys


def instance(text, pattern, what):
    match = re.search(r"(\\" + pattern + r"\S*)\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"reset_to_memory.py: no {what} in the netlist")
    return match


def pin(match, name, what):
    found = re.search(r"\." + name + r"\(([^)]*)\)", match.group(2))
    if not found:
        sys.exit(f"reset_to_memory.py: {what} has no pin {name}")
    return found


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    stop = instance(text, r"u_clock_gen\.u_stop_sync\.u_stage0", "stop request synchronizer")
    request = pin(stop, "D", "the stop request synchronizer").group(1).strip()
    flop = instance(text, r"u_clock_gen\.rst_div2_q", "clk_div2 reset flop")
    reset = pin(flop, "RESET_B", "the clk_div2 reset flop")
    start = flop.start(2) + reset.start(1)
    end = flop.start(2) + reset.end(1)
    text = text[:start] + request + text[end:]
    open(target, "w").write(text)
    print(f"reset_to_memory.py: {flop.group(1)} RESET_B now on {request}")


if __name__ == "__main__":
    main()
