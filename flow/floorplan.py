#!/usr/bin/env python3
# Floorplan, macro and pin placement

import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054


def fail(message):
    sys.exit(f"floorplan: {message}")


def snap(value, step, offset=0.0, mode="near"):
    count = (value - offset) / step
    if mode == "up":
        count = math.ceil(count - 1e-6)
    elif mode == "down":
        count = math.floor(count + 1e-6)
    else:
        count = round(count)
    return round(offset + count * step, 4)


def read_tracks(path):
    tracks = {}
    pattern = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    for line in Path(path).read_text().splitlines():
        found = pattern.match(line.strip())
        if found and found.group(1) not in tracks:
            name, *values = found.groups()
            tracks[name] = tuple(float(value) for value in values)
    return tracks


def port_key(name):
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if found:
        return found.group(1), int(found.group(2))
    return name, -1


def pick_ports(ports, patterns, taken):
    picked = []
    for pattern in patterns:
        matches = [name for name in ports if name not in taken and fnmatch.fnmatchcase(name, pattern)]
        if not matches:
            fail(f"no port matches {pattern}")
        matches.sort(key=port_key)
        picked.extend(matches)
        taken.update(matches)
    return picked


def cell_area(facts):
    return sum(entry["count"] * entry["area"] for entry in facts["masters"].values() if not entry["block"])


def track_position(value, layer, edge, tracks):
    x_offset, x_pitch, y_offset, y_pitch = tracks[layer]
    if edge in ("top", "bottom"):
        return snap(value, x_pitch, x_offset)
    return snap(value, y_pitch, y_offset)


def strap_spans(settings, core):
    """Spans that each supply strap covers across its own direction, by layer."""
    spans = {}
    for layer, strap in settings["grid"]["straps"].items():
        origin = core[0] if strap["direction"] == "vertical" else core[1]
        end = core[2] if strap["direction"] == "vertical" else core[3]
        centre = origin + strap["offset"]
        covered = []
        while centre < end:
            for shift in (0.0, strap["width"] + strap["spacing"]):
                covered.append((centre + shift - strap["width"] / 2 - strap["clearance"],
                                centre + shift + strap["width"] / 2 + strap["clearance"]))
            centre += strap["pitch"]
        spans[layer] = covered
    return spans


def lay_run(run, anchors, die, ports, taken, tracks, defaults, spans):
    names = pick_ports(ports, run["ports"], taken)
    layers = run.get("layers", defaults["layers"])
    step = run.get("step", defaults["step"])
    anchor = anchors[run["anchor"]]
    index = names.index(run["anchor_port"]) if "anchor_port" in run else (len(names) - 1) / 2
    pins = []
    for position, name in enumerate(names):
        wanted = anchor + (position - index) * step
        # Move to the next layer where a supply strap covers this track
        for turn in range(len(layers)):
            layer = layers[(position + turn) % len(layers)]
            along = track_position(wanted, layer, run["edge"], tracks)
            if not any(low <= along <= high for low, high in spans.get(layer, [])):
                break
        else:
            fail(f"every layer is under a strap at {name}")
        pins.append(edge_pin(name, layer, run["edge"], along, die))
    return pins


def edge_pin(name, layer, edge, along, die):
    x0, y0, x1, y1 = die
    if edge == "bottom":
        return {"name": name, "layer": layer, "edge": edge, "x": along, "y": y0}
    if edge == "top":
        return {"name": name, "layer": layer, "edge": edge, "x": along, "y": y1}
    if edge == "left":
        return {"name": name, "layer": layer, "edge": edge, "x": x0, "y": along}
    return {"name": name, "layer": layer, "edge": edge, "x": x1, "y": along}


def check_pins(pins):
    seen = {}
    for pin in pins:
        key = (pin["edge"], pin["layer"], pin["x"], pin["y"])
        if key in seen:
            fail(f"pins {seen[key]} and {pin['name']} fall on one track")
        seen[key] = pin["name"]


def partition_plan(facts, settings, tracks):
    outline = settings["outline"]
    macro_settings = settings["macros"]
    master = facts["block_masters"].get(macro_settings["master"])
    if master is None:
        fail(f"the netlist holds no {macro_settings['master']}")
    width, height = master["width"], master["height"]
    bottom, top, left, right = outline["margin"]

    # Find each macro by its wrapper
    macros = {}
    wrapper = re.compile(re.escape(macro_settings["wrapper"]).replace(r"\{w\}", r"(?P<w>\d+)").replace(r"\{r\}", r"(?P<r>\d+)") + r"\b")
    for macro in facts["macros"]:
        found = wrapper.match(macro["name"])
        if macro["master"] == macro_settings["master"] and found:
            macros[(int(found.group("w")), int(found.group("r")))] = macro["name"]
    columns = macro_settings["columns"]
    wanted = {(w, column["read"]) for column in columns for w in column["writes"]}
    if set(macros) != wanted:
        fail(f"macros found {sorted(macros)} differ from the columns {sorted(wanted)}")
    stack = max(len(column["writes"]) for column in columns)

    # Size the core from the cell and macro area
    cells = cell_area(facts)
    macro_area = len(macros) * width * height
    core_height = snap(stack * height + outline["band"], ROW_HEIGHT, mode="up")
    if "die_area" in outline:
        # Take the widest core whose die fits the outline's area
        die_height = core_height + bottom + top
        core_width = snap(outline["die_area"] / die_height - left - right, SITE_WIDTH, mode="down")
    else:
        needed = (cells + macro_area) / outline["utilization"]
        core_width = snap(needed / core_height, SITE_WIDTH, mode="up")
    channel = (core_width - len(columns) * width) / 2
    if channel < outline["min_channel"]:
        fail(f"channels of {channel:.3f} um are narrower than {outline['min_channel']} um")
    core = [left, bottom, round(left + core_width, 4), round(bottom + core_height, 4)]
    die = [0.0, 0.0, round(core[2] + right, 4), round(core[3] + top, 4)]

    # Stack the columns against the outer edge, pins facing the channels
    m4_pitch = tracks["M4"][3]
    base = snap(core[3] - stack * height, m4_pitch, mode="down")
    column_x = [core[0], core[0] + width + channel, core[0] + 2 * width + channel, core[2] - width]
    placed = []
    for column, x in zip(columns, column_x):
        if column["orient"] not in macro_settings["orientations"]:
            fail(f"orientation {column['orient']} is not allowed")
        for row, write in enumerate(column["writes"]):
            placed.append({"name": macros[(write, column["read"])], "master": macro_settings["master"],
                           "x": round(x, 4), "y": round(base + row * height, 4), "orient": column["orient"],
                           "width": width, "height": height})

    channels = [[core[0] + width, core[0] + width + channel], [core[0] + 3 * width + channel, core[2] - width]]
    anchors = {"middle": (die[0] + die[2]) / 2}
    for number, (low, high) in enumerate(channels):
        anchors[f"channel{number}"] = (low + high) / 2

    ports = {port["name"]: port for port in facts["ports"]}
    taken = set()
    pins = []
    spans = strap_spans(settings, core)
    for run in settings["pins"]["run"]:
        pins.extend(lay_run(run, anchors, die, ports, taken, tracks, settings["pins"], spans))
    loose = sorted(set(ports) - taken)
    if loose:
        fail(f"ports without a place: {loose[:8]}")
    check_pins(pins)

    # Hold each copy of the write-back stage at the foot of its channel
    halo = macro_settings["halo"]
    middle = snap(anchors["middle"], SITE_WIDTH)
    areas = {
        "foot0": [core[0], core[1], middle, base - halo],
        "foot1": [middle, core[1], core[2], base - halo],
        "channel0": [channels[0][0] + halo, base, channels[0][1] - halo, core[3]],
        "channel1": [channels[1][0] + halo, base, channels[1][1] - halo, core[3]],
    }
    regions = []
    for region in settings.get("regions", []):
        box = list(areas[region["area"]])
        # Leave rows free along the edges of the area for cells outside the group
        box[1] += region.get("bottom_gap", 0.0)
        box[3] -= region.get("top_gap", 0.0)
        box = [round(value, 4) for value in box]
        regions.append({"name": region["name"], "instances": region["instances"], "box": box})

    used = cells + macro_area
    return {
        "level": settings["level"], "die": die, "core": core, "macros": placed, "pins": pins,
        "blockages": [], "regions": regions,
        "figures": {
            "cell_area_um2": round(cells, 1), "macro_area_um2": round(macro_area, 1),
            "core_width_um": core_width, "core_height_um": core_height,
            "die_width_um": die[2], "die_height_um": die[3],
            "channel_width_um": round(channel, 3), "band_um": round(base - core[1], 3),
            "utilization": round(used / (core_width * core_height), 4),
        },
    }


def top_plan(facts, settings, tracks):
    outline = settings["outline"]
    bottom, top, left, right = outline["margin"]
    part = settings["partitions"]
    ram = settings["checkpoint"]
    part_master = facts["block_masters"].get(part["master"])
    ram_master = facts["block_masters"].get(ram["master"])
    if part_master is None or ram_master is None:
        fail(f"the netlist needs {part['master']} and {ram['master']}")
    part_width, part_height = part_master["width"], part_master["height"]
    ram_width, ram_height = ram_master["width"], ram_master["height"]
    macros = {macro["name"]: macro for macro in facts["macros"]}

    # Size the spine from its cells and the checkpoint banks
    cells = cell_area(facts)
    core_width_min = 2 * part_width + outline["channel"]
    spine = ram_height + 2 * ram["gap"]
    spine = max(spine, (cells / outline["spine_density"] + 2 * ram_width * ram_height) / core_width_min)
    spine = snap(spine, ROW_HEIGHT, mode="up")
    strip = snap(outline["strip"], ROW_HEIGHT, mode="up")

    # Keep partitions on the tracks of their pins and on the site grid
    step = part["x_step"]
    right_x = snap(left + part_width + outline["channel"], step, mode="down")
    channel = round(right_x - left - part_width, 4)
    core_width = snap(right_x - left + part_width, SITE_WIDTH, mode="up")
    core_height = round(2 * strip + 2 * part_height + spine, 4)
    core = [left, bottom, round(left + core_width, 4), round(bottom + core_height, 4)]
    die = [0.0, 0.0, round(core[2] + right, 4), round(core[3] + top, 4)]
    low_y = core[1] + strip
    spine_y = [round(low_y + part_height, 4), round(low_y + part_height + spine, 4)]
    high_y = spine_y[1]

    placed = []
    spots = {"top_left": (left, high_y), "top_right": (right_x, high_y),
             "bottom_left": (left, low_y), "bottom_right": (right_x, low_y)}
    outer = {}
    for entry in part["instances"]:
        name = entry["name"]
        if name not in macros or macros[name]["master"] != part["master"]:
            fail(f"no partition {name}")
        x, y = spots[entry["place"]]
        placed.append({"name": name, "master": part["master"], "x": round(x, 4), "y": round(y, 4),
                       "orient": entry["orient"], "width": part_width, "height": part_height})
        outer[name] = "top" if entry["place"].startswith("top") else "bottom"

    # Face the checkpoint banks onto one channel, whose west rows hold the
    # clock root at the spine centre
    halo = settings["macros"]["halo"]
    ram_y = snap(spine_y[0] + (spine - ram_height) / 2, tracks["M4"][3], mode="down")
    first = (die[0] + die[2]) / 2 - ram["root_column"] / 2 - halo - ram_width
    ram_x = [first, first + ram_width + ram["channel"]]
    banks = [(name, macro["master"]) for name, macro in macros.items() if macro["master"] == ram["master"]]
    pin_x = bank_pin_x(ram_master)
    for entry, x in zip(ram["instances"], ram_x):
        hits = [name for name, _ in banks if fnmatch.fnmatchcase(name, entry["name"])]
        if len(hits) != 1:
            fail(f"{entry['name']} matches {hits}")
        x = align_pin_edge(snap(x, SITE_WIDTH), ram_width, entry["orient"], pin_x, ram["router_gcell"])
        placed.append({"name": hits[0], "master": ram["master"], "x": x, "y": ram_y,
                       "orient": entry["orient"], "width": ram_width, "height": ram_height})
    if len(banks) != len(ram["instances"]):
        fail(f"found {len(banks)} checkpoint banks")

    # Follow each read port to its partition pin on the outer edge
    spans = strap_spans(settings, core)
    ports = {port["name"]: port for port in facts["ports"]}
    taken = set()
    pins = []
    by_name = {macro["name"]: macro for macro in placed}
    for pattern in settings["pins"]["follow"]:
        for name in pick_ports(ports, [pattern], taken):
            links = [link for link in ports[name]["blocks"] if link[0] in outer]
            if len(links) != 1:
                fail(f"port {name} reaches {len(links)} partition pins")
            instance, pin_name = links[0]
            shapes = part_master["pins"][pin_name]["shapes"]
            layer, x0, _, x1, _ = shapes[0]
            macro = by_name[instance]
            x = macro["x"] + (x0 + x1) / 2
            if macro["orient"] in ("MY", "R180"):
                x = macro["x"] + part_width - (x0 + x1) / 2
            # Keep the partition pin's layer unless a top strap covers it
            for choice in [layer] + [other for other in settings["pins"]["follow_layers"] if other != layer]:
                along = track_position(x, choice, "top", tracks)
                if not any(low <= along <= high for low, high in spans.get(choice, [])):
                    break
            else:
                fail(f"every layer is under a strap at {name}")
            pins.append(edge_pin(name, choice, outer[instance], along, die))

    anchors = {"middle": (die[0] + die[2]) / 2, "spine": (spine_y[0] + spine_y[1]) / 2}
    for run in settings["pins"]["run"]:
        pins.extend(lay_run(run, anchors, die, ports, taken, tracks, settings["pins"], spans))
    loose = sorted(set(ports) - taken)
    if loose:
        fail(f"ports without a place: {loose[:8]}")
    check_pins(pins)

    # Keep the vertical channels free of cells
    blockages = []
    for y in (low_y, high_y):
        blockages.append([round(left + part_width, 4), round(y, 4), right_x, round(y + part_height, 4)])

    # Leave the rows above and below the first bank to the routes across it
    first_bank = next(macro for macro in placed if fnmatch.fnmatchcase(macro["name"], ram["instances"][0]["name"]))
    bank_box = [first_bank["x"] - halo, first_bank["y"] - halo,
                first_bank["x"] + ram_width + halo, first_bank["y"] + ram_height + halo]
    through_rows = [[bank_box[0], spine_y[0], bank_box[2], bank_box[1]],
                    [bank_box[0], bank_box[3], bank_box[2], spine_y[1]]]

    # Areas that fences take: a strip that grows west from the first bank's
    # halo, the channel beside the banks' write-data pins, and the channel from
    # the spine's lower edge up to the write-data pins
    second_bank = next(macro for macro in placed if fnmatch.fnmatchcase(macro["name"], ram["instances"][1]["name"]))
    write_low, write_high = ram_pin_band(ram_master, "wd_in")
    channel_low = bank_box[2] + ram["root_column"]
    areas = {
        "west_of_first_bank": [bank_box[0], spine_y[0], bank_box[0], spine_y[1]],
        "channel_write_data": [channel_low, first_bank["y"] + write_low, second_bank["x"] - halo, first_bank["y"] + write_high],
        "channel_below_write_data": [channel_low, spine_y[0] + halo, second_bank["x"] - halo, first_bank["y"] + write_low],
    }
    fences = []
    for fence in settings.get("fences", []):
        box = areas[fence["area"]]
        # Narrow a fence with a width to a column at the middle of its area
        if "width" in fence:
            centre = (box[0] + box[2]) / 2
            box = [snap(centre - fence["width"] / 2, SITE_WIDTH), box[1], snap(centre + fence["width"] / 2, SITE_WIDTH), box[3]]
        fences.append(dict(fence, box=[round(value, 4) for value in box]))

    used = cells + 4 * part_width * part_height + 2 * ram_width * ram_height
    return {
        "level": settings["level"], "die": die, "core": core, "macros": placed, "pins": pins,
        "blockages": blockages, "spine": spine_y, "regions": [],
        "through_rows": [[round(value, 4) for value in box] for box in through_rows], "fences": fences,
        "words": ram["words"], "word_channel": [round(channel_low, 4), round(second_bank["x"] - halo, 4)],
        "figures": {
            "cell_area_um2": round(cells, 1), "core_width_um": core_width, "core_height_um": core_height,
            "die_width_um": die[2], "die_height_um": die[3], "spine_um": spine, "strip_um": strip,
            "channel_width_um": channel,
            "spine_density": round(cells / (core_width * spine - 2 * ram_width * ram_height), 4),
            "utilization": round(used / (core_width * core_height), 4),
        },
    }


def bank_pin_x(master):
    """Middle of the signal pins across the bank's pin edge, in the bank's own frame."""
    spans = [(shape[1], shape[3]) for pin in master["pins"].values() if pin["use"] == "SIGNAL" for shape in pin["shapes"]]
    if not spans:
        fail("the checkpoint bank has no signal pins")
    return (min(low for low, _ in spans) + max(high for _, high in spans)) / 2


def ram_pin_band(master, prefix):
    """Lowest and highest y of the pins whose names start with prefix."""
    ys = [value for name, pin in master["pins"].items() if name.startswith(prefix) for shape in pin["shapes"]
          for value in (shape[2], shape[4])]
    if not ys:
        fail(f"the checkpoint bank has no {prefix} pins")
    return min(ys), max(ys)


def align_pin_edge(x, width, orient, pin_x, gcell):
    """Move a bank by whole sites until the router's gcell that holds its pins lies at least half off the bank."""
    facing_right = orient in ("MY", "R180")
    for steps in range(0, int(gcell / SITE_WIDTH) + 2):
        for sign in (1, -1) if steps else (1,):
            moved = round(x + sign * steps * SITE_WIDTH, 4)
            centre = moved + (width - pin_x if facing_right else pin_x)
            low = math.floor(centre / gcell) * gcell
            outside = low + gcell - (moved + width) if facing_right else moved - low
            if outside >= gcell / 2:
                return moved
    fail("no place within a gcell puts the bank pins off the bank")


def scan_ports(facts, scan):
    """Share the scan ports that reach no block among the clock domains, in port order."""
    free = sorted(port_key(port["name"])[1] for port in facts["ports"]
                  if port_key(port["name"])[0] == "scan_in" and not port["blocks"])
    fixed = sum(chain["count"] for chain in scan["chains"] if chain["count"] != "rest")
    if fixed >= len(free):
        fail(f"{len(free)} free scan ports for {fixed} fixed chains")
    chains = []
    for chain in scan["chains"]:
        count = len(free) - fixed if chain["count"] == "rest" else chain["count"]
        chains.append((chain["clock"], free[:count]))
        free = free[count:]
    return chains


def stage_settings(settings, facts):
    rows, routing, place, scan = settings["rows"], settings["routing"], settings["place"], settings["scan"]
    chains = " ".join(f"{{{clock} {{{' '.join(str(port) for port in ports)}}}}}" for clock, ports in scan_ports(facts, scan))
    straps = " ".join(f"{layer} {{-width {strap['width']} -spacing {strap['spacing']} -pitch {strap['pitch']} -offset {strap['offset']}}}"
                      for layer, strap in settings["grid"]["straps"].items())
    lines = [
        f"set tap_master {rows['tap_master']}",
        f"set tap_distance {rows['tap_distance']}",
        f"set min_row_width {rows['min_row_width']}",
        f"set macro_halo {settings['macros']['halo']}",
        f"set signal_layers {routing['signal'][0]}-{routing['signal'][1]}",
        f"set clock_layers {routing['clock'][0]}-{routing['clock'][1]}",
        f"set place_density {place['density']}",
        f"set port_buffer {{{place['port_buffer']}}}",
        f"set dont_use {{{' '.join(place['dont_use'])}}}",
        f"set scan_enable {scan['enable']}",
        f"set scan_max_flops {scan['max_flops']}",
        f"set scan_chains {{{chains}}}",
        f"set scan_strips {scan['strips']}",
        f"set straps {{{straps}}}",
    ]
    if "partition_straps" in settings["grid"]:
        lines.append(partition_straps_line(settings))
    return lines


def partition_straps_line(settings):
    """The top's straps over each partition, as a Tcl dict by layer."""
    def tcl(value):
        return f"{{{' '.join(map(str, value))}}}" if isinstance(value, list) else str(value)
    partition_straps = " ".join(f"{layer} {{{' '.join(f'{key} {tcl(value)}' for key, value in strap.items())}}}"
                                for layer, strap in settings["grid"]["partition_straps"].items())
    return f"set partition_straps {{{partition_straps}}}"


def write_tcl(plan, settings, facts, path):
    lines = [f"# Floorplan of {plan['level']}", ""]
    lines.extend(stage_settings(settings, facts))
    lines.append("")
    lines.append(f"set die_area {{{' '.join(str(v) for v in plan['die'])}}}")
    lines.append(f"set core_area {{{' '.join(str(v) for v in plan['core'])}}}")
    lines.append("")
    lines.append("set macro_places {")
    for macro in plan["macros"]:
        lines.append(f"  {{{{{macro['name']}}} {macro['x']} {macro['y']} {macro['orient']}}}")
    lines.append("}")
    lines.append("")
    lines.append("set pin_places {")
    for pin in plan["pins"]:
        lines.append(f"  {{{{{pin['name']}}} {pin['layer']} {pin['x']} {pin['y']}}}")
    lines.append("}")
    lines.append("")
    lines.append("set blockages {")
    for box in plan["blockages"]:
        lines.append(f"  {{{' '.join(str(v) for v in box)}}}")
    lines.append("}")
    lines.append("")
    lines.append("set regions {")
    for region in plan["regions"]:
        patterns = " ".join(region["instances"])
        lines.append(f"  {{{region['name']} {{{patterns}}} {{{' '.join(str(v) for v in region['box'])}}}}}")
    lines.append("}")
    if "through_rows" in plan:
        lines.append("")
        lines.append("set through_rows {")
        for box in plan["through_rows"]:
            lines.append(f"  {{{' '.join(str(v) for v in box)}}}")
        lines.append("}")
        lines.append("")
        lines.append(f"set checkpoint_words {{{' '.join(plan['words'])}}}")
        lines.append(f"set word_channel {{{' '.join(str(v) for v in plan['word_channel'])}}}")
        lines.append("")
        lines.append("set fences {")
        for fence in plan["fences"]:
            words = [fence["name"], " ".join(fence.get("instances", [])), " ".join(fence.get("cone_to", [])),
                     " ".join(fence.get("loads_of", [])), str(fence.get("cone_levels", 0)),
                     str(fence.get("density", 0)), str(fence.get("size", 0)),
                     " ".join(str(v) for v in fence["box"])]
            lines.append("  {" + " ".join(f"{{{word}}}" for word in words) + "}")
        lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan of one level from its design facts.")
    parser.add_argument("--facts")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tracks", help="the kit's make_tracks script")
    parser.add_argument("--tcl")
    parser.add_argument("--json")
    parser.add_argument("--partition-straps", help="write only the top's straps over the partitions to this Tcl file")
    arguments = parser.parse_args()
    settings = tomllib.loads(Path(arguments.settings).read_text())

    # Straps over the partitions alone, for the partition's abstract
    if arguments.partition_straps:
        if "partition_straps" not in settings.get("grid", {}):
            fail(f"no grid.partition_straps in {arguments.settings}")
        line = partition_straps_line(settings)
        Path(arguments.partition_straps).write_text(f"# Top straps over each partition, from {arguments.settings}\n\n{line}\n")
        print(f"floorplan: {line}")
        print(f"floorplan: wrote {arguments.partition_straps}")
        return

    missing = [name for name in ("facts", "tracks", "tcl", "json") if getattr(arguments, name) is None]
    if missing:
        parser.error("the plan needs " + " ".join(f"--{name}" for name in missing))
    facts = json.loads(Path(arguments.facts).read_text())
    tracks = read_tracks(arguments.tracks)
    if "partitions" in settings:
        plan = top_plan(facts, settings, tracks)
    else:
        plan = partition_plan(facts, settings, tracks)
    write_tcl(plan, settings, facts, arguments.tcl)
    Path(arguments.json).write_text(json.dumps(plan, indent=1) + "\n")
    for key, value in plan["figures"].items():
        print(f"floorplan: {key} {value}")
    print(f"floorplan: {len(plan['macros'])} macros, {len(plan['pins'])} pins, wrote {arguments.tcl}")


if __name__ == "__main__":
    main()
