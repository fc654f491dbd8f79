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


def session(arguments, mode, sdc, corner, libs, out):
    name = f"{mode}_{corner}"
    clock_session = arguments.clock is not None and mode == arguments.clock_mode
    environment = dict(os.environ, LIBS=" ".join(libs), NETLISTS=" ".join(arguments.netlist), TOP=arguments.top,
                       PARTITION=arguments.partition, TOP_SPEF=arguments.top_spefs[corner],
                       PARTITION_SPEF=arguments.partition_spefs[corner],
                       PROPAGATED="1" if arguments.propagated else "0", SDC=sdc, PATHS=str(out / name),
                       CLOCK=arguments.clock if clock_session else "", MACRO_CELLS=" ".join(arguments.macro_cell),
                       TAPS=" ".join(arguments.tap))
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
    result["done"] = "flat_timing: done" in run.stdout
    result["clock"] = clock_figures(run.stdout) if clock_session else None
    return name, result


def main():
    parser = argparse.ArgumentParser(description="Time the top with each partition's netlist and parasitics in place, in every mode at every corner.")
    parser.add_argument("--netlist", action="append", required=True, help="each level's netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True, help="module of the hardened partition")
    parser.add_argument("--top-spef", action="append", required=True, help="FILE, or CORNER=FILE for each corner")
    parser.add_argument("--partition-spef", action="append", required=True,
                        help="read at every instance of the partition: FILE, or CORNER=FILE for each corner")
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC of the top")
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
    inputs = arguments.netlist + spefs + [arguments.script]
    inputs += [sdc for files in modes.values() for sdc in files] + [lib for libs in corners.values() for lib in libs]
    missing = [name for name in inputs if not Path(name).is_file()]
    for name in arguments.netlist:
        say(f"netlist {name}")
    for corner in corners:
        say(f"corner {corner} parasitics: {arguments.top_spefs[corner]} at the top, {arguments.partition_spefs[corner]} "
            f"at each {arguments.partition}" + (" (placement estimates)" if arguments.estimated else ""))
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

    # One session for each mode and corner
    jobs = [(mode, files[0], corner, libs) for mode, files in modes.items() for corner, libs in corners.items()]
    say(f"running {len(jobs)} sessions, {arguments.jobs} at a time: {shlex.split(arguments.timer)[0]}")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(pool.map(lambda job: session(arguments, *job, out), jobs))

    # Report
    say(f"{'session':<12} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}   (ps)")
    worst = {}
    for mode, _, corner, _ in jobs:
        name = f"{mode}_{corner}"
        result = results[name]
        if "error" in result:
            failures.append(f"{name}: {result['error']}")
            continue
        if result["code"] != 0 or not result["done"]:
            failures.append(f"{name}: the timer exited with {result['code']} before the end, log {result['log']}")
            continue
        unread = [key for key in FIGURES if result[key] is None]
        if unread:
            failures.append(f"{name}: no {', '.join(unread)} in {result['log']}")
            continue
        if result["instances"] == 0:
            failures.append(f"{name}: no partition parasitics were read")
        say(f"{name:<12} {result['setup_wns']:>10.2f} {result['setup_tns']:>10.2f} {result['hold_wns']:>10.2f} "
            f"{result['hold_tns']:>10.2f}   {result['seconds']:.0f} s, {result['instances']} partitions, "
            f"{result['unannotated']} drivers without parasitics")
        worst[name] = min(result["setup_wns"], result["hold_wns"])
    negative = [name for name, slack in worst.items() if slack < 0]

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
    failures.extend(f"{name}: negative slack {worst[name]:.2f} ps" for name in negative)
    if failures:
        for failure in failures:
            say(f"failure: {failure}")
        say(f"FAIL: {len(failures)} failures")
        sys.exit(1)
    say(f"PASS: setup and hold met in {len(worst)} sessions")


if __name__ == "__main__":
    main()
