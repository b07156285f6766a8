"""Share of SLVT cells among the standard cells of a DEF or Verilog netlist; exits 1 over the limit.

Usage: flow_vt_share.py FILE [--max PERCENT]
Taps, fillers and decaps are physical cells and are not counted; neither are the macros.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max", type=float, default=28.0, help="limit in percent (the specification's 28)")
args = parser.parse_args()

text = open(args.netlist).read()
if args.netlist.endswith(".def"):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"flow_vt_share: {args.netlist} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
else:
    masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)

physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
counts = collections.Counter()
for master in masters:
    flavour = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    if flavour and not physical.match(master):
        counts[flavour.group(1)] += 1
total = sum(counts.values())
if total == 0:
    sys.exit(f"flow_vt_share: no standard cells found in {args.netlist}")
share = 100.0 * counts["SL"] / total
print(f"cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({share:.1f}%), limit {args.max:.1f}%")
if share > args.max:
    print(f"flow_vt_share: FAIL, SLVT share {share:.1f}% over {args.max:.1f}%")
    sys.exit(1)
