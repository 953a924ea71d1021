# B0 change order check

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [setting CHECK_DB build/cmpr_b0/cmpr.odb]
set inventory [setting CHECK_INVENTORY ""]
set start_inventory [setting CHECK_START ""]
set report [setting CHECK_REPORT build/cmpr_b0/checks/eco_check.rpt]
set clock_port [setting CHECK_CLOCK_PORT clk]
set moved_patterns [setting CHECK_MOVED_PINS {lane0_* lane1_* credit0 credit1}]
set mutant [setting CHECK_MUTANT ""]
set limit_percent 3.0
if {$mutant ni {"" clock_size pin_place}} {
    puts "eco_check: CHECK_MUTANT must be clock_size or pin_place, not $mutant"
    exit 2
}
set inputs [list $database]
if {$start_inventory ne ""} { lappend inputs $start_inventory }
foreach file $inputs {
    if {![file exists $file]} {
        puts "eco_check: FAIL, $file is missing"
        exit 1
    }
}

puts "eco_check: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock network from the clock port: buffers and inverters (one
# input, one output) and clock gates pass the clock on, and every other cell
# on a clock net is a load
proc clock_network {block port_name} {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { return {} }
    set nets [list [$port getNet]]
    set seen [dict create]
    set cells [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            set inputs 0
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} { incr inputs }
                if {[$other isOutputSignal]} { lappend outputs $other }
            }
            set gate [string match *clkp* [$master getName]]
            if {[llength $outputs] == 1 && ($inputs == 1 || $gate) && ![$master isBlock]} {
                dict set cells [$inst getName] {}
                set next [[lindex $outputs 0] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
    }
    return [list [dict keys $seen] [dict keys $cells]]
}

# Plant one fault in the loaded design, to see the check fail
if {$mutant eq "clock_size"} {
    lassign [clock_network $block $clock_port] - clock_cells
    foreach name $clock_cells {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[regexp {^(.*__clkbuf_)(\d+)$} $master -> family size]} {
            set other [[ord::get_db] findMaster ${family}[expr {$size == 16 ? 8 : 16}]]
            $inst swapMaster $other
            puts "eco_check: mutant, $name resized from $master to [$other getName]"
            break
        }
    }
}
if {$mutant eq "pin_place"} {
    set die [$block getDieArea]
    foreach term [$block getBTerms] {
        if {![string match [lindex $moved_patterns 0] [$term getName]]} continue
        set pin [lindex [$term getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set layer [$box getTechLayer]
        set width [$box getDX]
        set height [$box getDY]
        set x0 [expr {([$die xMin] + [$die xMax]) / 2}]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $layer $x0 [expr {[$die yMax] - $height}] [expr {$x0 + $width}] [$die yMax]
        $pin setPlacementStatus PLACED
        puts "eco_check: mutant, [$term getName] put in the middle of the north edge"
        break
    }
}

# Take the inventory of the loaded design: die, instances, pins and the
# clock network
proc take_inventory {block clock_port} {
    set die [$block getDieArea]
    set items [dict create die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict set cells [$inst getName] [list [$master getName] [$master getType] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set items cells $cells
    set pins [dict create]
    foreach term [$block getBTerms] {
        set shapes {}
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set pins [$term getName] [lsort $shapes]
    }
    dict set items pins $pins
    lassign [clock_network $block $clock_port] clock_nets clock_cells
    set loads [dict create]
    foreach name $clock_nets {
        set net [$block findNet $name]
        dict set loads $name [lsort [lmap term [$net getITerms] {
            string cat [[$term getInst] getName] / [[$term getMTerm] getName]
        }]]
    }
    dict set items clock_nets $loads
    dict set items clock_cells $clock_cells
    return $items
}
set items [take_inventory $block $clock_port]
if {$inventory ne ""} {
    file mkdir [file dirname $inventory]
    set handle [open $inventory w]
    puts $handle $items
    close $handle
    puts "eco_check: inventory of [dict size [dict get $items cells]] instances written to $inventory"
}
if {$start_inventory eq ""} {
    exit 0
}

set handle [open $start_inventory]
set start [read $handle]
close $handle
puts "eco_check: comparing with $start_inventory"
set errors {}
set lines {}

# Count added, removed, resized and moved instances; fillers and taps are
# left out of the count and of its base, since the fill step lays fillers
# anew and the taps are fixed
set start_cells [dict get $start cells]
set cells [dict get $items cells]
set physical {CORE_SPACER CORE_WELLTAP}
set base 0
set removed {}
set resized {}
set moved {}
dict for {name entry} $start_cells {
    lassign $entry master type x y orient
    if {$type in $physical} continue
    incr base
    if {![dict exists $cells $name]} {
        lappend removed $name
        continue
    }
    lassign [dict get $cells $name] new_master - new_x new_y new_orient
    if {$new_master ne $master} { lappend resized $name }
    if {$new_x != $x || $new_y != $y || $new_orient ne $orient} { lappend moved $name }
}
set added {}
dict for {name entry} $cells {
    if {[lindex $entry 1] in $physical} continue
    if {![dict exists $start_cells $name]} { lappend added $name }
}
set changed [lsort -unique [concat $added $removed $resized $moved]]
set share [expr {100.0 * [llength $changed] / $base}]
lappend lines [format "instances of the start, fillers and taps aside: %d" $base]
lappend lines [format "added %d, removed %d, resized %d, moved %d" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved]]
lappend lines [format "changed %d, %.3f%% of %d (limit %.1f%%, %d instances)" \
    [llength $changed] $share $base $limit_percent [expr {int($base * $limit_percent / 100)}]]
foreach kind {added removed resized moved} {
    foreach name [set $kind] {
        lappend lines "  $kind $name"
    }
}
if {$share > $limit_percent} {
    lappend errors [format "%d changed instances are %.3f%% of %d, over %.1f%%" \
        [llength $changed] $share $base $limit_percent]
}
if {[llength $removed]} {
    lappend errors "[llength $removed] instances removed, such as [lindex $removed 0]"
}

# Clock buffers and gates: the same cells, sizes and places, and the same
# loads on every clock net
set start_clock_cells [dict get $start clock_cells]
set clock_faults {}
if {[llength $start_clock_cells] == 0} {
    lappend errors "the start has no clock network from port $clock_port"
}
foreach name $start_clock_cells {
    if {![dict exists $cells $name]} {
        lappend clock_faults "clock cell $name removed"
        continue
    }
    set before [dict get $start_cells $name]
    set after [dict get $cells $name]
    if {[lindex $before 0] ne [lindex $after 0]} {
        lappend clock_faults "clock cell $name resized from [lindex $before 0] to [lindex $after 0]"
    }
    if {[lrange $before 2 4] ne [lrange $after 2 4]} {
        lappend clock_faults "clock cell $name moved from [lrange $before 2 4] to [lrange $after 2 4]"
    }
}
foreach name [dict get $items clock_cells] {
    if {$name ni $start_clock_cells} {
        lappend clock_faults "clock cell $name added"
    }
}
set start_clock_nets [dict get $start clock_nets]
set clock_nets [dict get $items clock_nets]
dict for {net loads} $start_clock_nets {
    if {![dict exists $clock_nets $net]} {
        lappend clock_faults "clock net $net is no longer reached from $clock_port"
        continue
    }
    set new_loads [dict get $clock_nets $net]
    foreach load $new_loads {
        if {$load ni $loads} { lappend clock_faults "clock net $net gained $load" }
    }
    foreach load $loads {
        if {$load ni $new_loads} { lappend clock_faults "clock net $net lost $load" }
    }
}
dict for {net loads} $clock_nets {
    if {![dict exists $start_clock_nets $net]} {
        lappend clock_faults "clock net $net added"
    }
}
lappend lines [format "clock network: %d cells, %d nets in the start; %d changes" \
    [llength $start_clock_cells] [dict size $start_clock_nets] [llength $clock_faults]]
foreach fault $clock_faults {
    lappend lines "  $fault"
    lappend errors $fault
}

# Macros keep their places
set macros 0
dict for {name entry} $start_cells {
    if {[lindex $entry 1] ne "BLOCK"} continue
    incr macros
    if {![dict exists $cells $name] || [dict get $cells $name] ne $entry} {
        lappend errors "macro $name changed: [expr {[dict exists $cells $name] ? [dict get $cells $name] : {removed}}]"
    }
}
lappend lines "macros: $macros compared"
if {$macros == 0} {
    lappend errors "the start has no macro"
}

# Pins: the moved ones on the north edge's east third, with the layer and
# size of the start's pins on a horizontal edge; every other pin as it was
lassign [dict get $start die] die_x0 die_y0 die_x1 die_y1
set east_third [expr {$die_x0 + ($die_x1 - $die_x0) * 2.0 / 3}]
set start_pins [dict get $start pins]
set pins [dict get $items pins]
set edge_shapes {}
dict for {name shapes} $start_pins {
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$y0 == $die_y0} { lappend edge_shapes [list $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]] }
    }
}
set edge_shapes [lsort -unique $edge_shapes]
set moved_count 0
set kept_count 0
dict for {name shapes} $start_pins {
    set is_moved 0
    foreach pattern $moved_patterns {
        if {[string match $pattern $name]} { set is_moved 1 }
    }
    if {![dict exists $pins $name]} {
        lappend errors "pin $name removed"
        continue
    }
    set new_shapes [dict get $pins $name]
    if {!$is_moved} {
        incr kept_count
        if {$new_shapes ne $shapes} {
            lappend errors "pin $name changed from $shapes to $new_shapes"
        }
        continue
    }
    incr moved_count
    foreach shape $new_shapes {
        lassign $shape layer x0 y0 x1 y1
        set size [list $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        if {$y1 != $die_y1 || $x0 < $east_third || $x1 > $die_x1} {
            lappend errors [format "pin %s at x %.3f to %.3f um, y %.3f to %.3f um is outside the east third of the north edge (x from %.3f um)" \
                $name [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
                [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$east_third / double($dbu)}]]
        }
        if {$size ni $edge_shapes} {
            lappend errors "pin $name has layer and size $size, unlike the start's pins on the south edge ($edge_shapes)"
        }
    }
}
lappend lines "pins: $moved_count moved pins checked on the north edge's east third, $kept_count other pins unchanged"
if {$moved_count == 0} {
    lappend errors "no pin matches $moved_patterns"
}

# Report
lappend lines "errors: [llength $errors]"
foreach error $errors {
    lappend lines "  $error"
}
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
foreach line $lines {
    if {![string match "  *" $line]} { puts "eco_check: $line" }
}
puts "eco_check: every instance in $report"
foreach error [lrange $errors 0 19] {
    puts "eco_check: ERROR $error"
}
if {[llength $errors]} {
    puts "eco_check: FAIL"
    exit 1
}
puts "eco_check: PASS"
