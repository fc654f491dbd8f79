"""The spare group check on a small layout, and its failures on bad ones"""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def pin(name, direction, use="SIGNAL"):
    return f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n  END {name}\n"


def macro(name, kind, width, height, pins=""):
    supply = pin("VDD", "INOUT", "POWER") + pin("VSS", "INOUT", "GROUND") if kind.startswith("CORE") else ""
    return f"MACRO {name}\n  CLASS {kind} ;\n  SIZE {width} BY {height} ;\n{pins}{supply}END {name}\n"


LEF = ("SITE core\n  CLASS CORE ;\n  SIZE 0.054 BY 0.270 ;\nEND core\n"
       + macro("SDFHx1_ASAP7_75t_R", "CORE", 1.35, 0.27, pin("CLK", "INPUT", "CLOCK") + pin("D", "INPUT") + pin("SE", "INPUT")
               + pin("SI", "INPUT") + pin("QN", "OUTPUT"))
       + macro("NAND2x1_ASAP7_75t_R", "CORE", 0.324, 0.27, pin("A", "INPUT") + pin("B", "INPUT") + pin("Y", "OUTPUT"))
       + macro("INVx1_ASAP7_75t_R", "CORE", 0.162, 0.27, pin("A", "INPUT") + pin("Y", "OUTPUT"))
       + macro("INVx2_ASAP7_75t_R", "CORE", 0.216, 0.27, pin("A", "INPUT") + pin("Y", "OUTPUT"))
       + macro("TIEHIx1_ASAP7_75t_R", "CORE TIEHIGH", 0.162, 0.27, pin("H", "OUTPUT"))
       + macro("TIELOx1_ASAP7_75t_R", "CORE TIELOW", 0.162, 0.27, pin("L", "OUTPUT"))
       + macro("FILLER_ASAP7_75t_R", "CORE SPACER", 0.054, 0.27)
       + macro("TAPCELL_ASAP7_75t_R", "CORE WELLTAP", 0.108, 0.27)
       + macro("ram", "BLOCK", 5.0, 5.0))

SETTINGS = """level = "small"

[spares]
prefix = "spare"
cells = [
  { role = "ff0", master = "SDFHx1_ASAP7_75t_R" },
  { role = "nand2", master = "NAND2x1_ASAP7_75t_R" },
  { role = "inv0", master = "INVx1_ASAP7_75t_R" },
  { role = "tiehi", master = "TIEHIx1_ASAP7_75t_R" },
  { role = "tielo", master = "TIELOx1_ASAP7_75t_R" },
]
tie_high = ["nand2"]
reach = 10.0
spread = 2.0
area_pct = [50.0, 80.0]
priority = [{ cells = ["u_a.*"], groups = 1 }]
"""

# Two groups, at the lower left and the upper right of a 21.6 um core
GROUPS = {"g01": (4000, 4050), "g02": (15000, 15120)}
# Logic cells: three lie within reach of g01 only, the flop within reach of
# g02 only, and u_c.n4 within reach of both
LOGIC = [
    "- u_a.q\\[0\\] INVx1_ASAP7_75t_R + PLACED ( 4000 5400 ) N ;",
    "- u_b.n2 INVx1_ASAP7_75t_R + PLACED ( 2000 12150 ) FS ;",
    "- u_a.reg SDFHx1_ASAP7_75t_R + PLACED ( 12000 12150 ) E ;",
    "- tie_logic TIEHIx1_ASAP7_75t_R + PLACED ( 8000 6210 ) N ;",
    "- u_c.n4 INVx2_ASAP7_75t_R + PLACED ( 9000 9180 ) N ;",
]
OTHERS = ["- ram0 ram + FIXED ( 10000 1080 ) N ;", "- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;",
          "- TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;"] + [
          f"- FILLER_{index} FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( {540 + 54 * index} 0 ) N ;" for index in range(10)]
LOGIC_NETS = [
    "- n1 ( tie_logic H ) ( u_a.q\\[0\\] A ) + USE SIGNAL ;",
    "- n2 ( u_a.q\\[0\\] Y ) ( u_b.n2 A ) ( u_a.reg D )\n      + ROUTED M2 ( 6081 8235 ) ( * 12285 )\n      NEW M3 ( 2081 12285 ) ( 6081 * ) VIA23 ;",
]


def group(label, x, y, skip=(), master=None, move=None):
    places = {"ff0": (x, y, "N"), "nand2": (x, y + 270, "FS"), "inv0": (x + 400, y + 270, "FS"),
              "tiehi": (x + 600, y + 270, "FS"), "tielo": (x + 800, y + 270, "FS")}
    masters = {"ff0": "SDFHx1_ASAP7_75t_R", "nand2": "NAND2x1_ASAP7_75t_R", "inv0": "INVx1_ASAP7_75t_R",
               "tiehi": "TIEHIx1_ASAP7_75t_R", "tielo": "TIELOx1_ASAP7_75t_R"}
    masters.update(master or {})
    places.update(move or {})
    return [f"- spare_{label}_{role} {masters[role]} + SOURCE USER + PLACED ( {px} {py} ) {orient} ;"
            for role, (px, py, orient) in places.items() if role not in skip]


def group_nets(label, high=None, low=None):
    high = high or ["nand2 A", "nand2 B"]
    low = low or ["inv0 A", "ff0 D", "ff0 SE", "ff0 SI"]
    return [f"- spare_{label}_hi ( spare_{label}_tiehi H ) {' '.join(f'( spare_{label}_{entry} )' for entry in high)} + USE SIGNAL"
            "\n      + ROUTED M1 ( 4100 4400 ) ( 4500 * ) NEW M2 ( 4500 4400 ) VIA12 ;",
            f"- spare_{label}_lo ( spare_{label}_tielo L ) {' '.join(f'( spare_{label}_{entry} )' for entry in low)} + USE SIGNAL ;"]


def write_def(path, components, nets):
    rows = "\n".join(f"ROW ROW_{index} core 0 {270 * index} {'N' if index % 2 == 0 else 'FS'} DO 400 BY 1 STEP 54 0 ;"
                     for index in range(80))
    text = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
            "DIEAREA ( 0 0 ) ( 21600 21600 ) ;", rows]
    text += [f"COMPONENTS {len(components)} ;"] + ["    " + line for line in components] + ["END COMPONENTS"]
    if nets is not None:
        text += [f"NETS {len(nets)} ;"] + ["    " + line for line in nets] + ["END NETS"]
    path.write_text("\n".join(text + ["END DESIGN", ""]))


def layout(tmp_path, groups=None, nets=None, logic=None, settings=SETTINGS, lef=LEF):
    groups = groups if groups is not None else {label: group(label, *place) for label, place in GROUPS.items()}
    components = (logic if logic is not None else LOGIC) + OTHERS + [line for lines in groups.values() for line in lines]
    if nets is None:
        clock = ("- clk ( PIN clk ) ( u_a.reg CLK ) " + " ".join(f"( spare_{label}_ff0 CLK )" for label in groups)
                 + " + USE CLOCK\n      + ROUTED M4 ( 100 200 ) ( * 20000 ) ;")
        nets = LOGIC_NETS + [clock] + [line for label in groups for line in group_nets(label)]
    (tmp_path / "cells.lef").write_text(lef)
    (tmp_path / "small.toml").write_text(settings)
    write_def(tmp_path / "small.def", components, nets)
    return ["--def", str(tmp_path / "small.def"), "--settings", str(tmp_path / "small.toml"), "--lef", str(tmp_path / "cells.lef")]


def run(arguments, script="scripts/spares.py"):
    result = subprocess.run([sys.executable, str(ROOT / script), *arguments], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=60)
    print(result.stdout)
    return result.returncode, result.stdout


def test_passes_on_two_complete_groups(tmp_path):
    code, output = run(layout(tmp_path) + ["--json", str(tmp_path / "spares.json")])
    assert code == 0
    # Spares 2 x 0.5832 and logic 0.55404 um2, the tie among the logic
    assert "cell_area_um2 1.72044 from classes CORE, CORE TIEHIGH, CORE TIELOW, spares included" in output
    assert "CORE SPACER (filler and decap) 10 cells 0.14580 um2; CORE WELLTAP (tap) 2 cells 0.05832 um2; BLOCK (macro) 1 cells 25.00000 um2" in output
    assert "PASS spare area: 67.797% (1.16640 of 1.72044 um2" in output
    assert "PASS complete groups: 2 of 2 groups complete" in output
    assert "PASS reach: 5 logic cells, worst 8.269 um (u_b.n2 from g01), 0 beyond 10.0 um" in output
    assert "PASS ties: 12 inputs on their group's ties, flop clocks on 1 nets (clk)" in output
    # u_a.q[0] lies 1.24 um from g01, u_a.reg 4.34 um from g02
    assert "REPORT priority u_a.*: 1 complete groups within 2.0 um of its 2 cells, planned 1" in output
    figures = json.loads((tmp_path / "spares.json").read_text())["figures"]
    assert abs(figures["core_area_um2"] - 21.6 * 21.6) < 1e-6
    assert abs(figures["utilization_with_spares_pct"] - 100 * (1.72044 + 0.05832 + 25) / 21.6 ** 2) < 1e-6
    assert figures["group_centres"]["g01"] == [4.576, 4.401]


def test_centre_follows_orientation(tmp_path):
    # u_a.reg turned E is 0.27 wide and 1.35 high, so its centre is at
    # (12.135, 12.825), not at (12.675, 12.285) as it would be turned N
    code, output = run(layout(tmp_path, logic=[line for line in LOGIC if "u_a.reg" in line])
                       + ["--json", str(tmp_path / "spares.json")])
    figures = json.loads((tmp_path / "spares.json").read_text())["figures"]
    assert code == 0
    assert figures["worst_cell"] == "u_a.reg"
    centre = figures["group_centres"]["g02"]
    assert abs(figures["worst_distance_um"] - ((centre[0] - 12.135) ** 2 + (centre[1] - 12.825) ** 2) ** 0.5) < 1e-6


def test_fails_on_incomplete_groups(tmp_path):
    groups = {"g01": group("g01", *GROUPS["g01"], skip=("inv0",)),
              "g02": group("g02", *GROUPS["g02"], master={"nand2": "INVx2_ASAP7_75t_R"}),
              "g03": group("g03", 9000, 9000, move={"tielo": (12000, 9270, "FS")})}
    nets = LOGIC_NETS + ["- clk ( PIN clk ) ( u_a.reg CLK ) ( spare_g01_ff0 CLK ) ( spare_g02_ff0 CLK ) ( spare_g03_ff0 CLK ) ;"]
    nets += group_nets("g01", low=["ff0 D", "ff0 SE", "ff0 SI"]) + group_nets("g02", high=["nand2 A"]) + group_nets("g03")
    code, output = run(layout(tmp_path, groups=groups, nets=nets))
    assert code == 1
    assert ("FAIL complete groups: 0 of 3 groups complete; g01: no inv0; g02: nand2 is INVx2_ASAP7_75t_R, planned "
            "NAND2x1_ASAP7_75t_R; g03: spare_g03_tielo 2.07 um from the centre") in output
    # With no complete group every logic cell is beyond reach
    assert "FAIL reach: 5 logic cells, worst inf um" in output


def test_fails_on_ties(tmp_path):
    nets = LOGIC_NETS + ["- clk ( PIN clk ) ( u_a.reg CLK ) ( spare_g02_ff0 CLK ) ;"]
    # g01's nand2 sits on the low tie, its flop has no clock, and its inverter drives a net
    nets += group_nets("g01", high=["nand2 A"], low=["nand2 B", "inv0 A", "ff0 D", "ff0 SE", "ff0 SI"])
    nets += ["- spare_out ( spare_g01_inv0 Y ) ( u_c.n4 A ) ;"]
    # g02's inverter hangs on g01's low tie
    nets += group_nets("g02", low=["ff0 D", "ff0 SE", "ff0 SI"])
    nets = [line.replace("( spare_g01_ff0 SI )", "( spare_g01_ff0 SI ) ( spare_g02_inv0 A )") for line in nets]
    code, output = run(layout(tmp_path, nets=nets))
    assert code == 1
    assert "FAIL ties:" in output
    for fault in ("spare_g01_nand2/B on net spare_g01_lo driven by spare_g01_tielo/L, planned spare_g01_tiehi",
                  "spare_g01_ff0/CLK is on no net", "spare_g01_inv0/Y drives net spare_out",
                  "spare_g02_inv0/A on net spare_g01_lo driven by spare_g01_tielo/L, planned spare_g02_tielo"):
        assert fault in output
    assert "5 faults" in output
    assert "PASS complete groups" in output


def test_open_output_net_is_open(tmp_path):
    nets = None
    arguments = layout(tmp_path, nets=nets)
    text = (tmp_path / "small.def").read_text().replace("END NETS", "    - dangling ( spare_g01_nand2 Y ) ;\nEND NETS")
    (tmp_path / "small.def").write_text(text)
    code, output = run(arguments)
    assert code == 0
    assert "PASS ties" in output


def test_fails_beyond_reach(tmp_path):
    far = LOGIC + ["- u_c.far INVx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;"]
    code, output = run(layout(tmp_path, logic=far))
    assert code == 1
    assert "FAIL reach: 6 logic cells, worst 13.925 um (u_c.far from g02), 1 beyond 10.0 um" in output
    assert "such as u_c.far" in output


def test_fails_near_cells_to_avoid(tmp_path):
    settings = SETTINGS + 'avoid = ["u_b.*"]\navoid_distance = 9.0\n'
    code, output = run(layout(tmp_path, settings=settings))
    assert code == 1
    assert "FAIL avoid: 1 groups within 9.0 um of the 1 cells of u_b.*: g01 8.27 um from u_b.n2" in output


def test_fails_on_a_master_without_lef(tmp_path):
    code, output = run(layout(tmp_path, logic=LOGIC + ["- u_c.odd NOR2x1_ASAP7_75t_R + PLACED ( 9000 9000 ) N ;"]))
    assert code == 1
    assert "FAIL 1 components of masters in no LEF: NOR2x1_ASAP7_75t_R (1)" in output


def test_fails_on_a_layout_without_nets(tmp_path):
    arguments = layout(tmp_path)
    write_def(tmp_path / "small.def", LOGIC + OTHERS, None)
    code, output = run(arguments)
    assert code == 1
    assert "has no NETS section" in output


def test_fails_on_an_unknown_setting(tmp_path):
    code, output = run(layout(tmp_path, settings=SETTINGS + "groups_per_row = 2\n"))
    assert code == 1
    assert "unknown keys ['groups_per_row']" in output


def test_fails_on_an_unknown_class(tmp_path):
    lef = LEF + macro("ENDCAP_R", "ENDCAP PRE", 0.054, 0.27)
    code, output = run(layout(tmp_path, lef=lef, logic=LOGIC + ["- end_0 ENDCAP_R + PLACED ( 0 540 ) N ;"]))
    assert code == 1
    assert "cells of LEF classes that the area rule does not know: {'ENDCAP PRE': 1}" in output


def test_case_removes_the_only_group_in_reach(tmp_path):
    arguments = layout(tmp_path)
    code, output = run(["--def", arguments[1], "--out", str(tmp_path / "case"), "--", *arguments[2:]],
                       script="tests/cases/spares_group_removed.py")
    assert code == 0
    assert "removing g01 (5 cells), the only group within reach of 3 logic cells, such as u_a.q[0], u_b.n2, tie_logic" in output
    assert "FAIL reach: 5 logic cells, worst 15.194 um (u_a.q[0] from g02), 3 beyond 10.0 um" in output
    assert "PASS, the check failed on reach with g01 removed" in output
    cut = (tmp_path / "case" / "small_g01_removed.def").read_text()
    assert "spare_g01" not in cut
    assert "COMPONENTS 23 ;" in cut and "NETS 5 ;" in cut
    assert "- clk ( PIN clk ) ( u_a.reg CLK ) ( spare_g02_ff0 CLK ) + USE CLOCK\n      + ROUTED M4 ( 100 200 ) ( * 20000 ) ;" in cut


def test_case_fails_when_every_cell_has_two_groups(tmp_path):
    groups = {"g01": group("g01", 6000, 6000), "g02": group("g02", 8000, 9000)}
    arguments = layout(tmp_path, groups=groups)
    code, output = run(["--def", arguments[1], "--out", str(tmp_path / "case"), "--", *arguments[2:]],
                       script="tests/cases/spares_group_removed.py")
    assert code == 1
    assert "FAIL, no single group's removal leaves a logic cell beyond reach" in output


def test_clock_tree_buffers_are_not_logic(tmp_path):
    far = LOGIC + ["- clkbuf_far INVx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;"]
    tree = ["- clk_far ( clkbuf_far Y ) ( u_a.reg CLK ) + USE CLOCK ;", "- clk_in ( PIN clk ) ( clkbuf_far A ) + USE CLOCK ;"]
    nets = LOGIC_NETS + tree + [line for label in GROUPS for line in group_nets(label)]
    nets += ["- spare_clk ( PIN spare_clk ) " + " ".join(f"( spare_{label}_ff0 CLK )" for label in GROUPS) + " + USE CLOCK ;"]
    code, output = run(layout(tmp_path, logic=far, nets=nets))
    assert code == 0
    assert "logic cells: 5, leaving out the spares and 1 clock-tree buffers and inverters" in output

    # The same inverter on a signal net is logic, and lies beyond reach
    signal = [line.replace("+ USE CLOCK", "+ USE SIGNAL") if line.startswith("- clk_far") else line for line in nets]
    code, output = run(layout(tmp_path, logic=far, nets=signal))
    assert code == 1
    assert "1 beyond 10.0 um" in output
