"""The chain builder, the tree walks, the clock check and the hold check pass through a clock gate."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
FUNC_SDC = CASES / "gated_tree_func.sdc"
SHIFT_SDC = CASES / "gated_tree_shift.sdc"
GATED = ("u_bank.value_0_reg", "u_bank.value_1_reg")


@pytest.fixture(scope="module")
def layout(tmp_path_factory):
    """Scan swap, chains and walks of the flow's own procs on the gated tree case."""
    folder = tmp_path_factory.mktemp("gated_tree")
    environment = dict(os.environ, CASE_DEF=str(CASES / "gated_tree.def"), OUTPUT_DIR=str(folder),
                       FLOW_DIR=str(ROOT / "flow"))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(CASES / "gated_tree_walks.tcl")],
                            capture_output=True, text=True, env=environment, cwd=folder, timeout=600)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    assert result.stdout.rstrip().endswith("END"), result.stdout[-2000:]
    records = {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        records.setdefault(fields[0], []).append(fields[1:])
    return {"folder": folder, "log": result.stdout, "records": records}


def run_check(script, layout, shift_sdc):
    command = [sys.executable, str(ROOT / "scripts" / script), str(layout["folder"] / "gated_tree_scan.def"),
               "--sdc", f"func={FUNC_SDC}", "--sdc", f"shift={shift_sdc}", "--threads", "2",
               "--log-dir", str(layout["folder"] / script.replace(".py", "")), "--timeout", "600"]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=900)


def held_gate_sdc(tmp_path):
    """Shift constraints that also hold the gate's own test enable, as a case on the pin would."""
    sdc = tmp_path / "shift_gate_held.sdc"
    sdc.write_text(SHIFT_SDC.read_text() + "set_case_analysis 1 [get_pins u_bank.u_gate.cell/SE]\n")
    return sdc


def test_chain_builder_takes_the_flops_behind_the_gate(layout):
    assert "scan chains: 7 flops in 1 chains" in layout["log"]
    chains = [line.split() for line in (layout["folder"] / "scan_chains.txt").read_text().splitlines()
              if not line.startswith("#")]
    flops = {words[3]: words[4] for words in chains if words[2] == "flop"}
    assert len(flops) == 7
    for name in GATED:
        assert flops[name] == "core_clk"
    assert "u_bank.u_gate.cell" not in flops


def test_scan_swap_leaves_the_gate(layout):
    enables = {fields[0]: fields[1:] for fields in layout["records"]["ENABLE"]}
    assert enables["u_bank.u_gate.cell"] == ["ICGx1_ASAP7_75t_R", "scan_en"]
    assert all(enables[name][0] == "SDFHx1_ASAP7_75t_R" for name in GATED)


def test_tree_walks_pass_through_the_gate(layout):
    clock_of = dict(layout["records"]["CLOCK_OF"])
    assert clock_of["u_bank.gated_clk"] == "core_clk"
    assert clock_of["u_bank.gated_clk_1"] == "core_clk"
    depths = dict(layout["records"]["DEPTH"])
    assert (depths["core_tree_2"], depths["u_bank.gated_clk"], depths["u_bank.gated_clk_1"]) == ("2", "3", "4")


def test_no_macro_tap_below_the_gate(layout):
    # u_bank.gated_clk drives a buffer alone, like core_tree_1, but hangs below the gate
    assert layout["records"]["CANDIDATE"] == [["core_tree_1"]]


def test_gate_enable_leads_to_no_register(layout):
    assert layout["records"]["ENABLE_REGISTERS"] == [["0", ""]]


def test_clock_check_counts_the_registers_behind_the_gate(layout):
    result = run_check("check_clocks.py", layout, SHIFT_SDC)
    for mode in ("func", "shift"):
        assert f"PASS {mode} tree walk: 11 clock pins below the five roots (2 behind 1 clock gates), 0 clocked " \
               f"register pins outside them" in result.stdout, result.stdout
        assert f"PASS {mode} clock gates: 1 gates" in result.stdout
    assert "PASS func core_clk tree SS insertion" in result.stdout
    assert "at u_bank.value_0_reg/CLK" in result.stdout


def test_clock_check_fails_with_the_gate_held_in_shift(layout, tmp_path):
    result = run_check("check_clocks.py", layout, held_gate_sdc(tmp_path))
    assert result.returncode == 1, result.stdout
    assert "MISS shift tree walk" in result.stdout
    # The gate's output and the two registers behind it
    assert "3 without an arrival of their clock, such as u_bank.u_gate.cell/GCLK" in result.stdout
    assert "MISS shift clock gates: 1 gates (no delay measured at SS)" in result.stdout
    assert "PASS func tree walk" in result.stdout


def test_hold_check_times_the_registers_behind_the_gate_in_shift(layout):
    result = run_check("check_hold.py", layout, SHIFT_SDC)
    assert "PASS hold TT shift registers: 7 register clock pins timed, 0 without their clock edge" in result.stdout, \
        result.stdout
    assert "PASS hold TT func registers: 7 register clock pins timed" in result.stdout


def test_hold_check_fails_with_the_gate_held_in_shift(layout, tmp_path):
    result = run_check("check_hold.py", layout, held_gate_sdc(tmp_path))
    assert result.returncode == 1, result.stdout
    assert "MISS hold TT shift registers: 5 register clock pins timed, 2 without their clock edge, " \
           "such as u_bank.value_0_reg/CLK" in result.stdout
