"""Port slack by port group and corner, and the core clock's mean register arrival, read from a
sign-off run's folder (timing/func/CORNER/sta.tsv and report.json), for the integration notes.

python3 scripts/port_slack.py build/signoff/tfec_slice_eco14

Exits 1 when a file, a corner or a group has no figure."""
import json
import sys
from pathlib import Path

GROUPS = (("line_*", "input", ("line_",)), ("client_*", "output", ("client_",)), ("alarm_*", "output", ("alarm_",)))
CORNERS = ("SS", "TT", "FF")


def slacks(path, direction, prefixes):
    """Worst setup and hold slack (ns) of the paths from (input) or to (output) the group's ports."""
    worst = {"setup": None, "hold": None}
    for line in path.read_text().splitlines():
        cols = line.split("\t")
        if cols[0] != "slack" or len(cols) < 7:
            continue
        kind = cols[2]
        if direction == "input" and kind in ("setup", "hold") and cols[6].startswith(prefixes):
            check = kind
        elif direction == "output" and kind in ("output setup", "output hold") and cols[5].startswith(prefixes):
            check = kind.split()[1]
        else:
            continue
        value = float(cols[4])
        if worst[check] is None or value < worst[check]:
            worst[check] = value
    return worst


def main():
    run = Path(sys.argv[1])
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    missing = []
    print(f"run {run}: {report.get('verdict', 'no verdict')}")
    for corner in CORNERS:
        key = f"clock_arrival_core_clk_func_{corner}_ns"
        if key not in figures:
            missing.append(key)
            continue
        print(f"mean register arrival {corner}: {1000 * figures[key]:.1f} ps")
    for name, direction, prefixes in GROUPS:
        for corner in ("SS", "FF"):
            path = run / "timing" / "func" / corner / "sta.tsv"
            if not path.exists():
                missing.append(str(path))
                continue
            worst = slacks(path, direction, prefixes)
            for check in ("setup", "hold"):
                if worst[check] is None:
                    missing.append(f"{name} {direction} {check} {corner}")
                    continue
                print(f"{name} {direction} {check} {corner}: {1000 * worst[check]:.1f} ps")
    for item in missing:
        print(f"port_slack: no figure: {item}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
