"""Partition macro derates for sessions that read the top's constraints over both levels"""

import re
from pathlib import Path

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)"
                    r"(?:\s+\[get_lib_cells\s+\*/(\S+)\])?\s*(?:#.*)?$")
LINE = re.compile(r"macro_derate (\S+) early (\S+) late (\S+) instances (\d+) arc (\S+) (\S+) "
                  r"early_ps (\S+) (\S+) late_ps (\S+) (\S+)$")
TOLERANCE = 0.002


# Cell-delay derates of an SDC: the whole design's, and each library cell's
def sdc_derates(path):
    whole = {"early": 1.0, "late": 1.0}
    cells = {}
    for line in Path(path).read_text().splitlines():
        match = DERATE.match(line)
        if not match:
            if line.lstrip().startswith("set_timing_derate") and "-cell_delay" in line:
                raise ValueError(f"{path}: cell derate not understood: {line.strip()}")
            continue
        side, value, cell = match.groups()
        if cell:
            cells.setdefault(cell, {})[side] = float(value)
        else:
            whole[side] = float(value)
    for cell, sides in cells.items():
        if set(sides) != {"early", "late"}:
            raise ValueError(f"{path}: {cell} has no {' or '.join({'early', 'late'} - set(sides))} derate")
    return whole, cells


# The partition's macro derates that the top's SDC lacks, each with the
# ratio that it should make to one instance's delay in the flat session
def partition_derates(partition_sdc, top_sdc):
    _, cells = sdc_derates(partition_sdc)
    whole, top_cells = sdc_derates(top_sdc)
    if not cells:
        raise ValueError(f"{partition_sdc} derates no macro")
    derates = []
    for cell, sides in sorted(cells.items()):
        if cell in top_cells:
            continue
        derates.append({"cell": cell, "early": sides["early"], "late": sides["late"],
                        "ratio_early": sides["early"] / whole["early"], "ratio_late": sides["late"] / whole["late"]})
    return derates


def environment(derates):
    return " ".join(f"{entry['cell']} {entry['early']:.4g} {entry['late']:.4g}" for entry in derates)


# Failures of a session log against the derates it had to apply
def failures(text, derates, name):
    found = {}
    for line in text.splitlines():
        match = LINE.search(line)
        if match:
            found[match.group(1)] = match.groups()
    problems = []
    for entry in derates:
        cell = entry["cell"]
        if cell not in found:
            problems.append(f"{name}: no derate of {cell} was applied")
            continue
        _, early, late, instances, _, _, early_before, early_after, late_before, late_after = found[cell]
        if int(instances) == 0:
            problems.append(f"{name}: no instance of {cell} was derated")
            continue
        for side, before, after in (("early", early_before, early_after), ("late", late_before, late_after)):
            before, after = float(before), float(after)
            wanted = entry[f"ratio_{side}"]
            ratio = after / before if before > 0 else float("nan")
            if not abs(ratio - wanted) <= TOLERANCE:
                problems.append(f"{name}: {cell} {side} delay went from {before:.2f} to {after:.2f} ps, "
                                f"a ratio of {ratio:.4f} where the derate gives {wanted:.4f}")
    return problems


# One line for the report
def summary(text):
    lines = []
    for line in text.splitlines():
        match = LINE.search(line)
        if match:
            cell, early, late, instances = match.groups()[:4]
            lines.append(f"{cell} x{instances} derated {early}/{late}")
    return ", ".join(lines)
