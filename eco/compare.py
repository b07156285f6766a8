"""Report of the ECO's final layout against the release's: cells, fill, nets, wires, abstract pins.

Usage: compare.py --release DEF --eco DEF --record JSON --lef LEF --release-lef LEF [--timing RPT]
        [--final-timing DIR]
Cells are compared by name: added, removed, moved (place or orientation), resized (master); fill
(CORE_SPACER) and taps are counted apart from logic. Nets: added, removed, with changed pins, and
rerouted (routing statements differ), the last split into nets whose pins changed and nets whose pins
did not (start nets in the way of new cells, and nets that the router moved). Abstract pins: name,
direction, use and shapes. Exit status 1 if a start cell moved, a tap changed or the pins differ.
"""
import argparse
import hashlib
import json
import os
import re
import sys

FILL = re.compile(r"^FILLER")
TAP = re.compile(r"^TAPCELL")


def read_def(path):
    cells, nets = {}, {}
    section = None
    current = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "comp"
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END NETS"):
                section = None
                continue
            if section == "comp" and stripped.startswith("- "):
                words = stripped.split()
                name, master = words[1], words[2]
                place = None
                m = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
                if m:
                    place = (int(m.group(2)), int(m.group(3)), m.group(4))
                cells[name] = (master, place)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    buffer = [stripped]
                else:
                    buffer.append(stripped)
                if stripped.endswith(";") and current is not None:
                    text = " ".join(buffer)
                    at = text.find("+ ROUTED")
                    pins_text = text[:at] if at >= 0 else text.split(" + ")[0]
                    pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", pins_text))
                    route = text[at:] if at >= 0 else ""
                    nets[current] = (pins, hashlib.sha1(route.encode()).hexdigest() if route else None)
                    current = None
    return cells, nets


def lef_pins(path):
    pins, name, layer = {}, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            pins[name] = {"DIRECTION": None, "USE": None, "shapes": []}
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            pins[name]["shapes"].sort()
            name = None
        elif name and words[0] in ("DIRECTION", "USE"):
            pins[name][words[0]] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name]["shapes"].append((layer, tuple(float(v) for v in words[1:5])))
    return pins


parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--release-lef", required=True)
parser.add_argument("--timing")
parser.add_argument("--final-timing")
args = parser.parse_args()

rel_cells, rel_nets = read_def(args.release)
eco_cells, eco_nets = read_def(args.eco)
record = json.load(open(args.record))


def kind(master):
    return "fill" if FILL.match(master) else "tap" if TAP.match(master) else "logic"


out = []
counts = {}
for k in ("logic", "fill", "tap"):
    rel = {n for n, (m, _) in rel_cells.items() if kind(m) == k}
    eco = {n for n, (m, _) in eco_cells.items() if kind(m) == k}
    both = rel & eco
    moved = sorted(n for n in both if rel_cells[n][1] != eco_cells[n][1])
    resized = sorted(n for n in both if rel_cells[n][0] != eco_cells[n][0])
    counts[k] = {"added": len(eco - rel), "removed": len(rel - eco), "moved": len(moved), "resized": len(resized),
                 "release": len(rel), "eco": len(eco)}
    out.append(f"{k:5} cells: release {len(rel)}, ECO {len(eco)}; added {len(eco - rel)}, removed {len(rel - eco)}, "
               f"moved {len(moved)}, resized {len(resized)}")
    if k != "fill":
        out += [f"  moved: {n}" for n in moved[:20]] + [f"  resized: {n}" for n in resized[:20]]
roles = {}
for entry in record.get("added", []) + [e for e in record.get("added_all_fix", []) if "resized" not in e["role"]]:
    roles[entry["role"]] = roles.get(entry["role"], 0) + 1
out.append("added logic by role: " + ", ".join(f"{r} {n}" for r, n in sorted(roles.items())))
resized = {}
for entry in record.get("added_all_fix", []):
    if "resized" in entry["role"]:
        resized[entry["role"]] = resized.get(entry["role"], 0) + 1
out.append("new cells resized by the timing repair: " + (", ".join(f"{r} {n}" for r, n in sorted(resized.items())) or "none"))
out.append(f"removed logic as listed: {len(record.get('removed', []))}")
place = record.get("place", {})
out.append(f"fill given way in placement: {len(place.get('fill_removed', []))}; in the repair rounds: "
           + ", ".join(str(len(r.get("fill_removed", []))) for r in record.get("fix_rounds", [])))

added_nets = set(eco_nets) - set(rel_nets)
removed_nets = set(rel_nets) - set(eco_nets)
common = set(rel_nets) & set(eco_nets)
pins_changed = {n for n in common if rel_nets[n][0] != eco_nets[n][0]}
rerouted = {n for n in common if rel_nets[n][1] != eco_nets[n][1]}
asked = set(record.get("route", {}).get("rerouted", []))
for fix_round in record.get("fix_rounds", []):
    asked |= set(fix_round.get("rerouted", []))
out.append(f"nets: release {len(rel_nets)}, ECO {len(eco_nets)}; added {len(added_nets)}, removed {len(removed_nets)}, "
           f"pins changed {len(pins_changed)}")
out.append(f"start nets rerouted: {len(rerouted)} (pins changed {len(rerouted & pins_changed)}, "
           f"in the way of new cells {len((rerouted - pins_changed) & asked)}, "
           f"moved by the router {len(rerouted - pins_changed - asked)})")
out += [f"  moved by the router: {n}" for n in sorted(rerouted - pins_changed - asked)[:30]]
scan = record.get("scan", {})
if scan:
    out.append("scan chain lengths before: " + " ".join(map(str, scan["before"])))
    out.append("scan chain lengths after:  " + " ".join(map(str, scan["after"])))

mine, ref = lef_pins(args.lef), lef_pins(args.release_lef)
differ = sorted(n for n in set(mine) | set(ref) if mine.get(n) != ref.get(n))
out.append(f"abstract pins: ECO {len(mine)}, release {len(ref)}, differing {len(differ)}"
           + (": " + " ".join(differ[:20]) if differ else ""))
if args.timing and os.path.exists(args.timing):
    out.append("")
    out += open(args.timing).read().rstrip().splitlines()
if args.final_timing:
    out.append("")
    out.append("final layout (after fill), from its own extraction of each corner:")
    for name in ("SS_func", "SS_shift", "FF_func", "FF_shift"):
        path = f"{args.final_timing}/{name}.txt"
        if os.path.exists(path):
            vals = dict((" ".join(l.split()[:2]), l.split()[2]) for l in open(path) if len(l.split()) == 3)
            out.append(f"  {name}: setup {vals.get('setup worst')} ps, hold {vals.get('hold worst')} ps")
print("\n".join(out))
bad = counts["logic"]["moved"] or counts["tap"]["moved"] or counts["tap"]["added"] or counts["tap"]["removed"] or differ
sys.exit(1 if bad else 0)
