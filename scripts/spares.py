#!/usr/bin/env python3
# Spare cell groups of a routed level

import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import records, sections  # noqa: E402

# LEF classes of the standard-cell area, as the sign-off placement check
# counts its cell_area_um2, and the classes that it leaves out
COUNTED = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
LEFT_OUT = {"CORE SPACER": "filler and decap", "CORE WELLTAP": "tap", "BLOCK": "macro"}
SETTINGS = {"prefix", "cells", "tie_high", "reach", "spread", "area_pct", "priority", "avoid", "avoid_distance", "clocks", "fences"}
# Settings that steer the flow's placement and that no item here measures
UNMEASURED = {"clocks": "each spare flop's CLK need only be on a net",
              "fences": "a group may stand inside or outside a fence"}


class Failure(Exception):
    pass


def say(text):
    print(f"spares: {text}", flush=True)


class Check:
    def __init__(self):
        self.rows = []

    def item(self, name, passed, detail):
        result = "PASS" if passed else "FAIL"
        print(f"{result} {name}: {detail}", flush=True)
        self.rows.append({"item": name, "result": result, "detail": detail})

    def report(self, name, detail):
        print(f"REPORT {name}: {detail}", flush=True)
        self.rows.append({"item": name, "result": "REPORT", "detail": detail})

    @property
    def failures(self):
        return sum(1 for row in self.rows if row["result"] == "FAIL")

    def table(self):
        width = max(len(row["item"]) for row in self.rows)
        lines = [f"{'item':<{width}}  result  figure"]
        for row in self.rows:
            lines.append(f"{row['item']:<{width}}  {row['result']:<6}  {row['detail']}")
        return "\n".join(lines)


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^\s*SITE (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", found.group(2), re.M)
            if size:
                sites[found.group(1)] = (float(size.group(1)), float(size.group(2)))
        for found in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END \1\s*$", text, re.S | re.M):
            name, body = found.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([^;]+?)\s*;", body, re.M)
            if not size or not kind:
                raise Failure(f"{path}: macro {name} has no {'SIZE' if not size else 'CLASS'}")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"^\s*DIRECTION (\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE (\w+)", pin.group(2), re.M)
                pins[pin.group(1)] = {"direction": direction.group(1) if direction else None,
                                      "use": use.group(1) if use else "SIGNAL"}
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": " ".join(kind.group(1).split()), "pins": pins}
    return masters, sites


def connections(record):
    # The pin list ends at the first + outside parentheses, ahead of the wiring
    head = re.split(r"\s\+\s(?![^(]*\))", record, maxsplit=1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)", head)


def read_layout(path, masters, sites):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Failure(f"{path} has no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    parts = sections(text)
    for section in ("COMPONENTS", "NETS"):
        if section not in parts:
            raise Failure(f"{path} has no {section} section")

    # Core as the box around the rows
    rows = []
    for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        if found.group(1) not in sites:
            raise Failure(f"row site {found.group(1)} is in no LEF")
        width, height = sites[found.group(1)]
        x, y, across, up, step_x, step_y = (int(found.group(index)) for index in range(2, 8))
        rows.append((x / units, y / units, ((across - 1) * step_x + x) / units + width, ((up - 1) * step_y + y) / units + height))
    written = len(re.findall(r"^ROW ", text, re.M))
    if not rows or len(rows) != written:
        raise Failure(f"{path}: {len(rows)} of {written} rows read")

    cells = {}
    unknown = defaultdict(int)
    unplaced = []
    unread = []
    for record in records(parts["COMPONENTS"]):
        found = re.match(r"-\s+(\S+)\s+(\S+)", record)
        if not found:
            unread.append(record[:60])
            continue
        name, master = found.groups()
        if master not in masters:
            unknown[master] += 1
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        if not place:
            unplaced.append(name)
            continue
        x, y, orient = int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)
        if orient not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            unread.append(record[:60])
            continue
        width, height = masters[master]["width"], masters[master]["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = {"master": master, "x": x + width / 2, "y": y + height / 2}
    if unread:
        raise Failure(f"{len(unread)} components not read, such as '{unread[0]}'")
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())[:5])
        raise Failure(f"{sum(unknown.values())} components of masters in no LEF: {listed}")
    if unplaced:
        raise Failure(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")

    nets = {}
    clock_nets = set()
    for record in records(parts["NETS"]):
        found = re.match(r"-\s+(\S+)", record)
        if not found:
            raise Failure(f"net not read: '{record[:60]}'")
        nets[found.group(1)] = connections(record)
        if re.search(r"\+\s+USE\s+CLOCK\b", record):
            clock_nets.add(found.group(1))
    core = [min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows)]
    return {"cells": cells, "nets": nets, "core": core, "clock_nets": clock_nets}


def read_settings(path, masters):
    settings = tomllib.loads(Path(path).read_text())
    if "spares" not in settings:
        raise Failure(f"{path} has no [spares] section")
    spares = settings["spares"]
    unknown = sorted(set(spares) - SETTINGS)
    missing = sorted({"prefix", "cells", "tie_high", "reach", "spread", "area_pct"} - set(spares))
    if unknown or missing:
        raise Failure(f"[spares] of {path}: " + "; ".join(
            [f"unknown keys {unknown}"] * bool(unknown) + [f"missing keys {missing}"] * bool(missing)))
    roles = [cell["role"] for cell in spares["cells"]]
    if len(set(roles)) != len(roles) or not {"tiehi", "tielo"} <= set(roles):
        raise Failure(f"[spares] cells must name each role once, tiehi and tielo among them: {roles}")
    if not set(spares["tie_high"]) <= set(roles):
        raise Failure(f"[spares] tie_high names roles outside cells: {sorted(set(spares['tie_high']) - set(roles))}")
    if ("avoid" in spares) != ("avoid_distance" in spares):
        raise Failure("[spares] avoid and avoid_distance go together")
    absent = [cell["master"] for cell in spares["cells"] if cell["master"] not in masters]
    if absent:
        raise Failure(f"[spares] masters in no LEF: {absent}")
    return settings.get("level", Path(path).stem), spares


def unescape(name):
    return name.replace("\\", "")


def matches(name, patterns):
    plain = unescape(name)
    return any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns)


def find_groups(design, spares):
    pattern = re.compile(re.escape(spares["prefix"]) + r"_(g\d+)_(\S+)$")
    groups = defaultdict(lambda: defaultdict(list))
    for name, cell in design["cells"].items():
        found = pattern.match(name)
        if found:
            groups[found.group(1)][found.group(2)].append(name)
    return dict(sorted(groups.items(), key=lambda item: int(item[0][1:])))


def judge_group(design, spares, members):
    cells = design["cells"]
    names = [name for role in members.values() for name in role]
    centre = (sum(cells[name]["x"] for name in names) / len(names), sum(cells[name]["y"] for name in names) / len(names))
    problems = []
    for entry in spares["cells"]:
        found = members.get(entry["role"], [])
        if not found:
            problems.append(f"no {entry['role']}")
        elif len(found) > 1:
            problems.append(f"{len(found)} of {entry['role']}")
        elif cells[found[0]]["master"] != entry["master"]:
            problems.append(f"{entry['role']} is {cells[found[0]]['master']}, planned {entry['master']}")
    extra = sorted(set(members) - {entry["role"] for entry in spares["cells"]})
    if extra:
        problems.append(f"unplanned roles {extra}")
    for name in names:
        distance = math.dist(centre, (cells[name]["x"], cells[name]["y"]))
        if distance > spares["spread"] + 1e-6:
            problems.append(f"{name} {distance:.2f} um from the centre")
    return centre, problems


def clock_tree_cells(design):
    # Buffers and inverters that drive a clock net belong to a clock tree,
    # which a change of function leaves alone
    found = set()
    for net in design["clock_nets"]:
        for inst, pin in design["nets"][net]:
            cell = design["cells"].get(inst)
            if cell and pin == "Y" and re.match(r"(BUF|INV|CKINV)", cell["master"]):
                found.add(inst)
    return found


def classify(design, masters, spare_names):
    classes = defaultdict(lambda: [0, 0.0])
    logic = []
    clock_cells = clock_tree_cells(design)
    unknown = defaultdict(int)
    for name, cell in design["cells"].items():
        master = masters[cell["master"]]
        kind = "BLOCK" if master["class"].startswith("BLOCK") else master["class"]
        if kind not in COUNTED and kind not in LEFT_OUT:
            unknown[kind] += 1
            continue
        classes[kind][0] += 1
        classes[kind][1] += master["width"] * master["height"]
        if kind in COUNTED and name not in spare_names and name not in clock_cells:
            logic.append(name)
    if unknown:
        raise Failure(f"cells of LEF classes that the area rule does not know: {dict(unknown)}")
    say(f"logic cells: {len(logic)}, leaving out the spares and {len(clock_cells)} clock-tree buffers and inverters")
    return classes, logic


def check_area(check, design, masters, spares, classes, spare_names, figures):
    cell_area = sum(classes[kind][1] for kind in COUNTED if kind in classes)
    spare_area = sum(masters[design["cells"][name]["master"]]["width"] * masters[design["cells"][name]["master"]]["height"]
                     for name in spare_names)
    kept = ", ".join(kind for kind in COUNTED if kind in classes)
    dropped = "; ".join(f"{kind} ({LEFT_OUT[kind]}) {classes[kind][0]} cells {classes[kind][1]:.5f} um2"
                        for kind in LEFT_OUT if kind in classes)
    say(f"cell_area_um2 {cell_area:.5f} from classes {kept}, spares included; left out {dropped or 'nothing'}")
    low, high = spares["area_pct"]
    share = 100 * spare_area / cell_area if cell_area else 0.0
    check.item("spare area", low <= share <= high,
               f"{share:.3f}% ({spare_area:.5f} of {cell_area:.5f} um2 of standard cells as routed), planned {low}-{high}%")

    # Utilization as the sign-off figure counts it (cells, taps and macros over
    # the core), and the standard cells and taps over the core less the macros
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    taps = classes["CORE WELLTAP"][1] if "CORE WELLTAP" in classes else 0.0
    macros = classes["BLOCK"][1] if "BLOCK" in classes else 0.0
    free = core_area - macros
    for label, spare in (("with spares", spare_area), ("without spares", 0.0)):
        cells = cell_area - spare_area + spare
        whole = 100 * (cells + taps + macros) / core_area
        rows = 100 * (cells + taps) / free if free > 0 else float("nan")
        check.report(f"utilization {label}",
                     f"{whole:.3f}% of the core with macros ({cells:.3f} + taps {taps:.3f} + macros {macros:.3f} "
                     f"over {core_area:.5f} um2); {rows:.3f}% of the core less the macros ({cells + taps:.3f} over {free:.5f} um2)")
        figures[f"utilization_{label.replace(' ', '_')}_pct"] = whole
        figures[f"utilization_{label.replace(' ', '_')}_outside_macros_pct"] = rows
    figures.update({"cell_area_um2": cell_area, "spare_area_um2": spare_area, "spare_area_pct": share,
                    "tap_area_um2": taps, "macro_area_um2": macros, "core_area_um2": core_area,
                    "left_out": {kind: {"cells": classes[kind][0], "area_um2": classes[kind][1]} for kind in LEFT_OUT if kind in classes}})


def check_groups(check, design, spares, groups, figures):
    judged = {}
    for label, members in groups.items():
        centre, problems = judge_group(design, spares, members)
        judged[label] = {"centre": centre, "problems": problems}
    incomplete = {label: group["problems"] for label, group in judged.items() if group["problems"]}
    complete = [label for label in judged if label not in incomplete]
    detail = "; ".join(f"{label}: {', '.join(problems)}" for label, problems in list(incomplete.items())[:6])
    check.item("complete groups", bool(judged) and not incomplete,
               f"{len(complete)} of {len(judged)} groups complete" + (f"; {detail}" if detail else "")
               + (f" and {len(incomplete) - 6} more" if len(incomplete) > 6 else ""))
    figures.update({"groups": len(judged), "complete_groups": len(complete), "incomplete_groups": incomplete})
    return judged, complete


def nearest(design, names, centres):
    # Nearest complete group of each cell, and the distance to it
    cells = design["cells"]
    found = {}
    for name in names:
        point = (cells[name]["x"], cells[name]["y"])
        best = min(((math.dist(point, centre), label) for label, centre in centres.items()), default=(math.inf, None))
        found[name] = best
    return found


def check_reach(check, design, spares, judged, complete, logic, figures):
    centres = {label: judged[label]["centre"] for label in complete}
    found = nearest(design, logic, centres)
    reach = spares["reach"]
    beyond = sorted((name for name, (distance, _) in found.items() if distance > reach + 1e-6),
                    key=lambda name: -found[name][0])
    worst = max(found, key=lambda name: found[name][0]) if found else None
    distance = found[worst][0] if worst else math.inf
    check.item("reach", bool(logic) and bool(centres) and not beyond,
               f"{len(logic)} logic cells, worst {distance:.3f} um ({unescape(worst) if worst else 'none'}"
               + (f" from {found[worst][1]}" if worst and found[worst][1] else "") + f"), "
               f"{len(beyond)} beyond {reach} um of the centre of a complete group"
               + (f", such as {', '.join(unescape(name) for name in beyond[:3])}" if beyond else ""))
    figures.update({"logic_cells": len(logic), "worst_distance_um": distance if math.isfinite(distance) else None, "worst_cell": unescape(worst) if worst else None,
                    "beyond_reach": len(beyond), "beyond_reach_cells": [unescape(name) for name in beyond[:50]]})


def check_places(check, design, spares, judged, complete, logic, figures):
    cells = design["cells"]

    # Groups next to each priority entry, their centres within spread of one of its cells
    near = spares["spread"]
    figures["priority"] = []
    for entry in spares.get("priority", []):
        members = [name for name in logic if matches(name, entry["cells"])]
        label = " ".join(entry["cells"])
        if not members:
            check.item(f"priority {label}", False, "the patterns match no logic cell")
            continue
        count = sum(1 for group in complete
                    if any(math.dist(judged[group]["centre"], (cells[name]["x"], cells[name]["y"])) <= near for name in members))
        check.report(f"priority {label}", f"{count} complete groups within {near} um of its {len(members)} cells, planned {entry['groups']}")
        figures["priority"].append({"cells": entry["cells"], "logic_cells": len(members), "groups": count, "planned": entry["groups"]})

    # No group centre among the cells to avoid
    if "avoid" in spares:
        members = [name for name in logic if matches(name, spares["avoid"])]
        limit = spares["avoid_distance"]
        among = []
        for label, group in judged.items():
            closest = min(((math.dist(group["centre"], (cells[name]["x"], cells[name]["y"])), name) for name in members),
                          default=(math.inf, None))
            if closest[0] < limit:
                among.append(f"{label} {closest[0]:.2f} um from {unescape(closest[1])}")
        check.item("avoid", bool(members) and not among,
                   f"{len(among)} groups within {limit} um of the {len(members)} cells of {' '.join(spares['avoid'])}"
                   + (f": {'; '.join(among[:4])}" if among else ""))
        figures["avoid_groups"] = len(among)


def read_change(path, prefix):
    # Pins that a metal-only change connects, and the nets it puts them on
    pins = {}
    created = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "connect" and len(words) == 3:
            inst, _, pin = words[1].rpartition("/")
            pins[(unescape(inst), pin)] = unescape(words[2])
        elif kind == "disconnect" and len(words) == 2:
            inst, _, pin = words[1].rpartition("/")
            pins[(unescape(inst), pin)] = None
        elif kind == "net" and len(words) == 2:
            created.add(words[1])
        elif kind == "reroute" and len(words) == 2:
            continue
        elif kind == "move":
            raise Failure(f"{path}:{number}: a move names no pins; list its connections")
        else:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
    used = {inst for inst, _ in pins if re.match(rf"{re.escape(prefix)}_g\d+_", inst)}
    return pins, used, created


def check_change(check, design, groups, change, figures):
    pins, used, created = change
    net_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            net_of[(unescape(inst), pin)] = unescape(net)
    wrong = [f"{inst}/{pin} on {net_of.get((inst, pin))}, the change gives {net}"
             for (inst, pin), net in pins.items() if net_of.get((inst, pin)) != net]
    spare_names = {unescape(name) for members in groups.values() for role in members.values() for name in role}
    unknown = sorted(used - spare_names)
    used_groups = sorted(label for label, members in groups.items()
                         if any(unescape(name) in used for role in members.values() for name in role))
    check.item("change", not wrong and not unknown,
               f"{len(pins)} pins of the change on its nets, {len(used)} spares used in {len(used_groups)} groups "
               f"({', '.join(used_groups) or 'none'}), {len(created)} new nets"
               + (f"; {len(wrong)} pins differ: {'; '.join(wrong[:4])}" if wrong else "")
               + (f"; not spares of the layout: {', '.join(unknown[:4])}" if unknown else ""))
    figures.update({"change_pins": len(pins), "spares_used": sorted(used), "groups_used": used_groups})
    return used_groups


def check_ties(check, design, masters, spares, groups, figures, change=None):
    changed = change[0] if change else {}
    cells = design["cells"]
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        if inst not in cells:
            raise Failure(f"net pin ({inst} {pin}) names no component")
        return masters[cells[inst]["master"]]["pins"].get(pin, {}).get("direction")

    high = set(spares["tie_high"])
    problems = []
    clock_nets = set()
    tied = 0
    for label, members in groups.items():
        ties = {role: members.get(role, [None])[0] for role in ("tiehi", "tielo")}
        own = {name for role in members.values() for name in role}
        for role, names in members.items():
            for name in names:
                master = masters[cells[name]["master"]]
                for pin, view in master["pins"].items():
                    if view["use"] in ("POWER", "GROUND"):
                        continue
                    if view["direction"] not in ("INPUT", "OUTPUT"):
                        problems.append(f"{name}/{pin} has direction {view['direction']}")
                        continue
                    net = net_of.get((name, pin))
                    if role in ("tiehi", "tielo") or (unescape(name), pin) in changed:
                        continue
                    if view["direction"] == "OUTPUT":
                        others = [entry for entry in design["nets"].get(net, []) if entry != (name, pin)]
                        if others:
                            problems.append(f"{name}/{pin} drives net {net}")
                        continue
                    if pin == "CLK" or view["use"] == "CLOCK":
                        if net is None:
                            problems.append(f"{name}/{pin} is on no net")
                        else:
                            clock_nets.add(net)
                        continue
                    wanted = "tiehi" if role in high else "tielo"
                    if net is None:
                        problems.append(f"{name}/{pin} is on no net")
                        continue
                    drivers = [(inst, other) for inst, other in design["nets"][net] if direction(inst, other) in ("OUTPUT", "PORT")]
                    if ties[wanted] is None:
                        problems.append(f"{name}/{pin}: {label} has no {wanted}")
                    elif len(drivers) != 1 or drivers[0][0] != ties[wanted]:
                        problems.append(f"{name}/{pin} on net {net} driven by "
                                        f"{', '.join(f'{inst}/{other}' for inst, other in drivers) or 'nothing'}, planned {ties[wanted]}")
                        continue
                    tied += 1

        # The group's tie nets feed its own cells only
        for tie in ties.values():
            if tie is None:
                continue
            for pin, view in masters[cells[tie]["master"]]["pins"].items():
                if view["direction"] != "OUTPUT":
                    continue
                net = net_of.get((tie, pin))
                strangers = [inst for inst, other in design["nets"].get(net, [])
                             if inst not in own and changed.get((unescape(inst), other)) != unescape(net)]
                if strangers:
                    problems.append(f"{tie}/{pin} also drives {unescape(strangers[0])} outside {label}")
    check.item("ties", bool(groups) and not problems,
               f"{tied} inputs on their group's ties, flop clocks on {len(clock_nets)} nets ({', '.join(sorted(clock_nets)[:4])})"
               + (f"; {len(problems)} faults: {'; '.join(problems[:6])}" if problems else ""))
    figures.update({"tied_inputs": tied, "tie_faults": problems[:50], "clock_nets": sorted(clock_nets)})


def run(arguments):
    for path in [arguments.def_file, arguments.settings, *arguments.lef]:
        if not Path(path).is_file():
            raise Failure(f"missing {path}")
    masters, sites = read_lef(arguments.lef)
    say(f"{len(masters)} masters from {len(arguments.lef)} LEF files")
    level, spares = read_settings(arguments.settings, masters)
    say(f"reading {arguments.def_file}")
    design = read_layout(arguments.def_file, masters, sites)
    core = design["core"]
    say(f"{level}: {len(design['cells'])} components, {len(design['nets'])} nets, "
        f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")

    groups = find_groups(design, spares)
    spare_names = {name for members in groups.values() for role in members.values() for name in role}
    say(f"{len(groups)} groups named {spares['prefix']}_g*, {len(spare_names)} cells")
    classes, logic = classify(design, masters, spare_names)

    check = Check()
    figures = {"level": level, "def": arguments.def_file}
    check_area(check, design, masters, spares, classes, spare_names, figures)
    judged, complete = check_groups(check, design, spares, groups, figures)

    # After a metal-only change, the groups whose spares it uses leave the reach
    change = None
    if arguments.change:
        change = read_change(arguments.change, spares["prefix"])
        used_groups = check_change(check, design, groups, change, figures)
        complete = [label for label in complete if label not in used_groups]
        say(f"{arguments.change}: reach counts the {len(complete)} complete groups that the change leaves unused")
    check_reach(check, design, spares, judged, complete, logic, figures)
    check_places(check, design, spares, judged, complete, logic, figures)
    check_ties(check, design, masters, spares, groups, figures, change)
    for key, rule in UNMEASURED.items():
        if key in spares:
            say(f"note: {key} = {spares[key]} is not measured, {rule}")
    figures["group_centres"] = {label: [round(value, 4) for value in judged[label]["centre"]] for label in judged}
    return level, check, figures


def parser():
    parser = argparse.ArgumentParser(description="Measure the spare cell groups of a routed level against its [spares] settings.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, each after its own --lef")
    parser.add_argument("--change", help="a metal-only change of the layout: its pins are judged against it, "
                        "and the groups whose spares it uses are left out of the reach")
    parser.add_argument("--json")
    return parser


def main():
    arguments = parser().parse_args()
    try:
        level, check, figures = run(arguments)
    except (Failure, OSError, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        say(f"FAIL {error}")
        if arguments.json:
            Path(arguments.json).write_text(json.dumps({"verdict": "FAIL", "error": str(error)}, indent=1) + "\n")
        sys.exit(1)

    print(check.table())
    verdict = "FAIL" if check.failures else "PASS"
    if arguments.json:
        Path(arguments.json).write_text(json.dumps({"verdict": verdict, "items": check.rows, "figures": figures}, indent=1) + "\n")
    say(f"{level} {verdict}, {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
