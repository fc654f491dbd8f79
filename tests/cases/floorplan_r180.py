#!/usr/bin/env python3
# Floorplan check on a macro turned R180

import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Turn one register file macro of a placed DEF R180 and see the floorplan check fail on it.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="folder for the turned DEF")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's other arguments, after --")
    arguments = parser.parse_args()
    extra = [word for word in arguments.check if word != "--"]

    # Turn the first register file macro from its planned orientation to R180 (S in DEF)
    text = Path(arguments.def_file).read_text()
    pattern = re.compile(r"^(\s*- (\S+) fakeregfile_128x64 \+ \w+ \( -?\d+ -?\d+ \) )(\w+)( ;)$", re.M)
    found = pattern.search(text)
    if not found:
        sys.exit("floorplan_r180: no placed fakeregfile_128x64 in the DEF")
    macro = found.group(2)
    print(f"floorplan_r180: turning {macro} from {found.group(3)} to S (R180)")
    turned = Path(arguments.out) / "floorplan_r180.def"
    turned.parent.mkdir(parents=True, exist_ok=True)
    turned.write_text(text[:found.start(3)] + "S" + text[found.end(3):])

    # The check must fail on the orientation of that macro, and on nothing else
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", str(turned), *extra],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    caught = (result.returncode == 1 and len(failed) == 1
              and failed[0].startswith("FAIL macro orientation") and macro in failed[0])
    print(f"floorplan_r180: {'PASS' if caught else 'FAIL'}, the check {'failed on' if caught else 'missed'} the turned macro")
    sys.exit(0 if caught else 1)


if __name__ == "__main__":
    main()
