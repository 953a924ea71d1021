# GDS of the final layout
#
# Run in KLayout's batch mode:
#   klayout -b -r scripts/gds_merge.py -rd def=DEF -rd out=GDS -rd tech=LYT \
#       -rd lefs="TECH.lef CELLS.lef MACRO.lef" -rd gds="CELLS.gds MACRO.gds"

import sys

import klayout.db as db

# Read the run-time settings
settings = {name: globals().get(name) for name in ("def", "out", "tech", "lefs", "gds")}
missing = [name for name, value in settings.items() if not value]
if missing:
    print("gds: missing settings " + ", ".join(missing))
    sys.exit(2)

# Reader options from the platform's technology file. The LEF files are given
# with full paths, since the file's own are taken relative to the DEF and are
# lost without more than a warning when the DEF lies elsewhere.
technology = db.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = settings["lefs"].split()
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = db.Layout()
print("gds: reading " + settings["def"])
layout.read(settings["def"], options)
top = layout.top_cell()
print("gds: top cell %s, %d cells" % (top.name, layout.cells()))

# Put the drawn layout of every cell and macro in place of its abstract
drawn = set()
for path in settings["gds"].split():
    library = db.Layout()
    library.read(path)
    names = {cell.name: cell for cell in library.each_cell()}
    count = 0
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name in drawn or cell.name not in names:
            continue
        cell.clear()
        cell.copy_tree(names[cell.name])
        drawn.add(cell.name)
        count += 1
    print("gds: %d cells drawn from %s" % (count, path))

# Stop on a placed cell that has no drawn layout
undrawn = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name not in drawn and not cell.name.startswith(lefdef.via_cellname_prefix):
        undrawn.append(cell.name)
if undrawn:
    print("gds: FAIL, %d cells have no drawn layout, such as %s" % (len(undrawn), ", ".join(sorted(undrawn)[:10])))
    sys.exit(1)

# Copy the block's pin shapes from the pin datatype (16) to the drawing
# datatype (20) of each metal, since the rule deck and the level above read
# only the drawing
copied = 0
for number in range(67, 73):
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in top.shapes(pins).each():
        top.shapes(drawing).insert(shape)
        copied += 1
print("gds: %d pin shapes copied to the drawing datatype" % copied)

layout.write(settings["out"])
print("gds: wrote " + settings["out"])
