import clock_report

GOOD = """CLOCK clk_core slow
register a/CLK 2.00 2.20
register b/CLK 2.10 2.30
sram m/A_CLK 2.05 2.25
gate g/CLK 1.00 1.10
CLOCK clk_core fast
register a/CLK 0.90 1.00
register b/CLK 0.95 1.05
"""

ARGUMENTS = ["--clocks", "clk_core", "--corners", "slow", "fast", "--max-skew", "0.6", "--max-insertion", "3.0"]


def run(tmp_path, text, limits=ARGUMENTS):
    report = tmp_path / "arrivals.txt"
    report.write_text(text)
    return clock_report.main([str(report)] + limits)


def test_good_report_meets_targets(tmp_path, capsys):
    assert run(tmp_path, GOOD) == 0
    assert "clk_core  slow            2  2.100 / 2.150 / 2.200" in capsys.readouterr().out


def test_missing_section_fails(tmp_path):
    assert run(tmp_path, GOOD.split("CLOCK clk_core fast")[0]) == 2


def test_unread_line_fails(tmp_path):
    assert run(tmp_path, GOOD + "register c/CLK late\n") == 2


def test_skew_over_target_fails(tmp_path):
    assert run(tmp_path, GOOD + "register c/CLK 1.70 1.90\n") == 1
