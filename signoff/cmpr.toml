include = "signoff/cmpr.limits.toml"
design = "design.json"

[files]
synth = "build/cmpr/synth/cmpr.v"
def = "build/cmpr/final/cmpr.def"
gds = "build/cmpr/final/cmpr.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/cmpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmpr_shift.sdc"]
