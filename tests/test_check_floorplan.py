"""The floorplan check fails on layouts and settings that miss the targets."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases"
SETTINGS = [ROOT / "flow" / "weaver_tldl" / "setup.tcl", ROOT / "flow" / "weaver_tldl" / "floorplan.tcl"]


def run_check(def_file, settings):
    command = [sys.executable, str(CHECK), str(def_file)]
    for path in settings:
        command += ["--settings", str(path)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_macro_with_pins_on_the_core_edge_fails():
    result = run_check(CASES / "floorplan_flipped_macros.def", SETTINGS)
    assert result.returncode == 1, result.stdout
    assert "MISS orientation u_rx_queues.g_data[0].u_macro: N, pins face west, onto the core edge" in result.stdout


def test_rotated_macro_fails():
    result = run_check(CASES / "floorplan_flipped_macros.def", SETTINGS)
    assert result.returncode == 1, result.stdout
    assert "MISS orientation u_tx_fifo.g_ram[0].u_macro: FS" in result.stdout


def test_signal_routing_on_m8_fails():
    result = run_check(CASES / "floorplan_flipped_macros.def", [CASES / "layout_settings_signal_on_m8.tcl"])
    assert result.returncode == 1, result.stdout
    assert "MISS setting signal_layers: M2-M8" in result.stdout
    assert "ok   setting supply_layers" in result.stdout


def test_missing_input_fails():
    result = run_check(CASES / "no_such_layout.def", SETTINGS)
    assert result.returncode == 2


def test_chain_without_lockup_fails():
    command = [sys.executable, str(CHECK), str(CASES / "floorplan_flipped_macros.def"),
               "--chains", str(CASES / "scan_chains_unlatched.txt")]
    for path in SETTINGS:
        command += ["--settings", str(path)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1, result.stdout
    assert "MISS chain crossings: 2 bad changes of clock, such as chain 0 at 1: core_clk to afu_clk without a lockup" \
        in result.stdout
    assert "MISS chain balance: 3 to 6 flops a chain" in result.stdout
    assert "MISS chain count: 2 chains" in result.stdout


def run_gated_chains(chains):
    command = [sys.executable, str(CHECK), str(CASES / "floorplan_gated_bank.def"), "--chains", str(chains)]
    for path in SETTINGS:
        command += ["--settings", str(path)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_flops_behind_a_clock_gate_on_the_chain_pass():
    result = run_gated_chains(CASES / "scan_chains_gated.txt")
    assert "ok   chain members: 7 flops in chains; 0 scan flops left out" in result.stdout
    assert "ok   chain clocks: 0 chain cells on none of the five trees" in result.stdout


def test_flops_behind_a_clock_gate_left_off_the_chain_fail():
    result = run_gated_chains(CASES / "scan_chains_gated_missing.txt")
    assert result.returncode == 1, result.stdout
    assert "MISS chain members: 5 flops in chains; 2 scan flops left out, 0 twice, 0 not scan flops of this layout " \
           "(0 plain), such as u_bank.value_0_reg" in result.stdout


def test_chain_flops_on_no_tree_fail(tmp_path):
    # What the chain list says where the walk stops at the gate
    chains = tmp_path / "scan_chains.txt"
    chains.write_text((CASES / "scan_chains_gated.txt").read_text().replace("value_0_reg core_clk", "value_0_reg none")
                      .replace("value_1_reg core_clk", "value_1_reg none"))
    result = run_gated_chains(chains)
    assert result.returncode == 1, result.stdout
    assert "MISS chain clocks: 2 chain cells on none of the five trees, such as u_bank.value_0_reg (none)" \
           in result.stdout


def test_clock_gate_listed_as_a_chain_flop_fails(tmp_path):
    chains = tmp_path / "scan_chains.txt"
    chains.write_text((CASES / "scan_chains_gated.txt").read_text() + "0 11 flop u_bank.u_gate.cell core_clk\n")
    result = run_gated_chains(chains)
    assert result.returncode == 1, result.stdout
    assert "1 not scan flops of this layout (0 plain), such as u_bank.u_gate.cell" in result.stdout
