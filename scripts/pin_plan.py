#!/usr/bin/env python3
"""Pin plan of a layout

Writes the shape of every signal pin of a DEF, as that layout has it, for
the floorplan to lay the same pins.
"""
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"pin plan: {path} has no UNITS or PINS section")
    dbu = int(units.group(1))
    pins = []
    for entry in section.group(1).split(";\n"):
        head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", entry, re.S)
        if not head:
            continue
        name, rest = head.groups()
        if "+ SPECIAL" in rest or "USE POWER" in rest or "USE GROUND" in rest:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.findall(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if len(shapes) != 1 or len(place) != 1:
            sys.exit(f"pin plan: {name} has {len(shapes)} shapes and {len(place)} places, expected one of each")
        layer, x0, y0, x1, y1 = shapes[0]
        status, px, py, orient = place[0]
        if orient != "N":
            sys.exit(f"pin plan: {name} is placed {orient}; only N is read")
        x0, y0, x1, y1, px, py = map(int, (x0, y0, x1, y1, px, py))
        pins.append((name, layer, (px + x0) / dbu, (py + y0) / dbu, (px + x1) / dbu, (py + y1) / dbu))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    pins = read_pins(args.def_file)
    if not pins:
        sys.exit(f"pin plan: no signal pin in {args.def_file}")
    print(f"# {args.title}")
    print(f"# Written by scripts/pin_plan.py from the final DEF of that layout: name, layer and box in um")
    print("set pin_plan_boxes {")
    for name, layer, x0, y0, x1, y1 in sorted(pins):
        print(f"    {{{name}}} {layer} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")
    print("}")
    print(f"pin plan: {len(pins)} pins", file=sys.stderr)


if __name__ == "__main__":
    main()
