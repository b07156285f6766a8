"""Proves the synthesised and the routed tfec_slice netlists equivalent to the RTL with eqcheck.

Usage: tools/equiv.py [--synth NETLIST.v] [--stages DIR] [--routed NETLIST.v] [--out DIR] [--rtl-root DIR]
                  [--jobs synth,routed,fault] [--fault-port PORT] [--threads N] [--budget SECONDS]

Reference: `gatesyn ref` on the RTL files that scripts/flow_design_json.py lists, with the
libraries of tools/synth.tcl. The SRAM macros are Liberty cells without a function: eqcheck keeps
them as black boxes and compares them at their pins. The routed job's reference has no scan_out
(--remove-port), since the layout rewires those outputs to the chains.

Jobs, each in OUT/JOB with its inputs in OUT/JOB/in (eqcheck refuses inputs in its working folder
and paths through a symbolic link, so OUT is taken by its real path):
  synth   the synthesised netlist against the full reference; expected exit 0.
  routed  a copy of the routed netlist without the scan_out port and without the fill and tap
          cells (no pins, no Liberty model) against the reference without scan_out; expected 0.
  fault   the routed copy with the buffer that drives --fault-port made an inverter of the same
          threshold voltage; expected exit 1 (not equivalent). It shows that the check fails.
          The default port, ring_out_data[0], comes from a register that loads from ring_in_data
          every ring_clk cycle, so the difference shows within two frames. A port whose register
          loads only after a decoded codeword (client_data[0]) ends undecided (exit 2).

Every job lists core_clk and ring_clk with control_rule off, holds scan_en and scan_mode at 0,
compares registers free under mode replace, and takes the synthesis stages as hints (data only:
nothing in them is believed). golden_x is dont_care when the reference's findings name x,
undriven, z, full_case or parallel_case, else free.

OUT/JOB/report.json and eqcheck.log hold each run's report; OUT/summary.txt holds one line a job.
Exit status: 0 when synth and routed exit 0 and fault exits 1; 1 when a netlist is not
equivalent or the fault goes unseen; 2 when a job cannot run, ends undecided or runs out of time.
"""
import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "tfec_slice"
CLOCKS = ["core_clk", "ring_clk"]
CONSTANTS = {"scan_en": 0, "scan_mode": 0}
SCAN_OUTPUT = "scan_out"
X_FINDINGS = {"x", "undriven", "z", "full_case", "parallel_case"}
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
EMPTY_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\(\s*\)\s*;\s*$")
INSTANCE_START = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\(")
EXPECTED = {"synth": 0, "routed": 0, "fault": 1}


class CannotRun(Exception):
    pass


def libraries():
    """The libraries of tools/synth.tcl, in its order: RVT, LVT, SLVT at SS, then the macros."""
    nldm = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("R", "L", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(glob.glob(f"{nldm}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_2*.lib*"))
            if not found:
                raise CannotRun(f"no {group} {vt}VT SS library in {nldm}")
            files.append(found[0])
        files.append(f"{nldm}/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
    files += [f"{nldm}/fakeram7_64x256.lib", f"{nldm}/fakeram7_256x256.lib"]
    for name in files:
        if not os.path.isfile(name):
            raise CannotRun(f"library {name} is missing")
    return files


def library_cells(files):
    cells = set()
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt", errors="replace") as handle:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", handle.read(), re.M))
    return cells


def rtl_files(root):
    """The RTL files that flow_design_json.py lists, under ROOT (the repository by default)."""
    out = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/flow_design_json.py"), "--files"],
                         cwd=ROOT, capture_output=True, text=True)
    if out.returncode != 0 or not out.stdout.split():
        raise CannotRun(f"flow_design_json.py --files: {out.stderr.strip()}")
    files = [os.path.join(root, name) for name in out.stdout.split()]
    for name in files:
        if not os.path.isfile(name):
            raise CannotRun(f"{name} is missing")
    return files


def write_reference(folder, libs, sources, remove_scan_out):
    """gatesyn ref into FOLDER/ref.v (and ref.v.boxes); returns the kinds that its findings name."""
    os.makedirs(folder, exist_ok=True)
    ref = os.path.join(folder, "ref.v")
    findings = os.path.join(folder, "ref.findings")
    command = ["gatesyn", "ref", "--top", TOP]
    for lib in libs:
        command += ["--lib", lib]
    if remove_scan_out:
        command += ["--remove-port", SCAN_OUTPUT]
    command += ["-o", ref, "--findings", findings] + sources
    with open(os.path.join(folder, "ref.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(ref) or not os.path.isfile(ref + ".boxes"):
        raise CannotRun(f"gatesyn ref exited {result.returncode}; see {folder}/ref.log")
    kinds = set()
    with open(findings) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                kinds.add(line.split()[0])
    if "stop" in kinds:
        raise CannotRun(f"gatesyn ref wrote no reference (stop in {findings})")
    return kinds


def port_list_without(text, port):
    """Takes PORT off the top module's port list; its declaration becomes a wire."""
    head = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\)\s*;", text, re.S)
    if not head:
        raise CannotRun(f"no module {TOP} in the netlist")
    ports = [p.strip() for p in head.group(1).split(",")]
    if port not in ports:
        raise CannotRun(f"{port} is not a port of {TOP}")
    ports.remove(port)
    text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + port + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        raise CannotRun(f"{count} declarations of output {port}")
    return text


def drop_empty_cells(text, known):
    """Removes instances without connections whose cell no library models (fill, taps)."""
    kept, dropped = [], {}
    for line in text.splitlines(keepends=True):
        found = EMPTY_INSTANCE.match(line)
        if found and found.group(1) not in known and found.group(1) != "module":
            dropped[found.group(1)] = dropped.get(found.group(1), 0) + 1
            continue
        kept.append(line)
    return "".join(kept), dropped


def invert_port_driver(text, port, known):
    """Turns the buffer that drives PORT (directly or through an assign) into an inverter."""
    net = port
    assign = re.search(r"^\s*assign\s+" + re.escape(port) + r"\s*=\s*(\S+?)\s*;", text, re.M)
    if assign:
        net = assign.group(1)
    pin = re.search(r"\.Y\(\s*" + re.escape(net) + r"\s*\)", text)
    if not pin:
        raise CannotRun(f"no cell drives {port} by its Y pin")
    start = text.rfind("\n", 0, pin.start()) + 1
    while True:
        head = INSTANCE_START.match(text[start:text.find("\n", start)])
        if head or start == 0:
            break
        start = text.rfind("\n", 0, start - 1) + 1
    if not head:
        raise CannotRun(f"no instance found for the driver of {port}")
    cell, instance = head.group(1), head.group(2).strip()
    buffer = BUFFER.match(cell)
    if not buffer:
        raise CannotRun(f"the driver of {port} is {cell}, not a buffer")
    inverter = f"INVx2_ASAP7_75t_{buffer.group(2)}"
    if inverter not in known:
        raise CannotRun(f"{inverter} is in no library")
    at = start + text[start:].index(cell)
    return text[:at] + inverter + text[at + len(cell):], f"{instance}: {cell} -> {inverter} (drives {port})"


def job_text(libs, golden_x, threads, budget):
    quoted = ", ".join(f"'{lib}'" for lib in libs)
    constants = ", ".join(f"{name}: {value}" for name, value in CONSTANTS.items())
    return "\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{c}'" for c in CLOCKS) + "]",
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "",
    ])


def run_job(name, folder, budget):
    start = time.time()
    try:
        with open(os.path.join(folder, "stdout.txt"), "w") as out:
            rc = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=out,
                                stderr=subprocess.STDOUT, timeout=budget + 600).returncode
    except subprocess.TimeoutExpired:
        rc = None
    wall = time.time() - start
    report = {}
    path = os.path.join(folder, "report.json")
    if rc is not None and os.path.isfile(path):
        with open(path) as handle:
            report = json.load(handle)
    counted = report.get("counted", {})
    points = report.get("comparison", {}).get("compare_points_compared")
    line = (f"{name}: exit {rc if rc is not None else 'time-out'}, {report.get('verdict', 'no report')}, "
            f"{points if points is not None else '-'} points compared "
            f"({counted.get('outputs_compared', '-')} outputs, {counted.get('box_pins_compared', '-')} macro pins), "
            f"registers {'/'.join(str(n) for n in counted.get('stores', [])) or '-'}, {wall:.0f} s")
    return rc, line


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", default="build/flow/synth/tfec_slice.v")
    parser.add_argument("--stages", help="the synthesis stages (default: beside --synth)")
    parser.add_argument("--routed", default="build/flow/final/tfec_slice.v")
    parser.add_argument("--out", default="build/eq")
    parser.add_argument("--rtl-root", default=ROOT,
                        help="folder that holds rtl/ (default: the repository), for an earlier copy of the RTL")
    parser.add_argument("--jobs", default="synth,routed,fault")
    parser.add_argument("--fault-port", default="ring_out_data[0]")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=1800, help="budget_wall_s of each job")
    args = parser.parse_args()
    jobs = [j for j in args.jobs.split(",") if j]
    if any(j not in EXPECTED for j in jobs):
        print(f"eqcheck: jobs are {', '.join(EXPECTED)}", file=sys.stderr)
        return 2
    os.chdir(ROOT)
    out = os.path.realpath(args.out)
    stages = args.stages or os.path.join(os.path.dirname(args.synth), "stages")
    results = []
    try:
        for netlist in ([args.synth] if "synth" in jobs else []) + \
                       ([args.routed] if {"routed", "fault"} & set(jobs) else []):
            if not os.path.isfile(netlist):
                raise CannotRun(f"{netlist} is missing")
        if not os.path.isfile(os.path.join(stages, "hints.lec")):
            raise CannotRun(f"{stages} holds no synthesis stages: run make synth with tools/synth.tcl")
        libs = libraries()
        known = library_cells(libs)
        sources = rtl_files(os.path.abspath(args.rtl_root))
        kinds_full = write_reference(os.path.join(out, "ref", "full"), libs, sources, False)
        kinds_noscan = write_reference(os.path.join(out, "ref", "noscan"), libs, sources, True)
        for job in jobs:
            full = job == "synth"
            kinds = kinds_full if full else kinds_noscan
            golden_x = "dont_care" if kinds & X_FINDINGS else "free"
            folder = os.path.join(out, job)
            if os.path.realpath(stages).startswith(folder + os.sep):
                raise CannotRun(f"the stages lie inside the job folder {folder}")
            shutil.rmtree(folder, ignore_errors=True)
            inputs = os.path.join(folder, "in")
            os.makedirs(inputs)
            ref = os.path.join(out, "ref", "full" if full else "noscan")
            for name in ("ref.v", "ref.v.boxes", "ref.findings"):
                shutil.copy(os.path.join(ref, name), inputs)
            shutil.copytree(stages, os.path.join(inputs, "stages"))
            with open(args.synth if full else args.routed) as handle:
                text = handle.read()
            notes = []
            if not full:
                text = port_list_without(text, SCAN_OUTPUT)
                notes.append(f"{SCAN_OUTPUT} taken off the netlist copy and the reference")
            text, dropped = drop_empty_cells(text, known)
            if dropped:
                notes.append("cells without pins or model dropped: " +
                             ", ".join(f"{n} {c}" for c, n in sorted(dropped.items())))
            if job == "fault":
                text, change = invert_port_driver(text, args.fault_port, known)
                notes.append("fault: " + change)
            with open(os.path.join(inputs, "net.v"), "w") as handle:
                handle.write(text)
            with open(os.path.join(folder, "job.yaml"), "w") as handle:
                handle.write(job_text(libs, golden_x, args.threads, args.budget))
            for note in notes + [f"golden_x {golden_x} (findings: {', '.join(sorted(kinds & X_FINDINGS)) or 'none'})"]:
                print(f"eqcheck: {job}: {note}", flush=True)
            rc, line = run_job(job, folder, args.budget)
            expected = EXPECTED[job]
            verdict = "PASS" if rc == expected else "FAIL"
            line = f"{verdict} {line}; expected exit {expected}"
            print("eqcheck: " + line, flush=True)
            results.append((job, rc, line))
    except (CannotRun, OSError, ValueError) as error:
        print(f"eqcheck: cannot run: {error}", file=sys.stderr)
        return 2
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("".join(line + "\n" for _, _, line in results))
    if all(rc == EXPECTED[job] for job, rc, _ in results):
        return 0
    undecided = any(rc not in (0, 1) for _, rc, _ in results)
    return 2 if undecided else 1


if __name__ == "__main__":
    sys.exit(main())
