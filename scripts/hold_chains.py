#!/usr/bin/env python3
"""Hold chains

Traces every chain of hold buffers in a routed DEF from the pin that drives
it to the pins it delays, and counts the buffers by cause.
"""

import argparse
import collections
import re
import sys

HOLD_NAME = r"^hold(_port(_driver)?)?_?\d+$"


class Failure(Exception):
    pass


def say(text):
    print(f"hold_chains: {text}", flush=True)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def read_def(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no COMPONENTS section")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[name] = master
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no NETS section")
    for statement in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)", statement)
        if not found:
            continue
        head = statement.split("+")[0]
        nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return components, nets


def unescape(name):
    return name.replace("\\", "")


def classify(start, ends, components, scan_pin, macro_masters):
    start_inst, start_pin = start
    if start_inst == "PIN":
        group = re.sub(r"[0-9]+", "N", re.sub(r"\[\d+\]", "", start_pin))
        return f"input port {group}"
    pins = {pin for _, pin in ends}
    masters = {components.get(inst, "") for inst, _ in ends}
    if pins <= {scan_pin}:
        return "scan chain (flop to scan input)"
    if components.get(start_inst) in macro_masters:
        return "macro read data to register"
    if masters & macro_masters:
        return "register or logic to macro pin"
    if scan_pin in pins:
        return "mixed, scan input among the loads"
    return "register to register or logic"


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a routed DEF by the chain each sits in.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--hold-name", default=HOLD_NAME)
    parser.add_argument("--hold-master", default=r"^HB\d")
    parser.add_argument("--scan-pin", default="SI")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--list", help="file for one line per chain")
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    components, nets = read_def(arguments.def_file)
    say(f"read {arguments.def_file}: {len(components)} components, {len(nets)} nets")

    def is_hold(inst):
        return (re.search(arguments.hold_name, unescape(inst)) is not None
                or re.search(arguments.hold_master, components.get(inst, "")) is not None)

    driver = {}
    loads = collections.defaultdict(list)
    hold_input = {}
    hold_output = {}
    unknown = set()
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = components.get(inst)
            if master is None:
                raise Failure(f"net {net} names {inst}, which is not a component")
            direction = directions.get((master, pin))
            if direction is None:
                unknown.add((master, pin))
                continue
            if direction == "output":
                driver[net] = (inst, pin)
            elif direction == "input":
                loads[net].append((inst, pin))
            if is_hold(inst):
                (hold_output if direction == "output" else hold_input)[inst] = net
        for inst, pin in pins:
            if inst == "PIN" and net not in driver:
                driver[net] = ("PIN", pin)
    if unknown:
        raise Failure(f"no direction for {len(unknown)} pins, such as {sorted(unknown)[:3]}")

    holds = [inst for inst in components if is_hold(inst)]
    missing = [inst for inst in holds if inst not in hold_input or inst not in hold_output]
    if missing:
        raise Failure(f"{len(missing)} hold buffers are not connected, such as {missing[:3]}")

    counts = collections.Counter()
    chains = collections.Counter()
    seen = set()
    lines = []
    for inst in holds:
        source = driver.get(hold_input[inst])
        if source is None:
            raise Failure(f"the input net of {inst} has no driver")
        if source[0] != "PIN" and is_hold(source[0]):
            continue
        members = []
        ends = []
        stack = [inst]
        while stack:
            member = stack.pop()
            members.append(member)
            for load in loads.get(hold_output[member], []):
                (stack.append(load[0]) if is_hold(load[0]) else ends.append(load))
        cause = classify(source, ends, components, arguments.scan_pin, set(arguments.macro))
        counts[cause] += len(members)
        chains[cause] += 1
        seen.update(members)
        lines.append(f"{cause}\t{'/'.join(source)}\t{len(members)}\t{len(ends)}")
    if len(seen) != len(holds):
        raise Failure(f"{len(holds) - len(seen)} hold buffers lie in no chain from a driver")

    say(f"{len(holds)} hold buffers in {sum(chains.values())} chains")
    for cause, count in counts.most_common():
        say(f"  {count:5d} buffers in {chains[cause]:4d} chains: {cause}")
    if arguments.list:
        with open(arguments.list, "w") as out:
            out.write("\n".join(sorted(lines)) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"hold_chains: FAIL {error}", file=sys.stderr)
        sys.exit(1)
