include = "signoff/cmpr.limits.toml"
design = "design.json"

[files]
synth = "build/cmpr/synth/cmpr.v"
def = "build/cmpr/final/cmpr.def"
gds = "build/cmpr/final/cmpr.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/cmpr/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

# Power recovery of release 1.1: the slice at most 90 mW on the workload at
# tt, the specification's 6 mW for each SRAM included
[[goal]]
figure = "power_mw"
max = 90.0
