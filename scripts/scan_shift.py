#!/usr/bin/env python3
# Scan shift simulation of a netlist's chains

import argparse
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
PATTERN_BITS = 64


class Failure(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(word):
    found = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", word)
    if not found:
        raise Failure(f"unreadable constant {word}")
    width = int(found.group(1) or 32)
    base = found.group(2).lower()
    digits = found.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (list(digit * 4) if digit in "xz?" else f"{int(digit, 16):04b}")]
    elif base == "o":
        bits = [bit for digit in digits for bit in (list(digit * 3) if digit in "xz?" else f"{int(digit, 8):03b}")]
    else:
        bits = list(f"{int(digits):b}")
    bits = [bit.replace("?", "z") for bit in bits]
    bits = ["0"] * (width - len(bits)) + bits if len(bits) < width else bits[len(bits) - width:]
    return [f"1'b{bit}" for bit in bits]


class Reader:
    def __init__(self, words, path):
        self.words = words
        self.at = 0
        self.path = path

    def peek(self, ahead=0):
        return self.words[self.at + ahead] if self.at + ahead < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise Failure(f"{self.path}: unexpected end of file")
        if expected is not None and word != expected:
            raise Failure(f"{self.path}: expected '{expected}' but read '{word}' near token {self.at}")
        self.at += 1
        return word

    def number(self):
        word = self.take()
        if not word.isdigit():
            raise Failure(f"{self.path}: expected a number but read '{word}'")
        return int(word)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                continue
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise Failure(f"{self.path}: module {module.name} has parameters, which a netlist should not")
        self.take("(")
        while self.peek() != ")":
            word = self.take()
            if word in ("input", "output", "inout"):
                raise Failure(f"{self.path}: module {module.name} declares its ports in the header, which this reader does not take")
            if word != ",":
                module.ports.append(word)
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bits = self.range()
        while True:
            name = self.take()
            if bits is not None:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise Failure(f"{self.path}: unexpected '{separator}' in a declaration of {module.name}")

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            raise Failure(f"{self.path}: instance of {master} in {module.name} has parameters")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                raise Failure(f"{self.path}: {master} {name} in {module.name} is connected by order, which this reader does not take")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # Bits of an expression, most significant first
    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take()
            if self.peek().isdigit() and self.peek(1) == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise Failure(f"{self.path}: unexpected '{separator}' in a concatenation in {module.name}")
        if "'" in word:
            return constant_bits(self.take())
        name = self.take()
        if not (name.startswith("\\") or re.match(r"[A-Za-z_]", name)):
            raise Failure(f"{self.path}: unexpected '{name}' in a connection in {module.name}")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module_bits(module, name)


def module_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"no netlist {path}")
        say(f"reading {path}")
        found = Reader(tokens(Path(path).read_text()), path).modules()
        if not found:
            raise Failure(f"{path} holds no module")
        for name, module in found.items():
            if name in modules:
                raise Failure(f"module {name} is defined twice")
            modules[name] = module
            say(f"  module {name}: {len(module.ports)} ports, {len(module.instances)} instances")
    return modules


def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"no LEF {path}")
        text = Path(path).read_text()
        for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", found.group(2)))
            masters[found.group(1)] = pins
    say(f"read {len(masters)} masters from {len(paths)} LEF files")
    return masters


# Flat connectivity

class Design:
    def __init__(self):
        self.parent = {}
        self.cells = []
        self.top_ports = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first


def flatten(modules, top, masters):
    design = Design()
    if top not in modules:
        raise Failure(f"no module {top} in the netlists")

    def walk(module, prefix, depth):
        if depth > 16:
            raise Failure(f"hierarchy deeper than 16 at {prefix}")

        def name(bit):
            return bit if bit.startswith("1'b") or not prefix else f"{prefix}/{bit}"

        for left, right in module.assigns:
            if len(left) != len(right):
                raise Failure(f"an assign in {module.name} joins {len(right)} bits to {len(left)}")
            for first, second in zip(left, right):
                design.join(name(first), name(second))
        for master, instance, pins in module.instances:
            path = name(instance)
            if master in modules:
                child = modules[master]
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise Failure(f"{path} connects {pin}, which {master} does not have")
                    inner = module_bits(child, pin)
                    if bits and len(bits) != len(inner):
                        raise Failure(f"{path} connects {len(bits)} bits to {master}.{pin} of {len(inner)}")
                    for outer, bit in zip(bits, inner):
                        design.join(f"{path}/{bit}", name(outer))
                walk(child, path, depth + 1)
                continue
            if master not in masters:
                raise Failure(f"no LEF for {master} ({path})")
            connections = {}
            for pin, bits in pins.items():
                if pin in masters[master]:
                    names = [pin]
                else:
                    indices = sorted((int(found.group(1)) for found in (re.fullmatch(rf"{re.escape(pin)}\[(\d+)\]", other)
                                                                        for other in masters[master]) if found), reverse=True)
                    names = [f"{pin}[{index}]" for index in indices]
                if not names:
                    raise Failure(f"{path} connects {pin}, which {master} does not have")
                if bits and len(bits) != len(names):
                    raise Failure(f"{path} connects {len(bits)} bits to its pin {pin} of {len(names)}")
                for pin_bit, bit in zip(names, bits):
                    connections[pin_bit] = name(bit)
            design.cells.append((path, master, connections))

    walk(modules[top], "", 0)
    for port in modules[top].ports:
        if port not in modules[top].directions:
            raise Failure(f"port {port} of {top} has no direction")
        for bit in module_bits(modules[top], port):
            design.top_ports[bit] = modules[top].directions[port]
    return design


class Graph:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.loads = defaultdict(list)
        self.driver = {}
        self.pin_net = {}
        self.master_of = {}
        for index, (path, master, connections) in enumerate(design.cells):
            self.master_of[path] = master
            for pin, net in connections.items():
                net = design.find(net)
                self.pin_net[(path, pin)] = net
                if masters[master].get(pin) == "OUTPUT":
                    self.driver[net] = (path, pin)
                else:
                    self.loads[net].append((path, pin))
        self.port_net = {port: design.find(port) for port in design.top_ports}
        self.net_ports = defaultdict(list)
        for port, net in self.port_net.items():
            self.net_ports[net].append(port)

    def output_of(self, path):
        pins = [pin for pin, direction in self.masters[self.master_of[path]].items() if direction == "OUTPUT"]
        return self.pin_net.get((path, pins[0])) if len(pins) == 1 else None

    def input_pin(self, path):
        pins = [pin for pin, direction in self.masters[self.master_of[path]].items() if direction == "INPUT"]
        return pins[0] if len(pins) == 1 else None

    # Scan inputs and scan output ports that a net reaches through buffers and inverters
    def reach(self, net, ports, inverted=False, depth=0, seen=None):
        seen = set() if seen is None else seen
        if net is None or net in seen or depth > 32:
            return []
        seen.add(net)
        found = [("port", port, inverted) for port in self.net_ports.get(net, []) if port in ports]
        for path, pin in self.loads.get(net, []):
            master = self.master_of[path]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", path, inverted))
            elif BUFFER.match(master) or INVERTER.match(master):
                found.extend(self.reach(self.output_of(path), ports, inverted ^ bool(INVERTER.match(master)), depth + 1, seen))
        return found

    # The scan flop or port behind a net, through buffers and inverters
    def source(self, net, inverted=False):
        for _ in range(32):
            if net in self.net_ports and any(self.design.top_ports[port] == "input" for port in self.net_ports[net]):
                return ("port", [port for port in self.net_ports[net] if self.design.top_ports[port] == "input"][0], inverted)
            if net not in self.driver:
                return ("open", net, inverted)
            path, pin = self.driver[net]
            master = self.master_of[path]
            if SCAN_FLOP.match(master):
                return ("flop", path, inverted)
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.pin_net.get((path, self.input_pin(path)))
                continue
            return ("logic", path, inverted)
        return ("open", net, inverted)

    # The port that a clock or enable pin comes from, through buffers, inverters and clock gates
    def root(self, path, pin):
        net = self.pin_net.get((path, pin))
        inverted = False
        for _ in range(64):
            if net is None:
                return (None, inverted)
            ports = [port for port in self.net_ports.get(net, []) if self.design.top_ports[port] == "input"]
            if ports:
                return (ports[0], inverted)
            if net not in self.driver:
                return (None, inverted)
            source, _ = self.driver[net]
            master = self.master_of[source]
            if CLOCK_GATE.match(master):
                net = self.pin_net.get((source, "CLK"))
            elif BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.pin_net.get((source, self.input_pin(source)))
            else:
                return (f"logic at {source}", inverted)
        return (None, inverted)


def port_index(port):
    found = re.fullmatch(r".*\[(\d+)\]", port)
    return int(found.group(1)) if found else 0


def hierarchy_counts(flops, top):
    counts = defaultdict(int)
    for flop in flops:
        counts[flop.rsplit("/", 1)[0] if "/" in flop else top] += 1
    return ", ".join(f"{count} in {where}" for where, count in sorted(counts.items()))


# Follow each chain from its scan input to its scan output
def trace_chains(graph, scan_in, scan_out):
    inputs = sorted((port for port in graph.design.top_ports if re.fullmatch(rf"{re.escape(scan_in)}(\[\d+\])?", port)), key=port_index)
    outputs = {port for port in graph.design.top_ports if re.fullmatch(rf"{re.escape(scan_out)}(\[\d+\])?", port)}
    if not inputs:
        raise Failure(f"no port {scan_in}")
    if len(inputs) != len(outputs):
        raise Failure(f"{len(inputs)} scan inputs but {len(outputs)} scan outputs")
    chains = []
    problems = []
    owner = {}
    for port in inputs:
        index = port_index(port)
        expected_end = f"{scan_out}[{index}]" if "[" in port else scan_out
        flops = []
        inversions = 0
        net = graph.port_net[port]
        end = None
        while True:
            found = graph.reach(net, outputs)
            ahead = [item for item in found if item[0] == "flop"]
            ends = [item for item in found if item[0] == "port"]
            if len(ahead) + len(ends) > 1:
                problems.append(f"chain {index} forks after {len(flops)} flops into {', '.join(item[1] for item in found[:4])}")
                break
            if not found:
                break
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port":
                end = name
                break
            if name in owner:
                problems.append(f"chain {index} reaches {name}, already in chain {owner[name]}")
                break
            owner[name] = index
            flops.append(name)
            inversions += 1
            net = graph.pin_net.get((name, "QN"))
            if net is None:
                problems.append(f"{name} has no QN net")
                break
        chain = {"index": index, "flops": flops, "inversions": inversions, "cut": None}
        if end is None:
            # Trace back from the scan output to the cut, so that the bench still expects the whole chain
            tail = []
            tail_inversions = 0
            kind, name, inverted = graph.source(graph.port_net.get(expected_end))
            while kind == "flop" and name not in owner:
                tail_inversions += inverted + 1
                tail.append(name)
                owner[name] = index
                kind, name, inverted = graph.source(graph.pin_net.get((name, "SI")))
            tail.reverse()
            where = f"after {flops[-1]}" if flops else f"at {port}"
            seen = {"open": "an undriven net" if name else "no net", "logic": f"logic at {name}", "port": f"the port {name}",
                    "flop": f"{name}, which is in another chain"}[kind]
            problems.append(f"chain {index} is cut {where}: {len(flops)} flops follow {port}, "
                            f"{len(tail)} flops lead to {expected_end}, and the first of those sees {seen} on SI")
            chain["flops"] = flops + tail
            chain["inversions"] = inversions + tail_inversions
            chain["cut"] = len(flops)
        elif end != expected_end:
            problems.append(f"chain from {port} ends at {end}, not {expected_end}")
        chains.append(chain)
    return chains, problems


def check_controls(graph, chains, scan_enable):
    problems = []
    clocks = defaultdict(set)
    inverted_clocks = 0
    for chain in chains:
        wrong_enable = []
        for flop in chain["flops"]:
            clock, inverted = graph.root(flop, "CLK")
            clocks[chain["index"]].add(clock)
            inverted_clocks += inverted
            enable, enable_inverted = graph.root(flop, "SE")
            if enable != scan_enable or enable_inverted:
                wrong_enable.append(f"{flop} ({'inverted ' if enable_inverted else ''}{enable})")
        if wrong_enable:
            problems.append(f"chain {chain['index']}: {len(wrong_enable)} flops with SE not on {scan_enable}, such as {wrong_enable[0]}")
        chain["clocks"] = sorted(str(clock) for clock in clocks[chain["index"]])
        if any(clock is None or clock.startswith("logic") for clock in clocks[chain["index"]]):
            problems.append(f"chain {chain['index']}: a flop clock comes from no port: {chain['clocks']}")
    gates = [path for path, master in graph.master_of.items() if CLOCK_GATE.match(master)]
    wrong_gates = [path for path in gates if graph.root(path, "SE") != (scan_enable, False)]
    if wrong_gates:
        problems.append(f"{len(wrong_gates)} of {len(gates)} clock gates have SE not on {scan_enable}, such as {wrong_gates[0]}")
    return gates, inverted_clocks, problems


# Bench

def bench_text(template, top, modules, chains, clock_ports, scan_enable, scan_in, scan_out):
    module = modules[top]
    width = len(chains)
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in clock_ports:
            value = "shift_clock"
        elif port == scan_enable:
            value = "1'b1"
        elif port == scan_in:
            value = "scan_in"
        elif port == scan_out:
            value = "scan_out"
        elif direction == "input":
            value = "'x"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    if [chain["index"] for chain in chains] != list(range(width)):
        raise Failure(f"the scan ports are not numbered 0 to {width - 1}")
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    replacements = {
        "@CHAINS@": str(width),
        "@PATTERN@": str(PATTERN_BITS),
        "@LENGTHS@": lengths,
        "@INVERTS@": inverts,
        "@DUT@": f"  {top} u_dut (\n" + ",\n".join(connections) + "\n  );",
    }
    text = template
    for key, value in replacements.items():
        if key not in text:
            raise Failure(f"the bench template has no {key}")
        text = text.replace(key, value)
    return text


# Cell models, with copies renamed for each threshold flavour that the netlist uses
def cell_models(paths, masters_used, out):
    defined = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"no cell model {path}")
        for name in re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M):
            defined[name] = path
    files = list(paths)
    wanted = defaultdict(set)
    missing = []
    for master in sorted(masters_used):
        if master in defined:
            continue
        stem, _, flavour = master.rpartition("_")
        models = [name for name in defined if name.rpartition("_")[0] == stem]
        if not models:
            missing.append(master)
            continue
        wanted[flavour].add(defined[models[0]])
    if missing:
        raise Failure(f"no simulation model for {len(missing)} masters, such as {', '.join(missing[:4])}")
    folder = out / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    for flavour, sources in sorted(wanted.items()):
        for source in sorted(sources):
            text = Path(source).read_text()
            names = re.findall(r"^\s*module\s+(\w+)", text, re.M)
            pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in names) + r")\b")
            copy = folder / f"{Path(source).stem}.{flavour}.v"
            copy.write_text(pattern.sub(lambda found: found.group(1).rpartition("_")[0] + "_" + flavour, text))
            files.append(str(copy))
    say(f"cell models: {len(paths)} files, renamed copies for {', '.join(sorted(wanted)) or 'no other'} flavours")
    return files


def simulate(command, files, top, out, timeout):
    file_list = (out / "files.f").resolve()
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    words = [word.replace("{files}", str(file_list)).replace("{top}", top) for word in shlex.split(command)]
    if not any(str(file_list) in word for word in words):
        raise Failure("the simulator command has no {files}")
    say(f"simulating: {' '.join(words)}")
    start = time.monotonic()
    try:
        run = subprocess.run(words, cwd=out, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"no simulator {words[0]}")
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation ran past {timeout} s")
    (out / "simulation.log").write_text(run.stdout)
    say(f"simulation ended with exit code {run.returncode} after {time.monotonic() - start:.1f} s, log {out / 'simulation.log'}")
    return run.returncode, run.stdout


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and shift patterns through all of them in the simulator.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first; modules defined here are descended into")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF files, for pin directions")
    parser.add_argument("--cell-model", action="append", default=[], help="the kit's cell model files")
    parser.add_argument("--macro-model", action="append", default=[], help="macro model files")
    parser.add_argument("--template", required=True, help="bench template")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        masters = read_lef(arguments.lef)
        modules = read_netlists(arguments.netlist)
        design = flatten(modules, arguments.top, masters)
        graph = Graph(design, masters)
        flops = [path for path, master in graph.master_of.items() if SCAN_FLOP.match(master)]
        say(f"{arguments.top} flat: {len(design.cells)} cells, {len(flops)} scan flops")

        # Trace the chains
        chains, problems = trace_chains(graph, arguments.scan_in, arguments.scan_out)
        gates, inverted_clocks, control_problems = check_controls(graph, chains, arguments.scan_enable)
        for chain in chains:
            where = hierarchy_counts(chain["flops"], arguments.top)
            say(f"chain {chain['index']}: {len(chain['flops'])} flops ({where}), {chain['inversions']} inversions, "
                f"clock {'/'.join(chain['clocks'])}{', CUT' if chain['cut'] is not None else ''}")
        chained = {flop for chain in chains for flop in chain["flops"]}
        loose = sorted(set(flops) - chained)
        say(f"{len(chains)} chains of {min(len(chain['flops']) for chain in chains)} to {max(len(chain['flops']) for chain in chains)} flops, "
            f"{len(chained)} flops in chains, {len(loose)} scan flops in none" + (f" (such as {loose[0]})" if loose else ""))
        say(f"{len(gates)} clock gates, {inverted_clocks} flops on an inverted clock")
        for problem in problems + control_problems:
            say(f"FAIL trace: {problem}")
        failures.extend(problems + control_problems)
        if any(not chain["flops"] for chain in chains):
            raise Failure("a chain holds no flop")

        # Write the bench and the file list
        clock_ports = {clock for chain in chains for clock in chain["clocks"]}
        clock_ports = {clock.split("[")[0] for clock in clock_ports if clock in design.top_ports}
        say(f"shift clocks: {', '.join(sorted(clock_ports))}; {arguments.scan_enable} high; other inputs held at X")
        if not Path(arguments.template).is_file():
            raise Failure(f"no bench template {arguments.template}")
        bench = out / "scan_shift_tb.sv"
        bench.write_text(bench_text(Path(arguments.template).read_text(), arguments.top, modules, chains, clock_ports,
                                    arguments.scan_enable, arguments.scan_in, arguments.scan_out))
        say(f"wrote {bench}")
        used = {master for master in graph.master_of.values()}
        macro_names = set()
        for path in arguments.macro_model:
            if not Path(path).is_file():
                raise Failure(f"no macro model {path}")
            macro_names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
        files = cell_models(arguments.cell_model, used - macro_names, out) + arguments.macro_model + arguments.netlist + [str(bench)]

        # Shift
        code, log = simulate(arguments.simulator, files, "scan_shift_tb", out, arguments.timeout)
        bench_lines = [line for line in log.splitlines() if "scan_shift_tb:" in line]
        for line in bench_lines:
            print(line[line.index("scan_shift_tb:"):], flush=True)
        result = [line for line in bench_lines if "scan_shift_tb: result" in line]
        expected = len(chains) * PATTERN_BITS
        if code != 0:
            failures.append(f"the simulation exited with {code}")
        if not result:
            tail = "\n".join(log.splitlines()[-15:])
            failures.append(f"the bench printed no result; the log ends:\n{tail}")
        else:
            found = re.search(r"result (PASS|FAIL) checked (\d+) wrong (\d+)", result[-1])
            if not found:
                failures.append(f"unparsed result line: {result[-1]}")
            elif found.group(1) != "PASS" or int(found.group(3)) != 0:
                failures.append(f"{found.group(3)} of {found.group(2)} shifted bits were wrong")
            elif int(found.group(2)) != expected:
                failures.append(f"the bench checked {found.group(2)} bits, not {expected}")
    except Failure as failure:
        failures.append(str(failure))
    except Exception as error:
        failures.append(f"crash: {type(error).__name__}: {error}")

    if failures:
        for failure in failures:
            say(f"failure: {failure}")
        say(f"FAIL {arguments.top}: {len(failures)} failures")
        sys.exit(1)
    say(f"PASS {arguments.top}: {len(chains)} chains shifted {PATTERN_BITS} bits each with no error")


if __name__ == "__main__":
    main()
