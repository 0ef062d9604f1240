#!/usr/bin/env python3
# deliberate test bug: the copy written here has one error in the replay.
# ---------------------------------------------------------------------------
# replay_fault.py : preamble buffer copy with one replay fault
# ---------------------------------------------------------------------------

import sys

# Each fault replaces one line of the buffer's RTL
FAULTS = {
    "start": ("request_slot_count - 7'd16",
              "request_slot_count - 7'd15"),
    "last":  ("send && !slot_waiting && (send_written == '0)",
              "send && (send_written == '0)"),
    "held":  ("(!write_valid || held_flags[write_slot])",
              "(!write_valid || !held_flags[write_slot])"),
}


def main(fault, source_path, fault_path):
    if fault not in FAULTS:
        sys.exit(f"replay_fault.py: no fault '{fault}', only {', '.join(FAULTS)}")
    original, replacement = FAULTS[fault]

    with open(source_path) as source:
        text = source.read()

    # Exactly one place, so the fault is the one intended
    found = text.count(original)
    if found != 1:
        sys.exit(f"replay_fault.py: '{original}' found {found} times in {source_path}")
    text = text.replace(original, replacement)

    with open(fault_path, "w") as copy:
        copy.write(text)
    print(f"replay_fault.py: {fault}: '{original}' is now '{replacement}'")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: replay_fault.py start|last|held SOURCE COPY")
    main(*sys.argv[1:])
