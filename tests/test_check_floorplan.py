import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def lefs():
    platform = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    srams = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [str(platform / "sg13g2_stdcell.lef"),
            str(srams / "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
            str(srams / "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]


# A floorplan with u_spec[2] mirrored into the south row's orientation and plan_out_valid moved to
# the south edge must fail on both.
def test_bad_floorplan_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(CASES / "floorplan_bad.def"),
         "--lef", *lefs(), "--log", str(CASES / "floorplan_bad.log")],
        cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL macros: u_spec[2] is FS, not N" in result.stdout
    assert "FAIL pins: plan_out_valid at (2500.00, 0.36) is not on the notch west edge" in result.stdout


# The same floorplan keeps the starting box, which is larger than the frozen outline, and one tie
# cell drives ten loads, the last of them 300 um away.
def test_bad_outline_and_ties_fail():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(CASES / "floorplan_bad.def"),
         "--lef", *lefs(), "--log", str(CASES / "floorplan_bad.log")],
        cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL utilization: the frozen cell area fills 0.5219 of the L, not 0.53" in result.stdout
    assert "FAIL ties: bad_tie drives 10 loads, more than 8" in result.stdout
    assert "FAIL ties: bad_tie lies 300.0 um from its load bad_flop_9" in result.stdout


# A release's ceiling on utilization over the L must fail a placement that fills more.
def test_utilization_ceiling_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(CASES / "floorplan_bad.def"),
         "--lef", *lefs(), "--log", str(CASES / "floorplan_bad.log"), "--utilization", "0.01"],
        cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert "over the L is above 0.01" in result.stdout
