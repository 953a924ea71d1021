# B0 change order

source $::env(BLOCK_CONFIG)
source flow/corners.tcl
source flow/checks.tcl
source $::env(LAYOUT_PROCS)
source flow/report.tcl
set out $::env(STAGE_OUT)
set start $::env(ECO_FROM)
set started [clock seconds]
read_db $start/$top.odb
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Wires, layers and cells, as the flow's routing stages set them
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_placement_padding -masters [list $tie_cell sky130_fd_sc_hd__and2_0] -left 1 -right 1
layout_no_noise_cures
layout_keep_registers
set_global_routing_layer_adjustment met1-met2 0.1
set_global_routing_layer_adjustment met3-met4 0.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved_ports [get_ports $pins_east]
set moved_names [lmap port $moved_ports {get_full_name $port}]

# Write the worst setup and hold slack of each moved or budgeted port
# interface at every corner to OUT/NAME_ports.rpt and the log
proc report_port_slack {name} {
    set interfaces {
        sample_bus {-from {smp_valid smp_data[*]}}
        credits {-from {credit0 credit1}}
        lanes {-to {lane0_* lane1_*}}
    }
    set lines {}
    foreach corner [dict keys $::corners] {
        foreach {interface selection} $interfaces {
            lassign $selection direction ports
            set figures {}
            foreach delay {max min} {
                set paths [find_timing_paths $direction [get_ports $ports] -path_delay $delay \
                    -scenes $corner -group_path_count 1]
                if {[llength $paths]} {
                    lappend figures [format %.3f [get_property [lindex $paths 0] slack]]
                } else {
                    lappend figures none
                }
            }
            lappend lines [format "%s: %-13s %-10s setup %7s ns, hold %7s ns" $name $corner $interface {*}$figures]
        }
    }
    set handle [open $::out/${name}_ports.rpt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
}

# Time the A0 layout at the B0 budgets on A0's own parasitics
foreach corner [dict keys $corners] {
    read_spef -corner $corner $start/$top.$corner.spef
}
report_corners a0
report_port_slack a0

# Note each instance as A0 has it
set a0_cells [dict create]
foreach inst [$block getInsts] {
    dict set a0_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set a0_dont_touch_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { lappend a0_dont_touch_nets $net }
}

# Take the fillers out; they are laid again once the routes are done
remove_fillers
global_route -start_incremental

# Find the edge slots of the moved pins: above the strip, which runs from
# the east macro column to the core's east edge, within the east third of the
# north edge, on the vertical pin layer's tracks
set die [$block getDieArea]
set strip_x0 [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set strip_x0 [expr {max($strip_x0, [[$inst getBBox] xMax])}]
    }
}
set strip_x1 [[$block getCoreArea] xMax]
set east_third [expr {[$die xMin] + ([$die xMax] - [$die xMin]) * 2 / 3}]
set margin [expr {10 * $dbu}]
set slots_x0 [expr {max($strip_x0, $east_third) + $margin}]
set slots_x1 [expr {$strip_x1 - $margin}]
set pin_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_x0 - track_step

# Take the pin size of the A0 pins on a horizontal edge
set pin_size {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] == [$die yMin] && [[$box getTechLayer] getName] eq $pin_layer_vertical} {
                set pin_size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
            }
        }
    }
}
if {$pin_size eq ""} { error "eco: no A0 pin on $pin_layer_vertical at the south edge to take the size from" }

# Order the moved pins as their port registers stand from west to east
set order {}
foreach port $moved_ports {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
        set register [get_property $path endpoint]
    } else {
        set path [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0]
        set register [get_property $path startpoint]
    }
    set inst [$block findInst [get_full_name [$register instance]]]
    lappend order [list [lindex [$inst getLocation] 0] $name]
}
set order [lsort -integer -index 0 $order]

# Place each pin on the track nearest its even share of the slots
set count [llength $order]
set index 0
foreach entry $order {
    set name [lindex $entry 1]
    set x [expr {$slots_x0 + ($index + 0.5) * ($slots_x1 - $slots_x0) / $count}]
    set x [expr {$track_x0 + round(($x - $track_x0) / double($track_step)) * $track_step}]
    set y [expr {[$die yMax] / double($dbu) - [lindex $pin_size 1] / 2}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {$x / double($dbu)}] $y] \
        -pin_size $pin_size -force_to_die_boundary -placed_status
    incr index
}

# Set each moved pin's shape to the A0 size from the die's edge inward. The
# placer centres the shape on the grid and lengthens an odd length by one
# grid step.
set pin_width [expr {round([lindex $pin_size 0] * $dbu)}]
set pin_length [expr {round([lindex $pin_size 1] * $dbu)}]
foreach name $moved_names {
    set term [$block findBTerm $name]
    foreach pin [$term getBPins] {
        set box [lindex [$pin getBoxes] 0]
        set x0 [expr {([$box xMin] + [$box xMax] - $pin_width) / 2}]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $pin_layer $x0 [expr {[$die yMax] - $pin_length}] \
            [expr {$x0 + $pin_width}] [$die yMax]
        $pin setPlacementStatus PLACED
    }
}
puts [format "eco: %d pins placed on the north edge from x %.2f to %.2f um, east third from %.2f um" \
    $count [expr {$slots_x0 / double($dbu)}] [expr {$slots_x1 / double($dbu)}] [expr {$east_third / double($dbu)}]]

# Route the moved pins' nets anew
foreach name $moved_names {
    set net [[$block findBTerm $name] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
layout_global_route -end_incremental -congestion_report_file $out/congestion_moved.rpt
estimate_parasitics -global_routing
report_corners moved
report_port_slack moved
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/moved_limits.rpt

# Give every moved lane output a buffer beside its driver. The drivers are
# cells of the flow's hold repair, mostly delay cells, so a new buffer keeps
# their delay where a larger size would drop it. A first version buffered
# only the outputs within a tenth of the 1.5 ns transition limit on the
# global routes, and the sign-off's extraction then read 1.502 ns at an
# unbuffered one (runs/14).
global_route -start_incremental
set driven {}
foreach name $moved_names {
    set term [$block findBTerm $name]
    if {[$term getIoType] ne "OUTPUT"} continue
    set net [$term getNet]
    set driver [$net getFirstOutput]
    set slew [get_property [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] slew_max]
    set base b0_[string map {[ _ ] {}} $name]
    lassign [$driver getAvgXY] - x y
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $base -net_name ${base}_in
    lappend driven [format "%s %.3f" $name $slew]
}
puts "eco: [llength $driven] lane outputs get a buffer: [join $driven {, }]"

# Repair the moved pins' nets and the new cells, holding every A0 cell and
# every other net, so that no A0 cell is resized or moved and nothing is
# added on a clock net
set held_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $a0_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $moved_names [$net getName]] >= 0} continue
    set new 0
    foreach term [$net getITerms] {
        if {![dict exists $a0_cells [[$term getInst] getName]]} { set new 1 }
    }
    if {!$new} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
layout_repair_design -slew_margin 10
layout_repair_setup_in_place -setup_margin 0.3 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_last_gasp -skip_size_down
repair_timing -hold -hold_margin 0.1

# Legalize the new cells with every A0 cell locked
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $a0_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend added $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $a0_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $a0_cells $name] 3]
        $inst setDoNotTouch [lindex [dict get $a0_cells $name] 4]
    }
}
foreach net $held_nets { $net setDoNotTouch 0 }
foreach net $a0_dont_touch_nets { $net setDoNotTouch 1 }
puts "eco: [llength $added] cells added: [join [lmap inst $added {$inst getName}] {, }]"

# Route the nets of the new cells anew
set rerouted [dict create]
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $rerouted] nets of new cells to route"
tee -quiet -variable route_log [list layout_global_route -end_incremental -verbose \
    -congestion_report_file $out/congestion.rpt]
set handle [open $out/route.log w]
puts $handle $route_log
close $handle
report_congestion $route_log $out/congestion_summary.rpt
estimate_parasitics -global_routing
report_corners repaired
report_port_slack repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/repaired_limits.rpt
puts "eco: global routing done at [expr {[clock seconds] - $started}] s"

# Route the changed nets on the tracks; sound wires stay. The router cures
# antenna violations on the nets that it routes; repair what it leaves with
# diodes and route again, up to three times.
foreach inst [$block getInsts] {
    if {[dict exists $a0_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1]
detailed_route {*}$route_args -output_drc $out/drc_route.rpt
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $out/antenna_route_$round.rpt]
    puts "eco: round $round, $antennas antenna violations after routing"
    if {$antennas == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route {*}$route_args -output_drc $out/drc_route.rpt
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $a0_cells $name]} { $inst setPlacementStatus [lindex [dict get $a0_cells $name] 3] }
}
puts "eco: routed at [expr {[clock seconds] - $started}] s"

# Cells, flops and area by unit, without the fillers
report_units $out/units.rpt

# Fill the gaps in the rows, as the final stage does
filler_placement [lmap size {8 4 2 1} {string cat sky130_fd_sc_hd__fill_ $size}]
global_connect
check_placement
check_supplies
check_constraints

# Check the routes with the fillers in
layout_check_routes $out/drc.rpt
set handle [open $out/drc.rpt]
set text [read $handle]
close $handle
set markers [regexp -all -line {^\s*violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
    error "eco: $out/drc.rpt holds markers in a form that this script can't count"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
set faults [layout_check_wiring]
puts "eco: $markers router markers, $antennas antenna violations, $faults wiring faults"
set handle [open $out/final_checks.rpt w]
puts $handle "markers $markers"
puts $handle "antennas $antennas"
puts $handle "wiring_faults $faults"
close $handle
if {$markers || $antennas || $faults} {
    error "eco: the routed design is not clean"
}

# Write the database, the DEF and the netlist before extraction, which drops
# the router's patches
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [list $tap_cell sky130_fd_sc_hd__fill_*] $out/$top.v

# Extract each corner with its own rules, as the final stage does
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
report_checks -path_delay max -to [get_ports {lane0_* lane1_*}] -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 3 > $out/final_port_setup.rpt
report_checks -path_delay max -from [get_ports {credit0 credit1}] -group_path_count 2 \
    -fields {slew capacitance fanout} -digits 3 >> $out/final_port_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_limits.rpt
report_corners final
report_port_slack b0
report_clock_skew -digits 3 > $out/clock_skew.rpt
report_power -corner tt_025C_1v80 > $out/power.rpt
report_design_area
puts "eco: done in [expr {[clock seconds] - $started}] s"
