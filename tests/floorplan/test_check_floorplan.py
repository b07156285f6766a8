"""Tests of scripts/check_floorplan.py on the placed DEF and on edited copies of it.

Each edited copy breaks one floorplan rule and must fail with exit status 1 and the FAIL line of
that rule.
"""
import glob
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "check_floorplan.py")
PLACED_DEF = os.path.join(ROOT, "build", "flow", "place", "place.def")

needs_def = pytest.mark.skipif(not os.path.exists(PLACED_DEF),
                               reason=f"no placed DEF at {PLACED_DEF}: run the flow's place stage first")


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def fail_line(output, check):
    lines = [line for line in output.splitlines() if line.startswith(f"FAIL {check}:")]
    assert lines, f"no FAIL line for {check}:\n{output}"
    return lines[0]


@pytest.fixture(scope="module")
def placed():
    with open(PLACED_DEF) as handle:
        return handle.read()


def write(tmp_path, text):
    path = tmp_path / "place.def"
    path.write_text(text)
    return str(path)


@needs_def
def test_placed_def_passes():
    status, output = run(PLACED_DEF)
    assert status == 0, output
    assert "FAIL" not in output
    assert len(re.findall(r"^PASS ", output, re.M)) == 8, output


@needs_def
def test_line_pin_on_south_edge(placed, tmp_path):
    die_x = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (\d+) \d+ \)", placed, re.M).group(1))
    pin = re.compile(r"(- line_data\[0\] \+ NET .*?\+ (?:FIXED|PLACED) \( )-?\d+ -?\d+( \))", re.S)
    # the pin shape reaches 12 nm either side of its centre, so y = 12 nm touches the south edge
    text, count = pin.subn(rf"\g<1>{die_x // 2} 12\g<2>", placed, count=1)
    assert count == 1
    status, output = run(write(tmp_path, text))
    assert status == 1, output
    assert "line_data[0] on the south edge" in fail_line(output, "pins")


@needs_def
def test_obuf_ram1_flipped(placed, tmp_path):
    macro = re.compile(r"^(\s*- \S*u_obuf_ram1\S* fakeram7_64x256 .*\+ FIXED \( -?\d+ -?\d+ \)) N ;$", re.M)
    text, count = macro.subn(r"\1 FN ;", placed, count=1)
    assert count == 1
    status, output = run(write(tmp_path, text))
    assert status == 1, output
    line = fail_line(output, "macros")
    assert re.search(r"u_obuf_ram1\S* MY, R0 planned", line), line


@needs_def
def test_cell_in_macro_halo(placed, tmp_path):
    ram = re.search(r"^\s*- \S*u_obuf_ram0\S* fakeram7_64x256 .*\+ FIXED \( (-?\d+) (-?\d+) \)", placed, re.M)
    x, y = int(ram.group(1)), int(ram.group(2))
    cell = re.compile(r"^(\s*- (\S+) INVx\S+ \+ PLACED \( )-?\d+ -?\d+( \) \S+ ;)$", re.M)
    name = cell.search(placed).group(2)
    # 1 um west of the macro, inside its 2.16 um halo, four rows above its south edge
    text, count = cell.subn(rf"\g<1>{x - 1000} {y + 4 * 270}\g<3>", placed, count=1)
    assert count == 1
    status, output = run(write(tmp_path, text))
    assert status == 1, output
    line = fail_line(output, "keep-outs")
    assert f"{name} (INVx" in line and "in the halo of u_obuf.u_obuf_ram0" in line, line


@needs_def
def test_routing_layer_above_m7(tmp_path):
    tcl = tmp_path / "flow"
    tcl.mkdir()
    for path in glob.glob(os.path.join(ROOT, "flow", "*.tcl")):
        shutil.copy(path, tcl)
    route = tcl / "route.tcl"
    text, count = re.subn(r"(set_routing_layers -signal M\d+)-M7", r"\1-M8", route.read_text(), count=1)
    assert count == 1
    route.write_text(text)
    status, output = run(PLACED_DEF, "--tcl-dir", str(tcl))
    assert status == 1, output
    assert "route.tcl:" in fail_line(output, "routing layers") and "-M8" in fail_line(output, "routing layers")


def test_missing_input(tmp_path):
    status, output = run(str(tmp_path / "none.def"))
    assert status == 2, output


@needs_def
def test_die_not_frozen(placed, tmp_path):
    # a die 2 um wider than the frozen outline
    die = re.compile(r"^(DIEAREA \( -?\d+ -?\d+ \) \( )(\d+)( \d+ \) ;)$", re.M)
    text, count = die.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + 2000}{m.group(3)}", placed, count=1)
    assert count == 1
    status, output = run(write(tmp_path, text))
    assert status == 1, output
    assert "die 289.820 x 181.440 um" in fail_line(output, "outline")


@needs_def
def test_cells_do_not_fit(tmp_path):
    # the synthesised netlist with 20,000 more BUFx16f cells (about 6,400 um2) no longer fits 60% of the
    # fixed core
    netlist = os.path.join(ROOT, "build", "flow", "synth", "tfec_slice.v")
    text = open(netlist).read()
    extra = "".join(f"  BUFx16f_ASAP7_75t_R extra_{i} ( .A(core_clk) );\n" for i in range(20000))
    text, count = re.subn(r"^endmodule", lambda m: extra + "endmodule", text, count=1, flags=re.M)
    assert count == 1
    path = tmp_path / "big.v"
    path.write_text(text)
    status, output = run(PLACED_DEF, "--netlist", str(path))
    assert status == 1, output
    assert "the cells do not fit the fixed core" in fail_line(output, "utilisation")
