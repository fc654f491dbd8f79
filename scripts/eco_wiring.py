#!/usr/bin/env python3
# Wiring changed by an ECO

import argparse
import re
import sys
from collections import Counter

SECTION = re.compile(r"^([A-Z]+) (\d+) ;$")


class Failure(Exception):
    pass


def say(text):
    print(f"eco_wiring: {text}", flush=True)


def read_def(path):
    """Split a DEF into its NETS entries by name and the text around them."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = lines.index("END NETS", start)
    except (StopIteration, ValueError):
        raise Failure(f"{path} has no NETS section")
    count = int(SECTION.match(lines[start]).group(2))
    nets = {}
    entry = []
    for number, line in enumerate(lines[start + 1:end], start + 2):
        if not entry and not line.lstrip().startswith("- "):
            raise Failure(f"{path}:{number}: expected a net, got '{line.strip()}'")
        entry.append(line)
        if line.rstrip().endswith(";"):
            name = entry[0].split()[1]
            if name in nets:
                raise Failure(f"{path}: net {name} is written twice")
            nets[name] = entry
            entry = []
    if entry:
        raise Failure(f"{path}: the last net of NETS has no ';'")
    if len(nets) != count:
        raise Failure(f"{path}: NETS says {count} nets, {len(nets)} are written")
    rest = lines[:start] + lines[end:]
    return nets, rest


def sections(lines):
    """Give the text of each section outside NETS, keyed by its name."""
    parts = {}
    name = "HEADER"
    for line in lines:
        match = SECTION.match(line)
        if match:
            name = match.group(1)
        parts.setdefault(name, []).append(line)
        if line.startswith("END ") and line != "END DESIGN":
            name = "HEADER"
    return parts


def statements(entry):
    """Count the wiring statements of a net entry by their layer."""
    wiring = Counter()
    routed = False
    for line in entry:
        words = line.split()
        if words[:2] in (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"]):
            routed = True
            words = words[1:]
        elif words[:1] == ["+"]:
            routed = False
        if routed and words and words[0] in ("ROUTED", "FIXED", "COVER", "NEW"):
            wiring[(words[1], " ".join(words[2:]).rstrip(" ;"))] += 1
    return wiring


def changed_layers(old, new):
    before = statements(old)
    after = statements(new)
    return sorted({layer for layer, _ in (before - after) + (after - before)}, key=layer_order)


def layer_order(name):
    match = re.match(r"([A-Za-z]+)(\d*)$", name)
    return (match.group(1), int(match.group(2) or 0)) if match else (name, 0)


def main():
    parser = argparse.ArgumentParser(description="Compare a patched DEF with its released DEF net by net")
    parser.add_argument("--released", required=True, help="DEF of the released layout")
    parser.add_argument("--patched", required=True, help="DEF written by the ECO")
    parser.add_argument("--nets", required=True, help="nets that the ECO may route again, one a line")
    parser.add_argument("--list", action="store_true", help="print every changed net with its layers")
    args = parser.parse_args()

    try:
        allowed = set(open(args.nets).read().split())
    except OSError as error:
        raise Failure(f"cannot read {args.nets}: {error}")
    if not allowed:
        raise Failure(f"{args.nets} names no net")
    say(f"reading {args.released}")
    old_nets, old_rest = read_def(args.released)
    say(f"reading {args.patched}")
    new_nets, new_rest = read_def(args.patched)

    failures = []
    old_parts = sections(old_rest)
    new_parts = sections(new_rest)
    for name in sorted(set(old_parts) | set(new_parts)):
        if old_parts.get(name) != new_parts.get(name):
            failures.append(f"section {name} differs")

    missing = sorted(set(old_nets) - set(new_nets))
    if missing:
        failures.append(f"{len(missing)} released nets are missing, such as {missing[0]}")
    added = sorted(set(new_nets) - set(old_nets))
    for name in added:
        if name not in allowed:
            failures.append(f"new net {name} is not one the ECO routes")

    touched = []
    held = []
    for name in sorted(set(old_nets) & set(new_nets)):
        if old_nets[name] == new_nets[name]:
            continue
        layers = changed_layers(old_nets[name], new_nets[name])
        (touched if name in allowed else held).append((name, layers))
    for name in added:
        touched.append((name, changed_layers([], new_nets[name])))

    def layer_list(rows):
        return " ".join(sorted({layer for _, rows_layers in rows for layer in rows_layers}, key=layer_order)) or "none"

    if args.list:
        for kind, rows in (("touched", touched), ("held", held)):
            for name, layers in rows:
                say(f"{kind} {name} {' '.join(layers) or '(connections only)'}")
    say(f"{len(touched) + len(held)} nets with changed wiring: {len(touched)} the ECO routes "
        f"({len(added)} new), on {layer_list(touched)}")
    say(f"{len(held)} other nets changed, on {layer_list(held)}")
    for name, layers in held[:20]:
        failures.append(f"net {name} is not the ECO's, but its wiring changed on {' '.join(layers) or 'no layer'}")
    if len(held) > 20:
        failures.append(f"and {len(held) - 20} more such nets")
    for failure in failures:
        say(f"FAIL {failure}")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        say(f"FAIL {failure}")
        sys.exit(1)
