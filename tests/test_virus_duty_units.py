import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The monitor's lines from the virus at RTL with two butterfly units, and the bench's own note of
# the unit count that the ID register gives
TWO_UNITS = """\
[1353.6 ns] reset values checked, 2 butterfly units
FIGURE virus_from_ns 85675
FIGURE virus_to_ns 1057255
DUTY window from_ns 85675 to_ns 1057255 cycles 102998
DUTY sram spec0 men 56544 wen 28896 ren 27648 read 27648 write 28896
DUTY sram spec1 men 56544 wen 28896 ren 27648 read 27648 write 28896
DUTY sram spec2 men 57322 wen 28800 ren 28522 read 28522 write 28800
DUTY sram spec3 men 57320 wen 28800 ren 28520 read 28520 write 28800
DUTY sram spec4 men 37093 wen 18661 ren 18432 read 18432 write 18661
DUTY sram spec5 men 37093 wen 18661 ren 18432 read 18432 write 18661
DUTY sram spec6 men 36864 wen 18432 ren 18432 read 18432 write 18432
DUTY sram spec7 men 36864 wen 18432 ren 18432 read 18432 write 18432
DUTY sram ref0 men 784 wen 0 ren 784 read 784 write 0
DUTY sram ref1 men 777 wen 0 ren 777 read 777 write 0
DUTY sram ref2 men 768 wen 0 ren 768 read 768 write 0
DUTY sram ref3 men 768 wen 0 ren 768 read 768 write 0
DUTY butterfly window 4837 row 40416 column 46080 product 6144
DUTY magnitude feed 1824 read_back 18
DUTY sequencer idle 3565 mean 402 run 97477 drain 1443 next 111
DUTY beats 1536
DUTY idle input 3223 refine 324 fit 6 other 12
"""

# With two units a group takes one cycle: 32,416 groups, 37 pass ends of 14 cycles and the band
# mean's 134 make 33,068 sequencer cycles, and the refinement, the beats and the job starts bring
# the shortest strip period to 34,266.
SHORTEST_PERIOD = 34266


def run(tmp_path, text):
    log = tmp_path / "bench.log"
    log.write_text(text)
    # the logs are from runs at 106 MHz
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "virus_duty.py"), str(log), "--period-ns", "9.433"],
                          cwd=ROOT, capture_output=True, text=True)


def rows(stdout):
    table = {}
    for line in stdout.splitlines():
        match = re.match(r"^(\w+)\s+.*?\s(\d\.\d{4})\s+(\d\.\d{4})(\s|$)", line)
        if match:
            table[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return table


def test_two_unit_virus_passes(tmp_path):
    result = run(tmp_path, TWO_UNITS)
    assert result.returncode == 0, result.stdout
    assert result.stdout.endswith("DUTY PASS\n")


def test_two_unit_schedule_sets_the_shortest_period(tmp_path):
    result = run(tmp_path, TWO_UNITS)
    assert f"shortest strip period {SHORTEST_PERIOD} cycles" in result.stdout, result.stdout


# No unit can be busier than the schedule allows, so a measured duty above the maximum means that
# the maximum is another unit count's.
def test_two_unit_duty_within_the_maximum(tmp_path):
    table = rows(run(tmp_path, TWO_UNITS).stdout)
    assert set(table) >= {f"spec{i}" for i in range(8)} | {"butterfly", "magnitude"}
    over = {name: figures for name, figures in table.items() if figures[0] > figures[1] + 0.002}
    assert not over, over


# The virus keeps each unit as busy as the design allows: S0 and S1 within half a percent of the
# schedule's maximum, and the butterfly units within one percent.
def test_two_unit_virus_at_the_maximum(tmp_path):
    table = rows(run(tmp_path, TWO_UNITS).stdout)
    for name in ("spec0", "spec1", "spec2", "spec3"):
        measured, maximum = table[name]
        assert measured >= 0.995 * maximum, (name, measured, maximum)
    measured, maximum = table["butterfly"]
    assert measured >= 0.99 * maximum, ("butterfly", measured, maximum)
