# Floorplan and scan check

source $::env(BLOCK_CONFIG)
source flow/libraries.tcl
read_db $::env(CHECK_IN)
source flow/geometry.tcl

set block [ord::get_db_block]
set failures 0

# Print one result and count a miss
proc verdict {ok text} {
    if {$ok} {
        puts "fpcheck: pass  $text"
    } else {
        puts "fpcheck: FAIL  $text"
        incr ::failures
    }
}

proc microns {value} { expr {$value / double($::dbu)} }
proc box_area {x0 y0 x1 y1} { expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)} }

# Overlap in um2 of a database box with a box in um
proc overlap {box x0 y0 x1 y1} {
    set area [box_area [expr {max([microns [$box xMin]], $x0)}] [expr {max([microns [$box yMin]], $y0)}] \
        [expr {min([microns [$box xMax]], $x1)}] [expr {min([microns [$box yMax]], $y1)}]]
    expr {$area > 1e-4 ? $area : 0.0}
}

# Instances by kind
set macros {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [box_area 0 0 [microns [$master getWidth]] [microns [$master getHeight]]]
    if {[$master isBlock]} {
        lappend macros $instance
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        lappend cells $instance
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $instance
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [box_area 0 0 [microns [$box dx]] [microns [$box dy]]]}]
}
set core [$block getCoreArea]
set core_area [box_area 0 0 [microns [$core dx]] [microns [$core dy]]]
set die [$block getDieArea]

# Utilization by the specification's formula, from the synthesized cells with
# scan flops and the spare cells
set handle [open $::env(CHECK_CELLS)]
regexp -line {^total\s+\d+\s+\d+\s+([\d.]+)$} [read $handle] -> synthesized_area
close $handle
set spare_area 0.0
set spare_count 0
foreach instance $cells {
    if {![string match ${spare_prefix}* [$instance getName]]} continue
    set master [$instance getMaster]
    set spare_area [expr {$spare_area + [box_area 0 0 [microns [$master getWidth]] [microns [$master getHeight]]]}]
    incr spare_count
}
set utilization [expr {($synthesized_area + $spare_area) / $row_area}]
set utilization_text [format "starting utilization %.1f%% (%.0f um2 of cells and %.0f um2 of %d spares over %.0f um2 of open rows)" \
    [expr {100 * $utilization}] $synthesized_area $spare_area $spare_count $row_area]
if {[info exists utilization_target]} {
    verdict [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
        [format "%s, target %.0f%%, bounds %.1f%% to %.1f%%" $utilization_text [expr {100 * $utilization_target}] \
            [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
} else {
    puts "fpcheck: note  $utilization_text, measured in a given outline"
}
puts [format "fpcheck: note  placed utilization %.1f%% (cells and taps over open rows)" \
    [expr {100 * ($cell_area + $tap_area) / $row_area}]]
puts [format "fpcheck: note  sign-off utilization %.1f%% (cells, taps and macros over the core of %.0f um2)" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict [expr {$aspect >= 1.25 && $aspect <= 1.35}] \
    [format "outline %.1f x %.1f um, height over width %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]

# Hold the die to a given size to the database unit, for a stepping that
# takes another level's slot
if {[info exists die_expected]} {
    lassign $die_expected width height
    verdict [expr {[$die dx] == round($width * $dbu) && [$die dy] == round($height * $dbu)}] \
        [format "die %d x %d database units, expected %.0f x %.0f (%.3f x %.3f um)" [$die dx] [$die dy] \
            [expr {round($width * $dbu)}] [expr {round($height * $dbu)}] $width $height]
}

# Density of each region: the synthesized cells over the rows inside it, at
# the start, and with the placement's buffers and the taps
set handle [open $::env(CHECK_NAMES)]
set synthesized [dict create]
foreach name [split [read $handle] \n] {
    if {$name ne ""} { dict set synthesized $name 1 }
}
close $handle
foreach name [concat [lsort -unique [lmap {pattern name} $region_units {set name}]] west] {
    lassign $region_box($name) x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
        set rows [expr {$rows + [overlap [$row getBBox] $x0 $y0 $x1 $y1]}]
    }
    set start 0.0
    set placed 0.0
    foreach instance $cells {
        set area [overlap [$instance getBBox] $x0 $y0 $x1 $y1]
        if {$area == 0.0} continue
        set placed [expr {$placed + $area}]
        if {[dict exists $synthesized [$instance getName]] || [string match ${spare_prefix}* [$instance getName]]} {
            set start [expr {$start + $area}]
        }
    }
    set limit [expr {$name eq "strip_north" ? $strip_north_density_limit : $region_density_limit}]
    set density [expr {$rows > 0 ? $start / $rows : 0.0}]
    set ok [expr {$name eq "strip_north" ? $density < $limit : $density <= $limit}]
    verdict $ok [format "region %s starts at %.1f%% of %.0f um2 of rows, limit %.0f%%; placed with buffers and taps %.1f%%" \
        $name [expr {100 * $density}] $rows [expr {100 * $limit}] [expr {$rows > 0 ? 100 * $placed / $rows : 0.0}]]
}

# Units in their regions, by the cells' centres; tie cells sit at the pins they hold
# (gates that follow their neighbours count inside any of their regions)
set unit_totals [dict create]
set unit_inside [dict create]
set unit_rules [expr {[info exists region_follow_units] ? [concat $region_follow_units $region_units] : $region_units}]
foreach instance $cells {
    if {[[$instance getMaster] getName] eq $tie_cell} continue
    set name [string map {\\ {}} [$instance getName]]
    foreach {pattern regions} $unit_rules {
        if {![string match $pattern $name]} continue
        set box [$instance getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set inside 0
        foreach region $regions {
            lassign $region_box($region) x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
        }
        dict incr unit_totals $pattern
        dict incr unit_inside $pattern $inside
        break
    }
}

# The fences hold the units during placement only, and the later repairs move
# cells across their edges, so a routed layout's shares are noted, not judged
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
foreach {pattern region} $unit_rules {
    if {![dict exists $unit_totals $pattern]} {
        verdict 0 "units $pattern: no cell matches"
        continue
    }
    set share [expr {double([dict get $unit_inside $pattern]) / [dict get $unit_totals $pattern]}]
    set text [format "units %s: %.1f%% of %d cells in %s" $pattern [expr {100 * $share}] [dict get $unit_totals $pattern] [join $region " or "]]
    if {$routed} {
        puts "fpcheck: note  $text, judged at placement only"
    } else {
        verdict [expr {$share >= 0.95}] $text
    }
}

# Keep-outs: no row and no cell in the blocked gaps or beside a macro
set keep_out [array get blocked_box]
foreach instance $macros {
    set box [$instance getBBox]
    lappend keep_out [$instance getName] [list \
        [expr {[microns [$box xMin]] - $macro_halo_x + 0.01}] [expr {[microns [$box yMin]] - $macro_halo_y + 0.01}] \
        [expr {[microns [$box xMax]] + $macro_halo_x - 0.01}] [expr {[microns [$box yMax]] + $macro_halo_y - 0.01}]]
}
foreach {name box} $keep_out {
    lassign $box x0 y0 x1 y1
    set rows 0
    foreach row [$block getRows] {
        if {[overlap [$row getBBox] $x0 $y0 $x1 $y1] > 0} { incr rows }
    }
    set intruders 0
    foreach instance $cells {
        if {[overlap [$instance getBBox] $x0 $y0 $x1 $y1] > 0} { incr intruders }
    }
    verdict [expr {$rows == 0 && $intruders == 0}] \
        "keep-out [string map {\\ {}} $name]: $rows rows, $intruders cells"
}

# Gaps and channels, measured between the macros and the core
set columns {west {} east {}}
set rows_y {}
foreach instance $macros {
    set box [$instance getBBox]
    dict lappend columns [expr {[$box xMin] + [$box xMax] < [$die xMax] ? "west" : "east"}] $box
    lappend rows_y [list [microns [$box yMin]] [microns [$box yMax]]]
}
set rows_y [lsort -unique -real -index 0 $rows_y]
set west_boxes [dict get $columns west]
set east_boxes [dict get $columns east]
verdict [expr {[llength $macros] == 8 && [llength $west_boxes] == 4 && [llength $east_boxes] == 4 && [llength $rows_y] == 4}] \
    "macros: [llength $macros] in [llength $rows_y] rows of two columns"
proc measure_gap {name measured nominal pitch} {
    verdict [expr {$measured >= $nominal - 0.5 && $measured <= $nominal + $pitch + 0.01}] \
        [format "gap %s %.2f um, planned %.2f um" $name $measured $nominal]
}
set west_edge [tcl::mathfunc::min {*}[lmap box $west_boxes {microns [$box xMin]}]]
set west_right [tcl::mathfunc::max {*}[lmap box $west_boxes {microns [$box xMax]}]]
set east_left [tcl::mathfunc::min {*}[lmap box $east_boxes {microns [$box xMin]}]]
set east_right [tcl::mathfunc::max {*}[lmap box $east_boxes {microns [$box xMax]}]]
measure_gap west [expr {$west_edge - [microns [$core xMin]]}] $west_gap $macro_grid_pitch
measure_gap column [expr {$east_left - $west_right}] $column_gap $macro_grid_pitch
measure_gap strip [expr {[microns [$core xMax]] - $east_right}] $strip_width $site_width
if {[llength $rows_y] == 4} {
    lassign $rows_y row1 row2 row3 row4
    measure_gap south [expr {[lindex $row1 0] - [microns [$core yMin]]}] $south_gap $macro_grid_pitch
    measure_gap H1 [expr {[lindex $row2 0] - [lindex $row1 1]}] $channel_height_h1 $macro_grid_pitch
    measure_gap middle [expr {[lindex $row3 0] - [lindex $row2 1]}] $middle_gap $macro_grid_pitch
    measure_gap H2 [expr {[lindex $row4 0] - [lindex $row3 1]}] $channel_height_h2 $macro_grid_pitch
    measure_gap north [expr {[microns [$core yMax]] - [lindex $row4 1]}] $north_gap [expr {$macro_grid_pitch + $row_height}]
}

# Macros: orientation, pins facing the gap and the channel, grid
set channels [list $region_box(h1) $region_box(h2)]
foreach instance $macros {
    set name [string map {\\ {}} [$instance getName]]
    set box [$instance getBBox]
    set column [expr {[$box xMin] + [$box xMax] < [$die xMax] ? "west" : "east"}]
    set allowed [expr {$column eq "west" ? {MY R180} : {R0 MX}}]
    set orientation [$instance getOrient]
    set side_pin [[$instance findITerm csb0] getBBox]
    set side_x [microns [expr {([$side_pin xMin] + [$side_pin xMax]) / 2}]]
    set gap_side [expr {$column eq "west" ? [microns [$box xMax]] : [microns [$box xMin]]}]
    set edge_pin [[$instance findITerm {din0[0]}] getBBox]
    set edge_y [microns [expr {([$edge_pin yMin] + [$edge_pin yMax]) / 2}]]
    set faces_channel 0
    foreach channel $channels {
        lassign $channel - y0 - y1
        if {abs($edge_y - $y0) < 3.0 || abs($edge_y - $y1) < 3.0} { set faces_channel 1 }
    }
    set top [microns [$box yMax]]
    set offset [expr {fmod($top, $macro_grid_pitch)}]
    set on_grid [expr {[$box xMin] % round($manufacturing_grid * $dbu) == 0 && [$box yMin] % round($manufacturing_grid * $dbu) == 0}]
    verdict [expr {$orientation in $allowed && abs($side_x - $gap_side) < 3.0 && $faces_channel}] \
        "macro $name: $orientation in the $column column, west-edge pins at the column gap, south-edge pins at a channel"
    verdict [expr {$on_grid && abs($offset - $macro_grid_offset) <= 0.2}] \
        [format "macro %s: top edge %.3f um, %.3f above a multiple of %.1f um, on the manufacturing grid" \
            $name $top $offset $macro_grid_pitch]
}

# Pins on their edges, signal pins below the straps' layer and supply pins on it
lassign $region_box(h1) - h1_y0 - h1_y1
lassign $region_box(strip_north) - north_y0 - north_y1
lassign $blocked_box(middle_gap) - middle_y0 - middle_y1
set sides [list $pins_west left $h1_y0 $h1_y1 $pins_east right $north_y0 $north_y1 \
    $pins_south bottom $strip_x0 $core_x1 $pins_clock right $middle_y0 $middle_y1]
if {![info exists pins_north]} { set pins_north {} }
lappend sides $pins_north top [expr {[microns [$die xMax]] * 2 / 3}] [microns [$die xMax]]
set tech [[ord::get_db] getTech]
set top_signal [$tech findLayer [lindex [split $signal_layers -] 1]]
set pin_sides {left 0 right 0 bottom 0 top 0}
set signal_ports 0
set misplaced {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set kind [$term getSigType]
    if {$kind ni {POWER GROUND}} { incr signal_ports }
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {$kind in {POWER GROUND}} {
                if {[$layer getName] ne $top_strap_layer} {
                    lappend misplaced "$name on [$layer getName]"
                }
                continue
            }
            set wanted ""
            foreach {patterns side low high} $sides {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} { set wanted [list $side $low $high] }
                }
            }
            lassign $wanted side low high
            set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
            set y [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            switch $side {
                left { set placed [expr {[$shape xMin] == [$die xMin] && $y >= $low && $y <= $high}] }
                right { set placed [expr {[$shape xMax] == [$die xMax] && $y >= $low && $y <= $high}] }
                bottom { set placed [expr {[$shape yMin] == [$die yMin] && $x >= $low && $x <= $high}] }
                top { set placed [expr {[$shape yMax] == [$die yMax] && $x >= $low && $x <= $high}] }
                default { set placed 0 }
            }
            if {!$placed || [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend misplaced "$name on [$layer getName] at [format {%.1f %.1f} $x $y]"
            } else {
                dict incr pin_sides $side
            }
        }
    }
}
set placed_pins [tcl::mathop::+ {*}[dict values $pin_sides]]
set north_text [expr {[llength $pins_north] ? ", [dict get $pin_sides top] north in the east third" : ""}]
verdict [expr {[llength $misplaced] == 0 && $placed_pins == $signal_ports}] \
    "pins: [dict get $pin_sides left] west at H1, [dict get $pin_sides right] east at the north end and the middle gap,\
 [dict get $pin_sides bottom] south below the strip$north_text, of $signal_ports; supply pins on $top_strap_layer[expr {[llength $misplaced] ? "; misplaced: [lrange $misplaced 0 9]" : ""}]"

# Routing layers of the settings
verdict [expr {[lindex [split $signal_layers -] 1] eq "met4" && [lindex [split $clock_layers -] 1] eq "met4" && $top_strap_layer eq "met5"}] \
    "routing: signals on $signal_layers, clocks on $clock_layers, supply pins on $top_strap_layer"

# Scan chains: from each scan_in port through SCD pins, past buffers and
# inverter pairs, to its scan_out port; a load is {kind name inverted}
proc repeater_kind {instance} {
    set master [[$instance getMaster] getName]
    if {[regexp {__(clk|buf)?inv_} $master]} { return inverter }
    if {[regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|bufbuf)} $master]} { return buffer }
    return ""
}
proc next_loads {net {inverted 0}} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set instance [$term getInst]
        set kind [repeater_kind $instance]
        if {$kind ne ""} {
            foreach out [$instance getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[next_loads [$out getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
                }
            }
        } elseif {[[$term getMTerm] getName] eq "SCD"} {
            lappend loads [list flop $instance $inverted]
        }
    }
    foreach port [$net getBTerms] {
        if {[string match "$::scan_out_port\\\[*" [$port getName]]} { lappend loads [list port [$port getName] $inverted] }
    }
    return $loads
}
set scan_flops 0
foreach instance $cells {
    if {[$instance findITerm SCD] ne "NULL"} { incr scan_flops }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "$scan_in_port\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set end ""
    set seen [dict create]
    while {$net ne "NULL"} {
        set loads [next_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] == 1 && [llength $ports] == 0 && ![lindex $flops 0 2]} {
            set flop [lindex $flops 0 1]
            if {[dict exists $seen [$flop getName]]} break
            dict set seen [$flop getName] 1
            incr length
            set net [[$flop findITerm Q] getNet]
        } else {
            if {[llength $flops] == 0 && [llength $ports] == 1 && ![lindex $ports 0 2]} { set end [lindex $ports 0 1] }
            break
        }
    }
    set ok [expr {$end eq "$scan_out_port\[$chain\]"}]
    verdict $ok "scan chain $chain: $length flops from $scan_in_port\[$chain\] to [expr {$end eq "" ? "no port" : $end}]"
    lappend lengths $length
    incr chained $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {$chained == $scan_flops && $spread <= 1}] \
    "scan: $chained of $scan_flops scan flops on $scan_chains chains, lengths differ by $spread"

# Scan enable: every SCE on the enable's tree of buffers and inverter pairs,
# no net of it over the fanout limit
set enable_net [[$block findBTerm $scan_enable] getNet]
set tree_nets [list [list $enable_net 0]]
set enabled 0
set widest 0
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    lassign [lindex $tree_nets $index] net inverted
    set loads [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
    set widest [expr {max($widest, $loads)}]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set instance [$term getInst]
        if {[[$term getMTerm] getName] eq "SCE" && [$instance findITerm SCD] ne "NULL"} {
            if {!$inverted} { incr enabled }
            continue
        }
        set kind [repeater_kind $instance]
        if {$kind eq ""} continue
        foreach out [$instance getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend tree_nets [list [$out getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
            }
        }
    }
}
verdict [expr {$enabled == $scan_flops && [llength $tree_nets] > 1 && $widest <= $scan_enable_fanout}] \
    "scan enable: $enabled of $scan_flops flops on a tree of [llength $tree_nets] nets, widest $widest loads, limit $scan_enable_fanout"

puts "fpcheck: $failures failed"
if {$failures} { exit 1 }
