include = "signoff/cmpr_100.limits.toml"
name = "cmpr_100"

# The 100 MHz grade carries A1's function: A1's design description (the
# patched RTL and bench that make a1-src writes), the grade's own synthesis
# at 10 ns and its own layout
design = "build/cmpr_a1/src/design.json"

[files]
synth = "build/cmpr_100/synth/cmpr.v"
def = "build/cmpr_100/final/cmpr.def"
gds = "build/cmpr_100/final/cmpr.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/cmpr_100/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
sdc = ["constraints/cmpr_100/cmpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmpr_shift.sdc"]

# The workload runs at the grade's 10 ns. The bench takes the first
# +period_ns it is given, and the sign-off adds the design description's
# 12.5 ns after this one.
[power]
workload = "test=workload +period_ns=10"
