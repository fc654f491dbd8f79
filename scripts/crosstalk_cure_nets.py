#!/usr/bin/env python3
# Nets for a crosstalk cure

import argparse
import re
import sys
from pathlib import Path

FAILING = re.compile(r"^crosstalk: failing (setup|hold) (\S+) with (\S+) without")
CAUSE = re.compile(r"^crosstalk: cause (setup|hold) (\S+) net (\S+) driver (\S+) (launch|capture) (\S+) group (\S+)$")


def say(text):
    print(f"crosstalk_cure_nets: {text}", flush=True)


# Failing ends of one check and the crosstalk stages on each
def read_session(log, check):
    ends = {}
    causes = {}
    with open(log) as lines:
        for line in lines:
            line = " ".join(line.split())
            match = FAILING.match(line)
            if match and match[1] == check:
                ends[match[2]] = float(match[3])
                continue
            match = CAUSE.match(line)
            if match and match[1] == check:
                causes.setdefault(match[2], []).append((match[3], float(match[6])))
    return ends, causes


# Top nets on the given ends with their worst crosstalk, partition nets left out
def top_nets(ends, causes, prefix):
    found = {}
    for end in ends:
        for net, harm in causes.get(end, []):
            if net.startswith(prefix):
                continue
            found[net] = max(found.get(net, 0.0), harm)
    return found


def main():
    parser = argparse.ArgumentParser(description="Pick the top nets with the most crosstalk on the failing paths of a crosstalk run.")
    parser.add_argument("--run", required=True, help="folder of a crosstalk run")
    parser.add_argument("--setup-session", default="func_SS")
    parser.add_argument("--hold-session", default="func_FF")
    parser.add_argument("--setup-ends", type=int, default=100, help="worst failing setup ends searched")
    parser.add_argument("--setup-nets", type=int, default=140, help="nets taken from them, most crosstalk first")
    parser.add_argument("--hold-min-ps", type=float, default=5.0, help="least early crosstalk of a hold net taken")
    parser.add_argument("--partition-prefix", default="u_part")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    run = Path(arguments.run)

    # Setup at the late corner
    ends, causes = read_session(run / f"{arguments.setup_session}.log", "setup")
    if not ends:
        say(f"FAIL: no failing setup end in {run / arguments.setup_session}.log")
        sys.exit(1)
    worst = sorted(ends, key=ends.get)[:arguments.setup_ends]
    setup = top_nets(worst, causes, arguments.partition_prefix)
    setup_taken = sorted(setup.items(), key=lambda item: (-item[1], item[0]))[:arguments.setup_nets]
    say(f"setup: {len(ends)} failing ends, the worst {len(worst)} down to {ends[worst[-1]]:+.2f} ps carry {len(setup)} top nets, "
        f"{len(setup_taken)} taken down to {setup_taken[-1][1]:.2f} ps")

    # Hold at the early corner
    ends, causes = read_session(run / f"{arguments.hold_session}.log", "hold")
    hold = top_nets(ends, causes, arguments.partition_prefix)
    hold_taken = sorted(((net, harm) for net, harm in hold.items() if harm >= arguments.hold_min_ps),
                        key=lambda item: (-item[1], item[0]))
    say(f"hold: {len(ends)} failing ends carry {len(hold)} top nets, {len(hold_taken)} of them with at least "
        f"{arguments.hold_min_ps:.1f} ps")

    # Write each net once, with the check that chose it first
    chosen = {}
    for check, taken in (("setup", setup_taken), ("hold", hold_taken)):
        for net, harm in taken:
            chosen.setdefault(net, (check, harm))
    with open(arguments.out, "w") as listing:
        for net, (check, harm) in chosen.items():
            listing.write(f"{net} {check} {harm:.4f}\n")
    say(f"{len(chosen)} nets written to {arguments.out}")


if __name__ == "__main__":
    main()
