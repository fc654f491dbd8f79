#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = found.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            pins = {pin: direction for pin, direction in re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body)}
            masters[found.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                       "class": kind.group(1) if kind else "", "pins": pins}
    return masters


def sections(text):
    parts = {}
    for found in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\b.*?;(.*?)^END \1", text, re.S | re.M):
        parts[found.group(1)] = found.group(2)
    return parts


def records(body):
    return [record.strip() for record in re.split(r";\s*$", body, flags=re.M) if record.strip().startswith("-")]


def read_def(path, masters):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in found.groups())
        rows.append([x / units, y / units, (x + count * step) / units, (y + 270 * units // 1000) / units])
    parts = sections(text)

    cells = {}
    for record in records(parts.get("COMPONENTS", "")):
        found = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record, re.S)
        if not found:
            name, master = record.split()[1:3]
            cells[name] = {"master": master, "placed": False}
            continue
        name, master, _, x, y, orient = found.groups()
        size = masters.get(master)
        if size is None:
            sys.exit(f"check_floorplan: no LEF for {master}")
        width, height = size["width"], size["height"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        cells[name] = {"master": master, "placed": True, "orient": ORIENT[orient],
                       "box": [x, y, x + width, y + height]}

    pins = {}
    for record in records(parts.get("PINS", "")):
        name = record.split()[1]
        use = re.search(r"\+ USE (\w+)", record)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        net = re.search(r"\+ NET (\S+)", record)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": {layer for layer, *_ in layers},
                      "x": int(place.group(1)) / units if place else None,
                      "y": int(place.group(2)) / units if place else None,
                      "net": net.group(1) if net else None}

    nets = {}
    for record in records(parts.get("NETS", "")):
        name = record.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", record)

    # Straps, rings and rails only: via stacks leave short patches on the layers between
    supply_layers = {layer for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (\w+)", parts.get("SPECIALNETS", ""))
                     if int(width) > 0 and shape != "DRCFILL"}
    blockages = []
    for found in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", parts.get("BLOCKAGES", ""), re.S):
        blockages.append([int(value) / units for value in found.groups()])

    # Fences: the boxes of each region, and the members of each group
    regions = defaultdict(list)
    region_text = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for record in records(region_text.group(1) if region_text else ""):
        name = record.split()[1]
        for found in re.finditer(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record):
            regions[name].append([int(value) / units for value in found.groups()])
    groups = {}
    group_text = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    for record in records(group_text.group(1) if group_text else ""):
        words = record.split("+")[0].split()
        region = re.search(r"\+ REGION (\S+)", record)
        groups[words[1]] = {"members": words[2:], "region": region.group(1) if region else None}
    return {"die": die, "rows": rows, "cells": cells, "pins": pins, "nets": nets,
            "supply_layers": supply_layers, "blockages": blockages, "regions": regions, "groups": groups}


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def inside(box, bound):
    return (bound[0] - 1e-6 <= box[0] and box[2] <= bound[2] + 1e-6
            and bound[1] - 1e-6 <= box[1] and box[3] <= bound[3] + 1e-6)


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def layer_number(layer):
    return int(layer[1:])


def check_utilization(check, design, masters, settings):
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"])]
    used = 0.0
    for cell in design["cells"].values():
        kind = masters[cell["master"]]["class"]
        if cell["placed"] and not kind.startswith("CORE SPACER"):
            used += masters[cell["master"]]["width"] * masters[cell["master"]]["height"]
    area = (core[2] - core[0]) * (core[3] - core[1])
    target = settings["outline"]["utilization"]
    limit = target + settings["outline"]["utilization_tolerance"]
    check.item("utilization", used / area <= limit,
               f"{100 * used / area:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, at most {100 * limit:.0f}%")
    if "row_density" in settings["outline"]:
        rows = sum((row[2] - row[0]) * (row[3] - row[1]) for row in design["rows"])
        cells = sum(masters[cell["master"]]["width"] * masters[cell["master"]]["height"] for cell in design["cells"].values()
                    if cell["placed"] and not masters[cell["master"]]["class"].startswith("BLOCK"))
        bound = settings["outline"]["row_density"] + settings["outline"]["utilization_tolerance"]
        check.item("row density", cells / rows <= bound, f"{100 * cells / rows:.1f}% of {rows:.0f} um2 of rows, at most {100 * bound:.0f}%")
    unplaced = [name for name, cell in design["cells"].items() if not cell["placed"]]
    check.item("placed", not unplaced, f"{len(unplaced)} cells unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    return core


def macros_of(design, masters):
    return {name: cell for name, cell in design["cells"].items() if masters[cell["master"]]["class"].startswith("BLOCK")}


def check_keepouts(check, design, masters, macros, halo, core):
    # Cells other than taps stay out of each macro and its halo
    boxes = [grow(cell["box"], halo - 1e-3) for cell in macros.values()]
    intruders = []
    for name, cell in design["cells"].items():
        if name in macros or not cell["placed"]:
            continue
        if any(overlap(cell["box"], box) for box in boxes):
            intruders.append(name)
    check.item("keep-outs", not intruders, f"{len(intruders)} cells within {halo} um of a macro" +
               (f", such as {intruders[0]}" if intruders else ""))

    # Rows stay out of the halos, and no short row piece is left beside a macro
    crossing = [row for row in design["rows"] if any(overlap(row, box) for box in boxes)]
    check.item("rows beside macros", not crossing, f"{len(crossing)} rows run into a macro halo")

    overlaps = [(a, b) for a in macros for b in macros if a < b and overlap(macros[a]["box"], macros[b]["box"])]
    check.item("macros apart", not overlaps, f"{len(overlaps)} overlapping pairs")
    outside = [name for name, cell in macros.items()
               if cell["box"][0] < core[0] - 1e-6 or cell["box"][1] < core[1] - 1e-6
               or cell["box"][2] > core[2] + 1e-6 or cell["box"][3] > core[3] + 1e-6]
    check.item("macros in core", not outside, f"{len(outside)} macros leave the core")


def check_fences(check, design):
    # Every member of a group stands inside a box of its region
    outside = []
    count = 0
    for name, group in design["groups"].items():
        boxes = design["regions"].get(group["region"], [])
        if not boxes:
            outside.append(f"group {name} has no region")
            continue
        for member in group["members"]:
            cell = design["cells"].get(member)
            count += 1
            if cell is None or not cell["placed"]:
                outside.append(f"{member} of {name} is not placed")
            elif not any(inside(cell["box"], box) for box in boxes):
                outside.append(f"{member} of {name} stands outside its fence")
    check.item("fences", not outside, "; ".join(outside[:3]) if outside else
               f"{count} cells of {len(design['groups'])} groups inside their fences")


def check_short_rows(check, design, min_width):
    short = [row for row in design["rows"] if row[2] - row[0] < min_width - 1e-6]
    check.item("row length", not short, f"{len(short)} row pieces under {min_width} um, which get no tap")


def check_partition_macros(check, macros, settings, core):
    macro_settings = settings["macros"]
    pattern = re.compile(re.escape(macro_settings["wrapper"]).replace(r"\{w\}", r"(\d+)").replace(r"\{r\}", r"(\d+)") + r"\b")
    columns = sorted({round(cell["box"][0], 3) for cell in macros.values()})
    check.item("macro columns", len(columns) == len(macro_settings["columns"]),
               f"{len(columns)} columns, planned {len(macro_settings['columns'])}")
    wrong = []
    for name, cell in macros.items():
        found = pattern.match(name)
        if not found:
            wrong.append(f"{name} has no wrapper name")
            continue
        write, read = int(found.group(1)), int(found.group(2))
        if cell["orient"] not in macro_settings["orientations"]:
            wrong.append(f"{name} is {cell['orient']}")
            continue
        index = columns.index(round(cell["box"][0], 3)) if round(cell["box"][0], 3) in columns else -1
        if index < 0 or index >= len(macro_settings["columns"]):
            wrong.append(f"{name} is in no planned column")
            continue
        column = macro_settings["columns"][index]
        if cell["orient"] != column["orient"] or read != column["read"] or write not in column["writes"]:
            wrong.append(f"{name} is {cell['orient']} in column {index}, planned {column['orient']} for read port {column['read']}")
    check.item("macro orientation", not wrong, "; ".join(wrong[:4]) if wrong else
               f"{len(macros)} macros in columns {', '.join(column['orient'] for column in macro_settings['columns'])}")

    top = max(cell["box"][3] for cell in macros.values())
    bottom = min(cell["box"][1] for cell in macros.values())
    check.item("stack at the outer edge", core[3] - top < 0.3, f"{core[3] - top:.3f} um between the stack and the core top")
    band = bottom - core[1]
    check.item("band", band >= macro_settings.get("band_min", settings["outline"]["band"] - 0.5),
               f"{band:.2f} um of rows under the macros, planned {settings['outline']['band']}")
    return columns


def pin_checks(check, design, settings, edges, ranges):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    allowed = set(settings["pins"]["layers"]) | set(settings["pins"].get("follow_layers", []))
    for run in settings["pins"].get("run", []):
        allowed.update(run.get("layers", []))
    wrong_layer = [name for name, pin in signal.items() if not pin["layers"] <= allowed]
    check.item("pin layers", not wrong_layer, f"{len(wrong_layer)} pins off {sorted(allowed)}" +
               (f", such as {wrong_layer[0]}" if wrong_layer else ""))

    misplaced = []
    taken = set()
    for run in settings["pins"].get("run", []):
        names = []
        for pattern in run["ports"]:
            matches = sorted((name for name in signal if fnmatch.fnmatchcase(name, pattern) and name not in taken), key=port_order)
            names.extend(matches)
            taken.update(matches)
        for name in names:
            if pin_edge(signal[name], die) != run["edge"]:
                misplaced.append(f"{name} on the {pin_edge(signal[name], die)} edge, planned {run['edge']}")
            elif run.get("within") and not in_range(signal[name], ranges[run["within"]], run["edge"]):
                misplaced.append(f"{name} outside {run['within']}")
        along = [position(signal[name], run["edge"]) for name in names]
        back = sum(1 for first, second in zip(along, along[1:]) if second < first - 1e-6)
        if back:
            misplaced.append(f"{back} pins of the run from {names[0]} out of order")
        if run.get("anchor_port") and run["anchor"] in ranges:
            spot = ranges[run["anchor"]]
            if abs(position(signal[run["anchor_port"]], run["edge"]) - sum(spot) / 2) > 0.5:
                misplaced.append(f"{run['anchor_port']} away from {run['anchor']}")
    for pattern, edge_name in edges:
        for name in signal:
            if fnmatch.fnmatchcase(name, pattern) and name not in taken:
                taken.add(name)
                expected = edge_name(name)
                if pin_edge(signal[name], die) != expected:
                    misplaced.append(f"{name} on the {pin_edge(signal[name], die)} edge, planned {expected}")
    loose = sorted(set(signal) - taken)
    check.item("pin sides", not misplaced and not loose,
               "; ".join(misplaced[:4] + [f"{len(loose)} pins in no run"] * bool(loose)) if misplaced or loose
               else f"{len(taken)} pins on their planned edges and in order")


def port_order(name):
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def pin_edge(pin, die):
    distances = {"left": pin["x"] - die[0], "right": die[2] - pin["x"], "bottom": pin["y"] - die[1], "top": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def position(pin, edge):
    return pin["x"] if edge in ("top", "bottom") else pin["y"]


def in_range(pin, span, edge):
    return span[0] - 1e-6 <= position(pin, edge) <= span[1] + 1e-6


def check_layers(check, design, settings, limits):
    routing = settings["routing"]
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    check.item("routing layers", layer_number(routing["signal"][1]) <= layer_number(top_layer)
               and layer_number(routing["clock"][1]) <= layer_number(top_layer),
               f"signal {'-'.join(routing['signal'])}, clock {'-'.join(routing['clock'])}, limit {top_layer}")
    supply_pins = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    check.item("supply pins", supply_pins == {routing["supply_pins"]} and layer_number(routing["supply_pins"]) <= layer_number(supply_layer),
               f"on {sorted(supply_pins)}, planned {routing['supply_pins']}, limit {supply_layer}")
    grid = design["supply_layers"]
    check.item("grid layers", grid <= set(routing["grid_layers"]) and grid,
               f"{sorted(grid, key=layer_number)}, planned {routing['grid_layers']}")


def check_scan(check, design, masters, settings):
    cells = design["cells"]
    flops = {name for name, cell in cells.items() if FLOP.match(cell["master"])}
    plain = sorted(name for name in flops if not cells[name]["master"].startswith("SDFH"))
    check.item("scan flops", not plain and flops, f"{len(flops)} flops, {len(plain)} without scan" +
               (f", such as {plain[0]}" if plain else ""))

    # Map each pin to its net, and find each net's driver
    net_of = {}
    loads = defaultdict(list)
    driver = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("net") is not None and pin.startswith("scan_in"):
                    driver[net] = ("PIN", pin)
                loads[net].append(("PIN", pin))
                continue
            direction = masters[cells[inst]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    for name, pin in design["pins"].items():
        if pin["net"] and name not in [p for _, p in loads[pin["net"]]]:
            if pin["use"] not in ("POWER", "GROUND"):
                loads[pin["net"]].append(("PIN", name))

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                source = [pin for kind, pin in loads.get(net, []) if kind == "PIN"]
                return source[0] if source else None
            source, _ = driver[net]
            if source == "PIN":
                return driver[net][1]
            master = masters[cells[source]["master"]]
            inputs = [pin for pin, direction in master["pins"].items() if direction == "INPUT"]
            net = net_of.get((source, "CLK" if "CLK" in master["pins"] else inputs[0]))
        return None

    # Follow a net through buffers and inverters to scan inputs and scan ports
    def reach(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SI":
                found.append((inst, pin))
            elif depth < 16 and re.match(r"(BUF|INV|HB)", cells[inst]["master"]):
                outputs = [name for name, direction in masters[cells[inst]["master"]]["pins"].items() if direction == "OUTPUT"]
                found.extend(reach(net_of.get((inst, outputs[0])), depth + 1))
        return found

    inputs = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN" and pin.startswith("scan_in"):
                inputs[pin] = net
    chained = set()
    lengths = {}
    problems = []
    bound = settings["scan"]["max_flops"]
    for port, net in sorted(inputs.items(), key=lambda item: port_order(item[0])):
        index = port_order(port)[1]
        members = []
        clocks = set()
        end = None
        for _ in range(len(flops) + 2):
            ends = reach(net)
            next_flops = [inst for inst, pin in ends if pin == "SI"]
            ports = [pin for inst, pin in ends if inst == "PIN"]
            if len(next_flops) > 1:
                problems.append(f"{port} forks into {len(next_flops)} flops")
                break
            if next_flops:
                flop = next_flops[0]
                if flop in chained:
                    problems.append(f"{flop} is in two chains")
                    break
                chained.add(flop)
                members.append(flop)
                clocks.add(clock_of(flop))
                net = net_of.get((flop, "QN"))
                continue
            end = ports[0] if ports else None
            break
        if not members:
            continue
        lengths[index] = len(members)
        if end != f"scan_out[{index}]":
            problems.append(f"the chain from {port} ends at {end}")
        if len(clocks) != 1:
            problems.append(f"the chain from {port} mixes clocks {sorted(str(clock) for clock in clocks)}")
        if len(members) > bound:
            problems.append(f"the chain from {port} holds {len(members)} flops, above {bound}")
    # The spare flops stay out of the chains until a change uses one
    prefix = settings.get("spares", {}).get("prefix")
    spares = {flop for flop in flops if prefix and re.fullmatch(rf"{re.escape(prefix)}_g\d+_ff\d+", flop)}
    problems += [f"spare flop {flop} is in a chain" for flop in sorted(spares & chained)[:2]]
    loose = sorted(flops - chained - spares)
    if loose:
        problems.append(f"{len(loose)} flops in no chain, such as {loose[0]}")
    check.item("scan chains", not problems and lengths, "; ".join(problems[:4]) if problems else
               f"{len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
               f"{len(spares)} spare flops in none")


def partition_checks(check, design, masters, settings, limits):
    core = check_utilization(check, design, masters, settings)
    macros = macros_of(design, masters)
    check_keepouts(check, design, masters, macros, settings["macros"]["halo"], core)
    check_short_rows(check, design, settings["rows"]["min_row_width"])
    check_fences(check, design)
    columns = check_partition_macros(check, macros, settings, core)
    width = settings_width(macros)
    ranges = {"middle": [(design["die"][0] + design["die"][2]) / 2] * 2,
              "channel0": [columns[0] + width, columns[1]], "channel1": [columns[2] + width, columns[3]]}
    pin_checks(check, design, settings, [], ranges)
    check_layers(check, design, settings, limits)
    check_scan(check, design, masters, settings)


def settings_width(macros):
    return max(cell["box"][2] - cell["box"][0] for cell in macros.values())


def top_checks(check, design, masters, settings, limits):
    core = check_utilization(check, design, masters, settings)
    macros = macros_of(design, masters)
    check_keepouts(check, design, masters, macros, settings["macros"]["halo"], core)
    check_short_rows(check, design, settings["rows"]["min_row_width"])
    check_fences(check, design)

    # Partitions two by two, the bottom ones mirrored, the banks facing one channel
    part = settings["partitions"]
    wrong = []
    for entry in part["instances"]:
        cell = macros.get(entry["name"])
        if cell is None or cell["orient"] != entry["orient"]:
            wrong.append(f"{entry['name']} is {cell['orient'] if cell else 'missing'}, planned {entry['orient']}")
    banks = sorted((cell["box"][0], name, cell["orient"]) for name, cell in macros.items() if cell["master"] == settings["checkpoint"]["master"])
    planned = [entry["orient"] for entry in settings["checkpoint"]["instances"]]
    if [orient for _, _, orient in banks] != planned:
        wrong.append(f"checkpoint banks are {[orient for _, _, orient in banks]} from the left, planned {planned}")
    check.item("macro orientation", not wrong, "; ".join(wrong) if wrong else "partitions and checkpoint banks as planned")

    # The checkpoint words stand in the channel between the banks
    if len(banks) == 2:
        low, high = macros[banks[0][1]]["box"][2], macros[banks[1][1]]["box"][0]
        words = [name for name, cell in design["cells"].items() if cell["placed"] and FLOP.match(cell["master"])
                 and any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in settings["checkpoint"]["words"])]
        astray = [name for name in words if not low - 1e-6 <= design["cells"][name]["box"][0] <= design["cells"][name]["box"][2] <= high + 1e-6]
        check.item("checkpoint words", bool(words) and not astray,
                   f"{len(words) - len(astray)} of {len(words)} word registers between x {low:.2f} and {high:.2f}" +
                   (f", not {astray[0]}" if astray else ""))
    else:
        check.item("checkpoint words", False, f"{len(banks)} checkpoint banks, planned 2")

    # Keep the vertical channels free of rows and cells
    parts = {entry["name"]: macros[entry["name"]]["box"] for entry in part["instances"] if entry["name"] in macros}
    channels = []
    for low, high in (("bottom_left", "bottom_right"), ("top_left", "top_right")):
        left = [parts[e["name"]] for e in part["instances"] if e["place"] == low and e["name"] in parts]
        right = [parts[e["name"]] for e in part["instances"] if e["place"] == high and e["name"] in parts]
        if left and right:
            channels.append([left[0][2], left[0][1], right[0][0], left[0][3]])
    widths = [box[2] - box[0] for box in channels]
    check.item("channel width", widths and max(widths) <= settings["outline"]["channel"] + 1e-6,
               f"{', '.join(f'{width:.2f}' for width in widths)} um, at most {settings['outline']['channel']}")
    filled = [name for name, cell in design["cells"].items()
              if cell["placed"] and name not in macros and any(overlap(cell["box"], box) for box in channels)]
    rows = [row for row in design["rows"] if any(overlap(row, box) for box in channels)]
    check.item("empty channels", not filled and not rows, f"{len(filled)} cells and {len(rows)} rows in the channels")

    spine = [max(box[3] for name, box in parts.items() if "bottom" in place_of(part, name)),
             min(box[1] for name, box in parts.items() if "top" in place_of(part, name))]
    middle = (design["die"][0] + design["die"][2]) / 2
    centre = [middle, (spine[0] + spine[1]) / 2]
    rooted = [row for row in design["rows"] if row[0] <= centre[0] <= row[2] and abs((row[1] + row[3]) / 2 - centre[1]) < 1.0]
    check.item("clock root rows", bool(rooted), f"{len(rooted)} rows at the spine centre ({centre[0]:.1f}, {centre[1]:.1f})")
    ranges = {"spine": spine, "middle": [middle, middle],
              "bottom_channel": [channels[0][0], channels[0][2]] if channels else [middle, middle]}
    outer = {}
    for entry in part["instances"]:
        outer[entry["name"]] = "top" if entry["place"].startswith("top") else "bottom"
    read_edges = [("rd*", lambda name: "top" if int(re.match(r"rd(\d+)", name).group(1)) < 4 else "bottom")]
    pin_checks(check, design, settings, read_edges, ranges)
    check_layers(check, design, settings, limits)
    check_scan(check, design, masters, settings)


def place_of(part, name):
    return next(entry["place"] for entry in part["instances"] if entry["name"] == name)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan settings of its level.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.settings, arguments.limits, *arguments.lef]:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: missing {path}")
    settings = tomllib.loads(Path(arguments.settings).read_text())
    limits = tomllib.loads(Path(arguments.limits).read_text())
    masters = read_lef(arguments.lef)
    print(f"check_floorplan: reading {arguments.def_file}")
    design = read_def(arguments.def_file, masters)
    print(f"check_floorplan: {len(design['cells'])} cells, {len(design['pins'])} pins, {len(design['nets'])} nets")

    check = Check()
    if "partitions" in settings:
        top_checks(check, design, masters, settings, limits)
    else:
        partition_checks(check, design, masters, settings, limits)
    print(f"check_floorplan: {settings['level']} {'FAIL' if check.failures else 'PASS'}, {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
