#!/usr/bin/env python3
# Small GDS and sign-off run folder for the whole-die DRC

import argparse
import json
from pathlib import Path

import klayout.db

# Layer numbers of the kit's layer map
M2 = (20, 0)
M3 = (30, 0)
M4 = (40, 0)


def main():
    parser = argparse.ArgumentParser(description="Write a 2 x 2 um GDS with chosen DRC faults, and a sign-off run folder.")
    parser.add_argument("--gds", help="GDS to write")
    parser.add_argument("--fault", action="append", default=[], choices=["m2-width", "m3-space", "m2-width-in-cell"])
    parser.add_argument("--run", help="sign-off run folder to write")
    parser.add_argument("--stock", action="append", default=[], help="rule that the run's violations.txt lists")
    parser.add_argument("--status", default="pass", help="status of the run's drc check")
    arguments = parser.parse_args()

    if arguments.gds:
        layout = klayout.db.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell("drc_small")
        wire = layout.create_cell("drc_wire")

        # Draw legal wires on M2, M3 and M4, some through a subcell
        wire.shapes(layout.layer(*M2)).insert(klayout.db.DBox(0, 0, 1.6, 0.036))
        top.insert(klayout.db.DCellInstArray(wire.cell_index(), klayout.db.DTrans(0.2, 0.2)))
        top.insert(klayout.db.DCellInstArray(wire.cell_index(), klayout.db.DTrans(0.2, 0.4)))
        top.shapes(layout.layer(*M3)).insert(klayout.db.DBox(0.2, 0.8, 0.236, 1.8))
        top.shapes(layout.layer(*M4)).insert(klayout.db.DBox(0.1, 1.9, 1.9, 1.948))

        # Add the faults
        if "m2-width" in arguments.fault:
            top.shapes(layout.layer(*M2)).insert(klayout.db.DBox(0.2, 0.6, 1.8, 0.61))
        if "m2-width-in-cell" in arguments.fault:
            wire.shapes(layout.layer(*M2)).insert(klayout.db.DBox(0, 0.1, 0.5, 0.11))
        if "m3-space" in arguments.fault:
            top.shapes(layout.layer(*M3)).insert(klayout.db.DBox(1.0, 0.8, 1.036, 1.8))
            top.shapes(layout.layer(*M3)).insert(klayout.db.DBox(1.046, 0.8, 1.082, 1.8))
        layout.write(arguments.gds)

    if arguments.run:
        run = Path(arguments.run)
        (run / "drc").mkdir(parents=True, exist_ok=True)
        (run / "drc" / "violations.txt").write_text("".join(f"{rule} 0.1 0.1 0.2 0.2\n" for rule in arguments.stock))
        report = {"name": "drc_small", "top": "drc_small", "verdict": "PASS",
                  "checks": {"drc": {"status": arguments.status, "items": [], "notes": []}}, "inputs": {}}
        (run / "report.json").write_text(json.dumps(report, indent=1) + "\n")


if __name__ == "__main__":
    main()
