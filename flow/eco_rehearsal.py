# Rehearsal change from the spare candidates

import argparse
import collections
import sys

GATES = ["nand2", "nor2", "aoi22", "inv0"]
REQUIRED = ["nand2", "nor2", "inv0"]
FLOPS = ["ff0", "ff1"]

# Cells named by the router's repairs may be named otherwise in the next
# layout run, while synthesis names stay
REPAIR_NAMES = ("rebuffer", "hold", "load_slew", "split", "remap", "port_buffer", "clk", "axi_clk", "wire", "max_length")


def main():
    parser = argparse.ArgumentParser(description="Write a change that moves three or four gates and a register onto spares of the same function.")
    parser.add_argument("--candidates", required=True, help="list of flow/eco_candidates.tcl")
    parser.add_argument("--level", required=True)
    parser.add_argument("--setup-ps", type=float, required=True, help="least setup slack through a moved cell, worst corner")
    parser.add_argument("--hold-ps", type=float, required=True, help="least hold slack through a moved gate")
    parser.add_argument("--flop-hold-ps", type=float, required=True, help="least hold slack at a moved register's D and QN")
    parser.add_argument("--max-loads", type=int, default=4)
    parser.add_argument("--max-distance", type=float, default=6.0, help="um from the cell to its spare")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the candidates that meet the bounds
    with open(args.candidates) as file:
        lines = file.read().split("\n")
    header = lines[0].split()
    fitting = []
    for line in lines[1:]:
        if not line.strip():
            continue
        row = dict(zip(header, line.split()))
        if len(row) != len(header):
            sys.exit(f"eco_rehearsal: unreadable line in {args.candidates}: {line}")
        flop = row["role"] in FLOPS
        if row["role"] not in GATES and not flop:
            continue
        if row["cell"].startswith(REPAIR_NAMES) or int(row["loads"]) > args.max_loads:
            continue
        if float(row["distance_um"]) > args.max_distance or float(row["setup_ps"]) < args.setup_ps:
            continue
        if float(row["hold_ps"]) < (args.flop_hold_ps if flop else args.hold_ps):
            continue
        if flop and row["same_leaf"] != "1":
            continue
        fitting.append(row)
    print(f"eco_rehearsal: {len(fitting)} candidates meet the bounds")

    # Take the group that has a candidate for each required gate, then the
    # most gates, then the least distance in sum
    nearest = collections.defaultdict(dict)
    for row in fitting:
        if row["role"] in GATES:
            best = nearest[row["group"]].get(row["role"])
            if best is None or float(row["distance_um"]) < float(best["distance_um"]):
                nearest[row["group"]][row["role"]] = row
    complete = {group: picks for group, picks in nearest.items() if all(role in picks for role in REQUIRED)}
    if not complete:
        partial = sorted(nearest.items(), key=lambda item: -len(item[1]))[:3]
        sys.exit("eco_rehearsal: no spare group has a candidate for each of " + " ".join(REQUIRED) + "; best: "
                 + "; ".join(f"group {group}: {' '.join(sorted(picks))}" for group, picks in partial))
    group = min(complete, key=lambda name: (-len(complete[name]), sum(float(row["distance_um"]) for row in complete[name].values()), name))
    gates = [complete[group][role] for role in GATES if role in complete[group]]

    # Take the nearest register on a spare flop's clock leaf, in that group if it has one
    flops = [row for row in fitting if row["role"] in FLOPS]
    if not flops:
        sys.exit("eco_rehearsal: no register meets the bounds on a spare flop's clock leaf")
    register = min(flops, key=lambda row: (row["group"] != group, float(row["distance_um"])))

    # Write the change
    with open(args.out, "w") as out:
        out.write(f"# {args.level} rehearsal change\n\n")
        out.write(f"# Gates beside spare group {group}, each onto the group's spare of its function\n")
        for row in gates:
            out.write(f"move {row['cell']} {row['spare']}\n")
        out.write(f"\n# Register, onto the spare flop of group {register['group']} on its own clock leaf\n")
        out.write(f"move {register['cell']} {register['spare']}\n")
    for row in gates + [register]:
        print(f"eco_rehearsal: {row['cell']} ({row['master']}) onto {row['spare']}, {row['distance_um']} um, "
              f"setup {row['setup_ps']} ps, hold {row['hold_ps']} ps, {row['loads']} loads")
    print(f"eco_rehearsal: wrote {args.out}")


if __name__ == "__main__":
    main()
