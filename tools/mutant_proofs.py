"""Proves sign-off's surviving mutants equal to the design with eqcheck, on a scope of tfec_slice.

Usage: tools/mutant_proofs.py [--proofs NAME,...] [--out DIR] [--threads N] [--budget SECONDS]

Each proof takes the RTL twice, as it is and with a patch of tests/mutants applied (patch -p1 on a
copy under OUT/src), and elaborates both copies the same way: Yosys with read_slang, as sign-off's
mutant check reads the RTL, then proc, flatten, memory_map and techmap into Yosys's gate cells; the
clock-gate cell and the SRAM macros stay Liberty cells, which eqcheck compares at their pins. An x
that elaboration leaves (such as a mux input that an enclosing condition never selects) is set to 0
in both copies (setundef -zero); the job x_resolution checks that the choice does not show.

The top is a scope module of tests/mutants: two units of tfec_slice joined as in the slice, every
other input a free port, every output of both units a compared output. The rest of the slice is the
same in both designs; a scope equal for every input sequence keeps the slice equal at its ports.

Job: mode reset (both designs from the reset); the run starts with rst high for one core_clk tick
and rst is free after it, so every longer and every later reset is covered; clock clk;
scan_en and scan_mode held at 0 (functional mode); registers free; registers that no reset sets
power up as eqcheck's default (unset_registers: fixed); threads and budget_wall_s as given.

Jobs (name, what, scope, expected exit); the default runs the first three:
  x_resolution        the design with every x of elaboration as 0 against  ibuf+dintl    0
                      the design with every x as 1, registers paired (mode
                      strict): all x as 0 and all x as 1 look alike
  dintl_chunk_take    survivor: chunk_take stuck at 1 in wr_rem_next       ibuf+dintl    0
  dintl_rem_restart   bad input: the restart term of wr_rem_next stuck at  ibuf+dintl    1
                      1 (caught by bench run records)
  ichien_v3_reset     survivor: reset value of v3 inverted                 ichien+ibuf   1
                      (the scope's free inputs show it; the unit bench
                      tests/unit/run_ichien_reset.sh catches it at the
                      ports of u_ichien)

Each job runs in OUT/NAME with its inputs in OUT/NAME/in (eqcheck refuses inputs in its working
folder and paths through a symbolic link); OUT/NAME/report.json and eqcheck.log hold its report.
OUT/summary.txt holds one line a proof. Exit status: 0 when every proof ends as expected; 1 when a
survivor is found not equivalent or a bad input is found equivalent; 2 when a proof cannot run,
ends undecided or runs out of time.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import equiv  # noqa: E402  (the libraries of synthesis)

MUTANTS = "tests/mutants"
SCOPES = {
    "ibuf_dintl": "tfec_scope_ibuf_dintl",
    "ichien_ibuf": "tfec_scope_ichien_ibuf",
}
PROOFS = {
    "x_resolution": ("ibuf_dintl", 0),
    "dintl_chunk_take": ("ibuf_dintl", 0),
    "dintl_rem_restart": ("ibuf_dintl", 1),
    "ichien_v3_reset": ("ichien_ibuf", 1),
}
DEFAULT = "x_resolution,dintl_chunk_take,dintl_rem_restart"
CLOCK = "clk"
RESET = {"rst": 1}
RESET_CYCLES = 1
CONSTANTS = {"scan_en": 0, "scan_mode": 0}
SLANG = ("--single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions "
         "--unroll-limit 100000")


class CannotRun(Exception):
    pass


def box_libraries(libs):
    """The Liberty files whose cells the RTL instantiates: the RVT flops (clock gate) and the SRAMs."""
    picked = [lib for lib in libs if "_SEQ_RVT_" in lib or "fakeram" in lib]
    if len(picked) != 3:
        raise CannotRun(f"expected the RVT sequential library and two SRAM libraries, found {picked}")
    return picked


def copy_rtl(dest, patch):
    shutil.rmtree(dest, ignore_errors=True)
    os.makedirs(dest)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(dest, "rtl"))
    shutil.copytree(os.path.join(ROOT, MUTANTS), os.path.join(dest, MUTANTS), ignore=shutil.ignore_patterns("*.diff"))
    if patch:
        with open(os.path.join(ROOT, MUTANTS, patch + ".diff")) as handle:
            result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-s"], cwd=dest,
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            raise CannotRun(f"{patch}.diff does not apply: {result.stdout.strip()} {result.stderr.strip()}")


def elaborate(src, scope, libs, out_v, log, x_value=0):
    """Yosys gate cells of the scope in SRC into OUT_V, every x of elaboration set to X_VALUE."""
    files = equiv.rtl_files(src)
    files = [f for f in files if not f.endswith("/tfec_slice.sv")]
    scope_file = os.path.join(src, MUTANTS, scope + ".sv")
    script = "; ".join([
        "read_liberty -lib " + " ".join(box_libraries(libs)),
        f"read_slang --top {scope} {SLANG} -I{src}/rtl " + " ".join(files + [scope_file]),
        "proc", "flatten", "opt_clean", "memory -nomap", "memory_map", "opt_clean", "techmap",
        "opt_clean", "setundef -zero" if x_value == 0 else "setundef -one", "opt_clean", "stat",
        f"write_verilog -noattr -noexpr {out_v}",
    ])
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", log + ".full", "-p", script], stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(out_v):
        raise CannotRun(f"yosys exited {result.returncode}; see {log}.full")


def job_text(top, libs, threads, budget, mode="reset"):
    quoted = ", ".join(f"'{lib}'" for lib in libs)
    return "\n".join([
        "input_paths:",
        "  - ['in/design.v']",
        "  - ['in/mutant.v']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: [{quoted}]",
        "fine_cells: both",
        f"mode: {mode}",
    ] + ([
        "reset: {" + ", ".join(f"{k}: {v}" for k, v in RESET.items()) + "}",
        f"reset_cycles: {RESET_CYCLES}",
    ] if mode == "reset" else []) + [
        f"clock: ['{CLOCK}']",
        "constants: {" + ", ".join(f"{k}: {v}" for k, v in CONSTANTS.items()) + "}",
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
                                stderr=subprocess.STDOUT, timeout=budget + 300).returncode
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
    why = report.get("why") or ""
    line = (f"{name}: exit {rc if rc is not None else 'time-out'}, {report.get('verdict', 'no report')}, "
            f"{points if points is not None else '-'} points compared "
            f"({counted.get('outputs_compared', '-')} outputs, {counted.get('box_pins_compared', '-')} macro pins), "
            f"{wall:.0f} s" + (f"; {why}" if why else ""))
    return rc, line


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--proofs", default=DEFAULT)
    parser.add_argument("--out", default="build/mutant_proofs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="budget_wall_s of each job")
    args = parser.parse_args()
    names = [n for n in args.proofs.split(",") if n]
    if any(n not in PROOFS for n in names):
        print(f"mutant proofs: proofs are {', '.join(PROOFS)}", file=sys.stderr)
        return 2
    os.chdir(ROOT)
    out = os.path.realpath(args.out)
    results = []
    try:
        libs = equiv.libraries()
        designs = {}
        for name in names:
            scope = PROOFS[name][0]
            if scope not in designs:
                src = os.path.join(out, "src", "design")
                copy_rtl(src, None)
                designs[scope] = os.path.join(out, "elab", f"design_{scope}.v")
                os.makedirs(os.path.dirname(designs[scope]), exist_ok=True)
                elaborate(src, SCOPES[scope], libs, designs[scope], designs[scope][:-2] + ".log")
            mutant_v = os.path.join(out, "elab", f"{name}.v")
            if name == "x_resolution":
                elaborate(os.path.join(out, "src", "design"), SCOPES[scope], libs, mutant_v,
                          mutant_v[:-2] + ".log", x_value=1)
            else:
                src = os.path.join(out, "src", name)
                copy_rtl(src, name)
                elaborate(src, SCOPES[scope], libs, mutant_v, mutant_v[:-2] + ".log")
            folder = os.path.join(out, name)
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(os.path.join(folder, "in"))
            shutil.copy(designs[scope], os.path.join(folder, "in", "design.v"))
            shutil.copy(mutant_v, os.path.join(folder, "in", "mutant.v"))
            with open(os.path.join(folder, "job.yaml"), "w") as handle:
                handle.write(job_text(SCOPES[scope], libs, args.threads, args.budget,
                                      "strict" if name == "x_resolution" else "reset"))
            what = "x as 0 against x as 1" if name == "x_resolution" else f"patch {MUTANTS}/{name}.diff"
            print(f"eqcheck: {name}: scope {SCOPES[scope]}, {what}", flush=True)
            rc, line = run_job(name, folder, args.budget)
            expected = PROOFS[name][1]
            line = f"{'PASS' if rc == expected else 'FAIL'} {line}; expected exit {expected}"
            print("eqcheck: " + line, flush=True)
            results.append((name, rc, line))
    except (CannotRun, OSError, ValueError) as error:
        print(f"mutant proofs: cannot run: {error}", file=sys.stderr)
        return 2
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("".join(line + "\n" for _, _, line in results))
    if all(rc == PROOFS[name][1] for name, rc, _ in results):
        return 0
    undecided = any(rc not in (0, 1) for _, rc, _ in results)
    return 2 if undecided else 1


if __name__ == "__main__":
    sys.exit(main())
