#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_gen_fault.py : clock generator copy with one planted fault
# ---------------------------------------------------------------------------
"""Writes a copy of the clock generator with one fault planted:
  period  the counter clears at once on a core reset, so a divided clock
          can end on a short phase;
  order   the clk_div2 domain reset asserts with run_core, while the divided
          clocks still run;
  bypass  the hold_n reset mux ignores test_mode, so in test mode the
          generator's own registers wait for hold_n instead of the pad.
make check-clock-gen must fail on each."""
import argparse
import os
import sys

FAULTS = {
    "period": [
        ("else if (run || (count == 2'd1) || (count == 2'd2))", "else if (run)"),
    ],
    "order": [
        ("always_ff @(posedge clk_div2 or negedge hold_rst_n) begin\n    if (!hold_rst_n)\n      rst_div2_q <= 1'b0;",
         "always_ff @(posedge clk_div2 or negedge run_core) begin\n    if (!run_core)\n      rst_div2_q <= 1'b0;"),
    ],
    "bypass": [
        ("reset_mux u_hold_bypass (\n    .rst_func_n (hold_n),\n    .rst_test_n (rst_pad_n),\n    .test_mode  (test_mode),",
         "reset_mux u_hold_bypass (\n    .rst_func_n (hold_n),\n    .rst_test_n (rst_pad_n),\n    .test_mode  (1'b0),"),
    ],
}


def main(argv):
    parser = argparse.ArgumentParser(description="Clock generator copy with one planted fault")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--source", required=True, help="clock generator RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    with open(args.source) as handle:
        text = handle.read()
    for old, new in FAULTS[args.fault]:
        if text.count(old) != 1:
            sys.exit(f"clock_gen_fault.py: '{old.splitlines()[0]}' found {text.count(old)} times, 1 expected")
        text = text.replace(old, new)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"clock_gen_fault.py: fault {args.fault} planted in {args.out}")


if __name__ == "__main__":
    main(sys.argv[1:])
