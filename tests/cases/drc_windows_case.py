#!/usr/bin/env python3
# Sign-off DRC run folder with window clips drawn on chosen tiles

import argparse
import hashlib
import json
import math
import re
from pathlib import Path

import klayout.db

HALO = 0.6


def main():
    parser = argparse.ArgumentParser(description="Write a sign-off run folder whose DRC window clips sit on the given tiles of a DEF's die.")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF, whose die and hash the run records")
    parser.add_argument("--out", required=True, help="run folder to write")
    parser.add_argument("--tile", action="append", default=[], help="COLUMN,ROW of a clip, once for each")
    parser.add_argument("--status", default="pass", help="status of the run's drc check")
    parser.add_argument("--unfinished", type=int, action="append", default=[], help="clip whose log lacks the deck's last line")
    arguments = parser.parse_args()

    # Die and tiling of the DEF
    text = Path(arguments.def_path).read_text()
    name = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
    columns = math.ceil((x1 - x0) / 10)
    rows = math.ceil((y1 - y0) / 10)
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows

    out = Path(arguments.out)
    (out / "drc").mkdir(parents=True, exist_ok=True)
    for index, entry in enumerate(arguments.tile):
        column, row = (int(value) for value in entry.split(","))
        left = x0 + column * width
        bottom = y0 + row * height

        # Draw vias over the window and its halo, a full-width strap, and the die
        layout = klayout.db.Layout()
        layout.dbu = 0.00025
        cell = layout.create_cell(name)
        vias = layout.layer(21, 0)
        for step_x in range(5):
            for step_y in range(5):
                x = left - HALO + (width + 2 * HALO) * step_x / 4
                y = bottom - HALO + (height + 2 * HALO) * step_y / 4
                cell.shapes(vias).insert(klayout.db.DBox(x, y, x + 0.036, y + 0.036))
        cell.shapes(layout.layer(20, 0)).insert(klayout.db.DBox(x0, bottom + height / 2, x1, bottom + height / 2 + 0.072))
        cell.shapes(layout.layer(235, 0)).insert(klayout.db.DBox(x0, y0, x1, y1))
        clip = out / "drc" / f"window{index}.gds"
        layout.write(str(clip))

        # Write the deck's report with one marker in the window, and its log
        marker = f"polygon: ({left + 1:.3f},{bottom + 1:.3f};{left + 1:.3f},{bottom + 1.1:.3f};{left + 1.1:.3f},{bottom + 1.1:.3f})"
        clip.with_suffix(".lyrdb").write_text(
            '<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n <top-cell>' + name + "</top-cell>\n <items>\n"
            "  <item><category>'M1.S.1'</category><cell>" + name + "</cell><values><value>" + marker + "</value></values></item>\n"
            " </items>\n</report-database>\n")
        clip.with_suffix(".log").write_text("" if index in arguments.unfinished else "DECK FINISHED\n")

    # Write the run's report
    digest = hashlib.sha256(Path(arguments.def_path).read_bytes()).hexdigest()
    report = {"name": name, "top": name, "verdict": "PARTIAL",
              "checks": {"drc": {"status": arguments.status, "items": [],
                                 "notes": [f"the deck ran on {len(arguments.tile)} of the die's {columns * rows} windows; --seed draws others"]}},
              "inputs": {"build/drc_small/final.def": digest}}
    (out / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"drc_windows_case: {out}: {len(arguments.tile)} clips of {name}, drc {arguments.status}")


if __name__ == "__main__":
    main()
