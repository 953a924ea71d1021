include = "signoff/cmpr.limits.toml"
name = "cmpr_metal"
design = "design.json"

# Folder of A0's final stage, kit and netlist, which the metal-only change
# starts from; -D a0=FOLDER points at another copy of them
[vars]
a0 = "build/cmpr"

[files]
synth = "$a0/synth/cmpr.v"
def = "build/cmpr_metal/cmpr.def"
gds = "build/cmpr_metal/cmpr.gds"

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

# The change is made in metal on A0's masks of the base layers. The
# rehearsal wires two spare flops, so their next state is no longer a
# constant and logic is left out; their outputs reach only their scan
# chains, so equiv still finds the function at the ports unchanged. The new
# connections are routed on met1 to met3 with every other wire held, so via3
# and the layers above keep A0's masks.
[frozen]
start = "$a0/final/cmpr.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "a metal-only change wires spare cells that A0 already places, so every cell, filler and place of A0's base layers stays, the ports, pin shapes, outline and clock tree stay as A0 has them, and only met1 to met3 and their vias may change"

# Power recovery of release 1.1: the slice at most 90 mW on the workload at
# tt, the specification's 6 mW for each SRAM included
[[goal]]
figure = "power_mw"
max = 90.0
