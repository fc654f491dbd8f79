#!/usr/bin/env python3
# Split of the clock's skew over both levels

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

SINK = re.compile(r"^skew_sink: (register|gate|macro) (\S+) (\S+)$")
TAP = re.compile(r"^skew_tap: (\S+) (\S+)$")
SPARE = re.compile(r"^skew_spare: (\S+) (\S+) clock_pins (\S*)$")
SPARE_COUNT = re.compile(r"^skew_split: spare cells (\d+)$")


def say(text):
    print(f"skew_split: {text}", flush=True)


def pairs(entries, what):
    found = defaultdict(list)
    for entry in entries:
        name, _, value = entry.partition("=")
        if not value:
            sys.exit(f"skew_split: {what} takes NAME=VALUE, not {entry}")
        found[name].append(value)
    return found


def session(arguments, corner, out):
    environment = dict(os.environ, LIBS=" ".join(arguments.corners[corner]), NETLISTS=" ".join(arguments.netlist),
                       TOP=arguments.top, PARTITION=arguments.partition, TOP_SPEF=arguments.top_spefs[corner],
                       PARTITION_SPEF=arguments.partition_spefs[corner], SDC=arguments.sdc, CLOCK=arguments.clock,
                       MACRO_CELLS=" ".join(arguments.macro_cell), TAPS=" ".join(tap for tap, _ in arguments.taps),
                       SPARES=arguments.spare)
    words = [word.replace("{script}", arguments.script) for word in shlex.split(arguments.timer)]
    start = time.monotonic()
    try:
        run = subprocess.run(words, env=environment, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        return corner, {"error": f"no timer {words[0]}"}
    except subprocess.TimeoutExpired:
        return corner, {"error": f"ran past {arguments.timeout:.0f} s"}
    log = out / f"{corner}.log"
    log.write_text(run.stdout)
    if run.returncode != 0 or "skew_split: done" not in run.stdout:
        return corner, {"error": f"the timer exited with {run.returncode} before the end, log {log}"}
    found = {"sinks": [], "taps": {}, "spares": [], "spare_count": None, "seconds": time.monotonic() - start, "log": log}
    for line in run.stdout.splitlines():
        if match := SINK.match(line):
            found["sinks"].append((match.group(3), match.group(1), float(match.group(2))))
        elif match := TAP.match(line):
            found["taps"][match.group(1)] = float(match.group(2))
        elif match := SPARE.match(line):
            found["spares"].append((match.group(1), match.group(2), [pin for pin in match.group(3).split(",") if pin]))
        elif match := SPARE_COUNT.match(line):
            found["spare_count"] = int(match.group(1))
        elif line.startswith("skew_") and not line.startswith(("skew_split: read ", "skew_split: done")):
            return corner, {"error": f"line not understood in {log}: {line}"}
    return corner, found


def mean(values):
    return sum(values) / len(values)


# Sink groups: each partition instance and the top
def group_of(pin, groups):
    for group in groups:
        if group != "top" and pin.startswith(group + "/"):
            return group
    return "top"


def tree_name(group):
    return "the spine's tree" if group == "top" else f"{group}'s tree"


def split(corner, found, arguments):
    failures = []
    taps = dict(arguments.taps)
    groups = list(taps.values())
    tap_of = {group: found["taps"].get(tap) for tap, group in arguments.taps}
    for tap, group in arguments.taps:
        if tap_of[group] is None:
            failures.append(f"{corner}: no arrival at the tap {tap}")
    sinks = found["sinks"]
    if not sinks:
        failures.append(f"{corner}: no sink of {arguments.clock}")
        return None, failures
    members = defaultdict(list)
    for pin, kind, arrival in sinks:
        members[group_of(pin, groups)].append((pin, kind, arrival))
    if failures:
        return None, failures

    # The two sinks that define the figure
    first = min(sinks, key=lambda sink: sink[2])
    last = max(sinks, key=lambda sink: sink[2])
    skew = last[2] - first[2]
    kinds = defaultdict(int)
    for _, kind, _ in sinks:
        kinds[kind] += 1
    say(f"{corner}: skew {skew:.1f} ps over {len(sinks)} sinks ({kinds['register']} registers, {kinds['macro']} macro "
        f"clock pins, {kinds['gate']} clock gates), limit {arguments.limit:g} ps")

    # Each group's tree from its tap: register mean, spread, macros and gates
    register_mean = {}
    say(f"{corner}: {'group':<8} {'tap':>7} {'reg. mean':>9} {'tap to mean':>11} {'earliest reg.':>13} "
        f"{'latest reg.':>11} {'macros':>6} {'macro lead':>13}   (ps; registers against their mean)")
    for group in groups:
        registers = [arrival for _, kind, arrival in members[group] if kind == "register"]
        if not registers:
            failures.append(f"{corner}: no register of {arguments.clock} in {group}")
            continue
        register_mean[group] = mean(registers)
        macros = [register_mean[group] - arrival for _, kind, arrival in members[group] if kind == "macro"]
        lead = f"{min(macros):.1f} to {max(macros):.1f}" if macros else "-"
        say(f"{corner}: {group:<8} {tap_of[group]:>7.1f} {register_mean[group]:>9.1f} "
            f"{register_mean[group] - tap_of[group]:>11.1f} {min(registers) - register_mean[group]:>+13.1f} "
            f"{max(registers) - register_mean[group]:>+11.1f} {len(macros):>6} {lead:>13}")
    if failures:
        return None, failures

    # Split: the early end against its group's register mean, the late end
    # against its own, the two trees' depth from their taps, and the taps
    first_group = group_of(first[0], groups)
    last_group = group_of(last[0], groups)
    early = register_mean[first_group] - first[2]
    late = last[2] - register_mean[last_group]
    depth = (register_mean[last_group] - tap_of[last_group]) - (register_mean[first_group] - tap_of[first_group])
    tap_step = tap_of[last_group] - tap_of[first_group]
    what = {"macro": "macro clock pin", "register": "register", "gate": "clock gate"}
    say(f"{corner}: earliest sink {first[0]} at {first[2]:.1f} ps ({what[first[1]]} in {first_group})")
    say(f"{corner}: latest sink {last[0]} at {last[2]:.1f} ps ({what[last[1]]} in {last_group})")
    early_name = (f"macro lead in {first_group}, its register mean less the macro pin" if first[1] == "macro"
                  else f"early spread of {tree_name(first_group)}, its register mean less the earliest sink")
    late_name = f"late spread of {tree_name(last_group)}, the latest sink less its register mean"
    if first_group == last_group:
        depth_name = "trees' depth from their taps (one tree)"
    elif "top" in (first_group, last_group):
        depth_name = f"depth from the tap, {tree_name(last_group)} less {tree_name(first_group)}"
    else:
        depth_name = f"depth from the tap, the partitions' trees ({last_group} less {first_group})"
    terms = [(early_name, early), (late_name, late), (depth_name, depth),
             (f"taps, {last_group}'s less {first_group}'s", tap_step)]
    for name, value in terms:
        say(f"{corner}:   {value:>6.1f}  {name}")
    total = sum(value for _, value in terms)
    say(f"{corner}:   {total:>6.1f}  sum, against the skew of {skew:.1f}")
    if abs(total - skew) > 0.05:
        failures.append(f"{corner}: the split sums to {total:.2f} ps, not the skew {skew:.2f} ps")

    # The same figure without the macros, and the five taps' spread
    registers = [arrival for _, kind, arrival in sinks if kind != "macro"]
    tap_values = [tap_of[group] for group in groups]
    say(f"{corner}: without the macro clock pins the skew is {max(registers) - min(registers):.1f} ps; "
        f"the {len(tap_values)} taps lie within {max(tap_values) - min(tap_values):.1f} ps")

    # Spare flops, named apart and confirmed among the sinks
    sink_pins = {pin: arrival for pin, _, arrival in sinks}
    spares = found["spares"]
    if found["spare_count"] is None or found["spare_count"] != len(spares):
        failures.append(f"{corner}: the spare cells were not all listed in {found['log']}")
    if not spares:
        say(f"{corner}: spare flops ({arguments.spare}): none in these netlists")
        return skew, failures
    arrivals = defaultdict(list)
    for name, cell, pins in spares:
        if not pins:
            failures.append(f"{corner}: spare flop {name} ({cell}) has no clock pin")
        for pin in pins:
            if pin not in sink_pins:
                failures.append(f"{corner}: spare flop pin {pin} is not among the sinks of {arguments.clock}")
            else:
                arrivals[group_of(pin, groups)].append(sink_pins[pin])
    counted = sum(len(values) for values in arrivals.values())
    say(f"{corner}: spare flops ({arguments.spare}): {len(spares)} cells, {counted} clock pins among the "
        f"{len(sinks)} sinks")
    for group in groups:
        if arrivals[group]:
            values = arrivals[group]
            say(f"{corner}:   {group:<8} {len(values):>4} spare clock pins at {min(values):.1f} to {max(values):.1f} ps, "
                f"{min(values) - register_mean[group]:+.1f} to {max(values) - register_mean[group]:+.1f} against "
                f"the group's register mean")
    spare_pins = {pin for _, _, pins in spares for pin in pins}
    others = [arrival for pin, _, arrival in sinks if pin not in spare_pins]
    say(f"{corner}: without the spare flops the skew is {max(others) - min(others):.1f} ps"
        + ("; a spare flop defines the figure" if first[0] in spare_pins or last[0] in spare_pins else ""))
    return skew, failures


def main():
    parser = argparse.ArgumentParser(description="Name the two sinks that define the clock's skew over both levels "
                                     "and split the figure by tree.")
    parser.add_argument("--netlist", action="append", required=True, help="each level's netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--partition-spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--sdc", required=True, help="the top's SDC of the functional mode")
    parser.add_argument("--lib", action="append", required=True, help="CORNER=Liberty file, cells first")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--macro-cell", action="append", default=[], help="a macro whose clock pins are sinks")
    parser.add_argument("--tap", action="append", required=True,
                        help="PIN=GROUP: a tap of the top's tree and the instance it feeds, or top")
    parser.add_argument("--spare", default="spare_g*_ff*", help="name of the spare flops at any level, a glob")
    parser.add_argument("--limit", type=float, required=True, help="the skew limit, ps")
    parser.add_argument("--timer", required=True, help="timer command with {script}")
    parser.add_argument("--script", default=str(Path(__file__).with_name("skew_split.tcl")))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=1800)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    arguments.corners = pairs(arguments.lib, "--lib")
    arguments.top_spefs = {corner: files[-1] for corner, files in pairs(arguments.top_spef, "--top-spef").items()}
    arguments.partition_spefs = {corner: files[-1] for corner, files in
                                 pairs(arguments.partition_spef, "--partition-spef").items()}
    arguments.taps = [(tap, groups[-1]) for tap, groups in pairs(arguments.tap, "--tap").items()]
    corners = list(arguments.corners)
    failures = []

    # Every input must be there
    files = arguments.netlist + [arguments.sdc, arguments.script]
    files += [lib for libs in arguments.corners.values() for lib in libs]
    for corner in corners:
        for what, spefs in (("top", arguments.top_spefs), ("partition", arguments.partition_spefs)):
            if corner not in spefs:
                failures.append(f"no {what} SPEF for the corner {corner}")
            else:
                files.append(spefs[corner])
    failures += [f"no file {name}" for name in files if not Path(name).is_file()]
    for name in arguments.netlist:
        say(f"netlist {name}")
    for corner in corners:
        say(f"corner {corner}: parasitics {arguments.top_spefs.get(corner)} at the top and "
            f"{arguments.partition_spefs.get(corner)} at each {arguments.partition}")
    say(f"constraints {arguments.sdc}, derates taken off for the clock arrivals")
    say(f"taps {', '.join(f'{tap} ({group})' for tap, group in arguments.taps)}")
    if failures:
        for failure in failures:
            say(f"failure: {failure}")
        say(f"FAIL: {len(failures)} inputs are missing, so the skew was not split")
        sys.exit(1)

    say(f"running {len(corners)} sessions, {arguments.jobs} at a time: {shlex.split(arguments.timer)[0]}")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(pool.map(lambda corner: session(arguments, corner, out), corners))
    skews = {}
    for corner in corners:
        if "error" in results[corner]:
            failures.append(f"{corner}: {results[corner]['error']}")
            continue
        say(f"{corner}: session {results[corner]['seconds']:.0f} s")
        skews[corner], problems = split(corner, results[corner], arguments)
        failures += problems
        if skews[corner] is not None and skews[corner] > arguments.limit:
            failures.append(f"{corner}: skew {skews[corner]:.1f} ps, over the limit of {arguments.limit:g} ps")

    if failures:
        for failure in failures:
            say(f"failure: {failure}")
        say(f"FAIL: {len(failures)} failures")
        sys.exit(1)
    spares = max(len(results[corner]["spares"]) for corner in corners)
    say("PASS: " + ", ".join(f"skew {skews[corner]:.1f} ps at {corner}" for corner in corners) +
        f" (limit {arguments.limit:g} ps), split into four parts at each corner; " +
        (f"all {spares} spare flops are among the sinks" if spares else "no spare flop in these netlists"))


if __name__ == "__main__":
    main()
