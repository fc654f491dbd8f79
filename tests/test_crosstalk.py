"""Crosstalk run on a small two-level case, with couplings and without"""

import importlib.util
import os
import subprocess
import sys
from functools import lru_cache
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LIBS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"

spec = importlib.util.spec_from_file_location("crosstalk", ROOT / "scripts" / "crosstalk.py")
crosstalk = importlib.util.module_from_spec(spec)
spec.loader.exec_module(crosstalk)

# The partitions stand at x = 1 to 11 um and 20 to 30 um. Net d runs from
# the port over u_part1 to the input buffer, and no net but clk, a, middle
# and b has a partition pin.
TOP_DEF = """VERSION 5.8 ;
DESIGN flat_small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 12000 ) ;
COMPONENTS 4 ;
    - in_buffer BUFx2_ASAP7_75t_R + PLACED ( 500 1000 ) N ;
    - u_part0 flat_small_part + FIXED ( 1000 1000 ) N ;
    - u_part1 flat_small_part + FIXED ( 20000 1000 ) FS ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 35000 1000 ) N ;
END COMPONENTS
NETS 6 ;
    - clk ( PIN clk ) ( u_part0 clk ) ( u_part1 clk ) + USE CLOCK
      + ROUTED M5 ( 0 11500 ) ( 20000 * ) ;
    - d ( PIN d ) ( in_buffer A ) + USE SIGNAL
      + ROUTED M6 ( 39000 5000 ) ( 15000 * )
      NEW M5 ( 15000 5000 ) ( * 500 )
      NEW M4 ( 15000 500 ) ( 500 * ) ;
    - a ( in_buffer Y ) ( u_part0 d ) + USE SIGNAL
      + ROUTED M4 ( 500 1000 ) ( 1000 * ) ;
    - middle ( u_part0 q ) ( u_part1 d ) + USE SIGNAL
      + ROUTED M4 ( 11000 2000 ) ( 20000 * ) ;
    - b ( u_part1 q ) ( out_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 30000 2000 ) ( 35000 * ) ;
    - q ( out_buffer Y ) ( PIN q ) + USE SIGNAL
      + ROUTED M4 ( 35000 1000 ) ( 40000 * ) ;
END NETS
END DESIGN
"""
PART_LEF = """MACRO flat_small_part
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END flat_small_part
"""


@lru_cache
def timer():
    run = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "tools/crosstalk.mk",
                          "crosstalk-timer-command"], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    assert run.returncode == 0 and run.stdout.strip(), f"make crosstalk-timer-command gives no command: {run.stderr}"
    return run.stdout.strip()


# Copies of the small case's SPEF with a coupling between two nets each
def coupled(tmp_path):
    top = (CASES / "flat_small_top.spef").read_text()
    top = top.replace("*CAP\n1 a 1.2\n", "*CAP\n1 a 0.6\n2 in_buffer:Y u_part0:q 0.6\n")
    top = top.replace("*CAP\n1 middle 2.5\n", "*CAP\n1 middle 1.9\n2 u_part0:q in_buffer:Y 0.6\n")
    part = (CASES / "flat_small_part.spef").read_text()
    part = part.replace("*CAP\n1 n1 0.6\n", "*CAP\n1 n1 0.3\n2 flop:D flop:QN 0.3\n")
    part = part.replace("*CAP\n1 n2 0.5\n", "*CAP\n1 n2 0.2\n2 flop:QN flop:D 0.3\n")
    (tmp_path / "top.spef").write_text(top)
    (tmp_path / "part.spef").write_text(part)
    return tmp_path / "top.spef", tmp_path / "part.spef"


def run(tmp_path, top_spef, part_spef, script=None):
    (tmp_path / "top.def").write_text(TOP_DEF)
    (tmp_path / "part.lef").write_text(PART_LEF)
    names = ("asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib",
             "asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz")
    libs = [f"{corner}={LIBS / name.format(corner=corner)}" for corner in ("SS", "FF") for name in names]
    command = [sys.executable, ROOT / "scripts" / "crosstalk.py", "--top", "flat_small_top", "--partition", "flat_small_part",
               "--netlist", CASES / "flat_small_part.v", "--netlist", CASES / "flat_small_top.v",
               "--top-def", tmp_path / "top.def", "--partition-lef", tmp_path / "part.lef",
               "--top-spef", top_spef, "--partition-spef", part_spef, "--partition-pins", "d",
               "--mode", f"func={CASES / 'flat_small.sdc'}", "--partition-sdc", f"func={CASES / 'flat_small_part.sdc'}",
               *[word for lib in libs for word in ("--lib", lib)],
               "--timer", timer(), "--settings", ROOT / "tools" / "crosstalk.tcl", "--out", tmp_path / "out"]
    command += ["--script", script] if script else []
    done = subprocess.run([str(word) for word in command], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True, timeout=600)
    return done.returncode, done.stdout


def test_query_finds_nets_into_and_over(tmp_path):
    (tmp_path / "top.def").write_text(TOP_DEF)
    units, outlines, nets = crosstalk.query_def(tmp_path / "top.def", "flat_small_part", (10.0, 10.0))
    assert units == 1000 and outlines["u_part1"] == (20000, 1000, 30000, 11000)
    assert nets["d"] == ([], True)
    assert nets["middle"][0] == ["u_part0/q", "u_part1/d"]
    assert nets["q"] == ([], False)


def test_unparsed_line_is_reported():
    found, unparsed = crosstalk.parse_session("crosstalk: done\ncrosstalk: state plain max worst 1\nother text\n")
    assert found["done"] and unparsed == ["crosstalk: state plain max worst 1"]


def test_measures_with_couplings(tmp_path):
    code, output = run(tmp_path, *coupled(tmp_path))
    assert code == 0, output
    assert "crosstalk: MEASURED: 7 nets in 2 sessions" in output
    assert "group over (top nets over the partitions): 1 nets" in output
    assert "group partition (partition write-back nets): 2 nets" in output


def test_measures_with_the_partition_macro_derate(tmp_path):
    code, output = run(tmp_path, *coupled(tmp_path))
    assert code == 0, output
    assert "func_SS: DFFHQNx1_ASAP7_75t_R x2 derated 0.9/1.1" in output


def test_fails_on_a_session_without_the_macro_derate(tmp_path):
    text = (ROOT / "scripts" / "crosstalk.tcl").read_text()
    assert "apply_macro_derates crosstalk\n" in text
    (tmp_path / "script").mkdir()
    script = tmp_path / "script" / "crosstalk.tcl"
    script.write_text(text.replace("apply_macro_derates crosstalk\n", ""))
    (tmp_path / "script" / "macro_derates.tcl").write_text((ROOT / "scripts" / "macro_derates.tcl").read_text())
    code, output = run(tmp_path, *coupled(tmp_path), script=script)
    assert code == 1, output
    assert "failure: func_SS: no derate of DFFHQNx1_ASAP7_75t_R was applied" in output


def test_fails_without_couplings(tmp_path):
    code, output = run(tmp_path, CASES / "flat_small_top.spef", CASES / "flat_small_part.spef")
    assert code == 1, output
    assert "flat_small_top.spef holds no coupling capacitance" in output
    assert "FAIL: crosstalk cannot be measured" in output


# The crosstalk sessions with a chosen list of nets as the measured group
def run_chosen(tmp_path, top_spef, part_spef, partition_sdc, folder=ROOT / "scripts"):
    (tmp_path / "chosen.txt").write_text("a\nmiddle\n")
    names = ("asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib",
             "asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz")
    libs = [f"{corner}={LIBS / name.format(corner=corner)}" for corner in ("SS", "FF") for name in names]
    command = [sys.executable, folder / "crosstalk_cure_measure.py", "--nets", tmp_path / "chosen.txt",
               "--top", "flat_small_top", "--partition", "flat_small_part",
               "--netlist", CASES / "flat_small_part.v", "--netlist", CASES / "flat_small_top.v",
               "--top-spef", top_spef, "--partition-spef", part_spef, "--partition-pins", "d",
               "--session", f"func={CASES / 'flat_small.sdc'}@SS", "--session", f"func={CASES / 'flat_small.sdc'}@FF",
               "--partition-sdc", f"func={partition_sdc}",
               *[word for lib in libs for word in ("--lib", lib)],
               "--timer", timer(), "--settings", ROOT / "tools" / "crosstalk.tcl", "--out", tmp_path / "chosen"]
    done = subprocess.run([str(word) for word in command], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True, timeout=600)
    return done.returncode, done.stdout


def test_chosen_nets_are_measured_with_the_partition_macro_derate(tmp_path):
    code, output = run_chosen(tmp_path, *coupled(tmp_path), CASES / "flat_small_part.sdc")
    assert code == 0, output
    assert "crosstalk_cure_measure: func_SS: DFFHQNx1_ASAP7_75t_R x2 derated 0.9/1.1" in output
    assert "crosstalk_cure_measure: func_FF: DFFHQNx1_ASAP7_75t_R x2 derated 0.9/1.1" in output
    assert "crosstalk_cure_measure: MEASURED: 2 nets in 2 sessions" in output


def test_chosen_nets_refuse_a_partition_sdc_without_a_macro_derate(tmp_path):
    code, output = run_chosen(tmp_path, *coupled(tmp_path), CASES / "flat_small.sdc")
    assert code == 1, output
    assert "flat_small.sdc derates no macro" in output


def test_chosen_nets_fail_on_a_session_without_the_macro_derate(tmp_path):
    text = (ROOT / "scripts" / "crosstalk.tcl").read_text()
    assert "apply_macro_derates crosstalk\n" in text
    folder = tmp_path / "scripts"
    folder.mkdir()
    (folder / "crosstalk.tcl").write_text(text.replace("apply_macro_derates crosstalk\n", ""))
    for name in ("crosstalk_cure_measure.py", "crosstalk.py", "macro_derates.py", "macro_derates.tcl"):
        (folder / name).write_text((ROOT / "scripts" / name).read_text())
    code, output = run_chosen(tmp_path, *coupled(tmp_path), CASES / "flat_small_part.sdc", folder)
    assert code == 1, output
    assert "failure: func_SS: no derate of DFFHQNx1_ASAP7_75t_R was applied" in output
