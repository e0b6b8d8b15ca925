import json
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


def test_supply_pin_outside_fails(abstract, tmp_path):
    broken = tmp_path / "strap.lef"
    broken.write_text(abstract.read_text().replace("RECT  16 0 24 40", "RECT  16 -0.63 24 40"))
    result = check(broken, CASES / "block.lib")
    assert result.returncode == 1
    assert "FAIL lef: 1 of 2 shapes of pin VDD reach up to 0.63 um outside the outline" in result.stdout


# LAYOUT AGAINST THE OUTLINE
# A GDS of the small block: two TopMetal1 straps, one placed cell whose well reaches past its own
# boundary, a via and a label. The cell is named in the DEF's components, the via is not.
LAYER_NAMES = """<?xml version="1.0" encoding="utf-8"?>
<layer-properties>
 <properties><name>Metal1.drawing</name><source>8/0@1</source></properties>
 <properties><name>NWell.drawing</name><source>31/0@1</source></properties>
 <properties><name>TopMetal1.drawing</name><source>126/0@1</source></properties>
</layer-properties>
"""


def write_layout(path, strap_top=40.0, cell_at=(10.0, 10.0), via_at=(50.0, 10.0)):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    metal1, nwell, topmetal1 = (layout.layer(number, 0) for number in (8, 31, 126))
    top.shapes(topmetal1).insert(db.DBox(16, 0, 24, strap_top))
    top.shapes(topmetal1).insert(db.DBox(76, 0, 84, 40))
    top.shapes(metal1).insert(db.DBox(0, 0, 2, 0.44))
    top.shapes(metal1).insert(db.DText("VDD", db.DTrans(db.DVector(-5, -5))))
    cell = layout.create_cell("sg13g2_inv_1")
    cell.shapes(nwell).insert(db.DBox(-0.24, 1.5, 2.16, 4.02))
    cell.shapes(metal1).insert(db.DBox(0, -0.22, 1.92, 0.22))
    via = layout.create_cell("via_stack")
    via.shapes(metal1).insert(db.DBox(-4, -0.22, 4, 0.22))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(*cell_at))))
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(*via_at))))
    layout.write(str(path))
    return path


@pytest.fixture
def placed_def(tmp_path):
    text = (CASES / "block.def").read_text().replace(
        "END DESIGN", "COMPONENTS 1 ;\n    - u1 sg13g2_inv_1 + PLACED ( 10000 10000 ) N ;\nEND COMPONENTS\nEND DESIGN")
    path = tmp_path / "placed.def"
    path.write_text(text)
    names = tmp_path / "layers.lyp"
    names.write_text(LAYER_NAMES)
    return path, names


def check_layout(abstract, placed_def, gds):
    return run("check_views.py", "--lef", abstract, "--def", placed_def[0], "--netlist", CASES / "block.v",
               "--liberty", CASES / "block.lib", "--gds", gds, "--layer-names", placed_def[1])


def test_layout_inside_passes(abstract, placed_def, tmp_path):
    result = check_layout(abstract, placed_def, write_layout(tmp_path / "block.gds"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "views check: PASS (0 faults)" in result.stdout


def test_layout_outside_fails(abstract, placed_def, tmp_path):
    gds = write_layout(tmp_path / "block.gds", strap_top=60.63, cell_at=(68.16, 44.0), via_at=(50.0, 0.0))
    result = check_layout(abstract, placed_def, gds)
    assert result.returncode == 1
    assert ("FAIL gds: TopMetal1.drawing 126/0, wires and pins: 1 shapes reach up to 0.630 um past the north edge"
            in result.stdout)
    assert ("FAIL gds: NWell.drawing 31/0, cells (sg13g2_inv_1): 1 shapes reach up to 0.240 um into the notch"
            in result.stdout)
    assert "FAIL gds: Metal1.drawing 8/0, vias: 1 shapes reach up to 0.220 um past the south edge" in result.stdout
    assert "views check: FAIL (3 faults)" in result.stdout


def test_layout_without_top_cell_fails(abstract, placed_def, tmp_path):
    import klayout.db as db

    layout = db.Layout()
    layout.create_cell("other")
    layout.write(str(tmp_path / "other.gds"))
    result = check_layout(abstract, placed_def, tmp_path / "other.gds")
    assert result.returncode == 1
    assert "FAIL gds other.gds: no cell block" in result.stdout


# SLACK AGAINST SIGN-OFF
# Logs of one mode at one corner as the two sessions print them, and sign-off's figures.
def write_slack(folder, views=(0.6075, 0.3516), registers=(0.6075, 0.3516), session=(0.6070, 0.3513),
                session_registers=(0.6070, 0.3513), figures=(0.607535, 0.351649)):
    folder.mkdir(exist_ok=True)
    (folder / "slack_func_slow.log").write_text(
        f"[INFO] reading\nslack with the port drivers: setup {views[0]:.4f} hold {views[1]:.4f}\n"
        f"slack at registers: setup {registers[0]:.4f} hold {registers[1]:.4f}\n")
    (folder / "timing_func_slow.log").write_text(
        "slack without the port drivers: setup 0.6070 hold 0.2901\n"
        f"slack with the port drivers: setup {session[0]:.4f} hold {session[1]:.4f}\n"
        f"slack at registers: setup {session_registers[0]:.4f} hold {session_registers[1]:.4f}\n")
    report = folder / "report.json"
    report.write_text(json.dumps({"figures": {"setup_slack_func_slow_ns": figures[0],
                                              "hold_slack_func_slow_ns": figures[1]}}))
    return report


def compare(folder, report):
    return run("view_slack.py", report, folder, "--modes", "func", "--corners", "slow", "--tolerance", "0.010")


def test_slack_equal_passes(tmp_path):
    report = write_slack(tmp_path / "logs")
    result = compare(tmp_path / "logs", report)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "slack against sign-off: PASS (0 faults)" in result.stdout
    assert "func  slow    setup  +0.6075" in result.stdout


def test_slack_of_views_off_fails(tmp_path):
    report = write_slack(tmp_path / "logs", views=(0.6075, 0.3627))
    result = compare(tmp_path / "logs", report)
    assert result.returncode == 1
    assert "FAIL func slow: hold slack of the views +0.3627 ns, sign-off's +0.3516 ns" in result.stdout


def test_slack_at_registers_off_fails(tmp_path):
    report = write_slack(tmp_path / "logs", session_registers=(0.5960, 0.3513))
    result = compare(tmp_path / "logs", report)
    assert result.returncode == 1
    assert ("FAIL func slow: setup slack at registers +0.5960 ns in the model's session, +0.6075 ns in "
            "sign-off's timer" in result.stdout)


def test_optimistic_session_fails(tmp_path):
    report = write_slack(tmp_path / "logs", session=(0.6840, 0.3513), session_registers=(0.6840, 0.3513),
                         registers=(0.6840, 0.3516))
    result = compare(tmp_path / "logs", report)
    assert result.returncode == 1
    assert "FAIL func slow: the model's session reads setup slack +0.6840 ns, better than sign-off's +0.6075 ns" \
        in result.stdout


def test_slack_line_missing_fails(tmp_path):
    report = write_slack(tmp_path / "logs")
    log = tmp_path / "logs" / "timing_func_slow.log"
    log.write_text(log.read_text().replace("slack at registers", "slack at regs"))
    result = compare(tmp_path / "logs", report)
    assert result.returncode == 1
    assert "timing_func_slow.log: slack at registers" in result.stdout


def test_signoff_figure_missing_fails(tmp_path):
    report = write_slack(tmp_path / "logs")
    report.write_text(json.dumps({"figures": {"setup_slack_func_slow_ns": 0.607535}}))
    result = compare(tmp_path / "logs", report)
    assert result.returncode == 1
    assert "FAIL func slow: sign-off has no figure hold_slack_func_slow_ns" in result.stdout
