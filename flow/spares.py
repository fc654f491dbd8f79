#!/usr/bin/env python3
"""Spare group plan"""

import argparse
import fnmatch
import sys
import tomllib
from pathlib import Path

import numpy as np

# Legalization and the group's own extent, taken off the reach when planning
MARGIN = 1.5
# The last few cells may lie this close to the reach
TAIL_MARGIN = 1.0
# Candidate centres: one logic cell a bin of this size
BIN = 2.0
# Clearance of a group's centre from macros and fences
CLEARANCE = 1.0
# Inset of a group's centre inside a fence that it may stand in
INSET = 2.0
# Most cell area around a group's centre, as a share of the circle
CROWD_RADIUS = 2.5
CROWD_LIMIT = 0.6
# Row places next to the logic that the groups must reach too: one every
# SAMPLE um along every SAMPLE_ROWS-th row, within EDGE um of a logic cell
SAMPLE = 2.0
SAMPLE_ROWS = 7
EDGE = 5.0
# Reach from a pin to the rows that may take a group next to it
PIN_ROW = 6.0
# Least distance between two groups' centres
SEPARATION = 5.0


def fail(message):
    print(f"spares: {message}", file=sys.stderr)
    sys.exit(1)


def read_cells(path):
    core = None
    cells, macros, fences, pins, rows = [], [], [], [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "core":
            core = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            macros.append([float(value) for value in fields[1:5]])
        elif fields[0] == "fence":
            fences.append((fields[1], [float(value) for value in fields[2:6]]))
        elif fields[0] == "row" and len(fields) == 5:
            rows.append([float(value) for value in fields[1:5]])
        elif fields[0] == "pin" and len(fields) == 4:
            pins.append((float(fields[2]), float(fields[3])))
        elif fields[0] == "cell" and len(fields) == 7:
            name, master, x, y, clock, area = fields[1:]
            cells.append((name, master, float(x), float(y), None if clock == "-" else clock, float(area)))
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if core is None or not cells:
        fail(f"{path}: no core or no cells")
    if not rows:
        fail(f"{path}: no rows")
    return core, cells, macros, fences, pins, rows


def is_logic(master):
    return not master.startswith(("FILLER", "TAPCELL", "DECAP"))


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def inside(points, boxes, clearance):
    hit = np.zeros(len(points), dtype=bool)
    for x0, y0, x1, y1 in boxes:
        hit |= ((points[:, 0] > x0 - clearance) & (points[:, 0] < x1 + clearance)
                & (points[:, 1] > y0 - clearance) & (points[:, 1] < y1 + clearance))
    return hit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    settings = tomllib.loads(Path(arguments.settings).read_text())["spares"]
    core, cells, macros, fences, pins, rows = read_cells(arguments.cells)
    logic = [cell for cell in cells if is_logic(cell[1])]
    points = np.array([[cell[2], cell[3]] for cell in logic])
    print(f"spares: {len(logic)} logic cells, {len(pins)} port pins, {len(macros)} macros, {len(fences)} fence boxes")

    # The port and clock root buffers, which later stages add, stand at the
    # pins, and repair puts buffers at the edges of the logic, so the pins
    # and the rows next to the logic must be covered as well
    samples = np.array([(x, y) for x0, y0, x1, y1 in rows for x in np.arange(x0, x1, SAMPLE)
                        for y in [(y0 + y1) / 2] if int((y - rows[0][1]) / (y1 - y0)) % SAMPLE_ROWS == 0])
    near = np.zeros(len(samples), dtype=bool)
    for start in range(0, len(samples), 2000):
        chunk = samples[start:start + 2000]
        near[start:start + 2000] = np.min(np.hypot(chunk[:, None, 0] - points[None, :, 0],
                                                    chunk[:, None, 1] - points[None, :, 1]), axis=1) <= EDGE
    targets = np.concatenate([points, np.array(pins).reshape(-1, 2), samples[near]])
    print(f"spares: {int(near.sum())} row places within {EDGE} um of the logic to cover as well")

    # Candidate centres among the logic cells, and in the rows next to each
    # pin, clear of macros, fences and the cells that the groups must not crowd
    bins = {}
    for index, (x, y) in enumerate(points):
        bins.setdefault((int(x // BIN), int(y // BIN)), (x, y))
    for x, y in pins:
        near = [(min(max(x, x0 + 2.0), x1 - 2.0), min(max(y, y0 + 1.0), y1 - 1.0)) for x0, y0, x1, y1 in rows
                if x0 - PIN_ROW <= x <= x1 + PIN_ROW and y0 - PIN_ROW <= y <= y1 + PIN_ROW]
        for spot in near:
            bins.setdefault((int(spot[0] // BIN), int(spot[1] // BIN)), spot)
    spots = np.array(sorted(bins.values()))
    # A group may stand in a fence that the settings name, and joins its cells
    open_fences = settings.get("fences", [])
    closed = [box for name, box in fences if name not in open_fences]
    keep = ~inside(spots, macros + closed, CLEARANCE) & inside(spots, rows, 0.0)
    for name, box in fences:
        if name in open_fences:
            keep &= inside(spots, [box], -INSET) | ~inside(spots, [box], CLEARANCE)
    avoid = [index for index, cell in enumerate(logic) if matches(cell[0], settings.get("avoid", []))]
    if avoid:
        avoided = points[avoid]
        distance = np.min(np.hypot(spots[:, None, 0] - avoided[None, :, 0], spots[:, None, 1] - avoided[None, :, 1]), axis=1)
        keep &= distance >= settings["avoid_distance"] + MARGIN
    centres = spots[keep]
    candidates = centres

    # Take places whose rows are already full only where no other place
    # serves, since legalization scattered a group's cells over six rows there
    areas = np.array([cell[5] for cell in logic])
    crowded = np.array([areas[np.hypot(points[:, 0] - x, points[:, 1] - y) <= CROWD_RADIUS].sum()
                        > CROWD_LIMIT * np.pi * CROWD_RADIUS ** 2 for x, y in centres])
    print(f"spares: {len(candidates)} candidate centres, {int(crowded.sum())} of them crowded, {len(avoid)} cells kept clear of")

    # Place the groups next to the logic most likely to change first, at the
    # centres of its cells split into as many clusters as groups
    chosen = []
    reasons = {}
    for entry in settings.get("priority", []):
        members = np.array([index for index, cell in enumerate(logic) if matches(cell[0], entry["cells"])])
        if len(members) == 0:
            fail(f"no cell matches {entry['cells']}")
        spots = points[members]
        order = np.argsort(spots[:, 0] + 1e-3 * spots[:, 1])
        seeds = spots[order[np.linspace(0, len(order) - 1, entry["groups"]).astype(int)]]
        for _ in range(20):
            label = np.argmin(np.hypot(spots[:, None, 0] - seeds[None, :, 0], spots[:, None, 1] - seeds[None, :, 1]), axis=1)
            seeds = np.array([spots[label == k].mean(axis=0) if (label == k).any() else seeds[k] for k in range(len(seeds))])
        for seed in seeds:
            taken = centres[chosen] if chosen else np.array([[np.inf, np.inf]])
            free = np.min(np.hypot(centres[:, 0, None] - taken[None, :, 0], centres[:, 1, None] - taken[None, :, 1]), axis=1) >= SEPARATION
            free &= ~crowded
            if not free.any():
                fail("no free candidate for a priority group")
            distance = np.where(free, np.hypot(centres[:, 0] - seed[0], centres[:, 1] - seed[1]), np.inf)
            best = int(np.argmin(distance))
            chosen.append(best)
            reasons[best] = "next to " + " ".join(entry["cells"])

    # Cover every logic cell, the uncrowded candidate that reaches most
    # uncovered cells first
    reach = settings["reach"] - MARGIN
    covers = np.hypot(centres[:, None, 0] - targets[None, :, 0], centres[:, None, 1] - targets[None, :, 1]) <= reach
    uncovered = covers.any(axis=0)
    unreachable = int(len(targets) - uncovered.sum())
    for index in chosen:
        uncovered &= ~covers[index]
    priority_count = len(chosen)
    # Cells left at the end need only lie within the looser tail reach
    tail = np.hypot(centres[:, None, 0] - targets[None, :, 0], centres[:, None, 1] - targets[None, :, 1]) <= settings["reach"] - TAIL_MARGIN
    while uncovered.any() and not tail[chosen][:, uncovered].any(axis=0).all():
        gain = (covers & uncovered[None, :]).sum(axis=1)
        best = int(np.argmax(np.where(crowded, 0, gain)))
        if gain[best] == 0 or crowded[best]:
            best = int(np.argmax(gain))
        chosen.append(best)
        reasons[best] = f"cover {int(gain[best])} cells" + (", crowded" if crowded[best] else "")
        uncovered &= ~covers[best]
    print(f"spares: {priority_count} groups next to the logic most likely to change and "
          f"{len(chosen) - priority_count} more cover the logic and the pins within {reach:.1f} um, {unreachable} beyond every candidate")

    # Give each group's flops the clock of most registers within reach
    clocks = settings.get("clocks", [])
    registers = [(x, y, clock) for _, _, x, y, clock, _ in logic if clock]
    groups = []
    for number, index in enumerate(chosen, 1):
        x, y = centres[index]
        clock = "clk"
        if clocks:
            near = [clock for rx, ry, clock in registers if np.hypot(rx - x, ry - y) <= settings["reach"]]
            if not near:
                near = [min(registers, key=lambda register: np.hypot(register[0] - x, register[1] - y))[2]]
            counts = {name: near.count(name) for name in clocks}
            clock = max(clocks, key=lambda name: counts[name])
        fence = next((name for name, box in fences if inside(np.array([[x, y]]), [box], 0.0)[0]), "-")
        groups.append((number, float(x), float(y), clock, fence, reasons[index]))

    # Write the plan
    lines = [f"{len(groups)} groups"]
    for number, x, y, clock, fence, reason in groups:
        lines.append(f"g{number:02d} {x:8.2f} {y:8.2f} {clock:8s} {fence:12s} {reason}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    masters = {cell["role"]: cell["master"] for cell in settings["cells"]}
    with open(arguments.tcl, "w") as out:
        out.write("# Spare groups, written by flow/spares.py\n")
        out.write(f"set spare_prefix {settings['prefix']}\n")
        out.write("set spare_masters {" + " ".join(f"{role} {master}" for role, master in masters.items()) + "}\n")
        out.write("set spare_tie_high {" + " ".join(settings["tie_high"]) + "}\n")
        out.write("set spare_groups {\n")
        for number, x, y, clock, fence, _ in groups:
            out.write(f"  {{{number} {x:.3f} {y:.3f} {clock} {fence}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
