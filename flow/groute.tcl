# Global route stage

source $::env(BLOCK_CONFIG)
source flow/corners.tcl
source flow/checks.tcl
source $::env(LAYOUT_PROCS)
source flow/report.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Wires, layers and cells
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Keep a site free beside the tie cell and and2_0, whose npc shapes break
# npc.2 against some neighbours
set_placement_padding -masters [list $tie_cell sky130_fd_sc_hd__and2_0] -left 1 -right 1

# Buffer no nets against crosstalk
layout_no_noise_cures

# Keep a tenth of the tracks of met1 and met2 for the detailed router, which
# reaches the cells' pins on them. A fifth overflowed in H1 east of the column
# gap, where the coder's cells stand at up to 85% density. met3 and met4 carry
# through routes and the block's pins only, and the channels need all their
# horizontal tracks on met3.
set_global_routing_layer_adjustment met1-met2 0.1
set_global_routing_layer_adjustment met3-met4 0.0

# Give each macro input its own buffer, and keep the nets from these buffers
# off the layers of the pins
source flow/macro_nets.tcl
puts "macro nets: [buffer_macro_inputs sky130_fd_sc_hd__buf_2] buffers at the macros' inputs"
detailed_placement
limit_macro_input_layers

# Route on the gcells; routes may not leave the tracks
set started [clock seconds]
layout_global_route -congestion_report_file $out/congestion_first.rpt
puts "groute: routed in [expr {[clock seconds] - $started}] s"
estimate_parasitics -global_routing
report_corners routed

# Repair slew and load, with a tenth of each slew limit in hand and the scan
# enable's nets included, then setup and hold on the routes; update the routes
# of what the repairs changed
# The repair skips nets that case analysis holds constant, and sign-off checks
# them too: the scan enable's inverted net across the east macro column read
# 1.59 ns (limit 1.5), so scan_en is free while slew and load are repaired.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
layout_repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
layout_keep_registers
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners repaired
puts "groute: repaired at [expr {[clock seconds] - $started}] s"

# Route the repaired netlist anew for the guides of the detailed router, and
# keep the router's table
tee -quiet -variable route_log [list layout_global_route -verbose \
    -congestion_report_file $out/congestion.rpt -guide_file $out/$top.guide]
set handle [open $out/route.log w]
puts $handle $route_log
close $handle
report_congestion $route_log $out/congestion_summary.rpt

# Diodes and bridges for the antenna rules, with a margin under each ratio
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas -report_file $out/antenna.rpt
check_placement
global_connect
check_supplies
check_constraints
puts "groute: done at [expr {[clock seconds] - $started}] s"

write_db $out/$top.odb
write_def $out/$top.def
report_units $out/units.rpt

# Timing on the global routes
estimate_parasitics -global_routing
report_stage groute
report_corners groute
report_ports a0
