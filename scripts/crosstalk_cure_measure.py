#!/usr/bin/env python3
# Crosstalk on chosen nets

import argparse
import csv
import sys
from argparse import Namespace
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import crosstalk  # noqa: E402
import macro_derates  # noqa: E402


def say(text):
    print(f"crosstalk_cure_measure: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run the crosstalk sessions with a given list of top nets as the measured "
                                                 "group, and write each net's crosstalk delay and the flat figures.")
    parser.add_argument("--nets", required=True, help="file of chosen nets, the name first on each line")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--partition-spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--partition-pins", action="append", required=True)
    parser.add_argument("--session", action="append", required=True, help="MODE=SDC@CORNER")
    parser.add_argument("--partition-sdc", action="append", required=True,
                        help="MODE=SDC of the partition, whose macro derates each session of the mode adds to the top's")
    parser.add_argument("--lib", action="append", required=True, help="CORNER=Liberty file, cells first")
    parser.add_argument("--timer", required=True, help="timer command with {script}")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--paths", type=int, default=2000)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    corners = crosstalk.pairs(arguments.lib, "--lib")
    settings = Namespace(netlist=arguments.netlist, top=arguments.top, partition=arguments.partition,
                         top_spefs=crosstalk.spef_by_corner(arguments.top_spef, corners, "top SPEF"),
                         partition_spefs=crosstalk.spef_by_corner(arguments.partition_spef, corners, "partition SPEF"),
                         partition_pins=arguments.partition_pins, settings=arguments.settings, paths=arguments.paths,
                         timer=arguments.timer, timeout=arguments.timeout,
                         script=str(Path(__file__).with_name("crosstalk.tcl")))

    # Write the chosen nets as one group for the sessions
    names = [line.split()[0] for line in open(arguments.nets) if line.strip()]
    with open(out / "nets.txt", "w") as listing:
        for name in names:
            listing.write(f"cured {name}\n")
    say(f"{len(names)} nets from {arguments.nets}")

    # Each session adds the partition's macro derates of its mode that its
    # top SDC lacks, as the crosstalk measurement does
    partition_modes = crosstalk.pairs(arguments.partition_sdc, "--partition-sdc")
    if any(len(files) != 1 for files in partition_modes.values()):
        sys.exit("crosstalk_cure_measure: give each mode one partition SDC")
    jobs = []
    for entry in arguments.session:
        mode, _, rest = entry.partition("=")
        sdc, _, corner = rest.partition("@")
        if corner not in corners:
            sys.exit(f"crosstalk_cure_measure: no libraries of the corner {corner}")
        if mode not in partition_modes:
            sys.exit(f"crosstalk_cure_measure: no partition SDC of the mode {mode}")
        try:
            derates = macro_derates.partition_derates(partition_modes[mode][0], sdc)
        except ValueError as error:
            say(f"FAIL: {error}")
            sys.exit(1)
        for derate in derates:
            say(f"{mode}_{corner}: {derate['cell']} derated {derate['early']:.2f} early and {derate['late']:.2f} late "
                f"from {partition_modes[mode][0]}")
        jobs.append((Namespace(**vars(settings), derates={mode: derates}), mode, sdc, corner, corners[corner]))

    # Run the sessions
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(pool.map(lambda job: crosstalk.session(*job, out), jobs))

    # Read each session, and fail on any that did not finish
    failures = []
    rows = []
    for name, result in results.items():
        if "error" in result:
            failures.append(f"{name}: {result['error']}")
            continue
        found = result["found"]
        if result["code"] != 0 or not found["done"]:
            failures.append(f"{name}: the timer exited with {result['code']} before the end, log {result['log']}")
            continue
        failures.extend(result["derate_failures"])
        if result["derates"]:
            say(f"{name}: {result['derates']}")
        for group, net in found["missing"]:
            failures.append(f"{name}: net {net} is not in the netlists")
        states = {(state, side): (float(worst), int(count)) for state, side, worst, _, count in found["state"]}
        for side in ("max", "min"):
            say(f"{name} {side}: plain {states[('plain', side)][0]:+.2f} ps, with crosstalk {states[('coupled', side)][0]:+.2f} ps "
                f"on {states[('coupled', side)][1]} ends, uncoupled {states[('uncoupled', side)][0]:+.2f} ps")
        measured = 0
        late = []
        early = []
        for group, net, driver, late_ps, early_ps, setup_before, setup_after, hold_before, hold_after in found["net"]:
            if group != "cured":
                continue
            measured += 1
            late.append(float(late_ps))
            early.append(float(early_ps))
            rows.append([name, net, driver, late_ps, early_ps, setup_before, setup_after, hold_before, hold_after])
        if measured != len(names):
            failures.append(f"{name}: {measured} of {len(names)} chosen nets measured")
        if late:
            say(f"{name}: {measured} nets, late worst {max(late):+.2f} mean {sum(late) / len(late):+.2f} ps, "
                f"early worst {min(early):+.2f} mean {sum(early) / len(early):+.2f} ps")
    with open(out / "cured_nets.csv", "w", newline="") as sheet:
        writer = csv.writer(sheet)
        writer.writerow(["session", "net", "driver", "late_ps", "early_ps", "setup_without", "setup_with",
                         "hold_without", "hold_with"])
        writer.writerows(rows)

    if failures:
        for failure in failures:
            say(f"failure: {failure}")
        say(f"FAIL: {len(failures)} failures")
        sys.exit(1)
    say(f"MEASURED: {len(names)} nets in {len(results)} sessions, {out / 'cured_nets.csv'}")


if __name__ == "__main__":
    main()
