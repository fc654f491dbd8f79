#!/usr/bin/env python3
# Four-state simulation of the RTL control outputs

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path


class Failure(Exception):
    pass


def say(text):
    print(f"fourstate: {text}", flush=True)


def design_files(design_path):
    if not Path(design_path).is_file():
        raise Failure(f"no design file {design_path}")
    design = json.loads(Path(design_path).read_text())
    if "files" not in design or "top" not in design:
        raise Failure(f"{design_path} names no top or files")
    files = design["files"]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        raise Failure(f"{len(missing)} sources of {design_path} are missing, such as {missing[0]}")
    say(f"read {design_path}: top {design['top']}, {len(files)} sources")
    return design["top"], files


# Copy the sources into the work folder and apply a patch to the copy
def patched_copy(files, patch, out):
    if not Path(patch).is_file():
        raise Failure(f"no patch {patch}")
    source = out / "source"
    if source.exists():
        shutil.rmtree(source)
    for name in files:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)
    run = subprocess.run(["patch", "-p1", "--forward", "-d", str(source), "-i", str(Path(patch).resolve())],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in run.stdout.splitlines():
        say(f"  {line}")
    if run.returncode != 0:
        raise Failure(f"the patch {patch} does not apply")
    say(f"applied {patch} to a copy of the sources in {source}")
    return [str(source / name) for name in files]


def simulate(command, files, top, plusargs, out, timeout):
    file_list = (out / "files.f").resolve()
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    words = [word.replace("{files}", str(file_list)).replace("{top}", top) for word in shlex.split(command)] + plusargs
    if not any(str(file_list) in word for word in words):
        raise Failure("the simulator command has no {files}")
    say(f"simulating: {' '.join(words)}")
    start = time.monotonic()
    try:
        run = subprocess.run(words, cwd=out, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"no simulator {words[0]}")
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation ran past {timeout} s")
    (out / "simulation.log").write_text(run.stdout)
    say(f"simulation ended with exit code {run.returncode} after {time.monotonic() - start:.1f} s, log {out / 'simulation.log'}")
    return run.returncode, run.stdout


def main():
    parser = argparse.ArgumentParser(description="Simulate the RTL from an unknown start in four states and check that no control output is unknown after reset.")
    parser.add_argument("--design", required=True, help="design JSON with top and files")
    parser.add_argument("--bench", required=True, help="wrapper testbench")
    parser.add_argument("--bench-top", default="fourstate_tb")
    parser.add_argument("--cell-model", action="append", default=[], help="the kit's cell models that the RTL instantiates")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--patch", help="apply this patch to a copy of the sources first")
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=600)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        top, files = design_files(arguments.design)
        if arguments.patch:
            files = patched_copy(files, arguments.patch, out)
        for name in arguments.cell_model + arguments.macro_model + [arguments.bench]:
            if not Path(name).is_file():
                raise Failure(f"no file {name}")
        say(f"cell models: {', '.join(arguments.cell_model) or 'none'}")
        say(f"macro models: {', '.join(arguments.macro_model) or 'none'}")
        say(f"bench: {arguments.bench} ({arguments.bench_top}), {arguments.cycles} cycles, seed {arguments.seed}")

        code, log = simulate(arguments.simulator, arguments.cell_model + arguments.macro_model + files + [arguments.bench],
                             arguments.bench_top, [f"+cycles={arguments.cycles}", f"+seed={arguments.seed}"], out, arguments.timeout)
        bench_lines = [line[line.index("fourstate_tb:"):] for line in log.splitlines() if "fourstate_tb:" in line]
        for line in bench_lines:
            print(line, flush=True)
        if code != 0:
            failures.append(f"the simulation exited with {code}")
        gate = [line for line in bench_lines if "clock gate model:" in line and "checks" in line]
        found = re.search(r"(\d+) checks, (\d+) wrong", gate[-1]) if gate else None
        if not found:
            failures.append("the bench did not report the clock gate model check")
        elif found.group(2) != "0":
            failures.append(f"the kit's clock gate model gated wrongly in {found.group(2)} of {found.group(1)} checks")
        else:
            say(f"the kit's clock gate model, with its latch table, ran and gated as a latch-based gate in {found.group(1)} checks")
        for line in bench_lines:
            unknown = re.search(r"fourstate_tb: (\S+)\s+unknown in (\d+) of (\d+) cycles", line)
            if unknown and unknown.group(2) != "0":
                failures.append(f"{unknown.group(1)} was unknown in {unknown.group(2)} of {unknown.group(3)} cycles")
        result = [line for line in bench_lines if line.startswith("fourstate_tb: result")]
        if not result:
            tail = "\n".join(log.splitlines()[-15:])
            failures.append(f"the bench printed no result; the log ends:\n{tail}")
        elif not re.match(r"fourstate_tb: result PASS cycles (\d+) unknown 0$", result[-1]):
            failures.append(f"the bench reported: {result[-1]}")
        elif int(re.search(r"cycles (\d+)", result[-1]).group(1)) < arguments.cycles - 10:
            failures.append(f"the bench checked fewer cycles than the {arguments.cycles} asked for")
    except Failure as failure:
        failures.append(str(failure))
    except Exception as error:
        failures.append(f"crash: {type(error).__name__}: {error}")

    if failures:
        for failure in failures:
            say(f"failure: {failure}")
        say(f"FAIL: {len(failures)} failures")
        sys.exit(1)
    say(f"PASS: no control output unknown after reset in {arguments.cycles} cycles")


if __name__ == "__main__":
    main()
