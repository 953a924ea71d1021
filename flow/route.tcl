# Detailed route stage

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

# Keep the nets into the macros' inputs off the layers of their pins
source flow/macro_nets.tcl
limit_macro_input_layers

# Route on the tracks, met1 to met4, on the guides of the global route
set started [clock seconds]
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $out/drc.rpt -verbose 1
puts "route: routed in [expr {[clock seconds] - $started}] s"

# Repair slew, load and timing on wires extracted with the slow rules, which
# break the slew limit on the long read data nets from the channels to the
# strip; the router then routes the changes. A fifth of each slew limit is
# kept in hand, because the sign-off read a buffered read data net along the
# middle and column gaps 16% slower than this extraction.
set slow_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
layout_repair_routed $slow_rules 0.05 20 [list -bottom_routing_layer met1 -top_routing_layer met4]
puts "route: repaired at [expr {[clock seconds] - $started}] s"

# Count what is left
layout_check_routes $out/drc_final.rpt
set handle [open $out/drc_final.rpt]
set text [read $handle]
close $handle
set markers [regexp -all -line {^\s*violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
    error "route: $out/drc_final.rpt holds markers in a form that this script can't count"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
set faults [layout_check_wiring]
puts "route: $markers router markers, $antennas antenna violations, $faults wiring faults"
set handle [open $out/route_checks.rpt w]
puts $handle "markers $markers"
puts $handle "antennas $antennas"
puts $handle "wiring_faults $faults"
close $handle
check_placement
global_connect
check_supplies

# Write the routed design before extraction, which drops the router's patches
write_db $out/$top.odb
write_def $out/$top.def

# Timing on extracted wires, slow rules
layout_extract $slow_rules
report_stage route
report_corners route
report_ports a0
puts "route: done in [expr {[clock seconds] - $started}] s"
