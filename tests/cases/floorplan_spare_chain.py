#!/usr/bin/env python3
# Floorplan check on a spare flop put into a scan chain

import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Put one spare flop of a placed DEF into a scan chain, ahead of a chained "
                                                 "register, and see the floorplan check fail on it.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="folder for the changed DEF")
    parser.add_argument("--prefix", default="spare", help="the spares' name prefix, as in the level's settings")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's other arguments, after --")
    arguments = parser.parse_args()
    extra = [word for word in arguments.check if word != "--"]
    text = Path(arguments.def_file).read_text()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit("floorplan_spare_chain: no NETS section in the DEF")
    body = nets.group(1)

    # The first spare flop, whose scan input sits on its group's tie net
    spare_pin = re.search(rf"\( ({re.escape(arguments.prefix)}_g\d+_ff\d+) SI \)", body)
    if not spare_pin:
        sys.exit(f"floorplan_spare_chain: no spare flop {arguments.prefix}_gNN_ffN with SI on a net")
    spare = spare_pin.group(1)

    # A chained register: the first scan input driven by another register's QN
    # (a chain link), not one of the spares
    link = None
    for record in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.S | re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", record.group(2))
        drivers = [inst for inst, pin in pins if pin == "QN"]
        scan_inputs = [inst for inst, pin in pins if pin == "SI" and not inst.startswith(arguments.prefix + "_")]
        if drivers and scan_inputs and not drivers[0].startswith(arguments.prefix + "_"):
            link = (record, scan_inputs[0])
            break
    if not link:
        sys.exit("floorplan_spare_chain: no scan chain link (a QN driving an SI) in the DEF")
    record, register = link
    print(f"floorplan_spare_chain: putting {spare} into the chain ahead of {register} (net {record.group(1)})")

    # Take the spare's SI off its tie net, then let the link's net reach the
    # spare's SI and the spare's QN drive the register's SI
    register_pin = f"( {register} SI )"
    spare_pin_text = f" ( {spare} SI )"
    tie = spare_pin.start()
    body_new = body[:tie - 1] + body[tie - 1:].replace(spare_pin_text, "", 1)
    if body_new.count(spare_pin_text) or body_new.count(register_pin) != 1:
        sys.exit(f"floorplan_spare_chain: could not take {spare}/SI off its tie net")
    body_new = body_new.replace(register_pin, f"( {spare} SI )", 1)
    body_new += f"    - {arguments.prefix}_chain_case ( {spare} QN ) {register_pin} ;\n"
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1)) + 1
    changed_text = text[:nets.start()] + f"NETS {count} ;\n" + body_new + text[nets.end(1):]
    out = Path(arguments.out) / "floorplan_spare_chain.def"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(changed_text)

    # The check must fail on the spare flop in the chain, in its scan item and nowhere else
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", str(out), *extra],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    caught = (result.returncode == 1 and len(failed) == 1 and failed[0].startswith("FAIL scan chains")
              and f"spare flop {spare} is in a chain" in failed[0])
    print(f"floorplan_spare_chain: {'PASS' if caught else 'FAIL'}, the check {'failed on' if caught else 'missed'} the spare flop in the chain")
    sys.exit(0 if caught else 1)


if __name__ == "__main__":
    main()
