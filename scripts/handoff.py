#!/usr/bin/env python3
"""Hand-off model helpers"""

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")


def write_wrapper(args):
    """Write a module with the level's ports around one instance of its model."""
    declarations = []
    with open(args.netlist) as netlist:
        for line in netlist:
            match = DECLARATION.match(line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif declarations and re.match(r"^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()", line):
                break
    if not declarations:
        sys.exit(f"handoff: no port declarations in {args.netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module {args.top}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {args.top} u_{args.top} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"handoff: wrote {args.out} with {len(names)} ports")


def compress(names):
    """Join runs of bus bits into ranges, so rd0_addr[0] to rd0_addr[6] read rd0_addr[6:0]."""
    buses = {}
    order = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in buses:
            buses[base] = []
            order.append(base)
        if bit is not None:
            buses[base].append(bit)
    words = []
    for base in order:
        if not buses[base]:
            words.append(base)
            continue
        runs = []
        for bit in sorted(set(buses[base])):
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        words += [f"{base}[{high}:{low}]" if high > low else f"{base}[{low}]" for low, high in reversed(runs)]
    return words


def liberty_comment(sentences):
    """A Liberty comment holding the sentences, wrapped at 76 columns."""
    wrapped = []
    line = ""
    for word in " ".join(sentences).split():
        if line and len(line) + len(word) + 1 > 76:
            wrapped.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    wrapped.append(line)
    return "/*\n" + "".join(f" * {part}\n" for part in wrapped) + " */\n"


def mark_model(args):
    """Copy a Liberty model with a note on the arcs that typical-only macro views time."""
    macros, clocks, ports, worst, through = {}, [], [], {}, {}
    for line in pathlib.Path(args.estimates).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro":
            macros[words[1]] = int(words[2])
        elif words[0] == "clock":
            clocks.append(words[1])
        elif words[0] in ("input", "output"):
            ports.append(words[1])
        elif words[0] in ("worst", "worst_macro"):
            (worst if words[0] == "worst" else through)[words[1]] = (float(words[2]), words[3], words[4])
    typical_only = [name for name in args.typical_only if macros.get(name)]
    blocks = [name for name, count in macros.items() if count and name not in args.typical_only]
    text = pathlib.Path(args.model).read_text()
    if not clocks and not ports:
        pathlib.Path(args.out).write_text(text)
        print(f"handoff: {args.out} has no arc through a typical-only macro")
        return

    # State where the model is an estimate
    where = f"{', '.join(typical_only)} in {args.level}" if typical_only else ""
    if blocks:
        where += (" and " if where else "") + f"the macros inside {', '.join(blocks)}"
    if args.corner == "typical":
        views = "the macros' typical views, which are of this corner but are the kit's stand-in models"
    else:
        views = "the macros' typical views, which stand in for this corner"
    note = ["Estimate.", f"Paths into and out of {where} are timed on {views}."]
    if ports:
        note.append(f"The arcs of these ports pass such a macro: {' '.join(compress(ports))}.")
    else:
        note.append("No port arc passes such a macro, since every port reaches the macros through registers.")
    for clock in clocks:
        if clock in through and clock in worst and through[clock][0] <= worst[clock][0] + 0.05:
            slack, start, end = through[clock]
            note.append(f"The minimum_period of {clock} is set by the path from {start} to {end}, "
                        f"which such a view times, so it is an estimate.")
        elif clock in through and clock in worst:
            margin = through[clock][0] - worst[clock][0]
            note.append(f"The minimum_period of {clock} is set by a path that passes no such macro, "
                        f"and the worst path through one has {margin:.1f} ps more slack.")
        elif blocks:
            note.append(f"The minimum_period of {clock} also stands for the paths inside {', '.join(blocks)}.")
    pathlib.Path(args.out).write_text(liberty_comment(note) + text)
    print(f"handoff: wrote {args.out}, marked as an estimate (clocks: {' '.join(clocks) or 'none'}, ports: {len(ports)})")


PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
GROUP = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def read_arc_delays(path):
    """Slack in ps that each port loses to arcs the model leaves out: {port: (setup, hold)}."""
    delays = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            sys.exit(f"handoff: unread line in {path}: {line}")
        delays[words[0]] = (float(words[1]), float(words[2]))
    return delays


def shift_group(lines, direction, delays):
    """Add the missed delay to the tables of one timing group. Return the check it served, or None."""
    text = "".join(lines)
    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
    kind = kind.group(1) if kind else "combinational"
    setup, hold = delays
    if direction == "input" and kind.startswith("setup"):
        check, delta = "setup", setup
    elif direction == "input" and kind.startswith("hold"):
        check, delta = "hold", hold
    elif direction == "output" and kind in ("rising_edge", "falling_edge"):
        # The early arc is the group with an sdf_cond, and it gets earlier
        check, delta = ("hold", -hold) if "sdf_cond" in text else ("setup", setup)
    else:
        return None, lines
    shifted = []
    table = values = False
    for line in lines:
        if TABLE.match(line):
            table, values = True, False
        if table and "values" in line:
            values = True
        if table and values:
            line = re.sub(r'"([^"]*)"', lambda quoted: '"' + NUMBER.sub(
                lambda number: f"{float(number.group()) + delta:.2f}".rstrip("0").rstrip("."), quoted.group(1)) + '"', line)
            if ");" in line:
                table = values = False
        shifted.append(line)
    return check, shifted


def add_arc_delays(args):
    """Copy a Liberty model with the delay of the arcs that its writer left out added to its port arcs."""
    delays = read_arc_delays(args.delays)
    text = pathlib.Path(args.model).read_text()
    if not delays:
        pathlib.Path(args.out).write_text(text)
        print(f"handoff: {args.out} misses no delay on any port")
        return
    out, group, served = [], None, {}
    pin = direction = None
    depth = pin_depth = group_depth = 0
    for line in text.splitlines(keepends=True):
        before = depth
        depth += line.count("{") - line.count("}")
        match = PIN.match(line)
        if match and pin is None:
            pin, pin_depth, direction = match.group(1), before, None
        if pin in delays and group is None and GROUP.match(line):
            group, group_depth = [], before
        if pin in delays and direction is None:
            found = re.search(r"direction\s*:\s*(\w+)", line)
            direction = found.group(1) if found else None
        if group is not None:
            group.append(line)
            if depth == group_depth:
                check, lines = shift_group(group, direction, delays[pin])
                if check:
                    served.setdefault(pin, set()).add(check)
                out += lines
                group = None
            continue
        out.append(line)
        if pin is not None and depth == pin_depth:
            pin = None

    # Every missed delay must land on an arc of its port
    missing = []
    for port, (setup, hold) in sorted(delays.items()):
        for check, delta in (("setup", setup), ("hold", hold)):
            if abs(delta) >= 0.05 and check not in served.get(port, set()):
                missing.append(f"{port} {check}")
    if missing:
        sys.exit(f"handoff: {args.model} has no arc to carry the missed delay of {', '.join(missing[:5])}")

    listed = " ".join(f"{port} {setup:.1f} {hold:.1f}" for port, (setup, hold) in sorted(delays.items()))
    note = ["The arcs of these ports hold the delay of arcs between two outputs of a cell (a full adder's",
            "carry to its sum), which the model writer leaves out. Port, setup and hold in ps:", f"{listed}."]
    pathlib.Path(args.out).write_text(liberty_comment(note) + "".join(out))
    print(f"handoff: wrote {args.out} with the missed delay of {len(delays)} ports: {listed}")


def spef_body(path):
    """The lines of a SPEF file without its date, and the net each line belongs to."""
    names, lines, net = {}, [], "header"
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("*DATE"):
            continue
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = words[1]
        if line.startswith("*D_NET"):
            net = names.get(words[1], words[1])
        lines.append((line, net))
    return lines


def same_parasitics(args):
    """The extraction that a model was written from must equal the sign-off extraction."""
    ours, theirs = spef_body(args.ours), spef_body(args.signoff)
    if not any(line.startswith("*D_NET") for line, _ in theirs):
        sys.exit(f"handoff: {args.signoff} holds no net")
    differing = [ours_net for (ours_line, ours_net), (theirs_line, _) in zip(ours, theirs) if ours_line != theirs_line]
    if differing or len(ours) != len(theirs):
        nets = list(dict.fromkeys(differing))
        print(f"handoff: {len(differing)} lines differ, in nets {' '.join(nets[:5])}; {len(ours)} lines against {len(theirs)}")
        sys.exit(f"handoff: {args.ours} is not the sign-off extraction {args.signoff}")
    nets = sum(line.startswith("*D_NET") for line, _ in ours)
    print(f"handoff: {args.ours} equals the sign-off extraction in all {nets} nets")


def read_slacks(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        port, direction, setup, hold = line.split()
        slacks[port] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    return slacks


def compare(args):
    """Tabulate routed and model slacks by port kind and check."""
    if not len(args.corner) == len(args.routed) == len(args.model):
        sys.exit("handoff: give one routed and one model file for each corner")
    rows = []
    failed = False
    for corner, routed_path, model_path in zip(args.corner, args.routed, args.model):
        routed, model = read_slacks(routed_path), read_slacks(model_path)
        timed = [port for port, values in routed.items() if values[1] is not None or values[2] is not None]
        if not timed:
            print(f"handoff: {corner}: {routed_path} times no port")
            failed = True
        if set(routed) != set(model):
            print(f"handoff: {corner}: the port lists differ: {sorted(set(routed) ^ set(model))[:5]}")
            failed = True
        for direction, kind in (("input", "input to register"), ("output", "clock to output")):
            for index, check in ((1, "setup"), (2, "hold")):
                pairs, one_sided = [], []
                for port, values in routed.items():
                    if values[0] != direction or port not in model:
                        continue
                    ours, theirs = values[index], model[port][index]
                    if ours is None and theirs is None:
                        continue
                    if ours is None or theirs is None:
                        one_sided.append(port)
                        continue
                    pairs.append((theirs - ours, port, ours, theirs))
                if not pairs:
                    continue
                worst_routed = min(pair[2] for pair in pairs)
                worst_model = min(pair[3] for pair in pairs)
                low = min(pairs)
                high = max(pairs)
                largest = max(pairs, key=lambda pair: abs(pair[0]))
                over = [pair for pair in pairs if abs(pair[0]) > args.tolerance]
                rows.append((corner, kind, check, len(pairs), worst_routed, worst_model, low[0], high[0], largest[1], len(over), len(one_sided)))
                if over or one_sided:
                    failed = True
                    for difference, port, ours, theirs in sorted(over, key=lambda pair: -abs(pair[0]))[:5]:
                        print(f"handoff: {corner} {kind} {check}: {port} differs by {difference:+.1f} ps")
                    for port in one_sided[:5]:
                        print(f"handoff: {corner} {kind} {check}: {port} is timed on one side only")

    # Write the table
    header = ("Corner", "Ports", "Check", "Timed", "Routed worst", "Model worst", "Least diff", "Most diff", "Largest at", f"Over {args.tolerance:g}", "One-sided")
    lines = [",".join(header)]
    for row in rows:
        corner, kind, check, count, worst_routed, worst_model, low, high, port, over, one_sided = row
        lines.append(f"{corner},{kind},{check},{count},{worst_routed:.1f},{worst_model:.1f},{low:+.1f},{high:+.1f},{port},{over},{one_sided}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(f"handoff: the model differs from the routed timing by more than {args.tolerance:g} ps, times other ports or times none")
    print(f"handoff: every timed port is within {args.tolerance:g} ps of the routed timing")


def read_shapes(path):
    """Pin shapes of a listing by pin_shapes.tcl: (name, direction, use, layer, x0, y0, x1, y1)."""
    shapes = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 8:
            shapes.append((*words[:4], *map(float, words[4:])))
        elif words[:1] not in (["size"], ["pins"]):
            sys.exit(f"handoff: unread line in {path}: {line}")
    return shapes


def check_within(args):
    """Every supply pin of the abstract lies on a supply shape of its net and layer in the routed DEF."""
    inner = read_shapes(args.inner)
    outer = {}
    for name, _, _, layer, x0, y0, x1, y1 in read_shapes(args.outer):
        outer.setdefault((name, layer), []).append((x0, y0, x1, y1))
    if not inner:
        sys.exit(f"handoff: {args.inner} holds no supply pin")
    tolerance = 0.0005
    missing = [shape for shape in inner
               if not any(x0 - tolerance <= shape[4] and y0 - tolerance <= shape[5] and shape[6] <= x1 + tolerance and shape[7] <= y1 + tolerance
                          for x0, y0, x1, y1 in outer.get((shape[0], shape[3]), []))]
    for shape in missing[:10]:
        print(f"handoff: supply pin off the routed metal: {' '.join(map(str, shape))}")
    if missing:
        sys.exit(f"handoff: {len(missing)} of {len(inner)} supply pins of the abstract lie on no supply shape of the routed DEF")
    print(f"handoff: all {len(inner)} supply pins of the abstract lie on the routed DEF's supply shapes of their net and layer")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="write a one-instance wrapper of a level's model")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    wrapper.set_defaults(run=write_wrapper)

    mark = commands.add_parser("mark", help="copy a Liberty model with its estimate note")
    mark.add_argument("--model", required=True)
    mark.add_argument("--estimates", required=True)
    mark.add_argument("--level", required=True)
    mark.add_argument("--corner", required=True)
    mark.add_argument("--typical-only", nargs="+", required=True)
    mark.add_argument("--out", required=True)
    mark.set_defaults(run=mark_model)

    table = commands.add_parser("compare", help="compare routed and model port slacks")
    table.add_argument("--corner", action="append", required=True)
    table.add_argument("--routed", action="append", required=True)
    table.add_argument("--model", action="append", required=True)
    table.add_argument("--tolerance", type=float, required=True, help="ps")
    table.add_argument("--out", required=True)
    table.set_defaults(run=compare)

    arcs = commands.add_parser("arcs", help="copy a Liberty model with the delay that its writer left out added to its port arcs")
    arcs.add_argument("--model", required=True)
    arcs.add_argument("--delays", required=True, help="port, setup and hold slack in ps lost to arcs the model leaves out")
    arcs.add_argument("--out", required=True)
    arcs.set_defaults(run=add_arc_delays)

    parasitics = commands.add_parser("parasitics", help="check that a model's extraction equals the sign-off extraction")
    parasitics.add_argument("--ours", required=True, help="SPEF that the model was written from")
    parasitics.add_argument("--signoff", required=True, help="SPEF of the sign-off run")
    parasitics.set_defaults(run=same_parasitics)

    within = commands.add_parser("within", help="check that the abstract's supply pins lie on the routed supply shapes")
    within.add_argument("--inner", required=True, help="supply pin shapes of the abstract")
    within.add_argument("--outer", required=True, help="supply pin shapes of the routed DEF")
    within.set_defaults(run=check_within)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
