# Flow checks

# Read constraints and stop on any warning, such as a name that matches nothing
proc read_checked_sdc {file} {
    tee -variable text [list read_sdc $file]
    set warnings [regexp -all -inline -line {^.*WARNING.*$} $text]
    if {[llength $warnings]} {
        error "constraints: $file gives [llength $warnings] warnings:\n[join $warnings \n]"
    }
    puts "constraints: $file read without warnings"
}

# Stop on unconstrained endpoints, missing port delays, loops and unclocked
# registers, but for the clock pins that the settings name as tied off
proc check_constraints {} {
    tee -variable text -quiet { check_setup -verbose -unconstrained_endpoints -no_input_delay \
        -no_output_delay -multiple_clock -loops -generated_clocks -clock_gating }
    if {[regexp -line {^Warning:.*$} $text]} {
        error "constraints: check_setup is not clean:\n$text"
    }
    tee -variable text -quiet { check_setup -verbose -no_clock }
    set unclocked {}
    foreach line [split $text \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match Warning:* $pin]} continue
        set allowed 0
        foreach pattern $::tied_clock_pins {
            if {[string match $pattern $pin]} { set allowed 1 }
        }
        if {!$allowed} { lappend unclocked $pin }
    }
    if {[llength $unclocked]} {
        error "constraints: [llength $unclocked] unclocked register pins:\n[join $unclocked \n]"
    }
    puts "constraints: check_setup clean"
}

# Stop on a macro that is unplaced, turned, off the grid, outside the core or overlapping
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [expr {round($::manufacturing_grid * $dbu)}]
    set core [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach instance [$block getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        set name [$instance getName]
        if {[$instance getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$instance getPlacementStatus], not fixed"
        }
        if {[$instance getOrient] ni {R0 R180 MX MY}} {
            lappend faults "$name is turned [$instance getOrient]; its rings would miss the top straps"
        }
        set box [$instance getBBox]
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} { lappend faults "$name is off the manufacturing grid at [expr {$value / double($dbu)}]" }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "macros: [llength $faults] faults:\n[join $faults \n]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Stop on a supply pin of any instance that is not on a supply net of its kind
proc check_supplies {} {
    set faults {}
    set count 0
    foreach instance [[ord::get_db_block] getInsts] {
        foreach term [$instance getITerms] {
            set kind [[$term getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            incr count
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend faults "[$instance getName]/[[$term getMTerm] getName] is not on a $kind net"
            }
        }
    }
    if {[llength $faults]} {
        error "supplies: [llength $faults] of $count supply pins unconnected, such as:\n[join [lrange $faults 0 19] \n]"
    }
    puts "supplies: $count supply pins connected"
}
