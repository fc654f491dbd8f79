#!/usr/bin/env python3
"""Design JSON field reader"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_field.py DESIGN.json KEY[.KEY..]")
    value = json.load(open(sys.argv[1]))
    for key in sys.argv[2].split("."):
        if not isinstance(value, dict) or key not in value:
            sys.exit(f"design_field: {sys.argv[1]} has no {sys.argv[2]}")
        value = value[key]

    # Print a list as words, for make
    if isinstance(value, list):
        print(" ".join(str(item) for item in value))
    elif isinstance(value, dict):
        sys.exit(f"design_field: {sys.argv[2]} in {sys.argv[1]} is a table")
    else:
        print(value)


if __name__ == "__main__":
    main()
