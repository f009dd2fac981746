"""The hold check fails on too much hold-buffer area and on a negative hold slack."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

import check_hold  # noqa: E402
from targets_common import DEFAULT_LEF_DIR, InputError, Report, read_lef_masters, spef_words  # noqa: E402


def test_hold_buffers_over_budget_fail(capsys):
    found = check_hold.hold_buffers(CASES / "hold_buffers_over_budget.def", read_lef_masters(DEFAULT_LEF_DIR))
    # hold1 to hold4 by name, u_rx_lanes.delay_fix by its HB master
    assert len(found["hold"]) == 5
    assert (found["named"], found["delay"], found["both"]) == (4, 4, 3)
    report = Report()
    check_hold.judge_area(found, report)
    assert report.misses == 1
    assert "MISS hold-buffer area: 25.45% of standard-cell area" in capsys.readouterr().out


def test_negative_hold_slack_in_shift_fails(capsys):
    path = CASES / "hold_shift_failing.log"
    found = check_hold.parse_hold_log(path.read_text(), path)
    report = Report()
    check_hold.judge_slack("shift", found, report)
    assert report.misses == 1
    assert "MISS hold TT shift: worst slack -23.4 ps at u_tx_template_packer.slot_select[2]$_DFF_P_/SI" \
        in capsys.readouterr().out


def test_cut_short_timer_log_fails():
    text = (CASES / "hold_shift_failing.log").read_text().replace("END\n", "")
    with pytest.raises(InputError, match="END"):
        check_hold.parse_hold_log(text, "cut short")


def test_timer_log_without_tt_fails():
    text = (CASES / "hold_shift_failing.log").read_text().replace("HOLD\tTT", "HOLD\tFF")
    with pytest.raises(InputError, match="no HOLD record for TT"):
        check_hold.parse_hold_log(text, "no TT")


def test_missing_database_fails():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_hold.py"), str(CASES / "no_such.def")],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 2
    assert "does not exist" in result.stdout


def test_parasitics_older_than_the_layout_fail(tmp_path):
    layout = tmp_path / "final.def"
    parasitics = tmp_path / "final_TT.spef"
    parasitics.write_text("*SPEF \"ieee 1481-1999\"\n")
    layout.write_text((CASES / "hold_buffers_over_budget.def").read_text())
    os.utime(parasitics, (1_000_000, 1_000_000))
    with pytest.raises(InputError, match="older than"):
        spef_words([str(parasitics)], layout)


def test_gated_registers_untimed_in_shift_fail(capsys):
    # The gates' test enables held at 1: the registers behind them see no rising edge
    path = CASES / "hold_shift_gated_untimed.log"
    found = check_hold.parse_hold_log(path.read_text(), path)
    report = Report()
    check_hold.judge_slack("shift", found, report)
    output = capsys.readouterr().out
    assert report.misses == 1, output
    assert "PASS hold TT shift: worst slack 12.8 ps" in output
    assert "MISS hold TT shift registers: 16117 register clock pins timed, 16 without their clock edge, " \
           "such as u_tx_replay.acked[0]$_DFFE_PP_/CLK" in output


def test_timer_log_without_a_register_count_fails():
    text = (CASES / "hold_shift_gated_untimed.log").read_text()
    text = "\n".join(line for line in text.splitlines() if not line.startswith("REGISTERS")) + "\n"
    with pytest.raises(InputError, match="no REGISTERS record"):
        check_hold.parse_hold_log(text, "no count")
