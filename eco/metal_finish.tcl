# Metal-only change, checks and views

source $::env(BLOCK_CONFIG)
source flow/corners.tcl
source flow/checks.tcl
source $::env(LAYOUT_PROCS)
source flow/report.tcl
set out $::env(STAGE_OUT)
set started [clock seconds]
read_def $out/spliced.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Set dont_touch on the cells and nets that the start holds, which a DEF
# does not carry
set handle [open $out/held.txt]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line kind name
    set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} { error "metal: held $kind $name is missing" }
    $object setDoNotTouch 1
}
close $handle

# Give the supply connection rules of the power grid stage again, which a
# DEF does not carry either, so that a later change (B0's fillers) connects
# its cells as A0's database would
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern [format {^%s$} [lindex $macro_power_pins 0]]
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern [format {^%s$} [lindex $macro_power_pins 1]]

# Check that every instance is the start's, in its place and orientation
set handle [open $out/start_cells.txt]
set faults {}
set count 0
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name master location orient
    set inst [$block findInst $name]
    incr count
    if {$inst eq "NULL"} {
        lappend faults "$name removed"
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend faults "$name resized"
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend faults "$name moved"
    }
}
close $handle
if {[llength [$block getInsts]] != $count} { lappend faults "[expr {[llength [$block getInsts]] - $count}] instances added" }
if {[llength $faults]} { error "metal: the base layers changed:\n[join $faults \n]" }
puts "metal: $count instances as the start has them"

# Check the routes, antennas and wiring
check_placement
check_supplies
check_constraints
layout_check_routes $out/drc.rpt
set handle [open $out/drc.rpt]
set text [read $handle]
close $handle
set markers [regexp -all -line {^\s*violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
    error "metal: $out/drc.rpt holds markers in a form that this script can't count"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
set faults [layout_check_wiring]
puts "metal: $markers router markers, $antennas antenna violations, $faults wiring faults"
set handle [open $out/final_checks.rpt w]
puts $handle "markers $markers"
puts $handle "antennas $antennas"
puts $handle "wiring_faults $faults"
close $handle
if {$markers || $antennas || $faults} {
    error "metal: the routed design is not clean"
}

# Write the database, the DEF and the netlist
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [list $tap_cell sky130_fd_sc_hd__fill_*] $out/$top.v
puts "metal: written at [expr {[clock seconds] - $started}] s"

# Extract each corner with its own rules, as the final stage does
set rules_folder $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules_folder/rules.openrcx.sky130A.$rules.calibre
    write_spef $out/$top.$corner.spef
}
foreach corner [dict keys $corners] {
    read_spef -corner $corner $out/$top.$corner.spef
}

# Timing on the extracted wires
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 3 > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $out/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_limits.rpt
report_corners final
report_ports metal
report_clock_skew -digits 3 > $out/clock_skew.rpt

# Slack at each changed net's driver and loads, at every corner
set lines {}
set handle [open $out/changed_nets.txt]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name kinds before
    set net [$block findNet $name]
    if {[string match ${spare_prefix}*_tie_* $name]} continue
    set wire [$net getWire]
    set after [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    set driver [$net getFirstOutput]
    set figures {}
    foreach corner [dict keys $corners] {
        set setup inf
        set hold inf
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            foreach delay {max min} {
                set path [lindex [find_timing_paths -through $pin -path_delay $delay -scenes $corner -group_path_count 1] 0]
                if {$path eq ""} continue
                set slack [get_property $path slack]
                if {$delay eq "max"} { set setup [expr {min($setup, $slack)}] } else { set hold [expr {min($hold, $slack)}] }
            }
        }
        lappend figures [format "%s setup %s hold %s" $corner \
            [expr {$setup eq "inf" ? "none" : [format %.3f $setup]}] [expr {$hold eq "inf" ? "none" : [format %.3f $hold]}]]
    }
    lappend lines [format "metal: %-36s %-14s %8.1f um, then %8.1f um; %s" $name $kinds $before $after [join $figures "; "]]
}
close $handle
set handle [open $out/changed_slack.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# Time the watched registers' paths again
proc report_watched {file} {
    if {![info exists ::env(METAL_WATCH)] || $::env(METAL_WATCH) eq ""} return
    set handle [open $file w]
    foreach pattern $::env(METAL_WATCH) {
        set ends {}
        foreach {option part} [list -from [lindex [split $pattern >] end-1] -to [lindex [split $pattern >] end]] {
            if {$option eq "-from" && [llength [split $pattern >]] == 1} continue
            set pins [get_pins -quiet $part]
            if {[llength $pins] == 0} { error "metal: no pin matches $part" }
            lappend ends $option $pins
        }
        foreach corner [dict keys $::corners] {
            foreach delay {max min} {
                set path [lindex [find_timing_paths {*}$ends -path_delay $delay -scenes $corner -group_path_count 1] 0]
                set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
                set from [expr {$path eq "" ? "" : [get_full_name [get_property $path startpoint]]}]
                puts $handle [format "%-56s %-13s %s %7s ns from %s" $pattern $corner \
                    [expr {$delay eq "max" ? "setup" : "hold "}] $slack $from]
            }
        }
    }
    close $handle
    puts [exec cat $file]
}
report_watched $out/final_watched.rpt
puts "metal: done in [expr {[clock seconds] - $started}] s"
