include = "signoff/cmpr.limits.toml"
name = "cmpr_a1"

# Stepping A1: the patched copy of the RTL and bench that make a1-src writes
# from rtl/, tb/ and eco/a1/, with the bench's directed run of the credit
# overflow flags
design = "build/cmpr_a1/src/design.json"

# Folders of A0's final stage, which A1 starts from, and of A1
[vars]
a0 = "build/cmpr"
a1 = "build/cmpr_a1"

[files]
synth = "$a1/synth/cmpr.v"
def = "$a1/final/cmpr.def"
gds = "$a1/final/cmpr.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$a0/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
sdc = ["constraints/cmpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmpr_shift.sdc"]

# A1 changes the function in metal alone: every cell, filler and place of
# A0's base layers, the ports, pin shapes, outline and clock tree stay, and
# the new connections are routed on met1 to met3 with every other wire held,
# so that via3, met4, via4 and met5 keep A0's masks
[frozen]
start = "$a0/final/cmpr.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "A0's base layers are on masks and A1 is a metal-only stepping: the flags are built from spare cells that A0 places, and only the lower metal masks (met1 to met3 and their vias) may change"

# Power recovery of release 1.1: the slice at most 90 mW on the workload at
# tt, the specification's 6 mW for each SRAM included
[[goal]]
figure = "power_mw"
max = 90.0
