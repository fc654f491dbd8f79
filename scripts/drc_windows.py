#!/usr/bin/env python3
# DRC windows covered by several sign-off runs

import argparse
import hashlib
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

# Keep each reader to one thread, since --jobs sets the parallelism
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")


class Failure(Exception):
    pass


def say(text):
    print(f"drc_windows: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def die_box(path):
    """Design name and die box (x0, y0, x1, y1) in um, from a DEF or a GDS or OASIS file"""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no layout {path}")
    if path.suffix.lower() == ".def":
        text = path.read_text()
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        area = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
        if not design or not units or not area:
            raise Failure(f"{path} has no DESIGN, UNITS or DIEAREA")
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
        scale = float(units.group(1))
        xs = [x / scale for x, _ in points]
        ys = [y / scale for _, y in points]
        return design.group(1), (min(xs), min(ys), max(xs), max(ys))
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells, not one")
    box = tops[0].dbbox()
    return tops[0].name, (box.left, box.bottom, box.right, box.top)


def tiling(box, size):
    """Columns and rows of windows no larger than size, spread evenly over the die"""
    width = box[2] - box[0]
    height = box[3] - box[1]
    columns = max(1, math.ceil(round(width / size, 6)))
    rows = max(1, math.ceil(round(height / size, 6)))
    return columns, rows, width / columns, height / rows


# The run's files do not name a clip's window. A clip holds the shapes of its
# window and of a halo of about 0.6 um, with some cells and wires kept whole
# beyond it, so the window is taken as the tile that meets the most shapes
# once grown by the margin.
def locate(clip, name, box, columns, rows, margin):
    """Tile (column, row) of one window clip, with its shape counts"""
    import klayout.db
    import numpy

    layout = klayout.db.Layout()
    layout.read(str(clip))
    tops = list(layout.top_cells())
    if len(tops) != 1 or tops[0].name != name:
        raise Failure(f"{clip}: top cells {', '.join(cell.name for cell in tops) or 'none'}, not {name}")

    # Collect every shape's box in um
    edges = []
    for index in layout.layer_indexes():
        shapes = tops[0].begin_shapes_rec(index)
        while not shapes.at_end():
            found = shapes.shape().bbox().transformed(shapes.trans())
            edges.append((found.left, found.bottom, found.right, found.top))
            shapes.next()
    if not edges:
        raise Failure(f"{clip} holds no shape")
    edges = numpy.array(edges, dtype=float) * layout.dbu

    # Count the shapes that meet each tile grown by the margin
    width = (box[2] - box[0]) / columns
    height = (box[3] - box[1]) / rows
    xs = box[0] + width * numpy.arange(columns + 1)
    ys = box[1] + height * numpy.arange(rows + 1)
    across = (edges[:, [0]] <= xs[1:] + margin) & (edges[:, [2]] >= xs[:-1] - margin)
    up = (edges[:, [1]] <= ys[1:] + margin) & (edges[:, [3]] >= ys[:-1] - margin)
    counts = across.astype(numpy.float64).T @ up.astype(numpy.float64)
    ranked = sorted(((int(round(counts[column, row])), column, row) for column in range(columns) for row in range(rows)),
                    reverse=True)
    best, column, row = ranked[0]
    second = ranked[1][0] if len(ranked) > 1 else 0

    # Fail on a tie, since the window is then unknown
    if best == second:
        raise Failure(f"{clip}: {best} of {len(edges)} shapes meet two tiles alike, so its window is unknown")
    return {"clip": Path(clip).name, "column": column, "row": row, "shapes": len(edges), "inside": best, "runner_up": second}


def markers(database):
    """Every marker's box (x0, y0, x1, y1) in um in one report database"""
    try:
        root = ElementTree.parse(database).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{database} is unreadable: {error}")
    if root.tag != "report-database":
        raise Failure(f"{database} is no report database")
    boxes = []
    for value in root.iter("value"):
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", (value.text or "").partition(":")[2])]
        if len(numbers) >= 2:
            boxes.append((min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
    return boxes


def place(clip, name, box, columns, rows, margin):
    """Tile of one clip, after its log and report show that the deck ran to the end"""
    log = clip.with_suffix(".log")
    database = clip.with_suffix(".lyrdb")
    if not log.is_file() or "DECK FINISHED" not in log.read_text(errors="replace"):
        raise Failure(f"{log} is missing or the deck did not finish")
    if not database.is_file():
        raise Failure(f"no report {database}")
    window = locate(clip, name, box, columns, rows, margin)

    # Check the placing against the deck's own markers
    width = (box[2] - box[0]) / columns
    height = (box[3] - box[1]) / rows
    x0 = box[0] + window["column"] * width
    y0 = box[1] + window["row"] * height
    found = markers(database)
    window["markers"] = len(found)
    window["farthest"] = max([max(x0 - left, y0 - bottom, right - x0 - width, top - y0 - height, 0.0)
                              for left, bottom, right, top in found] or [0.0])
    if window["farthest"] > min(width, height) / 2:
        raise Failure(f"{database}: a marker lies {window['farthest']:.3f} um outside c{window['column']}r{window['row']}, "
                      "so the clip was placed on the wrong tile")
    return window


def read_run(folder, layout_hash, name, box, columns, rows, margin, pool):
    """Windows of one run, after its report shows a passing DRC on this layout"""
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Failure(f"no report {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{report_path} is unreadable: {error}")

    # Check the DRC status and the layout that the run read
    drc = (report.get("checks") or {}).get("drc")
    if not isinstance(drc, dict):
        raise Failure(f"{report_path} has no drc check")
    if drc.get("status") != "pass":
        raise Failure(f"{report_path}: drc status is {drc.get('status')}, not pass")
    if layout_hash not in (report.get("inputs") or {}).values():
        raise Failure(f"{report_path}: the run read another layout than the one given")

    # Compare the window counts that the run states, where it does
    stated = None
    for note in drc.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            stated = (int(found.group(1)), int(found.group(2)))
    if stated and stated[1] != columns * rows:
        raise Failure(f"{report_path} counts {stated[1]} windows on the die, the tiling {columns * rows}")

    clips = sorted((folder / "drc").glob("window*.gds"), key=lambda clip: int(re.sub(r"\D", "", clip.stem) or -1))
    if not clips:
        raise Failure(f"no window clips in {folder / 'drc'}")
    if stated and stated[0] != len(clips):
        raise Failure(f"{report_path} states {stated[0]} windows checked, {folder / 'drc'} holds {len(clips)} clips")
    jobs = [pool.submit(place, clip, name, box, columns, rows, margin) for clip in clips]
    windows = [job.result() for job in jobs]
    tiles = [(window["column"], window["row"]) for window in windows]
    if len(set(tiles)) != len(tiles):
        raise Failure(f"{folder}: two clips fall on one tile, so the tiling does not fit this run")
    return windows


def describe(tile, box, width, height):
    column, row = tile
    x0 = box[0] + column * width
    y0 = box[1] + row * height
    return f"c{column}r{row} ({x0:.3f} {y0:.3f} {x0 + width:.3f} {y0 + height:.3f})"


def main():
    parser = argparse.ArgumentParser(description="Windows that the sign-off DRC of several runs checked on one level's die.")
    parser.add_argument("--layout", required=True, help="the level's DEF or GDS, which gives its die and must be what the runs read")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of the level")
    parser.add_argument("--window", type=float, default=10.0, help="largest window side in um")
    parser.add_argument("--margin", type=float, default=1.0, help="reach of a clip beyond its window in um")
    parser.add_argument("--jobs", type=int, default=4, help="clips read at once")
    parser.add_argument("--list", action="store_true", help="print the tile of every clip")
    parser.add_argument("--json", help="write each run's windows to this file")
    arguments = parser.parse_args()

    failures = []
    try:
        name, box = die_box(arguments.layout)
        layout_hash = sha256(arguments.layout)
    except Failure as failure:
        say(f"FAIL: {failure}, so no window could be placed")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL: crash reading {arguments.layout}: {type(error).__name__}: {error}")
        sys.exit(1)
    columns, rows, width, height = tiling(box, arguments.window)
    total = columns * rows
    say(f"{name}: die {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} um, {columns} x {rows} = {total} windows "
        f"of {width:.4f} x {height:.4f} um")

    # Place each run's clips on the tiling
    covered = {}
    found = {}
    with ProcessPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for folder in arguments.runs:
            say(f"{folder}: reading")
            try:
                windows = read_run(folder, layout_hash, name, box, columns, rows, arguments.margin, pool)
            except Failure as failure:
                failures.append(str(failure))
                say(f"FAIL: {failure}")
                continue
            except Exception as error:
                failures.append(f"{folder}: crash: {type(error).__name__}: {error}")
                say(f"{folder}: FAIL: crash: {type(error).__name__}: {error}")
                continue
            tiles = {(window["column"], window["row"]) for window in windows}
            fresh = tiles - covered.keys()
            for tile in tiles:
                covered.setdefault(tile, folder)
            found[folder] = windows
            lead = min(window["inside"] - window["runner_up"] for window in windows)
            farthest = max(window["farthest"] for window in windows)
            say(f"{folder}: drc pass, {len(tiles)} windows, {len(fresh)} new, {len(tiles) - len(fresh)} seen before; "
                f"union {len(covered)} of {total}")
            say(f"{folder}: each clip's tile leads the next by {lead} shapes or more, "
                f"and its markers lie within {farthest:.3f} um of it")
            if arguments.list:
                for window in windows:
                    say(f"  {window['clip']}: {describe((window['column'], window['row']), box, width, height)}, "
                        f"{window['inside']} of {window['shapes']} shapes (next tile {window['runner_up']}), "
                        f"{window['markers']} markers within {window['farthest']:.3f} um")

    # Count the union against the whole die
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
    if arguments.json:
        Path(arguments.json).write_text(json.dumps({
            "design": name, "die": box, "columns": columns, "rows": rows,
            "runs": {folder: [[window["column"], window["row"]] for window in windows] for folder, windows in found.items()},
            "missing": missing,
        }, indent=1) + "\n")
        say(f"wrote {arguments.json}")
    say(f"union: {len(covered)} of {total} windows checked by {len(found)} of {len(arguments.runs)} runs")
    for tile in missing:
        say(f"  not covered: {describe(tile, box, width, height)}")
    if missing:
        failures.append(f"{len(missing)} of {total} windows not covered")
    if failures:
        for failure in failures:
            say(f"failure: {failure}")
        say(f"FAIL {name}: {len(failures)} failures")
        sys.exit(1)
    say(f"PASS {name}: every one of {total} windows checked")


if __name__ == "__main__":
    main()
