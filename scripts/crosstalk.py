#!/usr/bin/env python3
# Crosstalk delay over both levels

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import macro_derates  # noqa: E402

GROUPS = {
    "over": "top nets over the partitions",
    "into": "top nets into the partitions",
    "partition": "partition write-back nets",
}
ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def say(text):
    print(f"crosstalk: {text}", flush=True)


def pairs(entries, what):
    found = defaultdict(list)
    for entry in entries:
        name, _, value = entry.partition("=")
        if not value:
            sys.exit(f"crosstalk: {what} takes NAME=VALUE, not {entry}")
        found[name].append(value)
    return found


# Couplings of a SPEF file: *CAP entries with two nodes, and grounded ones
def spef_caps(path):
    coupled = grounded = 0
    inside = False
    with open(path, errors="replace") as lines:
        for line in lines:
            if line.startswith("*"):
                inside = line.startswith("*CAP")
                continue
            if inside:
                words = line.split()
                if len(words) == 4:
                    coupled += 1
                elif len(words) == 3:
                    grounded += 1
    return coupled, grounded


# Outline of the partition master from its abstract, in microns
def lef_size(path, macro):
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
            elif inside and words[:1] == ["END"] and words[1:2] == [macro]:
                break
    return None


def def_tokens(lines):
    for line in lines:
        yield from line.split()


# Partition instances, their outlines, and each net's partition pins and
# whether a wire of it lies over a partition
def query_def(path, partition, size):
    units = None
    outlines = {}
    nets = {}
    with open(path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                break
        # Components up to the end of their section
        statement = []
        for line in lines:
            words = line.split()
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement and statement[-1] == ";":
                if len(statement) > 2 and statement[0] == "-" and statement[2] == partition:
                    for word in ("PLACED", "FIXED"):
                        if word in statement:
                            at = statement.index(word)
                            x, y, orient = float(statement[at + 2]), float(statement[at + 3]), statement[at + 5]
                            width, height = (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size
                            outlines[statement[1]] = (x, y, x + width * units, y + height * units)
                statement = []
        for line in lines:
            if line.split()[:1] == ["NETS"]:
                break
        tokens = def_tokens(lines)
        boxes = list(outlines.values())

        def over(x1, y1, x2, y2):
            low_x, high_x = min(x1, x2), max(x1, x2)
            low_y, high_y = min(y1, y2), max(y1, y2)
            return any(low_x < box[2] and high_x > box[0] and low_y < box[3] and high_y > box[1] for box in boxes)

        for token in tokens:
            if token == "END":
                break
            if token != "-":
                continue
            name = next(tokens)
            pins = []
            crossing = False
            routing = False
            last = None
            connect = True
            rect = False
            for token in tokens:
                if token == ";":
                    break
                if token == "(":
                    group = []
                    for token in tokens:
                        if token == ")":
                            break
                        group.append(token)
                    if not routing:
                        if len(group) >= 2 and group[0] in outlines:
                            pins.append(f"{group[0]}/{group[1]}")
                        continue
                    if rect and len(group) == 4 and last is not None:
                        dx1, dy1, dx2, dy2 = (float(value) for value in group)
                        crossing |= over(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
                        rect = False
                        continue
                    if len(group) < 2:
                        continue
                    x = last[0] if group[0] == "*" and last else float(group[0])
                    y = last[1] if group[1] == "*" and last else float(group[1])
                    if last is not None and connect:
                        crossing |= over(last[0], last[1], x, y)
                    else:
                        crossing |= over(x, y, x, y)
                    last = (x, y)
                    connect = True
                elif token == "+":
                    word = next(tokens)
                    routing = word in ROUTE_WORDS
                    if routing:
                        next(tokens)
                        last = None
                    elif word == "SHAPE":
                        next(tokens)
                        routing = True
                elif routing and token == "NEW":
                    next(tokens)
                    last = None
                elif routing and token == "RECT":
                    rect = True
                elif routing and token == "VIRTUAL":
                    connect = False
            nets[name] = (pins, crossing)
    return units, outlines, nets


NET = re.compile(r"^crosstalk: net (\S+) (\S+) driver (\S+) late (\S+) early (\S+) setup (\S+) (\S+) hold (\S+) (\S+)$")
LINES = {
    "read": re.compile(r"^crosstalk: read \S+ at (\S+)$"),
    "couplings": re.compile(r"^crosstalk: couplings (\d+) of (\d+) nets, wire (\S+) fF, coupled (\S+) fF$"),
    "state": re.compile(r"^crosstalk: state (plain|coupled|uncoupled) (max|min) worst (\S+) total (\S+) failing (\d+)$"),
    "worst": re.compile(r"^crosstalk: worst (plain|coupled|uncoupled) (max|min) (\S+) through (\S+) from (\S+) to (\S+) group (\S+)$"),
    "missing": re.compile(r"^crosstalk: missing (\S+) (\S+)$"),
    "undriven": re.compile(r"^crosstalk: undriven (\S+) (\S+) drivers (\d+)$"),
    "untimed": re.compile(r"^crosstalk: untimed (\S+) (\S+) driver (\S+)$"),
    "net": NET,
    "failing": re.compile(r"^crosstalk: failing (setup|hold) (\S+) with (\S+) without (\S+) stages (\d+)$"),
    "cause": re.compile(r"^crosstalk: cause (setup|hold) (\S+) net (\S+) driver (\S+) (launch|capture) (\S+) group (\S+)$"),
    "done": re.compile(r"^crosstalk: done$"),
    "derate": re.compile(r"^crosstalk: (" + macro_derates.LINE.pattern.rstrip("$") + r")$"),
}


def number(text):
    return float("inf") if text == "inf" else float(text)


def parse_session(text):
    found = defaultdict(list)
    unparsed = []
    for line in text.splitlines():
        line = " ".join(line.split())
        if not line.startswith("crosstalk:"):
            continue
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                found[kind].append(match.groups())
                break
        else:
            unparsed.append(line)
    return found, unparsed


def session(arguments, mode, sdc, corner, libs, out):
    name = f"{mode}_{corner}"
    environment = dict(os.environ, LIBS=" ".join(libs), NETLISTS=" ".join(arguments.netlist), TOP=arguments.top,
                       PARTITION=arguments.partition, TOP_SPEF=arguments.top_spefs[corner],
                       PARTITION_SPEF=arguments.partition_spefs[corner], SDC=sdc, NETS=str(out / "nets.txt"),
                       PARTITION_PINS=" ".join(arguments.partition_pins), SETTINGS=arguments.settings,
                       PATHS_LIMIT=str(arguments.paths), MACRO_DERATES=macro_derates.environment(arguments.derates[mode]))
    words = [word.replace("{script}", arguments.script) for word in shlex.split(arguments.timer)]
    start = time.monotonic()
    say(f"{name}: started")
    try:
        run = subprocess.run(words, env=environment, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        return name, {"error": f"no timer {words[0]}"}
    except subprocess.TimeoutExpired:
        return name, {"error": f"ran past {arguments.timeout:.0f} s"}
    log = out / f"{name}.log"
    log.write_text(run.stdout)
    found, unparsed = parse_session(run.stdout)
    say(f"{name}: finished in {time.monotonic() - start:.0f} s with exit code {run.returncode}")
    return name, {"code": run.returncode, "log": log, "found": found, "unparsed": unparsed,
                  "seconds": time.monotonic() - start,
                  "derate_failures": macro_derates.failures(run.stdout, arguments.derates[mode], name),
                  "derates": macro_derates.summary(run.stdout)}


def spef_by_corner(entries, corners, what):
    found = {}
    for entry in entries:
        corner, _, path = entry.partition("=")
        if path and corner in corners:
            found[corner] = path
        else:
            found.update({corner: entry for corner in corners if corner not in found})
    missing = [corner for corner in corners if corner not in found]
    if missing:
        sys.exit(f"crosstalk: no {what} for the corners {', '.join(missing)}")
    return found


def ps(value, digits=2):
    return "-" if value is None else f"{value:+.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Measure crosstalk delay on the top's nets into and over the partitions "
                                                 "and on the partition's write-back nets, and flat timing with and without it.")
    parser.add_argument("--netlist", action="append", required=True, help="each level's netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True, help="module of the hardened partition")
    parser.add_argument("--top-def", required=True, help="routed DEF of the top, for the nets into and over the partitions")
    parser.add_argument("--partition-lef", required=True, help="abstract of the partition, for its outline")
    parser.add_argument("--top-spef", action="append", required=True, help="FILE, or CORNER=FILE for each corner")
    parser.add_argument("--partition-spef", action="append", required=True, help="FILE, or CORNER=FILE for each corner")
    parser.add_argument("--partition-pins", action="append", required=True,
                        help="pattern of the partition's pins whose nets behind the first cells are measured")
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC of the top")
    parser.add_argument("--partition-sdc", action="append", required=True,
                        help="MODE=SDC of the partition, whose macro derates the session adds to the top's")
    parser.add_argument("--lib", action="append", required=True, help="CORNER=Liberty file, cells first")
    parser.add_argument("--late-corner", default="SS", help="corner of the setup and late figures")
    parser.add_argument("--early-corner", default="FF", help="corner of the hold and early figures")
    parser.add_argument("--timer", required=True, help="timer command with {script}")
    parser.add_argument("--script", default=str(Path(__file__).with_name("crosstalk.tcl")))
    parser.add_argument("--settings", required=True, help="Tcl file of the timer's crosstalk settings")
    parser.add_argument("--paths", type=int, default=2000, help="failing ends analysed for each check in a session")
    parser.add_argument("--shown", type=int, default=25, help="nets listed for each failing check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=3600)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    modes = pairs(arguments.mode, "--mode")
    corners = pairs(arguments.lib, "--lib")
    failures = []
    arguments.top_spefs = spef_by_corner(arguments.top_spef, corners, "top SPEF")
    arguments.partition_spefs = spef_by_corner(arguments.partition_spef, corners, "partition SPEF")
    for corner in (arguments.late_corner, arguments.early_corner):
        if corner not in corners:
            sys.exit(f"crosstalk: no libraries of the corner {corner}")

    # Every input must be there
    spefs = sorted(set(arguments.top_spefs.values()) | set(arguments.partition_spefs.values()))
    inputs = arguments.netlist + spefs + [arguments.top_def, arguments.partition_lef, arguments.script, arguments.settings]
    partition_modes = pairs(arguments.partition_sdc, "--partition-sdc")
    inputs += [sdc for files in modes.values() for sdc in files] + [lib for libs in corners.values() for lib in libs]
    inputs += [sdc for files in partition_modes.values() for sdc in files]
    for name in arguments.netlist:
        say(f"netlist {name}")
    for corner in corners:
        say(f"corner {corner} parasitics: {arguments.top_spefs[corner]} at the top, "
            f"{arguments.partition_spefs[corner]} at each {arguments.partition}")
    say(f"top layout {arguments.top_def}, partition outline from {arguments.partition_lef}")
    for mode, files in modes.items():
        say(f"mode {mode}: {', '.join(files)}")
    missing = [name for name in inputs if not Path(name).is_file()]
    if missing:
        for name in missing:
            say(f"failure: no file {name}")
        say(f"FAIL: {len(missing)} inputs are missing, so crosstalk could not be measured")
        sys.exit(1)
    if any(len(files) != 1 for files in modes.values()):
        sys.exit("crosstalk: give each mode one SDC")
    if sorted(partition_modes) != sorted(modes) or any(len(files) != 1 for files in partition_modes.values()):
        sys.exit("crosstalk: give each mode one partition SDC")

    # Macro derates of the partition that the top's SDC lacks
    arguments.derates = {}
    for mode in modes:
        try:
            arguments.derates[mode] = macro_derates.partition_derates(partition_modes[mode][0], modes[mode][0])
        except ValueError as error:
            say(f"FAIL: {error}")
            sys.exit(1)
        for entry in arguments.derates[mode]:
            say(f"mode {mode}: {entry['cell']} derated {entry['early']:.2f} early and {entry['late']:.2f} late "
                f"from {partition_modes[mode][0]}")

    # The parasitics must hold couplings, or there is nothing to measure
    couplings = {}
    for path in spefs:
        coupled, grounded = spef_caps(path)
        couplings[path] = {"coupled": coupled, "grounded": grounded}
        say(f"parasitics {path}: {coupled} coupling entries, {grounded} grounded")
        if coupled == 0:
            failures.append(f"{path} holds no coupling capacitance (no *CAP entry with two nodes)")
    if failures:
        for failure in failures:
            say(f"failure: {failure}")
        say(f"FAIL: crosstalk cannot be measured on parasitics without couplings")
        sys.exit(1)

    # Top nets whose wires lie over a partition or that end on its pins
    size = lef_size(arguments.partition_lef, arguments.partition)
    if size is None:
        say(f"FAIL: {arguments.partition_lef} gives no size of {arguments.partition}")
        sys.exit(1)
    start = time.monotonic()
    units, outlines, nets = query_def(arguments.top_def, arguments.partition, size)
    if units is None or not outlines:
        say(f"FAIL: {arguments.top_def} has no units or no instance of {arguments.partition}")
        sys.exit(1)
    for instance, box in sorted(outlines.items()):
        say(f"outline {instance}: ({box[0] / units:.3f}, {box[1] / units:.3f}) to ({box[2] / units:.3f}, {box[3] / units:.3f}) um")
    chosen = {}
    for name, (pins, crossing) in nets.items():
        if pins:
            chosen[name] = "into"
        elif crossing:
            chosen[name] = "over"
    counts = {group: sum(1 for value in chosen.values() if value == group) for group in ("into", "over")}
    say(f"query of {len(nets)} top nets in {time.monotonic() - start:.0f} s: {counts['into']} end on partition pins, "
        f"{counts['over']} more have wires over a partition")
    with open(out / "nets.txt", "w") as listing:
        for name, group in sorted(chosen.items()):
            listing.write(f"{group} {name}\n")
    for group, count in counts.items():
        if count == 0:
            failures.append(f"the query found no {GROUPS[group]}")

    # One session for each mode and corner
    jobs = [(mode, files[0], corner, libs) for mode, files in modes.items() for corner, libs in corners.items()]
    if not failures:
        say(f"running {len(jobs)} sessions, {arguments.jobs} at a time: {shlex.split(arguments.timer)[0]}")
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = dict(pool.map(lambda job: session(arguments, *job, out), jobs))
    else:
        results = {}

    # Read each session
    figures = {}
    per_net = defaultdict(dict)
    worst_paths = defaultdict(dict)
    failing = defaultdict(list)
    causes = defaultdict(list)
    for mode, _, corner, _ in jobs:
        name = f"{mode}_{corner}"
        if name not in results:
            continue
        result = results[name]
        if "error" in result:
            failures.append(f"{name}: {result['error']}")
            continue
        found = result["found"]
        for line in result["unparsed"]:
            failures.append(f"{name}: unparsed line in {result['log']}: {line}")
        if result["code"] != 0 or not found["done"]:
            failures.append(f"{name}: the timer exited with {result['code']} before the end, log {result['log']}")
            continue
        failures.extend(result["derate_failures"])
        if result["derates"]:
            say(f"{name}: {result['derates']}")
        if len(found["read"]) != len(outlines):
            failures.append(f"{name}: partition parasitics read at {len(found['read'])} instances, the layout has {len(outlines)}")
        listed, total, wire, coupled = found["couplings"][0]
        if float(coupled) <= 0:
            failures.append(f"{name}: the timer holds no coupling capacitance ({listed} of {total} nets listed)")
        states = {(state, side): (float(worst), float(total_slack), int(count))
                  for state, side, worst, total_slack, count in found["state"]}
        if len(states) != 6:
            failures.append(f"{name}: {len(states)} of 6 timing figures in {result['log']}")
            continue
        for side in ("max", "min"):
            plain, uncoupled = states[("plain", side)], states[("uncoupled", side)]
            if abs(plain[0] - uncoupled[0]) > 0.001 or abs(plain[1] - uncoupled[1]) > 0.001:
                failures.append(f"{name}: the crosstalk settings without crosstalk give {side} {uncoupled[0]:.4f} ps, "
                                f"plain timing {plain[0]:.4f} ps, so the difference is not crosstalk alone")
        for group, net, _ in found["missing"]:
            failures.append(f"{name}: net {net} of the layout is not in the netlists")
        figures[name] = {"mode": mode, "corner": corner, "states": states, "couplings": found["couplings"][0],
                         "undriven": found["undriven"], "untimed": found["untimed"], "seconds": result["seconds"]}
        for group, net, driver, late, early, setup_before, setup_after, hold_before, hold_after in found["net"]:
            per_net[name][(group, net)] = {"driver": driver, "late": float(late), "early": float(early),
                                           "setup": (number(setup_before), number(setup_after)),
                                           "hold": (number(hold_before), number(hold_after))}
        for state, side, slack, through, source, end, group in found["worst"]:
            worst_paths[name][(state, side, group)] = (float(slack), through, source, end)
        for check, end, slack_with, slack_without, stages in found["failing"]:
            failing[name].append((check, end, float(slack_with), number(slack_without)))
        for check, end, net, driver, place, harm, group in found["cause"]:
            causes[name].append((check, end, net, place, float(harm), group))

    # Flat timing with and without crosstalk
    say(f"{'session':<12} {'setup WNS':>10} {'with':>10} {'hold WNS':>10} {'with':>10} {'failing':>15}   (ps)")
    for name, entry in figures.items():
        states = entry["states"]
        say(f"{name:<12} {states[('plain', 'max')][0]:>10.2f} {states[('coupled', 'max')][0]:>10.2f} "
            f"{states[('plain', 'min')][0]:>10.2f} {states[('coupled', 'min')][0]:>10.2f} "
            f"{states[('coupled', 'max')][2]:>7} {states[('coupled', 'min')][2]:>7}   {entry['seconds']:.0f} s, "
            f"{len(per_net[name])} nets measured")
        listed, total, wire, coupled = entry["couplings"]
        say(f"{name}: couplings on {listed} of {total} nets, {float(coupled):.1f} of {float(wire):.1f} fF of wire")
        for group, net, drivers in entry["undriven"]:
            say(f"{name}: not measured, {drivers} drivers: {group} {net}")
        for group, net, driver in entry["untimed"]:
            say(f"{name}: not measured, no timed arc: {group} {net} ({driver})")

    # Each group: crosstalk delay on its nets and its worst path
    late_names = [name for name in figures if figures[name]["corner"] == arguments.late_corner]
    early_names = [name for name in figures if figures[name]["corner"] == arguments.early_corner]
    table = {}
    for group in GROUPS:
        keys = sorted({key for name in figures for key in per_net[name] if key[0] == group})
        if figures and not keys:
            failures.append(f"no {GROUPS[group]} were measured")
            continue
        late = [max(per_net[name][key]["late"] for name in late_names if key in per_net[name])
                for key in keys if any(key in per_net[name] for name in late_names)]
        early = [min(per_net[name][key]["early"] for name in early_names if key in per_net[name])
                 for key in keys if any(key in per_net[name] for name in early_names)]

        def worst(names, side, state):
            paths = [(worst_paths[name][(state, side, group)], name) for name in names if (state, side, group) in worst_paths[name]]
            return min(paths, default=None)

        row = {"nets": len(keys), "late_worst": max(late, default=None), "late_mean": sum(late) / len(late) if late else None,
               "early_worst": min(early, default=None), "early_mean": sum(early) / len(early) if early else None,
               "setup": [worst(late_names, "max", state) for state in ("plain", "coupled")],
               "hold": [worst(early_names, "min", state) for state in ("plain", "coupled")]}
        table[group] = row
        say(f"group {group} ({GROUPS[group]}): {row['nets']} nets, late at {arguments.late_corner} worst {ps(row['late_worst'])} "
            f"mean {ps(row['late_mean'])} ps, early at {arguments.early_corner} worst {ps(row['early_worst'])} "
            f"mean {ps(row['early_mean'])} ps")
        for check, entries in (("setup", row["setup"]), ("hold", row["hold"])):
            for state, entry in zip(("without", "with"), entries):
                if entry is None:
                    say(f"group {group} {check} {state} crosstalk: no timed path")
                    continue
                (slack, through, source, end), name = entry
                say(f"group {group} {check} {state} crosstalk: {slack:+.2f} ps in {name}, from {source} through {through} to {end}")

    # Nets behind the failing ends
    negative = []
    for name, ends in failing.items():
        for check in ("setup", "hold"):
            picked = [entry for entry in ends if entry[0] == check]
            if not picked:
                continue
            side = "max" if check == "setup" else "min"
            count = figures[name]["states"][("coupled", side)][2]
            before = sum(1 for entry in picked if entry[3] >= 0)
            negative.append((name, check))
            say(f"{name} {check}: {count} ends fail with crosstalk, {len(picked)} analysed, of which {before} meet "
                f"{check} without it; worst {min(entry[2] for entry in picked):+.2f} ps")
            nets_seen = defaultdict(lambda: {"harm": 0.0, "ends": set(), "group": "-", "place": set()})
            for entry in causes[name]:
                if entry[0] != check:
                    continue
                _, end, net, place, harm, group = entry
                seen = nets_seen[net]
                seen["harm"] = max(seen["harm"], harm)
                seen["ends"].add(end)
                seen["group"] = group
                seen["place"].add(place)
            largest = {}
            for entry in causes[name]:
                if entry[0] == check and (entry[1] not in largest or entry[4] > largest[entry[1]][4]):
                    largest[entry[1]] = entry
            by_group = defaultdict(int)
            for entry in largest.values():
                by_group[entry[5]] += 1
            say(f"{name} {check}: the largest crosstalk stage of each end lies in "
                + ", ".join(f"{GROUPS.get(group, 'no named group')} on {count}" for group, count in
                            sorted(by_group.items(), key=lambda item: -item[1])))
            ranked = sorted(nets_seen.items(), key=lambda item: (-len(item[1]["ends"]) * item[1]["harm"], item[0]))
            for net, seen in ranked[:arguments.shown]:
                say(f"{name} {check} cause: {net} {seen['harm']:.2f} ps on {len(seen['ends'])} failing ends "
                    f"({'/'.join(sorted(seen['place']))}, group {seen['group']})")
            with open(out / f"causes_{name}_{check}.csv", "w", newline="") as sheet:
                writer = csv.writer(sheet)
                writer.writerow(["net", "crosstalk_ps", "failing_ends", "side", "group"])
                for net, seen in ranked:
                    writer.writerow([net, f"{seen['harm']:.4f}", len(seen["ends"]), "/".join(sorted(seen["place"])), seen["group"]])
            with open(out / f"failing_{name}_{check}.csv", "w", newline="") as sheet:
                writer = csv.writer(sheet)
                writer.writerow(["end", "slack_with_ps", "slack_without_ps"])
                for _, end, slack_with, slack_without in picked:
                    writer.writerow([end, f"{slack_with:.4f}", f"{slack_without:.4f}"])

    # Every measured net
    with open(out / "nets.csv", "w", newline="") as sheet:
        writer = csv.writer(sheet)
        writer.writerow(["session", "group", "net", "driver", "late_ps", "early_ps", "setup_without", "setup_with",
                         "hold_without", "hold_with"])
        for name in figures:
            for (group, net), entry in sorted(per_net[name].items()):
                writer.writerow([name, group, net, entry["driver"], f"{entry['late']:.4f}", f"{entry['early']:.4f}",
                                 *entry["setup"], *entry["hold"]])
    summary = {
        "couplings": couplings,
        "sessions": {name: {"plain": {side: entry["states"][("plain", side)] for side in ("max", "min")},
                            "coupled": {side: entry["states"][("coupled", side)] for side in ("max", "min")}}
                     for name, entry in figures.items()},
        "groups": {group: {key: value for key, value in row.items() if key in ("nets", "late_worst", "late_mean",
                                                                               "early_worst", "early_mean")}
                   for group, row in table.items()},
    }
    (out / "crosstalk.json").write_text(json.dumps(summary, indent=1) + "\n")

    if failures:
        for failure in failures:
            say(f"failure: {failure}")
        say(f"FAIL: {len(failures)} failures, crosstalk was not measured")
        sys.exit(1)
    setup = min(figures[name]["states"][("coupled", "max")][0] for name in late_names)
    hold = min(figures[name]["states"][("coupled", "min")][0] for name in early_names)
    plain_setup = min(figures[name]["states"][("plain", "max")][0] for name in late_names)
    plain_hold = min(figures[name]["states"][("plain", "min")][0] for name in early_names)
    say(f"MEASURED: {sum(row['nets'] for row in table.values())} nets in {len(figures)} sessions; setup at "
        f"{arguments.late_corner} {plain_setup:+.2f} ps without crosstalk and {setup:+.2f} ps with it, hold at "
        f"{arguments.early_corner} {plain_hold:+.2f} and {hold:+.2f} ps"
        + ("" if setup >= 0 and hold >= 0 else "; negative with crosstalk, the nets behind it are listed above"))


if __name__ == "__main__":
    main()
