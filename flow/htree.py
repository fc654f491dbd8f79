#!/usr/bin/env python3
# Clock H-tree of the top

import argparse
import json
import math
import sys
import tomllib
from pathlib import Path

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054


def fail(message):
    sys.exit(f"htree: {message}")


def snap(value, step, offset=0.0):
    return round(offset + math.floor((value - offset) / step + 1e-6) * step, 4)


def cell_width(lefs, master):
    for path in lefs:
        inside = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1])
    fail(f"no size for {master}")


def partition_pin(partition, master, pin_name):
    """Middle of a partition pin's outer side on the die, for R0 and MX placements."""
    shapes = master["pins"].get(pin_name, {}).get("shapes")
    if not shapes:
        fail(f"{partition['master']} has no pin {pin_name}")
    layer, x0, y0, x1, y1 = shapes[0]
    x = partition["x"] + (x0 + x1) / 2
    if partition["orient"] == "R0":
        y = partition["y"] + y0
    elif partition["orient"] == "MX":
        y = partition["y"] + partition["height"] - y0
    else:
        fail(f"{partition['name']} is placed {partition['orient']}")
    return round(x, 4), round(y, 4), layer


def plan_tree(plan, facts, settings, lefs):
    clock = settings["clock"]
    core = plan["core"]
    spine_low, spine_high = plan["spine"]
    partition_master = facts["block_masters"][settings["partitions"]["master"]]
    partitions = [macro for macro in plan["macros"] if macro["master"] == settings["partitions"]["master"]]
    if len(partitions) != 4:
        fail(f"found {len(partitions)} partitions")
    ports = {pin["name"]: pin for pin in plan["pins"]}
    port = ports.get(clock["port"])
    if port is None or port["edge"] != "bottom":
        fail(f"the clock port {clock['port']} is not on the bottom edge")

    def at(master, x, y):
        """Lower left corner of a cell centred on x in the row that starts at y."""
        width = cell_width(lefs, master)
        return [snap(x - width / 2, SITE_WIDTH, core[0]), snap(y, ROW_HEIGHT, core[1])]

    # Taps at the partitions' clock pins, each buffered in the spine row that
    # touches the partition's inner edge, tap_offset further out from the
    # spine centre than its pin
    taps = []
    for partition in sorted(partitions, key=lambda macro: macro["name"]):
        x, y, layer = partition_pin(partition, partition_master, clock["partition_pin"])
        if not (math.isclose(y, spine_low, abs_tol=0.01) or math.isclose(y, spine_high, abs_tol=0.01)):
            fail(f"{partition['name']}/{clock['partition_pin']} at y {y} is not on the spine")
        taps.append({"name": partition["name"], "pin": f"{partition['name']}/{clock['partition_pin']}", "x": x, "y": y})
    xs = sorted({tap["x"] for tap in taps})
    if len(xs) != 2:
        fail(f"the taps stand on {len(xs)} columns, not two")
    root_x = (xs[0] + xs[1]) / 2
    root_y = snap((spine_low + spine_high) / 2, ROW_HEIGHT, core[1])
    for tap in taps:
        row = spine_low if tap["y"] < root_y else spine_high - ROW_HEIGHT
        tap["buffer_x"] = round(tap["x"] + math.copysign(clock["tap_offset"], tap["x"] - root_x), 4)
        tap["buffer"] = at(clock["tap_cell"], tap["buffer_x"], row)

    # Root at the spine centre, between the taps
    arms = [abs(tap["buffer_x"] - root_x) + abs(tap["y"] - root_y) for tap in taps]
    bar_west = min(tap["buffer_x"] for tap in taps)

    # The spine tap on the H's bar, at the west end, so that its wire from the
    # root is the bar's arm
    spine_tap = at(clock["spine_tap_cell"], bar_west, root_y)

    # Port buffer in the bottom strip above the port
    port_buffer = at(clock["port_buffer_cell"], port["x"], core[1])

    tree = {
        "port": port["name"], "port_xy": [port["x"], port["y"]], "port_buffer": port_buffer,
        "root": at(clock["root_cell"], root_x, root_y), "root_xy": [round(root_x, 4), root_y],
        "taps": taps, "spine_tap": spine_tap,
        "trunk_um": round(abs(root_y - core[1]) + abs(root_x - port["x"]), 2),
        "arm_um": [round(arm, 2) for arm in arms],
        "spine_arm_um": round(abs(root_x - bar_west), 2),
    }

    # The follower clock takes the same cells and wires as the spine's branch,
    # each one row above its own: port buffer, trunk, root, arm and tap
    follower = clock.get("follower")
    if follower:
        follower_port = ports.get(follower["port"])
        if follower_port is None or follower_port["edge"] != "bottom":
            fail(f"the follower port {follower['port']} is not on the bottom edge")
        tree["follower"] = {
            "port": follower_port["name"], "port_xy": [follower_port["x"], follower_port["y"]],
            "port_buffer": at(clock["port_buffer_cell"], follower_port["x"], core[1] + ROW_HEIGHT),
            "root": at(clock["root_cell"], root_x, root_y + ROW_HEIGHT),
            "tap": at(clock["spine_tap_cell"], bar_west, root_y + ROW_HEIGHT),
            "trunk_um": round(abs(root_y - core[1]) + abs(root_x - follower_port["x"]), 2),
            "arm_um": round(abs(root_x - bar_west), 2),
        }
    return tree


def write_tcl(tree, clock, path):
    names = clock["names"]
    lines = [f"# Clock H-tree of {tree['port']}", ""]
    lines.append(f"set htree_port {tree['port']}")
    lines.append(f"set htree_spine_tap_net {names['spine_tap']}")
    lines.append(f"set htree_partition_pins {{{' '.join(tap['pin'] for tap in tree['taps'])}}}")
    cells = [names["port_buffer"], names["root"], names["spine_tap"]] + [f"{names['tap']}_{tap['name']}" for tap in tree["taps"]]
    wide = [names["trunk"], names["bar"]]
    follower = tree.get("follower")
    if follower:
        own = clock["follower"]["names"]
        cells += [own["port_buffer"], own["root"], own["tap"]]
        wide += [own["trunk"], own["arm"]]
        lines.append(f"set htree_follower_port {follower['port']}")
        lines.append(f"set htree_follower_tap_net {own['tap']}")
    lines.append(f"set htree_cells {{{' '.join(cells)}}}")
    lines.append(f"set htree_wide_nets {{{' '.join(wide)}}}")
    Path(path).with_name("htree_names.tcl").write_text("\n".join(lines) + "\n")
    lines.append("")

    lines.append("# Take every load off the port net")
    lines.append(f"set htree_loads [get_pins -of_objects [get_nets {tree['port']}] -filter \"direction == input\"]")
    lines.append("foreach pin $htree_loads {")
    lines.append(f"  disconnect_pin {tree['port']} $pin")
    lines.append("}")
    lines.append("")

    def buffer(name, cell, place, net_in, net_out):
        lines.append(f"make_instance {name} {cell}")
        lines.append(f"place_inst -name {name} -location {{{place[0]} {place[1]}}}")
        lines.append(f"connect_pin {net_in} {name}/A")
        lines.append(f"connect_pin {net_out} {name}/Y")

    lines.append("# Buffer the port in the bottom strip, and drive the trunk")
    lines.append(f"make_net {names['trunk']}")
    buffer(names["port_buffer"], clock["port_buffer_cell"], tree["port_buffer"], tree["port"], names["trunk"])
    lines.append("")
    lines.append("# Drive the H from the root at the spine centre")
    lines.append(f"make_net {names['bar']}")
    buffer(names["root"], clock["root_cell"], tree["root"], names["trunk"], names["bar"])
    lines.append("")
    lines.append("# Buffer each partition tap beside its clock pin")
    for tap in tree["taps"]:
        net = f"{names['tap']}_{tap['name']}"
        lines.append(f"make_net {net}")
        buffer(net, clock["tap_cell"], tap["buffer"], names["bar"], net)
        lines.append(f"connect_pin {net} {tap['pin']}")
    lines.append("")
    lines.append("# Buffer the spine tap on the bar and give it every other load")
    lines.append(f"make_net {names['spine_tap']}")
    buffer(names["spine_tap"], clock["spine_tap_cell"], tree["spine_tap"], names["bar"], names["spine_tap"])
    lines.append("foreach pin $htree_loads {")
    lines.append("  if {[get_full_name $pin] ni $htree_partition_pins} {")
    lines.append(f"    connect_pin {names['spine_tap']} $pin")
    lines.append("  }")
    lines.append("}")
    lines.append("")
    if follower:
        own = clock["follower"]["names"]
        port = follower["port"]
        lines.append(f"# Take every load off the {port} port net and drive it on the same cells as the spine's branch")
        lines.append(f"set follower_loads [get_pins -of_objects [get_nets {port}] -filter \"direction == input\"]")
        lines.append("foreach pin $follower_loads {")
        lines.append(f"  disconnect_pin {port} $pin")
        lines.append("}")
        for net in (own["trunk"], own["arm"], own["tap"]):
            lines.append(f"make_net {net}")
        buffer(own["port_buffer"], clock["port_buffer_cell"], follower["port_buffer"], port, own["trunk"])
        buffer(own["root"], clock["root_cell"], follower["root"], own["trunk"], own["arm"])
        buffer(own["tap"], clock["spine_tap_cell"], follower["tap"], own["arm"], own["tap"])
        lines.append("foreach pin $follower_loads {")
        lines.append(f"  connect_pin {own['tap']} $pin")
        lines.append("}")
        lines.append("")
    lines.append("# Route the trunk and the H wide, on the two top layers")
    ndr = clock["ndr"]
    lines.append(f"create_ndr -name {ndr['name']} -width *{ndr['width']} -spacing *{ndr['spacing']}")
    lines.append("foreach net $htree_wide_nets {")
    lines.append(f"  assign_ndr -ndr {ndr['name']} -net $net")
    lines.append("}")
    lines.append(f"set_net_routing -layers {clock['layers']} $htree_wide_nets")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the router commands of the clock H-tree from the floorplan.")
    parser.add_argument("--plan", required=True, help="the floorplan's JSON")
    parser.add_argument("--facts", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEFs")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    plan = json.loads(Path(arguments.plan).read_text())
    facts = json.loads(Path(arguments.facts).read_text())
    settings = tomllib.loads(Path(arguments.settings).read_text())
    if "clock" not in settings:
        fail(f"{arguments.settings} has no [clock] table")
    tree = plan_tree(plan, facts, settings, arguments.lef)
    write_tcl(tree, settings["clock"], arguments.tcl)
    Path(arguments.json).write_text(json.dumps(tree, indent=1) + "\n")
    print(f"htree: root at {tree['root_xy'][0]} {tree['root_xy'][1]}, trunk {tree['trunk_um']} um")
    for tap, arm in zip(tree["taps"], tree["arm_um"]):
        print(f"htree: tap {tap['pin']} at {tap['x']} {tap['y']}, {arm} um from the root")
    print(f"htree: spine tap {tree['spine_arm_um']} um from the root, wrote {arguments.tcl} and its names")
    if "follower" in tree:
        follower = tree["follower"]
        print(f"htree: {follower['port']} follows on a trunk of {follower['trunk_um']} um and an arm of {follower['arm_um']} um")


if __name__ == "__main__":
    main()
