#!/usr/bin/env python3
"""Check that release 1.3's design file is design.json with the patched sources.

Every entry of the ECO's design file must equal design.json's, except that
each patched file (and the model) is taken from the patched-source folder
and the bench has its own runs.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="release 1.2's design file, design.json")
    parser.add_argument("eco", help="release 1.3's design file")
    parser.add_argument("--src", required=True, help="folder of the patched sources, build/eco_src")
    parser.add_argument("patched", nargs="+", help="the project paths of the patched files")
    args = parser.parse_args()

    base = json.load(open(args.base))
    eco = json.load(open(args.eco))

    def moved(names):
        return [f"{args.src}/{name}" if name in args.patched else name for name in names]

    want = dict(base, files=moved(base["files"]), model=moved([base["model"]])[0])
    want["bench"] = dict(base["bench"], files=moved(base["bench"]["files"]), plusargs=eco.get("bench", {}).get("plusargs"))
    wrong = sorted(key for key in set(want) | set(eco) if want.get(key) != eco.get(key))
    named = {name for value in (eco.get("files", []), eco.get("bench", {}).get("files", []), [eco.get("model")]) for name in value}
    missing = [f"{args.src}/{name}" for name in args.patched if f"{args.src}/{name}" not in named]
    if wrong or missing:
        sys.exit(f"design_check: {args.eco} differs from {args.base} in: {' '.join(wrong)}"
                 + f"; it does not name {' '.join(missing)}" * bool(missing))
    print(f"design_check: {args.eco} is {args.base} with {len(args.patched)} patched files from {args.src}")


if __name__ == "__main__":
    main()
