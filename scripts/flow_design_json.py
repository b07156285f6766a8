"""Writes design.json from the RTL in rtl/ and the bench runs in doc/bench-runs.txt.

Usage: flow_design_json.py            writes design.json
       flow_design_json.py --files    prints the RTL files in compile order
       flow_design_json.py --missing  prints the modules that the top instantiates and rtl/ lacks
"""
import json
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent
top = "tfec_slice"
wrappers = ["tfec_cg", "tfec_sync2", "tfec_rstsync", "tfec_sram_64x256", "tfec_sram_256x256"]


def rtl_files():
    # packages, then the wrappers, then the units, then the top
    names = sorted(p.stem for p in (root / "rtl").glob("*.sv"))
    packages = [n for n in names if n.endswith("_pkg")]
    units = [n for n in names if n not in packages and n not in wrappers and n != top]
    ordered = packages + [w for w in wrappers if w in names] + units + [top]
    return [f"rtl/{n}.sv" for n in ordered]


def missing_modules():
    text = (root / "rtl" / f"{top}.sv").read_text()
    used = set(re.findall(r"^\s*(tfec_\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M))
    return sorted(m for m in used if not (root / "rtl" / f"{m}.sv").exists())


def bench_runs():
    runs = root / "doc" / "bench-runs.txt"
    if not runs.exists():
        return ["+test=workload"]
    lines = [line.strip() for line in runs.read_text().splitlines()]
    return [line for line in lines if line and not line.startswith("#")]


if "--files" in sys.argv:
    print(" ".join(rtl_files()))
    sys.exit(0)
if "--missing" in sys.argv:
    print(" ".join(missing_modules()))
    sys.exit(0)

# the code tables' package first, then the bench's packages, then the bench
bench = sorted(p.name for p in (root / "tb").glob("tfec_tb*.sv"))
bench_files = ["tb/tfec_codes_pkg.sv"] + [f"tb/{n}" for n in sorted(bench, key=lambda n: not n.endswith("_pkg.sv"))]
design = {
    "top": top,
    "files": rtl_files(),
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 0.93, "target_ns": 0.93},
        {"port": "ring_clk", "period_ns": 6.4, "target_ns": 6.4},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "bench": {
        "top": "tfec_tb",
        "files": bench_files,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": bench_runs(),
    },
    "spec": "doc/spec.rst",
    "model": "model/slice.py",
    "macros": ["fakeram7_64x256", "fakeram7_256x256"],
    "platform": "asap7",
    "flow": {
        "config": "Makefile",
        "sdc": ["constraints/tfec_slice.func.sdc"],
    },
    "goal": {"figure": "bench_client_gbps", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}
(root / "design.json").write_text(json.dumps(design, indent=2) + "\n")
