"""Floorplan and scan check of the placed slice against doc/spec.rst, sections Floorplan and Scan.

Usage: check_floorplan.py [DEF] [--makefile PATH] [--tcl-dir DIR] [--netlist PATH] [--lef-dir DIR]

One line a check: PASS or FAIL, the measured figure and its limit.
Exit status: 0 when every check passes, 1 on any failure, 2 on a missing or unreadable input.
"""
import argparse
import bisect
import collections
import fnmatch
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# targets of the specification
# the outline frozen at RTL freeze (um), and the largest share of the core that the synthesised cells
# and the macros may take: the global placement's density
CORE = (283.392, 177.120)
DIE = (287.820, 181.440)
OUTLINE_TOLERANCE = 0.0005
MAX_UTILISATION = 0.60
MACROS = {"fakeram7_256x256": 6, "fakeram7_64x256": 3}
SCAN_CHAINS = 16
CHAIN_SPREAD = 0.10
# tapcell's row_min_width (flow/grid.tcl): a shorter row piece gets no tap
ROW_MIN_UM = 14.0
TOP_SIGNAL_LAYER = 7
SETTINGS = ("CORE_WIDTH", "CORE_HEIGHT", "MAX_UTILISATION", "MACRO_HALO_X", "MACRO_HALO_Y", "CORE_MARGIN", "PIN_PITCH",
            "TAP_DISTANCE", "SCAN_CHAINS")

EDGE_PINS = {"west": ("line_*",), "east": ("client_*",),
             "north": ("ring_*", "alarm_*", "core_clk", "rst_n", "scan_*")}
FIRST_STAGE = "*u_sync*.meta"
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90",
          "FE": "MYR90"}
TURN = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


class InputError(Exception):
    """An input is missing or cannot be parsed."""


def unescape(name):
    return name.replace("\\", "")


def strip_suffix(name):
    # the synthesis suffix of a register, as in "meta$_DFF_P_"
    return name.split("$", 1)[0]


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def read_settings(path):
    values = {}
    for line in read(path).splitlines():
        match = re.match(r"^(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and match.group(1) not in values:
            values[match.group(1)] = match.group(2)
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise InputError(f"{path}: no setting {', '.join(missing)}")
    return values


def read_lef(paths):
    """Masters: size (um), class, pin directions, and the x centres of the signal pins' shapes."""
    masters = {}
    supplies = set()
    for path in paths:
        master = pin = None
        for number, line in enumerate(read(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "pins": {}, "xs": [], "class": ""}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] in ("PIN", "OBS"):
                pin = words[1] if words[0] == "PIN" else None
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                supplies.add((master["name"], pin))
                del master["pins"][pin]
            elif words[0] == "RECT" and pin and (master["name"], pin) not in supplies:
                master["xs"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == master["name"]:
                    if "size" not in master:
                        raise InputError(f"{path}:{number}: {master['name']} has no SIZE")
                    master = None
    return masters


PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Def:
    """The parts of a placed DEF that the checks read, in database units."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.site_width = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.regions = {}
        self.groups = {}
        self._parse(read(path).splitlines())

    def _fail(self, number, text):
        raise InputError(f"{self.path}:{number}: cannot parse: {text.strip()[:100]}")

    def _parse(self, lines):
        section = None
        statement = []
        start = 0
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                    if not match:
                        self._fail(number, line)
                    self.units = int(match.group(1))
                elif words[0] == "DIEAREA":
                    numbers = re.findall(r"-?\d+", line)
                    if len(numbers) != 4:
                        self._fail(number, line)
                    self.die = tuple(int(n) for n in numbers)
                elif words[0] == "ROW":
                    match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                     r"\s+STEP\s+(\d+)\s+(\d+)", line)
                    if not match:
                        self._fail(number, line)
                    x, y, count, step = (int(match.group(i)) for i in (3, 4, 6, 8))
                    self.rows.append((y, x, x + count * step, match.group(1)))
                    self.site_width = step
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            if not statement:
                start = number
            statement.append(line)
            if line.rstrip().endswith(";"):
                getattr(self, "_" + section.lower())(start, " ".join(statement))
                statement = []
        if self.units is None or self.die is None or not self.rows:
            raise InputError(f"{self.path}: no UNITS, DIEAREA or ROW statements")

    def _placement(self, number, text, rest):
        # one statement: a second "- name" means a lost semicolon
        place = PLACEMENT.search(rest)
        if re.search(r"\s-\s", rest) or (re.search(r"\+\s+(PLACED|FIXED|COVER)\b", rest) and not place) \
                or (place and place.group(4) not in ORIENT):
            self._fail(number, text)
        return place

    def _components(self, number, text):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", text)
        if not match:
            self._fail(number, text)
        place = self._placement(number, text, match.group(3))
        status = place.group(1) if place else "UNPLACED"
        x, y, orient = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else (0, 0, "N")
        self.components[unescape(match.group(1))] = (match.group(2), status, x, y, orient)

    def _pins(self, number, text):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*);\s*$", text)
        if not match:
            self._fail(number, text)
        rest = match.group(2)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", rest):
            return
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = self._placement(number, text, rest)
        if not direction:
            self._fail(number, text)
        box = None
        if place and shape:
            x, y = int(place.group(2)), int(place.group(3))
            x0, y0, x1, y1 = (int(shape.group(i)) for i in range(1, 5))
            turn = TURN[place.group(4)]
            xs, ys = zip(*(turn(px, py) for px in (x0, x1) for py in (y0, y1)))
            box = (x + min(xs), y + min(ys), x + max(xs), y + max(ys))
        self.pins[match.group(1)] = (direction.group(1), box)

    def _nets(self, number, text):
        match = re.match(r"\s*-\s+(\S+)(.*);\s*$", text)
        if not match:
            self._fail(number, text)
        body = match.group(2).split("+", 1)[0]
        if re.search(r"\s-\s", body):
            self._fail(number, text)
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        if body.count("(") != len(pairs):
            self._fail(number, text)
        self.nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in pairs]

    def _regions(self, number, text):
        match = re.match(r"\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            self._fail(number, text)
        self.regions[match.group(1)] = tuple(int(match.group(i)) for i in range(2, 6))

    def _groups(self, number, text):
        match = re.match(r"\s*-\s+(\S+)\s+(.*?)\s*(\+\s*REGION\s+(\S+))?\s*;\s*$", text)
        if not match:
            self._fail(number, text)
        members = [unescape(m) for m in match.group(2).split()]
        self.groups[match.group(1)] = (match.group(4) or match.group(1), members)


class Checks:
    def __init__(self, args):
        self.results = []
        self.settings = read_settings(args.makefile)
        self.halo = (float(self.settings["MACRO_HALO_X"]), float(self.settings["MACRO_HALO_Y"]))
        lef_dir = args.lef_dir or os.path.join(
            os.environ.get("FLOW_HOME", self.settings.get("FLOW_HOME", "/opt/orfs/flow")), "platforms/asap7/lef")
        lefs = [os.path.join(lef_dir, name) for name in (
            "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeram7_256x256.lef")]
        self.masters = read_lef(lefs)
        self.tcl_dir = args.tcl_dir
        self.netlist = args.netlist
        self.d = Def(args.def_path)
        self.units = self.d.units
        unknown = sorted({c[0] for c in self.d.components.values()} - set(self.masters))
        if unknown:
            raise InputError(f"{args.def_path}: no LEF size for {', '.join(unknown[:5])}")
        ys = sorted({row[0] for row in self.d.rows})
        self.row_height = round(self.masters["TAPCELL_ASAP7_75t_R"]["size"][1] * self.units)
        self.site_width = self.d.site_width
        # core: the bounding box of the rows (the DEF has no core statement)
        self.core = (min(r[1] for r in self.d.rows), ys[0], max(r[2] for r in self.d.rows), ys[-1] + self.row_height)
        self.boxes = {name: self.box(c) for name, c in self.d.components.items()}
        self.macros = {name: c for name, c in self.d.components.items()
                       if self.masters[c[0]]["class"] == "BLOCK"}

    def box(self, component):
        master, _, x, y, orient = component
        w, h = (round(v * self.units) for v in self.masters[master]["size"])
        if ORIENT[orient] in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        return (x, y, x + w, y + h)

    def report(self, name, ok, figure, limit, problems=()):
        text = f"{'PASS' if ok else 'FAIL'} {name}: {figure}; limit {limit}"
        if problems:
            text += "; " + "; ".join(problems[:4]) + (f"; {len(problems) - 4} more" if len(problems) > 4 else "")
        self.results.append(ok)
        print(text, flush=True)

    def fmt(self, dbu):
        return f"{dbu / self.units:.3f}"

    def outline(self):
        d, c = self.d.die, self.core
        width, height = c[2] - c[0], c[3] - c[1]
        ratio = width / height
        problems = []
        for what, measured, fixed in (("core", (width, height), CORE), ("die", (d[2] - d[0], d[3] - d[1]), DIE)):
            if any(abs(m / self.units - f) > OUTLINE_TOLERANCE for m, f in zip(measured, fixed)):
                problems.append(f"{what} {self.fmt(measured[0])} x {self.fmt(measured[1])} um")
        if (float(self.settings["CORE_WIDTH"]), float(self.settings["CORE_HEIGHT"])) != CORE:
            problems.append(f"CORE_WIDTH x CORE_HEIGHT {self.settings['CORE_WIDTH']} x "
                            f"{self.settings['CORE_HEIGHT']} in the Makefile")
        # margins: CORE_MARGIN on the site grid across and the row grid up
        margin = float(self.settings["CORE_MARGIN"]) * self.units
        margins = (c[0] - d[0], c[1] - d[1], d[2] - c[2], d[3] - c[3])
        steps = (self.site_width, self.row_height) * 2
        if any(abs(m - margin) >= step for m, step in zip(margins, steps)):
            problems.append(f"margins {', '.join(self.fmt(m) for m in margins)} um for CORE_MARGIN "
                            f"{self.settings['CORE_MARGIN']}")
        self.report("outline", not problems,
                    f"die {self.fmt(d[2] - d[0])} x {self.fmt(d[3] - d[1])} um, core {self.fmt(width)} x "
                    f"{self.fmt(height)} um at ({self.fmt(c[0])}, {self.fmt(c[1])}), core width/height {ratio:.4f}",
                    f"core {CORE[0]} x {CORE[1]} um, die {DIE[0]} x {DIE[1]} um, margins CORE_MARGIN "
                    f"{self.settings['CORE_MARGIN']} um "
                    "on the site and row grid", problems)

    def utilisation(self):
        # the synthesised netlist by the specification's definition, each plain flop counted as the
        # scan twin that replaces it (flow/scan_swap.tcl: same drive and threshold); the placed DEF
        # holds the port, repair and hold buffers and the resized cells, which the definition leaves out
        cell_area = macro_area = 0.0
        flops = 0
        pattern = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
        for line in read(self.netlist).splitlines():
            match = pattern.match(line)
            if not match or match.group(1) == "module":
                continue
            master = match.group(1)
            scan = re.sub(r"^DFF([HL])QNx(\d)", r"SDF\1x\2", master)
            if scan != master:
                flops += 1
            if scan not in self.masters:
                raise InputError(f"{self.netlist}: no LEF size for {scan}")
            w, h = self.masters[scan]["size"]
            if self.masters[scan]["class"] == "BLOCK":
                macro_area += w * h
            else:
                cell_area += w * h
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1]) / self.units ** 2
        share = (cell_area + macro_area) / core_area
        placed_flops = sum(1 for c in self.d.components.values() if c[0].startswith("SDF"))
        problems = []
        if share > MAX_UTILISATION:
            problems.append(f"utilisation {share:.1%}: the cells do not fit the fixed core")
        if flops != placed_flops:
            problems.append(f"the netlist holds {flops} flops, the placement {placed_flops} scan flops")
        if float(self.settings["MAX_UTILISATION"]) != MAX_UTILISATION:
            problems.append(f"MAX_UTILISATION {self.settings['MAX_UTILISATION']} in the Makefile")
        self.report("utilisation", not problems,
                    f"({cell_area:.1f} um2 synthesised cells with scan flops + {macro_area:.1f} um2 macros) / "
                    f"{core_area:.1f} um2 core = {share:.1%}",
                    f"at most {MAX_UTILISATION:.0%}", problems)

    def pin_side(self, master, orient):
        # the edge of the macro that holds its signal pins, in the placed orientation
        xs = self.masters[master]["xs"] or [0.0]
        width = self.masters[master]["size"][0]
        side = "west" if max(xs) < width / 2 else "east" if min(xs) > width / 2 else "both"
        if ORIENT[orient] in ("MY", "R180") and side != "both":
            side = {"west": "east", "east": "west"}[side]
        return side

    def macro_checks(self):
        problems = []
        counts = collections.Counter(c[0] for c in self.macros.values())
        for master, count in MACROS.items():
            if counts[master] != count:
                problems.append(f"{counts[master]} {master}, {count} planned")
        for master in set(counts) - set(MACROS):
            problems.append(f"{counts[master]} {master}, none planned")
        core, site, row = self.core, self.site_width, self.row_height
        for name, c in sorted(self.macros.items()):
            b = self.boxes[name]
            if c[1] != "FIXED":
                problems.append(f"{name} {c[1]}, not FIXED")
            if b[0] < core[0] or b[1] < core[1] or b[2] > core[2] or b[3] > core[3]:
                problems.append(f"{name} outside the core")

        def find(pattern, master):
            found = [n for n in self.macros if fnmatch.fnmatch(n, pattern) and self.macros[n][0] == master]
            if len(found) != 1:
                problems.append(f"{len(found)} {master} named {pattern}")
                return None
            return found[0]

        def expect(name, orient, side):
            c = self.macros[name]
            if ORIENT[c[4]] != orient:
                problems.append(f"{name} {ORIENT[c[4]]}, {orient} planned")
            if self.pin_side(c[0], c[4]) != side:
                problems.append(f"{name} pins {self.pin_side(c[0], c[4])}, {side} planned")

        south = {}
        for name, c in self.macros.items():
            index = re.search(r"u_dintl\.(?:g_macro\[(\d+)\]|u_dram(\d+))", name)
            if c[0] == "fakeram7_256x256" and index:
                south[name] = int(index.group(1) or index.group(2))
        order = sorted(south, key=lambda n: self.boxes[n][0])
        if len(order) != 6:
            problems.append(f"{len(order)} u_dintl 256x256 macros, 6 planned")
        if any(abs(self.boxes[n][1] - core[1]) >= row for n in order):
            problems.append("256x256 macros off the south edge")
        pairs = []
        for west, east in zip(order[0::2], order[1::2]):
            expect(west, "MY", "east")
            expect(east, "R0", "west")
            if abs(south[west] - south[east]) != 3:
                problems.append(f"{west} paired with {east}, pairs hold indices i and i + 3")
            pairs.append((self.boxes[east][0] - self.boxes[west][2]) / self.units)
        ibuf = find("*u_ibuf_ram*", "fakeram7_64x256")
        obuf0 = find("*u_obuf_ram0*", "fakeram7_64x256")
        obuf1 = find("*u_obuf_ram1*", "fakeram7_64x256")
        if ibuf:
            b = self.boxes[ibuf]
            if b[0] - core[0] >= site or core[3] - b[3] >= row:
                problems.append(f"{ibuf} not at the north-west corner")
            expect(ibuf, "MY", "east")
        if obuf0 and obuf1:
            b0, b1 = self.boxes[obuf0], self.boxes[obuf1]
            if core[2] - b1[2] >= site or core[3] - b1[3] >= row or core[3] - b0[3] >= row or b0[2] > b1[0]:
                problems.append(f"{obuf0} and {obuf1} not a pair at the north-east corner")
            expect(obuf0, "MY", "east")
            expect(obuf1, "R0", "west")
        def orient(*names):
            return "|".join(ORIENT[self.macros[n][4]] for n in names if n)

        rows = " ".join(orient(w, e) for w, e in zip(order[0::2], order[1::2]))
        self.report("macros", not problems,
                    f"{len(self.macros)} macros ({', '.join(f'{counts[m]} {m}' for m in MACROS)}); south row {rows} "
                    f"with channels {', '.join(f'{c:.2f}' for c in pairs)} um; ibuf {orient(ibuf)}, "
                    f"obuf {orient(obuf0, obuf1)}",
                    "6 fakeram7_256x256 + 3 fakeram7_64x256, FIXED in the core, south pairs MY|R0 facing, "
                    "ibuf MY north-west, obuf MY|R0 north-east", problems)

    def keepouts(self):
        hx, hy = (round(v * self.units) for v in self.halo)
        halos = {n: (b[0] - hx, b[1] - hy, b[2] + hx, b[3] + hy)
                 for n, b in ((n, self.boxes[n]) for n in self.macros)}
        problems = []
        inside = 0
        for name, c in self.d.components.items():
            if name in self.macros or c[1] == "UNPLACED":
                continue
            b = self.boxes[name]
            for macro, h in halos.items():
                if b[0] < h[2] and b[2] > h[0] and b[1] < h[3] and b[3] > h[1]:
                    inside += 1
                    problems.append(f"{name} ({c[0]}) at ({self.fmt(c[2])}, {self.fmt(c[3])}) in the halo of {macro}")
                    break
        rows_in = sum(1 for y, x0, x1, _ in self.d.rows for h in halos.values()
                      if x0 < h[2] and x1 > h[0] and y < h[3] and y + self.row_height > h[1])
        if rows_in:
            problems.append(f"{rows_in} rows reach into a halo")
        # rows beside a macro: those in the height of a macro's halo
        beside = [(x1 - x0, name) for y, x0, x1, name in self.d.rows
                  if any(y < h[3] and y + self.row_height > h[1] for h in halos.values())]
        short = [f"row {name} {self.fmt(w)} um" for w, name in beside if w < ROW_MIN_UM * self.units]
        problems += short
        # the read-select slices stand in their channel regions (flow/global_place.tcl)
        outside = []
        for region, members in self.d.groups.values():
            r = self.d.regions.get(region)
            for member in members:
                b = self.boxes.get(member)
                if r and b and (b[0] < r[0] or b[1] < r[1] or b[2] > r[2] or b[3] > r[3]):
                    outside.append(member)
        rdsel = [n for n in self.d.components if fnmatch.fnmatch(n, "u_dintl.g_macro[[]*[]].u_rdsel.*")]
        grouped = {m for _, members in self.d.groups.values() for m in members}
        ungrouped = [n for n in rdsel if n not in grouped]
        if outside:
            problems.append(f"{len(outside)} channel cells outside their channel, such as {outside[0]}")
        if ungrouped:
            problems.append(f"{len(ungrouped)} read-select cells in no channel group, such as {ungrouped[0]}")
        shortest = min((w for w, _ in beside), default=0)
        self.report("keep-outs", not problems,
                    f"{inside} standard cells and {rows_in} rows in the halos, {len(grouped)} channel cells "
                    f"({len(rdsel)} read-select) with {len(outside)} outside their channel, shortest row beside a "
                    f"macro {self.fmt(shortest)} um",
                    f"none in a halo of {self.halo[0]} x {self.halo[1]} um, rows beside a macro >= {ROW_MIN_UM} um",
                    problems)

    def pins(self, ports):
        die = self.d.die
        pitch = float(self.settings["PIN_PITCH"])
        problems = []
        sides = collections.defaultdict(list)
        for name in sorted(ports):
            if name not in self.d.pins or self.d.pins[name][1] is None:
                problems.append(f"{name} not placed")
                continue
            b = self.d.pins[name][1]
            gaps = {"west": b[0] - die[0], "south": b[1] - die[1], "east": die[2] - b[2], "north": die[3] - b[3]}
            side = min(gaps, key=gaps.get)
            sides[side].append(name)
            if gaps[side] > 0:
                problems.append(f"{name} {self.fmt(gaps[side])} um inside the {side} edge")
            planned = [s for s, patterns in EDGE_PINS.items() if any(fnmatch.fnmatch(name, p) for p in patterns)]
            if side not in planned:
                problems.append(f"{name} on the {side} edge, {'/'.join(planned) or 'no edge'} planned")
        closest = None
        for side, names in sides.items():
            axis = 1 if side in ("west", "east") else 0
            centres = sorted((self.d.pins[n][1][axis] + self.d.pins[n][1][axis + 2]) / 2 for n in names)
            for a, b in zip(centres, centres[1:]):
                closest = b - a if closest is None else min(closest, b - a)
        if closest is not None and closest < round(pitch * self.units):
            problems.append(f"pins {self.fmt(closest)} um apart")
        # line and client pins between the south macro row and the north macros
        south_top = max((b[3] for n, b in self.boxes.items() if n in self.macros and b[1] <= self.core[1]),
                        default=die[1])
        north_bottom = min((b[1] for n, b in self.boxes.items() if n in self.macros and b[1] > self.core[1]),
                           default=die[3])
        between = [n for n in sides["west"] + sides["east"]
                   if not (south_top <= self.d.pins[n][1][1] and self.d.pins[n][1][3] <= north_bottom)]
        if between:
            problems.append(f"{len(between)} west or east pins beside a macro, such as {between[0]}")
        figure = ", ".join(f"{s} {len(sides[s])}" for s in ("west", "east", "north", "south") if sides[s])
        self.report("pins", not problems,
                    f"{len(ports)} ports: {figure}; closest {self.fmt(closest or 0)} um (PIN_PITCH {pitch})",
                    "line_* west, client_* east, ring_* alarm_* core_clk rst_n scan_* north, none south, "
                    f"every port placed, pitch >= {pitch} um", problems)

    def taps(self):
        limit = float(self.settings["TAP_DISTANCE"]) * self.units
        rows = collections.defaultdict(list)
        for y, x0, x1, name in self.d.rows:
            rows[y].append((x0, x1, name))
        centres = collections.defaultdict(list)
        for name, c in self.d.components.items():
            if c[0].startswith("TAPCELL"):
                b = self.boxes[name]
                centres[b[1]].append((b[0] + b[2]) / 2)
        for values in centres.values():
            values.sort()
        problems = []
        bare = [name for y, pieces in rows.items() for x0, x1, name in pieces
                if not any(x0 <= t <= x1 for t in centres.get(y, ()))]
        if bare:
            problems.append(f"{len(bare)} rows without a tap, such as {bare[0]}")

        def nearest(c, p):
            i = bisect.bisect_left(c, p)
            return min((abs(p - c[j]) for j in (i - 1, i) if 0 <= j < len(c)), default=float("inf"))

        # a cell's farthest point from a tap: one of its ends, or a midpoint between two taps inside it
        worst, worst_cell, off = 0.0, None, []
        for name, c in self.d.components.items():
            if name in self.macros:
                continue
            x0, y, x1, _ = self.boxes[name]
            if not any(a <= x0 and x1 <= b for a, b, _ in rows.get(y, ())):
                off.append(name)
                continue
            t = centres[y]
            points = [x0, x1]
            lo, hi = bisect.bisect_left(t, x0), bisect.bisect_right(t, x1)
            points += [(t[j] + t[j + 1]) / 2 for j in range(max(lo - 1, 0), min(hi, len(t) - 1))
                       if x0 <= (t[j] + t[j + 1]) / 2 <= x1]
            distance = max(nearest(t, p) for p in points)
            if distance > worst:
                worst, worst_cell = distance, name
        if off:
            problems.append(f"{len(off)} cells off the rows, such as {off[0]}")
        if worst > limit:
            problems.append(f"{worst_cell} {worst / self.units:.2f} um from a tap")
        self.report("taps", not problems,
                    f"{sum(len(v) for v in centres.values())} taps in {len(self.d.rows)} rows, farthest cell point "
                    f"{worst / self.units:.2f} um from a tap in its row",
                    f"a tap in every row, every cell within TAP_DISTANCE {self.settings['TAP_DISTANCE']} um", problems)

    def scan(self):
        chains_set = int(self.settings["SCAN_CHAINS"])
        components = self.d.components
        net_of = {}
        driver = {}
        for net, connections in self.d.nets.items():
            for inst, pin in connections:
                net_of[(inst, pin)] = net
                if inst == "PIN":
                    if self.d.pins.get(pin, ("OUTPUT",))[0] == "INPUT":
                        driver[net] = ("PIN", pin)
                elif inst in components and self.masters[components[inst][0]]["pins"].get(pin) == "OUTPUT":
                    driver[net] = (inst, pin)

        def source(net, through=()):
            # the driver behind buffers and inverters (and the cells of through)
            for _ in range(10000):
                d = driver.get(net)
                if d is None or d[0] == "PIN":
                    return d
                master = components[d[0]][0]
                if BUFFER.match(master):
                    net = net_of.get((d[0], "A"))
                elif any(master.startswith(t) for t in through):
                    net = net_of.get((d[0], "CLK"))
                else:
                    return d
                if net is None:
                    return None
            return None

        flops = [n for n, c in components.items() if c[0].startswith("SDF")]
        plain = [n for n, c in components.items() if re.match(r"(DFF|DHL|DLL)", c[0])]
        domain = {}
        for flop in flops:
            net = net_of.get((flop, "CLK"))
            d = source(net, ("ICG",)) if net else None
            domain[flop] = d[1] if d and d[0] == "PIN" else "none"
        problems = []
        if plain:
            problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
        chains = []
        seen = collections.Counter()
        for i in range(chains_set):
            port = f"scan_out[{i}]"
            net = net_of.get(("PIN", port))
            d = source(net) if net else None
            chain = []
            while d and d[0] != "PIN" and components[d[0]][0].startswith("SDF") and d[1] == "QN":
                chain.append(d[0])
                if len(chain) > len(flops):
                    break
                net = net_of.get((d[0], "SI"))
                d = source(net) if net else None
            chain.reverse()
            if not chain:
                problems.append(f"{port} not driven from a scan flop")
            elif d != ("PIN", f"scan_in[{i}]"):
                start = d[1] if d and d[0] == "PIN" else d[0] if d else "nothing"
                problems.append(f"chain of {port} starts at {start}, not scan_in[{i}]")
            elif fnmatch.fnmatch(strip_suffix(chain[-1]), FIRST_STAGE):
                problems.append(f"chain {i} ends on the synchroniser first stage {chain[-1]}")
            seen.update(chain)
            chains.append(chain)
        ports = sum(1 for p in self.d.pins if re.fullmatch(r"scan_(in|out)\[\d+\]", p))
        if ports != 2 * chains_set or chains_set != SCAN_CHAINS:
            problems.append(f"{ports} scan ports for SCAN_CHAINS {chains_set}, {SCAN_CHAINS} chains planned")
        missing = [f for f in flops if seen[f] == 0]
        twice = [f for f in flops if seen[f] > 1]
        if missing:
            problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
        if twice:
            problems.append(f"{len(twice)} scan flops on more than one chain, such as {twice[0]}")
        lengths = collections.defaultdict(list)
        for i, chain in enumerate(chains):
            clocks = {domain[f] for f in chain}
            if len(clocks) > 1:
                problems.append(f"chain {i} mixes clocks {', '.join(sorted(clocks))}")
            if chain:
                lengths["/".join(sorted(clocks))].append(len(chain))
        spreads = []
        for clock, values in sorted(lengths.items()):
            spread = max(values) / min(values) - 1
            counts = f"{min(values)} to {max(values)}" if len(values) > 1 else f"{values[0]}"
            spreads.append(f"{clock} {len(values)} chain{'s' * (len(values) > 1)} of {counts} flops ({spread:.1%})")
            if spread > CHAIN_SPREAD:
                problems.append(f"{clock} chains {min(values)} to {max(values)} flops")
        self.report("scan", not problems,
                    f"{sum(1 for c in chains if c)} chains, {len(flops)} scan flops, {sum(seen.values())} on chains; "
                    + "; ".join(spreads),
                    f"{SCAN_CHAINS} chains scan_in[i] to scan_out[i], each scan flop on one chain, no end on a "
                    f"first stage, lengths within {CHAIN_SPREAD:.0%} in a clock domain", problems)

    def layers(self):
        paths = sorted(glob.glob(os.path.join(self.tcl_dir, "*.tcl")))
        if not paths:
            raise InputError(f"{self.tcl_dir}: no Tcl files")
        problems = []
        lines = 0
        ranges = {"signal": set(), "clock": set()}
        for path in paths:
            text = read(path)
            for match in re.finditer(r"^[ \t]*set_routing_layers\b(?:[^\n]*\\\n)*[^\n]*", text, re.M):
                number, line = text.count("\n", 0, match.start()) + 1, match.group(0).replace("\\\n", " ")
                lines += 1
                where = f"{os.path.basename(path)}:{number}"
                for kind in ranges:
                    layers = re.search(rf"-{kind}\s+\{{?\s*M(\d+)\s*-\s*M(\d+)", line)
                    if not layers:
                        if kind == "signal":
                            problems.append(f"{where} sets no signal layers")
                        continue
                    low, high = int(layers.group(1)), int(layers.group(2))
                    ranges[kind].add(f"M{low}-M{high}")
                    planned = high <= TOP_SIGNAL_LAYER if kind == "clock" else low in (1, 2) and high == TOP_SIGNAL_LAYER
                    if not planned:
                        problems.append(f"{where} sets {kind} layers M{low}-M{high}")
        if not lines:
            problems.append(f"no set_routing_layers in {self.tcl_dir}")
        self.report("routing layers", not problems,
                    f"{lines} set_routing_layers lines in {len(paths)} Tcl files: signal "
                    f"{' '.join(sorted(ranges['signal']))}, clock {' '.join(sorted(ranges['clock']))}",
                    f"signals M2-M7 or M1-M7, nothing above M{TOP_SIGNAL_LAYER}", problems)


def netlist_ports(path):
    text = read(path)
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in match.group(4).split(","):
            name = name.strip()
            if match.group(2) is None:
                ports.append(name)
            else:
                a, b = int(match.group(2)), int(match.group(3))
                ports += [f"{name}[{i}]" for i in range(min(a, b), max(a, b) + 1)]
    if not ports:
        raise InputError(f"{path}: no ports")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", nargs="?", default=os.path.join(ROOT, "build/flow/place/place.def"))
    parser.add_argument("--makefile", default=os.path.join(ROOT, "Makefile"))
    parser.add_argument("--tcl-dir", default=os.path.join(ROOT, "flow"))
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/synth/tfec_slice.v"))
    parser.add_argument("--lef-dir", default=None)
    args = parser.parse_args()
    try:
        checks = Checks(args)
        checks.outline()
        checks.utilisation()
        checks.macro_checks()
        checks.keepouts()
        checks.pins(netlist_ports(args.netlist))
        checks.taps()
        checks.scan()
        checks.layers()
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    failed = checks.results.count(False)
    print(f"check_floorplan: {len(checks.results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
