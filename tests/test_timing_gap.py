import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "timing_gap.py"
MODES = ("func", "shift", "mbist")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SETUP = {"slow_1p08V_125C": 0.607178, "typ_1p20V_25C": 2.299838, "fast_1p32V_m40C": 3.084166}
HOLD = {"slow_1p08V_125C": 0.351556, "typ_1p20V_25C": 0.169983, "fast_1p32V_m40C": 0.056249}


def figures():
    values = {}
    for mode in MODES:
        for corner in CORNERS:
            values[f"setup_slack_{mode}_{corner}_ns"] = SETUP[corner]
            values[f"hold_slack_{mode}_{corner}_ns"] = HOLD[corner]
    return values


def flow_lines(shift=None):
    lines = []
    for mode in MODES:
        for corner in CORNERS:
            setup, hold = SETUP[corner], HOLD[corner]
            if shift and (mode, corner) == shift[:2]:
                setup += shift[2]
                hold += shift[3]
            lines.append(f"{mode} {corner} setup {setup:.6f} hold {hold:.6f}")
    return lines


@pytest.fixture
def inputs(tmp_path):
    (tmp_path / "report.json").write_text(json.dumps({"figures": figures()}))
    (tmp_path / "slack.txt").write_text("\n".join(flow_lines()) + "\n")
    return tmp_path


def gap(inputs):
    return subprocess.run([sys.executable, str(SCRIPT), inputs / "slack.txt", inputs / "report.json"],
                          cwd=ROOT, capture_output=True, text=True)


def test_equal_figures_pass(inputs):
    result = gap(inputs)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.rstrip().endswith("hold within 20 ps: PASS")


def test_within_limits_pass(inputs):
    (inputs / "slack.txt").write_text("\n".join(flow_lines(("shift", "typ_1p20V_25C", -0.049, 0.019))) + "\n")
    result = gap(inputs)
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("setup, hold, text", [
    (-0.102, 0.0, "102 ps worse than sign-off's +2.300 ns"),
    (0.077, 0.0, "77 ps better than sign-off's +2.300 ns"),
    (0.0, 0.043, "43 ps better than sign-off's +0.170 ns"),
    (0.0, -0.021, "21 ps worse than sign-off's +0.170 ns"),
])
def test_gap_over_limit_fails(inputs, setup, hold, text):
    (inputs / "slack.txt").write_text("\n".join(flow_lines(("func", "typ_1p20V_25C", setup, hold))) + "\n")
    result = gap(inputs)
    assert result.returncode == 1
    assert text in result.stdout
    assert "FAIL (1 faults)" in result.stdout


def test_missing_flow_line_fails(inputs):
    (inputs / "slack.txt").write_text("\n".join(flow_lines()[:-1]) + "\n")
    result = gap(inputs)
    assert result.returncode == 1
    assert "mbist fast_1p32V_m40C: the flow gives no setup slack" in result.stdout


def test_missing_signoff_figure_fails(inputs):
    values = figures()
    del values["hold_slack_shift_slow_1p08V_125C_ns"]
    (inputs / "report.json").write_text(json.dumps({"figures": values}))
    result = gap(inputs)
    assert result.returncode == 1
    assert "sign-off has no figure hold_slack_shift_slow_1p08V_125C_ns" in result.stdout


def test_unparsed_line_fails(inputs):
    lines = flow_lines()
    lines[3] = "shift slow_1p08V_125C setup n/a hold 0.351556"
    (inputs / "slack.txt").write_text("\n".join(lines) + "\n")
    result = gap(inputs)
    assert result.returncode == 1
    assert "can't parse 'shift slow_1p08V_125C setup n/a hold 0.351556'" in result.stdout


def test_missing_files_fail(inputs):
    (inputs / "slack.txt").unlink()
    (inputs / "report.json").unlink()
    result = gap(inputs)
    assert result.returncode == 1
    assert "no flow slack file" in result.stdout
    assert "no sign-off report" in result.stdout
