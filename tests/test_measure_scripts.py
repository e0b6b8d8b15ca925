import json
import subprocess
import sys
from pathlib import Path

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
MACRO sg13g2_dlygate4sd3_1
  CLASS CORE ;
  SIZE 5.76 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_dlygate4sd3_1
MACRO sram
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN A_DIN[0]
    DIRECTION INPUT ;
  END A_DIN[0]
  PIN A_BIST_EN
    DIRECTION INPUT ;
  END A_BIST_EN
END sram
"""

# Before repair the port drives nine buffers; afterwards a repair buffer splits the net, and two
# hold cells in a row drive the SRAM's data pin.
LOADS = [f"_{k}_" for k in range(9)]


def def_text(components, nets):
    parts = ["VERSION 5.8 ;", "DESIGN top ;", f"COMPONENTS {len(components)} ;"]
    parts += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in components]
    parts += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        parts.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins)
                     + " + USE SIGNAL + ROUTED Metal2 ( 0 0 ) ( 100 * ) ;")
    return "\n".join(parts + ["END NETS", "END DESIGN", ""])


BEFORE = def_text([("u_macro", "sram")] + [(name, "sg13g2_buf_1") for name in LOADS],
                  [("broadcast", [("PIN", "broadcast")] + [(name, "A") for name in LOADS])])
AFTER = def_text([("u_macro", "sram"), ("fanout5", "sg13g2_buf_1"), ("hold1", "sg13g2_dlygate4sd3_1"),
                  ("hold2", "sg13g2_dlygate4sd3_1")] + [(name, "sg13g2_buf_1") for name in LOADS],
                 [("broadcast", [("PIN", "broadcast"), ("fanout5", "A")] + [(name, "A") for name in LOADS[:4]]),
                  ("split", [("fanout5", "X")] + [(name, "A") for name in LOADS[4:]]),
                  ("first", [("_0_", "X"), ("hold1", "A")]),
                  ("second", [("hold1", "X"), ("hold2", "A")]),
                  ("din", [("hold2", "X"), ("u_macro", "A_DIN[0]")])])


def trees(tmp_path, after=AFTER):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "before.def").write_text(BEFORE)
    (tmp_path / "after.def").write_text(after)
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "buffer_trees.py"), "--lef", str(tmp_path / "cells.lef"),
         str(tmp_path / "before.def"), str(tmp_path / "after.def")], cwd=ROOT, capture_output=True, text=True)


def test_hold_cells_and_tree_are_counted(tmp_path):
    result = trees(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "by level: 1: 1, 2: 1, 3: 0; hold cells in the DEF: 2" in result.stdout
    assert "signal nets of more than 8 loads before repair: 1, repeaters added behind them: 1" in result.stdout


def test_net_on_a_missing_cell_fails(tmp_path):
    result = trees(tmp_path, AFTER.replace("( hold2 A )", "( hold3 A )"))
    assert result.returncode != 0
    assert "a net names hold3, which COMPONENTS lacks" in result.stderr


def power(tmp_path, lines, total=3.0):
    (tmp_path / "report.json").write_text(json.dumps({"figures": {
        "power_mw": total, "clock_power_mw": 1.0, "sequential_power_mw": 0.0, "combinational_power_mw": 1.0,
        "macro_power_mw": 1.0, "pad_power_mw": 0.0}}))
    (tmp_path / "instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + "".join(line + "\n" for line in lines))
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "power_classes.py"), str(tmp_path / "report.json"),
         str(tmp_path / "instances.tsv")], cwd=ROOT, capture_output=True, text=True)


CELLS = ["clkbuf_0_clk\tsg13g2_buf_8\t0.0005\t0.0005\t0\t0.001",
         "u_macro\tRM_IHPSG13_1P_512x64_c2_bm_bist\t0.001\t0\t0\t0.001",
         "hold7\tsg13g2_dlygate4sd3_1\t0.001\t0\t0\t0.001"]


def test_power_classes_add_up(tmp_path):
    result = power(tmp_path, CELLS)
    assert result.returncode == 0, result.stderr
    assert "hold and delay cells                   1     1.000" in result.stdout


def test_power_short_of_the_total_fails(tmp_path):
    result = power(tmp_path, CELLS[:2])
    assert result.returncode != 0
    assert "the instances add up to 2.000 mW, not the total 3.000 mW" in result.stderr


def test_unparsed_power_line_fails(tmp_path):
    result = power(tmp_path, CELLS[:2] + ["hold7\tsg13g2_dlygate4sd3_1\tsome"])
    assert result.returncode != 0
    assert "unparsed line" in result.stderr
