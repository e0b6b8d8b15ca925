import clock_report

GOOD = """CLOCK clk_core slow
register a/CLK 2.00 2.20
register b/CLK 2.10 2.30
register w.dout[0]/CLK 2.20 2.40
register w.dout[1]/CLK 2.20 2.40
sram w.u_macro/A_CLK 1.80 2.00
sram w.u_macro/A_BIST_CLK 1.80 2.00
gate g/CLK 1.00 1.10
CLOCK clk_core fast
register a/CLK 0.90 1.00
register b/CLK 0.95 1.05
register w.dout[0]/CLK 1.00 1.10
register w.dout[1]/CLK 1.00 1.10
sram w.u_macro/A_CLK 0.80 0.90
"""

ARGUMENTS = ["--clocks", "clk_core", "--corners", "slow", "fast", "--max-skew", "0.6", "--max-insertion", "3.0"]


def run(tmp_path, text, limits=ARGUMENTS):
    report = tmp_path / "arrivals.txt"
    report.write_text(text)
    return clock_report.main([str(report)] + limits)


def test_good_report_meets_targets(tmp_path, capsys):
    assert run(tmp_path, GOOD) == 0
    assert "clk_core  slow            4  2.100 / 2.225 / 2.300" in capsys.readouterr().out


def test_missing_section_fails(tmp_path):
    assert run(tmp_path, GOOD.split("CLOCK clk_core fast")[0]) == 2


def test_unread_line_fails(tmp_path):
    assert run(tmp_path, GOOD + "register c/CLK late\n") == 2


def test_skew_over_target_fails(tmp_path):
    assert run(tmp_path, GOOD + "register c/CLK 1.70 1.90\n") == 1


LEAD = ARGUMENTS + ["--lead-clock", "clk_core", "--lead-corner", "slow", "--min-lead", "0.3", "--max-lead", "0.45"]


def test_sram_lead_within_bounds(tmp_path, capsys):
    assert run(tmp_path, GOOD, LEAD) == 0
    assert "w                                 0.400   0.200" in capsys.readouterr().out


def test_sram_lead_short_fails(tmp_path, capsys):
    assert run(tmp_path, GOOD.replace("sram w.u_macro/A_CLK 1.80 2.00", "sram w.u_macro/A_CLK 1.95 2.15"), LEAD) == 1
    assert "missed: w slow: SRAM lead 0.250 ns outside 0.3 to 0.45 ns" in capsys.readouterr().out


def test_sram_lead_long_fails(tmp_path):
    assert run(tmp_path, GOOD.replace("sram w.u_macro/A_CLK 1.80 2.00", "sram w.u_macro/A_CLK 1.70 1.90"), LEAD) == 1


def test_sram_without_read_registers_fails(tmp_path):
    assert run(tmp_path, GOOD.replace("register w.dout[0]/CLK 2.20 2.40\nregister w.dout[1]/CLK 2.20 2.40\n", ""), LEAD) == 2


# The lead counts from the earliest DOUT register, not the mean.
def test_sram_lead_from_the_earliest_register(tmp_path, capsys):
    late_reader = GOOD.replace("register w.dout[1]/CLK 2.20 2.40\nsram", "register w.dout[1]/CLK 2.30 2.50\nsram")
    assert run(tmp_path, late_reader, LEAD) == 0
    assert "w                                 0.400" in capsys.readouterr().out
