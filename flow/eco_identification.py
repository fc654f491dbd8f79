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


def read_slack(path):
    # Setup slack at each register's D on the released layout, from the
    # sign-off run's timing facts of one mode and corner
    slack = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "max", "setup"] and fields[5].endswith("/D"):
            slack[fields[5][:-2]] = float(fields[4])
    if not slack:
        fail(f"no setup slack in {path}")
    return slack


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
    parser.add_argument("--right", required=True, help="the groups by the read data registers: near, east, north and west of them")
    parser.add_argument("--slack", help="the released layout's timing facts, whose least slack goes first")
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
    in_reset = flop(cells, "u_rename.core_in_reset$_DFF_P_")["pins"]["QN"]
    for name in list(data.values()) + list(response.values()):
        flop(cells, name)
    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in ("Y", "QN"):
                drivers[net] = name

    # The read is sampled, answerable and not cleared at the AND4 that takes
    # the unaligned register's QN. Its other inputs are the sampled read not
    # cleared, the sample register and the core's reset (QN, buffered).
    gates = [name for name, cell in cells.items()
             if cell["master"].startswith("AND4") and cell["pins"].get("D") == unaligned]
    if len(gates) != 1:
        fail(f"expected one AND4 with {unaligned} on D, found {gates}")
    answerable = cells[gates[0]]["pins"]
    read_open, sampled = answerable["A"], answerable["B"]
    say(f"read terms: {read_open} and {sampled} at {gates[0]}")

    # Take the core's reset, as its QN, from the copy nearest the read data
    # registers: the QN or a buffer of it
    copies = {in_reset: True}
    grown = True
    while grown:
        grown = False
        for name, cell in cells.items():
            if re.match(r"(BUF|INV)", cell["master"]) and cell["pins"].get("A") in copies and cell["pins"]["Y"] not in copies:
                copies[cell["pins"]["Y"]] = copies[cell["pins"]["A"]] ^ cell["master"].startswith("INV")
                grown = True
    centre = [sum(places[data[bit]][axis] for bit in range(8)) / 8 for axis in (0, 1)]
    kept = [net for net, same in copies.items() if same]
    in_reset_n = min(kept, key=lambda net: math.dist(places[drivers[net]], centre))
    say(f"core in reset, low: {in_reset_n} of {drivers[in_reset_n]}, "
        f"{math.dist(places[drivers[in_reset_n]], centre):.2f} um from the read data registers")

    # Positive copy of address bit 6
    ones = [bit for bit in range(10) if WORD_ADDRESS >> bit & 1]
    if ones != [2, 6]:
        fail("the decode below is written for address bits 6 and 2")
    inverted = [cell["pins"]["Y"] for cell in cells.values()
                if re.match(r"INV", cell["master"]) and cell["pins"].get("A") == address[6]]
    if not inverted:
        fail(f"no inverter of {address[6]}")
    bit6 = inverted[0]

    # Decode the word address. The registers give QN, so q[i] is the
    # complement of address bit i. The registers' terms are taken first, far
    # from the read data, then the sampled read, whose clear follows the
    # s_axi_rready input; the core's reset, a clk path of one clk period,
    # comes last and beside the read data registers.
    q = address
    net = lambda label: f"{PREFIX}_{label}"
    first, second = left
    hi = lambda group: f"{settings['prefix']}_g{group:02d}_hi"
    lo = lambda group: f"{settings['prefix']}_g{group:02d}_lo"
    near, east, north, west = right
    change.gate("decode", first, "nand2", {"A": q[9], "B": q[8]}, net("a98_n"), "address bits 9 and 8 clear, low")
    change.gate("decode", first, "aoi22", {"A1": q[7], "A2": q[5]}, net("a75_n"), "address bits 7 and 5 clear, low")
    change.gate("decode", first, "nor2", {"A": net("a98_n"), "B": net("a75_n")}, net("a9875"), "address bits 9, 8, 7 and 5 clear")
    change.gate("decode", second, "aoi22", {"A1": q[4], "A2": bit6}, net("a64_n"), "address bit 6 set and bit 4 clear, low")
    change.gate("decode", second, "nand2", {"A": read_open, "B": sampled}, net("sampled_n"), "a read sampled and not cleared, low")
    change.gate("decode", second, "oai22", {"A1": net("a64_n"), "A2": net("sampled_n")}, net("a64_sampled"),
                "address bits 6 and 4 on a sampled read")
    change.gate("decode", first, "ao22", {"A1": net("a9875"), "A2": unaligned}, net("a9875_aligned"),
                "address bits 9, 8, 7 and 5 clear on an aligned read")
    change.gate("decode", second, "ao22", {"A1": net("a9875_aligned"), "A2": net("a64_sampled")}, net("upper"),
                "upper address bits on an aligned sampled read")
    change.gate("decode", west, "inv0", {"A": net("upper")}, net("upper_n"), "upper address bits, low")
    change.gate("decode", west, "aoi22", {"A1": q[1], "A2": q[0]}, net("a10_n"), "address bits 1 and 0 clear, low")
    change.gate("decode", west, "nor2", {"A": net("a10_n"), "B": q[2]}, net("a210"), "address bit 2 set, bits 1 and 0 clear")
    change.gate("decode", west, "nand2", {"A": net("a210"), "B": q[3]}, net("lower_n"), "lower address bits, low")
    change.gate("decode", west, "oai22", {"A1": net("upper_n"), "A2": net("lower_n")}, net("word"), "the word on an aligned sampled read")
    change.gate("decode", north, "aoi22", {"A1": net("word"), "A2": in_reset_n}, net("hit_n"), "the word is read, low")
    change.gate("decode", north, "nor2", {"A": net("hit_n")}, net("hit"), "the word is read")
    change.gate("decode", north, "buf", {"A": net("hit")}, net("hit_north"), "drive the hit to the read data")
    change.gate("decode", east, "buf", {"A": net("hit")}, net("hit_east"), "drive the hit to the read data")
    change.gate("decode", west, "buf", {"A": net("hit")}, net("hit_west"), "drive the hit to the response registers")
    hit_of = {near: net("hit_north"), north: net("hit"), east: net("hit_east"), west: net("hit_west")}

    # The merge slots: each sets a register's next state from the hit. A plain
    # bit is the register's XOR with the hit (the old next state is 0 while the
    # hit is high) or a NAND of its complement and the hit's. A revision bit
    # passes the hit through a gate that also takes its own tie: an AO22, an
    # OAI22 with the complements, or an AOI22 ahead of a NAND2.
    slots = [(group, "xor2") for group in right] + [(group, "ao22") for group in right]
    slots += [(group, "nand2") for group in (east, north)]
    slots += [(group, "oai22") for group in (near, east, north)] + [(near, "aoi22")]
    kinds = {"xor2": "plain", "nand2": "plain", "ao22": "revision", "oai22": "revision", "aoi22": "revision"}
    revision_bits = list(range(8))
    plain_bits = [bit for bit in range(16, 32) if word >> bit & 1]
    say(f"plain bits {plain_bits}, revision bits {revision_bits}")

    # Give each bit the nearest free slot of its kind, the bits with the least
    # slack on the released layout first
    def slot_cell(slot):
        return f"{settings['prefix']}_g{slot[0]:02d}_{slot[1]}"

    def assign(bits, kind):
        chosen = {}
        for bit in sorted(bits, key=lambda bit: slack.get(data[bit], 0.0)):
            free = [slot for slot in slots if kinds[slot[1]] == kind]
            if not free:
                fail(f"no free {kind} slot for bit {bit}")
            slot = min(free, key=lambda slot: change.distance(data[bit], slot_cell(slot)))
            slots.remove(slot)
            chosen[bit] = slot
        return chosen
    slack = read_slack(arguments.slack) if arguments.slack else {}
    revision = assign(revision_bits, "revision")
    plain = assign(plain_bits, "plain")

    # Each revision bit takes its tie from a group of its own, the nearest
    # that no other revision bit takes
    groups = sorted({int(match[1]) for name in cells if (match := re.match(rf"{settings['prefix']}_g(\d+)_tiehi$", name))})
    ties = {}
    for bit in sorted(revision):
        gate = slot_cell(revision[bit])
        ties[bit] = min((candidate for candidate in groups if candidate not in ties.values()),
                        key=lambda candidate: change.distance(gate, f"{settings['prefix']}_g{candidate:02d}_tiehi"))

    # Write the merges
    report = []
    for bit, (group, role) in sorted(plain.items()):
        register = data[bit]
        old = cells[register]["pins"]["D"]
        new = net(f"rdata{bit}")
        if role == "xor2":
            gate = change.gate(f"bit {bit}", group, "xor2", {"A": old, "B": hit_of[group]}, new, f"read data bit {bit} set by the hit")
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
            gate = change.gate(f"bit {bit}", group, "ao22", {"A1": hit_of[group], "A2": tie, "B1": old, "B2": hi(group)}, new,
                               f"{field} revision bit {bit}, {value} from group {tie_group:02d}'s tie")
        elif role == "oai22":
            tie = lo(tie_group) if value else hi(tie_group)
            change.gate(f"bit {bit}", group, "inv0", {"A": old}, net(f"rdata{bit}_n"), f"read data bit {bit}, low")
            gate = change.gate(f"bit {bit}", group, "oai22", {"A1": net("hit_n"), "A2": tie, "B1": net(f"rdata{bit}_n"),
                               "B2": net(f"rdata{bit}_n")}, new,
                               f"{field} revision bit {bit}, {value} from group {tie_group:02d}'s inverse tie")
        else:
            tie = hi(tie_group) if value else lo(tie_group)
            change.gate(f"bit {bit}", group, "aoi22", {"A1": hit_of[group], "A2": tie}, net(f"rdata{bit}_set_n"),
                        f"{field} revision bit {bit}, {value} from group {tie_group:02d}'s tie, low")
            change.gate(f"bit {bit}", group, "inv1", {"A": old}, net(f"rdata{bit}_n"), f"read data bit {bit}, low")
            gate = change.gate(f"bit {bit}", group, "nand2", {"A": net(f"rdata{bit}_n"), "B": net(f"rdata{bit}_set_n")}, new,
                               f"{field} revision bit {bit}")
        change.lines.append(f"connect {escaped(register)}/D {new}")
        report.append((f"s_axi_rdata[{bit}]", gate, change.distance(gate, register), f"{value} tie of group {tie_group:02d}"))

    # Answer OKAY: both response bits are set while the hit is high
    register = response[1]
    old = cells[register]["pins"]["D"]
    gate = change.gate("response", first, "xor2", {"A": old, "B": net("hit_west")}, net("rresp1"), "response bit 1 cleared by the hit")
    change.lines.append(f"connect {escaped(register)}/D {net('rresp1')}")
    report.append(("s_axi_rresp[1]", gate, change.distance(gate, register), "0"))
    register = response[0]
    old = cells[register]["pins"]["D"]
    change.gate("response", first, "inv0", {"A": old}, net("rresp0_n"), "response bit 0, low")
    gate = change.gate("response", first, "oai22", {"A1": net("rresp0_n"), "A2": net("hit_west")}, net("rresp0"),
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
