# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops and their centres
set flops {}
foreach instance [$block getInsts] {
    if {[$instance findITerm SCD] eq "NULL"} continue
    if {[$instance findITerm Q] eq "NULL"} {
        error "scan: [$instance getName] has no Q output to shift from"
    }
    set box [$instance getBBox]
    lappend flops [list $instance \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan: $count scan flops for $scan_chains chains"
}

# Path through the regions: up the strip, west along H2, down the west gap,
# east along H1; each entry is a region box, its long axis and its direction
lassign $region_box(strip) strip_x0 strip_y0 strip_x1
lassign $region_box(strip_north) - - - strip_y1
lassign $region_box(h1) h1_x0 h1_y0 h1_x1 h1_y1
lassign $channel_box(h2) h2_x0 h2_y0 h2_x1 h2_y1
set path [list \
    [list $strip_x0 $strip_y0 $strip_x1 $strip_y1] y 1 \
    [list $h2_x0 $h2_y0 $h2_x1 $h2_y1] x -1 \
    $region_box(west) y -1 \
    [list $h1_x0 $h1_y0 $h1_x1 $h1_y1] x 1]

# Give each flop to the path region nearest its centre
proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    expr {hypot($dx, $dy)}
}
set members [dict create]
foreach flop $flops {
    lassign $flop instance x y
    set best 0
    set best_distance inf
    set index 0
    foreach {box axis direction} $path {
        set distance [box_distance $box $x $y]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    dict lappend members $best $flop
}

# Order each region in bands across its long axis, alternating direction
set order {}
set index 0
foreach {box axis direction} $path {
    if {![dict exists $members $index]} { incr index; continue }
    lassign $box x0 y0 x1 y1
    set keyed {}
    foreach flop [dict get $members $index] {
        lassign $flop instance x y
        if {$axis eq "y"} {
            set band [expr {int(($x - $x0) / $scan_band)}]
            set along [expr {$direction * $y}]
        } else {
            set band [expr {int(($y - $y0) / $scan_band)}]
            set along [expr {$direction * $x}]
        }
        if {$band % 2} { set along [expr {-$along}] }
        lappend keyed [list $band $along $instance]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    incr index
}

# Net of a port, made if the port has none
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Net of a flop's output, made if the output is open
proc output_net {block instance} {
    set term [$instance findITerm Q]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$instance getName]_scan]
        $term connect $net
    }
    return $net
}

# Wire the chains
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]

    set previous [port_net $block "$scan_in_port\[$chain\]"]
    foreach instance $members {
        set term [$instance findITerm SCD]
        if {[$term getNet] ne "NULL"} { $term disconnect }
        $term connect $previous
        set previous [output_net $block $instance]
    }

    # Move scan_out off its constant onto the last flop
    set port [$block findBTerm "$scan_out_port\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
            set driver [[lindex [$old getITerms] 0] getInst]
            set outputs 0
            foreach term [$driver getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { incr outputs }
            }
            if {$outputs == 1} { odb::dbInst_destroy $driver }
            odb::dbNet_destroy $old
        }
    }
    $port connect $previous
    puts "scan: chain $chain from $scan_in_port\[$chain\] to $scan_out_port\[$chain\], $length flops"
}
