# Mask layers of two GDS files compared by XOR
#
# klayout -b -r scripts/mask_compare.py -rd before=A.gds -rd after=B.gds \
#     -rd report=FILE [-rd held="via3 met4 via4 met5"] [-rd only="met3"]
#
# Writes the area that differs on each drawn layer of sky130 (or on those
# named in only) and fails when a layer named in held differs, or when a
# layer has no shapes in either file.

import sys

import klayout.db as db

LAYERS = [
    ("nwell", 64, 20), ("diff", 65, 20), ("tap", 65, 44), ("poly", 66, 20),
    ("licon", 66, 44), ("li1", 67, 20), ("mcon", 67, 44), ("met1", 68, 20),
    ("via", 68, 44), ("met2", 69, 20), ("via2", 69, 44), ("met3", 70, 20),
    ("via3", 70, 44), ("met4", 71, 20), ("via4", 71, 44), ("met5", 72, 20),
]


def say(text):
    print(f"masks: {text}", flush=True)


def main():
    before_path = globals().get("before")
    after_path = globals().get("after")
    report_path = globals().get("report")
    held = globals().get("held", "").split()
    only = globals().get("only", "").split()
    if not before_path or not after_path or not report_path:
        say("FAIL, give -rd before=, -rd after= and -rd report=")
        sys.exit(1)
    unknown = [name for name in held + only if name not in [layer[0] for layer in LAYERS]]
    if unknown:
        say(f"FAIL, no layer {' '.join(unknown)}")
        sys.exit(1)

    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            say(f"FAIL, {path} has {len(layout.top_cells())} top cells")
            sys.exit(1)
        layouts.append(layout)
        say(f"read {path}")

    # Compare each layer over the flattened top cell
    lines = []
    faults = []
    for name, number, datatype in LAYERS:
        if only and name not in only:
            continue
        regions = []
        for layout in layouts:
            index = layout.find_layer(number, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec(index))
                region.merge()
            regions.append(region)
        if regions[0].is_empty() and regions[1].is_empty():
            faults.append(f"{name} has no shapes in either file")
            continue
        difference = regions[0] ^ regions[1]
        area = difference.area() / 1e6
        shapes = difference.count()
        state = "same" if shapes == 0 else "changed"
        lines.append(f"{name:<6} {number}/{datatype:<3} {state:<8} {shapes:>8} shapes {area:>12.3f} um2")
        say(lines[-1])
        if name in held and shapes:
            faults.append(f"{name} is held but differs in {shapes} shapes, {area:.3f} um2")

    with open(report_path, "w") as handle:
        handle.write(f"before {before_path}\nafter {after_path}\n")
        handle.write("\n".join(lines) + "\n")
        for fault in faults:
            handle.write(f"FAIL {fault}\n")
        handle.write("PASS\n" if not faults else f"FAIL, {len(faults)} faults\n")
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    say("PASS")


main()
