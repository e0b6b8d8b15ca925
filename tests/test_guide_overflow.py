import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# One horizontal marker on gcell (0, 0), so the edge into gcell (1, 0) is overflowed
REPORT = """\
violation type: Horizontal congestion
\tsrcs: net:across net:above
\tcomment: capacity:22 usage:25 congestion:3
\tbbox = (0.0000, 0.0000) - (7.2000, 7.2000) on Layer -
"""

# across runs along the row on Metal3, above runs one row higher, down crosses the row on Metal2
GUIDES = """\
across
(
0 0 14400 7200 Metal3
)
above
(
0 7200 14400 14400 Metal3
)
down
(
0 0 7200 14400 Metal2
)
"""


def run(tmp_path, guides=GUIDES, report=REPORT, nets="across\nabove\ndown\n"):
    (tmp_path / "guides.txt").write_text(guides)
    (tmp_path / "congestion.rpt").write_text(report)
    (tmp_path / "nets.txt").write_text(nets)
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "guide_overflow.py"), str(tmp_path / "guides.txt"),
         str(tmp_path / "congestion.rpt"), "--nets", str(tmp_path / "nets.txt"), "--list", str(tmp_path / "list.txt")],
        cwd=ROOT, capture_output=True, text=True)


def test_only_the_net_along_the_edge_counts(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "markers: 1 gcell edges, 3 tracks of overflow, gcell 7.2 um" in result.stdout
    assert "nets whose guides cross a marked edge: 1, over 1 marked edges (3 tracks)" in result.stdout
    assert (tmp_path / "list.txt").read_text() == "across\t1 edges\tworst 3\n"


def test_unparsed_guide_fails(tmp_path):
    result = run(tmp_path, guides=GUIDES.replace("0 0 14400 7200 Metal3", "0 0 14400 Metal3"))
    assert result.returncode != 0
    assert "unparsed guide" in result.stderr


def test_net_without_guide_fails(tmp_path):
    result = run(tmp_path, nets="across\nmissing\n")
    assert result.returncode != 0
    assert "1 of 2 nets have no guide, first missing" in result.stderr


def test_report_without_markers_fails(tmp_path):
    result = run(tmp_path, report="")
    assert result.returncode != 0
    assert "no congestion markers" in result.stderr


def test_unparsed_report_fails(tmp_path):
    result = run(tmp_path, report=REPORT.replace("congestion:3", "congestion:three"))
    assert result.returncode != 0
    assert "unparsed comment" in result.stderr
