#!/usr/bin/env python3
# Design targets that sign-off does not measure

import argparse
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

from scan_shift import Failure, Reader, tokens

PHYSICAL = ("CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"INFO {name}: {detail}", flush=True)


def say(text):
    print(f"design_targets: {text}", flush=True)


def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"no LEF {path}")
        text = Path(path).read_text()
        for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = found.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            if not size or not kind:
                raise Failure(f"{path}: no SIZE or CLASS in MACRO {found.group(1)}")
            masters[found.group(1)] = {"area": float(size.group(1)) * float(size.group(2)), "class": kind.group(1)}
    say(f"read {len(masters)} masters from {len(paths)} LEF files")
    return masters


def read_def(path):
    if not Path(path).is_file():
        raise Failure(f"no DEF {path}")
    text = Path(path).read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not design or not units or not section:
        raise Failure(f"{path} has no DESIGN, UNITS or COMPONENTS section")
    units = int(units.group(1))
    components = []
    for record in re.split(r";\s*$", section.group(2), flags=re.M):
        record = record.strip()
        if not record:
            continue
        found = re.match(r"- (\S+) (\S+)", record)
        if not found:
            raise Failure(f"{path}: unparsed component: {record[:80]}")
        components.append((found.group(1).replace("\\", ""), found.group(2)))
    if len(components) != int(section.group(1)):
        raise Failure(f"{path} lists {int(section.group(1))} components but holds {len(components)}")
    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, across, up, step_x, step_y = (int(value) for value in found.groups())
        rows.append((x, y, x + across * step_x, y, up))
    if not rows:
        raise Failure(f"{path} has no rows")
    say(f"read {path}: design {design.group(1)}, {len(components)} components, {len(rows)} rows")
    return {"design": design.group(1), "units": units, "components": components, "rows": rows, "text": text}


def core_box(design):
    units = design["units"]
    ys = sorted({row[1] for row in design["rows"]})
    steps = [second - first for first, second in zip(ys, ys[1:]) if second > first]
    if not steps:
        raise Failure("one row only, so the row height is unknown")
    row_height = min(steps) / units
    left = min(row[0] for row in design["rows"]) / units
    bottom = ys[0] / units
    right = max(row[2] for row in design["rows"]) / units
    top = ys[-1] / units + row_height
    return left, bottom, right, top


def netlist_instances(path, top):
    if not Path(path).is_file():
        raise Failure(f"no netlist {path}")
    modules = Reader(tokens(Path(path).read_text()), path).modules()
    if top not in modules:
        raise Failure(f"{path} has no module {top}")
    return {name.lstrip("\\"): master for master, name, _ in modules[top].instances}


# Areas and counts of one level
def tally(design, masters, hold_name, hold_master):
    figures = Counter()
    unknown = sorted({master for _, master in design["components"] if master not in masters})
    if unknown:
        raise Failure(f"no LEF for {len(unknown)} masters, such as {', '.join(unknown[:4])}")
    blocks = Counter()
    for name, master in design["components"]:
        kind = masters[master]["class"]
        area = masters[master]["area"]
        if kind.startswith("BLOCK"):
            figures["macro_area"] += area
            blocks[master] += 1
        elif kind.startswith("CORE SPACER"):
            figures["spacer_area"] += area
        elif kind.startswith(PHYSICAL):
            figures["physical_area"] += area
            figures["physical_count"] += 1
        else:
            figures["cell_area"] += area
            figures["cell_count"] += 1
            if re.search(hold_name, name) or re.search(hold_master, master):
                figures["hold_area"] += area
                figures["hold_count"] += 1
            if master.endswith("_SL"):
                figures["slvt_count"] += 1
                figures["slvt_area"] += area
    return figures, blocks


def ir_figure(path):
    if not Path(path).is_file():
        raise Failure(f"no sign-off report {path}")
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        not_run = "ir" in report.get("not_run", [])
        raise Failure(f"{path} has no ir check" + (" (it was not run)" if not_run else ""))
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if figure is None:
        raise Failure(f"{path}: the ir check ({check.get('status')}) gives no ir_drop_pct")
    for item in check.get("items", []):
        say(f"  {path}: ir {item.get('name')}: {item.get('status')}, {item.get('text')}")
    return float(figure), check.get("status"), report.get("verdict")


def main():
    parser = argparse.ArgumentParser(description="Hold buffers, SLVT share, utilization and the IR split of a placed or routed level.")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF")
    parser.add_argument("--netlist", help="the level's netlist, which must hold the same cells as the DEF")
    parser.add_argument("--partition-def", help="at the top, the partition's DEF, counted once for each of its instances")
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and partition LEF files")
    parser.add_argument("--hold-name", default=r"^hold(_port(_driver)?_)?\d+$", help="instance names of the router's hold buffers and of the port hold cells and their drivers")
    parser.add_argument("--hold-master", default=r"^HB\d", help="masters of the delay cells")
    parser.add_argument("--hold-limit", type=float, default=10.0, help="percent of cell area, under which hold buffers must stay")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="percent of cells, at most")
    parser.add_argument("--settings", help="the level's layout settings, whose outline gives the planned utilization and its tolerance")
    parser.add_argument("--floorplan", help="the floorplan's figures (JSON), to show the derivation")
    parser.add_argument("--ir", action="append", default=[], help="LEVEL=report.json of the level's whole sign-off run")
    parser.add_argument("--ir-limit", type=float, default=1.5, help="percent of the supply at each level")
    parser.add_argument("--ir-total", type=float, default=3.0, help="percent of the supply over the levels together")
    arguments = parser.parse_args()

    check = Check()
    level = "?"
    try:
        masters = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        level = design["design"]

        # Cross-check the netlist
        if arguments.netlist:
            instances = netlist_instances(arguments.netlist, level)
            placed = dict(design["components"])
            missing = sorted(name for name in instances if name not in placed)
            changed = sorted(name for name in instances if name in placed and placed[name] != instances[name])
            say(f"read {arguments.netlist}: {len(instances)} instances")
            check.item("netlist", not missing and not changed,
                       f"{len(instances)} instances, {len(missing)} not in the DEF, {len(changed)} of another master there" +
                       (f", such as {(missing + changed)[0]}" if missing or changed else ""))

        figures, blocks = tally(design, masters, arguments.hold_name, arguments.hold_master)
        say(f"{level}: {figures['cell_count']} cells of {figures['cell_area']:.1f} um2, {figures['physical_count']} taps and other "
            f"physical cells of {figures['physical_area']:.1f} um2, {sum(blocks.values())} blocks of {figures['macro_area']:.1f} um2 "
            f"({', '.join(f'{count} {name}' for name, count in sorted(blocks.items()))})")
        totals = Counter(figures)
        scope = level
        if arguments.partition_def:
            partition = read_def(arguments.partition_def)
            copies = blocks.get(partition["design"], 0)
            if not copies:
                raise Failure(f"{arguments.def_file} holds no instance of {partition['design']}")
            inner, _ = tally(partition, masters, arguments.hold_name, arguments.hold_master)
            say(f"{partition['design']}: {inner['cell_count']} cells of {inner['cell_area']:.1f} um2, counted {copies} times")
            for key, value in inner.items():
                if key != "macro_area":
                    totals[key] += copies * value
            scope = f"{level} with {copies} x {partition['design']}"

        # Hold buffers against all cell area
        for name, data in [(level, figures)] + ([(scope, totals)] if scope != level else []):
            share = 100 * data["hold_area"] / data["cell_area"] if data["cell_area"] else float("nan")
            check.item(f"hold buffers ({name})", data["cell_area"] > 0 and share < arguments.hold_limit,
                       f"{data['hold_count']} cells of {data['hold_area']:.1f} um2, {share:.2f}% of {data['cell_area']:.1f} um2 "
                       f"of cells, under {arguments.hold_limit:g}%")

        # SLVT share of the cells
        for name, data in [(level, figures)] + ([(scope, totals)] if scope != level else []):
            share = 100 * data["slvt_count"] / data["cell_count"] if data["cell_count"] else float("nan")
            check.item(f"SLVT ({name})", data["cell_count"] > 0 and share <= arguments.slvt_limit,
                       f"{data['slvt_count']} of {data['cell_count']} cells, {share:.2f}%, at most {arguments.slvt_limit:g}%")

        # Utilization: cells, taps and macros over the core rows
        left, bottom, right, top = core_box(design)
        core = (right - left) * (top - bottom)
        used = figures["cell_area"] + figures["physical_area"] + figures["macro_area"]
        reached = 100 * used / core
        without_taps = 100 * (figures["cell_area"] + figures["macro_area"]) / core
        derivation = (f"({figures['cell_area']:.1f} um2 of cells + {figures['physical_area']:.1f} of taps + "
                      f"{figures['macro_area']:.1f} of macros) / core {right - left:.3f} x {top - bottom:.3f} = {core:.1f} um2 "
                      f"gives {reached:.1f}% ({without_taps:.1f}% without taps)")
        if arguments.floorplan:
            if not Path(arguments.floorplan).is_file():
                raise Failure(f"no floorplan figures {arguments.floorplan}")
            plan = json.loads(Path(arguments.floorplan).read_text()).get("figures", {})
            keys = ("cell_area_um2", "macro_area_um2", "core_width_um", "core_height_um", "utilization")
            if any(key not in plan for key in keys):
                raise Failure(f"{arguments.floorplan} lacks one of {', '.join(keys)}")
            say(f"floorplan: {plan['cell_area_um2']} um2 of synthesized cells and {plan['macro_area_um2']} of macros in a "
                f"{plan['core_width_um']} x {plan['core_height_um']} um core, {100 * plan['utilization']:.1f}%"
                + (f", the width set by {plan['channel_width_um']} um channels" if "channel_width_um" in plan else ""))
        if arguments.settings is None:
            check.note(f"utilization ({level})", f"{derivation}, no target at this level")
        else:
            if not Path(arguments.settings).is_file():
                raise Failure(f"no settings {arguments.settings}")
            outline = tomllib.loads(Path(arguments.settings).read_text()).get("outline", {})
            if "utilization" not in outline or "utilization_tolerance" not in outline:
                raise Failure(f"{arguments.settings} gives no outline utilization and tolerance")
            planned = 100 * outline["utilization"]
            tolerance = 100 * outline["utilization_tolerance"]
            check.item(f"utilization ({level})", abs(reached - planned) <= tolerance,
                       f"{derivation}, planned {planned:g}% within {tolerance:g} points")

        # IR drop of each level, and of the levels together
        drops = {}
        for entry in arguments.ir:
            name, _, path = entry.partition("=")
            if not path:
                raise Failure(f"--ir takes LEVEL=report.json, not {entry}")
            try:
                drop, status, verdict = ir_figure(path)
            except Failure as failure:
                check.item(f"IR drop ({name})", False, str(failure))
                continue
            drops[name] = drop
            check.item(f"IR drop ({name})", drop <= arguments.ir_limit,
                       f"{drop:.3f}% of the supply (sign-off ir {status}, run {verdict}), at most {arguments.ir_limit:g}%")
        if not arguments.ir:
            check.item("IR drop", False, "no sign-off report given")
        if len(arguments.ir) > 1:
            total = sum(drops.values())
            added = " + ".join(f"{drop:.3f}" for drop in drops.values())
            check.item("IR split", len(drops) == len(arguments.ir) and total <= arguments.ir_total,
                       (f"{added} = {total:.3f}%" if drops else "no figure") +
                       f" from {len(drops)} of {len(arguments.ir)} levels, at most {arguments.ir_total:g}% together")
    except Failure as failure:
        check.item("inputs", False, str(failure))
    except Exception as error:
        check.item("run", False, f"crash: {type(error).__name__}: {error}")

    verdict = "PASS" if check.failures == 0 else "FAIL"
    say(f"{level} {verdict}, {check.failures} failed")
    sys.exit(0 if check.failures == 0 else 1)


if __name__ == "__main__":
    main()
