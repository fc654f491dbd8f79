#!/usr/bin/env python3
# Flat timing check on parasitics with one routed net taken out

import argparse
import re
import subprocess
import sys
from pathlib import Path


# The SPEF without the named net, or else without the first net that has
# resistors and a cell driver and stays inside its level. A net that reaches a
# port keeps the other level's parasitics, so its driver is only partly
# unannotated.
def cut(text, wanted):
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*D_NET")], re.M))
    for found in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
        name = names.get(found.group(1), found.group(1))
        section = found.group(0)
        inside = re.search(r"^\*I \S+ O", section, re.M) and not re.search(r"^\*P ", section, re.M)
        if name == wanted or (wanted is None and inside and "\n*RES" in section):
            return name, text[:found.start()] + text[found.end():]
    return None, text


def main():
    parser = argparse.ArgumentParser(description="Take one routed net out of a copy of a SPEF and see the flat timing check fail on it.")
    parser.add_argument("--spef", required=True, help="the SPEF to cut, as the check's command names it")
    parser.add_argument("--net", help="the net to take out, by default the first with resistors")
    parser.add_argument("--out", required=True, help="folder for the cut SPEF")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's whole command, after --")
    arguments = parser.parse_args()
    command = [word for word in arguments.check if word != "--"]
    if not any(arguments.spef in word for word in command):
        sys.exit(f"flat_spef_cut: the check's command does not name {arguments.spef}")

    # Write the copy without the net
    net, text = cut(Path(arguments.spef).read_text(), arguments.net)
    if net is None:
        sys.exit(f"flat_spef_cut: no net to take out of {arguments.spef}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    copy = out / f"{Path(arguments.spef).stem}_cut.spef"
    copy.write_text(text)
    print(f"flat_spef_cut: took the *D_NET of {net} out of {arguments.spef} into {copy}", flush=True)

    # Run the check, which must fail and name the net as routed
    command = [word.replace(arguments.spef, str(copy)) for word in command]
    print(f"flat_spef_cut: running {' '.join(command)}", flush=True)
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(run.stdout, end="", flush=True)
    plain = net.replace("\\", "")
    named = re.compile(rf"failure: driver without parasitics: \S+ net (\S+/)?{re.escape(plain)}: .* routed with \d+ wire statements")
    lines = run.stdout.replace("\\", "").splitlines()
    if run.returncode == 1 and lines and "FAIL" in lines[-1] and any(named.search(line) for line in lines):
        print(f"flat_spef_cut: PASS, the check failed on the parasitics without {net} and named it")
        return
    print(f"flat_spef_cut: FAIL, the check exited with {run.returncode} and did not name {net} as routed without parasitics")
    sys.exit(1)


if __name__ == "__main__":
    main()
