"""Pins: line input west, client output east, the rest north centre, none south. Runs in OpenROAD's Python."""
import os
import re
import sys

from openroad import Design, Tech

env = os.environ
platform = env["FLOW_HOME"] + "/platforms/asap7"
pitch = float(env["FLOW_PIN_PITCH"])

tech = Tech()
tech.readLef(platform + "/lef/asap7_tech_1x_201209.lef")
for vt in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for macro in ("fakeram7_64x256", "fakeram7_256x256"):
    tech.readLef(f"{platform}/lef/{macro}.lef")
design = Design(tech)
design.readDef(env["FLOW_IN"])
block = design.getBlock()
scale = block.getDbUnitsPerMicron()


def um(value):
    return value / scale


def bus_order(name):
    # bus bits in descending order, so that bit 39 of a bus comes first along its edge
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), -int(match.group(2))) if match else (name, 0)


ports = sorted((b.getName() for b in block.getBTerms()), key=bus_order)
groups = {
    "west": [p for p in ports if p.startswith("line_")],
    "east": [p for p in ports if p.startswith("client_")],
}
north_order = ("scan_in", "scan_en", "scan_mode", "ring_in", "ring_clk", "rst_n", "core_clk",
               "alarm_", "ring_out", "scan_out")
groups["north"] = [p for prefix in north_order for p in ports if p.startswith(prefix)]
placed = sum(len(g) for g in groups.values())
if placed != len(ports):
    left = set(ports) - set(groups["west"]) - set(groups["east"]) - set(groups["north"])
    sys.exit(f"pins: no edge for {sorted(left)}")

die = block.getDieArea()
core = block.getCoreArea()

# the free stretch of each edge: between the macros on it, found by query
south_top = 0
north_bottom = um(core.yMax())
north_west_end = um(core.xMin())
north_east_start = um(core.xMax())
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    if box.yMin() <= core.yMin():
        south_top = max(south_top, um(box.yMax()))
    else:
        north_bottom = min(north_bottom, um(box.yMin()))
        if box.xMin() <= core.xMin():
            north_west_end = max(north_west_end, um(box.xMax()))
        else:
            north_east_start = min(north_east_start, um(box.xMin()))


def spread(names, start, end, centre):
    # at the pin pitch, centred on centre as far as [start, end] allows
    span = pitch * (len(names) - 1)
    if span > end - start:
        sys.exit(f"pins: {len(names)} pins do not fit in {end - start:.1f} um")
    first = min(max(centre - span / 2, start), end - span)
    return [first + i * pitch for i in range(len(names))]


middle_y = (south_top + north_bottom) / 2
west_y = spread(groups["west"], south_top, north_bottom, middle_y)
east_y = spread(groups["east"], south_top, north_bottom, middle_y)
north_x = spread(groups["north"], north_west_end, north_east_start, um(die.xMin() + die.xMax()) / 2)
commands = []
for name, y in zip(groups["west"], west_y):
    commands.append(f"place_pin -pin_name {{{name}}} -layer M4 -location {{{um(die.xMin()):.3f} {y:.3f}}} -force_to_die_boundary")
for name, y in zip(groups["east"], east_y):
    commands.append(f"place_pin -pin_name {{{name}}} -layer M4 -location {{{um(die.xMax()):.3f} {y:.3f}}} -force_to_die_boundary")
for name, x in zip(groups["north"], north_x):
    commands.append(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{x:.3f} {um(die.yMax()):.3f}}} -force_to_die_boundary")
for command in commands:
    design.evalTclString(command)
print(f"pins: west {len(west_y)} at y {west_y[0]:.1f} to {west_y[-1]:.1f}, east {len(east_y)}, "
      f"north {len(north_x)} at x {north_x[0]:.1f} to {north_x[-1]:.1f}")
design.writeDef(env["FLOW_OUT"])
