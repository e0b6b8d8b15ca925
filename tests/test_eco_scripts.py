import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ID_NETS = ROOT / "scripts" / "eco_id_nets.py"
HOLD_NETS = ROOT / "scripts" / "eco_hold_nets.py"


def liberty():
    path = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    assert path.is_file(), f"{path} is missing"
    return path


def flop(register, q, d):
    return (f" sg13g2_sdfrbpq_1 \\{register}$_SDFFE_PP0P_  (.Q({q}),\n    .CLK(clknet_0_axil_clk),\n"
            f"    .RESET_B(net13),\n    .SCD(1'b0),\n    .D({d}),\n    .SCE(1'b0));")


def netlist(word=0, duplicate=False, select8="_104_", bit9="sg13g2_nor2b_1"):
    lines = ["module gingham_trk (axil_araddr, axil_arvalid, axil_arready, axil_clk, rst_n);",
             " input [11:0] axil_araddr;", " input axil_arvalid;", " output axil_arready;",
             " input axil_clk;", " input rst_n;", ""]

    # Input buffers, inverted where the word has a one
    for bit in range(2, 12):
        if (word >> (bit - 2)) & 1:
            lines.append(f" sg13g2_inv_1 input{bit} (.A(axil_araddr[{bit}]),\n    .Y(net{bit}));")
        else:
            lines.append(f" sg13g2_buf_1 input{bit} (.A(axil_araddr[{bit}]),\n    .X(net{bit}));")
    lines.append(" sg13g2_buf_1 input12 (.A(axil_arvalid),\n    .X(net12));")
    lines.append(" sg13g2_buf_1 input13 (.A(rst_n),\n    .X(net13));")

    # Word decode
    lines.append(" sg13g2_nor4_1 _201_ (.A(net2),\n    .B(net3),\n    .C(net4),\n    .D(net5),\n    .Y(_101_));")
    lines.append(" sg13g2_nor4_1 _202_ (.A(net6),\n    .B(net7),\n    .C(net8),\n    .D(net9),\n    .Y(_102_));")
    lines.append(" sg13g2_nor2_1 _203_ (.A(net10),\n    .B(net11),\n    .Y(_103_));")
    lines.append(" sg13g2_and3_1 _204_ (.A(_101_),\n    .B(_102_),\n    .C(_103_),\n    .X(_104_));")
    select9 = "_104_"
    if duplicate:
        lines.append(" sg13g2_and3_1 _216_ (.A(_101_),\n    .B(_102_),\n    .C(_103_),\n    .X(_116_));")
        select9 = "_116_"

    # Ready and load
    lines.append(" sg13g2_inv_1 _205_ (.A(\\u_regs.r_valid_q ),\n    .Y(_105_));")
    lines.append(" sg13g2_and2_1 _206_ (.A(net13),\n    .B(_105_),\n    .X(_106_));")
    lines.append(" sg13g2_buf_1 output14 (.A(_106_),\n    .X(axil_arready));")
    lines.append(" sg13g2_and2_1 _207_ (.A(net12),\n    .B(_106_),\n    .X(_107_));")
    lines.append(" sg13g2_inv_1 _208_ (.A(_107_),\n    .Y(_108_));")

    # Bit 8
    lines.append(f" sg13g2_or2_1 _209_ (.A({select8}),\n    .B(\\u_regs.cfg_q[8] ),\n    .X(_109_));")
    lines.append(" sg13g2_a22oi_1 _210_ (.A1(_109_),\n    .A2(_107_),"
                 "\n    .B1(net20),\n    .B2(_108_),\n    .Y(_110_));")
    lines.append(" sg13g2_inv_1 _211_ (.A(_110_),\n    .Y(_111_));")

    # Bit 9
    if bit9 == "sg13g2_nor2b_1":
        lines.append(f" sg13g2_nor2b_1 _212_ (.A({select9}),\n    .B_N(\\u_regs.cfg_q[9] ),\n    .Y(_112_));")
    else:
        lines.append(f" {bit9} _212_ (.A({select9}),\n    .B(\\u_regs.cfg_q[9] ),\n    .X(_112_));")
    lines.append(" sg13g2_a22oi_1 _213_ (.A1(_112_),\n    .A2(_107_),"
                 "\n    .B1(net21),\n    .B2(_108_),\n    .Y(_113_));")
    lines.append(" sg13g2_inv_1 _214_ (.A(_113_),\n    .Y(_114_));")
    lines.append(" sg13g2_buf_1 hold30 (.A(_114_),\n    .X(net30));")
    lines.append(" sg13g2_buf_1 hold31 (.A(net30),\n    .X(net31));")

    # Registers
    lines.append(flop("u_regs.r_valid_q", "\\u_regs.r_valid_q ", "_115_"))
    lines.append(flop("u_regs.cfg_q[8]", "\\u_regs.cfg_q[8] ", "_117_"))
    lines.append(flop("u_regs.cfg_q[9]", "\\u_regs.cfg_q[9] ", "_118_"))
    lines.append(flop("u_regs.r_data_q[8]", "net20", "_111_"))
    lines.append(flop("u_regs.r_data_q[9]", "net21", "net31"))
    return "\n".join(lines) + "\nendmodule\n"


def find_nets(tmp_path, text, *args):
    (tmp_path / "trk.v").write_text(text)
    return subprocess.run([sys.executable, str(ID_NETS), tmp_path / "trk.v", "--liberty", liberty(),
                           "--out", tmp_path / "id_nets.txt", *args], cwd=tmp_path, capture_output=True, text=True)


def test_id_nets_found(tmp_path):
    result = find_nets(tmp_path, netlist())
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "id_nets.txt").read_text() == \
        "id_select _104_\nread_load _107_\nread_value_8 _109_\nnext_9 _114_\n"
    assert "bit 9's buffers and delay cells to its flop: 2" in result.stdout


def test_id_nets_other_address(tmp_path):
    result = find_nets(tmp_path, netlist(word=5), "--id-address", "0x14")
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "id_nets.txt").read_text().startswith("id_select _104_\n")


def test_no_id_select_fails(tmp_path):
    result = find_nets(tmp_path, netlist(word=1))
    assert result.returncode != 0
    assert "ID select: 0 nets decode word 0 of the read address" in result.stderr
    assert not (tmp_path / "id_nets.txt").exists()


def test_two_id_selects_fail(tmp_path):
    result = find_nets(tmp_path, netlist(duplicate=True))
    assert result.returncode != 0
    assert "ID select: 2 nets decode word 0 of the read address (_104_ _116_)" in result.stderr


def test_bit8_without_id_fails(tmp_path):
    result = find_nets(tmp_path, netlist(select8="1'b0"))
    assert result.returncode != 0
    assert "bit 8: read value _109_ is not 1 wherever the ID is selected" in result.stderr


def test_bit9_one_where_id_loads_fails(tmp_path):
    result = find_nets(tmp_path, netlist(bit9="sg13g2_or2_1"))
    assert result.returncode != 0
    assert "bit 9: _114_ is not 0 where the ID loads" in result.stderr


def test_missing_register_fails(tmp_path):
    result = find_nets(tmp_path, netlist().replace("r_data_q[9]", "r_data_q[10]"))
    assert result.returncode != 0
    assert "register u_regs.r_data_q[9]: 0 cells in the netlist" in result.stderr


TECH_LEF = """\
LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.16 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  WIDTH 0.19 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.2 ;
END Metal2

LAYER Via2
  TYPE CUT ;
  WIDTH 0.19 ;
END Via2

LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.2 ;
END Metal3

VIA Via1_XY DEFAULT
  LAYER Metal1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
END Via1_XY

END LIBRARY
"""

HEAD = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gingham_trk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u1 sg13g2_inv_1 + PLACED ( 960 1000 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 4800 1000 ) N ;
    - u3 sg13g2_inv_1 + PLACED ( 9600 1000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 310 + SHAPE FOLLOWPIN ( 0 3780 ) ( 20000 3780 ) ;
END SPECIALNETS
"""

NET_1 = """\
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 2000 ) ( * 5000 )
      NEW Metal3 ( 1000 5000 ) ( 4000 * )
      NEW Metal2 ( 1000 5000 ) Via2_YX
      NEW Metal1 ( 1000 2000 ) RECT ( -100 45 100 565 )
      NEW Metal1 ( 1000 2000 ) Via1_XY ;
"""

NET_2 = """\
    - n2 ( u2 Y ) ( u3 B ) + USE CLOCK
      + ROUTED Metal1 ( 2000 3000 ) ( 6000 * )
      NEW Metal1 ( 6000 3000 ) RECT ( -95 -85 0 0 )
      NEW Metal1 ( 6000 3000 ) Via1_XY ;
"""

NET_3 = "    - n3 ( u2 Y ) ( u3 A ) + USE SIGNAL ;\n"

ROUTED_3 = """\
    - n3 ( u3 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED Metal2 ( 5000 1000 ) ( * 3000 )
      NEW Metal1 ( 5000 3000 ) Via1_XY ;
"""


def def_text(nets):
    return HEAD + f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n"


def hold(tmp_path, nets, open_nets):
    (tmp_path / "tech.lef").write_text(TECH_LEF)
    (tmp_path / "edited.def").write_text(def_text(nets))
    (tmp_path / "open_nets.txt").write_text("".join(f"{name}\n" for name in open_nets))
    return subprocess.run([sys.executable, str(HOLD_NETS), "hold", tmp_path / "edited.def",
                           "--open-nets", tmp_path / "open_nets.txt", "--lef", tmp_path / "tech.lef",
                           "--out", tmp_path / "held.def"], cwd=tmp_path, capture_output=True, text=True)


def splice(tmp_path, patched, routed, open_nets=("n3",)):
    (tmp_path / "edited.def").write_text(patched)
    (tmp_path / "held_routed.def").write_text(routed)
    (tmp_path / "open_nets.txt").write_text("".join(f"{name}\n" for name in open_nets))
    return subprocess.run([sys.executable, str(HOLD_NETS), "splice", tmp_path / "edited.def",
                           "--routed", tmp_path / "held_routed.def", "--open-nets", tmp_path / "open_nets.txt",
                           "--out", tmp_path / "spliced.def"], cwd=tmp_path, capture_output=True, text=True)


def test_hold_nets(tmp_path):
    result = hold(tmp_path, [NET_1, NET_2, NET_3], ["n3"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "held 2 nets as special wiring, 1 left to the router" in result.stdout
    held = (tmp_path / "held.def").read_text()
    special = held[held.index("SPECIALNETS"):held.index("END SPECIALNETS")]
    nets = held[held.index("\nNETS") + 1:held.index("END NETS")]
    assert held.startswith(HEAD[:HEAD.index("SPECIALNETS")])
    assert special.startswith("SPECIALNETS 3 ;\n    - VDD ( * VDD ) + USE POWER\n")
    assert nets == "NETS 1 ;\n" + NET_3
    assert held.endswith("END NETS\nEND DESIGN\n")

    # Segments extend by half a width
    assert """\
    - n1 ( u1 Y ) ( u2 A )
      + RECT Metal2 ( 900 1900 ) ( 1100 5100 )
      + RECT Metal3 ( 900 4900 ) ( 4100 5100 )
      + RECT Metal1 ( 900 2045 ) ( 1100 2565 )
      + ROUTED Metal2 0 ( 1000 5000 ) Via2_YX
        NEW Metal1 0 ( 1000 2000 ) Via1_XY
      + USE SIGNAL ;
""" in special

    # Odd patch as two rectangles, clock kept
    assert """\
    - n2 ( u2 Y ) ( u3 B )
      + RECT Metal1 ( 1920 2920 ) ( 6080 3080 )
      + RECT Metal1 ( 5905 2915 ) ( 5999 3000 )
      + RECT Metal1 ( 5906 2915 ) ( 6000 3000 )
      + ROUTED Metal1 0 ( 6000 3000 ) Via1_XY
      + USE CLOCK ;
""" in special


def test_hold_extensions_follow_their_ends(tmp_path):
    net = NET_1.replace("+ ROUTED Metal2 ( 1000 2000 ) ( * 5000 )", "+ ROUTED Metal2 ( 1000 5000 0 ) ( * 2000 )")
    result = hold(tmp_path, [net, NET_2, NET_3], ["n3"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "+ RECT Metal2 ( 900 1900 ) ( 1100 5000 )" in (tmp_path / "held.def").read_text()


def test_hold_open_net_with_wiring_fails(tmp_path):
    result = hold(tmp_path, [NET_1, NET_2, NET_3], ["n1", "n3"])
    assert result.returncode != 0
    assert "net n1 is to be routed but has wiring" in result.stderr
    assert not (tmp_path / "held.def").exists()


def test_hold_missing_open_net_fails(tmp_path):
    result = hold(tmp_path, [NET_1, NET_2, NET_3], ["n3", "n9"])
    assert result.returncode != 0
    assert "nets to route that the DEF lacks: n9" in result.stderr


def test_hold_unit_patch_fails(tmp_path):
    result = hold(tmp_path, [NET_1, NET_2.replace("RECT ( -95 -85 0 0 )", "RECT ( -1 -1 0 0 )"), NET_3], ["n3"])
    assert result.returncode != 0
    assert "a patch of one unit square on Metal1 at ( 5999 2999 )" in result.stderr


def test_hold_wiring_option_fails(tmp_path):
    result = hold(tmp_path, [NET_1.replace("NEW Metal3 ( 1000 5000 )", "NEW Metal3 TAPER ( 1000 5000 )"), NET_2, NET_3],
                  ["n3"])
    assert result.returncode != 0
    assert "wiring option TAPER is not handled" in result.stderr


def test_splice_routed_net(tmp_path):
    assert hold(tmp_path, [NET_1, NET_2, NET_3], ["n3"]).returncode == 0
    patched = def_text([NET_1, NET_2, NET_3])
    routed = (tmp_path / "held.def").read_text().replace(NET_3, ROUTED_3)
    result = splice(tmp_path, patched, routed)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spliced 1 routed nets" in result.stdout
    assert (tmp_path / "spliced.def").read_text() == patched.replace(NET_3, ROUTED_3)


def test_splice_unrouted_net_fails(tmp_path):
    patched = def_text([NET_1, NET_2, NET_3])
    result = splice(tmp_path, patched, HEAD + "NETS 1 ;\n" + NET_3 + "END NETS\nEND DESIGN\n")
    assert result.returncode != 0
    assert "net n3 was left unrouted" in result.stderr
    assert not (tmp_path / "spliced.def").exists()


def test_splice_other_connections_fail(tmp_path):
    patched = def_text([NET_1, NET_2, NET_3])
    routed = ROUTED_3.replace("( u3 A )", "( u1 A )")
    result = splice(tmp_path, patched, HEAD + "NETS 1 ;\n" + routed + "END NETS\nEND DESIGN\n")
    assert result.returncode != 0
    assert "net n3 has other connections in the routed DEF" in result.stderr


def test_splice_extra_net_fails(tmp_path):
    patched = def_text([NET_1, NET_2, NET_3])
    extra = ROUTED_3.replace("- n3", "- n4")
    result = splice(tmp_path, patched, HEAD + "NETS 2 ;\n" + ROUTED_3 + extra + "END NETS\nEND DESIGN\n",
                    open_nets=("n3", "n4"))
    assert result.returncode != 0
    assert "1 routed nets are not in" in result.stderr


def test_splice_missing_net_fails(tmp_path):
    patched = def_text([NET_1, NET_2, NET_3])
    result = splice(tmp_path, patched, HEAD + "NETS 0 ;\nEND NETS\nEND DESIGN\n")
    assert result.returncode != 0
    assert "n3 not routed" in result.stderr


def test_splice_held_net_fails(tmp_path):
    patched = def_text([NET_1, NET_2, NET_3])
    moved = NET_1.replace("( 4000 * )", "( 3000 * )")
    result = splice(tmp_path, patched, HEAD + "NETS 2 ;\n" + moved + ROUTED_3 + "END NETS\nEND DESIGN\n")
    assert result.returncode != 0
    assert "n1 routed but held" in result.stderr
