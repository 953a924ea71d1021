# Iolaus-CMPR 384-sample derivative settings

# A0's macro arrangement, power grid, scan and spare cells
source flow/cmpr/config.tcl

# Line store macro, from the run-time views that the make flow writes
set macro_master sky130_sram_1kbyte_1rw1r_32x256_8
set macro_lef $::env(MACRO_VIEWS)/$macro_master.lef
set macro_lib $::env(MACRO_VIEWS)/$macro_master.lib

# No metal stepping is planned, so no pin needs a tie cell of its own
unset own_tie_pins

# The clock tree is built with the builder's own cluster span
unset clock_tree_options

# Pins where the derivative of release 1.5 has them
set pin_plan flow/cmpr_384/pins.tcl

# Floorplan: the outline is derived in the physical notes for 45% at about
# 1.3:1. Each channel holds seven of its lane's residual chains with the
# local block selection, and the strip the rest of both coders.
set strip_width 417.0
set channel_height_h1 140.0
set channel_height_h2 140.0
set strip_north_length 265.0

# The north end's 40% keeps room for A0's I/O change order; the derivative
# has none planned, so it starts at up to 45%
set strip_north_density_limit 0.45

# Hold the cells of H1 east of the column gap at 40%, over the whole of the
# 1 KB macro's width of 479.8 um rather than A0's 140 um at the pin end.
# Placed freely they reached 48% there while H1 started at 41.8%, and the
# first global route failed in that half (run 39)
set h1_pin_end_length 480.0
set h1_pin_end_density 40

# Regions, the first matching pattern deciding
set region_units {
    {u_ingress.port_*} h1_west
    {u_linestore.u_sram\[[0-3]\].*} h1
    {u_linestore.request_*\[[0-3]\]*} h1
    {u_linestore.g_region\[0\].*} h1
    {u_linestore.u_group0.*} h1
    {u_rice0.g_channel\[[0-6]\].*} h1
    {u_rice0.u_local.*} h1
    {u_linestore.u_sram\[[4-7]\].*} h2
    {u_linestore.request_*\[[4-7]\]*} h2
    {u_linestore.g_region\[1\].*} h2
    {u_linestore.u_group1.*} h2
    {u_rice1.g_channel\[[0-6]\].*} h2
    {u_rice1.u_local.*} h2
    {u_framer.*} strip_north
    {u_*} strip
}

# Fence the sample bus's input gates with its port registers, which the
# name patterns would put in the strip
set region_input_cones {h1_west {smp_valid smp_data*}}

# The derivative's constraints are A0's budgets, with no B0 to plan for
unset b0_budget_sdc

# Spare groups: the strip is too wide for one line of groups to reach its
# edges within 200 um, so it takes two, each of nine groups, 183 um apart
# (six, 275 um apart, left cells up to 247 um from a spare of a type)
set spare_box_halves {strip}
set spare_grid {
    h1_west_half 4 h1_east_half 4 h2_west_half 4 h2_east_half 4
    strip_west 9 strip_east 9 strip_north 4 west 8
}

# Synthesis takes about a hundred of the framer's gates to the top, with no
# unit in their names; fence each with the one region it connects to
set region_follow_top 1
