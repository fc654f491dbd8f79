"""Flat timing's classes of the drivers without parasitics, on a good input and bad ones"""

import importlib.util
import os
import subprocess
import sys
from functools import lru_cache
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LIBS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"

spec = importlib.util.spec_from_file_location("flat_timing", ROOT / "scripts" / "flat_timing.py")
flat_timing = importlib.util.module_from_spec(spec)
spec.loader.exec_module(flat_timing)


@lru_cache
def timer():
    if os.environ.get("FLAT_TIMER"):
        return os.environ["FLAT_TIMER"]
    run = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "scripts/checks.mk",
                          "check-timer-command"], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    assert run.returncode == 0 and run.stdout.strip(), f"make check-timer-command gives no command: {run.stderr}"
    return run.stdout.strip()


def check_command(out, partition_spef=CASES / "flat_drivers_part.spef", top_def=CASES / "flat_drivers_top.def",
                  partition_def=CASES / "flat_drivers_part.def", modes=("func=flat_small.sdc",)):
    names = ("asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib",
             "asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz")
    libs = [f"{corner}={LIBS / name.format(corner=corner)}" for corner in ("SS", "FF") for name in names]
    command = [sys.executable, ROOT / "scripts" / "flat_timing.py", "--netlist", CASES / "flat_drivers_part.v",
               "--netlist", CASES / "flat_drivers_top.v", "--top", "flat_drivers_top", "--partition", "flat_drivers_part",
               "--top-spef", CASES / "flat_drivers_top.spef", "--partition-spef", partition_spef,
               *[word for mode in modes for word in ("--mode", mode.replace("=", f"={CASES}/", 1))],
               *[word for mode in modes for word in ("--partition-sdc", f"{mode.split('=')[0]}={CASES / 'flat_small_part.sdc'}")],
               "--slack-limit", "0",
               *[word for lib in libs for word in ("--lib", lib)],
               "--timer", timer(), "--out", out]
    command += ["--top-def", top_def] if top_def else []
    command += ["--partition-def", partition_def] if partition_def else []
    return [str(word) for word in command]


def run(command):
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    print(result.stdout)
    return result.returncode, result.stdout


# Whole sessions on the small hierarchy

def test_every_driver_is_constant_or_without_wire(tmp_path):
    code, output = run(check_command(tmp_path))
    assert code == 0
    assert "2 partitions, 7 drivers without parasitics (2 constant, 5 without wire of which 2 abutted, 0 failing)" in output
    assert "constant: u_part0/tie_high/H net u_part0/tied: TIEHIx1_ASAP7_75t_R holds it at 1" in output
    assert "without wire, no load: spare_in net spare_in: input port with no load in the netlist, and line 56" in output
    assert "without wire, no load: u_part1/spare_gate/Y net u_part1/spare: NAND2xp5_ASAP7_75t_R with no load" in output
    assert ("without wire, abutted: u_part0/spare_buffer/Y net u_part0/abutted: BUFx2_ASAP7_75t_R with 1 load in the "
            "netlist (first u_part0/spare_gate/A), and line 65") in output
    assert "gives no wire: - abutted ( spare_buffer Y ) ( spare_gate A ) + USE SIGNAL ;" in output
    assert "PASS: setup and hold at least +0 ps in 2 sessions, and of 7 drivers without parasitics 2 are constant and 5 have no wire" in output


def test_routed_net_taken_out_of_the_parasitics_fails(tmp_path):
    spef = str(CASES / "flat_drivers_part.spef")
    code, output = run([sys.executable, str(CASES / "flat_spef_cut.py"), "--spef", spef, "--net", "n1", "--out", str(tmp_path),
                        "--", *check_command(tmp_path / "check")])
    assert code == 0
    assert "flat_spef_cut: took the *D_NET of n1 out of" in output
    assert ("failure: driver without parasitics: u_part0/in_buffer/Y net u_part0/n1: "
            "BUFx2_ASAP7_75t_R with 1 load in the netlist (first u_part0/flop/D), routed with 3 wire statements at line 41") in output
    assert "u_part1/in_buffer/Y net u_part1/n1" in output
    assert "9 drivers without parasitics (2 constant, 5 without wire of which 2 abutted, 2 failing)" in output
    assert "flat_timing: FAIL: 2 failures" in output
    assert "flat_spef_cut: PASS" in output


def test_case_setting_in_one_mode_leaves_a_routed_net_failing(tmp_path):
    spef = tmp_path / "flat_drivers_part.spef"
    text = (CASES / "flat_drivers_part.spef").read_text()
    start = text.index("*D_NET n1 ")
    spef.write_text(text[:start] + text[text.index("*END\n", start) + 5:])
    code, output = run(check_command(tmp_path / "check", partition_spef=spef,
                                     modes=("func=flat_small.sdc", "held=flat_drivers_case.sdc")))
    assert code == 1
    assert "failure: driver without parasitics: u_part0/in_buffer/Y net u_part0/n1" in output
    assert "without wire, no load: spare_in net spare_in" in output


def test_abutted_net_without_a_layout_fails(tmp_path):
    code, output = run(check_command(tmp_path, partition_def=None))
    assert code == 1
    assert ("failure: driver without parasitics: u_part0/spare_buffer/Y net u_part0/abutted: BUFx2_ASAP7_75t_R with 1 load in the netlist "
            "(first u_part0/spare_gate/A) and no partition DEF given, so its class cannot be decided") in output
    assert ("without wire, no load: u_part0/spare_gate/Y net u_part0/spare: NAND2xp5_ASAP7_75t_R with no load in the "
            "netlist (no partition DEF given)") in output
    assert "flat_timing: FAIL: 2 failures" in output


def test_dry_run_notes_the_drivers_it_cannot_class(tmp_path):
    code, output = run(check_command(tmp_path, partition_def=None) + ["--estimated"])
    assert code == 0
    assert "note: driver without parasitics: u_part0/spare_buffer/Y net u_part0/abutted" in output
    assert "DRY RUN" in output


def test_net_missing_from_the_layout_fails(tmp_path):
    code, output = run(check_command(tmp_path, partition_def=CASES / "flat_drivers_top.def"))
    assert code == 1
    assert "has no net abutted, so its class cannot be decided" in output


def test_missing_layout_fails(tmp_path):
    code, output = run(check_command(tmp_path, top_def=tmp_path / "missing.def"))
    assert code == 1
    assert "inputs are missing, so flat timing could not run" in output


# Parsing

def test_def_nets_count_wire_statements():
    nets = flat_timing.def_nets(CASES / "flat_drivers_part.def", {"n1", "abutted", "spare", "absent"})
    assert nets["n1"] == {"line": 41, "wires": 3, "text": "- n1 ( in_buffer Y ) ( flop D ) + USE SIGNAL"}
    assert nets["abutted"]["wires"] == 0
    assert nets["spare"]["wires"] == 0
    assert "absent" not in nets


def test_def_without_nets_section(tmp_path):
    layout = tmp_path / "empty.def"
    layout.write_text("VERSION 5.8 ;\nDESIGN empty ;\nEND DESIGN\n")
    assert flat_timing.def_nets(layout, {"n1"}) is None


def test_escaped_def_names_match_the_timer():
    driver = {"net": "u_part2/u_wb.q[3]$_DFF_P_", "level": "u_part2", "source": "-", "loads": 1, "cell": "BUFx2_ASAP7_75t_R",
              "first": "u_part2/x/A"}
    assert flat_timing.level_net(driver) == ("partition", "u_wb.q[3]$_DFF_P_")
    nets = {"u_wb.q[3]$_DFF_P_": {"line": 7, "wires": 0, "text": r"- u_wb.q\[3\]$_DFF_P_ ( a Y ) ( x A ) + USE SIGNAL ;"}}
    kind, text = flat_timing.driver_class("u_part2/a/Y", driver, {"partition": ("part.def", nets)})
    assert kind == "abutted"
    assert "line 7 of part.def gives no wire" in text


def test_timer_lines_are_read():
    text = ("Found 2 unannotated drivers.\n"
            "flat_driver: u_part0/tie_high/H net u_part0/tied level u_part0 cell TIEHIx1_ASAP7_75t_R logic 1 source tie "
            "loads 1 first u_part0/spare_gate/B\n"
            "flat_driver: odd/Y unknown\n")
    found = flat_timing.drivers(text)
    assert found["u_part0/tie_high/H"]["source"] == "tie"
    assert found["u_part0/tie_high/H"]["loads"] == 1
    kind, text = flat_timing.driver_class("odd/Y", found["odd/Y"], {})
    assert kind is None
    assert "cannot be decided" in text


def test_routed_net_is_neither():
    driver = {"net": "n9", "level": "top", "source": "-", "loads": 0, "cell": "BUFx2_ASAP7_75t_R", "first": "-"}
    kind, text = flat_timing.driver_class("b/Y", driver, {"top": ("top.def", {"n9": {"line": 3, "wires": 2, "text": "- n9"}})})
    assert kind is None
    assert "routed with 2 wire statements at line 3 of top.def, yet without parasitics" in text
