# Iolaus-CMPR block settings

# Design
set top cmpr
set threads 8

# Kit
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $cell_library/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Line store macro, from the run-time views that the make flow writes
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_lef $::env(MACRO_VIEWS)/$macro_master.lef
set macro_lib $::env(MACRO_VIEWS)/$macro_master.lib

# Floorplan: widths and heights of the gaps, channels and strip in um. Each
# channel holds one lane's coder at 49% of its rows, the strip its units at
# 46% and the north end the framer at 36%, from the synthesized area with
# scan flops at RICE_BLOCK = 10. H1 also holds the sample bus registers, so
# it is one routing step taller than H2.
set die_margin_x 4.6
set die_margin_y 5.44
set west_gap 16.1
set column_gap 60.0
set strip_width 179.7
set channel_height_h1 246.9
set channel_height_h2 233.0
set south_gap 10.0
set middle_gap 10.0
set north_gap 10.0

# Macros sit with their edges this far above a multiple of the router's
# 6.9 um gcell; other offsets overflowed at the macros' edges.
set macro_grid_pitch 6.9
set macro_grid_offset 0.8
set manufacturing_grid 0.005

# Rows keep this far from a macro; the west gap keeps rows of 14 um and more,
# since shorter rows get no tap
set macro_halo_x 1.38
set macro_halo_y 2.72

# Macro places: slot of each line store index, row 1 at the south
set macro_slots {
    0 {1 west} 1 {1 east} 2 {2 west} 3 {2 east}
    4 {3 west} 5 {3 east} 6 {4 west} 7 {4 east}
}
# Rows 1 and 3 are flipped so that their south-edge pins face the channel
# above; the west column is mirrored so that its west-edge pins face the gap
set macro_orientations {
    {1 west} R180 {1 east} MX {2 west} MY {2 east} R0
    {3 west} R180 {3 east} MX {4 west} MY {4 east} R0
}

# Regions, and the units that are fenced into them: the first pattern that
# matches an instance's name decides. The sample bus port registers sit at
# H1's west end beside their pins; each channel holds its four macros'
# wrappers, address and write data registers, its read group and one lane's
# coder; the framer holds the north end of the strip, the rest the strip.
set h1_west_length 30.0

# Hold the cells thinner where the address, mask and first data pins of the
# east macros meet H1, because the four macros' shared nets and the lane 0
# coder overflowed the global router's tracks there (run 12)
set h1_pin_end_length 140.0
set h1_pin_end_density 35
set strip_north_length 750.0
set region_units {
    {u_ingress.port_*} h1_west
    {u_linestore.u_sram\[[0-3]\].*} h1
    {u_linestore.request_*\[[0-3]\]*} h1
    {u_linestore.g_region\[0\].*} h1
    {u_linestore.u_group0.*} h1
    {u_rice0.*} h1
    {u_linestore.u_sram\[[4-7]\].*} h2
    {u_linestore.request_*\[[4-7]\]*} h2
    {u_linestore.g_region\[1\].*} h2
    {u_linestore.u_group1.*} h2
    {u_rice1.*} h2
    {u_framer.*} strip_north
    {u_*} strip
}
set region_density_limit 0.50
set strip_north_density_limit 0.40

# Pins: metal for each edge, and the ports on each edge
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pins_west {smp_valid smp_data*}
set pins_east {lane0_* lane1_* credit0 credit1}
set pins_south {rst_n scan_en scan_in* scan_out*}

# The clock enters on the east edge at the middle gap, nearer the centre of
# its sinks than the south edge below the strip
set clock_port clk
set pins_clock {clk}

# Lay the pins where A0 of release 1.2 has them. The pin placer orders them
# by the netlist, and the line-rate repair's netlist moved 74 of A0's 86
# pins along their edges (run 39).
set pin_plan flow/cmpr/pins.tcl

# Let a leaf of the clock tree gather registers over up to 400 um. With the
# builder's own span the line-rate repair's placement of A0 reached an
# insertion delay of 3.588 ns (run 39); C0 in the same die came down from
# 3.935 to 3.482 ns with this span.
set clock_tree_options {-sink_clustering_max_diameter 400}

# The two status bits that A1 takes over (S3[1:0]) each get a tie cell of
# their own. A1's edits take these pins off their constant, and its metal
# stage routes a net that loses a pin again on met1 to met3 only; a tie net
# shared with 21 other loads reached met4 in the line-rate repair's layout
# (run 39).
set own_tie_pins {
    u_framer.snapshot\[3\]\[0\]$_DFF_P_/D
    u_framer.snapshot\[3\]\[1\]$_DFF_P_/D
}

# Power grid
set power_net VDD
set ground_net VSS
set rail_layer met1
set rail_width 0.48
set core_strap_layer met4
set core_strap_width 1.6
set core_strap_pitch 27.14
# Put the first strap in the middle of the west gap, whose rows need one
set core_strap_offset 6.6
set top_strap_layer met5
set top_strap_width 1.6
set top_strap_pitch 27.2
set top_strap_offset 13.6
set macro_power_pins {vccd1 vssd1}

# Clock pins that are tied off and may stay unclocked: the line store
# macros' read port, which the design does not use
set tied_clock_pins {*/clk1}

# Routing
set signal_layers met1-met4
set clock_layers met3-met4

# Scan
set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band 20.0
# Most loads on one net of the scan enable's buffer tree
set scan_enable_fanout 100

# Placement, and the constraints that time it against the B0 port budgets
set b0_budget_sdc constraints/cmpr_func_b0_budget.sdc
set place_density 0.55
set place_setup_margin 1.0
set tap_distance 14
set utilization_target 0.45
set utilization_min 0.445
set utilization_max 0.46

# Spare cells: groups of gates, a delay cell, diodes and scan flops for
# metal-only changes, with each group's inputs on its own tie cell. One flop
# has an enable, held high, so that a register behind a gate can be added
# without a recirculating mux.
set spare_prefix spare_
set spare_cells {
    nand2_2 2 nor2_2 2 inv_2 2 mux2_2 1 xor2_2 1 a21oi_2 1 o21ai_2 1
    buf_4 1 dlygate4sd3_1 1 diode_2 2 sdfxtp_1 1 sedfxtp_1 1
}
set spare_grid {
    h1_west_half 5 h1_east_half 5 h2_west_half 5 h2_east_half 5
    strip 7 strip_north 4 west 8
}

# The west gap holds only the macros' tie cells and port buffers, and flops
# there would be the clock's farthest sinks, so its groups have none
set spare_flop_free_boxes {west}

# More groups beside the packer's fill level, the lane credit counters and
# the framer, at the centre of their registers after the first placement
set spare_extras {
    strip {u_packer.fill*} 2
    strip_north {u_framer.credits*} 2
    strip_north {u_framer.*} 2
}
set spare_extra_offset 15.0
