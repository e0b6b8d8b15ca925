import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "sdc_slack.py"
MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
FIGURES = {
    "setup_slack_func_slow_1p08V_125C_ns": 0.607178, "hold_slack_func_slow_1p08V_125C_ns": 0.351556,
    "setup_slack_func_fast_1p32V_m40C_ns": 3.084166, "hold_slack_func_fast_1p32V_m40C_ns": 0.056249,
    "setup_slack_shift_slow_1p08V_125C_ns": 3.832991, "hold_slack_shift_slow_1p08V_125C_ns": 0.35155,
    "setup_slack_shift_fast_1p32V_m40C_ns": 6.253194, "hold_slack_shift_fast_1p32V_m40C_ns": 0.056272,
}


def session_log(setup, hold):
    return ("[INFO ODB-0134] Finished DEF file: block.def\n"
            f"slack with the port drivers: setup {setup:.6f} hold {hold:.6f}\n")


# Views as make views leaves them, and the check's logs reading exactly sign-off's figures
@pytest.fixture
def views(tmp_path):
    (tmp_path / "work").mkdir()
    (tmp_path / "check").mkdir()
    (tmp_path / "report.json").write_text(json.dumps({"figures": FIGURES}))
    for corner in CORNERS:
        (tmp_path / f"block_{corner}.spef").write_text("*SPEF\n")
        for mode in MODES:
            (tmp_path / f"block_{mode}_{corner}.sdc").write_text("create_clock -name clk_core -period 9.433\n")
            (tmp_path / "work" / f"{mode}_{corner}_drivers.sdc").write_text("set_driving_cell -lib_cell buf\n")
            setup, hold = (FIGURES[f"{check}_slack_{mode}_{corner}_ns"] for check in ("setup", "hold"))
            (tmp_path / "check" / f"sdc_{mode}_{corner}.log").write_text(session_log(setup, hold))
    return tmp_path


def check(views):
    return subprocess.run([sys.executable, str(SCRIPT), views / "report.json", views, views / "check",
                           "--top", "block", "--modes", *MODES, "--corners", *CORNERS, "--bound", "0.0001"],
                          cwd=ROOT, capture_output=True, text=True)


def test_signoff_figures_pass(views):
    result = check(views)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "allowed 0.1 ps better: PASS (0 faults)" in result.stdout


# 0.1 ps better is within the reports' rounding, and any amount worse is no fault.
def test_rounding_and_worse_pass(views):
    (views / "check" / "sdc_func_fast_1p32V_m40C.log").write_text(session_log(3.084266, 0.056249))
    (views / "check" / "sdc_shift_slow_1p08V_125C.log").write_text(session_log(3.700000, 0.300000))
    result = check(views)
    assert result.returncode == 0, result.stdout
    assert "func   fast_1p32V_m40C  setup  +3.084166      +3.084266         +0.1" in result.stdout


def test_optimistic_setup_fails(views):
    (views / "check" / "sdc_func_slow_1p08V_125C.log").write_text(session_log(0.611012, 0.351556))
    result = check(views)
    assert result.returncode == 1
    assert ("FAIL func slow_1p08V_125C: setup slack of the shipped SDC +0.6110 ns, 3.8 ps better than "
            "sign-off's +0.6072 ns") in result.stdout
    assert "(1 faults)" in result.stdout


def test_optimistic_hold_fails(views):
    (views / "check" / "sdc_shift_fast_1p32V_m40C.log").write_text(session_log(6.253194, 0.056472))
    result = check(views)
    assert result.returncode == 1
    assert "FAIL shift fast_1p32V_m40C: hold slack of the shipped SDC +0.0565 ns, 0.2 ps better" in result.stdout


def test_missing_line_fails(views):
    log = views / "check" / "sdc_shift_slow_1p08V_125C.log"
    log.write_text(log.read_text().replace("slack with the port drivers", "Error: read_sdc failed"))
    result = check(views)
    assert result.returncode == 1
    assert f"FAIL shift slow_1p08V_125C: no line for slack with the port drivers in {log}" in result.stdout


def test_missing_log_fails(views):
    (views / "check" / "sdc_func_fast_1p32V_m40C.log").unlink()
    result = check(views)
    assert result.returncode == 1
    assert "FAIL func fast_1p32V_m40C: no line for slack with the port drivers" in result.stdout


def test_missing_files_fail(views):
    (views / "block_func_slow_1p08V_125C.sdc").unlink()
    (views / "work" / "shift_fast_1p32V_m40C_drivers.sdc").unlink()
    result = check(views)
    assert result.returncode == 1
    assert f"FAIL func slow_1p08V_125C: no file {views / 'block_func_slow_1p08V_125C.sdc'}" in result.stdout
    assert f"FAIL shift fast_1p32V_m40C: no file {views / 'work' / 'shift_fast_1p32V_m40C_drivers.sdc'}" in result.stdout


def test_missing_figure_fails(views):
    figures = dict(FIGURES)
    del figures["hold_slack_shift_fast_1p32V_m40C_ns"]
    (views / "report.json").write_text(json.dumps({"figures": figures}))
    result = check(views)
    assert result.returncode == 1
    assert "FAIL shift fast_1p32V_m40C: sign-off has no figure hold_slack_shift_fast_1p32V_m40C_ns" in result.stdout


def test_missing_report_fails(views):
    (views / "report.json").unlink()
    result = check(views)
    assert result.returncode == 1
    assert "FAIL no sign-off report" in result.stdout
