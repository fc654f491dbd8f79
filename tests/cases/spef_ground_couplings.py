#!/usr/bin/env python3
# SPEF with every coupling capacitance grounded

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF with each coupling capacitance moved to ground at its own "
                                                 "node, so that every net keeps its total and none couples.")
    parser.add_argument("spef")
    parser.add_argument("out")
    arguments = parser.parse_args()

    # Ground each *CAP entry of two nodes at the first, which lies on the net
    grounded = 0
    inside = False
    with open(arguments.spef, errors="replace") as lines, open(arguments.out, "w") as out:
        for line in lines:
            if line.startswith("*"):
                inside = line.startswith("*CAP")
            elif inside:
                words = line.split()
                if len(words) == 4:
                    line = f"{words[0]} {words[1]} {words[3]}\n"
                    grounded += 1
            out.write(line)
    print(f"spef_ground_couplings: {grounded} coupling entries of {arguments.spef} grounded in {arguments.out}")
    if grounded == 0:
        sys.exit(f"spef_ground_couplings: {arguments.spef} has no coupling to ground")


if __name__ == "__main__":
    main()
