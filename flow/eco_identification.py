#!/usr/bin/env python3
# Identification word change of the top

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

WORD_ADDRESS = 0x044
PREFIX = "eco_ident"


def say(text):
    print(f"eco_identification: {text}", flush=True)


def fail(text):
    sys.exit(f"eco_identification: {text}")


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"{path} has no module {top}")
    cells = {}
    for cell in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", match[1], re.S | re.M):
        master, name, body = cell.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {pin[1]: pin[2].strip() for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S)}
        cells[name.lstrip("\\")] = {"master": master, "pins": pins}
    return cells


def read_places(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match[1].replace("\\", "")] = (int(match[3]) / units, int(match[4]) / units)
    return places


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Change:
    def __init__(self, cells, places, prefix):
        self.cells = cells
        self.places = places
        self.prefix = prefix
        self.lines = []
        self.used = {}
        self.nets = set()

    def spare(self, group, role):
        name = f"{self.prefix}_g{group:02d}_{role}"
        if name not in self.cells:
            fail(f"no spare {name}")
        if name in self.used:
            fail(f"{name} is used twice, for {self.used[name]} and more")
        return name

    def gate(self, purpose, group, role, inputs, output, comment):
        name = self.spare(group, role)
        self.used[name] = purpose
        self.lines.append(f"# {comment}")
        if output not in self.nets:
            self.lines.append(f"net {output}")
            self.nets.add(output)
        for pin, net in inputs.items():
            self.lines.append(f"connect {name}/{pin} {net}")
        self.lines.append(f"connect {name}/Y {output}")
        return name

    def distance(self, first, second):
        return math.dist(self.places[first], self.places[second])


def flop(cells, name):
    if name not in cells:
        fail(f"no register {name}")
    return cells[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--part-number", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--major", type=int, required=True)
    parser.add_argument("--minor", type=int, required=True)
    parser.add_argument("--left", required=True, help="the two groups by the port's control registers")
    parser.add_argument("--right", required=True, help="the groups by the read data registers, the decode's first")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = tomllib.loads(Path(arguments.settings).read_text())["spares"]
    cells = read_netlist(arguments.netlist, "milo_prf")
    places = read_places(arguments.def_path)
    change = Change(cells, places, settings["prefix"])
    left = [int(text) for text in arguments.left.split(",")]
    right = [int(text) for text in arguments.right.split(",")]
    if len(left) != 2 or len(right) != 4:
        fail("give two groups on the left and four on the right")
    word = arguments.part_number << 16 | arguments.major << 4 | arguments.minor
    say(f"word 0x{word:08x} at byte address 0x{WORD_ADDRESS << 2:03x}")

    # Find the registers and the nets that the change joins
    address = {bit: flop(cells, f"u_axi.dbg_addr[{bit}]$_SDFFE_PP0P_")["pins"]["QN"] for bit in range(10)}
    data = {bit: f"u_axi.s_axi_rdata[{bit}]$_SDFFE_PP0P_" for bit in range(32)}
    response = {bit: f"u_axi.s_axi_rresp[{bit}]$_SDFFE_PP0P_" for bit in range(2)}
    unaligned = flop(cells, "u_axi.unaligned$_SDFFE_PP0P_")["pins"]["QN"]
    for name in list(data.values()) + list(response.values()):
        flop(cells, name)

    # The read is sampled, answerable and not cleared: the AND4 that takes the
    # unaligned register's QN and feeds the response's next state
    gates = [name for name, cell in cells.items()
             if cell["master"].startswith("AND4") and unaligned in cell["pins"].values()]
    if len(gates) != 1:
        fail(f"expected one AND4 on {unaligned}, found {gates}")
    accepted = cells[gates[0]]["pins"]["Y"]
    say(f"read accepted and answerable: net {accepted} of {gates[0]}")

    # Decode the word address. The registers give QN, so q[i] is the
    # complement of address bit i; bits 6 and 2 are set and the rest clear.
    ones = [bit for bit in range(10) if WORD_ADDRESS >> bit & 1]
    if ones != [2, 6]:
        fail("the decode below is written for address bits 6 and 2")
    q = address
    net = lambda label: f"{PREFIX}_{label}"
    first, second = left
    hi = lambda group: f"{settings['prefix']}_g{group:02d}_hi"
    lo = lambda group: f"{settings['prefix']}_g{group:02d}_lo"
    change.gate("decode", first, "nand2", {"A": q[9], "B": q[8]}, net("a98"), "address bits 9 and 8 clear, low")
    change.gate("decode", first, "aoi22", {"A1": q[7], "A2": q[5]}, net("a75"), "address bits 7 and 5 clear, low")
    change.gate("decode", first, "nor2", {"A": net("a98"), "B": net("a75")}, net("a9875"), "address bits 9, 8, 7 and 5 clear")
    change.gate("decode", second, "nand2", {"A": q[4], "B": accepted}, net("a4_read"), "address bit 4 clear on a read, low")
    change.gate("decode", second, "oai22", {"A1": net("a4_read"), "A2": q[6]}, net("a64_read"), "address bit 6 set, bit 4 clear on a read")
    change.gate("decode", second, "aoi22", {"A1": net("a9875"), "A2": net("a64_read")}, net("upper_n"),
                "upper address bits match on a read, low")
    near = right[0]
    change.gate("decode", near, "aoi22", {"A1": q[1], "A2": q[0]}, net("a10"), "address bits 1 and 0 clear, low")
    change.gate("decode", near, "nor2", {"A": net("a10"), "B": q[2]}, net("a210"), "address bit 2 set, bits 1 and 0 clear")
    change.gate("decode", near, "nand2", {"A": net("a210"), "B": q[3]}, net("lower_n"), "lower address bits match, low")
    change.gate("decode", near, "oai22", {"A1": net("upper_n"), "A2": net("lower_n")}, net("hit"),
                "the word is read")
    change.gate("decode", near, "inv0", {"A": net("hit")}, net("hit_n"), "the word is read, low")
    change.gate("decode", near, "buf", {"A": net("hit")}, net("hit_left"), "drive the hit to the response registers")

    # The merge slots: each sets a register's next state from the hit. A plain
    # bit is the register's XOR with the hit (the old next state is 0 while the
    # hit is high) or a NAND of its complement and the hit's. A revision bit
    # passes the hit through a gate that also takes its own tie.
    slots = []
    for group in right:
        slots.append((group, "xor2"))
        slots.append((group, "ao22"))
    for group in right[1:]:
        slots.append((group, "oai22"))
    for group in right[1:-1]:
        slots.append((group, "nand2"))

    # The last group's AOI22 serves a revision bit through its NAND2
    revision_bits = list(range(8))
    plain_bits = [bit for bit in range(16, 32) if word >> bit & 1]
    say(f"plain bits {plain_bits}, revision bits {revision_bits}")
    kinds = {"xor2": "plain", "nand2": "plain", "ao22": "revision", "oai22": "revision"}

    # Give each bit the nearest free slot of its kind, the farthest bits first
    def assign(bits, kind):
        free = [slot for slot in slots if kinds[slot[1]] == kind]
        order = sorted(bits, key=lambda bit: -min(change.distance(data[bit], f"{settings['prefix']}_g{group:02d}_{role}")
                                                 for group, role in free))
        chosen = {}
        for bit in order:
            slot = min(free, key=lambda slot: change.distance(data[bit], f"{settings['prefix']}_g{slot[0]:02d}_{slot[1]}"))
            free.remove(slot)
            chosen[bit] = slot
            slots.remove(slot)
        return chosen
    plain = assign(plain_bits, "plain")
    revision_slots = [slot for slot in slots if kinds[slot[1]] == "revision"]
    if len(revision_slots) != 7:
        fail(f"expected 7 revision slots beside the AOI22's, found {len(revision_slots)}")
    slots.append((right[-1], "aoi22"))
    kinds["aoi22"] = "revision"
    revision = assign(revision_bits, "revision")

    # Each revision bit takes its tie from a group of its own, the nearest
    # that no other revision bit takes
    groups = sorted({int(match[1]) for name in cells if (match := re.match(rf"{settings['prefix']}_g(\d+)_tiehi$", name))})
    ties = {}
    for bit in sorted(revision, key=lambda bit: bit):
        group, role = revision[bit]
        gate = f"{settings['prefix']}_g{group:02d}_{role}"
        tie = min((candidate for candidate in groups if candidate not in ties.values()),
                  key=lambda candidate: change.distance(gate, f"{settings['prefix']}_g{candidate:02d}_tiehi"))
        ties[bit] = tie

    # Write the merges
    report = []
    for bit, (group, role) in sorted(plain.items()):
        register = data[bit]
        old = cells[register]["pins"]["D"]
        new = net(f"rdata{bit}")
        if role == "xor2":
            gate = change.gate(f"bit {bit}", group, "xor2", {"A": old, "B": net("hit")}, new, f"read data bit {bit} set by the hit")
        else:
            change.gate(f"bit {bit}", group, "inv1", {"A": old}, net(f"rdata{bit}_n"), f"read data bit {bit}, low")
            gate = change.gate(f"bit {bit}", group, "nand2", {"A": net(f"rdata{bit}_n"), "B": net("hit_n")}, new,
                               f"read data bit {bit} set by the hit")
        change.lines.append(f"connect {escaped(register)}/D {new}")
        report.append((f"s_axi_rdata[{bit}]", gate, change.distance(gate, register), "1"))
    for bit, (group, role) in sorted(revision.items()):
        register = data[bit]
        old = cells[register]["pins"]["D"]
        new = net(f"rdata{bit}")
        value = word >> bit & 1
        tie_group = ties[bit]
        field = "major" if bit >= 4 else "minor"
        if role == "ao22":
            tie = hi(tie_group) if value else lo(tie_group)
            gate = change.gate(f"bit {bit}", group, "ao22", {"A1": net("hit"), "A2": tie, "B1": old, "B2": hi(group)}, new,
                               f"{field} revision bit {bit}, {value} from group {tie_group:02d}'s tie")
        elif role == "oai22":
            tie = lo(tie_group) if value else hi(tie_group)
            change.gate(f"bit {bit}", group, "inv0", {"A": old}, net(f"rdata{bit}_n"), f"read data bit {bit}, low")
            gate = change.gate(f"bit {bit}", group, "oai22", {"A1": net("hit_n"), "A2": tie, "B1": net(f"rdata{bit}_n"),
                               "B2": net(f"rdata{bit}_n")}, new,
                               f"{field} revision bit {bit}, {value} from group {tie_group:02d}'s inverse tie")
        else:
            tie = hi(tie_group) if value else lo(tie_group)
            change.gate(f"bit {bit}", group, "aoi22", {"A1": net("hit"), "A2": tie}, net(f"rdata{bit}_set_n"),
                        f"{field} revision bit {bit}, {value} from group {tie_group:02d}'s tie, low")
            change.gate(f"bit {bit}", group, "inv1", {"A": old}, net(f"rdata{bit}_n"), f"read data bit {bit}, low")
            gate = change.gate(f"bit {bit}", group, "nand2", {"A": net(f"rdata{bit}_n"), "B": net(f"rdata{bit}_set_n")}, new,
                               f"{field} revision bit {bit}")
        change.lines.append(f"connect {escaped(register)}/D {new}")
        report.append((f"s_axi_rdata[{bit}]", gate, change.distance(gate, register), f"{value} tie of group {tie_group:02d}"))

    # Answer OKAY: both response bits are set while the hit is high
    register = response[1]
    old = cells[register]["pins"]["D"]
    gate = change.gate("response", first, "xor2", {"A": old, "B": net("hit_left")}, net("rresp1"), "response bit 1 cleared by the hit")
    change.lines.append(f"connect {escaped(register)}/D {net('rresp1')}")
    report.append(("s_axi_rresp[1]", gate, change.distance(gate, register), "0"))
    register = response[0]
    old = cells[register]["pins"]["D"]
    change.gate("response", first, "inv0", {"A": old}, net("rresp0_n"), "response bit 0, low")
    gate = change.gate("response", first, "oai22", {"A1": net("rresp0_n"), "A2": net("hit_left")}, net("rresp0"),
                       "response bit 0 cleared by the hit")
    change.lines.append(f"connect {escaped(register)}/D {net('rresp0')}")
    report.append(("s_axi_rresp[0]", gate, change.distance(gate, register), "0"))

    # Write the change
    header = [
        "# milo_prf identification word change",
        "# Generated by flow/eco_identification.py from the released layout (make eco-r13-change); do not edit",
        f"# Word 0x{word:08x} at byte address 0x{WORD_ADDRESS << 2:03x}, from spare groups "
        + ", ".join(f"{group:02d}" for group in left + right),
    ]
    Path(arguments.out).write_text("\n".join(header + [""] + change.lines) + "\n")
    say(f"wrote {arguments.out}: {len(change.used)} spares of {len(set(left + right))} groups, {len(change.nets)} new nets")
    for register, gate, distance, value in report:
        say(f"{register:<16} {gate:<22} {distance:6.2f} um  {value}")
    worst = max(report, key=lambda row: row[2])
    say(f"farthest merge: {worst[1]} {worst[2]:.2f} um from {worst[0]}")


if __name__ == "__main__":
    main()
