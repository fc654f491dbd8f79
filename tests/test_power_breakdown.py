"""Checks of the power breakdown, on small sign-off folders"""

import csv
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_breakdown.py"
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"

# Instance, cell, mW and the group that the clock log gives
PART_ROWS = [
    ("u_ram0", "ram_small", 2.0, "sequential"),
    ("u_ram1", "ram_small", 3.0, "sequential"),
    ("data_q[0]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 0.4, "sequential"),
    ("data_q[1]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 0.6, "sequential"),
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", 0.25, "clock"),
    ("clock_gate", "ICGx1_ASAP7_75t_R", 0.05, "clock"),
    ("hold1", "HB1xp67_ASAP7_75t_R", 0.1, None),
    ("hold_port_2", "BUFx2_ASAP7_75t_R", 0.02, None),
    ("load_slew3", "HB2xp67_ASAP7_75t_R", 0.03, None),
    ("_104_", "AND2x2_ASAP7_75t_R", 0.2, None),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0, None),
]
PART_GROUPS = {"macro_power_mw": 8.0, "sequential_power_mw": 1.0, "clock_power_mw": 0.3, "combinational_power_mw": 0.35}
TOP_ROWS = [("u_part0", "part_small", 0.0, None), ("u_part1", "part_small", 0.0, None),
            ("clkbuf_top", "BUFx8_ASAP7_75t_R", 0.5, "clock"), ("_7_", "INVx1_ASAP7_75t_R", 0.25, None)]

MACRO_LIB = """library (ram_small) {
  cell(ram_small) {
    pin(clk) { direction : input; internal_power() { rise_power(scalar) { values("1.0"); } } }
  }
}
"""
BLOCK_LIB = """library (part_small_typical) {
  cell ("part_small") {
    pin("clk") { direction : input; capacitance : 1.0; }
  }
}
"""


def write_level(folder, top, rows, figures, libs, gds="a1", block_gds=None, config=""):
    power = folder / "power"
    power.mkdir(parents=True)
    lines = [HEADER]
    for name, cell, milliwatts, _ in rows:
        watts = milliwatts / 1e3
        lines.append(f"{name}\t{cell}\t{watts * 0.7!r}\t{watts * 0.2!r}\t{watts * 0.1!r}\t{watts!r}\n")
    (power / "instances.tsv").write_text("".join(lines))
    groups = [f"GROUP {group} {name}\n" for name, _, _, group in rows if group == "sequential"]
    groups += [f"GROUP {group} {name}\n" for name, _, _, group in rows if group == "clock"]
    (power / "clocks.log").write_text("".join(groups) + "CLOCK clk 1e-9 4\nSCRIPT FINISHED\n")
    (power / "power.log").write_text("[WARNING STA-1212] a.lib line 1, timing group from output port.\nPINS 40\nSCRIPT FINISHED\n")
    (power / "unannotated.txt").write_text("")
    for index, text in enumerate(libs):
        (power / f"macro{index}.lib").write_text(text)
    inputs = {f"build/{top}/final.gds": gds}
    if block_gds:
        inputs["build/part_small/final.gds"] = block_gds
    report = {"name": top, "top": top, "not_run": [], "figures": figures, "inputs": inputs}
    (folder / "report.json").write_text(json.dumps(report))
    (folder / f"{top}.toml").write_text(config)
    return folder


def part_level(root, total=8.0 + 1.0 + 0.3 + 0.35, **changes):
    figures = {"power_mw": total, **PART_GROUPS}
    return write_level(root / "part_small", "part_small", PART_ROWS, figures, [MACRO_LIB],
                       config="[power]\nmacro_mw.ram_small = 1.5\n", **changes)


def run(folder, *extra):
    command = [sys.executable, str(SCRIPT), "--signoff", str(folder), "--config", str(folder / f"{folder.name}.toml"), *map(str, extra)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    print(result.stdout)
    return result.returncode, result.stdout


def row(output, label):
    return next(line for line in output.splitlines() if line.startswith(label)).split()[len(label.split()):]


# Partition level

def test_partition_adds_up(tmp_path):
    code, output = run(part_level(tmp_path), "--csv", tmp_path / "power.csv")
    assert code == 0
    assert row(output, "macro ram_small") == ["2", "5.000", "3.000", "8.000"]
    assert row(output, "flops") == ["2", "1.000", "1.000"]
    assert row(output, "clock tree") == ["2", "0.300", "0.300"]
    assert row(output, "hold buffers") == ["3", "0.150", "0.150"]
    assert row(output, "  HB* cells under other names") == ["1", "0.030", "0.030"]
    assert row(output, "other standard cells") == ["2", "0.200", "0.200"]
    assert row(output, "standard-cell power, macros left out") == ["9", "1.650", "1.650"]
    assert row(output, "total") == ["11", "6.650", "3.000", "9.650"]
    table = {line["group"]: line for line in csv.DictReader((tmp_path / "power.csv").open())}
    assert table["hold buffers, HB* cells under other names"]["total_mw"] == "0.030000"
    assert table["macro ram_small"]["added_mw"] == "3.000000"
    assert output.strip().splitlines()[-1].startswith("power_breakdown: PASS")


def test_partition_total_off_by_a_tenth_fails(tmp_path):
    code, output = run(part_level(tmp_path, total=9.75))
    assert code == 1
    assert "FAIL power_mw: 9.650 mW" in output


def test_truncated_table_fails(tmp_path):
    folder = part_level(tmp_path)
    table = folder / "power" / "instances.tsv"
    lines = table.read_text().splitlines()
    table.write_text("\n".join(lines[:-2] + [lines[-2][:-4]]))
    code, output = run(folder)
    assert code == 1
    assert "instances.tsv line 11: internal, switching and leakage do not add up" in output


def test_table_cut_at_a_line_fails_against_the_netlist(tmp_path):
    folder = part_level(tmp_path)
    table = folder / "power" / "instances.tsv"
    table.write_text("".join(table.read_text().splitlines(keepends=True)[:-2]))
    netlist = tmp_path / "part_small.v"
    netlist.write_text("module part_small (clk);\n input clk;\n" +
                       "".join(f" {cell} \\{name} (.A(clk));\n" for name, cell, _, _ in PART_ROWS if "FILLER" not in cell) +
                       "endmodule\n")
    code, output = run(folder, "--netlist", netlist)
    assert code == 1
    assert "instances of" in output and "are not in the power table, such as _104_" in output


def test_unknown_column_fails(tmp_path):
    folder = part_level(tmp_path)
    table = folder / "power" / "instances.tsv"
    table.write_text(table.read_text().replace("total_w", "total_w\tglitch_w", 1))
    code, output = run(folder)
    assert code == 1
    assert "the header must be" in output


def test_missing_clock_log_fails(tmp_path):
    folder = part_level(tmp_path)
    (folder / "power" / "clocks.log").unlink()
    code, output = run(folder)
    assert code == 1
    assert "no clock log" in output


# Top level with hardened partitions

def top_level(root, block_gds="b2"):
    part_level(root, gds="b2")
    figures = {"power_mw": 2 * 9.65 + 0.75, "macro_power_mw": 2 * 9.65, "clock_power_mw": 0.5, "combinational_power_mw": 0.25}
    return write_level(root / "top_small", "top_small", TOP_ROWS, figures, [BLOCK_LIB], block_gds=block_gds)


def test_top_counts_partitions_with_their_own_runs(tmp_path):
    code, output = run(top_level(tmp_path))
    assert code == 0
    assert "each part_small counts with the 9.650 mW of its own run" in output
    assert row(output, "partition part_small") == ["2", "0.000", "19.300", "19.300"]
    assert row(output, "standard-cell power, macros left out") == ["2", "0.750", "0.750"]


def test_top_with_partition_run_of_another_gds_fails(tmp_path):
    code, output = run(top_level(tmp_path, block_gds="c3"))
    assert code == 1
    assert "part_small counts with its Liberty power alone" in output
    assert "FAIL power_mw" in output
