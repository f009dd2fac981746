import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "clock_gate_report.py"
CASE = ROOT / "tests" / "cases" / "gates_netlist.v"


def run(netlist):
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist)], capture_output=True, text=True)


def edited(tmp_path, old, new):
    text = CASE.read_text()
    assert old in text
    path = tmp_path / "netlist.v"
    path.write_text(text.replace(old, new))
    return path


def test_gates_and_banks():
    result = run(CASE)
    assert result.returncode == 0, result.stdout
    assert "gates 2, registers behind gates 3 of 4 (75.0%)" in result.stdout
    assert result.stdout.splitlines()[-1] == "PASS"


def test_test_enable_off_scan_en_fails(tmp_path):
    result = run(edited(tmp_path, ".SE(scan_en_buffered)", ".SE(load)"))
    assert result.returncode == 1
    assert "has SE on load, not on scan_en" in result.stdout


def test_gate_before_synchronizer_fails(tmp_path):
    result = run(edited(tmp_path, "\\u_flag.flag$_DFF_P_", "\\u_sync.meta$_DFF_P_"))
    assert result.returncode == 1
    assert "drives the synchronizer stage u_sync.meta$_DFF_P_" in result.stdout


def test_gate_without_registers_fails(tmp_path):
    result = run(edited(tmp_path, ".CLK(word_clk)", ".CLK(core_clk)"))
    assert result.returncode == 1
    assert "u_flag.u_gate.u_icg drives no register" in result.stdout
