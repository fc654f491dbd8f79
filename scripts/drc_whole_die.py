#!/usr/bin/env python3
# Flow DRC deck over a level's whole die

import argparse
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor, as_completed
from pathlib import Path

# The deck sets threads(8) itself and takes no variable for it. This prolog
# makes every threads() call of the DRC engine take the count given as
# $threads, so the deck file is read unchanged.
THREAD_PIN = """\
module ThreadPin
  def threads(count = nil)
    super(count ? $threads.to_i : nil)
  end
end
DRC::DRCEngine.prepend(ThreadPin)
"""

# In tiles, the deck runs flat, so that every marker has its place in the
# tile's top cell frame or in a cell placed there
FLAT_PIN = """\
module FlatPin
  def deep
    flat
  end
end
DRC::DRCEngine.prepend(FlatPin)
"""


class Failure(Exception):
    pass


def say(text):
    print(f"drc_whole_die: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stock_rules(folder, layout_hash):
    """Rule names with markers in one sign-off run whose DRC passed"""
    folder = Path(folder)
    report_path = folder / "report.json"
    violations = folder / "drc" / "violations.txt"
    if not report_path.is_file():
        raise Failure(f"no sign-off report {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{report_path} is unreadable: {error}")
    drc = (report.get("checks") or {}).get("drc")
    if not isinstance(drc, dict):
        raise Failure(f"{report_path} has no drc check")
    if drc.get("status") != "pass":
        raise Failure(f"{report_path}: drc status is {drc.get('status')}, not pass")
    if not violations.is_file():
        raise Failure(f"no marker list {violations}")

    rules = {}
    for number, line in enumerate(violations.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or not all(re.fullmatch(r"-?\d+(\.\d*)?([eE][-+]?\d+)?", word) for word in words[1:]):
            raise Failure(f"{violations}:{number} is not RULE x0 y0 x1 y1: {line.strip()}")
        rules[words[0]] = rules.get(words[0], 0) + 1
    same = layout_hash in (report.get("inputs") or {}).values()
    return rules, same


def check_layout(path, top):
    """Top cell name, die box in um and cell count of a GDS"""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no GDS {path}")
    import klayout.db
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"{path} is unreadable: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops)}), not one")
    if top and tops[0].name != top:
        raise Failure(f"{path}: top cell {tops[0].name}, not {top}")
    box = tops[0].dbbox()
    return tops[0].name, (box.left, box.bottom, box.right, box.top), layout.cells()


def stop(process):
    os.killpg(process.pid, signal.SIGTERM)
    try:
        process.wait(30)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()


def run_deck(command, log_path, timeout, progress):
    """Exit code and seconds of one KLayout run, with its output in the log"""
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        shown = start
        try:
            while process.poll() is None:
                time.sleep(1)
                now = time.monotonic()
                if now - start > timeout:
                    stop(process)
                    raise Failure(f"the deck ran over the time-out of {timeout:g} s and was stopped, log {log_path}")
                if now - shown >= progress:
                    shown = now
                    say(f"{now - start:.0f} s: {deck_step(log_path)}")

        # Stop KLayout too when this script is interrupted, since it runs in a session of its own
        except BaseException:
            if process.poll() is None:
                stop(process)
            raise
    return process.returncode, time.monotonic() - start


def deck_step(log_path):
    text = Path(log_path).read_text(errors="replace")
    steps = re.findall(r'^"(\w+)" in: \S+:(\d+)', text, re.M)
    outputs = sum(1 for name, _ in steps if name == "output")
    if not steps:
        return "deck starting"
    return f"at deck line {steps[-1][1]} ({steps[-1][0]}), {outputs} rule outputs written"


# A few outputs of the deck have a blank name, with the rule only in the
# description (M1.S.2), or lack the comma between name and description, so
# that Ruby joins both into the name ("V1.AUX.1V1.AUX.1 : V1 must be inside
# M1 and M2"). Such categories are named as the sign-off run names them.
def rule_name(name, description):
    """Rule of one category of the report"""
    if not name.strip():
        return description.partition(" : ")[0].strip() or "(no name)"
    if " : " not in name:
        return name.strip()
    label = name.partition(" : ")[0].strip()
    half = len(label) // 2
    return label[:half] if len(label) % 2 == 0 and label[:half] == label[half:] else label


def read_markers(database):
    """Top cell, rules, every marker (rule, box in um, cell) and each cell's first placement, from the deck's report"""
    top = ""
    categories = {}
    markers = []
    cells = {}
    try:
        events = ElementTree.iterparse(database, events=("start", "end"))
        _, root = next(events)
        if root.tag != "report-database":
            raise Failure(f"{database} is no report database")
        path = [root.tag]
        for event, element in events:
            if event == "start":
                path.append(element.tag)
                continue
            path.pop()
            if element.tag == "top-cell" and path == ["report-database"]:
                top = (element.text or "").strip()
            elif element.tag == "category" and path == ["report-database", "categories"]:
                name = element.findtext("name") or ""
                categories[name] = rule_name(name, element.findtext("description") or "")
                element.clear()
            elif element.tag == "cell" and path == ["report-database", "cells"]:
                name = (element.findtext("name") or "").strip()
                variant = (element.findtext("variant") or "").strip()
                reference = element.find("references/ref")
                if reference is not None:
                    cells[f"{name}:{variant}" if variant else name] = ((reference.findtext("parent") or "").strip(),
                                                                      (reference.findtext("trans") or "").strip())
                element.clear()
            elif element.tag == "item" and path == ["report-database", "items"]:
                category = (element.findtext("category") or "").strip()
                if len(category) >= 2 and category[0] == category[-1] == "'":
                    category = category[1:-1].replace("\\'", "'")
                cell = (element.findtext("cell") or "").strip()
                box = None
                for value in element.iterfind("values/value"):
                    numbers = [float(number) for number in
                               re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", (value.text or "").partition(":")[2])]
                    if len(numbers) >= 2:
                        box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                        break
                markers.append((categories.get(category, category), box, cell))
                element.clear()
    except (ElementTree.ParseError, OSError, StopIteration) as error:
        raise Failure(f"report {database} is unreadable: {type(error).__name__} {error}")
    unknown = sorted({rule for rule, _, _ in markers} - set(categories.values()))
    if unknown:
        raise Failure(f"{database} has markers of categories it does not list: {', '.join(map(repr, unknown))}")
    return top, list(dict.fromkeys(categories.values())), markers, cells


def describe(box, cell, cells, top):
    """A marker's box, and for one inside a cell, where the cell's first placement puts it"""
    text = " ".join(f"{value:.4f}" for value in box) if box else "no box"
    if not cell or cell == top:
        return text
    parent, trans = cells.get(cell, ("", ""))
    if not box or parent != top or not trans:
        return f"{text} in cell {cell}"
    import klayout.db
    placed = klayout.db.DCplxTrans.from_s(trans) * klayout.db.DBox(*box)
    return (f"{text} in cell {cell}, placed at {trans} among others: "
            f"{placed.left:.4f} {placed.bottom:.4f} {placed.right:.4f} {placed.top:.4f}")


def tile_boxes(box, size, halo):
    """Each tile's name, core and clip box in um; cores cover the die once"""
    import math
    width = box[2] - box[0]
    height = box[3] - box[1]
    columns = max(1, math.ceil(round(width / size, 6)))
    rows = max(1, math.ceil(round(height / size, 6)))
    step_x = width / columns
    step_y = height / rows
    tiles = []
    for row in range(rows):
        for column in range(columns):
            core = (box[0] + column * step_x, box[1] + row * step_y,
                    box[2] if column == columns - 1 else box[0] + (column + 1) * step_x,
                    box[3] if row == rows - 1 else box[1] + (row + 1) * step_y)
            clip = (max(box[0], core[0] - halo), max(box[1], core[1] - halo),
                    min(box[2], core[2] + halo), min(box[3], core[3] + halo))
            tiles.append((f"c{column}r{row}", core, clip, column == columns - 1, row == rows - 1))
    return tiles


def in_core(x, y, core, last_column, last_row):
    """A point lies in one tile's core only; the die's far edges belong to the last tiles"""
    inside_x = core[0] <= x < core[2] or (last_column and x == core[2])
    inside_y = core[1] <= y < core[3] or (last_row and y == core[3])
    return inside_x and inside_y


def run_tile(task):
    """Clip one tile, run the deck flat on it and keep the markers whose centre lies in its core"""
    import klayout.db
    name, core, clip, last_column, last_row = task["tile"]
    folder = Path(task["folder"])
    folder.mkdir(parents=True, exist_ok=True)
    layout = klayout.db.Layout()
    layout.read(task["gds"])
    top = layout.cell(task["top"])
    clip_index = layout.clip(top.cell_index(), klayout.db.DBox(*clip))
    clip_cell = layout.cell(clip_index)
    options = klayout.db.SaveLayoutOptions()
    options.select_cell(clip_index)
    tile_gds = folder / f"{name}.gds"
    layout.write(str(tile_gds), options)

    database = folder / f"{name}.lyrdb"
    log_path = folder / f"{name}.log"
    command = [task["klayout"], "-b", "-rm", task["thread_prolog"], "-rm", task["flat_prolog"], "-rd", "threads=1",
               "-r", task["deck"], "-rd", f"in_gds={tile_gds.resolve()}", "-rd", f"report_file={database.resolve()}"]
    code, seconds = run_deck(command, log_path, task["timeout"], float("inf"))
    tail = log_path.read_text(errors="replace").splitlines()[-20:]
    if code != 0 or not database.is_file() or not any("Writing report database" in line for line in tail):
        raise Failure(f"tile {name}: the deck did not finish (exit {code}{'' if database.is_file() else ', no report'}), log {log_path}")
    report_top, rules, markers, _ = read_markers(database)
    if report_top != clip_cell.name:
        raise Failure(f"tile {name}: {database} reports on cell {report_top or 'none'}, not {clip_cell.name}")
    if not rules:
        raise Failure(f"tile {name}: {database} lists no rule, so the deck did not run")

    # Place each marker of a cell at every placement of that cell in the tile
    placements = {clip_cell.name: [klayout.db.DCplxTrans()]}
    for cell_name in {cell for _, _, cell in markers} - set(placements):
        cell = layout.cell(cell_name)
        if cell is None:
            raise Failure(f"tile {name}: a marker lies in cell {cell_name}, which the tile does not hold")
        iterator = clip_cell.begin_instances_rec()
        iterator.targets = [cell.cell_index()]
        placements[cell_name] = [item.dtrans() * item.inst_dtrans() for item in iterator.each()
                                 if item.inst_cell().cell_index() == cell.cell_index()]
        if not placements[cell_name]:
            raise Failure(f"tile {name}: a marker lies in cell {cell_name}, which is not placed in the tile")
    kept = []
    for rule, box, cell in markers:
        if box is None:
            raise Failure(f"tile {name}: a {rule} marker has no box")
        for trans in placements[cell]:
            placed = trans * klayout.db.DBox(*box)
            if in_core(placed.center().x, placed.center().y, core, last_column, last_row):
                kept.append((rule, (placed.left, placed.bottom, placed.right, placed.top), task["top"]))
                break
    return {"tile": name, "seconds": seconds, "rules": rules, "kept": kept, "all": len(markers)}


def run_tiles(arguments, name, box, out, prologs):
    """The deck over every tile of the die, the jobs side by side; gives the rules and the markers kept"""
    tiles = tile_boxes(box, arguments.tile, arguments.halo)
    folder = out / "tiles"
    folder.mkdir(exist_ok=True)
    say(f"{len(tiles)} tiles of at most {arguments.tile:g} um with {arguments.halo:g} um of halo, {arguments.jobs} at a time, "
        "each run flat on one thread")
    tasks = [{"tile": tile, "folder": str(folder), "gds": str(Path(arguments.gds).resolve()), "top": name,
              "klayout": arguments.klayout, "deck": arguments.deck, "timeout": arguments.timeout,
              "thread_prolog": str(prologs[0].resolve()), "flat_prolog": str(prologs[1].resolve())} for tile in tiles]
    rules = None
    kept = []
    failures = []
    start = time.monotonic()
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_tile, task): task["tile"][0] for task in tasks}
        for done, future in enumerate(as_completed(futures), 1):
            tile = futures[future]
            try:
                result = future.result()
            except Failure as failure:
                failures.append(str(failure))
                say(f"tile {tile} failed ({done} of {len(tiles)}): {failure}")
                continue
            except Exception as error:
                failures.append(f"tile {tile}: crash: {type(error).__name__}: {error}")
                say(f"tile {tile} crashed ({done} of {len(tiles)}): {error}")
                continue
            if rules is None:
                rules = result["rules"]
            elif result["rules"] != rules:
                failures.append(f"tile {tile} ran other rules than the first tile")
            kept += result["kept"]
            say(f"tile {tile} done ({done} of {len(tiles)}) in {result['seconds']:.0f} s: "
                f"{len(result['kept'])} of its {result['all']} markers lie in its core, {time.monotonic() - start:.0f} s in all")
    return rules or [], kept, failures, time.monotonic() - start, len(tiles)


def main():
    parser = argparse.ArgumentParser(description="The flow's KLayout deck on a level's whole GDS, judged against the rules "
                                                 "that passing sign-off runs of the level show markers in.")
    parser.add_argument("--gds", required=True, help="the level's final GDS")
    parser.add_argument("--top", help="top cell that the GDS must have")
    parser.add_argument("--reference", action="append", required=True,
                        help="sign-off run folder with a passing drc check; the rules in its drc/violations.txt are allowed")
    parser.add_argument("--deck", default=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "drc" / "asap7.lydrc"))
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=4, help="threads of the deck")
    parser.add_argument("--timeout", type=float, default=4 * 3600, help="seconds the deck may take")
    parser.add_argument("--progress", type=float, default=60, help="seconds between progress lines")
    parser.add_argument("--show", type=int, default=5, help="boxes printed for each rule that fails")
    parser.add_argument("--tile", type=float, default=0, help="run the deck flat in tiles of at most this side in um (0: the whole die at once)")
    parser.add_argument("--halo", type=float, default=1.0, help="layout around each tile that the deck reads, in um")
    parser.add_argument("--jobs", type=int, default=4, help="tiles run at once")
    parser.add_argument("--out", required=True, help="folder for the report, log and marker list")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    summary_path = out / "summary.json"
    for stale in (summary_path, out / "violations.txt", out / "drc.lyrdb"):
        stale.unlink(missing_ok=True)
    summary = {"gds": str(arguments.gds), "deck": arguments.deck, "threads": arguments.threads,
               "references": arguments.reference, "verdict": "FAIL"}

    def fail(failures):
        summary["failures"] = failures
        summary_path.write_text(json.dumps(summary, indent=1) + "\n")
        for failure in failures:
            say(f"failure: {failure}")
        say(f"FAIL: {len(failures)} failures")
        sys.exit(1)

    # Check the layout and deck
    try:
        if not Path(arguments.deck).is_file():
            raise Failure(f"no deck {arguments.deck}")
        if arguments.threads < 1:
            raise Failure(f"--threads {arguments.threads} is below 1")
        name, box, cells = check_layout(arguments.gds, arguments.top)
        layout_hash = sha256(arguments.gds)
    except Failure as failure:
        fail([f"{failure}, so the deck was not run"])
    except Exception as error:
        fail([f"crash reading {arguments.gds}: {type(error).__name__}: {error}"])
    summary.update(top=name, die=box, sha256=layout_hash)
    say(f"{name}: die {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} um, {cells} cells, {arguments.gds}")

    # Collect the stock rules from the reference runs
    stock = {}
    failures = []
    for folder in arguments.reference:
        try:
            rules, same = stock_rules(folder, layout_hash)
        except Failure as failure:
            failures.append(str(failure))
            continue
        say(f"{folder}: drc pass, {sum(rules.values())} markers in {len(rules)} rules"
            + ("" if same else "; the run read another GDS than this one"))
        for rule in rules:
            stock.setdefault(rule, folder)
    if failures:
        fail([f"{failure}, so the deck was not run" for failure in failures])
    summary["stock"] = sorted(stock)
    say(f"stock rules: {', '.join(sorted(stock)) or 'none'}")

    # Run the deck on the whole GDS, or flat in tiles
    prolog = out / "thread_pin.rb"
    prolog.write_text(THREAD_PIN)
    if arguments.tile > 0:
        if arguments.halo < 0 or arguments.jobs < 1:
            fail([f"--halo {arguments.halo:g} or --jobs {arguments.jobs} is out of range, so the deck was not run"])
        flat_prolog = out / "flat_pin.rb"
        flat_prolog.write_text(FLAT_PIN)
        rules, markers, failures, seconds, tiles = run_tiles(arguments, name, box, out, (prolog, flat_prolog))
        cells = {}
        summary.update(seconds=round(seconds, 1), tile=arguments.tile, halo=arguments.halo, tiles=tiles)
        if failures:
            fail(failures)
        if not rules:
            fail(["no tile listed a rule, so the deck did not run"])
        say(f"{tiles} tiles ran in {seconds:.0f} s")
    else:
        database = out / "drc.lyrdb"
        log_path = out / "drc.log"
        command = [arguments.klayout, "-b", "-rm", str(prolog.resolve()), "-rd", f"threads={arguments.threads}", "-r", arguments.deck,
                   "-rd", f"in_gds={Path(arguments.gds).resolve()}", "-rd", f"report_file={database.resolve()}"]
        (out / "drc.cmd").write_text(" ".join(command) + "\n")
        say(f"running {' '.join(command)}")
        try:
            code, seconds = run_deck(command, log_path, arguments.timeout, arguments.progress)
        except Failure as failure:
            fail([str(failure)])
        except OSError as error:
            fail([f"KLayout could not start: {error}"])
        summary["seconds"] = round(seconds, 1)
        say(f"deck exit {code} after {seconds:.0f} s")

        # Check that the deck ran to the end
        tail = log_path.read_text(errors="replace").splitlines()[-20:]
        if code != 0 or not database.is_file() or not any("Writing report database" in line for line in tail):
            for line in tail[-8:]:
                say(f"  log: {line}")
            fail([f"the deck did not finish (exit {code}{'' if database.is_file() else ', no report'}), log {log_path}"])
        try:
            report_top, rules, markers, cells = read_markers(database)
        except Failure as failure:
            fail([str(failure)])
        if report_top != name:
            fail([f"{database} reports on cell {report_top or 'none'}, not {name}"])
        if not rules:
            fail([f"{database} lists no rule, so the deck did not run"])
    counts = {}
    boxes = {}
    for rule, box, cell in markers:
        counts[rule] = counts.get(rule, 0) + 1
        boxes.setdefault(rule, [])
        if len(boxes[rule]) < arguments.show:
            boxes[rule].append((box, cell))

    # Write the marker list as the sign-off run does, a cell's own frame noted after its box
    with open(out / "violations.txt", "w") as listing:
        for rule, box, cell in markers:
            place = " ".join(f"{value:g}" for value in box) if box else "-"
            listing.write(f"{rule} {place}{'' if cell == name else ' ' + cell}\n")

    # Judge each rule's markers
    counting = ("a marker counts once, at the first of its cell's placements that lies in a tile's core" if arguments.tile > 0
                else "a marker inside a cell counts once, not once a placement")
    say(f"{len(rules)} rules ran, {sum(counts.values())} markers in {len(counts)} rules ({counting})")
    failures = []
    for rule in rules:
        if rule not in counts:
            continue
        kind = "stock" if rule in stock else "FAIL"
        say(f"  {rule:<24} {counts[rule]:>8}  {kind}")
        if rule not in stock:
            shown = "; ".join(describe(box, cell, cells, name) for box, cell in boxes[rule])
            failures.append(f"{rule}: {counts[rule]} markers, outside the stock rules; first at {shown}")
    for rule in sorted(set(stock) - set(counts)):
        say(f"  {rule:<24} {0:>8}  stock")

    # Write the counts
    summary["rules_run"] = len(rules)
    summary["counts"] = {rule: counts[rule] for rule in rules if rule in counts}
    summary["outside_stock"] = {rule: counts[rule] for rule in rules if rule in counts and rule not in stock}
    if failures:
        fail(failures)
    summary["verdict"] = "PASS"
    summary["failures"] = []
    summary_path.write_text(json.dumps(summary, indent=1) + "\n")
    say(f"wrote {summary_path}")
    say(f"PASS {name}: {sum(counts.values())} markers, all in {len(counts)} stock rules, after {seconds:.0f} s")


if __name__ == "__main__":
    main()
