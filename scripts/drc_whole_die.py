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

    # Run the deck on the whole GDS
    database = out / "drc.lyrdb"
    log_path = out / "drc.log"
    prolog = out / "thread_pin.rb"
    prolog.write_text(THREAD_PIN)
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
    say(f"{len(rules)} rules ran, {sum(counts.values())} markers in {len(counts)} rules "
        "(a marker inside a cell counts once, not once a placement)")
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
