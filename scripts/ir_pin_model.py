#!/usr/bin/env python3
# Top IR drop on another abstract of a hardened block

import argparse
import hashlib
import json
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

from ir_feed import ir_drops


def say(text):
    print(f"ir_pin_model: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def swap_lef(text, macro, lef):
    """The configuration's text with the lef line of one [[macro]] table replaced."""
    lines = text.splitlines(keepends=True)
    headers = [index for index, line in enumerate(lines) if line.lstrip().startswith("[")]
    swapped = 0
    for begin, end in zip(headers, headers[1:] + [len(lines)]):
        if lines[begin].strip() != "[[macro]]":
            continue
        table = lines[begin:end]
        if not any(re.match(rf'\s*name\s*=\s*"{re.escape(macro)}"\s*$', line) for line in table):
            continue
        for index in range(begin, end):
            if re.match(r"\s*lef\s*=", lines[index]):
                lines[index] = f'lef = "{lef}"\n'
                swapped += 1
    return "".join(lines), swapped


def named(text, name):
    """The configuration's text with its top-level name set, ahead of the first table."""
    lines = text.splitlines(keepends=True)
    first_table = next((index for index, line in enumerate(lines) if line.lstrip().startswith("[")), len(lines))
    top = [line for line in lines[:first_table] if not re.match(r"\s*name\s*=", line)]
    return "".join(top + [f'name = "{name}"\n'] + lines[first_table:])


def block_power(macro, gds, out):
    """The block's power in mW, and the runs of it that the trial's sign-off run can take it from."""
    # The sign-off command takes a hardened block's power from a run of it on
    # the same layout, under build/signoff or beside its own output folder,
    # and counts the block at 0 mW when it finds none
    digest = hashlib.sha256(Path(gds).read_bytes()).hexdigest()
    places = {found.resolve() for found in [*Path(out).resolve().parent.glob("*/report.json"),
                                            *Path("build/signoff").resolve().glob("*/report.json")]}
    powers = {}
    for path in sorted(places):
        try:
            run = json.loads(path.read_text())
        except (OSError, json.JSONDecodeError):
            continue
        if run.get("top") == macro and digest in run.get("inputs", {}).values() and "power_mw" in run.get("figures", {}):
            powers[path] = run["figures"]["power_mw"]
    if not powers:
        fail(f"no sign-off run of {macro} on {gds} under build/signoff or beside {out}, "
             f"so the trial would count {macro} at 0 mW")
    if len(set(powers.values())) > 1:
        fail(f"the runs of {macro} state different power: " + ", ".join(f"{path} {mw:.3f} mW" for path, mw in powers.items()))
    return next(iter(powers.values())), list(powers)


def main():
    parser = argparse.ArgumentParser(description="Run the top's IR check on another abstract of a hardened block.")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--macro", required=True, help="the hardened block whose LEF is swapped")
    parser.add_argument("--lef", required=True, help="the other abstract")
    parser.add_argument("--name", required=True, help="name of the trial configuration")
    parser.add_argument("--nets", default="VDD,VSS", help="nets whose drop must be reported")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True, help="folder for the configuration and the run's log")
    parser.add_argument("--out", required=True, help="the sign-off run's folder")
    arguments = parser.parse_args()

    # Copy the whole configuration with the block's LEF swapped. An included
    # file cannot override a key of another, so a file that includes the
    # configuration cannot swap it.
    if not Path(arguments.lef).is_file():
        fail(f"no abstract {arguments.lef}")
    source = Path(arguments.config).read_text()
    text, swapped = swap_lef(source, arguments.macro, arguments.lef)
    if swapped != 1:
        fail(f"{swapped} lef lines of macro {arguments.macro} in {arguments.config}, not one")
    text = named(text, arguments.name)
    original = tomllib.loads(source)
    trial = tomllib.loads(text)
    macros = [macro for macro in trial.get("macro", []) if macro.get("name") == arguments.macro]
    old_lef = next(macro["lef"] for macro in original["macro"] if macro.get("name") == arguments.macro)
    macros[0]["lef"] = old_lef
    trial["name"] = original.get("name")
    if original.get("name") is None:
        del trial["name"]
    if trial != original:
        fail("the copy differs from the configuration in more than the name and the block's LEF")
    block = next(macro for macro in original["macro"] if macro.get("name") == arguments.macro)
    if "gds" not in block or not Path(block["gds"]).is_file():
        fail(f"no layout of {arguments.macro} to match its own run against")
    power, runs = block_power(arguments.macro, block["gds"], arguments.out)
    say(f"{arguments.macro}: {power:.3f} mW a copy, as its own runs state: {' '.join(map(str, runs))}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    config = work / f"{arguments.name}.toml"
    config.write_text(f"# Generated by scripts/ir_pin_model.py: {arguments.config} with {arguments.macro}'s "
                      f"abstract {arguments.lef}\n" + text)
    say(f"{arguments.macro}: {old_lef} swapped for {arguments.lef} in {config}")

    # Run the IR check alone
    command = [*shlex.split(arguments.signoff), "run", str(config), "-j", str(arguments.jobs), "--only", "ir",
               "--out", arguments.out]
    say(" ".join(command))
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = work / f"{arguments.name}.log"
    log.write_text(run.stdout)
    report = Path(arguments.out) / "report.json"
    if not report.is_file():
        fail(f"no report from the sign-off command (exit {run.returncode}), log {log}")
    try:
        drops = ir_drops(report)
    except (json.JSONDecodeError, AttributeError) as error:
        fail(f"unreadable report {report}: {error}")

    # Print each net's drop
    nets = [net for net in arguments.nets.split(",") if net]
    for net in nets:
        if net in drops:
            say(f"{net} {drops[net][1]}")
    missing = [net for net in nets if net not in drops]
    if missing:
        fail(f"no drop of {', '.join(missing)} in {report}")
    say(f"drops with {arguments.lef}: " + ", ".join(f"{net} {drops[net][0]:.3f}%" for net in nets))


if __name__ == "__main__":
    main()
