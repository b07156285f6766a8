"""Tests of scripts/power_causes.py on inputs it must refuse.

A missing input or a cells report whose rows do not add up to its run's report stops the script with
exit status 2 and a message that names the file; no report is written.
"""
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "power_causes.py")
BASELINE_POWER = "/var/cache/tfec/base10/power"
BASELINE_FLOW = "/var/cache/tfec/base10/flow"

CELLS_HEAD = """     Internal    Switching      Leakage        Total
        Power        Power        Power        Power (Watts)
----------------------------------------------------
"""
CELLS_ROWS = [
    " 3.000000e-06 2.000000e-06 1.000000e-09 5.001000e-06 clkbuf_0_core_clk",
    " 1.000000e-06 1.000000e-06 1.000000e-09 2.001000e-06 u_a.q\\[0\\]$_DFF_P_",
    " 1.000000e-06 1.000000e-06 1.000000e-09 2.001000e-06 u_a.q\\[1\\]$_DFF_P_",
]
# the run's report: 9.003 uW of standard cells (total less macros)
POWER_RPT = """Group                    Internal    Switching      Leakage        Total
                            Power        Power        Power        Power (Watts)
------------------------------------------------------------------------
Sequential           2.000000e-06 2.000000e-06 2.000000e-09 4.002000e-06  0.1%
Combinational        0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00  0.0%
Clock                3.000000e-06 2.000000e-06 1.000000e-09 5.001000e-06  0.1%
Macro                1.000000e-03 0.000000e+00 0.000000e+00 1.000000e-03 99.8%
Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00  0.0%
------------------------------------------------------------------------
Total                1.005000e-03 4.000000e-06 3.000000e-09 1.009003e-03 100.0%
"""


def make_folders(root, cells_rows):
    """A power folder and a flow folder whose every input exists; the clean run's cells report holds
    `cells_rows`."""
    power = root / "power"
    flow = root / "flow"
    (flow / "final").mkdir(parents=True)
    power.mkdir()
    for run in ("clean", "workload"):
        rows = cells_rows if run == "clean" else CELLS_ROWS
        (power / f"{run}.cells.rpt").write_text(CELLS_HEAD + "\n".join(rows) + "\n")
        (power / f"{run}.power.rpt").write_text(POWER_RPT)
        (power / f"{run}.sim.log").write_text("FIGURE power_from_ns 10.0\nFIGURE power_to_ns 20.0\n")
        (power / f"{run}.vcd").write_text("$timescale 1ps $end\n$enddefinitions $end\n#0\n")
    for name in ("layout.def", "layout.spef"):
        (power / name).write_text("placeholder\n")
    for name in ("tfec_slice.odb", "tfec_slice.def"):
        (flow / "final" / name).write_text("placeholder\n")
    return power, flow


def run(power, flow, *extra):
    result = subprocess.run([sys.executable, SCRIPT, str(power), str(flow), "--layout-tool", "true", *extra],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout, result.stderr


def test_truncated_cells_report_fails(tmp_path):
    # the last row is cut in the middle: the rows no longer add up to the run's report
    rows = CELLS_ROWS[:-1] + [CELLS_ROWS[-1][:30]]
    power, flow = make_folders(tmp_path, rows)
    out = tmp_path / "causes.rpt"
    code, stdout, stderr = run(power, flow, "-o", str(out))
    assert code == 2, stderr
    assert "clean.cells.rpt" in stderr and "truncated" in stderr, stderr
    assert stdout == ""
    assert not out.exists()


def test_cells_report_without_rows_fails(tmp_path):
    power, flow = make_folders(tmp_path, [])
    code, _, stderr = run(power, flow)
    assert code == 2
    assert "clean.cells.rpt: no instance lines" in stderr, stderr


def test_missing_input_fails(tmp_path):
    power, flow = make_folders(tmp_path, CELLS_ROWS)
    os.remove(power / "workload.vcd")
    code, stdout, stderr = run(power, flow)
    assert code == 2
    assert "missing input" in stderr and "workload.vcd" in stderr, stderr
    assert stdout == ""


def test_power_report_without_totals_fails(tmp_path):
    power, flow = make_folders(tmp_path, CELLS_ROWS)
    (power / "workload.power.rpt").write_text("Group Internal Switching Leakage Total\n")
    code, _, stderr = run(power, flow)
    assert code == 2
    assert "workload.power.rpt: no Total and Macro rows" in stderr, stderr


@pytest.mark.skipif(not os.path.isdir(BASELINE_POWER) or not os.path.isdir(BASELINE_FLOW),
                    reason=f"no release 1.0 power folder at {BASELINE_POWER}")
def test_truncated_baseline_cells_report_fails(tmp_path):
    """The release 1.0 power folder with the clean run's cells report cut after 10,000 of its lines (the
    rows run from the highest power down)."""
    power = tmp_path / "power"
    power.mkdir()
    for name in os.listdir(BASELINE_POWER):
        if name != "clean.cells.rpt":
            os.symlink(os.path.join(BASELINE_POWER, name), power / name)
    with open(os.path.join(BASELINE_POWER, "clean.cells.rpt")) as source:
        lines = source.readlines()
    (power / "clean.cells.rpt").write_text("".join(lines[:10000]))
    assert shutil.which("true")
    code, stdout, stderr = run(power, BASELINE_FLOW)
    assert code == 2
    assert "clean.cells.rpt" in stderr and "truncated" in stderr, stderr
    assert stdout == ""
