# Metal-only change, routing with the other wires held

source $::env(BLOCK_CONFIG)
source $::env(LAYOUT_PROCS)
source $::env(ECO_PROCS)
set out $::env(STAGE_OUT)
set started [clock seconds]
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $out/edited.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set instances [llength [$block getInsts]]
set route_layers {met1 met2 met3}

# Changed nets, as the edit step wrote them
set routed {}
set branched [dict create]
set handle [open $out/changed_nets.txt]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name kinds length pins
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal: changed net $name is not in the edited design" }
    if {"created" in $kinds || "loses" in $kinds || [$net getWire] eq "NULL"} {
        lappend routed $net
    } else {
        dict set branched $name $pins
    }
}
close $handle

# Shapes of a net's wire: {layer xmin ymin xmax ymax} or {via NAME x y}
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
            lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    return $shapes
}

# The part of a segment that a branch can join: clear of the net's other
# shapes on its layer by the layer's spacing, so that the router sees no
# short or spacing fault between the branch's pin and the held wire
proc free_span {segment shapes} {
    lassign $segment layer x0 y0 x1 y1
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    set low [expr {$horizontal ? $x0 : $y0}]
    set high [expr {$horizontal ? $x1 : $y1}]
    set gap [expr {max([$layer getSpacing], 300)}]
    set blocked {}
    foreach shape $shapes {
        if {$shape eq $segment} continue
        set boxes {}
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - via vx vy
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                lappend boxes [list [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                    [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
            }
        } elseif {[lindex $shape 0] eq $layer} {
            lappend boxes [lrange $shape 1 4]
        }
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 + $gap <= $x0 || $bx0 - $gap >= $x1 || $by1 + $gap <= $y0 || $by0 - $gap >= $y1} continue
            lappend blocked [expr {($horizontal ? $bx0 : $by0) - $gap}] [expr {($horizontal ? $bx1 : $by1) + $gap}]
        }
    }
    set best {}
    set cursor $low
    foreach {from to} [lsort -integer -stride 2 -index 0 $blocked] {
        if {$best eq "" || $from - $cursor > [lindex $best 1] - [lindex $best 0]} { set best [list $cursor $from] }
        set cursor [expr {max($cursor, $to)}]
    }
    if {$best eq "" || $high - $cursor > [lindex $best 1] - [lindex $best 0]} { set best [list $cursor $high] }
    lassign $best from to
    if {$to - $from < 1000} { return {} }
    if {$horizontal} { return [list $from $y0 $to $y1] }
    return [list $x0 $from $x1 $to]
}

# Hold a net: its wire becomes special wiring of its own, but for one shape
# that a branch joins, and the net is marked special so that the router
# neither routes nor moves it
proc hold_net {net {skip {}}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
            if {$shape eq $skip} continue
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                lassign $shape layer x0 y0 x1 y1
                odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# Every wire above the routing layers stays as the start has it, so a net
# that loses a pin is routed again only where its wire keeps below them
foreach net $routed {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        set layer [expr {[lindex $shape 0] eq "via" ? [[lindex $shape 1] getTopLayer] : [lindex $shape 0]}]
        if {[$layer getName] ni [concat li1 $route_layers]} {
            error "metal: [$net getName] loses a pin and has wire on [$layer getName], which would change"
        }
    }
    odb::dbWire_destroy $wire
}

# A net that gains pins keeps its wire: the new pins move to a branch net,
# which is routed to the net's segment nearest to them, on a routing layer
set index 0
set joins {}
set segments [dict create]
dict for {name pins} $branched {
    set net [$block findNet $name]
    set branch [odb::dbNet_create $block metal_branch_$index]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "metal: $pin is not a new pin of $name" }
        $iterm disconnect
        $iterm connect $branch
        lassign [$iterm getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set shapes [wire_shapes [$net getWire]]
    set best {}
    set best_distance inf
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer eq "via" || [$layer getName] ni $route_layers} continue
        set span [free_span $shape $shapes]
        if {$span eq ""} continue
        lassign $span x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        if {$dx + $dy < $best_distance} {
            set best [list $shape $span]
            set best_distance [expr {$dx + $dy}]
        }
    }
    if {$best eq ""} { error "metal: $name has no free span of a segment on $route_layers" }
    # The pin is the free span; the router may run the branch along the
    # segment's track, and the splice drops such wire, which the segment
    # already covers
    lassign $best shape span
    set layer [lindex $shape 0]
    lassign $span x0 y0 x1 y1
    set join [odb::dbBTerm_create $branch metal_branch_${index}_join]
    $join setIoType INOUT
    set pin [odb::dbBPin_create $join]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    hold_net $net $shape
    lappend joins $name [list metal_branch_$index {*}[lrange $shape 1 4]]
    dict set segments $name $shape
    puts [format "metal: %s branches from %s at %s (%.1f %.1f)-(%.1f %.1f) um, %.1f um from its %d new pins" \
        metal_branch_$index $name [$layer getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$best_distance / double($dbu)}] [llength $pins]]
    lappend routed $branch
    dict set branched $name [list metal_branch_$index $pins]
    incr index
}

# Hold every other net
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $routed} continue
    hold_net $net
    incr held
}
puts "metal: [llength $routed] nets to route, $held held, at [expr {[clock seconds] - $started}] s"

# Route the changed nets and the branches on met1 to met3 alone, with no
# antenna cure, since a layer hop would change a held mask and a diode would
# add a cell
# The global router counts the held wires as blocking whole tracks, so it
# reports congestion where the detailed router still finds room; the guides
# are kept and the detailed router's markers decide.
set_routing_layers -signal [join [list [lindex $route_layers 0] [lindex $route_layers end]] -]
set_global_routing_layer_adjustment [lindex $route_layers 0]-[lindex $route_layers end] 0.0
global_route -allow_congestion -congestion_report_file $out/congestion_held.rpt
# The router sees the held wire of a net that gains pins cut where its
# branch's pin lies, and may count the cut ends as too small. Such a marker,
# on the held wire alone and within 0.5 um of the cut segment, is no fault
# once the segment is back; the checks of the spliced design judge it.
proc cut_marker {kind sources x0 y0 x1 y1} {
    if {$kind ne "Min Area"} { return 0 }
    set names [lsort -unique [lmap source $sources {string map {net: {} \\ {}} $source}]]
    set margin [expr {$::dbu / 2}]
    foreach {name join} $::joins {
        lassign $join branch jx0 jy0 jx1 jy1
        if {$names ne [list [string map {\\ {}} $name]]} continue
        if {$x0 >= $jx0 - $margin && $x1 <= $jx1 + $margin && $y0 >= $jy0 - $margin && $y1 <= $jy1 + $margin} { return 1 }
    }
    return 0
}

# Route until no marker is left, in up to three calls, each going on from
# the last one's wires
for {set call 1} {$call <= 3} {incr call} {
    layout_route_held -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers end] \
        -output_drc $out/drc_held.rpt
    set handle [open $out/drc_held.rpt]
    set text [read $handle]
    close $handle
    set found [regexp -all -line {^\s*violation type} $text]
    set entries [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    if {[llength $entries] != 7 * $found} {
        error "metal: $out/drc_held.rpt holds markers in a form that this script can't read"
    }
    set markers 0
    set joined 0
    foreach {- kind sources x0 y0 x1 y1} $entries {
        if {[cut_marker [string trim $kind] $sources [expr {$x0 * $dbu}] [expr {$y0 * $dbu}] [expr {$x1 * $dbu}] [expr {$y1 * $dbu}]]} {
            incr joined
        } else {
            incr markers
        }
    }
    puts "metal: call $call, $markers router markers and $joined at the cut ends of held wires, at [expr {[clock seconds] - $started}] s"
    if {$markers == 0} break
}
if {$markers} { error "metal: the router left $markers markers on the held layout ($out/drc_held.rpt)" }
if {[llength [$block getInsts]] != $instances} { error "metal: the router added or removed cells" }

# Report each routed net's wire by layer
set lines {}
foreach net $routed {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend lines [format "%-40s one pin left, no wire" [$net getName]]
        continue
    }
    if {$wire eq "NULL"} { error "metal: [$net getName] was not routed" }
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} continue
        lassign $shape layer x0 y0 x1 y1
        dict incr lengths [$layer getName] [expr {max($x1 - $x0, $y1 - $y0)}]
    }
    set parts [lmap {layer length} $lengths {format "%s %.1f" $layer [expr {$length / double($dbu)}]}]
    lappend lines [format "%-40s %s um" [$net getName] [join $parts ", "]]
}
set handle [open $out/routed_nets.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# Write the routed nets and the branch of each net that gains pins; the held
# wires are the edited design's, so their special copies are dropped first
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || $net in $routed} continue
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
write_def $out/routed.def
set handle [open $out/branches.txt w]
foreach {name join} $joins {
    lassign $join branch x0 y0 x1 y1
    puts $handle [list $name $branch [[lindex [dict get $segments $name] 0] getName] $x0 $y0 $x1 $y1]
}
close $handle
puts "metal: held routing done in [expr {[clock seconds] - $started}] s"
