# Placement stage

source $::env(BLOCK_CONFIG)
source flow/libraries.tcl
source flow/checks.tcl
source $::env(LAYOUT_PROCS)
source flow/report.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)
read_checked_sdc $::env(FLOW_SDC)
source flow/geometry.tcl

# Wires, layers and cells
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
check_macros
check_supplies

# Thin out the cells at the west end of H1's east pin row, and in any other
# box that the settings thin, for the global placements only; the taps under
# them stay legal
set thinned {}
foreach name [lsort [array names partial_box]] {
    lappend thinned [create_blockage -region $partial_box($name) -max_density [set ${name}_density]]
}

# Place once for the scan order, then stitch
set started [clock seconds]
global_placement -density $place_density
puts "place: first placement in [expr {[clock seconds] - $started}] s"

# Place and fix the spare cells, then stitch them into the chains with the
# other flops
source flow/spares.tcl
source flow/scan_stitch.tcl

# Place for timing from there. Buffers join no fence and would have to go
# outside the regions, so this placement adds none.
global_placement -density $place_density -timing_driven -incremental \
    -keep_resize_below_overflow 0
puts "place: timing-driven placement at [expr {[clock seconds] - $started}] s"

# Release the fences and the thinned area: the units stay where they are
# placed, and buffers of this and later stages go next to their loads
set block [ord::get_db_block]
foreach blockage $thinned { odb::dbBlockage_destroy $blockage }
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# Hold the macros' observation taps and their pins' nets from the repairs
if {[info exists macro_observation] && $macro_observation} {
    source flow/macro_nets.tcl
    puts "place: [hold_observation_taps] observation taps held until the pin buffers"
}

# Repair slew, load and fanout, the scan enable's tree included, then setup
# with a margin for the routes to come; registers keep their names, one to one
estimate_parasitics -placement
layout_repair_design
layout_keep_registers
repair_timing -setup -setup_margin $place_setup_margin

# Put each tie cell of its own beside its pin, so that its net stays short
# and low
foreach inst [$block getInsts] {
    if {![string match own_tie_* [$inst getName]]} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach term [[$output getNet] getITerms] {
            if {[$term getInst] ne $inst} { $inst setLocation {*}[[$term getInst] getLocation] }
        }
    }
}
detailed_placement
check_placement
global_connect
check_supplies
check_power_grid -net $power_net
check_power_grid -net $ground_net
check_constraints
puts "place: legal at [expr {[clock seconds] - $started}] s"

write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [list $tap_cell] $out/$top.v
report_units $out/units.rpt

# Timing at the slow corner
estimate_parasitics -placement
report_stage placed

# First global route, for congestion; routes may not leave the tracks. The
# router writes its list of congested gcells only if there are any.
close [open $out/congestion.rpt w]
tee -quiet -variable route_log [list layout_global_route -allow_congestion -verbose \
    -congestion_report_file $out/congestion.rpt]
set handle [open $out/route.log w]
puts $handle $route_log
close $handle
report_congestion $route_log $out/congestion_summary.rpt
estimate_parasitics -global_routing
report_stage routed
report_ports a0

# Time the same layout against the B0 port budgets
if {[info exists b0_budget_sdc]} {
    read_checked_sdc $b0_budget_sdc
    report_ports b0
}
puts "place: done in [expr {[clock seconds] - $started}] s"
