import subprocess
import sys
from pathlib import Path

from pytest import approx

ROOT = Path(__file__).resolve().parent.parent

LEF = """\
MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_1
MACRO sg13g2_buf_2
  CLASS CORE ;
  SIZE 2.4 BY 3.78 ;
END sg13g2_buf_2
MACRO sg13g2_dlygate4sd3_1
  CLASS CORE ;
  SIZE 5.76 BY 3.78 ;
END sg13g2_dlygate4sd3_1
MACRO sg13g2_tiehi
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_tiehi
MACRO sg13g2_fill_2
  CLASS CORE SPACER ;
  SIZE 0.96 BY 3.78 ;
END sg13g2_fill_2
MACRO sram
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
END sram
"""


def def_text(components):
    lines = [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in components]
    return "VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\n" \
        f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\nEND DESIGN\n"


PLACED = [("u_macro", "sram"), ("_101_", "sg13g2_buf_1"), ("_102_", "sg13g2_buf_1"), ("input3", "sg13g2_buf_1")]
TREE = [("u_macro", "sram"), ("_101_", "sg13g2_buf_2"), ("input3", "sg13g2_buf_1"),
        ("clkbuf_0_clk", "sg13g2_buf_2"), ("hold7", "sg13g2_dlygate4sd3_1"), ("shared_tie_0", "sg13g2_tiehi"),
        ("mystery", "sg13g2_buf_1"), ("FILLER_0_1", "sg13g2_fill_2")]


def run(tmp_path, stages, lef=LEF):
    (tmp_path / "cells.lef").write_text(lef)
    paths = []
    for label, text in stages:
        path = tmp_path / f"{label}.def"
        path.write_text(text)
        paths.append(f"{label}={path}")
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "stage_cells.py"), "--lef", str(tmp_path / "cells.lef"),
         "--tsv", str(tmp_path / "rows.tsv"), *paths], cwd=ROOT, capture_output=True, text=True)


def rows(tmp_path):
    found = {}
    for line in (tmp_path / "rows.tsv").read_text().splitlines()[1:]:
        stage, group, change, count, area = line.split("\t")
        found[(stage, group, change)] = (count, float(area))
    return found


def test_added_removed_and_resized_cells_by_group(tmp_path):
    result = run(tmp_path, [("placed", def_text(PLACED)), ("tree", def_text(TREE))])
    assert result.returncode == 0, result.stderr
    found = rows(tmp_path)
    assert found[("tree", "clock tree", "added")] == ("1", approx(2.4 * 3.78, abs=1e-3))
    assert found[("tree", "hold repair", "added")] == ("1", approx(5.76 * 3.78, abs=1e-3))
    assert found[("tree", "tie sharing", "added")] == ("1", approx(1.92 * 3.78, abs=1e-3))
    assert found[("tree", "not told by name", "added")][0] == "1"
    assert found[("tree", "synthesis", "removed")] == ("1", approx(-1.92 * 3.78, abs=1e-3))
    count, area = found[("tree", "synthesis", "resized")]
    assert count == "1" and area == approx(0.48 * 3.78, abs=1e-3)
    assert ("tree", "port buffers", "resized") not in found
    assert found[("tree", "fill", "added")][0] == "1"
    assert found[("tree", "total", "cells")] == ("", 6.0)
    assert found[("tree", "total", "fill")] == ("", 1.0)
    assert found[("tree", "total", "macro area")] == ("", 5000.0)


def test_rebuffer_before_design_repair_goes_to_placement(tmp_path):
    later = PLACED + [("rebuffer20", "sg13g2_buf_1"), ("fanout30", "sg13g2_buf_1"), ("rebuffer40", "sg13g2_buf_1")]
    result = run(tmp_path, [("stitched", def_text(PLACED)), ("placed", def_text(later))])
    assert result.returncode == 0, result.stderr
    found = rows(tmp_path)
    assert found[("placed", "timing-driven placement (rebuffer, told by name order)", "added")][0] == "1"
    assert found[("placed", "setup repair (rebuffer)", "added")][0] == "1"
    assert found[("placed", "design repair (slew, capacitance, fanout)", "added")][0] == "1"


def test_missing_lef_macro_fails(tmp_path):
    result = run(tmp_path, [("placed", def_text(PLACED + [("_103_", "sg13g2_nand2_1")]))])
    assert result.returncode != 0
    assert "_103_ is a sg13g2_nand2_1, which no LEF defines" in result.stderr


def test_unparsable_def_fails(tmp_path):
    broken = def_text(PLACED).replace("- _102_ sg13g2_buf_1 + PLACED ( 0 0 ) N ;", "_102_ sg13g2_buf_1 ;")
    result = run(tmp_path, [("placed", broken)])
    assert result.returncode != 0
    assert "unparsed COMPONENTS statement" in result.stderr


def test_count_mismatch_fails(tmp_path):
    result = run(tmp_path, [("placed", def_text(PLACED).replace("COMPONENTS 4 ;", "COMPONENTS 5 ;"))])
    assert result.returncode != 0
    assert "COMPONENTS declares 5 and holds 4" in result.stderr


def test_def_without_components_fails(tmp_path):
    result = run(tmp_path, [("placed", "VERSION 5.8 ;\nDESIGN top ;\nEND DESIGN\n")])
    assert result.returncode != 0
    assert "no COMPONENTS section" in result.stderr
