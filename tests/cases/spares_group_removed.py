#!/usr/bin/env python3
# Spare check on a layout with one group removed

import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import spares  # noqa: E402


def say(text):
    print(f"spares_group_removed: {text}", flush=True)


def run_check(def_file, extra, json_file):
    command = [sys.executable, str(ROOT / "scripts" / "spares.py"), "--def", str(def_file), *extra, "--json", str(json_file)]
    say(" ".join(command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    return result


def sole_cover(def_file, check_arguments):
    # Count, for each complete group, the logic cells that no other complete group reaches
    masters, sites = spares.read_lef(check_arguments.lef)
    _, settings = spares.read_settings(check_arguments.settings, masters)
    design = spares.read_layout(def_file, masters, sites)
    groups = spares.find_groups(design, settings)
    names = {name for members in groups.values() for role in members.values() for name in role}
    _, logic = spares.classify(design, masters, names)
    centres = {}
    for label, members in groups.items():
        centre, problems = spares.judge_group(design, settings, members)
        if not problems:
            centres[label] = centre
    alone = {label: [] for label in centres}
    cells = design["cells"]
    for name in logic:
        point = (cells[name]["x"], cells[name]["y"])
        near = [label for label, centre in centres.items() if math.dist(point, centre) <= settings["reach"] + 1e-6]
        if len(near) == 1:
            alone[near[0]].append(name)
    return groups, alone


def remove_group(text, members):
    # Drop the group's components, their pins from the nets, and the nets left empty
    removed = set(members)
    component = re.compile(r"^\s*-\s+(\S+).*?;\s*$", re.S | re.M)

    def rewrite(section, keep):
        found = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.S | re.M)
        if not found:
            raise SystemExit(f"spares_group_removed: no {section} section")
        kept = [record for record in (keep(match) for match in component.finditer(found.group(2))) if record]
        body = f"{section} {len(kept)} ;\n" + "\n".join(kept) + "\n"
        return found.start(), found.start(2) + len(found.group(2)), body

    def keep_component(match):
        return None if match.group(1) in removed else match.group(0).strip("\n")

    def keep_net(match):
        record = match.group(0).strip("\n")
        pins = spares.connections(record)
        if not any(inst in removed for inst, _ in pins):
            return record
        if all(inst in removed for inst, _ in pins):
            return None
        head = re.split(r"\s\+\s(?![^(]*\))", record, maxsplit=1)[0]
        tail = record[len(head):]
        for inst in removed:
            head = re.sub(rf"\s*\(\s*{re.escape(inst)}\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\)", "", head)
        return head + tail

    start, end, body = rewrite("COMPONENTS", keep_component)
    text = text[:start] + body + text[end:]
    start, end, body = rewrite("NETS", keep_net)
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Remove one spare group from a routed DEF and see the spare check fail on reach.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="folder for the DEF without the group")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's other arguments, after --")
    arguments = parser.parse_args()
    extra = [word for word in arguments.check if word != "--"]
    check_arguments = spares.parser().parse_args(["--def", arguments.def_file, *extra])
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # The check must pass on the untouched layout
    untouched = run_check(arguments.def_file, extra, out / "untouched.json")
    if untouched.returncode != 0:
        say("FAIL, the check does not pass on the untouched layout, so the case cannot show what it catches")
        sys.exit(1)

    # Pick the group whose removal leaves the most logic cells beyond reach
    groups, alone = sole_cover(arguments.def_file, check_arguments)
    label = max(alone, key=lambda group: len(alone[group]), default=None)
    if label is None or not alone[label]:
        say(f"FAIL, no single group's removal leaves a logic cell beyond reach: each of the {len(alone)} complete groups "
            "shares every cell it reaches with another group, so this layout cannot show the reach item failing")
        sys.exit(1)
    members = [name for role in groups[label].values() for name in role]
    say(f"removing {label} ({len(members)} cells), the only group within reach of {len(alone[label])} logic cells, "
        f"such as {', '.join(spares.unescape(name) for name in alone[label][:3])}")
    cut = out / f"{Path(arguments.def_file).stem}_{label}_removed.def"
    cut.write_text(remove_group(Path(arguments.def_file).read_text(), members))
    say(f"wrote {cut}")

    # The check must fail on reach, and still find the other groups complete and tied
    result = run_check(cut, extra, out / "removed.json")
    lines = result.stdout.splitlines()
    reach = next((line for line in lines if line.startswith("FAIL reach:")), None)
    beyond = re.search(r"(\d+) beyond", reach) if reach else None
    clean = any(line.startswith("PASS complete groups:") for line in lines) and any(line.startswith("PASS ties:") for line in lines)
    others = [line.split(":")[0] for line in lines if line.startswith("FAIL ") and not line.startswith("FAIL reach:")]
    caught = result.returncode == 1 and beyond is not None and int(beyond.group(1)) == len(alone[label]) and clean
    if others:
        say(f"the check also failed on: {', '.join(others)}")
    say(f"{'PASS' if caught else 'FAIL'}, the check {'failed on reach' if caught else 'did not fail as expected'} "
        f"with {label} removed, {len(alone[label])} cells expected beyond reach")
    sys.exit(0 if caught else 1)


if __name__ == "__main__":
    main()
