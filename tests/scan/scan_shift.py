#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : scan chain trace and shift simulation of a netlist
# ---------------------------------------------------------------------------

import argparse
import math
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Flat, NetlistError, read_modules  # noqa: E402

SCAN_PERIOD_NS = 40.0

# ---------------------------------------------------------------------------
# Cells on a scan path
# ---------------------------------------------------------------------------

# Cells that pass the scan data on unchanged or inverted: name pattern,
# input pin, output pin, inversion, and whether the cell is a lockup latch
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"),        "A",   "X",   False, False),
    (re.compile(r"sg13g2_dlygate\w+$"),     "A",   "X",   False, False),
    (re.compile(r"sg13g2_inv_\d+$"),        "A",   "Y",   True,  False),
    (re.compile(r"sg13g2_dllrq_\d+$"),      "D",   "Q",   False, True),
    (re.compile(r"sg13g2_IOPadIn$"),        "pad", "p2c", False, False),
    (re.compile(r"sg13g2_IOPadOut\w+$"),    "c2p", "pad", False, False),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")

# Cells that a clock passes on its way from the clock mux to a register
CLOCK_CELLS = [
    (re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$"), "A",   "X",    False),
    (re.compile(r"sg13g2_inv_\d+$"),             "A",   "Y",    True),
    (re.compile(r"sg13g2_s?lgcp_\d+$"),          "CLK", "GCLK", False),
]

# Tester timing in shift, in clock periods after the rising edge: each
# input bit is applied at a quarter period and each output strobed at three
# quarters, inside the windows that the shift constraints give the tester.
APPLY_AT  = 0.25
STROBE_AT = 0.75


def pass_role(cell):
    for pattern, input_pin, output_pin, inverts, lockup in PASS_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin, inverts, lockup
    return None


class ChainError(Exception):
    pass


# ---------------------------------------------------------------------------
# Structural trace
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, flat, scan_out_ports):
        self.flat  = flat
        self.loads = {}
        self.flops = []
        for index, (path, cell, pins) in enumerate(flat.cells):
            if SCAN_FLOP.match(cell):
                self.flops.append(index)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((index, pin))
        self.out_nets = {}
        for name in scan_out_ports:
            self.out_nets.setdefault(flat.ports[name][1], []).append(name)
        self.clock_driver = {}
        for path, cell, pins in flat.cells:
            for pattern, input_pin, output_pin, inverts in CLOCK_CELLS:
                if pattern.match(cell) and input_pin in pins and output_pin in pins:
                    self.clock_driver[pins[output_pin]] = (pins[input_pin], inverts)

    def falling(self, index, pin):
        """True where the clock at a cell pin is inverted from its source."""
        net = self.flat.cells[index][2].get(pin)
        inverted = False
        for _ in range(64):
            if net not in self.clock_driver:
                return inverted
            net, inverts = self.clock_driver[net]
            inverted ^= inverts
        raise ChainError(f"clock of {self.flat.cells[index][0]} loops")

    def next_stop(self, nets):
        """Follow pass cells from (net, inversion) pairs to the scan flops and
        scan outputs that they reach."""
        stops    = []
        lockups  = []
        seen     = set()
        frontier = list(nets)
        while frontier:
            net, inverted = frontier.pop()
            if net in seen or net.startswith("const:"):
                continue
            seen.add(net)
            for name in self.out_nets.get(net, []):
                stops.append(("port", name, inverted))
            for index, pin in self.loads.get(net, []):
                path, cell, pins = self.flat.cells[index]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    stops.append(("flop", index, inverted))
                    continue
                role = pass_role(cell)
                if role and pin == role[0] and role[1] in pins:
                    frontier.append((pins[role[1]], inverted ^ role[2]))
                    if role[3]:
                        lockups.append(index)
        return stops, lockups

    def trace(self, scan_in_name):
        net = self.flat.ports[scan_in_name][1]
        current  = [(net, False)]
        members  = []
        elements = []
        visited  = set()
        while True:
            stops, latches = self.next_stop(current)
            elements += [("latch", index, self.falling(index, "GATE_N")) for index in latches]
            where = self.flat.cells[members[-1]][0] if members else scan_in_name
            if not stops:
                raise ChainError(f"ends after {len(members)} flops at {where}, reaching no flop or scan output")
            if len(stops) > 1:
                names = [self.stop_name(stop) for stop in stops[:4]]
                raise ChainError(f"forks after {len(members)} flops at {where} into {', '.join(names)}")
            kind, target, inverted = stops[0]
            if kind == "port":
                return members, target, inverted, elements
            if target in visited:
                raise ChainError(f"loops back to {self.flat.cells[target][0]} after {len(members)} flops")
            visited.add(target)
            members.append(target)
            elements.append(("flop", target, self.falling(target, "CLK")))
            pins = self.flat.cells[target][2]
            current = []
            if "Q" in pins:
                current.append((pins["Q"], inverted))
            if "Q_N" in pins:
                current.append((pins["Q_N"], not inverted))

    def stop_name(self, stop):
        kind, target, _ = stop
        return target if kind == "port" else self.flat.cells[target][0]


def shift_delay(elements):
    """Strobes between a bit's application and its arrival at the output.

    Time counts half periods from the rising edge of the cycle in which the
    bit is applied. A flop takes the bit at its first active edge after the
    bit arrives, and a lockup latch passes it while its gate is low."""
    time = 2 * APPLY_AT
    for kind, _, falling in elements:
        if kind == "flop":
            edge = math.floor(time) + 1
            if (edge % 2 == 1) != falling:
                edge += 1
            time = edge
        else:
            opening = math.floor(time)
            if (opening % 2 == 0) != falling:
                time = opening + 1
    return math.ceil((time - 2 * STROBE_AT) / 2)


# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------

def write_bench(path, args, flat, cycles, pattern_file, capture_file):
    top    = flat.top
    width  = len(top.bits(args.scan_in))
    clocks = args.clock.split(",")
    resets = args.reset.split(",") if args.reset else []
    lines  = [
        "// " + "-" * 75,
        "// scan_shift_tb.sv : scan shift bench written by scan_shift.py",
        "// " + "-" * 75,
        "",
        "`timescale 1ns/10ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int WIDTH  = {width};",
        "",
        "  logic             scan_clock = 1'b0;",
        "  logic             reset_n    = 1'b0;",
        "  logic             test_mode  = 1'b0;",
        "  logic             scan_en    = 1'b0;",
        "  logic [WIDTH-1:0] scan_data  = '0;",
        "  logic [WIDTH-1:0] pattern [0:CYCLES-1];",
    ]
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        bits = len(top.bits(port))
        if direction == "output":
            if port == args.scan_out:
                lines.append(f"  wire  [{bits - 1}:0] captured;")
                connections.append(f".{port}(captured)")
            else:
                connections.append(f".{port}()")
        elif port in clocks:
            connections.append(f".{port}(scan_clock)")
        elif port in resets:
            connections.append(f".{port}(reset_n)")
        elif port == args.test_mode:
            connections.append(f".{port}(test_mode)")
        elif port == args.scan_enable:
            connections.append(f".{port}(scan_en)")
        elif port == args.scan_in:
            connections.append(f".{port}(scan_data)")
        elif direction == "input":
            connections.append(f".{port}({bits}'d0)")
        else:
            connections.append(f".{port}()")
    lines += [
        "  integer           capture;",
        "",
        f"  always #{SCAN_PERIOD_NS / 2:g} scan_clock = !scan_clock;",
        "",
        f"  {top.name} u_dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // Mode change under reset, then release with the chains in shift",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    capture = $fopen(\"{capture_file}\", \"w\");",
        "    repeat (4) @(negedge scan_clock);",
        "    test_mode = 1'b1;",
        "    repeat (4) @(negedge scan_clock);",
        "    scan_en = 1'b1;",
        "    repeat (2) @(negedge scan_clock);",
        "    reset_n = 1'b1;",
        "    repeat (2) @(negedge scan_clock);",
        "",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(posedge scan_clock);",
        f"      #{APPLY_AT * SCAN_PERIOD_NS:g} scan_data = pattern[cycle];",
        f"      #{(STROBE_AT - APPLY_AT) * SCAN_PERIOD_NS:g} $fdisplay(capture, \"%b\", captured);",
        "    end",
        "    $fclose(capture);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def measured_lag(sent, seen):
    """Smallest lag at which the output repeats the input, or None."""
    for lag in range(1, len(sent)):
        if seen[lag:] == sent[:len(sent) - lag] and len(sent) - lag >= 64:
            return lag
    return None


def compare(sent, seen, length, inverted):
    if inverted:
        sent = sent.translate(str.maketrans("01", "10"))
    expected = sent[:len(sent) - length]
    observed = seen[length:]
    unknown = [index for index, bit in enumerate(observed) if bit not in "01"]
    if unknown:
        return f"unknown at cycle {unknown[0] + length}"
    for index, (want, got) in enumerate(zip(expected, observed)):
        if want != got:
            return f"mismatch at cycle {index + length}, bit {index} of the pattern"
    return ""


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, top first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="cell and macro models")
    parser.add_argument("--clock", required=True, help="clock ports driven by the scan clock")
    parser.add_argument("--reset", default="", help="active-low reset ports")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--lengths", default="", help="expected flops of each chain, comma separated, in scan_out order")
    parser.add_argument("--stub", action="append", default=[], help="physical cell without a model")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {log}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    failures = []

    # Netlist and trace
    try:
        modules = read_modules(args.netlist)
        flat = Flat(modules, args.top).resolve()
    except (NetlistError, OSError) as error:
        print(f"FAIL: netlist not read: {error}")
        return 1
    top = flat.top
    named = [args.scan_in, args.scan_out, args.test_mode, args.scan_enable] + args.clock.split(",")
    named += args.reset.split(",") if args.reset else []
    for port in named:
        if port not in top.ports:
            print(f"FAIL: {args.top} has no port {port}")
            return 1
    scan_in_bits  = top.bits(args.scan_in)
    scan_out_bits = top.bits(args.scan_out)
    design = Design(flat, scan_out_bits)
    print(f"Netlist: {len(flat.cells)} cells, {len(design.flops)} scan flops, "
          f"{len(scan_in_bits)} scan inputs ({time.time() - started:.1f} s)")

    chains = {}
    on_chain = set()
    for name in scan_in_bits:
        try:
            members, out_name, inverted, elements = design.trace(name)
        except ChainError as error:
            chains[name] = None
            failures.append(f"{name}: {error}")
            continue
        chains[name] = {
            "out":      out_name,
            "flops":    len(members),
            "falling":  sum(1 for kind, _, falling in elements if kind == "flop" and falling),
            "lockups":  sum(1 for kind, _, _ in elements if kind == "latch"),
            "delay":    shift_delay(elements),
            "inverted": inverted,
        }
        on_chain.update(members)

    traced = [chain for chain in chains.values() if chain]
    outputs = [chain["out"] for chain in traced]
    for name in set(outputs):
        if outputs.count(name) > 1:
            failures.append(f"{name} ends {outputs.count(name)} chains")
    if len(chains) != args.chains:
        failures.append(f"{len(chains)} scan inputs for {args.chains} expected chains")
    stray = len(design.flops) - len(on_chain)
    if stray:
        failures.append(f"{stray} scan flops are on no chain")
    expected_lengths = {}
    if args.lengths:
        for name, length in zip(scan_out_bits, args.lengths.split(",")):
            expected_lengths[name] = int(length)

    # Patterns: two chain lengths and a margin, independent on every input
    longest = max([chain["flops"] for chain in traced] + [1])
    cycles = 2 * longest + 64
    generator = random.Random(args.seed)
    sent = {name: "".join(generator.choice("01") for _ in range(cycles)) for name in scan_in_bits}
    pattern_file = os.path.join(args.out, "pattern.mem")
    capture_file = os.path.join(args.out, "capture.txt")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(sent[name][cycle] for name in scan_in_bits) + "\n")

    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, args, flat, cycles, os.path.abspath(pattern_file), os.path.abspath(capture_file))
    # Physical cells, such as bond pads, get an empty module with their pins
    stubs = []
    if args.stub:
        stubs = [os.path.join(args.out, "stubs.v")]
        with open(stubs[0], "w") as handle:
            for name in args.stub:
                pins = sorted({pin.split("#")[0] for _, cell, connections in flat.cells if cell == name
                               for pin in connections})
                handle.write(f"module {name} ({', '.join(pins)});\n")
                for pin in pins:
                    handle.write(f"  inout {pin};\n")
                handle.write("endmodule\n")

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        for path in args.lib + stubs + args.netlist + [bench]:
            handle.write(os.path.abspath(path) + "\n")

    # Simulation
    log = os.path.join(args.out, "sim.log")
    command = args.simulator.format(files=shlex.quote(os.path.abspath(file_list)), top="scan_shift_tb",
                                    log=shlex.quote(os.path.abspath(log)))
    if os.path.exists(capture_file):
        os.remove(capture_file)
    sim_start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
    sim_time = time.time() - sim_start
    print(f"Simulation: {cycles} shift cycles, exit {status}, {sim_time:.0f} s, log {log}")
    seen = {}
    if status != 0:
        failures.append(f"simulator exited {status}")
    try:
        with open(capture_file) as handle:
            rows = [line.strip() for line in handle if line.strip()]
    except OSError:
        rows = []
    widths = {len(row) for row in rows}
    if len(rows) != cycles:
        failures.append(f"capture holds {len(rows)} of {cycles} cycles")
    elif widths != {len(scan_out_bits)}:
        failures.append(f"capture rows of {sorted(widths)} bits for {len(scan_out_bits)} scan outputs")
    else:
        for position, name in enumerate(scan_out_bits):
            seen[name] = "".join(row[position] for row in rows)

    # Verdict of each chain: scan_in[i] must reach scan_out[i]
    print()
    print(f"{'scan input':<14}{'scan output':<14}{'flops':>7}{'falling':>9}{'lockups':>9}"
          f"{'delay':>7}{'measured':>10}  verdict")
    for name in scan_in_bits:
        out_name = name.replace(args.scan_in, args.scan_out, 1)
        chain    = chains[name]
        problems = []
        columns  = ["-", "-", "-", "-"]
        delay    = None
        inverted = False
        if chain is None:
            problems.append("trace broken")
        else:
            columns  = [chain["flops"], chain["falling"], chain["lockups"], chain["delay"]]
            delay    = chain["delay"]
            inverted = chain["inverted"]
            if chain["out"] != out_name:
                problems.append(f"trace ends at {chain['out']}")
                out_name = chain["out"]
            expected = expected_lengths.get(out_name)
            if expected is not None and expected != chain["flops"]:
                problems.append(f"{chain['flops']} flops, {expected} expected")

        lag = None
        if out_name not in seen:
            problems.append("no capture")
        else:
            stream = seen[out_name]
            for polarity in ([inverted] if chain else [False, True]):
                sample = sent[name].translate(str.maketrans("01", "10")) if polarity else sent[name]
                lag = measured_lag(sample, stream)
                if lag:
                    inverted = polarity
                    break
            if delay is not None:
                mismatch = compare(sent[name], stream, delay, inverted)
                if mismatch:
                    problems.append(mismatch)
            if lag is None:
                problems.append("output never repeats the input")
            elif delay is not None and lag != delay:
                problems.append(f"output repeats the input after {lag} cycles")

        for problem in problems:
            failures.append(f"{name} to {out_name}: {problem}")
        text = "pass" if not problems else "FAIL: " + "; ".join(problems)
        if inverted:
            text += " (inverting)"
        print(f"{name:<14}{out_name:<14}{columns[0]:>7}{columns[1]:>9}{columns[2]:>9}{columns[3]:>7}"
              f"{lag if lag else '-':>10}  {text}")

    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    total = time.time() - started
    if failures:
        print(f"Scan shift: FAIL, {len(failures)} faults ({total:.0f} s)")
        return 1
    print(f"Scan shift: PASS, {len(traced)} chains, {len(on_chain)} flops ({total:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
