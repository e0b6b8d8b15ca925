import pytest

import ir_hotspots

# An L of 600 x 400 um with its notch from (400, 250), one SRAM facing down at the top left, and
# one clock buffer at the inner corner
DEF = """UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 0 ) ( 600000 250000 ) ( 400000 250000 ) ( 400000 400000 ) ( 0 400000 ) ;
COMPONENTS 2 ;
    - u_spec\\[0\\].u_macro RAM + FIXED ( 20000 300000 ) N ;
    - clkbuf_leaf_1_clk sg13g2_buf_4 + SOURCE TIMING + PLACED ( 395000 255000 ) N ;
END COMPONENTS
"""
LEF = "MACRO RAM\n  SIZE 200 BY 80 ;\nEND RAM\n"
CONFIG = """[power]
sources.VDD = [["TopMetal1", 100.0, 100.0]]
sources.VSS = [["TopMetal1", 130.0, 100.0]]
"""
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def voltages(net, hot):
    rows = []
    for x in range(6, 600, 12):
        for y in range(6, 400, 12):
            if x > 400 and y > 250:
                continue
            drop = 0.004 if (x, y) in hot else 0.001
            rows.append(f"c{x}_{y},{net},Metal1,{x}.0,{y}.0,{1.2 - drop if net == 'VDD' else drop:.6f}\n")
    return HEADER + "".join(rows)


def setup(tmp_path, hot_vdd, hot_vss):
    (tmp_path / "block.def").write_text(DEF)
    (tmp_path / "ram.lef").write_text(LEF)
    (tmp_path / "config.toml").write_text(CONFIG)
    (tmp_path / "VDD.csv").write_text(voltages("VDD", hot_vdd))
    (tmp_path / "VSS.csv").write_text(voltages("VSS", hot_vss))


def find(tmp_path):
    out = tmp_path / "spots.txt"
    ir_hotspots.main(["find", str(tmp_path / "VDD.csv"), str(tmp_path / "VSS.csv"), str(tmp_path / "block.def"),
                      "--lef", str(tmp_path / "ram.lef"), "--config", str(tmp_path / "config.toml"), "--out", str(out)])
    return ir_hotspots.read_spots(out)


def test_corner_and_pin_edge_are_found(tmp_path):
    setup(tmp_path, {(390, 258), (402, 246)}, {(102, 282)})
    spots = find(tmp_path)
    assert [spot["name"] for spot in spots] == ["inner corner", "pin edge of u_spec[0]"]
    assert spots[0]["VDD_mv"] == "4.00" and spots[0]["clock_buffers"] == "1"
    assert spots[1]["VSS_mv"] == "4.00"


def test_table_compares_the_same_windows(tmp_path, capsys):
    setup(tmp_path, {(390, 258)}, set())
    find(tmp_path)
    (tmp_path / "VDD_after.csv").write_text(voltages("VDD", set()))
    ir_hotspots.main(["table", str(tmp_path / "spots.txt"), "--before", str(tmp_path / "VDD.csv"), str(tmp_path / "VSS.csv"),
                      "--after", str(tmp_path / "VDD_after.csv"), str(tmp_path / "VSS.csv")])
    assert "inner corner                                 VDD       4.00      1.00" in capsys.readouterr().out


def test_unexpected_header_fails(tmp_path):
    setup(tmp_path, {(390, 258)}, set())
    (tmp_path / "VSS.csv").write_text("Instance,Voltage\n")
    with pytest.raises(SystemExit):
        find(tmp_path)


def test_unparsed_spots_file_fails(tmp_path):
    (tmp_path / "spots.txt").write_text("name\tx0\n")
    with pytest.raises(SystemExit):
        ir_hotspots.read_spots(tmp_path / "spots.txt")
