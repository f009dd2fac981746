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
