#!/usr/bin/env python3
"""Content stamp for make stages"""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Rewrite STAMP only when the content of its inputs changes.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files whose content the stage reads")
    parser.add_argument("--text", action="append", default=[], help="settings that the stage reads, such as tool versions")
    args = parser.parse_intermixed_args()

    # Hash names and contents, so a renamed or reordered input counts too
    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    missing = []
    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            missing.append(name)
            continue
        digest.update(b"file\0" + name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    if missing:
        sys.exit(f"stamp: missing inputs for {args.stamp}: {' '.join(missing)}")

    # Keep the old file and its date when nothing changed
    stamp = pathlib.Path(args.stamp)
    line = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == line:
        print(f"stamp: {args.stamp} unchanged")
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    print(f"stamp: {args.stamp} updated")


if __name__ == "__main__":
    main()
