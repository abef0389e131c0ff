#!/usr/bin/env python3
import argparse
import json
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
NETLISTS = ("6_final.v", "3_place.v")
CHAIN_REPORT = Path("log") / "3_2_scan_chains.log"
# the clk_axi divider, left off the chains so that the scan enable does not make it a port register
UNSCANNED = re.compile(r"^\\?u_clock\.phase_q\b")
REPORT_LINE = re.compile(r"^scan chains: chain (\d+) has (\d+) flip-flops$")
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bB][01xXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.X | re.S)
MACRO_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", re.M)


class Failure(Exception):
    pass


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def level_and_rev(design):
    level, _, rev = design.partition("-")
    return level, rev or "base"


def level_dir(level, rev):
    return BUILD / ("common" if level == "tl1_tag" else rev) / level


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.tokens = self.tokenize(path.read_text())
        self.position = 0
        self.parse()

    def tokenize(self, text):
        tokens = []
        line = 1
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                self.fail_at(line, f"unparsed text {text[position:match.start()][:40]!r}")
            position = match.end()
            kind = match.lastgroup
            value = match.group()
            if kind != "space":
                tokens.append((kind, value, line))
            line += value.count("\n")
        if position != len(text):
            self.fail_at(line, f"unparsed text {text[position:][:40]!r}")
        return tokens

    def fail_at(self, line, message):
        raise Failure(f"{shown(self.path)}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            raise Failure(f"{shown(self.path)}: ends inside a statement")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            self.fail_at(token[2], f"expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            self.fail_at(line, f"expected a name, found {value!r}")
        return value

    def number(self):
        kind, value, line = self.take()
        if kind != "number":
            self.fail_at(line, f"expected a number, found {value!r}")
        return int(value)

    def parse(self):
        self.take("module")
        self.name = self.identifier()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.fail_at(line, f"unparsed statement at {value!r}")
        if self.position != len(self.tokens):
            self.fail_at(self.peek()[2], "text after endmodule")

    def declaration(self):
        direction = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            span = (high, low)
        while True:
            name = self.identifier()
            if span:
                self.ranges[name] = span
            if direction != "wire":
                self.ports[name] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def indices(self, name):
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    # bits of a connection, most significant first
    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            width, digits = value.split("'")
            digits = digits[1:].replace("_", "").lower()
            digits = digits.rjust(int(width), digits[0] if digits[0] in "xz" else "0")[-int(width):]
            return [("constant", digit) for digit in digits]
        name = self.identifier()
        if self.peek()[1] != "[":
            if name in self.ranges:
                return [(name, index) for index in self.indices(name)]
            return [(name, None)]
        self.take("[")
        high = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        self.take("]")
        return [(name, high)]

    def assignment(self):
        line = self.take("assign")[2]
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail_at(line, "assignment of unequal widths")
        self.assigns += list(zip(left, right))

    def instance(self):
        line = self.peek()[2]
        master = self.identifier()
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((master, name, pins, line))


class Level:
    def __init__(self, design, directory, netlist, cells, macros, partitions):
        self.design = design
        self.directory = directory
        self.failures = []
        self.netlist_path = netlist.path
        self.netlist = netlist
        self.report = self.read_report(directory / CHAIN_REPORT)
        self.cells = cells
        self.macros = macros
        self.partitions = partitions
        for port in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            if port not in self.netlist.ports:
                raise Failure(f"{shown(netlist.path)} has no port {port}")
        for port in ("scan_in", "scan_out"):
            if port not in self.netlist.ranges or min(self.netlist.ranges[port]) != 0:
                raise Failure(f"{shown(netlist.path)}: {port} is not a bus from bit 0")
        self.chain_count = len(self.netlist.indices("scan_in"))
        if len(self.netlist.indices("scan_out")) != self.chain_count:
            raise Failure(f"{shown(netlist.path)}: scan_in and scan_out differ in width")
        self.connect()
        self.chains = {index: self.trace(index) for index in range(self.chain_count)}
        self.check_coverage()

    def read_report(self, path):
        if not path.is_file():
            raise Failure(f"no chain report {shown(path)}")
        lengths = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.startswith("scan chains:"):
                continue
            match = REPORT_LINE.match(line.strip())
            if not match:
                raise Failure(f"{shown(path)}:{number}: unparsed chain report line: {line.strip()}")
            lengths[int(match.group(1))] = int(match.group(2))
        if not lengths:
            raise Failure(f"{shown(path)} reports no chain")
        return lengths

    def pin_direction(self, master, pin, line):
        if master in self.cells:
            cell = self.cells[master]
            if pin in cell["outputs"]:
                return "output"
            if pin in cell["inputs"]:
                return "input"
        elif master in self.macros:
            if pin in self.macros[master]:
                return self.macros[master][pin]
        elif master in self.partitions:
            if pin in self.partitions[master].netlist.ports:
                return self.partitions[master].netlist.ports[pin]
        else:
            self.netlist.fail_at(line, f"no model of {master}")
        self.netlist.fail_at(line, f"{master} has no pin {pin}")

    def connect(self):
        self.driver = {}
        self.instance_of = {}

        def drive(bit, source, line):
            if bit[0] == "constant":
                return
            if bit in self.driver:
                self.netlist.fail_at(line, f"net {bit_name(bit)} has two drivers")
            self.driver[bit] = source

        for name, direction in self.netlist.ports.items():
            if direction == "input":
                indices = self.netlist.indices(name) if name in self.netlist.ranges else [None]
                for index in indices:
                    self.driver[(name, index)] = ("port", name, index)
        for left, right in self.netlist.assigns:
            drive(left, ("assign", right), 0)
        for master, name, pins, line in self.netlist.instances:
            self.instance_of[name] = (master, pins)
            for pin, bits in pins.items():
                if self.pin_direction(master, pin, line) == "output":
                    for position, bit in enumerate(bits):
                        drive(bit, ("instance", name, pin, position), line)

    def trace(self, chain):
        """Walks back from scan_out[chain] through buffers, inverters, scan flip-flops and partition chains."""
        bit = ("scan_out", chain)
        flops = []
        segments = []
        inverted = False
        seen = set()
        while True:
            where = f"{len(flops) + sum(length for _, _, length in segments)} flip-flops from scan_out[{chain}]"
            if bit in seen:
                return self.broken(chain, f"loops at net {bit_name(bit)}, {where}")
            seen.add(bit)
            if bit[0] == "constant":
                return self.broken(chain, f"tied to 1'b{bit[1]}, {where}")
            source = self.driver.get(bit)
            if source is None:
                return self.broken(chain, f"net {bit_name(bit)} has no driver, {where}")
            if source[0] == "port":
                if source[1:] != ("scan_in", chain):
                    return self.broken(chain, f"starts at port {bit_name(source[1:])}, not scan_in[{chain}]")
                break
            if source[0] == "assign":
                bit = source[1]
                continue
            _, name, pin, position = source
            master, pins = self.instance_of[name]
            cell = self.cells.get(master)
            if cell and cell["kind"] in ("buffer", "inverter"):
                inverted ^= cell["kind"] == "inverter"
                following = pins.get(cell["input"], [])
            elif cell and cell["kind"] == "scan flip-flop" and pin == cell["output"]:
                flops.append(name)
                inverted ^= cell["capture_inverts"] ^ cell["output_inverts"]
                following = pins.get(cell["scan_in"], [])
                if not pins.get(cell["scan_enable"]):
                    return self.broken(chain, f"{name} has no scan enable, {where}")
            elif master in self.partitions and pin == "scan_out":
                partition = self.partitions[master]
                if len(pins["scan_out"]) != partition.chain_count:
                    return self.broken(chain, f"{name}.scan_out is not connected at full width")
                index = partition.netlist.indices("scan_out")[position]
                inner = partition.chains[index]
                if inner["length"] is None:
                    return self.broken(chain, f"runs into broken chain {index} of {name} ({master})")
                segments.append((name, index, inner["length"]))
                inverted ^= inner["inverted"]
                scan_in = pins.get("scan_in", [])
                if len(scan_in) != partition.chain_count:
                    return self.broken(chain, f"{name}.scan_in is not connected at full width")
                following = [scan_in[partition.netlist.indices("scan_in").index(index)]]
            else:
                return self.broken(chain, f"net {bit_name(bit)} is driven by {name}.{pin} ({master}), {where}")
            if len(following) != 1:
                return self.broken(chain, f"the input of {name} ({master}) is unconnected, {where}")
            bit = following[0]
        flops.reverse()
        segments.reverse()
        length = len(flops) + sum(length for _, _, length in segments)
        return {"length": length, "inverted": inverted, "flops": flops, "segments": segments}

    def broken(self, chain, reason):
        self.failures.append(f"chain {chain}: {reason}")
        return {"length": None, "inverted": None, "flops": [], "segments": []}

    def check_coverage(self):
        chained = {flop for chain in self.chains.values() for flop in chain["flops"]}
        loose = []
        for master, name, _, _ in self.netlist.instances:
            kind = self.cells.get(master, {}).get("kind")
            if kind == "scan flip-flop" and name not in chained:
                loose.append(name)
            elif kind in ("flip-flop", "latch") and not UNSCANNED.match(name):
                self.failures.append(f"{name} ({master}) has no scan")
        if loose:
            self.failures.append(f"{len(loose)} scan flip-flops are on no complete chain, such as {loose[0]}")
        self.scan_flops = len(chained) + len(loose)

    def expected(self, chain):
        if chain in self.report:
            return self.report[chain]
        traced = self.chains[chain]
        if not traced["segments"]:
            self.failures.append(f"chain {chain}: not in the chain report {shown(self.directory / CHAIN_REPORT)}")
            return None
        total = len(traced["flops"])
        for instance, index, _ in traced["segments"]:
            length = self.partitions[self.instance_of[instance][0]].expected(index)
            if length is None:
                return None
            total += length
        return total


def macro_ports(paths):
    macros = {}
    for path in paths:
        text = path.read_text()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            macros[module.group(1)] = {name: direction for direction, name in MACRO_PORT.findall(module.group(2))}
    return macros


def patterns_for(lengths, cycles, seed):
    # per chain: zeros to flush it, a walking one, zeros until the one is out, then random bits
    generator = random.Random(seed)
    columns = []
    for length in lengths:
        column = [0] * cycles
        column[length] = 1
        for cycle in range(2 * length + 1, cycles):
            column[cycle] = generator.getrandbits(1)
        columns.append(column)
    return columns


def judge(column, observed, length, inverted, cycles):
    for cycle in range(length, cycles):
        if observed[cycle] != str(column[cycle - length] ^ inverted):
            break
    else:
        return None, None
    matches = []
    for shift in range(0, min(2 * length + 2, cycles - 8)):
        for inversion in (0, 1):
            if all(observed[cycle] == str(column[cycle - shift] ^ inversion) for cycle in range(shift, cycles)):
                matches.append((shift, inversion))
    return cycle, matches


def simulate(level, partitions, arguments, lengths, inversions):
    work = arguments.work / level.design
    work.mkdir(parents=True, exist_ok=True)
    cycles = 4 * max(lengths) + 16
    columns = patterns_for(lengths, cycles, arguments.seed)
    width = level.chain_count
    with open(work / "patterns.hex", "w") as handle:
        for cycle in range(cycles):
            value = sum(columns[chain][cycle] << chain for chain in range(width))
            handle.write(f"{value:0{(width + 3) // 4}x}\n")
    sources = [shown(partition.netlist_path) for partition in partitions] + [shown(level.netlist_path)]
    files = [f"-DSCAN_TOP={level.netlist.name}", f"-DSCAN_CHAINS={width}", f"-y {shown(arguments.cells)}",
             "+libext+.sv"] + [shown(path) for path in arguments.macros] + sources + [shown(arguments.bench)]
    (work / "files.f").write_text("\n".join(files) + "\n")
    trace = work / "trace.txt"
    trace.unlink(missing_ok=True)
    command = arguments.simulate.format(files=shlex.quote(shown(work / "files.f")), top="scan_shift_tb",
                                        patterns=shlex.quote(shown(work / "patterns.hex")),
                                        trace=shlex.quote(shown(trace)), cycles=cycles,
                                        period=arguments.period_ns, work=shlex.quote(shown(work)))
    started = time.time()
    with open(work / "simulation.log", "w") as log:
        status = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - started
    if status != 0:
        raise Failure(f"the simulation ended with status {status}, see {shown(work / 'simulation.log')}")
    if not trace.is_file():
        raise Failure(f"the simulation wrote no {shown(trace)}")
    rows = trace.read_text().splitlines()
    if len(rows) != cycles:
        raise Failure(f"{shown(trace)} has {len(rows)} lines for {cycles} cycles")
    for number, row in enumerate(rows, 1):
        if len(row) != width or set(row) - set("01xzXZ"):
            raise Failure(f"{shown(trace)}:{number}: unparsed line {row[:40]!r}")
    observed = [[row[width - 1 - chain].lower() for row in rows] for chain in range(width)]
    results = []
    for chain in range(width):
        first, matches = judge(columns[chain], observed[chain], lengths[chain], inversions[chain], cycles)
        results.append((first, matches))
    return results, cycles, seconds


def check(design, arguments, cells, macros, levels):
    level_name, rev = level_and_rev(design)

    def load(name):
        directory = level_dir(name, rev)
        if directory not in levels:
            path = next((directory / file for file in NETLISTS if (directory / file).is_file()), None)
            if path is None:
                raise Failure(f"no placed netlist ({' or '.join(NETLISTS)}) in {shown(directory)}")
            netlist = Netlist(path)
            masters = {master for master, _, _, _ in netlist.instances}
            partitions = {master: load(master) for master in sorted(masters - set(cells) - set(macros))}
            name_shown = name if name == "tl1_tag" else f"{name}-{rev}"
            levels[directory] = Level(name_shown, directory, netlist, cells, macros, partitions)
        return levels[directory]

    level = load(level_name)
    partitions = list(level.partitions.values())
    lengths, inversions = [], []
    for chain in range(level.chain_count):
        traced = level.chains[chain]
        expected = level.expected(chain)
        if traced["length"] is not None and expected is not None and traced["length"] != expected:
            level.failures.append(f"chain {chain}: the netlist holds {traced['length']} flip-flops, "
                                  f"the chain report {expected}")
        length = expected if expected is not None else traced["length"]
        if length is None:
            length = len(traced["flops"])
        lengths.append(length)
        inversions.append(int(traced["inverted"]) if traced["inverted"] is not None else length % 2)
    failures = [f"{level.design} {failure}" for failure in level.failures]
    for partition in partitions:
        failures += [f"{level.design} partition {partition.design} {failure}" for failure in partition.failures]

    results, cycles, seconds = simulate(level, partitions, arguments, lengths, inversions)
    rows = []
    for chain in range(level.chain_count):
        traced = level.chains[chain]
        first, matches = results[chain]
        segments = traced["segments"]
        through = ", ".join(f"{instance} chain {index}" for instance, index, _ in segments) or "own"
        verdict = "pass" if first is None and traced["length"] is not None else "FAIL"
        if first is not None:
            if matches:
                shown_matches = " or ".join(f"{shift} clocks{', inverted' if inversion else ''}" for shift, inversion in matches[:3])
                failures.append(f"{level.design} chain {chain}: bits come out after {shown_matches}, "
                                f"not {lengths[chain]} clocks{', inverted' if inversions[chain] else ''}")
            else:
                failures.append(f"{level.design} chain {chain}: scan_out[{chain}] differs from cycle {first} on, "
                                f"and no shift of scan_in[{chain}] matches it")
        rows.append((level.design, chain, through, lengths[chain], "yes" if inversions[chain] else "no", verdict))
    summary = (f"{level.design}: {shown(level.netlist_path)}, {level.chain_count} chains, {level.scan_flops} scan "
               f"flip-flops of its own, {cycles} shift cycles at {arguments.period_ns} ns, "
               f"simulated in {seconds:.1f} s")
    return summary, rows, failures


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain of each design")
    parser.add_argument("designs", nargs="+", help="LEVEL-REV, such as tl1_bank-base")
    parser.add_argument("--cells", type=Path, required=True, help="folder of cell models with cells.json")
    parser.add_argument("--macros", type=Path, nargs="+", required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulate", required=True,
                        help="command with {files}, {top}, {patterns}, {trace}, {cycles}, {period}, {work}")
    parser.add_argument("--period-ns", type=float, default=5.0)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    started = time.time()
    summary_file = arguments.cells / "cells.json"
    if not summary_file.is_file():
        sys.exit(f"scan shift: FAIL, no cell models in {shown(arguments.cells)}")
    cells = json.loads(summary_file.read_text())
    macros = macro_ports(arguments.macros)
    levels = {}
    table = [("design", "chain", "through", "length", "inverted", "result")]
    failures = []
    for design in arguments.designs:
        try:
            summary, rows, design_failures = check(design, arguments, cells, macros, levels)
        except Failure as error:
            failures.append(f"{design}: {error}")
            table.append((design, "-", "-", "-", "-", "FAIL"))
            continue
        print(f"scan shift: {summary}")
        table += rows
        failures += design_failures
    widths = [max(len(str(row[column])) for row in table) for column in range(len(table[0]))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in table]
    for failure in failures:
        lines.append(f"FAIL {failure}")
    chains = sum(1 for row in table[1:] if row[1] != "-")
    passed = sum(1 for row in table[1:] if row[-1] == "pass")
    verdict = "PASS" if not failures and passed == chains else "FAIL"
    lines.append(f"scan shift: {verdict}, {passed} of {chains} chains in {len(arguments.designs)} designs pass "
                 f"({time.time() - started:.0f} s)")
    arguments.work.mkdir(parents=True, exist_ok=True)
    (arguments.work / "scan_shift.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
