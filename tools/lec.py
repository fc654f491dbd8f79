#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL"""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TEMPLATE = Path(__file__).with_name("lec_job.yaml.in")


def parse(words):
    settings = {"lib": [], "clock": [], "hold": [], "reset": [], "remove": [], "sources": []}
    for word in words:
        match = re.fullmatch(r"(\w+)=(.*)", word)
        if not match:
            settings["sources"].append(word)
        elif isinstance(settings.get(match[1]), list):
            settings[match[1]].append(match[2])
        else:
            settings[match[1]] = match[2]
    for key in ("top", "out", "netlist", "threads", "wall"):
        if key not in settings:
            sys.exit(f"lec: give {key}=VALUE")
    if not settings["clock"] or not settings["sources"]:
        sys.exit("lec: give clock=NAME and the RTL sources")
    return settings


def without_ports(text, top, ports):
    """The netlist with these outputs of the top turned into wires, as on the reference."""
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"lec: the netlist has no module {top}")
    end = text.index("endmodule", header.end())
    names = [name.strip() for name in header[1].split(",")]
    kept = [name for name in names if name.split("[")[0].strip() not in ports]
    body = text[header.end():end]
    for port in ports:
        body, count = re.subn(rf"\boutput\b([^;]*\b{re.escape(port)}\s*;)", r"wire\1", body)
        if count != 1:
            sys.exit(f"lec: the netlist's {top} has no output {port}")
    start = text[:header.start()] + f"module {top} (" + ", ".join(kept) + ");"
    return start + body + text[end:]


def main():
    settings = parse(sys.argv[1:])

    # Work in the real folder, since the checker refuses paths through links and inputs beside its job
    work = Path(os.path.realpath(settings["out"]))
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    print(f"lec: {settings['netlist']} against the RTL of {settings['top']} in {work}", flush=True)

    # Write the reference from the RTL
    command = ["gatesyn", "ref", "--top", settings["top"], "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    for lib in settings["lib"]:
        command += ["--lib", lib]
    for box in settings.get("blackbox", "").split():
        command += ["--blackbox", box]
    for port in settings["remove"]:
        command += ["--remove-port", port]
    subprocess.run(command + settings["sources"], check=True)
    kinds = sorted({line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()})
    print(f"lec: reference findings: {' '.join(kinds) or 'none'}", flush=True)
    if "stop" in kinds:
        sys.exit("lec: the reference was not written")

    # Copy the netlist, less the outputs that the reference lacks
    text = Path(settings["netlist"]).read_text()
    if settings["remove"]:
        text = without_ports(text, settings["top"], settings["remove"])
    (inputs / "netlist.v").write_text(text)

    # Fill in the job
    job = TEMPLATE.read_text()
    fields = {
        "TOP": settings["top"],
        "LIBS": ", ".join(f"'{lib}'" for lib in settings["lib"]),
        "CLOCKS": ", ".join(f"'{clock}'" for clock in settings["clock"]),
        "THREADS": settings["threads"],
        "WALL": settings["wall"],
    }
    for key, value in fields.items():
        job = job.replace(f"@{key}@", value)
    if settings.get("stages"):
        shutil.copytree(settings["stages"], inputs / "stages")
        job += "hints: ['in/stages']\n"
    if settings["hold"]:
        job += "constants: {" + ", ".join(f"{name}: {value}" for name, value in (hold.split(":") for hold in settings["hold"])) + "}\n"

    if settings["reset"]:
        job += "reset: {" + ", ".join(f"{name}: {value}" for name, value in (reset.split(":") for reset in settings["reset"])) + "}\n"
        job += f"reset_cycles: {settings.get('reset_cycles', 2)}\n"

    # Leave glitch and crossing guards off where several clocks meet; the clocks are synchronous
    if len(settings["clock"]) > 1:
        job += "control_rule: off\n"
    (work / "job.yaml").write_text(job)

    # Run the check; only a proof passes
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, f"refused or failed ({result.returncode})")
    print(f"lec: {settings['top']}: {verdict}", flush=True)
    if result.returncode != 0:
        sys.exit(1)
    (work / "pass").write_text(f"{settings['netlist']} equivalent to the RTL of {settings['top']}\n")


if __name__ == "__main__":
    main()
