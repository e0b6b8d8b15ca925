import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "views"
SCRIPTS = ROOT / "scripts"


def run(script, *args):
    return subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)],
                          cwd=ROOT, capture_output=True, text=True)


def check(lef, liberty):
    return run("check_views.py", "--lef", lef, "--def", CASES / "block.def", "--netlist", CASES / "block.v",
               "--liberty", liberty, "--limits", CASES / "taps.toml")


# The small L-shaped block's abstract, as the layout tool writes it, cut back to the outline
@pytest.fixture
def abstract(tmp_path):
    lef = tmp_path / "block.lef"
    result = run("abstract_outline.py", CASES / "block_raw.lef", CASES / "block.def", lef,
                 "--layers", "Metal1", "Metal2", "Metal3", "TopMetal1")
    assert result.returncode == 0, result.stdout + result.stderr
    return lef


def test_views_pass(abstract):
    result = check(abstract, CASES / "block.lib")
    assert result.returncode == 0, result.stdout
    assert "views check: PASS (0 faults)" in result.stdout


def test_pin_removed_from_lef_fails(abstract, tmp_path):
    text = abstract.read_text()
    start = text.index("  PIN d[1]")
    end = text.index("  END d[1]\n") + len("  END d[1]\n")
    broken = tmp_path / "pin_removed.lef"
    broken.write_text(text[:start] + text[end:])
    result = check(broken, CASES / "block.lib")
    assert result.returncode == 1
    assert "FAIL lef: netlist port d[1] has no pin" in result.stdout
    assert "FAIL liberty block.lib: pin d[1] is not in the LEF" in result.stdout


def test_pin_renamed_in_liberty_fails(abstract, tmp_path):
    broken = tmp_path / "renamed.lib"
    broken.write_text((CASES / "block.lib").read_text().replace('pin("ready")', 'pin("ready_n")'))
    result = check(abstract, broken)
    assert result.returncode == 1
    assert "FAIL liberty renamed.lib: LEF pin ready is missing" in result.stdout
    assert "FAIL liberty renamed.lib: pin ready_n is not in the LEF" in result.stdout


def test_direction_changed_in_liberty_fails(abstract, tmp_path):
    broken = tmp_path / "direction.lib"
    text = (CASES / "block.lib").read_text()
    broken.write_text(text.replace('pin("q") {\n      direction : output;', 'pin("q") {\n      direction : input;'))
    result = check(abstract, broken)
    assert result.returncode == 1
    assert "FAIL liberty direction.lib: pin q is INPUT, the LEF's OUTPUT" in result.stdout


# The tool's own abstract blocks the notch and TopMetal2 over the taps.
def test_raw_abstract_fails():
    result = check(CASES / "block_raw.lef", CASES / "block.lib")
    assert result.returncode == 1
    assert "FAIL lef: no OVERLAP obstruction gives the outline" in result.stdout
    assert "FAIL lef: 1 Metal2 obstructions reach outside the outline" in result.stdout
    assert "FAIL lef: TopMetal2 is blocked over the tap of VDD at (20.00, 10.00)" in result.stdout


def test_moved_pin_and_size_fail(abstract, tmp_path):
    broken = tmp_path / "moved.lef"
    text = abstract.read_text().replace("RECT  85.34 39.6 85.54 40.32", "RECT  85.34 38.6 85.54 39.32")
    broken.write_text(text.replace("SIZE 100.32 BY 60", "SIZE 100.32 BY 64"))
    result = check(broken, CASES / "block.lib")
    assert result.returncode == 1
    assert "FAIL lef: SIZE 100.320 x 64.000, the outline's bounding box is 100.320 x 60.000 um" in result.stdout
    assert "FAIL lef: pin ready does not touch the outline" in result.stdout
    assert "FAIL lef: pin ready is drawn" in result.stdout
