import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The monitor's lines from the virus at RTL, with strips sent once the one before is reported
GOOD = """\
FIGURE virus_from_ns 85675
FIGURE virus_to_ns 1974445
DUTY window from_ns 85675 to_ns 1974445 cycles 200230
DUTY sram spec0 men 56544 wen 28896 ren 27648 read 27648 write 28896
DUTY sram spec1 men 56544 wen 28896 ren 27648 read 27648 write 28896
DUTY sram spec2 men 57322 wen 28800 ren 28522 read 28522 write 28800
DUTY sram spec3 men 57320 wen 28800 ren 28520 read 28520 write 28800
DUTY sram spec4 men 36971 wen 18539 ren 18432 read 18432 write 18539
DUTY sram spec5 men 36971 wen 18539 ren 18432 read 18432 write 18539
DUTY sram spec6 men 36864 wen 18432 ren 18432 read 18432 write 18432
DUTY sram spec7 men 36864 wen 18432 ren 18432 read 18432 write 18432
DUTY sram ref0 men 761 wen 0 ren 761 read 761 write 0
DUTY sram ref1 men 752 wen 0 ren 752 read 752 write 0
DUTY sram ref2 men 752 wen 0 ren 752 read 752 write 0
DUTY sram ref3 men 752 wen 0 ren 752 read 752 write 0
DUTY butterfly window 9429 row 80832 column 92160 product 12288
DUTY magnitude feed 1824 read_back 18
DUTY sequencer idle 3565 mean 402 run 194709 drain 1443 next 111
DUTY beats 1536
DUTY idle input 3223 refine 324 fit 6 other 12
"""


def run(tmp_path, text):
    log = tmp_path / "bench.log"
    log.write_text(text)
    # the logs are from runs at 106 MHz
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "virus_duty.py"), str(log), "--period-ns", "9.433"],
                          cwd=ROOT, capture_output=True, text=True)


def test_virus_at_the_schedule_passes(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout
    assert result.stdout.endswith("DUTY PASS\n")


# The first virus streamed all 48 lines at once, so a strip start waited at the FIFO head and held
# each band until the previous strip's fit and report had finished.
def test_band_held_behind_the_fit_fails(tmp_path):
    result = run(tmp_path, GOOD.replace("fit 6 other 12", "fit 292 other 16"))
    assert result.returncode == 1
    assert "FAIL the engine waits 292 cycles for a fit or report and 16 otherwise" in result.stdout


def test_pixel_gaps_fail(tmp_path):
    result = run(tmp_path, GOOD.replace("input 3223", "input 4800"))
    assert result.returncode == 1
    assert "FAIL the engine waits 4800 cycles for 3 strips' beats" in result.stdout


def test_missing_pass_fails(tmp_path):
    result = run(tmp_path, GOOD.replace("ren 27648 read 27648 write 28896", "ren 27648 read 27648 write 27360", 1))
    assert result.returncode == 1
    assert "FAIL spec0 has 27648 reads and 27360 writes" in result.stdout


def test_missing_line_fails(tmp_path):
    text = "".join(line + "\n" for line in GOOD.splitlines() if not line.startswith("DUTY sram spec5"))
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "no line for spec5" in result.stdout


def test_window_off_the_figures_fails(tmp_path):
    result = run(tmp_path, GOOD.replace("FIGURE virus_to_ns 1974445", "FIGURE virus_to_ns 1976388"))
    assert result.returncode == 1
    assert "the bench's figures 85675 to 1976388 ns" in result.stdout
