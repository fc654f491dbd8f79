"""The partition's macro derates that flat sessions add to the top's constraints"""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import macro_derates  # noqa: E402

GOOD = ("flat_timing: macro_derate fakeregfile_128x64 early 0.9 late 1.1 instances 48 arc u_part0/rf/rclk "
        "u_part0/rf/rdata_out[0] early_ps 190.0000 180.0000 late_ps 210.0000 220.0000")


def derates():
    return macro_derates.partition_derates(ROOT / "constraints" / "prf_part.func.sdc",
                                           ROOT / "constraints" / "milo_prf.func.sdc")


def test_partition_sdc_gives_the_register_file_derate():
    found = derates()
    assert [entry["cell"] for entry in found] == ["fakeregfile_128x64"]
    assert found[0]["early"] == 0.90 and found[0]["late"] == 1.10
    assert found[0]["ratio_early"] == pytest.approx(0.90 / 0.95)
    assert found[0]["ratio_late"] == pytest.approx(1.10 / 1.05)
    assert macro_derates.environment(found) == "fakeregfile_128x64 0.9 1.1"


def test_every_mode_of_both_levels_derates_the_same():
    for mode in ("func", "shift"):
        found = macro_derates.partition_derates(ROOT / "constraints" / f"prf_part.{mode}.sdc",
                                                ROOT / "constraints" / f"milo_prf.{mode}.sdc")
        assert [(entry["cell"], entry["early"], entry["late"]) for entry in found] == [("fakeregfile_128x64", 0.90, 1.10)]


def test_session_with_the_derate_passes():
    assert macro_derates.failures(GOOD, derates(), "func_SS") == []


def test_session_without_the_derate_fails():
    assert macro_derates.failures("flat_timing: done\n", derates(), "func_SS") == [
        "func_SS: no derate of fakeregfile_128x64 was applied"]


def test_session_whose_derate_took_no_effect_fails():
    text = GOOD.replace("early_ps 190.0000 180.0000 late_ps 210.0000 220.0000",
                        "early_ps 190.0000 190.0000 late_ps 210.0000 210.0000")
    found = macro_derates.failures(text, derates(), "func_SS")
    assert len(found) == 2 and "a ratio of 1.0000 where the derate gives 0.9474" in found[0]


def test_partition_sdc_without_a_macro_derate_is_refused(tmp_path):
    sdc = tmp_path / "part.sdc"
    sdc.write_text("set_timing_derate -early -cell_delay 0.95\nset_timing_derate -late -cell_delay 1.05\n")
    with pytest.raises(ValueError, match="derates no macro"):
        macro_derates.partition_derates(sdc, ROOT / "constraints" / "milo_prf.func.sdc")


def test_derate_in_another_form_is_refused(tmp_path):
    sdc = tmp_path / "part.sdc"
    sdc.write_text("set_timing_derate -late -cell_delay 1.10 [get_cells rf]\n")
    with pytest.raises(ValueError, match="not understood"):
        macro_derates.partition_derates(sdc, ROOT / "constraints" / "milo_prf.func.sdc")
