"""The netlist copy for the layout equivalence check fails on netlists it can't change."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "drop_output.py"

NETLIST = """module weaver_tldl (clk,
    d,
    scan_out);
 input clk;
 input d;
 output [1:0] scan_out;

 BUFx2_ASAP7_75t_R buffer (.A(d), .Y(scan_out[0]));
endmodule
"""


def run(tmp_path, text, port="scan_out"):
    source = tmp_path / "netlist.v"
    source.write_text(text)
    target = tmp_path / "copy.v"
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), port, "--output", str(target)],
                            capture_output=True, text=True)
    return result, target


def test_port_becomes_wire(tmp_path):
    result, target = run(tmp_path, NETLIST)
    assert result.returncode == 0, result.stderr
    text = target.read_text()
    assert "wire [1:0] scan_out;" in text
    assert "output" not in text
    assert "module weaver_tldl (clk,\n    d);" in text


def test_missing_port_fails(tmp_path):
    result, _ = run(tmp_path, NETLIST, port="test_out")
    assert result.returncode == 1
    assert "has no port test_out" in result.stderr


def test_port_without_declaration_fails(tmp_path):
    result, _ = run(tmp_path, NETLIST.replace(" output [1:0] scan_out;\n", ""))
    assert result.returncode == 1
    assert "found 0 output declarations of scan_out" in result.stderr
