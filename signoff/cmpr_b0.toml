include = "signoff/cmpr_b0.limits.toml"
name = "cmpr_b0"

# From release 1.3 the change order runs on stepping A1, whose masks of the
# base layers are A0's: A1's design description (the patched RTL and bench
# that make a1-src writes), the patched RTL's netlist and A1's final stage.
# -D start=FOLDER points at another copy of them.
design = "build/cmpr_a1/src/design.json"

[vars]
start = "build/cmpr_a1"

[files]
synth = "$start/synth/cmpr.v"
def = "build/cmpr_b0/cmpr.def"
gds = "build/cmpr_b0/cmpr.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$start/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The macro's 0.04 ns limit on its address and mask pins is met by no cell of
# the library; these pins are held to the SDC's max transition instead
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the line store macro's 0.04 ns address and mask transition limit is below what any sky130_fd_sc_hd cell drives; held to the SDC's 1.5 ns"

# Scan flops and chains are put in by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/b0/cmpr_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmpr_shift.sdc"]

# The change order moves pins and adds buffers on A1's signed-off layout
[frozen]
start = "$start/final/cmpr.def"
keep = ["logic", "clock_tree", "outline", "ports", "placement"]
reason = "B0 moves the lane and credit pins and buffers their nets on the A1 database; the logic, the clock tree, the outline, the port list and every A1 cell's place stay as A1 has them"

# At most 3% of A1's instances added, resized or moved. A1's instances,
# which are A0's, fillers and taps aside, are B0's placed cells less those
# added, plus those removed and the eight macros.
[[goal]]
figure = "changed_instances_pct"
value = "(cells_added + cells_resized + cells_moved) * 100.0 / (placed_cells - cells_added + cells_removed + 8)"
max = 3.0

# Power recovery of release 1.1: the slice at most 90 mW on the workload at
# tt, the specification's 6 mW for each SRAM included
[[goal]]
figure = "power_mw"
max = 90.0
