"""The SLVT check fails on a design with too many SLVT cells."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_cells.py"
CASES = ROOT / "tests" / "cases"


def run_check(path):
    return subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True, cwd=ROOT)


def test_slvt_heavy_layout_fails():
    result = run_check(CASES / "cells_slvt_heavy.def")
    assert result.returncode == 1, result.stdout
    assert "MISS SLVT cells: 40.0% of standard cells (4 of 10)" in result.stdout
    assert "2 tap and filler cells and 1 macros left out" in result.stdout


def test_slvt_heavy_netlist_fails():
    result = run_check(CASES / "cells_slvt_heavy.v")
    assert result.returncode == 1, result.stdout
    assert "MISS SLVT cells: 40.0% of standard cells (4 of 10)" in result.stdout


def test_short_components_section_fails(tmp_path):
    short = tmp_path / "short.def"
    short.write_text((CASES / "cells_slvt_heavy.def").read_text().replace("COMPONENTS 13 ;", "COMPONENTS 14 ;"))
    result = run_check(short)
    assert result.returncode == 2
    assert "COMPONENTS states 14, 13 read" in result.stdout


def test_unknown_master_fails(tmp_path):
    netlist = tmp_path / "unknown.v"
    netlist.write_text((CASES / "cells_slvt_heavy.v").read_text().replace("INVx1_ASAP7_75t_L", "INVx1_OTHER"))
    result = run_check(netlist)
    assert result.returncode == 2
    assert "masters without a LEF, such as INVx1_OTHER" in result.stdout
