import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import timing_groups

REPORT = """max_delay/setup group clk_core

                                     Required  Actual
Endpoint                               Delay   Delay   Slack
------------------------------------------------------------
u_engine.u_fft.g_lane[0].u_bfly.p_rr[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.46   11.33   -0.87 (VIOLATED)
u_engine.u_fft.g_lane[1].u_bfly.p_rr[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.46   10.40   0.06 (MET)
u_fit.sum_ksx_q[3]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   10.46   10.00   0.46 (MET)
"""


def run(tmp_path, text, capsys):
    report = tmp_path / "endpoints.rpt"
    report.write_text(text)
    status = timing_groups.main([str(report), "--under", "0.15"])
    return status, capsys.readouterr().out


def test_groups_under_the_bound(tmp_path, capsys):
    status, out = run(tmp_path, REPORT, capsys)
    assert status == 0
    assert "3 endpoints, 2 under +0.150 ns" in out
    assert "  -0.870     2  u_engine.u_fft.g_lane[]" in out


def test_unread_slack_fails(tmp_path, capsys):
    status, _ = run(tmp_path, REPORT.replace("0.46 (MET)", "late (MET)"), capsys)
    assert status == 2


def test_empty_report_fails(tmp_path, capsys):
    status, _ = run(tmp_path, "no paths\n", capsys)
    assert status == 2
