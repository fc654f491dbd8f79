"""Checks of the project's own scripts, each on a good input and a bad one"""

import hashlib
import json
import os
import subprocess
import sys
from functools import lru_cache
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import flat_timing  # noqa: E402
CASES = ROOT / "tests" / "cases"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBS = KIT / "lib" / "NLDM"
CELL_LEFS = [KIT / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
CELL_MODELS = sorted((KIT / "verilog" / "stdcell").glob("asap7sc7p5t_*.v")) + [KIT / "verilog" / "stdcell" / "empty.v"]


@lru_cache
def make_variable(name, target):
    """The tool command that the make include gives, unless the environment gives it"""
    if os.environ.get(name):
        return os.environ[name]
    run = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "scripts/checks.mk", target],
                         cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    assert run.returncode == 0 and run.stdout.strip(), f"make {target} gives no command: {run.stderr}"
    return run.stdout.strip()


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / script), *map(str, arguments)], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    print(result.stdout)
    return result.returncode, result.stdout


def kit_arguments():
    return [word for lef in CELL_LEFS for word in ("--lef", lef)] + \
           [word for model in CELL_MODELS for word in ("--cell-model", model)]


# Scan shift

def scan_arguments():
    return ["--top", "scan_small", *kit_arguments(), "--template", ROOT / "tb" / "scan_shift_tb.sv.in",
            "--simulator", make_variable("CHECK_SIM", "check-sim-command")]


def test_scan_shift_passes_on_small_netlist(tmp_path):
    code, output = run("scripts/scan_shift.py", "--netlist", CASES / "scan_small.v", "--out", tmp_path, *scan_arguments())
    assert code == 0
    assert "chain 0: 3 flops (3 in scan_small), 4 inversions" in output
    assert "chain 1: 2 flops (2 in u_part), 2 inversions" in output
    assert "scan_shift_tb: result PASS checked 128 wrong 0" in output
    assert output.strip().splitlines()[-1].startswith("scan_shift: PASS")


def test_scan_shift_fails_on_cut_chain(tmp_path):
    code, output = run("tests/cases/scan_cut.py", "--netlist", CASES / "scan_small.v", "--out", tmp_path, "--", *scan_arguments())
    assert code == 0
    assert "scan_shift: FAIL scan_small" in output
    assert "scan_shift_tb: chain 1: 2 flops, 64 bits wrong of 64" in output


def test_scan_shift_fails_without_template(tmp_path):
    arguments = scan_arguments()
    arguments[arguments.index("--template") + 1] = tmp_path / "missing.sv.in"
    code, output = run("scripts/scan_shift.py", "--netlist", CASES / "scan_small.v", "--out", tmp_path, *arguments)
    assert code == 1
    assert "no bench template" in output


# Four-state simulation

def fourstate_arguments(out):
    return ["--design", ROOT / "design.json", "--bench", ROOT / "tb" / "fourstate_tb.sv",
            "--cell-model", KIT / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v",
            "--cell-model", KIT / "verilog" / "stdcell" / "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
            "--macro-model", ROOT / "macros" / "fakeregfile_128x64.sv", "--macro-model", ROOT / "macros" / "fakeram7_64x256.sv",
            "--simulator", make_variable("CHECK_SIM", "check-sim-command"), "--out", out, "--cycles", 1500]


def test_fourstate_passes_on_rtl(tmp_path):
    code, output = run("scripts/fourstate.py", *fourstate_arguments(tmp_path))
    assert code == 0
    assert "fourstate_tb: clock gate model: 32 checks, 0 wrong" in output
    assert "fourstate: PASS" in output


def test_fourstate_fails_without_rvalid_reset(tmp_path):
    code, output = run("scripts/fourstate.py", *fourstate_arguments(tmp_path), "--patch", CASES / "fourstate_rvalid_no_reset.patch")
    assert code == 1
    assert "failure: s_axi_rvalid was unknown" in output
    assert "rn_in_ready        unknown in 0 of" in output


# Design targets

def targets(*arguments):
    lefs = [word for lef in CELL_LEFS for word in ("--lef", lef)]
    return run("scripts/design_targets.py", *lefs, *arguments)


def test_design_targets_pass_within_limits():
    code, output = targets("--def", CASES / "targets_small.def", "--settings", CASES / "targets_small.toml",
                           "--ir", f"a={CASES / 'targets_ir_low.json'}", "--ir", f"b={CASES / 'targets_ir_low.json'}")
    assert code == 0
    assert "PASS hold buffers (targets_small): 2 cells" in output
    assert "PASS SLVT (targets_small): 2 of 10 cells, 20.00%" in output
    assert "PASS utilization (targets_small)" in output
    assert "PASS IR split: 1.200 + 1.200 = 2.400%" in output


def test_design_targets_fail_over_limits(tmp_path):
    code, output = targets("--def", CASES / "targets_over.def", "--settings", CASES / "targets_small.toml",
                           "--ir", f"a={CASES / 'targets_ir_low.json'}", "--ir", f"b={CASES / 'targets_ir_high.json'}",
                           "--ir", f"c={tmp_path / 'report.json'}")
    assert code == 1
    assert "FAIL hold buffers (targets_over): 3 cells" in output
    assert "FAIL SLVT (targets_over): 4 of 11 cells" in output
    assert "FAIL IR drop (b): 1.900%" in output
    assert "FAIL IR drop (c): no sign-off report" in output
    assert "FAIL IR split" in output


# Flat timing

def flat(out, *modes, partition_spef=CASES / "flat_small_part.spef", top="flat_small_top", extra=("--slack-limit", "0"),
         partition=CASES / "flat_small_part.v"):
    libs = [f"{corner}={LIBS / name.format(corner=corner.upper())}" for corner in ("ss", "ff")
            for name in ("asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib")]
    return run("scripts/flat_timing.py", "--netlist", partition, "--netlist", CASES / f"{top}.v",
               "--top", top, "--partition", "flat_small_part", "--top-spef", CASES / f"{top}.spef",
               "--partition-spef", partition_spef, *[word for mode in modes for word in ("--mode", mode)],
               *[word for mode in modes for word in ("--partition-sdc", f"{mode.split('=')[0]}={CASES / 'flat_small_part.sdc'}")],
               *[word for lib in libs for word in ("--lib", lib)], "--timer", make_variable("FLAT_TIMER", "check-timer-command"),
               "--out", out, *extra)


def flat_clock(out, limits, **files):
    extra = ["--slack-limit", "0", "--propagated", "--clock", "clk", "--tap", "u_part0/clk", "--tap", "u_part1/clk"]
    extra += [word for limit in limits for word in ("--limit", limit)]
    return flat(out, f"func={CASES / 'flat_small.sdc'}", top="flat_clock_top", extra=extra, **files)


def test_flat_timing_passes_on_small_hierarchy(tmp_path):
    code, output = flat(tmp_path, f"func={CASES / 'flat_small.sdc'}")
    assert code == 0
    assert "2 partitions, 0 drivers without parasitics" in output
    assert "flat_timing: PASS: setup and hold at least +0 ps in 2 sessions" in output


def test_flat_timing_fails_on_negative_slack(tmp_path):
    code, output = flat(tmp_path, f"func={CASES / 'flat_small.sdc'}", f"tight={CASES / 'flat_small_tight.sdc'}")
    assert code == 1
    assert "failure: tight_ss: setup slack -" in output


def test_flat_timing_fails_under_the_slack_limit(tmp_path):
    code, output = flat(tmp_path, f"func={CASES / 'flat_small.sdc'}", extra=("--slack-limit", "1000"))
    assert code == 1
    assert "failure: func_ss: hold slack" in output and "under the +1000 ps limit" in output
    assert "flat_timing: PASS" not in output


def test_flat_timing_hold_between_zero_and_limit_fails():
    results = {"func_FF": {"setup_wns": 80.0, "hold_wns": 2.0}, "shift_FF": {"setup_wns": 300.0, "hold_wns": 9.0}}
    found = flat_timing.slack_failures(results, 5)
    assert found == ["func_FF: hold slack 2.00 ps under the +5 ps limit"]


def test_flat_timing_applies_the_partition_macro_derate(tmp_path):
    code, output = flat(tmp_path, f"func={CASES / 'flat_small.sdc'}")
    assert code == 0, output
    assert "DFFHQNx1_ASAP7_75t_R x2 derated 0.9/1.1" in output
    assert "mode func: DFFHQNx1_ASAP7_75t_R derated 0.90 early and 1.10 late" in output


def test_flat_timing_fails_on_a_session_without_the_macro_derate(tmp_path):
    script = tmp_path / "flat_timing.tcl"
    text = (ROOT / "scripts" / "flat_timing.tcl").read_text()
    assert "apply_macro_derates flat_timing\n" in text
    script.write_text(text.replace("apply_macro_derates flat_timing\n", ""))
    (tmp_path / "macro_derates.tcl").write_text((ROOT / "scripts" / "macro_derates.tcl").read_text())
    code, output = flat(tmp_path / "run", f"func={CASES / 'flat_small.sdc'}", extra=("--slack-limit", "0", "--script", script))
    assert code == 1
    assert "failure: func_ss: no derate of DFFHQNx1_ASAP7_75t_R was applied" in output


def test_flat_timing_fails_without_parasitics(tmp_path):
    code, output = flat(tmp_path, f"func={CASES / 'flat_small.sdc'}", partition_spef=tmp_path / "missing.spef")
    assert code == 1
    assert "inputs are missing, so flat timing could not run" in output


def test_flat_clock_figures_pass_within_limits(tmp_path):
    code, output = flat_clock(tmp_path, ["insertion=500", "skew=200", "taps=100", "port=100", "tap_to_sink=100"])
    assert code == 0, output
    assert "func_ss clock clk: 3 sinks (0 macro pins)" in output
    assert "top port registers 1 within" in output
    assert "flat_timing: PASS" in output


def test_flat_clock_tap_behind_a_buffer_named_after_the_pin(tmp_path):
    # A partition whose first clock cell is named after its clock pin, as the tree builder names it
    for name in ("flat_small_part.v", "flat_small_part.spef"):
        (tmp_path / name).write_text((CASES / name).read_text().replace("clock_buffer", "clkbuf_0_clk"))
    code, output = flat_clock(tmp_path / "out", ["insertion=500", "skew=200", "taps=100", "port=100", "tap_to_sink=100"],
                              partition=tmp_path / "flat_small_part.v", partition_spef=tmp_path / "flat_small_part.spef")
    assert code == 0, output
    assert "no cell pin behind the tap" not in output


def test_flat_clock_figures_fail_over_limits(tmp_path):
    code, output = flat_clock(tmp_path, ["insertion=1", "skew=1", "taps=1", "port=100", "tap_to_sink=0.1"])
    assert code == 1
    assert "func_ss: insertion delay" in output
    assert "func_ss: skew" in output
    assert "func_ss: tap spread" in output
    assert "func_ff: skew" in output
    assert "func_ss: tap u_part0/clk to its latest sink" in output


def test_flat_clock_figures_fail_without_limits(tmp_path):
    code, output = flat_clock(tmp_path, ["skew=200"])
    assert code == 1
    assert "no --limit insertion= for the clock figures" in output


# IR feed trial

def ir_feed(out, *extra):
    return run("scripts/ir_feed.py", "--def", CASES / "ir_feed_small.def", "--config", "signoff/milo_prf.toml",
               "--name", "ir_feed_small", "--limit", "1.5", "--out", out, *extra)


def test_ir_feed_fails_without_straps(tmp_path):
    code, output = ir_feed(tmp_path, "--net", "VDD=0", "--net", "VSS=10", "--origin", "0")
    assert code == 1
    assert "ir_feed: VDD: 1 M7 straps" in output
    assert "FAIL: no M7 strap of VSS, so the trial could not run" in output


def test_ir_feed_fails_without_a_report(tmp_path):
    code, output = ir_feed(tmp_path, "--net", "VDD=0", "--origin", "0", "--signoff", "false")
    assert code == 1
    assert "origin_0: VDD fed at 2 points" in output
    assert "origin_0: no report from the sign-off command (exit 1)" in output
    config = (tmp_path / "ir_feed_small_origin_0.toml").read_text()
    assert 'sources.VDD = [["M7", 5.000, 20.000], ["M7", 5.000, 40.000]]' in config


# IR on the one-pin-a-strap abstract

FAKE_SIGNOFF = """
import json, sys
from pathlib import Path
out = Path(sys.argv[sys.argv.index("--out") + 1])
out.mkdir(parents=True, exist_ok=True)
items = [{"name": f"drop/{net}", "status": "pass", "text": f"{drop} % (at most 1.5), 3.1 mV at cell (1, 2)"}
         for net, drop in (("VDD", 0.88), ("VSS", 1.77))][:int(sys.argv[1])]
(out / "report.json").write_text(json.dumps({"checks": {"ir": {"status": "pass", "items": items}}}))
"""


def ir_pin_model(out, nets_reported=2, block_runs=(87.9,), macro="prf_part", signoff=None):
    gds = out / "prf_part.gds"
    gds.write_bytes(b"prf_part layout")
    lef = out / "prf_part.strap.lef"
    lef.write_text("MACRO prf_part\nEND prf_part\n")
    config = out / "top.toml"
    config.write_text(f'design = "design.json"\n\n[[macro]]\nname = "prf_part"\nlef = "build/prf_part/prf_part.lef"\n'
                      f'gds = "{gds}"\n\n[[macro]]\nname = "fakeram7_64x256"\nmodel = ["macros/fakeram7_64x256.sv"]\n')
    digest = hashlib.sha256(gds.read_bytes()).hexdigest()
    for index, power in enumerate(block_runs):
        run_folder = out / "runs" / f"prf_part_{index}"
        run_folder.mkdir(parents=True)
        (run_folder / "report.json").write_text(json.dumps({"top": "prf_part", "inputs": {str(gds): digest},
                                                            "figures": {"power_mw": power}}))
    fake = out / "fake_signoff.py"
    fake.write_text(FAKE_SIGNOFF)
    return run("scripts/ir_pin_model.py", "--config", config, "--macro", macro, "--lef", lef, "--name", "ir_pin_small",
               "--signoff", signoff or f"{sys.executable} {fake} {nets_reported}",
               "--work", out / "work", "--out", out / "runs" / "top.ir_strap")


def test_ir_pin_model_prints_both_drops(tmp_path):
    code, output = ir_pin_model(tmp_path)
    assert code == 0
    assert "ir_pin_model: prf_part: 87.900 mW a copy" in output
    assert "ir_pin_model: VDD 0.88 % (at most 1.5)" in output
    assert "ir_pin_model: VSS 1.77 % (at most 1.5)" in output
    assert "VDD 0.880%, VSS 1.770%" in output
    config = (tmp_path / "work" / "ir_pin_small.toml").read_text()
    assert f'lef = "{tmp_path / "prf_part.strap.lef"}"' in config
    assert 'lef = "build/prf_part/prf_part.lef"' not in config
    assert 'name = "ir_pin_small"' in config


def test_ir_pin_model_fails_without_a_drop(tmp_path):
    code, output = ir_pin_model(tmp_path, nets_reported=1)
    assert code == 1
    assert "ir_pin_model: VDD 0.88 %" in output
    assert "FAIL: no drop of VSS in" in output


def test_ir_pin_model_fails_without_a_report(tmp_path):
    code, output = ir_pin_model(tmp_path, signoff="false")
    assert code == 1
    assert "FAIL: no report from the sign-off command (exit 1)" in output


def test_ir_pin_model_fails_without_the_block_power(tmp_path):
    code, output = ir_pin_model(tmp_path, block_runs=())
    assert code == 1
    assert "so the trial would count prf_part at 0 mW" in output
    disagreeing = tmp_path / "disagreeing"
    disagreeing.mkdir()
    code, output = ir_pin_model(disagreeing, block_runs=(87.9, 60.0))
    assert code == 1
    assert "the runs of prf_part state different power" in output


def test_ir_pin_model_fails_on_an_unknown_block(tmp_path):
    code, output = ir_pin_model(tmp_path, macro="no_block")
    assert code == 1
    assert "FAIL: 0 lef lines of macro no_block in" in output


# DRC window coverage

def drc_run(out, *tiles, status="pass", unfinished=(), layout=CASES / "drc_windows_small.def"):
    arguments = ["--def", layout, "--out", out, "--status", status]
    arguments += [word for tile in tiles for word in ("--tile", tile)]
    arguments += [word for index in unfinished for word in ("--unfinished", index)]
    code, _ = run("tests/cases/drc_windows_case.py", *arguments)
    assert code == 0
    return out


def test_drc_windows_pass_when_runs_cover_the_die(tmp_path):
    first = drc_run(tmp_path / "first", "0,0", "1,0", "2,0")
    second = drc_run(tmp_path / "second", "2,0", "0,1", "1,1", "2,1")
    code, output = run("scripts/drc_windows.py", "--layout", CASES / "drc_windows_small.def", first, second, "--list")
    assert code == 0
    assert "drc_small: die 0 0 25 12 um, 3 x 2 = 6 windows of 8.3333 x 6.0000 um" in output
    assert "window1.gds: c0r1 (0.000 6.000 8.333 12.000)" in output
    assert "drc pass, 4 windows, 3 new, 1 seen before; union 6 of 6" in output
    assert "drc_windows: PASS drc_small: every one of 6 windows checked" in output


def test_drc_windows_fail_on_gaps_and_bad_runs(tmp_path):
    first = drc_run(tmp_path / "first", "0,0", "1,0", "2,0")
    failed = drc_run(tmp_path / "failed", "0,1", "1,1", "2,1", status="fail")
    unfinished = drc_run(tmp_path / "unfinished", "0,1", "1,1", unfinished=[1])
    edited = tmp_path / "edited.def"
    edited.write_text((CASES / "drc_windows_small.def").read_text().replace("END DESIGN", "# edited\nEND DESIGN"))
    other = drc_run(tmp_path / "other", "0,1", "1,1", "2,1", layout=edited)
    code, output = run("scripts/drc_windows.py", "--layout", CASES / "drc_windows_small.def",
                       first, failed, unfinished, other, tmp_path / "missing")
    assert code == 1
    assert "union 3 of 6" in output
    assert "drc status is fail, not pass" in output
    assert "window1.log is missing or the deck did not finish" in output
    assert "the run read another layout than the one given" in output
    assert f"no report {tmp_path / 'missing' / 'report.json'}" in output
    assert "not covered: c0r1 (0.000 6.000 8.333 12.000)" in output
    assert "drc_windows: FAIL drc_small: 5 failures" in output


# Whole-die DRC

def drc_case(*arguments):
    code, _ = run("tests/cases/drc_whole_die_case.py", *arguments)
    assert code == 0


def drc_whole(gds, out, *references, extra=()):
    arguments = ["--gds", gds, "--out", out, "--threads", 1, "--progress", 5, *extra]
    arguments += [word for reference in references for word in ("--reference", reference)]
    return run("scripts/drc_whole_die.py", *arguments)


def test_drc_whole_die_passes_with_markers_in_stock_rules(tmp_path):
    drc_case("--gds", tmp_path / "faults.gds", "--fault", "m2-width", "--fault", "m3-space",
             "--run", tmp_path / "run", "--stock", "M2.W.1")
    drc_case("--run", tmp_path / "other", "--stock", "M3.S.1")
    code, output = drc_whole(tmp_path / "faults.gds", tmp_path / "out", tmp_path / "run", tmp_path / "other",
                             extra=["--top", "drc_small"])
    assert code == 0
    assert "drc_small: die 0.1 0.2 1.9 1.948 um, 2 cells" in output
    assert "stock rules: M2.W.1, M3.S.1" in output
    assert "M2.W.1                          1  stock" in output
    assert output.strip().splitlines()[-1].startswith("drc_whole_die: PASS drc_small: 2 markers, all in 2 stock rules")
    assert (tmp_path / "out" / "violations.txt").read_text().startswith("M2.W.1 0.2 0.6 1.8 0.61\n")


def test_drc_whole_die_fails_on_rules_outside_stock(tmp_path):
    drc_case("--gds", tmp_path / "faults.gds", "--fault", "m2-width", "--fault", "m3-space",
             "--run", tmp_path / "run", "--stock", "M4.S.5")
    code, output = drc_whole(tmp_path / "faults.gds", tmp_path / "out", tmp_path / "run")
    assert code == 1
    assert "M2.W.1                          1  FAIL" in output
    assert "failure: M2.W.1: 1 markers, outside the stock rules; first at 0.2000 0.6000 1.8000 0.6100" in output
    assert "failure: M3.S.1: 1 markers, outside the stock rules; first at 1.0360 0.8000 1.0460 1.8000" in output
    assert output.strip().splitlines()[-1] == "drc_whole_die: FAIL: 2 failures"


def test_drc_whole_die_fails_when_it_cannot_run(tmp_path):
    drc_case("--gds", tmp_path / "clean.gds", "--run", tmp_path / "run", "--stock", "M4.S.5")
    drc_case("--run", tmp_path / "failed", "--stock", "M4.S.5", "--status", "fail")
    code, output = drc_whole(tmp_path / "clean.gds", tmp_path / "bad_runs", tmp_path / "run", tmp_path / "failed", tmp_path / "missing")
    assert code == 1
    assert "drc status is fail, not pass, so the deck was not run" in output
    assert f"no sign-off report {tmp_path / 'missing' / 'report.json'}" in output
    assert "drc_whole_die: FAIL: 2 failures" in output

    code, output = drc_whole(tmp_path / "missing.gds", tmp_path / "no_gds", tmp_path / "run")
    assert code == 1
    assert f"no GDS {tmp_path / 'missing.gds'}, so the deck was not run" in output

    code, output = drc_whole(tmp_path / "clean.gds", tmp_path / "wrong_top", tmp_path / "run", extra=["--top", "prf_part"])
    assert code == 1
    assert "top cell drc_small, not prf_part" in output

    code, output = drc_whole(tmp_path / "clean.gds", tmp_path / "slow", tmp_path / "run", extra=["--timeout", 0.5])
    assert code == 1
    assert "the deck ran over the time-out of 0.5 s and was stopped" in output

    broken = tmp_path / "broken.drc"
    broken.write_text('source($in_gds)\nraise "stopped"\n')
    code, output = drc_whole(tmp_path / "clean.gds", tmp_path / "crash", tmp_path / "run", extra=["--deck", broken])
    assert code == 1
    assert "the deck did not finish (exit 1, no report)" in output


def test_drc_whole_die_tiles_keep_each_marker(tmp_path):
    drc_case("--gds", tmp_path / "faults.gds", "--fault", "m2-width", "--fault", "m3-space",
             "--run", tmp_path / "run", "--stock", "M2.W.1", "--stock", "M3.S.1")
    code, output = drc_whole(tmp_path / "faults.gds", tmp_path / "out", tmp_path / "run",
                             extra=["--tile", 1.0, "--halo", 0.3, "--jobs", 2])
    assert code == 0
    assert "4 tiles of at most 1 um with 0.3 um of halo, 2 at a time" in output
    assert "M3.S.1                          1  stock" in output
    # the narrow M2 wire crosses the tiles' edge, so each tile keeps its part
    assert "M2.W.1                          2  stock" in output
    assert output.strip().splitlines()[-1].startswith("drc_whole_die: PASS drc_small: 3 markers, all in 2 stock rules")


def test_drc_whole_die_tiles_fail_on_markers_in_placed_cells(tmp_path):
    drc_case("--gds", tmp_path / "faults.gds", "--fault", "m2-width-in-cell", "--run", tmp_path / "run", "--stock", "M4.S.5")
    code, output = drc_whole(tmp_path / "faults.gds", tmp_path / "out", tmp_path / "run",
                             extra=["--tile", 1.0, "--halo", 0.3, "--jobs", 2])
    assert code == 1
    # flat, the fault in the cell shows once at each of its two placements
    assert "M2.W.1                          2  FAIL" in output
    assert "failure: M2.W.1: 2 markers, outside the stock rules; first at 0.2000 0.3000 0.7000 0.3100; 0.2000 0.5000 0.7000 0.5100" in output

    broken = tmp_path / "broken.drc"
    broken.write_text('source($in_gds)\nraise "stopped"\n')
    code, output = drc_whole(tmp_path / "faults.gds", tmp_path / "crash", tmp_path / "run",
                             extra=["--tile", 1.0, "--halo", 0.3, "--deck", broken])
    assert code == 1
    assert "tile c0r0: the deck did not finish (exit 1, no report)" in output
    assert "drc_whole_die: FAIL: 4 failures" in output
