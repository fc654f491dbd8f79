#!/usr/bin/env python3
# Scan shift check on a netlist with one chain link cut

import argparse
import re
import subprocess
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Disconnect the scan input of one flop inside a chain and see the scan shift check fail.")
    parser.add_argument("--netlist", required=True, help="the netlist to cut, the first that the check reads")
    parser.add_argument("--out", required=True, help="folder for the cut netlist and the check's work")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's other arguments, after --")
    arguments = parser.parse_args()
    extra = [word for word in arguments.check if word != "--"]

    # Disconnect SI of the first scan flop that another flop's output feeds,
    # not a port or a tie cell, as a spare flop's SI is
    text = Path(arguments.netlist).read_text()
    for found in SCAN_FLOP.finditer(text):
        link = re.search(r"\.SI\(\s*(\\\S+\s|[^\s()]+)\s*\)", found.group(3))
        if link and not link.group(1).strip().startswith(arguments.scan_in) \
                and re.search(r"\.QN\(\s*" + re.escape(link.group(1).strip()) + r"\s*\)", text):
            break
    else:
        sys.exit(f"scan_cut: no scan flop inside a chain in {arguments.netlist}")
    flop = found.group(2)
    start = found.start(3) + link.start()
    end = found.start(3) + link.end()
    print(f"scan_cut: disconnecting SI of {flop} from {link.group(1).strip()}", flush=True)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cut = out / f"{Path(arguments.netlist).stem}_cut.v"
    cut.write_text(text[:start] + ".SI()" + text[end:])

    # Run the check, which must fail and name the cut
    command = [sys.executable, str(Path(__file__).resolve().parents[2] / "scripts" / "scan_shift.py"),
               "--netlist", str(cut), "--out", str(out / "check")] + extra
    print(f"scan_cut: running {' '.join(command)}", flush=True)
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(run.stdout, end="", flush=True)
    lines = run.stdout.splitlines()
    named = any("is cut after" in line and "FAIL trace" in line for line in lines)
    shifted = any(re.search(r"scan_shift_tb: chain \d+: \d+ flops, [1-9]\d* bits wrong", line) for line in lines)
    if run.returncode == 1 and lines and "FAIL" in lines[-1] and named and shifted:
        print("scan_cut: PASS, the check failed on the cut chain, in the trace and in the simulation")
        return
    print(f"scan_cut: FAIL, the check exited with {run.returncode}, named the cut: {named}, saw wrong bits: {shifted}")
    sys.exit(1)


if __name__ == "__main__":
    main()
