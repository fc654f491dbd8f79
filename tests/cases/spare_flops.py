#!/usr/bin/env python3
# Spare flops added to copies of both levels' netlists

import argparse
import re
import sys
from pathlib import Path

FLOP = "DFFHQNx1_ASAP7_75t_R"


# The netlist with one more flop before its module's end
def add_flop(text, name, clock_net, own_clock):
    end = text.rfind("endmodule")
    if end < 0:
        return None
    wires = f" wire {name}_qn;\n" + (f" wire {clock_net};\n" if own_clock else "")
    flop = f" {FLOP} {name} (.CLK({clock_net}),\n    .D(1'b0),\n    .QN({name}_qn));\n"
    return text[:end] + wires + flop + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Add a spare flop on a leaf of the partition's clock tree and one "
                                     "at the top whose clock pin has no driver, for the skew split's failing case.")
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-out", required=True)
    parser.add_argument("--top-out", required=True)
    arguments = parser.parse_args()

    # Hang the partition's spare on the clock net of its first scan flop
    partition = Path(arguments.partition).read_text()
    leaf = re.search(r"^\s*SDFH\S+ \S+\s+\(\.CLK\(([^)\s]+)\)", partition, re.M)
    if leaf is None:
        sys.exit(f"spare_flops: no scan flop with a clock net in {arguments.partition}")
    changed = add_flop(partition, "spare_g99_ff0", leaf.group(1), False)
    if changed is None:
        sys.exit(f"spare_flops: no module end in {arguments.partition}")
    Path(arguments.partition_out).write_text(changed)
    print(f"spare_flops: spare_g99_ff0 on {leaf.group(1)} in {arguments.partition_out}")

    # Give the top's spare a clock net of its own with no driver
    changed = add_flop(Path(arguments.top).read_text(), "spare_g99_ff1", "spare_g99_clk", True)
    if changed is None:
        sys.exit(f"spare_flops: no module end in {arguments.top}")
    Path(arguments.top_out).write_text(changed)
    print(f"spare_flops: spare_g99_ff1 on the undriven net spare_g99_clk in {arguments.top_out}")


if __name__ == "__main__":
    main()
