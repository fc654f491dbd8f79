#!/usr/bin/env python3
# Flat timing across the hierarchy in every mode and corner

import argparse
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

FIGURES = {
    "setup_wns": r"^worst slack max (\S+)",
    "setup_tns": r"^tns max (\S+)",
    "hold_wns": r"^worst slack min (\S+)",
    "hold_tns": r"^tns min (\S+)",
}


def say(text):
    print(f"flat_timing: {text}", flush=True)


def pairs(entries, what):
    found = defaultdict(list)
    for entry in entries:
        name, _, value = entry.partition("=")
        if not value:
            sys.exit(f"flat_timing: {what} takes NAME=VALUE, not {entry}")
        found[name].append(value)
    return found


# SPEF files by corner: CORNER=FILE for one corner, or FILE for every corner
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
        sys.exit(f"flat_timing: no {what} for the corners {', '.join(missing)}")
    return found


CLOCK_FIGURES = {
    "derated_spread": r"^flat_clock: derated_spread_ps (\S+)",
    "insertion_min": r"^flat_clock: insertion_min_ps (\S+)",
    "insertion_max": r"^flat_clock: insertion_max_ps (\S+)",
    "skew": r"^flat_clock: skew_ps (\S+)",
    "sinks": r"^flat_clock: sinks (\d+)",
    "macro_pins": r"^flat_clock: sinks \d+ registers \d+ macro_pins (\d+)",
    "taps": r"^flat_clock: taps_ps (.+)$",
    "port_registers": r"^flat_clock: top_port_registers (\d+)",
    "port_spread": r"^flat_clock: top_port_registers \d+ top_mean_ps \S+ spread_ps (\S+)",
}


def clock_figures(text):
    figures = {}
    for key, pattern in CLOCK_FIGURES.items():
        found = re.search(pattern, text, re.M)
        if found is None:
            figures[key] = None
        elif key == "taps":
            figures[key] = [float(word) for word in found.group(1).split()]
        else:
            figures[key] = float(found.group(1))
    figures["groups"] = re.findall(r"^flat_clock: group (.+)$", text, re.M)
    figures["tap_to_sink"] = [(name, float(value)) for name, value in
                              re.findall(r"^flat_clock: tap_to_sink_ps (\S+) (\S+)$", text, re.M)]
    return figures


DRIVER = re.compile(r"^flat_driver: (\S+) net (\S+) level (\S+) cell (\S+) logic ([01X]) source (\S+) loads (\d+) first (\S+)$")
UNKNOWN = re.compile(r"^flat_driver: (\S+) unknown$")
OPEN = re.compile(r"^flat_driver: (\S+) open$")
WIRE_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
SHOWN = 100


def drivers(text):
    found = {}
    for line in text.splitlines():
        match = DRIVER.match(line)
        if match:
            name, net, level, cell, logic, source, loads, first = match.groups()
            found[name] = {"net": net, "level": level, "cell": cell, "logic": logic, "source": source,
                           "loads": int(loads), "first": first}
        elif UNKNOWN.match(line):
            found[UNKNOWN.match(line).group(1)] = {"unknown": True}
        elif OPEN.match(line):
            found[OPEN.match(line).group(1)] = {"open": True}
    return found


def plain(name):
    return name.replace("\\", "")


# Nets of a DEF by name: the line each starts on, its wire statements and its first line
def def_nets(path, wanted):
    nets = {}
    inside = False
    current = None

    def close():
        if current is None:
            return
        depth = 0
        wires = 0
        for word in " ".join(current["lines"]).split():
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif depth == 0 and word in WIRE_WORDS:
                wires += 1
        nets[current["name"]] = {"line": current["line"], "wires": wires, "text": " ".join(current["lines"][0].split())}

    with open(path, errors="replace") as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not inside:
                inside = len(words) > 0 and words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                close()
                break
            if words and words[0] == "-":
                close()
                current = None
                if len(words) > 1 and plain(words[1]) in wanted:
                    current = {"name": plain(words[1]), "line": number, "lines": [line]}
            elif current is not None:
                current["lines"].append(line)
    return nets if inside else None


# Level of a driver's net and its name in that level's DEF
def level_net(driver):
    if driver["level"] == "top":
        return "top", plain(driver["net"])
    return "partition", plain(driver["net"].removeprefix(driver["level"] + "/"))


def quoted(text, size=160):
    return text if len(text) <= size else text[:size] + " ..."


# Class of a driver without parasitics: a constant, a net without wire, or a failure
def driver_class(name, driver, layouts):
    if driver.get("unknown"):
        return None, f"{name}: the timer found no pin or net of this name, so its class cannot be decided"
    if driver.get("open"):
        return "no load", f"{name}: an output left open, on no net (a spare cell's, for one)"
    net = driver["net"]
    if driver["source"] != "-":
        holder = {"tie": f"{driver['cell']} holds it at {driver['logic']} (its Liberty function is {driver['logic']})",
                  "case": f"a case setting holds it at {driver['logic']}",
                  "propagated": f"constant inputs hold it at {driver['logic']}"}[driver["source"]]
        return "constant", f"{name} net {net}: {holder}"
    what = "input port" if driver["cell"] == "port" else driver["cell"]
    if driver["loads"] == 0:
        loads = f"{what} with no load in the netlist"
    else:
        count = f"{driver['loads']} load" + ("s" if driver["loads"] > 1 else "")
        loads = f"{what} with {count} in the netlist (first {driver['first']})"
    level, local = level_net(driver)
    layout = layouts.get(level)
    if layout is None:
        if driver["loads"] == 0:
            return "no load", f"{name} net {net}: {loads} (no {level} DEF given)"
        return None, f"{name} net {net}: {loads} and no {level} DEF given, so its class cannot be decided"
    path, nets = layout
    if local not in nets:
        if driver["loads"] == 0:
            return "no load", f"{name} net {net}: {loads}, and {path} has no net {local}"
        return None, f"{name} net {net}: {loads}, and {path} has no net {local}, so its class cannot be decided"
    entry = nets[local]
    if entry["wires"]:
        return None, (f"{name} net {net}: {loads}, routed with {entry['wires']} wire statements at line {entry['line']} "
                      f"of {path}, yet without parasitics")
    kind = "no load" if driver["loads"] == 0 else "abutted"
    return kind, f"{name} net {net}: {loads}, and line {entry['line']} of {path} gives no wire: {quoted(entry['text'])}"


def session(arguments, mode, sdc, corner, libs, out):
    name = f"{mode}_{corner}"
    derates = arguments.derates[mode]
    clock_session = arguments.clock is not None and mode == arguments.clock_mode
    environment = dict(os.environ, LIBS=" ".join(libs), NETLISTS=" ".join(arguments.netlist), TOP=arguments.top,
                       PARTITION=arguments.partition, TOP_SPEF=arguments.top_spefs[corner],
                       PARTITION_SPEF=arguments.partition_spefs[corner],
                       PROPAGATED="1" if arguments.propagated else "0", SDC=sdc, PATHS=str(out / name),
                       CLOCK=arguments.clock if clock_session else "", MACRO_CELLS=" ".join(arguments.macro_cell),
                       TAPS=" ".join(arguments.tap), MACRO_DERATES=macro_derates.environment(derates))
    words = [word.replace("{script}", arguments.script) for word in shlex.split(arguments.timer)]
    start = time.monotonic()
    try:
        run = subprocess.run(words, env=environment, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        return name, {"error": f"no timer {words[0]}"}
    except subprocess.TimeoutExpired:
        return name, {"error": f"ran past {arguments.timeout} s"}
    (out / f"{name}.log").write_text(run.stdout)
    result = {"seconds": time.monotonic() - start, "code": run.returncode, "log": out / f"{name}.log"}
    for key, pattern in FIGURES.items():
        found = re.search(pattern, run.stdout, re.M)
        result[key] = float(found.group(1)) if found else None
    result["instances"] = len(re.findall(r"^flat_timing: read .* at ", run.stdout, re.M))
    unannotated = re.search(r"^Found (\d+) unannotated drivers", run.stdout, re.M)
    result["unannotated"] = int(unannotated.group(1)) if unannotated else None
    result["drivers"] = drivers(run.stdout)
    result["done"] = "flat_timing: done" in run.stdout
    result["clock"] = clock_figures(run.stdout) if clock_session else None
    result["derate_failures"] = macro_derates.failures(run.stdout, derates, name)
    result["derates"] = macro_derates.summary(run.stdout)
    return name, result


# Sessions whose worst setup or hold slack is under the limit
def slack_failures(results, limit):
    found = []
    for name, result in results.items():
        for side in ("setup", "hold"):
            slack = result[f"{side}_wns"]
            if slack < limit:
                found.append(f"{name}: {side} slack {slack:.2f} ps under the {limit:+.0f} ps limit")
    return found


def main():
    parser = argparse.ArgumentParser(description="Time the top with each partition's netlist and parasitics in place, in every mode at every corner.")
    parser.add_argument("--netlist", action="append", required=True, help="each level's netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True, help="module of the hardened partition")
    parser.add_argument("--top-spef", action="append", required=True, help="FILE, or CORNER=FILE for each corner")
    parser.add_argument("--partition-spef", action="append", required=True,
                        help="read at every instance of the partition: FILE, or CORNER=FILE for each corner")
    parser.add_argument("--top-def", help="routed DEF of the top, for the nets without parasitics")
    parser.add_argument("--partition-def", help="routed DEF of the partition, for the nets without parasitics")
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC of the top")
    parser.add_argument("--partition-sdc", action="append", required=True,
                        help="MODE=SDC of the partition, whose macro derates the session adds to the top's")
    parser.add_argument("--slack-limit", type=float, required=True,
                        help="least setup and hold slack in ps that every session must have")
    parser.add_argument("--lib", action="append", required=True, help="CORNER=Liberty file, cells first")
    parser.add_argument("--timer", required=True, help="timer command with {script}")
    parser.add_argument("--script", default=str(Path(__file__).with_name("flat_timing.tcl")))
    parser.add_argument("--out", required=True)
    parser.add_argument("--propagated", action="store_true", help="the clock trees are built")
    parser.add_argument("--estimated", action="store_true", help="the parasitics are placement estimates: a dry run")
    parser.add_argument("--clock", help="report this clock's figures over both levels (with --propagated)")
    parser.add_argument("--clock-mode", default="func", help="the mode whose sessions report the clock figures")
    parser.add_argument("--macro-cell", action="append", default=[], help="a macro whose clock pins are sinks")
    parser.add_argument("--tap", action="append", default=[], help="a tap pin of the clock's top tree")
    parser.add_argument("--limit", action="append", default=[],
                        help="clock limit in ps: insertion=, skew=, taps= (spread), port= (top port registers from the top's mean), "
                             "tap_to_sink= (each tap to the latest sink below it)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    modes = pairs(arguments.mode, "--mode")
    corners = pairs(arguments.lib, "--lib")
    failures = []
    arguments.top_spefs = spef_by_corner(arguments.top_spef, corners, "top SPEF")
    arguments.partition_spefs = spef_by_corner(arguments.partition_spef, corners, "partition SPEF")

    # Every input must be there
    spefs = sorted(set(arguments.top_spefs.values()) | set(arguments.partition_spefs.values()))
    defs = {level: path for level, path in (("top", arguments.top_def), ("partition", arguments.partition_def)) if path}
    inputs = arguments.netlist + spefs + list(defs.values()) + [arguments.script]
    partition_modes = pairs(arguments.partition_sdc, "--partition-sdc")
    inputs += [sdc for files in modes.values() for sdc in files] + [lib for libs in corners.values() for lib in libs]
    inputs += [sdc for files in partition_modes.values() for sdc in files]
    missing = [name for name in inputs if not Path(name).is_file()]
    for name in arguments.netlist:
        say(f"netlist {name}")
    for corner in corners:
        say(f"corner {corner} parasitics: {arguments.top_spefs[corner]} at the top, {arguments.partition_spefs[corner]} "
            f"at each {arguments.partition}" + (" (placement estimates)" if arguments.estimated else ""))
    for level, path in defs.items():
        say(f"{level} layout {path}")
    for mode, files in modes.items():
        say(f"mode {mode}: {', '.join(files)}")
    for corner, libs in corners.items():
        say(f"corner {corner}: {len(libs)} Liberty files")
    say(f"clocks {'propagated through the built trees' if arguments.propagated else 'ideal, since no tree is built'}")
    if missing:
        for name in missing:
            say(f"failure: no file {name}")
        say(f"FAIL: {len(missing)} inputs are missing, so flat timing could not run")
        sys.exit(1)
    if any(len(files) != 1 for files in modes.values()):
        sys.exit("flat_timing: give each mode one SDC")
    if sorted(partition_modes) != sorted(modes) or any(len(files) != 1 for files in partition_modes.values()):
        sys.exit("flat_timing: give each mode one partition SDC")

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

    # One session for each mode and corner
    jobs = [(mode, files[0], corner, libs) for mode, files in modes.items() for corner, libs in corners.items()]
    say(f"running {len(jobs)} sessions, {arguments.jobs} at a time: {shlex.split(arguments.timer)[0]}")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(pool.map(lambda job: session(arguments, *job, out), jobs))

    # Class every driver without parasitics, reading each level's DEF once
    names = [f"{mode}_{corner}" for mode, _, corner, _ in jobs]
    listed = defaultdict(list)
    for name in names:
        for driver, facts in results[name].get("drivers", {}).items():
            listed[driver].append((name, facts))
    # A mode's case setting can hold a driver constant that another mode
    # toggles, so the facts of a session where it is not constant decide.
    chosen = {}
    for driver, seen in listed.items():
        unknown = [facts for _, facts in seen if facts.get("unknown")]
        toggling = [facts for _, facts in seen if not facts.get("unknown") and facts.get("source") == "-"]
        chosen[driver] = (unknown or toggling or [seen[0][1]])[0]
    wanted = defaultdict(set)
    for driver, facts in chosen.items():
        if not facts.get("unknown") and facts.get("source") == "-":
            level, local = level_net(facts)
            wanted[level].add(local)
    layouts = {}
    for level, path in defs.items():
        if not wanted[level]:
            continue
        nets = def_nets(path, wanted[level])
        if nets is None:
            failures.append(f"{path} has no NETS section")
            continue
        layouts[level] = (path, nets)
    classes = {}
    evidence = {}
    for driver, seen in sorted(listed.items()):
        classes[driver], evidence[driver] = driver_class(driver, chosen[driver], layouts)
        if len(seen) < len(names):
            evidence[driver] += f" (in {', '.join(session for session, _ in seen)} only)"

    # Report
    say(f"{'session':<12} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}   (ps)")
    worst = {}
    for name in names:
        result = results[name]
        if "error" in result:
            failures.append(f"{name}: {result['error']}")
            continue
        if result["code"] != 0 or not result["done"]:
            failures.append(f"{name}: the timer exited with {result['code']} before the end, log {result['log']}")
            continue
        unread = [key for key in FIGURES if result[key] is None]
        if result["unannotated"] is None:
            unread.append("count of unannotated drivers")
        if unread:
            failures.append(f"{name}: no {', '.join(unread)} in {result['log']}")
            continue
        if result["instances"] == 0:
            failures.append(f"{name}: no partition parasitics were read")
        failures.extend(result["derate_failures"])
        if len(result["drivers"]) != result["unannotated"]:
            failures.append(f"{name}: {len(result['drivers'])} of {result['unannotated']} drivers without parasitics "
                            f"are named in {result['log']}")
        counts = defaultdict(int)
        for driver in result["drivers"]:
            counts[classes[driver]] += 1
        wireless = counts["no load"] + counts["abutted"]
        say(f"{name:<12} {result['setup_wns']:>10.2f} {result['setup_tns']:>10.2f} {result['hold_wns']:>10.2f} "
            f"{result['hold_tns']:>10.2f}   {result['seconds']:.0f} s, {result['instances']} partitions, "
            f"{result['unannotated']} drivers without parasitics ({counts['constant']} constant, {wireless} without wire "
            f"of which {counts['abutted']} abutted, {counts[None]} failing), {result['derates'] or 'no macro derated'}")
        worst[name] = result

    # Drivers without parasitics by class, with the evidence
    for kind, title in (("constant", "constant"), ("no load", "without wire, no load"), ("abutted", "without wire, abutted")):
        for driver in (driver for driver in classes if classes[driver] == kind):
            say(f"{title}: {evidence[driver]}")
    unclassed = [evidence[driver] for driver in classes if classes[driver] is None]
    shown = [f"driver without parasitics: {text}" for text in unclassed[:SHOWN]]
    if len(unclassed) > SHOWN:
        shown.append(f"{len(unclassed) - SHOWN} more drivers without parasitics are neither constant nor without wire, "
                     f"named in the session logs")
    if arguments.estimated:
        for text in shown:
            say(f"note: {text}")
    else:
        failures.extend(shown)
    negative = [name for name, result in worst.items() if min(result["setup_wns"], result["hold_wns"]) < 0]

    # Clock figures over both levels
    if arguments.clock and arguments.propagated:
        limits = {key: float(value) for key, value in (entry.split("=", 1) for entry in arguments.limit)}
        for key in ("insertion", "skew", "taps", "port", "tap_to_sink"):
            if key not in limits:
                failures.append(f"no --limit {key}= for the clock figures")
        for mode, _, corner, _ in jobs:
            name = f"{mode}_{corner}"
            figures = results[name].get("clock")
            if mode != arguments.clock_mode or "error" in results[name] or not results[name].get("done"):
                continue
            unread = [key for key, value in figures.items() if value is None or value == []]
            if unread:
                failures.append(f"{name}: no clock figure {', '.join(unread)} in {results[name]['log']}")
                continue
            if figures["macro_pins"] == 0 and arguments.macro_cell:
                failures.append(f"{name}: no clock pin of the macros {', '.join(arguments.macro_cell)} was found")
            if len(figures["taps"]) != len(arguments.tap):
                failures.append(f"{name}: {len(figures['taps'])} tap arrivals for {len(arguments.tap)} taps")
                continue
            tap_spread = max(figures["taps"]) - min(figures["taps"])
            say(f"{name} clock {arguments.clock}: {figures['sinks']:.0f} sinks ({figures['macro_pins']:.0f} macro pins), "
                f"insertion {figures['insertion_min']:.1f} to {figures['insertion_max']:.1f} ps, skew {figures['skew']:.1f} ps "
                f"(derated spread {figures['derated_spread']:.1f}), taps {' '.join(f'{tap:.1f}' for tap in figures['taps'])} "
                f"(spread {tap_spread:.1f}), top port registers {figures['port_registers']:.0f} within "
                f"{figures['port_spread']:.1f} ps of the top's mean")
            for group in figures["groups"]:
                say(f"{name} clock group {group}")
            for tap, value in figures["tap_to_sink"]:
                say(f"{name} clock tap {tap} to its latest sink {value:.1f} ps")
                if "tap_to_sink" in limits and value > limits["tap_to_sink"]:
                    failures.append(f"{name}: tap {tap} to its latest sink {value:.1f} ps over {limits['tap_to_sink']:.0f} ps")
            checks = [("insertion", figures["insertion_max"], "insertion delay"), ("skew", figures["skew"], "skew"),
                      ("taps", tap_spread, "tap spread"), ("port", figures["port_spread"], "top port register spread")]
            for key, value, what in checks:
                if key in limits and value > limits[key]:
                    failures.append(f"{name}: {what} {value:.1f} ps over {limits[key]:.0f} ps")

    if arguments.estimated:
        for failure in failures:
            say(f"failure: {failure}")
        if failures:
            say(f"FAIL: the dry run did not finish, {len(failures)} failures")
            sys.exit(1)
        say(f"DRY RUN: every session ran on placement estimates with ideal clocks; "
            f"{len(negative)} of {len(worst)} have negative slack. This is no flat timing result.")
        return
    failures.extend(slack_failures(worst, arguments.slack_limit))
    if failures:
        for failure in failures:
            say(f"failure: {failure}")
        say(f"FAIL: {len(failures)} failures")
        sys.exit(1)
    kinds = [classes[driver] for driver in classes]
    say(f"PASS: setup and hold at least {arguments.slack_limit:+.0f} ps in {len(worst)} sessions, and of {len(kinds)} drivers without parasitics "
        f"{kinds.count('constant')} are constant and {len(kinds) - kinds.count('constant')} have no wire")


if __name__ == "__main__":
    main()
