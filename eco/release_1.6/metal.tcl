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

# Time the watched registers' paths at the start, ahead of the edits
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
report_watched $out/start_watched.rpt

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

# Nets that the edits change: each existing net that gains or loses pins,
# with its routed length at the start, and each net that they create
set changed_nets [dict create]
set used_spares [dict create]
set gained_nets [dict create]
set lost_nets [dict create]
set created_nets {}
proc note_net {net {change ""} {pin ""}} {
    set name [$net getName]
    if {![dict exists $::changed_nets $name]} {
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::dbu)}]
        dict set ::changed_nets $name $length
    }
    switch -- $change {
        gains { dict lappend ::gained_nets $name $pin }
        loses { dict set ::lost_nets $name 1 }
        created { lappend ::created_nets $name }
    }
}

# Spare cells of a kind whose every input is still on its group's tie nets.
# A spare flop's clock and scan pins are on the clock and its chain, so only
# its data and enable pins count.
proc free_spares {cell} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$cell"} continue
        if {![string match ${::spare_prefix}* [$inst getName]]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match ${::spare_prefix}*_tie_* [$net getName]]} { set free 0 }
        }
        if {$free} { lappend found $inst }
    }
    return $found
}

# Take a spare's pin off its tie net. dont_touch is lifted from exactly the
# spare and its tie net, since the database refuses to change their pins,
# and keep_spare sets both back as the start has them.
proc release_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: [$inst getName] has no pin $pin" }
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match ${::spare_prefix}*_tie_* [$tie getName]]} {
        error "metal: [$inst getName]/$pin is not on a tie net"
    }
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    note_net $tie loses
    $iterm disconnect
    return [list $iterm $tie]
}

proc keep_spare {inst tie} {
    $inst setDoNotTouch [lindex [dict get $::start_cells [$inst getName]] 3]
    $tie setDoNotTouch [expr {[$tie getName] in $::start_held_nets}]
}

proc find_spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![string match ${::spare_prefix}* $name]} { error "metal: no spare cell $name" }
    dict set ::used_spares $name 1
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "metal: no net $name" }
    if {[$net isDoNotTouch] || [$net isSpecial]} { error "metal: net $name is held or special" }
    return $net
}

# Connect a spare's input pin to a net
proc spare_connect {name pin net_name} {
    set inst [find_spare $name]
    set net [find_net $net_name]
    lassign [release_pin $inst $pin] iterm tie
    $iterm connect $net
    keep_spare $inst $tie
    note_net $net gains $name/$pin
    puts "metal: $name/$pin joins $net_name"
}

# Connect a spare diode to a net
proc spare_diode {name net_name} {
    spare_connect $name DIODE $net_name
}

# Drive a new net from a spare's open output pin
proc spare_drive {name pin net_name} {
    set inst [find_spare $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { error "metal: $name has no output pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {![string match ${::spare_prefix}* [$net getName]]} { error "metal: $name/$pin already drives [$net getName]" }
        puts "metal: $name/$pin drives [$net getName], its own net"
        return
    }
    if {[$::block findNet $net_name] ne "NULL"} { error "metal: net $net_name exists" }
    set net [odb::dbNet_create $::block $net_name]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch [lindex [dict get $::start_cells $name] 3]
    note_net $net created
    puts "metal: $name/$pin drives $net_name"
}

# Move an input pin of a cell that is not a spare from its net to another
# one, such as a register's data pin from a constant to a new source
proc pin_move {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "metal: $inst_name has no input pin $pin" }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { error "metal: no net $net_name" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch] || [$old isSpecial]} { error "metal: net [$old getName] is held or special" }
        note_net $old loses
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
    note_net $net gains $inst_name/$pin
    puts "metal: $inst_name/$pin moves from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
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
    note_net $net gains $name/[lindex $inputs 0]
    if {[llength $moved]} { note_net $net loses }
    note_net $new created
    puts "metal: $name put into $net_name, driving [llength $moved] loads on $new_name"
}

# Queries for the edit lists: the net on a register's pin, by the register's
# RTL name, and the copy of a net's value nearest to a point among the nets
# that its buffers and inverters drive
proc register_inst {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set bare [string map {\\ {}} [$inst getName]]
        if {$bare eq $name || [string first "${name}\$" $bare] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "metal: [llength $found] registers are named $name" }
    return [lindex $found 0]
}

proc register_net {name pin} {
    set iterm [[register_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "metal: register $name has no net on $pin" }
    return [[$iterm getNet] getName]
}

proc copy_near {net_name polarity x y} {
    set x [expr {$x * $::dbu}]
    set y [expr {$y * $::dbu}]
    set copies [list [list [$::block findNet $net_name] true]]
    set best ""
    set best_distance inf
    for {set index 0} {$index < [llength $copies]} {incr index} {
        lassign [lindex $copies $index] net same
        if {$same eq $polarity} {
            set driver [$net getFirstOutput]
            lassign [[$driver getInst] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance && ![$net isDoNotTouch]} {
                set best [$net getName]
                set best_distance $distance
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [$master getName] -> kind]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set inverted [expr {$kind in {inv clkinv}}]
                lappend copies [list [$output getNet] [expr {$inverted ? ($same ? false : true) : $same}]]
            }
        }
    }
    if {$best eq ""} { error "metal: no copy of $net_name with polarity $polarity" }
    puts [format "metal: %s is the nearest %s copy of %s, driven %.1f um from %.1f %.1f um" $best \
        [expr {$polarity ? "true" : "inverted"}] $net_name [expr {$best_distance / $::dbu}] \
        [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
    return $best
}

# Apply the edits
puts "metal: edits from $::env(METAL_EDITS)"
source $::env(METAL_EDITS)
if {[dict size $changed_nets] == 0} { error "metal: the edit list changes no net" }
puts "metal: edited at [expr {[clock seconds] - $started}] s"

# Check that no cell was added, removed, moved or resized, and that every
# cell and net keeps the dont_touch that the start gives it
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
foreach net [$block getNets] {
    if {[$net isDoNotTouch] != ([$net getName] in $start_held_nets)} { lappend faults "net [$net getName] dont_touch changed" }
}
if {[llength $faults]} {
    error "metal: the base layers changed:\n[join $faults \n]"
}
puts "metal: [dict size $start_cells] instances as the start has them, dont_touch as the start has it"

# Write the edited design with A0's wires, the changed nets, the cells and
# nets that the start holds, and each changed net's slack at its driver
write_def $out/edited.def
set handle [open $out/changed_nets.txt w]
dict for {name -} $changed_nets {
    set kinds {}
    if {$name in $created_nets} { lappend kinds created }
    if {[dict exists $gained_nets $name]} { lappend kinds gains }
    if {[dict exists $lost_nets $name]} { lappend kinds loses }
    set pins [expr {[dict exists $gained_nets $name] ? [dict get $gained_nets $name] : {}}]
    puts $handle [list $name $kinds [dict get $changed_nets $name] $pins]
}
close $handle
set handle [open $out/used_spares.txt w]
puts $handle [join [lsort [dict keys $used_spares]] \n]
close $handle
set handle [open $out/held.txt w]
dict for {name entry} $start_cells {
    if {[lindex $entry 3]} { puts $handle [list instance $name] }
}
foreach name $start_held_nets { puts $handle [list net $name] }
close $handle
set handle [open $out/start_cells.txt w]
dict for {name entry} $start_cells { puts $handle [list $name {*}$entry] }
close $handle
puts "metal: edits written at [expr {[clock seconds] - $started}] s"
