"""Checks of the hand-off script's arc delays, on a small Liberty model"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "handoff.py"

MODEL = """library (block_slow) {
  cell ("block") {
    pin ("clk") { direction : input; clock : true; }
    pin ("a") {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("12.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-3.0"); }
        fall_constraint (scalar) { values ("-4.0"); }
      }
    }
    pin ("y") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("50.0"); }
        cell_fall (scalar) { values ("52.0"); }
      }
    }
  }
}
"""


def run(tmp_path, delays):
    (tmp_path / "model.lib").write_text(MODEL)
    (tmp_path / "arcs.txt").write_text("# port setup hold\n" + delays)
    return subprocess.run([sys.executable, str(SCRIPT), "arcs", "--model", str(tmp_path / "model.lib"),
                           "--delays", str(tmp_path / "arcs.txt"), "--out", str(tmp_path / "out.lib")],
                          capture_output=True, text=True)


def test_no_delay_copies_the_model(tmp_path):
    result = run(tmp_path, "")
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "out.lib").read_text() == MODEL


def test_setup_and_hold_delays_land_on_their_arcs(tmp_path):
    result = run(tmp_path, "a 5.00 2.00\ny 7.00 0.00\n")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out.lib").read_text()
    # An input's setup constraint grows by the setup delay, its hold constraint by the hold delay
    assert 'values ("15");' in text and 'values ("17");' in text
    assert 'values ("-1");' in text and 'values ("-2");' in text
    # An output's clock-to-output arc grows by the setup delay
    assert 'values ("57");' in text and 'values ("59");' in text


def test_a_delay_without_an_arc_fails(tmp_path):
    result = run(tmp_path, "clk 3.00 0.00\n")
    assert result.returncode != 0
    assert "no arc to carry" in result.stderr


def test_an_unread_line_fails(tmp_path):
    result = run(tmp_path, "a 5.00\n")
    assert result.returncode != 0
    assert "unread line" in result.stderr
