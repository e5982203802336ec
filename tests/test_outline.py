# ============================================================================
# test_outline.py    Utilization check and bump sources on bad inputs
# ============================================================================

import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
sys.path.insert(0, str(ROOT / "flow" / "helvite_iwq"))

import bumps  # noqa: E402
import targets  # noqa: E402

BUMPS = ROOT / "flow" / "helvite_iwq" / "bumps.py"


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# A core of 100 sites by 10 rows (5.4 x 2.7 um); each CELL is one site
def routed_def(tmp_path, cells):
    rows = "\n".join(f"ROW row_{k} site 0 {k * 270} N DO 100 BY 1 STEP 54 0 ;" for k in range(10))
    components = "\n".join(f"- cell_{k} CELL + PLACED ( 0 0 ) N ;" for k in range(cells))
    components += "\n- fill_0 FILLERxp5 + PLACED ( 0 0 ) N ;"
    text = (f"UNITS DISTANCE MICRONS 1000 ;\n{rows}\n"
            f"COMPONENTS {cells + 1} ;\n{components}\nEND COMPONENTS\n")
    path = tmp_path / "routed.def"
    path.write_text(text)
    return SimpleNamespace(def_file=str(path))


@pytest.fixture
def one_site_cells(monkeypatch):
    monkeypatch.setattr(targets, "lef_sizes", lambda extra=(): {"CELL": (0.054, 0.270), "FILLERxp5": (0.054, 0.270)})


@pytest.mark.parametrize("cells, passes", [(520, True), (516, True), (524, True), (514, False), (526, False), (490, False)])
def test_utilization_holds_52_within_half_a_point(tmp_path, one_site_cells, cells, passes):
    ok, text = targets.utilization(routed_def(tmp_path, cells))
    assert ok is passes, text


def test_utilization_fails_on_a_def_without_rows(tmp_path, one_site_cells):
    path = tmp_path / "norows.def"
    path.write_text("UNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 0 ;\nEND COMPONENTS\n")
    with pytest.raises(targets.CheckFailed):
        targets.utilization(SimpleNamespace(def_file=str(path)))


# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------

def partition_lef(tmp_path, width, height):
    path = tmp_path / f"iwq_part_{width}.lef"
    path.write_text(f"MACRO iwq_part\n  SIZE {width} BY {height} ;\nEND iwq_part\n")
    return path


def test_bump_plan_of_the_timing_budgets():
    """31 columns of six rows in a checkerboard, on a 166.32 x 85.32 um partition"""
    die_width, die_height, column_pitch = bumps.outline(166.32, 85.32)
    assert (die_width, die_height, column_pitch) == (695.088, 270.0, 176.256)
    pads = list(bumps.pads(die_width, die_height, column_pitch, 166.32))
    assert len(pads) == 186
    assert sum(rail == "VDD" for _, _, rail in pads) == 93
    assert pads[0] == (17.064, 22.5, "VDD")


def test_sources_check_fails_on_a_config_of_another_die(tmp_path):
    config = tmp_path / "top.toml"
    config.write_text(f"[power]\n{bumps.BEGIN}\n{bumps.END}\n")
    old = partition_lef(tmp_path, 166.32, 85.32)
    new = partition_lef(tmp_path, 165.24, 84.78)

    subprocess.run([sys.executable, BUMPS, old, config], check=True)
    assert subprocess.run([sys.executable, BUMPS, old, config, "--check"]).returncode == 0
    assert subprocess.run([sys.executable, BUMPS, new, config, "--check"]).returncode != 0


def test_sources_check_fails_without_the_generated_block(tmp_path):
    config = tmp_path / "top.toml"
    config.write_text("[power]\n")
    lef = partition_lef(tmp_path, 165.24, 84.78)
    assert subprocess.run([sys.executable, BUMPS, lef, config, "--check"]).returncode != 0
