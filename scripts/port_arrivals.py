#!/usr/bin/env python3
# Partition port arrivals against the partition's budgets

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import macro_derates  # noqa: E402

CORNER_ORDER = ("FF", "SS")


def say(text):
    print(f"port_arrivals: {text}", flush=True)


def pairs(entries, what):
    found = defaultdict(list)
    for entry in entries:
        name, _, value = entry.partition("=")
        if not value:
            sys.exit(f"port_arrivals: {what} takes NAME=VALUE, not {entry}")
        found[name].append(value)
    return found


def one_each(found, what):
    for name, values in found.items():
        if len(values) != 1:
            sys.exit(f"port_arrivals: give {what} {name} once")
    return {name: values[0] for name, values in found.items()}


MEAN = re.compile(r"^port_mean: (\S+) (\S+) registers (\d+)$")
BUDGET = re.compile(r"^port_budget: (\S+) (input|output) (min|max) (\S+) reference (\S+)$")
REFERENCE = re.compile(r"^port_reference: (\S+) early (\S+) late (\S+)$")
LOAD = re.compile(r"^port_load: (\S+) (\S+) input (\S+) (.+)$")
HOLD = re.compile(r"^port_hold: (\S+) (\S+) output (\S+) (.+)$")


# One session's lines by kind
def parse(text):
    found = {"means": {}, "budgets": defaultdict(dict), "references": {}, "loads": defaultdict(list),
             "holds": {}, "unread": []}
    for line in text.splitlines():
        if not line.startswith("port_"):
            continue
        if match := MEAN.match(line):
            found["means"][match.group(1)] = (float(match.group(2)), int(match.group(3)))
        elif match := BUDGET.match(line):
            port, direction, side, delay, reference = match.groups()
            found["budgets"][port][(direction, side)] = (float(delay), reference)
        elif match := REFERENCE.match(line):
            found["references"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif match := LOAD.match(line):
            group, port, load, rest = match.groups()
            found["loads"][(group, port)].append((load, state(rest)))
        elif match := HOLD.match(line):
            group, port, point, rest = match.groups()
            found["holds"][(group, port)] = (point, state(rest))
        elif macro_derates.LINE.search(line) and line.startswith("port_arrivals: "):
            continue
        elif line != "port_arrivals: done":
            found["unread"].append(line)
    return found


# A load's or driver's words: early E late L, required R, constant V, untimed, none, drivers N
def state(words):
    parts = words.split()
    if parts[0] == "early" and len(parts) == 4:
        return {"early": float(parts[1]), "late": float(parts[3])}
    if parts[0] == "required" and len(parts) == 2:
        return {"required": float(parts[1])}
    if parts[0] == "constant" and len(parts) == 2:
        return {"constant": parts[1]}
    return {"fault": words}


def session(arguments, level, mode, sdc, corner, out):
    name = f"{level}_{mode}_{corner}"
    environment = dict(os.environ, LEVEL=level, LIBS=" ".join(arguments.corners[corner]), TOP=arguments.top,
                       PARTITION=arguments.partition, CLOCK=arguments.clock, SDC=sdc,
                       PARTITION_SPEF=arguments.partition_spefs[corner])
    if level == "flat":
        environment.update(NETLISTS=" ".join([arguments.partition_netlist, arguments.top_netlist]),
                           TOP_SPEF=arguments.top_spefs[corner], MACRO_DERATES=macro_derates.environment(arguments.derates[mode]))
    else:
        environment.update(NETLISTS=arguments.partition_netlist)
    words = [word.replace("{script}", arguments.script) for word in shlex.split(arguments.timer)]
    start = time.monotonic()
    try:
        run = subprocess.run(words, env=environment, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        return name, {"error": f"no timer {words[0]}"}
    except subprocess.TimeoutExpired:
        return name, {"error": f"ran past {arguments.timeout:.0f} s"}
    log = out / f"{name}.log"
    log.write_text(run.stdout)
    if run.returncode != 0 or "port_arrivals: done" not in run.stdout:
        return name, {"error": f"the timer exited with {run.returncode} before the end, log {log}"}
    result = parse(run.stdout)
    result.update(seconds=time.monotonic() - start, log=log)
    if result["unread"]:
        return name, {"error": f"{len(result['unread'])} lines of {log} were not understood, first: {result['unread'][0]}"}
    if level == "flat":
        problems = macro_derates.failures(run.stdout, arguments.derates[mode], name)
        if problems:
            return name, {"error": "; ".join(problems)}
        result["derates"] = macro_derates.summary(run.stdout)
    return name, result


def group_of(port):
    return re.sub(r"\d+", "*", re.sub(r"\[\d+\]$", "", port))


def figure(value, width=7):
    return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"


def main():
    parser = argparse.ArgumentParser(description="Time each partition port in the flat top and compare the data's "
                                     "arrival with the partition's own min budget for it.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--partition-spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC of the top")
    parser.add_argument("--partition-sdc", action="append", required=True, help="MODE=SDC of the partition, with its budgets")
    parser.add_argument("--lib", action="append", required=True, help="CORNER=Liberty file, cells first")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--margin", type=float, required=True, help="least margin over each min budget, ps")
    parser.add_argument("--timer", required=True, help="timer command with {script}")
    parser.add_argument("--script", default=str(Path(__file__).with_name("port_arrivals.tcl")))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    modes = one_each(pairs(arguments.mode, "--mode"), "the mode")
    partition_sdcs = one_each(pairs(arguments.partition_sdc, "--partition-sdc"), "the partition SDC of mode")
    arguments.corners = pairs(arguments.lib, "--lib")
    arguments.top_spefs = one_each(pairs(arguments.top_spef, "--top-spef"), "the top SPEF of corner")
    arguments.partition_spefs = one_each(pairs(arguments.partition_spef, "--partition-spef"), "the partition SPEF of corner")
    corners = sorted(arguments.corners, key=lambda corner: (CORNER_ORDER + (corner,)).index(corner))
    failures = []

    # Every input must be there
    for mode in modes:
        if mode not in partition_sdcs:
            failures.append(f"no partition SDC for the mode {mode}")
    for corner in corners:
        for what, spefs in (("top", arguments.top_spefs), ("partition", arguments.partition_spefs)):
            if corner not in spefs:
                failures.append(f"no {what} SPEF for the corner {corner}")
    files = [arguments.top_netlist, arguments.partition_netlist, arguments.script]
    files += list(arguments.top_spefs.values()) + list(arguments.partition_spefs.values())
    files += list(modes.values()) + list(partition_sdcs.values())
    files += [lib for libs in arguments.corners.values() for lib in libs]
    failures += [f"no file {name}" for name in files if not Path(name).is_file()]
    say(f"netlists {arguments.partition_netlist} and {arguments.top_netlist}")
    for corner in corners:
        say(f"corner {corner}: {len(arguments.corners[corner])} Liberty files, parasitics "
            f"{arguments.top_spefs.get(corner)} at the top and {arguments.partition_spefs.get(corner)} at each {arguments.partition}")
    for mode in modes:
        say(f"mode {mode}: top {modes[mode]}, partition {partition_sdcs.get(mode)}")
    say(f"least margin over each min budget {arguments.margin:.1f} ps")

    # Macro derates of the partition that the top's SDC lacks, for the flat sessions
    arguments.derates = {}
    for mode in modes:
        if mode in partition_sdcs and Path(partition_sdcs[mode]).is_file() and Path(modes[mode]).is_file():
            try:
                arguments.derates[mode] = macro_derates.partition_derates(partition_sdcs[mode], modes[mode])
            except ValueError as error:
                failures.append(str(error))
                continue
            for entry in arguments.derates[mode]:
                say(f"mode {mode}: flat sessions derate {entry['cell']} {entry['early']:.2f} early and "
                    f"{entry['late']:.2f} late, from {partition_sdcs[mode]}")
    if failures:
        for failure in failures:
            say(f"failure: {failure}")
        say(f"FAIL: {len(failures)} inputs are missing, so no port was timed")
        sys.exit(1)

    # Flat and partition sessions for each mode and corner
    jobs = [(level, mode, sdc, corner) for mode in modes for corner in corners
            for level, sdc in (("flat", modes[mode]), ("partition", partition_sdcs[mode]))]
    say(f"running {len(jobs)} sessions, {arguments.jobs} at a time: {shlex.split(arguments.timer)[0]}")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(pool.map(lambda job: session(arguments, *job, out), jobs))
    for name in sorted(results):
        if "error" in results[name]:
            failures.append(f"{name}: {results[name]['error']}")
        else:
            say(f"{name}: {results[name]['seconds']:.0f} s" + (f", {results[name]['derates']}" if results[name].get("derates") else ""))
    if failures:
        for failure in failures:
            say(f"failure: {failure}")
        say(f"FAIL: {len(failures)} sessions did not finish, so the ports were not all timed")
        sys.exit(1)

    # Budgets and their reference clock in the partition's own sessions
    budgets = {}
    for mode in modes:
        for corner in corners:
            part = results[f"partition_{mode}_{corner}"]
            mean, registers = part["means"]["-"]
            for reference, (early, late) in part["references"].items():
                say(f"{mode} {corner} partition alone: mean register arrival {mean:.1f} ps over {registers} registers; "
                    f"the budgets count from {reference}, clock {early - mean:+.1f} ps early and {late - mean:+.1f} ps late "
                    f"against the mean")
            if not part["references"]:
                failures.append(f"{mode} {corner}: the partition's SDC gives its budgets no reference register")
            budgets[mode] = {port: {key: value[0] for key, value in entry.items()} for port, entry in part["budgets"].items()}
            flat = results[f"flat_{mode}_{corner}"]
            say(f"{mode} {corner} flat: mean register arrival " +
                ", ".join(f"{group} {value[0]:.1f} ps" for group, value in sorted(flat["means"].items())))

    # Each port at each instance, mode and corner
    records = []
    ports = {}
    for mode in modes:
        for corner in corners:
            flat = results[f"flat_{mode}_{corner}"]
            part = results[f"partition_{mode}_{corner}"]
            part_mean = part["means"]["-"][0]
            part_loads = {port: dict(loads) for (_, port), loads in part["loads"].items()}
            instances = sorted(flat["means"])
            for (group, port), loads in sorted(flat["loads"].items()):
                ports[port] = "input"
                flat_mean = flat["means"][group][0]
                record = {"port": port, "direction": "input", "instance": group, "mode": mode, "corner": corner,
                          "budget": budgets[mode].get(port, {}).get(("input", "min")),
                          "budget_max": budgets[mode].get(port, {}).get(("input", "max"))}
                faults = [f"{load} {facts['fault']}" for load, facts in loads if "fault" in facts]
                timed = [(load, facts) for load, facts in loads if "early" in facts]
                constants = {facts["constant"] for _, facts in loads if "constant" in facts}
                if faults or not loads:
                    record["fault"] = "no load inside" if not loads else ", ".join(faults)
                elif not timed and len(constants) == 1 and len(loads) == len([1 for _, f in loads if "constant" in f]):
                    record["constant"] = constants.pop()
                elif not timed:
                    record["fault"] = "no arrival at any load, and not held constant"
                else:
                    differences = []
                    for load, facts in timed:
                        own = part_loads.get(port, {}).get(load)
                        if own is None or "early" not in own:
                            record["fault"] = f"load {load} has no arrival in the partition's own session"
                            break
                        differences.append(((facts["early"] - flat_mean) - (own["early"] - part_mean),
                                            (own["late"] - part_mean) - (facts["late"] - flat_mean)))
                    if "fault" not in record:
                        record["earliest"] = min(facts["early"] for _, facts in timed) - flat_mean
                        record["latest"] = max(facts["late"] for _, facts in timed) - flat_mean
                        record["margin"] = min(early for early, _ in differences)
                        record["margin_max"] = min(late for _, late in differences)
                        if record["budget"] is not None:
                            record["at_pin"] = record["budget"] + record["margin"]
                records.append(record)
            for (group, port), (point, facts) in sorted(flat["holds"].items()):
                ports[port] = "output"
                flat_mean = flat["means"][group][0]
                record = {"port": port, "direction": "output", "instance": group, "mode": mode, "corner": corner,
                          "budget": budgets[mode].get(port, {}).get(("output", "min")),
                          "budget_max": budgets[mode].get(port, {}).get(("output", "max"))}
                own = part["holds"].get(("-", port), (None, {"fault": "not reported"}))[1]
                if "constant" in facts and "constant" in own:
                    record["constant"] = facts["constant"]
                elif "required" not in facts:
                    record["fault"] = f"{point} {facts.get('fault', 'constant ' + facts.get('constant', ''))} in flat timing"
                elif "required" not in own:
                    record["fault"] = f"no hold check at the port in the partition's own session ({own})"
                else:
                    record["needed"] = facts["required"] - flat_mean
                    record["promised"] = own["required"] - part_mean
                    record["margin"] = record["promised"] - record["needed"]
                    if record["budget"] is not None:
                        record["at_pin"] = -record["budget"] - record["margin"]
                records.append(record)
            reported = {(r["instance"], r["port"]) for r in records if r["mode"] == mode and r["corner"] == corner}
            own_ports = {port for _, port in list(part["loads"]) + list(part["holds"])}
            failures += [f"{mode} {corner}: port {group}/{port} was not reported"
                         for group in instances for port in own_ports | set(ports) if (group, port) not in reported]

    # Every record timed or held constant, with a min budget and within the margin
    for record in records:
        where = f"{record['instance']} {record['mode']} {record['corner']}"
        if "fault" in record:
            failures.append(f"{record['port']} ({where}) could not be timed: {record['fault']}")
        elif "constant" in record:
            continue
        elif record["budget"] is None:
            failures.append(f"{record['port']} ({where}) has no min budget in the partition's SDC")
        elif record["margin"] < arguments.margin:
            failures.append(f"{record['port']} ({where}): margin {record['margin']:.1f} ps over its min budget "
                            f"{record['budget']:g} ps, under {arguments.margin:g} ps")

    # Every record, for comparison between layouts
    with open(out / "ports.csv", "w", newline="") as table:
        fields = ["port", "direction", "instance", "mode", "corner", "budget", "budget_max", "earliest", "latest",
                  "needed", "promised", "at_pin", "margin", "margin_max", "constant", "fault"]
        writer = csv.DictWriter(table, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for record in records:
            writer.writerow({key: (f"{value:.2f}" if isinstance(value, float) else value) for key, value in record.items()})

    # Each port, least margin over the instances and modes at each corner
    by_port = defaultdict(list)
    for record in records:
        by_port[record["port"]].append(record)

    def worst(port, corner):
        timed = [r for r in by_port[port] if r["corner"] == corner and r.get("margin") is not None]
        return min(timed, key=lambda r: r["margin"]) if timed else None

    # The binding figure: an input's earliest arrival, an output's latest need
    def binding(timed):
        inputs = [r["earliest"] for r in timed if "earliest" in r]
        outputs = [r["needed"] for r in timed if "needed" in r]
        return min(inputs) if inputs else max(outputs)

    say("")
    say("Each port, worst over the instances and modes at each corner, in ps from the partition's mean register")
    say("arrival ('from mean'); 'pin' is the arrival at the pin as the partition's own session counts its min budget,")
    say("and margin = pin - min. Outputs give the time until which the top needs the value held, and their margin is")
    say("the time the partition holds it (its own hold check at the port) less that.")
    header = (f"{'port':<14} {'dir':<3} {'min':>5}" + "".join(
        f" | {corner + ' from mean':>12} {'pin':>7} {'margin':>7} {'where':<13}" for corner in corners) +
        " | " + " ".join(f"{corner + ' latest':>9}" for corner in corners) + f" {'max':>5}")
    say(header)
    for port in sorted(ports, key=lambda name: (ports[name], group_of(name), name)):
        every = by_port[port]
        constants = sorted({f"{r['mode']} {r['constant']}" for r in every if "constant" in r})
        budget = next((r["budget"] for r in every if r["budget"] is not None), None)
        line = f"{port:<14} {ports[port][:3]:<3} {budget if budget is not None else '-':>5}"
        for corner in corners:
            record = worst(port, corner)
            if record is None:
                line += f" | {'-':>12} {'-':>7} {'-':>7} {'':<13}"
            else:
                earliest = binding([r for r in every if r["corner"] == corner and "margin" in r])
                where = f"{record['instance']} {record['mode']}"
                line += f" | {figure(earliest, 12)} {figure(record.get('at_pin'))} {figure(record['margin'])} {where:<13}"
        latest = [max((r["latest"] for r in every if r["corner"] == corner and "latest" in r), default=None)
                  for corner in corners]
        budget_max = next((r["budget_max"] for r in every if r["budget_max"] is not None), None)
        line += " | " + " ".join(figure(value, 9) for value in latest)
        line += f" {budget_max if budget_max is not None and ports[port] == 'input' else '-':>5}"
        if constants:
            line += f"  constant ({', '.join(constants)})"
        say(line)

    # Port groups, as in the record of the min budgets
    say("")
    say("Port groups, from the mean (inputs: earliest arrival, outputs: latest need) and least margin over every bit,")
    say("instance and mode")
    say(f"{'group':<12} {'bits':>4} {'min':>5}" + "".join(
        f" | {corner + ' from mean':>12} {'margin':>7} {'least at':<28}" for corner in corners))
    groups = defaultdict(list)
    for port in ports:
        groups[(ports[port], group_of(port))].append(port)
    least_overall = None
    for (direction, group), members in sorted(groups.items()):
        chosen = [r for port in members for r in by_port[port]]
        budget_values = sorted({r["budget"] for r in chosen if r["budget"] is not None})
        line = f"{group:<12} {len(members):>4} {'/'.join(f'{value:g}' for value in budget_values) or '-':>5}"
        for corner in corners:
            timed = [r for r in chosen if r["corner"] == corner and r.get("margin") is not None]
            if not timed:
                line += f" | {'-':>12} {'-':>7} {'constant' if any('constant' in r for r in chosen) else '':<28}"
                continue
            earliest = binding(timed)
            record = min(timed, key=lambda r: r["margin"])
            if least_overall is None or record["margin"] < least_overall["margin"]:
                least_overall = record
            where = f"{record['port']} {record['instance']} {record['mode']}"
            line += f" | {figure(earliest, 12)} {figure(record['margin'])} {where:<28}"
        say(line)
    # Max budgets, which the derivation states no margin for
    maxed = [r for r in records if r.get("margin_max") is not None]
    if maxed:
        record = min(maxed, key=lambda r: r["margin_max"])
        late = sorted({r["port"] for r in maxed if r["margin_max"] < 0})
        say(f"max budgets, reported and not checked: the latest flat arrival comes {abs(record['margin_max']):.1f} ps "
            f"{'after' if record['margin_max'] < 0 else 'before'} the partition's own max budget at {record['port']} "
            f"({record['instance']} {record['mode']} {record['corner']}); {len(late)} ports arrive after it somewhere")

    # Summary
    timed = [r for r in records if r.get("margin") is not None]
    constant = sorted({r["port"] for r in records if "constant" in r})
    say("")
    say(f"ran {len(jobs)} sessions: flat and partition alone in {', '.join(modes)} at {', '.join(corners)}; "
        f"{len(ports)} ports ({sum(1 for d in ports.values() if d == 'input')} inputs, "
        f"{sum(1 for d in ports.values() if d == 'output')} outputs) at {len(instances)} instances, "
        f"{len(timed)} port timings, ports held constant: {', '.join(constant) or 'none'}")
    if failures:
        shown = failures[:50]
        for failure in shown:
            say(f"failure: {failure}")
        if len(failures) > len(shown):
            say(f"{len(failures) - len(shown)} more failures, each port's in {out / 'ports.csv'}")
        short = sum(1 for failure in failures if failure.endswith(f"under {arguments.margin:g} ps"))
        say(f"FAIL: {len(failures)} failures, {short} of them under the least margin of {arguments.margin:g} ps and "
            f"{len(failures) - short} ports or sessions that could not be timed")
        sys.exit(1)
    say(f"PASS: every timed port clears its min budget by at least {arguments.margin:g} ps; least margin "
        f"{least_overall['margin']:.1f} ps at {least_overall['port']} ({least_overall['instance']} "
        f"{least_overall['mode']} {least_overall['corner']})")


if __name__ == "__main__":
    main()
