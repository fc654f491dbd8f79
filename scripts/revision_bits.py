#!/usr/bin/env python3
# Revision bits of the identification word in a netlist

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Failure, Reader, flatten, tokens  # noqa: E402

TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
BITS = 8


def say(text):
    print(f"revision_bits: {text}", flush=True)


def plain(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"no LEF {path}")
        text = Path(path).read_text()
        for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            masters[found.group(1)] = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", found.group(2)))
    say(f"read {len(masters)} masters from {len(paths)} LEF files")
    return masters


def read_netlist(path):
    if not Path(path).is_file():
        raise Failure(f"no netlist {path}")
    say(f"reading {path}")
    modules = Reader(tokens(Path(path).read_text()), path).modules()
    if not modules:
        raise Failure(f"{path} holds no module")
    for module in modules.values():
        say(f"  module {module.name}: {len(module.ports)} ports, {len(module.instances)} instances")
    return modules


# Masters without a LEF get pins of unknown direction, which fail only where
# a revision bit's nets reach them
def add_unknown(modules, masters):
    unknown = set()
    for module in modules.values():
        for master, _, pins in module.instances:
            if master in modules or master in masters and all(pin in masters[master] or any(
                    other.startswith(f"{pin}[") for other in masters[master]) for pin in pins):
                continue
            unknown.add(master)
            known = masters.setdefault(master, {})
            for pin, bits in pins.items():
                names = [pin] if len(bits) <= 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for name in names:
                    known.setdefault(name, "UNKNOWN")
    if unknown:
        say(f"no LEF for {', '.join(sorted(unknown))}; their pins have no direction")


class Nets:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pins = defaultdict(list)
        self.cells = {}
        for path, master, connections in design.cells:
            self.cells[path] = (master, connections)
            for pin, net in connections.items():
                self.pins[design.find(net)].append((path, pin, masters[master].get(pin, "UNKNOWN")))
        self.ports = defaultdict(list)
        for port, direction in design.top_ports.items():
            self.ports[design.find(port)].append((port, direction))

    def net(self, path, pin):
        return self.design.find(self.cells[path][1][pin])

    def outputs(self, path):
        master, connections = self.cells[path]
        return [pin for pin in connections if self.masters[master].get(pin) == "OUTPUT"]

    # The cells and ports that read a net, other than through the given pin
    def readers(self, net, source):
        found = [(path, pin, direction) for path, pin, direction in self.pins[net] if (path, pin) != source]
        return found, self.ports.get(net, [])

    # The first reader that is logic, following buffers
    def reaches(self, net, depth=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen or depth > 16:
            return None
        seen.add(net)
        for port, direction in self.ports.get(net, []):
            if direction == "output":
                return f"port {port}"
        for path, pin, direction in self.pins[net]:
            if direction not in ("INPUT", "INOUT"):
                continue
            master = self.cells[path][0]
            if BUFFER.match(master):
                for output in self.outputs(path):
                    found = self.reaches(self.net(path, output), depth + 1, seen)
                    if found:
                        return found
                continue
            return f"{plain(path)}/{pin} ({master})"
        return None


def check(nets, pattern):
    failures = []
    rows = []

    # Find the revision bits' ties
    ties = defaultdict(list)
    for path, (master, _) in nets.cells.items():
        if not TIE.match(master):
            continue
        found = pattern.search(plain(path))
        if found:
            ties[int(found.group(1))].append(path)
    say(f"{sum(len(paths) for paths in ties.values())} tie cells named as revision bits")
    for bit in sorted(ties):
        if bit >= BITS:
            failures.append(f"tie {plain(ties[bit][0])} names bit {bit}, outside [{BITS - 1}:0]")
        if len(ties[bit]) > 1:
            failures.append(f"bit {bit} has {len(ties[bit])} ties: {', '.join(plain(path) for path in ties[bit])}")
    for bit in range(BITS):
        if bit not in ties:
            failures.append(f"bit {bit} has no tie cell")

    # Follow each tie to its gate and the gate to logic
    gates = {}
    for bit in range(BITS):
        for tie in ties.get(bit, []):
            master = nets.cells[tie][0]
            value = 1 if master.startswith("TIEHI") else 0
            outputs = nets.outputs(tie)
            if len(outputs) != 1:
                failures.append(f"bit {bit}: tie {plain(tie)} has {len(outputs)} connected outputs")
                continue
            net = nets.net(tie, outputs[0])
            loads, ports = nets.readers(net, (tie, outputs[0]))
            if ports:
                failures.append(f"bit {bit}: the net of tie {plain(tie)} reaches port {ports[0][0]}")
            if len(loads) != 1:
                names = ", ".join(f"{plain(path)}/{pin}" for path, pin, _ in loads) or "none"
                failures.append(f"bit {bit}: tie {plain(tie)} drives {len(loads)} pins, not exactly one gate's: {names}")
                if not loads:
                    continue
            gate, pin, direction = loads[0]
            if direction != "INPUT":
                failures.append(f"bit {bit}: tie {plain(tie)} reaches {plain(gate)}/{pin}, whose direction is {direction.lower()}")
                continue
            gates.setdefault(gate, []).append(bit)

            # The gate's other inputs must be live, so that the gate is no constant itself
            gate_master, connections = nets.cells[gate]
            others = [other for other in connections if other != pin and nets.masters[gate_master].get(other) == "INPUT"]
            live = []
            for other in others:
                other_net = nets.net(gate, other)
                drivers = [path for path, driver_pin, kind in nets.pins[other_net] if kind == "OUTPUT"]
                if other_net.startswith("1'b") or any(TIE.match(nets.cells[path][0]) for path in drivers):
                    continue
                live.append(other)
            if not live:
                failures.append(f"bit {bit}: gate {plain(gate)} has no input besides its tie that is not a constant")

            # The gate's output must be read by logic
            reader = None
            for output in nets.outputs(gate):
                reader = reader or nets.reaches(nets.net(gate, output))
            if reader is None:
                failures.append(f"bit {bit}: the output of gate {plain(gate)} ({gate_master}) reaches no logic")
            rows.append((bit, value, plain(tie), master, plain(gate), gate_master, "/".join(live), reader or "none"))

    for gate, bits in gates.items():
        if len(bits) > 1:
            failures.append(f"bits {', '.join(map(str, bits))} share gate {plain(gate)}")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description="Check that every revision bit of the identification word is a tie of "
                                                 "its own through a gate of its own, read by logic.")
    parser.add_argument("--netlist", required=True, help="synthesized or routed netlist of the top")
    parser.add_argument("--top", default="milo_prf")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF files, for pin directions")
    parser.add_argument("--pattern", default=r"g_revision\[(\d+)\]\.u_revision_bit\.",
                        help="regular expression on a tie's instance name; its first group is the bit")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        modules = read_netlist(arguments.netlist)
        add_unknown(modules, masters)
        design = flatten(modules, arguments.top, masters)
        nets = Nets(design, masters)
        say(f"{arguments.top} flat: {len(design.cells)} cells")
        rows, failures = check(nets, re.compile(arguments.pattern))
    except Failure as error:
        say(f"failure: {error}")
        say("FAIL")
        return 1

    # Print the bits
    if rows:
        widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
        heads = ("bit", "value", "tie", "tie cell", "gate", "gate cell", "live input", "read by")
        widths = [max(width, len(head)) for width, head in zip(widths, heads)]
        print("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), flush=True)
        for row in sorted(rows, reverse=True):
            print("  ".join(str(field).ljust(width) for field, width in zip(row, widths)).rstrip(), flush=True)

    for failure in failures:
        say(f"failure: {failure}")
    if failures:
        say(f"FAIL, {len(failures)} failures")
        return 1
    value = sum(row[1] << row[0] for row in rows)
    say(f"PASS, {BITS} revision bits, each a tie and a gate of its own: revision {value >> 4}.{value & 15} (0x{value:02X})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
