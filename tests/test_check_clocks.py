"""The clock tree check fails on a tree with too much skew, and on a log it can't read."""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "clocks_core_skew.log"
sys.path.insert(0, str(ROOT / "scripts"))

import check_clocks  # noqa: E402
from targets_common import InputError, Report  # noqa: E402


def judge(text):
    report = Report()
    check_clocks.judge_mode("func", check_clocks.parse_clock_log(text, "case"), report)
    return report


def test_core_clk_skew_at_ss_fails(capsys):
    report = judge(CASE.read_text())
    output = capsys.readouterr().out
    assert report.misses == 1, output
    assert "MISS func core_clk tree SS skew: 80.0 ps (250.0 to 330.0 ps over 2 register clock pins; " \
           "1 macro clock pins at 150.0 to 150.0 ps left out)" in output
    assert "PASS func core_clk tree SS insertion: 330.0 ps" in output
    assert "PASS func core_clk tree TT skew: 40.0 ps" in output


def test_register_outside_the_trees_fails(capsys):
    text = CASE.read_text().replace("END\n", "REGISTER\tcore_clk\tu_tag_tracker.state[3]$_DFF_P_/CLK\nEND\n")
    report = judge(text)
    # The walk, and the core_clk skew of the case itself
    assert report.misses == 2
    assert "MISS func tree walk: 11 clock pins below the five roots, 1 clocked register pins outside them" \
        in capsys.readouterr().out


def test_sink_without_its_clock_fails(capsys):
    text = CASE.read_text().replace("(reg_clk ^) r 85.500:94.500 f ---:---", "(afu_clk ^) r 85.500:94.500 f ---:---")
    report = judge(text)
    output = capsys.readouterr().out
    assert "MISS func tree walk" in output
    assert "1 without an arrival of their clock, such as u_link_registers.ack_seen$_SDFF_PP0_/CLK" in output
    # The walk, and the core_clk skew of the case itself
    assert report.misses == 2


def test_unreadable_arrival_fails():
    text = CASE.read_text().replace("(core_clk ^) r 237.500:262.500", "(core_clk ^) r 237.500")
    with pytest.raises(InputError, match="unreadable arrival"):
        check_clocks.parse_clock_log(text, "case")


def test_missing_tree_fails():
    text = "\n".join(line for line in CASE.read_text().splitlines() if "\tafu_clk\t" not in line
                     and not line.startswith("ROOT\tafu_clk")) + "\n"
    with pytest.raises(InputError, match="no ROOT record for afu_clk"):
        check_clocks.parse_clock_log(text, "case")


def test_cut_short_log_fails():
    text = CASE.read_text().replace("END\n", "")
    with pytest.raises(InputError, match="END"):
        check_clocks.parse_clock_log(text, "case")
