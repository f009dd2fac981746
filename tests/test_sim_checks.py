"""The four-state reset simulation and the scan shift simulation fail on bad inputs."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SMALL_NETLIST = CASES / "scan_netlist_small.v"
SMALL_CHAINS = CASES / "scan_chains_small.txt"


def make(target, check_dir, *settings):
    command = ["make", "--no-print-directory", target, f"CHECK_DIR={check_dir}", *settings]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=900)


def log_of(check_dir, name):
    return next(Path(check_dir).glob(f"*/{name}.log")).read_text()


def test_reset_x_fails_with_the_register_reset_unapplied(tmp_path):
    result = make("reset_x", tmp_path, "RESET_X_PLUSARGS=+unapplied_reset=reg_rst_n")
    assert result.returncode != 0, result.stdout
    assert "FAIL reset_x" in result.stdout
    log = log_of(tmp_path, "reset_x")
    assert "cfg_ack is unknown" in log
    assert log.rstrip().endswith("BENCH FAIL")


def test_reset_x_fails_with_the_afu_reset_unapplied(tmp_path):
    result = make("reset_x", tmp_path, "RESET_X_PLUSARGS=+unapplied_reset=afu_rst_n")
    assert result.returncode != 0, result.stdout
    assert "afu_rx_data_owner is unknown" in log_of(tmp_path, "reset_x")


def test_reset_x_fails_on_a_reset_name_it_does_not_know(tmp_path):
    result = make("reset_x", tmp_path, "RESET_X_PLUSARGS=+unapplied_reset=core_reset")
    assert result.returncode != 0, result.stdout
    assert "unapplied_reset names no reset port: core_reset" in log_of(tmp_path, "reset_x")


def test_scan_shift_passes_on_the_small_netlist(tmp_path):
    result = make("scan_shift", tmp_path, f"NETLIST={SMALL_NETLIST}", f"SCAN_CHAINS={SMALL_CHAINS}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS scan_shift" in result.stdout
    assert "chain 0: length 4, inverting, 93 bits checked, 0 mismatches" in log_of(tmp_path, "scan_shift")


def test_scan_shift_fails_on_a_bypassed_flop(tmp_path):
    broken = tmp_path / "scan_netlist_broken.v"
    subprocess.run([sys.executable, str(ROOT / "tests" / "break_scan_chain.py"), str(SMALL_NETLIST),
                    str(SMALL_CHAINS), str(broken), "--chain", "5"], check=True, cwd=ROOT)
    result = make("scan_shift", tmp_path, f"NETLIST={broken}", f"SCAN_CHAINS={SMALL_CHAINS}")
    assert result.returncode != 0, result.stdout
    log = log_of(tmp_path, "scan_shift")
    assert "1 of 16 chains failed" in log
    assert "chain 5: length 3, inverting, 94 bits checked, 0 mismatches" not in log
    assert "chain 4: length 3, inverting, 94 bits checked, 0 mismatches" in log


def test_scan_shift_fails_on_a_chain_list_line_it_cannot_read(tmp_path):
    chains = tmp_path / "scan_chains.txt"
    chains.write_text(SMALL_CHAINS.read_text().replace("3 1 flop chain3_flop1", "3 1 chain3_flop1"))
    result = make("scan_shift", tmp_path, f"NETLIST={SMALL_NETLIST}", f"SCAN_CHAINS={chains}")
    assert result.returncode != 0, result.stdout
    assert "not a chain line: 3 1 chain3_flop1 core_clk" in result.stdout


def test_scan_shift_fails_without_a_netlist(tmp_path):
    result = make("scan_shift", tmp_path)
    assert result.returncode != 0, result.stdout
    assert "give the layout netlist" in result.stderr
