# Metal-only change

source $::env(BLOCK_CONFIG)
source flow/corners.tcl
source flow/checks.tcl
source $::env(LAYOUT_PROCS)
source $::env(ECO_PROCS)
source flow/report.tcl
set out $::env(STAGE_OUT)
set start $::env(METAL_FROM)
set started [clock seconds]
read_db $start/$top.odb
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Wires, layers and cells, as the routing stages set them
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
layout_no_noise_cures
source flow/macro_nets.tcl
limit_macro_input_layers

# Time the start on its own parasitics
foreach corner [dict keys $corners] {
    read_spef -corner $corner $start/$top.$corner.spef
}
report_corners start

# Note each instance and each dont_touch net as the start has them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst isDoNotTouch]]
}
set start_held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { lappend start_held_nets [$net getName] }
}

# Nets whose pins the edits change, with their routed length at the start
set changed_nets [dict create]
set unrouted_nets [dict create]
proc note_net {net} {
    set name [$net getName]
    if {![dict exists $::changed_nets $name]} {
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::dbu)}]
        dict set ::changed_nets $name $length
    }
    dict set ::unrouted_nets $name $net
}

# Spare cells of a kind whose every input is still on its group's tie net
proc free_spares {cell} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$cell"} continue
        if {![string match ${::spare_prefix}* [$inst getName]]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCE}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match ${::spare_prefix}*_tie_* [$net getName]]} { set free 0 }
        }
        if {$free} { lappend found $inst }
    }
    return $found
}

# Take a spare's pin off its tie net. dont_touch is lifted from exactly the
# spare and its tie net, since the database refuses to change their pins,
# and keep_spare sets it again.
proc release_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: [$inst getName] has no pin $pin" }
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match ${::spare_prefix}*_tie_* [$tie getName]]} {
        error "metal: [$inst getName]/$pin is not on a tie net"
    }
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    note_net $tie
    $iterm disconnect
    return [list $iterm $tie]
}

proc keep_spare {inst tie} {
    $inst setDoNotTouch 1
    $tie setDoNotTouch 1
}

proc find_spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![string match ${::spare_prefix}* $name]} { error "metal: no spare cell $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "metal: no net $name" }
    if {[$net isDoNotTouch] || [$net isSpecial]} { error "metal: net $name is held or special" }
    return $net
}

# Connect a spare's pin to a net
proc spare_connect {name pin net_name} {
    set inst [find_spare $name]
    set net [find_net $net_name]
    lassign [release_pin $inst $pin] iterm tie
    $iterm connect $net
    keep_spare $inst $tie
    note_net $net
    puts "metal: $name/$pin joins $net_name"
}

# Connect a spare diode to a net
proc spare_diode {name net_name} {
    spare_connect $name DIODE $net_name
}

# Put a spare of one input and one output into a net: its input joins the
# net and its output drives the loads given as {instance pin} pairs, which
# move to a new net. A buffer, a delay cell or each of an inverter pair.
proc spare_insert {name net_name loads new_name} {
    set inst [find_spare $name]
    set net [find_net $net_name]
    set inputs {}
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs [[$iterm getMTerm] getName] }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {[llength $inputs] != 1 || $output eq "NULL" || [$output getNet] ne "NULL"} {
        error "metal: $name is not a free cell of one input and one output"
    }
    if {[$::block findNet $new_name] ne "NULL"} { error "metal: net $new_name exists" }
    set moved {}
    foreach load $loads {
        lassign $load load_name pin
        set load_inst [$::block findInst $load_name]
        set iterm [expr {$load_inst eq "NULL" ? "NULL" : [$load_inst findITerm $pin]}]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "metal: $load_name/$pin is not a load of $net_name" }
        lappend moved $iterm
    }
    lassign [release_pin $inst [lindex $inputs 0]] input tie
    $input connect $net
    set new [odb::dbNet_create $::block $new_name]
    $output connect $new
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $new
    }
    keep_spare $inst $tie
    note_net $net
    note_net $new
    puts "metal: $name put into $net_name, driving [llength $moved] loads on $new_name"
}

# Destroy the wires of the nets changed since the last route and route them
# on the global grid
proc route_changed {name} {
    dict for {net_name net} $::unrouted_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "metal: [dict size $::unrouted_nets] nets to route again"
    set ::unrouted_nets [dict create]
    layout_global_route -end_incremental -congestion_report_file $::out/congestion_$name.rpt
}

# Apply the edits
global_route -start_incremental
puts "metal: edits from $::env(METAL_EDITS)"
source $::env(METAL_EDITS)
if {[dict size $changed_nets] == 0} { error "metal: the edit list changes no net" }
route_changed edits
puts "metal: edited and routed globally at [expr {[clock seconds] - $started}] s"

# Route on the tracks, met1 to met4. An antenna left on a net is mended with
# the nearest free spare diode, and the net is routed again, up to three
# times.
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1]
layout_route_metal_only {*}$route_args -output_drc $out/drc_route.rpt
for {set round 1} {$round <= 3} {incr round} {
    set report $out/antenna_route_$round.rpt
    set antennas [check_antennas -report_file $report]
    puts "metal: round $round, $antennas antenna violations after routing"
    if {$antennas == 0} break
    set handle [open $report]
    set violations [regexp -all -inline -line {^\s*Pin:\s+(\S+)} [read $handle]]
    close $handle
    set diodes [free_spares diode_2]
    global_route -start_incremental
    set mended {}
    foreach {- pin_name} $violations {
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "metal: the antenna report names $pin_name, which is on no net of the design"
        }
        set net_name [[$iterm getNet] getName]
        if {$net_name in $mended} continue
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        set best inf
        foreach diode $diodes {
            lassign [$diode getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $diode
            }
        }
        if {$nearest eq ""} { error "metal: no free spare diode for $net_name" }
        set diodes [lsearch -all -inline -not -exact $diodes $nearest]
        set edited [expr {[dict exists $changed_nets $net_name] ? "an edited net" : "a net the edits left"}]
        puts [format "metal: antenna at %s on %s, %s; diode %s %.1f um away" \
            $pin_name $net_name $edited [$nearest getName] [expr {$best / double($dbu)}]]
        spare_diode [$nearest getName] $net_name
        lappend mended $net_name
    }
    route_changed antenna_$round
    layout_route_metal_only {*}$route_args -output_drc $out/drc_route.rpt
}
puts "metal: routed at [expr {[clock seconds] - $started}] s"

# Check that no cell was added, removed, moved or resized, and that every
# spare, tie cell and tie net is held again
set faults {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        lappend faults "$name added"
        continue
    }
    lassign [dict get $start_cells $name] master location orient held
    if {[[$inst getMaster] getName] ne $master} { lappend faults "$name resized" }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend faults "$name moved" }
    if {[$inst isDoNotTouch] != $held} { lappend faults "$name dont_touch changed" }
}
dict for {name -} $start_cells {
    if {![dict exists $present $name]} { lappend faults "$name removed" }
}
foreach name $start_held_nets {
    if {![[$block findNet $name] isDoNotTouch]} { lappend faults "net $name no longer held" }
}
if {[llength $faults]} {
    error "metal: the base layers changed:\n[join $faults \n]"
}
puts "metal: [dict size $start_cells] instances as the start has them, spares and tie nets held"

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

# Write the routed length of each changed net
set lines {}
dict for {name before} $changed_nets {
    set wire [[$block findNet $name] getWire]
    set after [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    lappend lines [format "metal: %-40s %9.1f um at the start, %9.1f um now" $name $before $after]
}
set handle [open $out/changed_nets.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# Write the database, the DEF and the netlist before extraction, which drops
# the router's patches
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

# Timing on the extracted wires, and the slack at each changed net's driver
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 3 > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $out/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_limits.rpt
report_corners final
report_ports metal
set lines {}
dict for {name before} $changed_nets {
    if {[string match ${spare_prefix}*_tie_* $name]} continue
    set driver [[$block findNet $name] getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend lines [format "metal: %-40s setup %7.3f ns, hold %7.3f ns at its driver" \
        $name [get_property $pin slack_max] [get_property $pin slack_min]]
}
set handle [open $out/changed_slack.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
report_clock_skew -digits 3 > $out/clock_skew.rpt
puts "metal: done in [expr {[clock seconds] - $started}] s"
