#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_to_reader.py : ADC reset wired straight to the FIFO reader's reset
# ---------------------------------------------------------------------------
"""Writes a copy of a chip netlist in which the ADC FIFO's read-side reset
flop takes its reset from the ADC reset net itself, as before the reader
got its synchronizer. check_reset_assertion.tcl must fail on it."""
import re
import sys

HOLD = r"\\u_adc_fifo\.u_read_hold\.u_stage"


def pin(text, instance, name):
    match = re.search(HOLD + instance + r"\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"reset_to_reader.py: no u_adc_fifo.u_read_hold.u_stage{instance} in the netlist")
    found = re.search(r"\." + name + r"\(([^)]*)\)", match.group(1))
    if not found:
        sys.exit(f"reset_to_reader.py: u_stage{instance} has no pin {name}")
    return match, found


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    _, data = pin(text, "0", "D")
    block, reset = pin(text, "1", "RESET_B")
    body = block.group(1)
    changed = body[:reset.start(1)] + data.group(1) + body[reset.end(1):]
    text = text[:block.start(1)] + changed + text[block.end(1):]
    open(target, "w").write(text)
    print(f"reset_to_reader.py: u_stage1 RESET_B now on {data.group(1).strip()}")


if __name__ == "__main__":
    main()
