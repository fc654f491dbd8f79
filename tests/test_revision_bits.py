"""The revision bit check on a small netlist, and its failures on bad ones"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REVISION = 0x20


def pin(name, direction):
    return f"  PIN {name}\n    DIRECTION {direction} ;\n  END {name}\n"


def macro(name, pins):
    return f"MACRO {name}\n  CLASS CORE ;\n" + "".join(pin(*entry) for entry in pins) + f"END {name}\n"


LEF = (macro("TIEHIx1_ASAP7_75t_R", [("H", "OUTPUT")])
       + macro("TIELOx1_ASAP7_75t_R", [("L", "OUTPUT")])
       + macro("AND2x2_ASAP7_75t_R", [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")])
       + macro("AND3x1_ASAP7_75t_R", [("A", "INPUT"), ("B", "INPUT"), ("C", "INPUT"), ("Y", "OUTPUT")])
       + macro("BUFx2_ASAP7_75t_R", [("A", "INPUT"), ("Y", "OUTPUT")])
       + macro("DFFHQNx1_ASAP7_75t_R", [("CLK", "INPUT"), ("D", "INPUT"), ("QN", "OUTPUT")]))


def prefix(bit):
    return f"\\u_rename.u_debug.g_revision[{bit}].u_revision_bit"


def tie(bit, value):
    kind, pin_name, block = ("TIEHIx1_ASAP7_75t_R", "H", "g_high") if value else ("TIELOx1_ASAP7_75t_R", "L", "g_low")
    return f"  {kind} {prefix(bit)}.{block}.u_tie  (.{pin_name}(tie_{bit}));"


def gate(bit, live="hit"):
    return f"  AND2x2_ASAP7_75t_R {prefix(bit)}.u_gate  (.A({live}), .B(tie_{bit}), .Y(rev_{bit}));"


def register(bit, data=None):
    return f"  DFFHQNx1_ASAP7_75t_R \\rdata[{bit}]$_DFF_P_  (.CLK(clk), .D({data or f'rev_{bit}'}), .QN(q[{bit}]));"


def cells(ties=None, gates=None, registers=None):
    ties = ties if ties is not None else {bit: tie(bit, REVISION >> bit & 1) for bit in range(8)}
    gates = gates if gates is not None else {bit: gate(bit) for bit in range(8)}
    registers = registers if registers is not None else {bit: register(bit) for bit in range(8)}
    return [line for group in (ties, gates, registers) for _, line in sorted(group.items())]


def netlist(lines):
    wires = "".join(f"  wire tie_{bit};\n  wire rev_{bit};\n" for bit in range(8))
    return ("module milo_prf(clk, dbg_hit, q);\n  input clk;\n  input dbg_hit;\n  output [7:0] q;\n  wire hit;\n" + wires
            + "  BUFx2_ASAP7_75t_R hit_buffer (.A(dbg_hit), .Y(hit));\n" + "\n".join(lines) + "\nendmodule\n")


def run(tmp_path, lines):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "milo_prf.v").write_text(netlist(lines))
    result = subprocess.run([sys.executable, str(ROOT / "scripts/revision_bits.py"), "--netlist", str(tmp_path / "milo_prf.v"),
                             "--lef", str(tmp_path / "cells.lef")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    print(result.stdout)
    return result.returncode, result.stdout


def test_passes_on_eight_bits(tmp_path):
    code, output = run(tmp_path, cells())
    assert code == 0
    assert "PASS, 8 revision bits, each a tie and a gate of its own: revision 2.0 (0x20)" in output
    row = [line for line in output.splitlines() if line.startswith("5 ")][0].split()
    assert row[:6] == ["5", "1", "u_rename.u_debug.g_revision[5].u_revision_bit.g_high.u_tie", "TIEHIx1_ASAP7_75t_R",
                       "u_rename.u_debug.g_revision[5].u_revision_bit.u_gate", "AND2x2_ASAP7_75t_R"]
    assert row[6:8] == ["A", "rdata[5]$_DFF_P_/D"]


def test_fails_on_a_shared_gate(tmp_path):
    # bits 2 and 3 go through one AND3, and bit 3's own gate is gone
    gates = {bit: gate(bit) for bit in range(8)}
    gates[2] = f"  AND3x1_ASAP7_75t_R {prefix(2)}.u_gate  (.A(hit), .B(tie_2), .C(tie_3), .Y(rev_2));"
    del gates[3]
    registers = {bit: register(bit) for bit in range(8)}
    registers[3] = register(3, "hit")
    code, output = run(tmp_path, cells(gates=gates, registers=registers))
    assert code == 1
    assert "failure: bits 2, 3 share gate u_rename.u_debug.g_revision[2].u_revision_bit.u_gate" in output
    assert "FAIL, 1 failures" in output


def test_fails_on_a_missing_tie(tmp_path):
    ties = {bit: tie(bit, REVISION >> bit & 1) for bit in range(8)}
    del ties[5]
    code, output = run(tmp_path, cells(ties=ties))
    assert code == 1
    assert "7 tie cells named as revision bits" in output
    assert "failure: bit 5 has no tie cell" in output


def test_fails_on_a_tie_with_two_loads(tmp_path):
    registers = {bit: register(bit) for bit in range(8)}
    registers[6] = register(6, "tie_6")
    code, output = run(tmp_path, cells(registers=registers))
    assert code == 1
    assert "failure: bit 6: tie u_rename.u_debug.g_revision[6].u_revision_bit.g_low.u_tie drives 2 pins, not exactly one gate's" in output


def test_fails_on_an_unread_gate(tmp_path):
    registers = {bit: register(bit) for bit in range(8)}
    registers[0] = register(0, "hit")
    code, output = run(tmp_path, cells(registers=registers))
    assert code == 1
    assert "failure: bit 0: the output of gate u_rename.u_debug.g_revision[0].u_revision_bit.u_gate (AND2x2_ASAP7_75t_R) reaches no logic" in output


def test_fails_on_a_constant_gate(tmp_path):
    gates = {bit: gate(bit) for bit in range(8)}
    gates[4] = gate(4, "1'b1")
    code, output = run(tmp_path, cells(gates=gates))
    assert code == 1
    assert "failure: bit 4: gate u_rename.u_debug.g_revision[4].u_revision_bit.u_gate has no input besides its tie that is not a constant" in output


def test_fails_on_a_netlist_without_the_top(tmp_path):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "other.v").write_text("module other(a);\n  input a;\nendmodule\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts/revision_bits.py"), "--netlist", str(tmp_path / "other.v"),
                             "--lef", str(tmp_path / "cells.lef")], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    assert result.returncode == 1
    assert "failure: no module milo_prf in the netlists" in result.stdout
