#!/usr/bin/env python3
# Spare cell report

import argparse
import os
import re
import sys
import time
import tkinter
import traceback

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPEATER = re.compile(r"__(clkbuf|buf|clkdlybuf|dlygate|dlymetal)")
INVERTER = re.compile(r"__(clk|buf)?inv_")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
PHYSICAL_ONLY = re.compile(r"__(tapvpwrvgnd|fill|decap)_")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
START = time.time()


def say(text):
    print(f"spares: {text}", flush=True)


def stopped(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    say(f"FAIL, the check stopped: {kind.__name__}: {error}")


sys.excepthook = stopped


class Failures(list):
    def check(self, ok, text):
        if not ok:
            self.append(text)
        return ok


def pairs(items):
    return [(items[index], int(items[index + 1])) for index in range(0, len(items), 2)]


# Read the sites, and each master's class, size and pins
def read_lef(paths):
    sites = {}
    masters = {}
    for path in paths:
        master = None
        pin = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif key == "MACRO":
                    master = {"pins": {}, "class": "", "size": None}
                    masters[words[1]] = master
                elif master is None:
                    if site and key == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif site and key == "END" and words[1:2] == [site]:
                        site = None
                elif key == "PIN" and pin is None:
                    pin = {"direction": "", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif pin is not None:
                    if key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1]
                    elif key == "END" and len(words) == 2 and words[1] in master["pins"]:
                        pin = None
                elif key == "CLASS":
                    master["class"] = words[1]
                elif key == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) == 2 and masters.get(words[1]) is master:
                    master = None
    return sites, masters


# Read components, ports and net connections, and count what each section declares
def read_def(path, failures, components_only=False):
    design = {"components": {}, "ports": {}, "nets": {}, "pins": {}, "rows": 0}
    declared = {}
    section = None
    statement = []
    header = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[0] == "ROW":
                    design["rows"] += 1
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                    design.setdefault("seen", {})[section] = 0
                continue
            if stripped == f"END {section}":
                if components_only and section == "COMPONENTS":
                    break
                section = None
                continue
            if section == "SPECIALNETS":
                if stripped.startswith("- "):
                    design["seen"][section] += 1
                continue
            if section == "NETS":
                if stripped.startswith("- "):
                    design["seen"][section] += 1
                    header = [stripped]
                elif header is not None:
                    header.append(stripped)
                else:
                    continue
                text = " ".join(header)
                cut = re.search(r"(^|\s)(\+|;)(\s|$)", text)
                if cut is None:
                    continue
                name = text.split()[1]
                connections = CONNECTION.findall(text[:cut.start()])
                design["nets"][name] = connections
                for instance, pin in connections:
                    key = (f"PIN {pin}" if instance == "PIN" else instance, "" if instance == "PIN" else pin)
                    if key in design["pins"]:
                        failures.append(f"{instance} {pin} is on nets {design['pins'][key]} and {name}")
                    design["pins"][key] = name
                header = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ", text)
                if match is None:
                    failures.append(f"unparsed component: {text[:120]}")
                    continue
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = (master, status, int(x), int(y), orient)
                design["seen"][section] += 1
            elif section == "PINS":
                match = re.search(r"\+ DIRECTION (\S+)", text)
                if not words or words[0] != "-" or match is None:
                    failures.append(f"unparsed pin: {text[:120]}")
                    continue
                design["ports"][words[1]] = match.group(1)
                design["seen"][section] += 1
    if section is not None and not components_only:
        failures.append(f"{path}: {section} section not closed")
    wanted = ("COMPONENTS",) if components_only else ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")
    for name in wanted:
        if name not in declared:
            failures.append(f"{path}: no {name} section")
        elif design["seen"][name] != declared[name]:
            failures.append(f"{path}: {name} declares {declared[name]}, {design['seen'][name]} read")

    # Drop connections to instances that the layout does not hold
    for net, connections in design["nets"].items():
        strays = [(instance, pin) for instance, pin in connections
                  if instance != "PIN" and instance not in design["components"]]
        for instance, pin in strays:
            failures.append(f"net {net} connects {instance} {pin}, which is not a component")
            del design["pins"][(instance, pin)]
        if strays:
            design["nets"][net] = [entry for entry in connections if entry not in strays]
    for key in ("dbu", "die"):
        if key not in design:
            failures.append(f"{path}: no {key.upper()} line")
    return design


# Parse arguments
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", default=os.path.join(ROOT, "build/cmpr/final/cmpr.def"))
parser.add_argument("--placed", default=os.path.join(ROOT, "build/cmpr/place/cmpr.def"),
                    help="placed stage DEF to compare spare places with, or empty to skip")
parser.add_argument("--config", default=os.path.join(ROOT, "flow/cmpr/config.tcl"))
parser.add_argument("--geometry", default=os.path.join(ROOT, "flow/geometry.tcl"))
parser.add_argument("--macro-views", default=os.path.join(ROOT, "build/cmpr/kit"))
parser.add_argument("--report", default=os.path.join(ROOT, "build/ownchecks/spares/report.txt"))
parser.add_argument("--used", help="file of the spares that a metal change wires, one name a line")
arguments = parser.parse_args()
failures = Failures()

# Read the block settings
os.environ.setdefault("MACRO_VIEWS", arguments.macro_views)
tcl = tkinter.Tcl()
try:
    tcl.eval(f"source {{{arguments.config}}}")
except tkinter.TclError as error:
    say(f"FAIL, {arguments.config} does not read: {error}")
    sys.exit(1)
setting = tcl.getvar
spare_prefix = setting("spare_prefix")
tie_cell = setting("tie_cell")
spare_cells = pairs(tcl.splitlist(setting("spare_cells")))
spare_grid = pairs(tcl.splitlist(setting("spare_grid")))
extras = tcl.splitlist(setting("spare_extras"))
flop_free_boxes = set(tcl.splitlist(setting("spare_flop_free_boxes")))
say(f"settings from {arguments.config}: {len(spare_cells)} spare types, "
    f"{len(spare_grid)} boxes, {len(extras) // 3} extra entries")

# Read the cell, site and macro views
sites, masters = read_lef([setting("tech_lef"), setting("cell_lef"), setting("macro_lef")])
for name in [f"sky130_fd_sc_hd__{cell}" for cell, count in spare_cells] + [tie_cell, setting("macro_master")]:
    if name not in masters or masters[name]["size"] is None:
        say(f"FAIL, no view of {name} in the LEFs")
        sys.exit(1)
if setting("site") not in sites:
    say(f"FAIL, no site {setting('site')} in the LEFs")
    sys.exit(1)

# Read the layout
say(f"reading {arguments.layout}")
if not os.path.exists(arguments.layout):
    say(f"FAIL, no layout at {arguments.layout}")
    sys.exit(1)
design = read_def(arguments.layout, failures)
components = design["components"]
nets = design["nets"]
pins = design["pins"]
dbu = design.get("dbu", 1000)
say(f"{len(components)} components, {len(nets)} nets, {len(design['ports'])} ports read "
    f"in {time.time() - START:.1f} s")
unknown = sorted({master for master, *place in components.values() if master not in masters})
failures.check(not unknown, f"masters without a LEF view: {' '.join(unknown[:5])}")

# Region boxes from the floorplan's geometry script. It asks the database for
# nothing but the macro and site sizes, so a stand-in answers from the LEFs.
macro_width, macro_height = masters[setting("macro_master")]["size"]
site_width, site_height = sites[setting("site")]
for name, value in (("dbu", dbu), ("macro_getWidth", round(macro_width * dbu)),
                    ("macro_getHeight", round(macro_height * dbu)),
                    ("site_getWidth", round(site_width * dbu)), ("site_getHeight", round(site_height * dbu))):
    tcl.setvar(f"layout_size({name})", value)
tcl.eval("""
namespace eval ord {}
proc ord::get_db {} { return layout_database }
proc layout_database {method args} {
    switch $method {
        getDbuPerMicron { return $::layout_size(dbu) }
        getLibs { return layout_library }
        findMaster { if {$args eq $::macro_master} { return layout_macro } }
    }
    error "no stand-in for $method $args"
}
proc layout_library {method name} {
    if {$method eq "findSite" && $name eq $::site} { return layout_site }
    return NULL
}
proc layout_macro {method} { return $::layout_size(macro_$method) }
proc layout_site {method} { return $::layout_size(site_$method) }
""")
try:
    tcl.eval(f"source {{{arguments.geometry}}}")
except tkinter.TclError as error:
    say(f"FAIL, {arguments.geometry} does not run against the LEF sizes: {error}")
    sys.exit(1)


def box_array(name):
    items = tcl.splitlist(tcl.eval(f"array get {name}"))
    return {items[index]: [float(value) for value in tcl.splitlist(items[index + 1])]
            for index in range(0, len(items), 2)}


region_box = box_array("region_box")
spare_box = box_array("spare_box")
regions = [("h1", ["h1", "h1_west"]), ("h2", ["h2"]), ("strip", ["strip"]),
           ("strip_north", ["strip_north"]), ("west", ["west"])]
# H2's east end is a region of its own where the settings give it a length
if "h2_east" in region_box:
    regions[1][1].append("h2_east")
for region, names in regions:
    for name in names:
        if name not in region_box:
            say(f"FAIL, the geometry script gives no region {name}")
            sys.exit(1)
        say(f"region {name}: " + " ".join(f"{value:.3f}" for value in region_box[name]) + " um")

# Check the geometry against the layout: die size and the macros' corners
die_x1 = float(tcl.getvar("die_x1"))
die_y1 = float(tcl.getvar("die_y1"))
die = [value / dbu for value in design.get("die", [0, 0, 0, 0])]
failures.check(abs(die[2] - die_x1) < 0.003 and abs(die[3] - die_y1) < 0.003,
               f"die {die[2]:.3f} x {die[3]:.3f} um in the layout, {die_x1:.3f} x {die_y1:.3f} um from the settings")
corners_x = [float(tcl.getvar(f"column_x({side})")) for side in ("west", "east")]
corners_y = [float(tcl.getvar(f"row_y({row})")) for row in range(1, 5)]
macros = [name for name, (master, *place) in components.items() if master == setting("macro_master")]
for name in macros:
    master, status, x, y, orient = components[name]
    ok = min(abs(x / dbu - value) for value in corners_x) < 0.003 and min(abs(y / dbu - value) for value in corners_y) < 0.003
    failures.check(ok, f"macro {name} at {x / dbu:.3f} {y / dbu:.3f} um, off the settings' columns and rows")
slots = len(tcl.splitlist(setting("macro_slots"))) // 2
failures.check(len(macros) == slots, f"{len(macros)} line store macros in the layout, {slots} expected")
say(f"geometry agrees with the layout's die and {len(macros)} macros")


def centre(name):
    master, status, x, y, orient = components[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu + width / 2, y / dbu + height / 2


def region_of(x, y):
    for region, names in regions:
        for name in names:
            x0, y0, x1, y1 = region_box[name]
            if x0 <= x <= x1 and y0 <= y <= y1:
                return region
    return "outside"


# Expected groups: the grid boxes, then the extra groups, as the placement makes them
plan = [name for name, count in spare_grid for index in range(count)]
for index in range(0, len(extras), 3):
    plan += [extras[index]] * int(extras[index + 2])
expected = {}
for group, box in enumerate(plan):
    prefix = f"{spare_prefix}{group:02d}"
    expected[f"{prefix}_tie"] = (group, tie_cell)
    for cell, count in spare_cells:
        master = f"sky130_fd_sc_hd__{cell}"
        if box in flop_free_boxes and "CLK" in masters[master]["pins"]:
            continue
        for index in range(count):
            expected[f"{prefix}_{cell}_{index}"] = (group, master)

# Match the layout's spares with the plan
spares = sorted(name for name in components if name.startswith(spare_prefix))
groups_found = set()
for name in spares:
    match = re.match(re.escape(spare_prefix) + r"(\d+)_", name)
    if match:
        groups_found.add(int(match.group(1)))
    if name not in expected:
        failures.append(f"unexpected spare {name} ({components[name][0]})")
    elif components[name][0] != expected[name][1]:
        failures.append(f"spare {name} is {components[name][0]}, {expected[name][1]} expected")
missing = [name for name in expected if name not in components]
for name in missing:
    failures.append(f"group {expected[name][0]:02d} ({plan[expected[name][0]]}) is missing {name} ({expected[name][1]})")
failures.check(len(groups_found) == len(plan),
               f"{len(groups_found)} spare groups in the layout, {len(plan)} from the settings")
say(f"{len(spares)} spares in {len(groups_found)} groups, {len(expected)} in {len(plan)} groups expected, "
    f"{len(missing)} missing")

# Count by type and region, and keep each group in its box's region
box_region = {}
for name, (x0, y0, x1, y1) in spare_box.items():
    box_region[name] = region_of((x0 + x1) / 2, (y0 + y1) / 2)
type_counts = {}
group_regions = {}
misplaced = []
for name in spares:
    master = components[name][0]
    region = region_of(*centre(name))
    type_counts.setdefault(master, {}).setdefault(region, 0)
    type_counts[master][region] += 1
    if name in expected:
        group = expected[name][0]
        wanted = box_region.get(plan[group], "unknown")
        if region != wanted:
            misplaced.append(f"{name} in {region}, its group's box {plan[group]} is in {wanted}")
        if name.endswith("_tie"):
            group_regions.setdefault(region, 0)
            group_regions[region] += 1
for text in misplaced:
    failures.append(text)
planned_regions = {}
for box in plan:
    region = box_region.get(box, "unknown")
    planned_regions[region] = planned_regions.get(region, 0) + 1

# Placement status: the layout writes FIRM as FIXED, so compare with the placed stage as well
loose = [name for name in spares if components[name][1] != "FIXED"]
for name in loose:
    failures.append(f"spare {name} is {components[name][1]}, not FIXED")
moved = []
place_text = lambda place: f"{place[2] / dbu:.3f} {place[3] / dbu:.3f} {place[4]}"
if arguments.placed:
    if not os.path.exists(arguments.placed):
        failures.append(f"no placed stage layout at {arguments.placed} to compare spare places with")
    else:
        say(f"reading {arguments.placed} for the placed stage's spare places")
        placed = read_def(arguments.placed, failures, components_only=True)["components"]
        for name in spares:
            before = placed.get(name)
            after = components[name]
            if before is None or before[2:] != after[2:]:
                moved.append(f"spare {name} at {place_text(after)}, placed stage "
                             + (place_text(before) if before else "without it"))
        gone = [name for name in placed if name.startswith(spare_prefix) and name not in components]
        moved += [f"spare {name} of the placed stage is not in the layout" for name in gone]
        for text in moved:
            failures.append(text)
        say(f"{len(spares) - len(loose)} of {len(spares)} spares FIXED, {len(moved)} moved since placement")


# Find a net's loads and drivers, and the repeaters between nets
def loads(net):
    return [(instance, pin) for instance, pin in nets.get(net, []) if instance != "PIN" and
            masters[components[instance][0]]["pins"].get(pin, {}).get("direction") != "OUTPUT"]


def drivers(net):
    found = []
    for instance, pin in nets.get(net, []):
        if instance == "PIN":
            if design["ports"].get(pin) == "INPUT":
                found.append(("PIN", pin))
        elif masters[components[instance][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
            found.append((instance, pin))
    return found


def output_net(instance):
    for pin, view in masters[components[instance][0]]["pins"].items():
        if view["direction"] == "OUTPUT" and (instance, pin) in pins:
            return pins[(instance, pin)]
    return None


def input_net(instance):
    return pins.get((instance, "A"))


def repeater(instance):
    master = components[instance][0]
    if INVERTER.search(master):
        return 1
    if REPEATER.search(master):
        return 0
    return None


# Trace the clock tree, and the scan enable's tree with its inversions
clock_port = setting("clock_port")
clock_nets = set()
queue = [pins.get((f"PIN {clock_port}", ""))]
while queue:
    net = queue.pop()
    if net is None or net in clock_nets:
        continue
    clock_nets.add(net)
    for instance, pin in loads(net):
        master = components[instance][0]
        if (pin == "A" and repeater(instance) is not None) or (pin == "CLK" and CLOCK_GATE.search(master)):
            queue.append(output_net(instance))
failures.check(len(clock_nets) > 1, f"clock tree from {clock_port} has {len(clock_nets)} nets")

enable_port = setting("scan_enable")
enable_nets = {}
queue = [(pins.get((f"PIN {enable_port}", "")), 0)]
while queue:
    net, inverted = queue.pop()
    if net is None or net in enable_nets:
        continue
    enable_nets[net] = inverted
    for instance, pin in loads(net):
        kind = repeater(instance)
        if pin == "A" and kind is not None:
            queue.append((output_net(instance), inverted ^ kind))
failures.check(len(enable_nets) > 0, f"no net on {enable_port}")
say(f"clock tree {len(clock_nets)} nets, scan enable tree {len(enable_nets)} nets")

# Scan chain links, through buffers and inverter pairs
scan_in = setting("scan_in_port") + "["
scan_out = setting("scan_out_port") + "["


def chain_sinks(net, inverted=0, depth=0):
    found = []
    for instance, pin in loads(net):
        kind = repeater(instance)
        if pin == "A" and kind is not None and depth < 20:
            following = output_net(instance)
            if following:
                found += chain_sinks(following, inverted ^ kind, depth + 1)
        elif pin == "SCD":
            found.append((f"{instance} SCD", inverted))
    found += [(f"port {pin}", inverted) for instance, pin in nets.get(net, [])
              if instance == "PIN" and pin.startswith(scan_out)]
    return found


def chain_source(net, inverted=0, depth=0):
    sources = drivers(net)
    if len(sources) != 1:
        return None, inverted
    instance, pin = sources[0]
    if instance == "PIN":
        return (f"port {pin}" if pin.startswith(scan_in) else None), inverted
    kind = repeater(instance)
    if kind is not None and depth < 20 and input_net(instance):
        return chain_source(input_net(instance), inverted ^ kind, depth + 1)
    if pin == "Q" and "SCD" in masters[components[instance][0]]["pins"]:
        return f"{instance} Q", inverted
    return None, inverted


# Check every group's connections
tie_nets = set()
# Spares that a metal change wires: their data pins leave the checks, and a
# flop's clock and scan pins stay in them
used = set()
if arguments.used:
    try:
        with open(arguments.used) as handle:
            used = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        say(f"FAIL, {arguments.used} does not read: {error}")
        sys.exit(1)
    for name in sorted(used - set(spares)):
        failures.append(f"{name} is listed as used but is no spare of the layout")
connection_faults = []
checked_pins = 0
for group, box in enumerate(plan):
    prefix = f"{spare_prefix}{group:02d}"
    low = f"{prefix}_tie_lo"
    high = f"{prefix}_tie_hi"
    tie_nets.update((low, high))
    members = [name for name, (number, master) in expected.items() if number == group and name in components]
    low_expected = {(f"{prefix}_tie", "LO")}
    high_expected = set()
    for name in members:
        master = components[name][0]
        is_tie = name == f"{prefix}_tie"
        is_flop = "CLK" in masters[master]["pins"]
        untouched = True
        for pin, view in masters[master]["pins"].items():
            if view["use"] not in ("SIGNAL", "CLOCK", ""):
                continue
            checked_pins += 1
            net = pins.get((name, pin), "no net")
            if is_tie:
                continue
            if name in used and not (is_flop and pin in ("CLK", "SCE", "SCD", "Q")):
                if view["direction"] == "OUTPUT" and net != "no net" or net not in (low, high, "no net"):
                    untouched = False
                continue
            if view["direction"] == "OUTPUT":
                if is_flop:
                    sinks = chain_sinks(net)
                    if len(sinks) != 1 or sinks[0][1]:
                        connection_faults.append(f"{name} {pin} reaches {len(sinks)} scan inputs on {net}, one expected")
                elif net != "no net":
                    connection_faults.append(f"{name} {pin} output is connected to {net}")
            elif is_flop and pin == "CLK":
                if net not in clock_nets or net in tie_nets:
                    connection_faults.append(f"{name} CLK on {net}, not the clock tree")
            elif is_flop and pin == "SCE":
                if enable_nets.get(net) != 0:
                    connection_faults.append(f"{name} SCE on {net}, not the {enable_port} tree")
            elif is_flop and pin == "SCD":
                source, inverted = chain_source(net)
                if source is None or inverted:
                    connection_faults.append(f"{name} SCD on {net}, not driven by a scan output or {scan_in}n]")
            elif is_flop and pin == "DE":
                high_expected.add((name, pin))
                if net != high:
                    connection_faults.append(f"{name} DE on {net}, not {high}")
            else:
                low_expected.add((name, pin))
                if net != low:
                    connection_faults.append(f"{name} {pin} on {net}, not {low}")
        if name in used and untouched:
            connection_faults.append(f"{name} is listed as used but keeps its ties")
    if f"{prefix}_tie" not in components:
        continue
    if any(name in used and "DE" in masters[components[name][0]]["pins"] for name in members):
        high_expected.add((f"{prefix}_tie", "HI"))
    if high_expected:
        high_expected.add((f"{prefix}_tie", "HI"))
    elif pins.get((f"{prefix}_tie", "HI")) is not None:
        connection_faults.append(f"{prefix}_tie HI on {pins[(f'{prefix}_tie', 'HI')]} in a group without an enable flop")
    for net, wanted in ((low, low_expected), (high, high_expected)):
        if not wanted and net not in nets:
            continue
        found = set(nets.get(net, []))
        if net not in nets:
            connection_faults.append(f"no net {net}")
        for instance, pin in sorted(found - wanted):
            connection_faults.append(f"{net} also reaches {instance} {pin}")
        for instance, pin in sorted(wanted - found):
            if instance == f"{prefix}_tie":
                connection_faults.append(f"{instance} {pin} on {pins.get((instance, pin), 'no net')}, {net} expected")
failures.extend(connection_faults)
say(f"{checked_pins} spare pins checked, {len(connection_faults)} faults")

# Reach: the farthest logic cell from the nearest spare of each type
logic = [name for name, (master, *place) in components.items()
         if not name.startswith(spare_prefix) and masters[master]["class"] == "CORE"
         and not PHYSICAL_ONLY.search(master)]
logic_centres = numpy.array([centre(name) for name in logic])
west_ties = numpy.array([components[name][0] == tie_cell and region_of(*centre(name)) == "west" for name in logic])
reach = []
for cell, count in spare_cells:
    master = f"sky130_fd_sc_hd__{cell}"
    members = [name for name in spares if components[name][0] == master and name not in used]
    if not members:
        failures.append(f"no spare {master} to measure reach to")
        continue
    spare_centres = numpy.array([centre(name) for name in members])
    distance = numpy.abs(logic_centres[:, None, :] - spare_centres[None, :, :]).sum(axis=2)
    nearest = distance.min(axis=1)
    row = [master, len(members)]
    for mask in (numpy.ones(len(logic), bool), ~west_ties):
        index = numpy.flatnonzero(mask)[nearest[mask].argmax()]
        row += [nearest[index], logic[index], members[distance[index].argmin()]]
    reach.append(row)
say(f"reach measured from {len(logic)} logic cells, {int(west_ties.sum())} of them tie cells in the west gap")

# Write the report
os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
region_names = [region for region, names in regions] + ["outside"]
with open(arguments.report, "w") as handle:
    write = lambda text="": handle.write(text + "\n")
    write(f"Spare cells in {arguments.layout}")
    write()
    write(f"Groups: {len(groups_found)} found, {len(plan)} from spare_grid and spare_extras")
    write("Flop-free boxes: " + " ".join(sorted(flop_free_boxes)))
    write()
    write("Region boxes (um, from the floorplan geometry, h1 includes h1_west)")
    for region, names in regions:
        for name in names:
            write(f"  {name:<12}" + " ".join(f"{value:10.3f}" for value in region_box[name]))
    write()
    write("Spares by type and region")
    write(f"  {'master':<32}" + "".join(f"{region:>12}" for region in region_names) + f"{'total':>8}")
    order = [f"sky130_fd_sc_hd__{cell}" for cell, count in spare_cells] + [tie_cell]
    order += sorted(set(type_counts) - set(order))
    for master in order:
        counts = type_counts.get(master, {})
        write(f"  {master:<32}" + "".join(f"{counts.get(region, 0):>12}" for region in region_names)
              + f"{sum(counts.values()):>8}")
    totals = [sum(counts.get(region, 0) for counts in type_counts.values()) for region in region_names]
    write(f"  {'all':<32}" + "".join(f"{total:>12}" for total in totals) + f"{sum(totals):>8}")
    write(f"  {'groups (tie cells)':<32}" + "".join(f"{group_regions.get(region, 0):>12}" for region in region_names)
          + f"{sum(group_regions.values()):>8}")
    write(f"  {'groups planned':<32}" + "".join(f"{planned_regions.get(region, 0):>12}" for region in region_names)
          + f"{len(plan):>8}")
    write()
    if used:
        write(f"Spares used by the metal change ({arguments.used}), by group and type")
        for name in sorted(used):
            if name in components:
                write(f"  {name[:len(spare_prefix) + 2]:<12}{components[name][0]:<36}{name}")
        write(f"  {len(used)} used, {len(spares) - len(used)} left; reach below is that of the spares left")
        write()
    write("Reach: largest Manhattan distance from a logic cell to the nearest spare of each type, between")
    write("cell centres. Taps, fillers, decaps and the spares are left out. The second figure also leaves")
    write("out the macros' tie cells in the west gap.")
    write(f"  {'master':<32}{'spares':>7}{'all um':>9}  {'farthest cell':<48}{'no west ties um':>16}  farthest cell")
    for master, count, far, cell, spare, far_inner, cell_inner, spare_inner in reach:
        write(f"  {master:<32}{count:>7}{far:>9.1f}  {cell:<48}{far_inner:>16.1f}  {cell_inner}")
    write()
    write("Nearest spare to each farthest cell")
    for master, count, far, cell, spare, far_inner, cell_inner, spare_inner in reach:
        write(f"  {master:<32}{spare:<28}{spare_inner}")
    write()
    write("Checks")
    write(f"  group completeness: {len(expected) - len(missing)} of {len(expected)} planned spares present, "
          f"{len(spares)} spares in the layout")
    write(f"  connections: {checked_pins} signal pins of spares checked, {len(connection_faults)} faults")
    write(f"  placement status: {len(spares) - len(loose)} of {len(spares)} spares FIXED")
    if arguments.placed:
        write(f"  places against the placed stage: {len(moved)} differ")
    write(f"  regions: {len(misplaced)} spares outside their group's region")
    write()
    write("Notes")
    write("  The DEF writer gives FIRM and FIXED both as + FIXED, so FIRM cannot be told apart here.")
    if arguments.placed:
        write(f"  The spares' places were compared with the placed stage ({arguments.placed}) instead.")
    else:
        write("  The spares' places were not compared with the placed stage, since none was given.")
    write("  dont_touch is not written to a DEF, so it is not checked here.")
    write()
    if failures:
        write(f"FAIL, {len(failures)} faults")
        for text in failures:
            write("  " + text)
    else:
        write("PASS")

# Print the figures and the verdict
for master, count, far, cell, spare, far_inner, cell_inner, spare_inner in reach:
    say(f"reach {master}: {far:.1f} um at {cell}, {far_inner:.1f} um without the west gap's tie cells")
say(f"report in {arguments.report}, {time.time() - START:.1f} s")
if failures:
    for text in failures[:20]:
        say(f"FAIL {text}")
    if len(failures) > 20:
        say(f"FAIL and {len(failures) - 20} more faults in the report")
    say(f"FAIL, {len(failures)} faults")
    sys.exit(1)
say("PASS")
