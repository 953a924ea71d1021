# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_port] getNet]
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spares: no net on $clock_port or $scan_enable"
}

# Group centres on each box's long axis, evenly spaced
set centres {}
foreach {name count} $spare_grid {
    lassign $spare_box($name) x0 y0 x1 y1
    for {set index 0} {$index < $count} {incr index} {
        set step [expr {($index + 0.5) / $count}]
        if {$x1 - $x0 >= $y1 - $y0} {
            lappend centres $name [expr {$x0 + $step * ($x1 - $x0)}] [expr {($y0 + $y1) / 2.0}]
        } else {
            lappend centres $name [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $step * ($y1 - $y0)}]
        }
    }
}

# Extra groups at the centre of a unit's placed registers, one above and one
# below it
foreach {name pattern count} $spare_extras {
    set sum_x 0.0
    set sum_y 0.0
    set found 0
    foreach instance [$block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$instance getName]]]} continue
        set box [$instance getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr found
    }
    if {$found == 0} { error "spares: no instance matches $pattern" }
    set x [expr {$sum_x / $found}]
    set y [expr {$sum_y / $found}]
    puts [format "spares: %d cells of %s centred at %.1f %.1f um" $found $pattern $x $y]
    for {set index 0} {$index < $count} {incr index} {
        lappend centres $name $x [expr {$y + ($index % 2 ? 1 : -1) * $spare_extra_offset * (1 + $index / 2)}]
    }
}

# Rows, and the spans that taps and other fixed cells take in each
set rows {}
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth]]
    dict lappend rows_at [$box yMin] [list $row [$box xMin] [$box xMax]]
}
set row_height [[[lindex [lindex $rows 0] 0] getSite] getHeight]
set taken [dict create]
foreach instance [$block getInsts] {
    if {![$instance isFixed] || [[$instance getMaster] isBlock]} continue
    set box [$instance getBBox]
    for {set row_bottom [$box yMin]} {$row_bottom < [$box yMax]} {incr row_bottom $row_height} {
        if {![dict exists $rows_at $row_bottom]} continue
        foreach entry [dict get $rows_at $row_bottom] {
            lassign $entry row rx0 rx1
            if {[$box xMax] > $rx0 && [$box xMin] < $rx1} {
                dict lappend taken $row [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# Place a cell at the nearest free sites to a point, with a site kept free
# on each side where padding asks for it
proc place_spare {instance tx ty padding} {
    global rows taken dbu
    set master [$instance getMaster]
    set width [$master getWidth]
    set tx [expr {$tx * $dbu}]
    set ty [expr {$ty * $dbu}]
    set best ""
    set best_cost inf
    foreach entry $rows {
        lassign $entry row rx0 ry0 rx1 site
        set dy [expr {abs($ry0 + [$master getHeight] / 2.0 - $ty)}]
        if {$dy >= $best_cost} continue
        set need [expr {$width + 2 * $padding * $site}]
        set spans [lsort -integer -index 0 [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]]
        set start $rx0
        foreach span [concat $spans [list [list $rx1 $rx1]]] {
            lassign $span sx0 sx1
            if {$sx0 - $start >= $need} {
                set x [expr {min(max($tx - $need / 2.0, $start), $sx0 - $need)}]
                set x [expr {$rx0 + int(ceil(($x - $rx0) / double($site) - 1e-9)) * $site}]
                if {$x + $need > $sx0} { set x [expr {$x - $site}] }
                if {$x >= $start} {
                    set cost [expr {abs($x + $need / 2.0 - $tx) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $row $x $ry0 $need]
                    }
                }
            }
            set start [expr {max($start, $sx1)}]
        }
    }
    if {$best eq ""} { error "spares: no free sites for [$instance getName]" }
    lassign $best row x y need
    dict lappend taken $row [list $x [expr {$x + $need}]]
    set site [[$row getSite] getWidth]
    $instance setOrient [$row getOrient]
    $instance setLocation [expr {$x + $padding * $site}] $y
    $instance setPlacementStatus FIRM
    return $best_cost
}

# Create each group, tie its inputs low and place it around its centre
set group 0
set gates 0
set flops 0
set spare_area 0.0
set farthest 0.0
foreach {name x y} $centres {
    set prefix [format "%s%02d" $spare_prefix $group]
    set group_farthest 0.0
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm LO] connect $tie_net
    set high_net NULL
    set members [list $tie]
    foreach {cell count} $spare_cells {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
        if {$master eq "NULL"} { error "spares: no master sky130_fd_sc_hd__$cell" }
        if {$name in $spare_flop_free_boxes && [$master findMTerm CLK] ne "NULL"} continue
        for {set index 0} {$index < $count} {incr index} {
            set instance [odb::dbInst_create $block $master ${prefix}_${cell}_$index]
            foreach term [$instance getITerms] {
                if {![$term isInputSignal]} continue
                switch [[$term getMTerm] getName] {
                    CLK { $term connect $clock_net }
                    SCE { $term connect $enable_net }
                    SCD { }
                    DE {
                        if {$high_net eq "NULL"} {
                            set high_net [odb::dbNet_create $block ${prefix}_tie_hi]
                            [$tie findITerm HI] connect $high_net
                        }
                        $term connect $high_net
                    }
                    default { $term connect $tie_net }
                }
            }
            lappend members $instance
        }
    }
    set widest {}
    foreach instance $members {
        lappend widest [list [[$instance getMaster] getWidth] $instance]
    }
    foreach instance [lmap entry [lsort -integer -decreasing -index 0 $widest] {lindex $entry 1}] {
        set padding [expr {[[$instance getMaster] getName] eq $tie_cell ? 1 : 0}]
        set group_farthest [expr {max($group_farthest, [place_spare $instance $x $y $padding] / $dbu)}]
        set master [$instance getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$instance findITerm SCD] ne "NULL"} {
            incr flops
        } else {
            $instance setDoNotTouch 1
            incr gates
        }
    }
    $tie_net setDoNotTouch 1
    if {$high_net ne "NULL"} { $high_net setDoNotTouch 1 }
    puts [format "spares: %s in %s at %.1f %.1f um, farthest cell %.1f um from it" \
        $prefix $name $x $y $group_farthest]
    set farthest [expr {max($farthest, $group_farthest)}]
    incr group
}
puts [format "spares: %d groups, %d gates and ties kept, %d flops, %.0f um2; farthest cell %.1f um from its centre" \
    $group $gates $flops $spare_area $farthest]
