"""ECO stage 5, timing: setup and hold at SS and FF in the func and shift modes, and local repair.

Runs with python3 and calls the tools: eco/timing.tcl (one corner and mode a session, parasitics
extracted once a corner and read back as SPEF), eco/fix_clock.tcl, eco/fix_setup.tcl, eco/fix.tcl,
eco/place.py, eco/unroute.py and eco/route.tcl. The release's figures come from the same script on the
release's DEF (ECO_RELEASE).
ECO endpoints: pins of new cells, the reconnected pins, the SI pins that the scan stage moved, and
endpoints whose slack is worse than in the release by more than 0.5 ps. Hold limit of an ECO endpoint:
ECO_HOLD_MARGIN at SS; at FF the release's worst hold where that is larger, so that it is not lost.
A repair round: the new clock gates' drive (first round only), setup repair confined to the ECO's cells
and nets where an ECO endpoint misses ECO_SETUP_MARGIN at SS, delay cells on ECO endpoints under their
hold limit at FF and then at SS; the round's cells are legalised, routed and timed again. Up to three
rounds; the setup repair is not repeated once a round gained under 2 ps. The stage fails on any setup
miss, on an ECO endpoint under its hold limit, and on hold worse than both the release's and the limit
at either corner; setup ends between 0 and the margin are reported.
Settings: ECO_IN (route stage folder), ECO_OUT (this stage's folder), ECO_RELEASE (folder of the
release's reports), ECO_SDC_DIR, ECO_SDC, ECO_HOLD_MARGIN, ECO_SETUP_MARGIN, ECO_LAYOUT (layout tool
command), ECO_OPENROAD (OpenROAD Python command), FLOW_DONT_USE.
"""
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "tfec_slice"
env = dict(os.environ)
src = env["ECO_IN"]
out = env["ECO_OUT"]
release = env["ECO_RELEASE"]
hold_margin = float(env["ECO_HOLD_MARGIN"])
setup_margin = float(env["ECO_SETUP_MARGIN"])
layout = env["ECO_LAYOUT"].split()
openroad = env["ECO_OPENROAD"].split()
CORNERS = ("SS", "FF")
MAX_ROUNDS = 3
MODES = ("func", "shift")
os.makedirs(out, exist_ok=True)
for old in os.listdir(out):
    if old.startswith("fix") or old in ("routed",):
        shutil.rmtree(f"{out}/{old}")


def run(command, log, **settings):
    full = dict(env)
    full.update({k: str(v) for k, v in settings.items()})
    with open(log, "w") as handle:
        done = subprocess.run(command, env=full, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        print(open(log).read()[-3000:])
        sys.exit(f"timing: {' '.join(command)} failed, see {log}")


def read_report(path):
    result = {"setup": {}, "hold": {}}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[1] in ("worst", "total"):
            result[f"{words[0]}_{words[1]}"] = float(words[2])
        elif len(words) == 4 and words[1] == "end":
            result[words[0]][words[2]] = float(words[3])
    return result


def time_layout(def_path, folder):
    os.makedirs(folder, exist_ok=True)
    reports = {}
    for corner in CORNERS:
        for mode in MODES:
            name = f"{corner}_{mode}"
            spef = {"ECO_SPEF_OUT": f"{folder}/{corner}.spef"} if mode == MODES[0] else \
                {"ECO_SPEF_IN": f"{folder}/{corner}.spef"}
            run(layout + [f"{HERE}/timing.tcl"], f"{folder}/{name}.log", ECO_IN=def_path, ECO_CORNER=corner,
                ECO_MODE=mode, ECO_OUT=f"{folder}/{name}", **spef)
            reports[name] = read_report(f"{folder}/{name}.txt")
    return reports


def release_reports():
    reports = {}
    for corner in CORNERS:
        for mode in MODES:
            path = f"{release}/{corner}_{mode}.txt"
            if not os.path.exists(path):
                sys.exit(f"timing: no release report {path}")
            reports[f"{corner}_{mode}"] = read_report(path)
    return reports


record = json.load(open(f"{src}/{TOP}.json"))
new_cells = {a["inst"].replace("\\", "") for a in record["added"]}
moved_si = {i["before"].replace("\\", "") + "/SI" for i in record.get("scan", {}).get("inserted", [])}
reconnected = {c["inst"].replace("\\", "") + "/" + c["pin"] for c in record.get("connected", [])}


def eco_endpoints(now, before, kind, limit):
    found = {}
    for pin, slack in now[kind].items():
        if slack >= limit:
            continue
        inst = pin.rsplit("/", 1)[0]
        reason = None
        if inst in new_cells:
            reason = "new cell"
        elif pin in moved_si:
            reason = "scan input moved"
        elif pin in reconnected:
            reason = "reconnected"
        elif pin not in before[kind] or slack < before[kind][pin] - 0.5:
            reason = "worse than the release"
        if reason:
            found[pin] = (slack, reason)
    return found


before = release_reports()
# hold limits of the ECO's endpoints: the margin at SS; at FF the release's worst hold as well, where it
# is larger, so that the release's worst hold at FF is not lost
hold_limit = {"SS": hold_margin,
              "FF": max(hold_margin, min(before[f"FF_{m}"]["hold_worst"] for m in MODES))}
print(f"timing: hold limits of ECO endpoints: SS {hold_limit['SS']:.2f} ps, FF {hold_limit['FF']:.2f} ps")
routed = time_layout(f"{src}/{TOP}.def", f"{out}/routed")
current_def = f"{src}/{TOP}.def"
current_reports = routed
current_spef = f"{out}/routed"
final = routed
fix_cells = []
rounds = []
last_setup = None
for round_no in range(1, MAX_ROUNDS + 1):
    round_def = current_def
    setup_targets = eco_endpoints(current_reports["SS_func"], before["SS_func"], "setup", setup_margin)
    worst_setup = min([s for s, _ in setup_targets.values()], default=None)
    if setup_targets and last_setup is not None and worst_setup < last_setup + 2:
        print(f"timing: round {round_no}: the last setup repair gained under 2 ps ({last_setup:.2f} -> "
              f"{worst_setup:.2f} ps); no further setup repair")
        setup_targets = {}
    if setup_targets:
        last_setup = worst_setup
    hold_targets = {}
    for corner in CORNERS:
        for mode in MODES:
            hold_targets.update(eco_endpoints(current_reports[f"{corner}_{mode}"], before[f"{corner}_{mode}"],
                                              "hold", hold_limit[corner]))
    print(f"timing: round {round_no}: {len(setup_targets)} ECO endpoints under {setup_margin} ps of setup at SS, "
          f"{len(hold_targets)} under their hold limit at SS or FF")
    for pin, (slack, reason) in sorted(setup_targets.items()):
        print(f"timing: setup {slack:.2f} ps at {pin} ({reason})")
    for pin, (slack, reason) in sorted(hold_targets.items()):
        print(f"timing: hold {slack:.2f} ps at {pin} ({reason})")
    gates = [a["inst"] for a in record["added"] if a["role"] == "clock_gate"] if round_no == 1 else []
    if not setup_targets and not hold_targets and not gates:
        break
    fix_dir = f"{out}/fix{round_no}"
    os.makedirs(fix_dir, exist_ok=True)
    cells = []
    nets = set()
    eco_cells = [a["inst"] for a in record["added"]] + [a["inst"] for a in fix_cells]
    eco_nets = set(record["touched_nets"]) | set(record.get("touched_nets_all_fix", []))
    open(f"{fix_dir}/eco.cells", "w").write("\n".join(eco_cells) + "\n")
    if gates:
        # the new clock gates' drive, first: it moves their registers' clock, and so every other slack
        open(f"{fix_dir}/eco.gates", "w").write("\n".join(gates) + "\n")
        run(layout + [f"{HERE}/fix_clock.tcl"], f"{fix_dir}/fix_clock.log", ECO_IN=current_def,
            ECO_SPEF_IN=f"{current_spef}/SS.spef", ECO_GATES=f"{fix_dir}/eco.gates", ECO_CELLS=f"{fix_dir}/eco.cells",
            ECO_OUT=f"{fix_dir}/fix_clock")
        current_def = f"{fix_dir}/fix_clock.def"
        for line in open(f"{fix_dir}/fix_clock.fix"):
            words = line.split()
            if words[0] == "cell":
                cells.append({"inst": words[1], "master": words[2], "role": "clock gate resized"})
            else:
                nets.add(words[1])
    # the first round repairs the ECO's nets for slew and capacitance whatever their setup slack
    if setup_targets or round_no == 1:
        open(f"{fix_dir}/eco.nets", "w").write("\n".join(sorted(eco_nets)) + "\n")
        run(layout + [f"{HERE}/fix_setup.tcl"], f"{fix_dir}/fix_setup.log", ECO_IN=current_def,
            ECO_SPEF_IN=f"{current_spef}/SS.spef", ECO_CELLS=f"{fix_dir}/eco.cells", ECO_NETS=f"{fix_dir}/eco.nets",
            ECO_SETUP_MARGIN=setup_margin, ECO_OUT=f"{fix_dir}/fix_setup")
        current_def = f"{fix_dir}/fix_setup.def"
        for line in open(f"{fix_dir}/fix_setup.fix"):
            words = line.split()
            if words[0] == "cell":
                cells.append({"inst": words[1], "master": words[2], "role": "setup " + words[3]})
            else:
                nets.add(words[1])
    for corner in ("FF", "SS"):
        for mode in MODES:
            report = current_reports[f"{corner}_{mode}"]["hold"]
            pins = sorted(p for p in hold_targets if p in report and report[p] < hold_limit[corner])
            if not pins:
                continue
            tag = f"{corner}_{mode}"
            with open(f"{fix_dir}/{tag}.pins", "w") as handle:
                handle.write("\n".join(p.replace("[", "\\[").replace("]", "\\]") for p in pins) + "\n")
            run(layout + [f"{HERE}/fix.tcl"], f"{fix_dir}/fix_{tag}.log", ECO_IN=current_def,
                ECO_SPEF_IN=f"{current_spef}/{corner}.spef", ECO_CORNER=corner, ECO_MODE=mode,
                ECO_PINS=f"{fix_dir}/{tag}.pins", ECO_HOLD_CELLS=4, ECO_HOLD_MARGIN=hold_limit[corner],
                ECO_OUT=f"{fix_dir}/fix_{tag}")
            current_def = f"{fix_dir}/fix_{tag}.def"
            for line in open(f"{fix_dir}/fix_{tag}.fix"):
                words = line.split()
                if words[0] == "cell":
                    cells.append({"inst": words[1], "master": words[2], "role": "hold", "for": words[3]})
                else:
                    nets.add(words[1])
    # resized cells appear once, with their last master
    unique = {}
    for cell in cells:
        unique[cell["inst"]] = cell
    cells = list(unique.values())
    if not cells:
        # the repair's DEF is not taken: the tool may drop the wires of nets that it looked at
        print(f"timing: round {round_no} changed nothing")
        current_def = round_def
        break
    record["added_fix"] = cells
    record["touched_nets_fix"] = sorted(nets)
    shutil.copy(current_def, f"{fix_dir}/fixed.def")
    json.dump(record, open(f"{fix_dir}/fixed.json", "w"), indent=1, sort_keys=True)
    run(openroad + [f"{HERE}/place.py"], f"{fix_dir}/place.log", ECO_IN=f"{fix_dir}/fixed.def",
        ECO_OUT=f"{fix_dir}/placed", ECO_ROUND="fix")
    run(openroad + [f"{HERE}/unroute.py"], f"{fix_dir}/unroute.log", ECO_IN=f"{fix_dir}/placed.odb",
        ECO_OUT=f"{fix_dir}/unrouted", ECO_ROUND="fix")
    run(layout + [f"{HERE}/route.tcl"], f"{fix_dir}/route.log", ECO_IN=f"{fix_dir}/unrouted.def",
        ECO_NETS=f"{fix_dir}/unrouted.nets", ECO_OUT=f"{fix_dir}/routed")
    record = json.load(open(f"{fix_dir}/unrouted.json"))
    record.setdefault("fix_rounds", []).append({"cells": cells, "nets": sorted(nets),
                                                "fill_removed": record.get("place_fix", {}).get("fill_removed", []),
                                                "rerouted": record.get("route_fix", {}).get("rerouted", [])})
    record["touched_nets_all_fix"] = sorted(set(record.get("touched_nets_all_fix", [])) | nets)
    known = {c["inst"] for c in fix_cells}
    fix_cells += [c for c in cells if c["inst"] not in known]
    current_def = f"{fix_dir}/routed.def"
    current_reports = time_layout(current_def, f"{fix_dir}/timed")
    current_spef = f"{fix_dir}/timed"
    final = current_reports
    rounds.append(round_no)
final_def = current_def

record["added_all_fix"] = fix_cells
# the stage's database: the routed layout, with the repair if there was one
shutil.copy(final_def, f"{out}/{TOP}.def")
json.dump(record, open(f"{out}/{TOP}.json", "w"), indent=1, sort_keys=True)

lines = ["ECO timing (ps): worst slack and total negative slack; release, routed ECO, after repair",
         f"{'corner mode':12} {'check':6} {'release':>16} {'ECO routed':>16} {'ECO final':>16}"]
for corner in CORNERS:
    for mode in MODES:
        name = f"{corner}_{mode}"
        for kind in ("setup", "hold"):
            cells = [f"{r[name][kind + '_worst']:8.2f} {r[name][kind + '_total']:7.2f}"
                     for r in (before, routed, final)]
            lines.append(f"{corner + ' ' + mode:12} {kind:6} {cells[0]:>16} {cells[1]:>16} {cells[2]:>16}")
setup_left = {}
hold_left = {}
for mode in MODES:
    setup_left.update(eco_endpoints(final[f"SS_{mode}"], before[f"SS_{mode}"], "setup", setup_margin))
    for corner in CORNERS:
        hold_left.update(eco_endpoints(final[f"{corner}_{mode}"], before[f"{corner}_{mode}"], "hold",
                                       hold_limit[corner]))
roles = {}
for cell in fix_cells:
    roles[cell["role"]] = roles.get(cell["role"], 0) + 1
lines.append(f"repair rounds: {len(rounds)}; cells of the repair: " + (", ".join(f"{r} {n}" for r, n in sorted(roles.items())) or "none"))
lines.append(f"ECO endpoints under {setup_margin} ps of setup at SS: {len(setup_left)}")
lines += [f"  {p} {s:.2f} ({r})" for p, (s, r) in sorted(setup_left.items())]
lines.append(f"ECO endpoints under the hold limit (SS {hold_limit['SS']:.2f} ps, FF {hold_limit['FF']:.2f} ps): "
             f"{len(hold_left)}")
lines += [f"  {p} {s:.2f} ({r})" for p, (s, r) in sorted(hold_left.items())]
text = "\n".join(lines) + "\n"
open(f"{out}/timing.rpt", "w").write(text)
print(text)
# the stage fails on any setup miss, on an ECO endpoint under the hold margin, and on hold at FF worse
# than both the release's and the margin; setup ends between 0 and the margin are reported only
lost = [f"{c} {m}" for c in CORNERS for m in MODES
        if final[f"{c}_{m}"]["hold_worst"] < min(before[f"{c}_{m}"]["hold_worst"], hold_limit[c])]
failing = [f"{c} {m}" for c in CORNERS for m in MODES if final[f"{c}_{m}"]["setup_worst"] < 0]
if lost or failing or hold_left:
    sys.exit(f"timing: hold lost in {lost}, setup failing in {failing}, {len(hold_left)} ECO hold ends under margin")
