"""The hold chain counter on a small layout, and its failures on bad ones"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEF = """
MACRO HB1xp67_ASAP7_75t_R
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END HB1xp67_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
"""

# A port into a chain of two delay cells, and a flop's output into a plain
# buffer that is a hold buffer by its name alone, on the next flop's scan
# input, beside a buffer that is none
COMPONENTS = """COMPONENTS 6 ;
- ff1 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- ff2 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- hold1 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- hold2 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- hold_port_3 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- other BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
"""
NETS = """NETS 6 ;
- wb_data[7] ( PIN wb_data[7] ) ( hold1 A ) + USE SIGNAL ;
- n1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
- n2 ( hold2 Y ) ( ff2 D ) + USE SIGNAL ;
- q1 ( ff1 QN ) ( hold_port_3 A ) ( other A ) + USE SIGNAL ;
- n3 ( hold_port_3 Y ) ( ff2 SI ) + USE SIGNAL ;
- n4 ( other Y ) ( ff1 D ) + USE SIGNAL ;
END NETS
"""


def layout(tmp_path, nets=NETS, lef=LEF):
    (tmp_path / "cells.lef").write_text(lef)
    (tmp_path / "small.def").write_text("VERSION 5.8 ;\nDESIGN small ;\n" + COMPONENTS + nets + "END DESIGN\n")
    return [sys.executable, str(ROOT / "scripts" / "hold_chains.py"), "--def", str(tmp_path / "small.def"),
            "--lef", str(tmp_path / "cells.lef"), "--list", str(tmp_path / "chains.txt")]


def run(command):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    print(result.stdout)
    return result.returncode, result.stdout


def test_counts_buffers_by_chain(tmp_path):
    code, output = run(layout(tmp_path))
    assert code == 0
    assert "3 hold buffers in 2 chains" in output
    assert "2 buffers in    1 chains: input port wb_data" in output
    assert "1 buffers in    1 chains: scan chain (flop to scan input)" in output
    assert (tmp_path / "chains.txt").read_text().splitlines() == [
        "input port wb_data\tPIN/wb_data[7]\t2\t1", "scan chain (flop to scan input)\tff1/QN\t1\t1"]


def test_fails_on_a_loose_hold_buffer(tmp_path):
    code, output = run(layout(tmp_path, NETS.replace("- n2 ( hold2 Y ) ( ff2 D ) + USE SIGNAL ;\n", "")))
    assert code == 1
    assert "FAIL 1 hold buffers are not connected, such as ['hold2']" in output


def test_fails_on_a_pin_without_direction(tmp_path):
    code, output = run(layout(tmp_path, lef=LEF.replace("  PIN SI\n    DIRECTION INPUT ;\n  END SI\n", "")))
    assert code == 1
    assert "FAIL no direction for 1 pins, such as [('SDFHx1_ASAP7_75t_R', 'SI')]" in output


def test_fails_on_a_layout_without_nets(tmp_path):
    code, output = run(layout(tmp_path, nets=""))
    assert code == 1
    assert "has no NETS section" in output
