"""Proves an ECO'd layout netlist equal to the resynthesised netlist with eqcheck.

python3 tools/eco_prove.py --golden S1.v --candidate eco.v --out DIR [--threads 4] [--wall 3600] [--rewire INST/PIN=NET]

Both copies lose the scan_out port (the layout rewires it to the chains) and the fill and tap
cells; scan_en and scan_mode are held at 0, registers are compared free under mode replace, as
tools/equiv.py does for the routed netlist. --rewire moves one pin of the candidate copy to
another net (a bad input that has to fail). Exit status is eqcheck's:
0 equivalent, 1 not, 2 undecided.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import equiv  # noqa: E402


def escaped(name):
    return name if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", name) else "\\" + name + " "


def rewire(text, target, net):
    """Puts pin INST/PIN of the candidate on NET (a bad input that the check has to find)."""
    inst, pin = target.rsplit("/", 1)
    head = re.search(r"^\s*\w+\s+" + re.escape(escaped(inst)) + r"\s*\(", text, re.M)
    if not head:
        raise SystemExit(f"prove: {inst} not found in the candidate")
    end = text.index(";", head.end())
    stmt = text[head.start():end]
    fixed, n = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda m: f".{pin}({escaped(net)})", stmt)
    if n != 1:
        raise SystemExit(f"prove: {inst} has no pin {pin}")
    return text[:head.start()] + fixed + text[end:]


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--golden", required=True)
    ap.add_argument("--candidate", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--threads", type=int, default=4)
    ap.add_argument("--wall", type=int, default=3600)
    ap.add_argument("--rewire", help="INST/PIN=NET: a bad input, the candidate with one pin moved")
    args = ap.parse_args()
    out = os.path.realpath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(os.path.join(out, "in"))
    libs = equiv.libraries()
    known = equiv.library_cells(libs)
    for src, name in ((args.golden, "golden.v"), (args.candidate, "candidate.v")):
        with open(src) as handle:
            text = handle.read()
        text = equiv.port_list_without(text, equiv.SCAN_OUTPUT)
        text, dropped = equiv.drop_empty_cells(text, known)
        if name == "candidate.v" and args.rewire:
            target, net = args.rewire.split("=", 1)
            text = rewire(text, target, net)
            print(f"prove: candidate with {target} on {net}")
        with open(os.path.join(out, "in", name), "w") as handle:
            handle.write(text)
    constants = ", ".join(f"{k}: {v}" for k, v in equiv.CONSTANTS.items())
    job = "\n".join([
        "input_paths:",
        "  - ['in/golden.v']",
        "  - ['in/candidate.v']",
        f"verilog_design1_top: '{equiv.TOP}'",
        f"verilog_design2_top: '{equiv.TOP}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "clock: [" + ", ".join(f"'{c}'" for c in equiv.CLOCKS) + "]",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "",
    ])
    with open(os.path.join(out, "job.yaml"), "w") as handle:
        handle.write(job)
    start = time.time()
    with open(os.path.join(out, "stdout.txt"), "w") as log:
        rc = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out, stdout=log,
                            stderr=subprocess.STDOUT).returncode
    report = {}
    if os.path.isfile(os.path.join(out, "report.json")):
        with open(os.path.join(out, "report.json")) as handle:
            report = json.load(handle)
    line = (f"eqcheck exit {rc}, {report.get('verdict', 'no report')}, "
            f"{report.get('comparison', {}).get('compare_points_compared', '-')} points, {time.time() - start:.0f} s")
    print(line)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(line + "\n")
    return rc


if __name__ == "__main__":
    sys.exit(main())
