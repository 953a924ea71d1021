# Final stage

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
source $platform/setRC.tcl

# Resize the cells that the settings name on the routed design, with every
# other cell held in place, and route their nets again. The sign-off's
# extraction reads some long nets slower than the flow's, so a driver that
# it finds over its slew or load limit is named in the settings with a
# stronger cell of the same function.
if {[info exists final_resize]} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set resized {}
    foreach {name master_name} $final_resize {
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} { error "final: no cell $name or no master $master_name" }
        puts "final: $name from [[$inst getMaster] getName] to $master_name"
        $inst swapMaster $master
        lappend resized $inst
    }
    set held {}
    foreach inst [$block getInsts] {
        if {$inst in $resized || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach inst $resized {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    layout_global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $out/drc_resize.rpt -verbose 1
    puts "final: [llength $resized] cells resized and their nets routed again"
}

# Cells and area by unit, without the fillers
report_units $out/units.rpt

# Fill the gaps in the rows. The fillers hold no metal but the rails, so the
# routes stay as they are.
set started [clock seconds]
filler_placement [lmap size {8 4 2 1} {string cat sky130_fd_sc_hd__fill_ $size}]
global_connect
check_placement
check_supplies
check_constraints

# Check the routes again with the fillers in
layout_check_routes $out/drc.rpt
set handle [open $out/drc.rpt]
set text [read $handle]
close $handle
set markers [regexp -all -line {^\s*violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
    error "final: $out/drc.rpt holds markers in a form that this script can't count"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
set faults [layout_check_wiring]
puts "final: $markers router markers, $antennas antenna violations, $faults wiring faults"
set handle [open $out/final_checks.rpt w]
puts $handle "markers $markers"
puts $handle "antennas $antennas"
puts $handle "wiring_faults $faults"
close $handle
if {$markers || $antennas || $faults} {
    error "final: the routed design is not clean"
}

# Write the database, the DEF and the netlist before extraction, which drops
# the router's patches
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [list $tap_cell sky130_fd_sc_hd__fill_*] $out/$top.v
puts "final: written at [expr {[clock seconds] - $started}] s"

# Extract each corner with its own rules: slow with maximum RC, typical with
# nominal, fast with minimum
set rules_folder $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules_folder/rules.openrcx.sky130A.$rules.calibre
    write_spef $out/$top.$corner.spef
}
foreach corner [dict keys $corners] {
    read_spef -corner $corner $out/$top.$corner.spef
}

# Timing, clock tree and power on the extracted wires
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 3 > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $out/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_limits.rpt
report_corners final
report_ports a0
report_clock_skew -digits 3 > $out/clock_skew.rpt
report_power -corner tt_025C_1v80 > $out/power.rpt
report_design_area
puts "final: done in [expr {[clock seconds] - $started}] s"
