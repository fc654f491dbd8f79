#!/usr/bin/env python3
# Power by group from the sign-off power check

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
HOLD_NAME = re.compile(r"hold\d+|hold_port_\d+|hold_port_driver_\d+")
HOLD_CELL = re.compile(r"HB\d")
SPARE_NAME = re.compile(r"(?:.*/)?spare_g\d+_(\w+)")
TOLERANCE_MW = 0.05


class Failure(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def need(path, what):
    if not path.is_file():
        raise Failure(f"no {what} {path}")
    return path


def read_instances(path):
    lines = need(path, "instance table").read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path}: the header must be {' '.join(COLUMNS)}, not {lines[0] if lines else 'empty'}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path} line {number}: unparsed, {len(fields)} columns: {line[:100]}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path} line {number}: unparsed number: {line[:100]}") from None
        # Liberty's internal power tables may go slightly below zero, so only
        # switching and leakage must not be negative
        if not all(math.isfinite(value) for value in watts) or watts[1] < 0 or watts[2] < 0:
            raise Failure(f"{path} line {number}: a power that is negative or not a number: {line[:100]}")
        # Check that the row adds up, which a line cut short in its last number would not
        if not math.isclose(sum(watts[:3]), watts[3], rel_tol=1e-6, abs_tol=1e-15):
            raise Failure(f"{path} line {number}: internal, switching and leakage do not add up to total_w: {line[:100]}")
        if fields[0] in instances:
            raise Failure(f"{path} line {number}: instance {fields[0]} is listed twice")
        instances[fields[0]] = (fields[1], watts[3] * 1e3, watts[0] * 1e3, watts[2] * 1e3)
    say(f"read {len(instances)} instances from {path}")
    return instances


def read_groups(path):
    groups, clocks, finished = {}, 0, False
    for number, line in enumerate(need(path, "clock log").read_text().splitlines(), 1):
        if found := re.fullmatch(r"GROUP (\w+) (\S+)", line):
            if found.group(1) not in ("sequential", "clock"):
                raise Failure(f"{path} line {number}: unknown group {found.group(1)}")
            # Keep the last group given, as the power check does, so a clock gate listed twice is clock tree
            groups[found.group(2)] = found.group(1)
        elif re.fullmatch(r"CLOCK \S+ \S+ \d+", line):
            clocks += 1
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not re.match(r"\[(WARNING|INFO) ", line) and line.strip():
            raise Failure(f"{path} line {number}: unparsed: {line[:100]}")
    if not finished:
        raise Failure(f"{path} does not end in SCRIPT FINISHED, so the timer stopped early")
    counts = {name: list(groups.values()).count(name) for name in ("sequential", "clock")}
    say(f"read {path}: {counts['sequential']} sequential and {counts['clock']} clock instances, {clocks} clocks")
    return groups


def read_power_log(path):
    text = need(path, "power log").read_text()
    if "SCRIPT FINISHED" not in text or (error := re.search(r"^Error: .*$", text, re.M)):
        raise Failure(f"{path}: the power session did not finish" + (f" ({error.group(0)})" if "SCRIPT FINISHED" in text else ""))
    if missing := sorted(set(re.findall(r"^NO LIBERTY (\S+)$", text, re.M))):
        raise Failure(f"{path}: no Liberty for {', '.join(missing)}")
    pins = re.search(r"^PINS (\d+)$", text, re.M)
    if not pins:
        raise Failure(f"{path} has no PINS line")
    return int(pins.group(1))


def read_macro_libs(folder):
    macros = {}
    for path in sorted(folder.glob("macro*.lib")):
        text = path.read_text()
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M))
        if not starts:
            raise Failure(f"{path} holds no cell")
        for index, start in enumerate(starts):
            body = text[start.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            macros[start.group(1)] = {"lib": path.name, "internal_power": "internal_power" in body}
    say(f"macro cells in {folder}: " + (", ".join(f"{name} ({data['lib']})" for name, data in macros.items()) or "none"))
    return macros


def read_config(path, seen=()):
    if path.resolve() in seen:
        raise Failure(f"{path} includes itself")
    try:
        config = tomllib.loads(need(path, "sign-off configuration").read_text())
    except ValueError as error:
        raise Failure(f"{path}: {error}") from None
    included = config.pop("include", [])
    merged = {}
    for other in [included] if isinstance(included, str) else included:
        # Resolve an include from the working folder, else from the project root above the configuration
        candidate = Path(other) if Path(other).is_file() else path.parent.parent / other
        merge(merged, read_config(candidate, (*seen, path.resolve())))
    return merge(merged, config)


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value
    return into


def read_json(path, what):
    try:
        return json.loads(need(path, what).read_text())
    except ValueError as error:
        raise Failure(f"{path}: {error}") from None


def gds_digests(report):
    return {value for key, value in report.get("inputs", {}).items() if key.endswith(".gds")}


def find_block_run(cell, level_folder, report, given):
    """The run of a hardened block that the top's power check counted: the best sibling run on the same GDS"""
    runs = []
    for path in [given] if given else sorted(level_folder.parent.glob("*/report.json")):
        try:
            run = read_json(path, "block report")
        except Failure:
            if given:
                raise
            continue
        usable = run.get("top") == cell and "power_mw" in run.get("figures", {}) and gds_digests(run) & gds_digests(report)
        if given and not usable:
            raise Failure(f"{path} is no power run of {cell} on the GDS that {level_folder / 'report.json'} names")
        if usable:
            runs.append((not run.get("not_run"), path.stat().st_mtime, path, run))
    if not runs:
        return None
    return max(runs, key=lambda run: run[:2])[2:]


def read_netlist(path):
    text = need(path, "netlist").read_text()
    if path.suffix == ".def":
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise Failure(f"{path} has no COMPONENTS section")
        found = dict((name.replace("\\", ""), cell) for name, cell in re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M))
        if len(found) != int(section.group(1)):
            raise Failure(f"{path} declares {section.group(1)} components but holds {len(found)}")
        return found, True
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    found = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if cell not in keywords:
            found[name.replace("\\", "")] = cell
    return found, False


def check_netlist(path, instances):
    netlist, complete = read_netlist(path)
    missing = sorted(set(netlist) - set(instances))
    if missing:
        raise Failure(f"{len(missing)} instances of {path} are not in the power table, such as {', '.join(missing[:3])}")
    if wrong := [name for name, cell in netlist.items() if instances[name][0] != cell]:
        raise Failure(f"{len(wrong)} instances have another cell in {path} than in the power table, such as {wrong[0]}")
    extra = set(instances) - set(netlist)
    if complete and extra:
        raise Failure(f"{len(extra)} instances of the power table are not in {path}, such as {sorted(extra)[0]}")
    # A Verilog netlist leaves out the fillers, which must then draw nothing
    drawn = sum(instances[name][1] for name in extra)
    if drawn > 1e-6:
        raise Failure(f"the {len(extra)} instances that {path} leaves out draw {drawn:.6f} mW")
    say(f"all {len(netlist)} instances of {path} are in the power table" + (f", and {len(extra)} physical cells beside them" if extra else ""))


def breakdown(arguments):
    folder = arguments.signoff / "power"
    report = read_json(arguments.signoff / "report.json", "sign-off report")
    say(f"level {report.get('top')}, run {report.get('name')}, from {arguments.signoff}")
    figures = report.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise Failure(f"{arguments.signoff / 'report.json'} has no power_mw, so its power check did not run or failed")
    if not folder.is_dir():
        raise Failure(f"no power folder {folder}")

    # Read the power check's products
    instances = read_instances(folder / "instances.tsv")
    groups = read_groups(folder / "clocks.log")
    pins = read_power_log(folder / "power.log")
    unannotated = need(folder / "unannotated.txt", "list of unannotated pins").read_text().split()
    say(f"{pins} pins, {len(unannotated)} without activity from the workload")
    macros = read_macro_libs(folder)
    if strangers := sorted(set(groups) - set(instances)):
        raise Failure(f"{len(strangers)} instances of clocks.log are not in instances.tsv, such as {strangers[0]}")
    if arguments.netlist:
        check_netlist(arguments.netlist, instances)

    # Read the adders of the configuration
    config = read_config(arguments.config)
    added = config.get("power", {}).get("macro_mw", {})
    say(f"[power] macro_mw in {arguments.config}: " + (", ".join(f"{cell} {mw:g} mW" for cell, mw in added.items()) or "none"))
    given = {}
    for entry in arguments.block:
        cell, _, path = entry.partition("=")
        if not path:
            raise Failure(f"--block takes CELL=REPORT, not {entry}")
        given[cell] = Path(path)

    # Give each macro its adder, and each hardened block the power of its own run
    used = {cell for cell, *_ in instances.values()}
    for cell, milliwatts in added.items():
        if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            raise Failure(f"[power] macro_mw.{cell} must be a power above zero, not {milliwatts!r}")
        if cell not in macros or cell not in used:
            raise Failure(f"[power] macro_mw names {cell}, which is no macro of this layout")
    adder, blocks = {}, set()
    for cell, data in macros.items():
        if cell not in used:
            continue
        if cell in added:
            adder[cell] = float(added[cell])
            continue
        run = None if data["internal_power"] else find_block_run(cell, arguments.signoff, report, given.get(cell))
        if run:
            adder[cell] = float(run[1]["figures"]["power_mw"])
            blocks.add(cell)
            say(f"each {cell} counts with the {adder[cell]:.3f} mW of its own run, {run[0]}, because its Liberty states no "
                f"internal power and [power] macro_mw does not name it")
        else:
            adder[cell] = 0.0
            say(f"{cell} counts with its Liberty power alone")

    # Sort every instance into one group
    order = ["flops", "clock tree", "hold buffers", "other standard cells"]
    rows = {name: [0, 0.0, 0.0] for name in order}
    for cell in macros:
        if cell in used:
            rows[("partition " if cell in blocks else "macro ") + cell] = [0, 0.0, 0.0]
    named_hold = [0, 0.0]
    for name, (cell, milliwatts, *_) in instances.items():
        if cell in macros:
            row = ("partition " if cell in blocks else "macro ") + cell
            rows[row][2] += adder[cell]
        elif groups.get(name) == "clock":
            row = "clock tree"
        elif groups.get(name) == "sequential":
            row = "flops"
        elif HOLD_NAME.fullmatch(name) or HOLD_CELL.match(cell):
            row = "hold buffers"
            if HOLD_NAME.fullmatch(name):
                named_hold[0] += 1
                named_hold[1] += milliwatts
        else:
            row = "other standard cells"
        rows[row][0] += 1
        rows[row][1] += milliwatts
    hard = [name for name in rows if name not in order]
    standard = [sum(rows[name][index] for name in order) for index in range(3)]
    total = [sum(row[index] for row in rows.values()) for index in range(3)]

    # Print the table
    table = [(name, *rows[name]) for name in hard + order[:3]]
    table += [("  named hold, hold_port or hold_port_driver", *named_hold, 0.0),
              ("  HB* cells under other names", rows["hold buffers"][0] - named_hold[0], rows["hold buffers"][1] - named_hold[1], 0.0),
              (order[3], *rows[order[3]]), ("total", *total), ("standard-cell power, macros left out", *standard)]
    print()
    print(f"{'group':<44} {'cells':>7} {'Liberty mW':>11} {'added mW':>9} {'total mW':>9}")
    for name, count, liberty, extra in table:
        shown = f"{extra:.3f}" if extra else ""
        print(f"{name:<44} {count:>7} {liberty:>11.3f} {shown:>9} {liberty + extra:>9.3f}")
    print()
    if arguments.csv:
        arguments.csv.parent.mkdir(parents=True, exist_ok=True)
        with arguments.csv.open("w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["level", "group", "cells", "liberty_mw", "added_mw", "total_mw"])
            for name, count, liberty, extra in table:
                label = f"hold buffers, {name.strip()}" if name.startswith(" ") else name
                writer.writerow([report.get("top"), label, count, f"{liberty:.6f}", f"{extra:.6f}", f"{liberty + extra:.6f}"])
        say(f"wrote {arguments.csv}")

    # State what the spare cells draw, which the groups above count too
    spares = {name: values for name, values in instances.items() if SPARE_NAME.fullmatch(name)}
    flops = {name: values for name, values in spares.items() if SPARE_NAME.fullmatch(name).group(1).startswith("ff")}
    print(f"spare cells: {len(spares)}, {sum(values[1] for values in spares.values()):.4f} mW in all, "
          f"{sum(values[3] for values in spares.values()) * 1e3:.3f} uW of it leakage")
    print(f"spare flops: {len(flops)}, {sum(values[1] for values in flops.values()):.4f} mW in all, "
          f"{sum(values[2] for values in flops.values()):.4f} mW of it internal (their clock pins), "
          f"{sum(values[3] for values in flops.values()) * 1e3:.3f} uW leakage")
    print()

    # Compare the sums with the report's figures
    failures = 0
    compared = [("power_mw", total[1] + total[2], "total")]
    for figure, value, what in [("macro_power_mw", sum(sum(rows[name][1:]) for name in hard), "macros and partitions"),
                                ("sequential_power_mw", rows["flops"][1], "flops"),
                                ("clock_power_mw", rows["clock tree"][1], "clock tree"),
                                ("combinational_power_mw", rows["hold buffers"][1] + rows["other standard cells"][1],
                                 "hold buffers and other standard cells")]:
        if figure in figures:
            compared.append((figure, value, what))
        else:
            say(f"the report has no {figure}, so the {what} are not compared with it")
    for figure, value, what in compared:
        difference = round(value - figures[figure], 3) + 0.0
        passed = abs(difference) <= TOLERANCE_MW
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {figure}: {value:.3f} mW of {what} against {figures[figure]:.3f} mW in the report, "
              f"a difference of {difference:+.3f} mW (at most {TOLERANCE_MW})", flush=True)
    # Fail on pads, which the table cannot tell apart from other cells
    if figures.get("pad_power_mw", 0.0) > TOLERANCE_MW:
        print(f"FAIL pad_power_mw: the report counts {figures['pad_power_mw']:.3f} mW of pads, which this table puts among the other cells")
        failures += 1
    if failures:
        say(f"FAIL, {failures} sums differ from the report")
        return 1
    say("PASS, the groups add up to the report's power")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Power of one level by group, from its sign-off power check")
    parser.add_argument("--signoff", required=True, type=Path, help="the level's sign-off folder, holding power/ and report.json")
    parser.add_argument("--config", required=True, type=Path, help="the level's sign-off configuration, for [power] macro_mw")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="the report.json of a hardened block's own run; else the sibling runs are searched")
    parser.add_argument("--netlist", type=Path, help="the level's final netlist (.v) or DEF, whose instances the table must hold")
    parser.add_argument("--csv", type=Path, help="also write the table here")
    arguments = parser.parse_args()
    try:
        return breakdown(arguments)
    except Failure as error:
        say(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
