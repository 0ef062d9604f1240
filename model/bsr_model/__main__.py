# ---------------------------------------------------------------------------
# __main__.py : command line, writes the testbench cases
# ---------------------------------------------------------------------------
import argparse
import sys

from . import cases


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m bsr_model")
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate", help="write command, stimulus and record files")
    generate.add_argument("--out", default="tests/cases")
    generate.add_argument("runs", nargs="*", help="run names (default: all)")
    args = parser.parse_args(argv)

    chosen = [run for run in cases.RUNS
              if not args.runs or run.__name__.removeprefix("case_") in args.runs]
    for run in chosen:
        case = run()
        case.save(args.out)
        print(f"{case.name:12s} {len(case.commands):5d} commands {case.length:6d} samples "
              f"{len(case.exact):4d} exact {len(case.robust):3d} robust {len(case.held):3d} held records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
