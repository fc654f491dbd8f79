#!/usr/bin/env python3
"""Fails on an endpoint that every mode leaves unconstrained"""

import sys
from pathlib import Path


def main(paths):
    if len(paths) < 1:
        print("common_endpoints: FAIL, no endpoint lists given")
        return 1
    common = None
    for path in paths:
        file = Path(path)
        if not file.is_file():
            print(f"common_endpoints: FAIL, {path} is missing")
            return 1
        pins = {line.strip() for line in file.read_text().splitlines() if line.strip()}
        print(f"common_endpoints: {path}: {len(pins)} unconstrained endpoints")
        common = pins if common is None else common & pins
    for pin in sorted(common)[:20]:
        print(f"FAIL endpoint: {pin} is unconstrained in every mode")
    if common:
        print(f"common_endpoints: FAIL, {len(common)} endpoints unconstrained in every mode")
        return 1
    print("common_endpoints: PASS, every endpoint is constrained in some mode")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
