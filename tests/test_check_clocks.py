"""The clock tree check fails on a tree with too much skew, and on a log it can't read."""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "clocks_core_skew.log"
GATED = ROOT / "tests" / "cases" / "clocks_gated.log"
GATED_PINS = ("u_tx_replay.acked[0]$_DFFE_PP_/CLK", "u_tx_replay.acked[1]$_DFFE_PP_/CLK")
GATE = "u_tx_replay.u_ack_gate.u_cell"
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
    assert "MISS func tree walk: 11 clock pins below the five roots (0 behind 0 clock gates), 1 clocked register " \
           "pins outside them" in capsys.readouterr().out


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


def test_gated_registers_are_counted(capsys):
    report = judge(GATED.read_text())
    output = capsys.readouterr().out
    assert report.misses == 0, output
    assert "PASS func tree walk: 13 clock pins below the five roots (2 behind 1 clock gates), 0 clocked register " \
           "pins outside them" in output
    assert "PASS func clock gates: 1 gates (45.0 to 45.0 ps at SS) with 2 sinks behind them" in output
    assert "PASS func core_clk tree SS insertion: 330.0 ps at u_tx_replay.acked[1]$_DFFE_PP_/CLK" in output
    assert "PASS func core_clk tree SS skew: 30.0 ps (300.0 to 330.0 ps over 4 register clock pins" in output


def test_walk_that_stops_at_a_gate_fails(capsys):
    # What a walk through buffers and inverters alone reports
    lines = [line for line in GATED.read_text().splitlines()
             if not line.startswith(("SINK\tcore_clk\tgate", "BEHIND")) and GATE not in line
             and not any(line.startswith(f"SINK\tcore_clk\tregister\t{pin}") or
                         (line.startswith("ARRIVAL") and pin in line) for pin in GATED_PINS)]
    text = "\n".join(lines).replace("u_core_clk_mux.clk_out\t6", "u_core_clk_mux.clk_out\t3")
    text = text.replace("END", f"OTHER\tcore_clk\t{GATE}/CLK\tICGx4_ASAP7_75t_R\nEND")
    report = judge(text + "\n")
    output = capsys.readouterr().out
    assert report.misses == 1, output
    assert "MISS func tree walk: 11 clock pins below the five roots (0 behind 0 clock gates), 2 clocked register " \
           "pins outside them" in output
    assert f"1 loads on the tree that are neither buffers nor clock pins, such as {GATE}/CLK" in output


def test_gated_register_that_the_timer_does_not_clock_fails(capsys):
    text = "\n".join(line for line in GATED.read_text().splitlines()
                     if not (line.startswith("REGISTER") and line.endswith(GATED_PINS))) + "\n"
    report = judge(text)
    assert report.misses == 1
    assert "2 that the timer doesn't clock with their tree's clock" in capsys.readouterr().out


def test_gated_register_without_a_rising_edge_fails(capsys):
    # A gate whose test enable is held at 1 passes only the falling edge
    text = "\n".join(line.replace("(core_clk ^) r 304.000:336.000", "(core_clk ^) r ---:---")
                     for line in GATED.read_text().splitlines()) + "\n"
    report = judge(text)
    output = capsys.readouterr().out
    assert report.misses == 1, output
    assert "1 without an arrival of their clock, such as u_tx_replay.acked[0]$_DFFE_PP_/CLK" in output


def test_register_ahead_of_its_gate_fails(capsys):
    # A latency set on the gate's output would drop the gate's own delay
    text = GATED.read_text().replace("(core_clk ^) r 313.500:346.500 f ---:---", "(core_clk ^) r 237.500:262.500 f ---:---")
    report = judge(text)
    output = capsys.readouterr().out
    # The gates, and the core_clk skew that the early register makes
    assert report.misses == 2, output
    assert "MISS func clock gates: 1 gates (45.0 to 45.0 ps at SS) with 2 sinks behind them, 1 sinks ahead of " \
           "their gate's output, such as u_tx_replay.acked[1]$_DFFE_PP_/CLK at SS" in output


def test_behind_record_without_its_gate_fails():
    text = GATED.read_text().replace(f"\t{GATE}/GCLK\n", "\tu_tx_replay.other_gate/GCLK\n", 1)
    with pytest.raises(InputError, match="names no sink and gate"):
        check_clocks.parse_clock_log(text, "case")


def test_macro_pin_that_the_timer_does_not_clock_passes(capsys):
    line = "REGISTER\tcore_clk\tu_rx_elastic_fifo.g_ram[2].u_ram.u_macro/rclk\n"
    text = GATED.read_text()
    assert line in text
    report = judge(text.replace(line, ""))
    output = capsys.readouterr().out
    assert report.misses == 0, output
    assert "PASS func tree walk" in output
