"""The path classes read a timing report, and refuse one that they can't read in full."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "path_report_failing.rpt"
SCRIPT = ROOT / "scripts" / "path_classes.py"


def run(path, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *options], capture_output=True, text=True)


def test_failing_path_is_classed():
    result = run(CASE)
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert lines[0].startswith("2 of 2 core_clk endpoints")
    fields = lines[2].split()
    assert fields[:2] == ["u_rx_template_decoder", "u_tag_tracker"]
    assert fields[3] == "-46.4" and fields[4] == "16"


def test_bound_leaves_out_the_path():
    result = run(CASE, "--below", "-50")
    assert result.returncode == 0
    assert result.stdout.startswith("0 of 2 core_clk endpoints")


def test_truncated_report_fails(tmp_path):
    text = CASE.read_text().splitlines()
    cut = tmp_path / "cut.rpt"
    cut.write_text("\n".join(text[: len(text) // 3]) + "\n")
    result = run(cut)
    assert result.returncode == 2
    assert "FAIL" in result.stdout


def test_unread_line_fails(tmp_path):
    text = CASE.read_text().replace("library setup time", "library setup time", 1)
    lines = text.splitlines()
    index = next(i for i, line in enumerate(lines) if "(SDFHx1" in line or "(DFF" in line)
    lines.insert(index + 1, "   12.0  300.0 ? strange line")
    bad = tmp_path / "bad.rpt"
    bad.write_text("\n".join(lines) + "\n")
    result = run(bad)
    assert result.returncode == 2
    assert "not read" in result.stdout


def test_empty_report_fails(tmp_path):
    empty = tmp_path / "empty.rpt"
    empty.write_text("")
    assert run(empty).returncode == 2
