# Floorplan stage

source $::env(BLOCK_CONFIG)
source flow/libraries.tcl
source flow/report.tcl
source flow/checks.tcl
set out $::env(STAGE_OUT)

read_verilog $::env(STAGE_IN)
link_design $top
read_checked_sdc $::env(FLOW_SDC)
check_constraints
source flow/geometry.tcl

# Cut every row around the keep-out boxes, dropping pieces too short for a tap
proc cut_rows_around {boxes shortest} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach keep $boxes {
            lassign [lmap value $keep {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
            if {$ky1 <= $y0 || $ky0 >= $y1} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece px0 px1
                if {$kx1 <= $px0 || $kx0 >= $px1} { lappend cut $piece; continue }
                if {$kx0 > $px0} { lappend cut [list $px0 $kx0] }
                if {$kx1 < $px1} { lappend cut [list $kx1 $px1] }
            }
            set pieces $cut
        }
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orientation [$row getOrient]
        set origin [lindex [$row getOrigin] 0]
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece px0 px1
            set first [expr {$origin + (($px0 - $origin + $step - 1) / $step) * $step}]
            set sites [expr {($px1 - $first) / $step}]
            if {$sites * $step < $shortest * $dbu} continue
            odb::dbRow_create $block ${name}_$index $site $first $y0 $orientation HORIZONTAL $sites $step
            incr index
            incr count
        }
    }
    puts "floorplan: $count row pieces after cutting"
}

# Die and core by coordinates
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/make_tracks.tcl
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
    $die_x1 $die_y1 [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Place each line store macro in its slot
set block [ord::get_db_block]
set placed 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $macro_master} continue
    set name [$instance getName]
    if {![regexp {u_sram\[(\d+)\]} [string map {\\ {}} $name] -> index] || ![dict exists $macro_slots $index]} {
        error "floorplan: no slot for macro $name"
    }
    set slot [dict get $macro_slots $index]
    lassign $slot row column
    set orientation [dict get $macro_orientations $slot]
    place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] \
        -orientation $orientation -exact
    $instance setPlacementStatus FIRM
    puts "floorplan: $name in row $row $column, $orientation"
    incr placed
}
if {$placed != [dict size $macro_slots]} {
    error "floorplan: placed $placed macros, expected [dict size $macro_slots]"
}
check_macros

# Keep the gaps free of cells
foreach {name box} [array get blocked_box] {
    create_blockage -region $box
}

# Rebuild the rows around the macros and the blocked gaps
set keep_out {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set box [$instance getBBox]
    lappend keep_out [list \
        [expr {[$box xMin] / double($dbu) - $macro_halo_x}] [expr {[$box yMin] / double($dbu) - $macro_halo_y}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo_x}] [expr {[$box yMax] / double($dbu) + $macro_halo_y}]]
}
foreach {name box} [array get blocked_box] {
    lappend keep_out $box
}
cut_rows_around $keep_out $tap_distance

# Fence the units into their regions
set fence_names [lsort -unique [lmap {pattern name} $region_units {set name}]]
foreach name $fence_names {
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $region_box($name) {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group($name) [odb::dbGroup_create $region $name]
}
# Find the gates between each listed input and its first registers, which
# the name patterns cannot tell from the rest of their unit
set cone_region [dict create]
if {[info exists region_input_cones]} {
    foreach {region patterns} $region_input_cones {
        set nets [lmap port [get_ports $patterns] {[$block findBTerm [get_full_name $port]] getNet}]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach term [$net getITerms] {
                    set instance [$term getInst]
                    if {![$term isInputSignal] || [[$instance getMaster] isSequential]} continue
                    if {[dict exists $cone_region [$instance getName]]} continue
                    dict set cone_region [$instance getName] $region
                    foreach output [$instance getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
            set nets $next
        }
    }
    puts "floorplan: [dict size $cone_region] gates of the listed inputs go with their port registers"
}

set fenced [dict create]
set followers [dict create]
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} continue
    if {[dict exists $cone_region [$instance getName]]} {
        set region [dict get $cone_region [$instance getName]]
        $group($region) addInst $instance
        dict incr fenced $region
        continue
    }
    set name [string map {\\ {}} [$instance getName]]
    if {[info exists region_follow_units]} {
        set follows 0
        foreach {pattern regions} $region_follow_units {
            if {[string match $pattern $name]} {
                dict set followers $instance $regions
                set follows 1
                break
            }
        }
        if {$follows} continue
    }
    foreach {pattern region} $region_units {
        if {[string match $pattern $name]} {
            $group($region) addInst $instance
            dict incr fenced $region
            break
        }
    }
}

# Gates that synthesis left at a unit's own level, with no register or
# sub-unit in their names, go where most of the fenced cells that they share
# nets with are, among the regions listed for them. Each pass fences the
# gates next to fenced cells, all at once, so that the order of the
# instances does not matter; nets of more than region_follow_fanout pins
# (clock, reset, enables) are not counted.
if {[dict size $followers]} {
    set remaining [dict keys $followers]
    for {set pass 0} {$pass < 100 && [llength $remaining]} {incr pass} {
        set decided {}
        set next {}
        foreach instance $remaining {
            set allowed [dict get $followers $instance]
            set votes [dict create]
            foreach term [$instance getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set terms [$net getITerms]
                if {[llength $terms] > $region_follow_fanout} continue
                foreach other $terms {
                    set neighbour [[$other getInst] getGroup]
                    if {$neighbour eq "NULL"} continue
                    set region [$neighbour getName]
                    if {$region in $allowed} { dict incr votes $region }
                }
            }
            if {[dict size $votes] == 0} {
                lappend next $instance
                continue
            }
            set best [lindex $allowed 0]
            set most -1
            foreach region $allowed {
                if {[dict exists $votes $region] && [dict get $votes $region] > $most} {
                    set best $region
                    set most [dict get $votes $region]
                }
            }
            lappend decided $instance $best
        }
        if {![llength $decided]} break
        foreach {instance region} $decided {
            $group($region) addInst $instance
            dict incr fenced $region
        }
        set remaining $next
    }
    foreach instance $remaining {
        set region [lindex [dict get $followers $instance] 0]
        $group($region) addInst $instance
        dict incr fenced $region
    }
    puts "floorplan: [dict size $followers] gates fenced with their neighbours' regions in $pass passes,\
        [llength $remaining] with no fenced neighbour"
}
dict for {region count} $fenced {
    puts "floorplan: $count instances fenced into $region"
}

# Fence the gates that synthesis took out of a unit to the top, which have
# no unit in their names, with the one region whose cells they connect to.
# Left free, they sit between regions and stretch their nets across the die.
if {[info exists region_follow_top] && $region_follow_top} {
    set followed 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set changed 0
        foreach instance [$block getInsts] {
            if {[$instance getGroup] ne "NULL" || [[$instance getMaster] isBlock]} continue
            if {[string first . [$instance getName]] >= 0} continue
            set regions {}
            foreach term [$instance getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set neighbour [[$other getInst] getGroup]
                    if {$neighbour ne "NULL"} { lappend regions [$neighbour getName] }
                }
            }
            set regions [lsort -unique $regions]
            if {[llength $regions] == 1} {
                $group([lindex $regions 0]) addInst $instance
                incr followed
                incr changed
            }
        }
        if {$changed == 0} break
    }
    puts "floorplan: $followed top-level gates fenced with the one region they connect to"
}

# Give each pin that the settings list a tie cell of its own, kept from the
# repairs, which would merge it with the others
if {[info exists own_tie_pins]} {
    set tie_master [[ord::get_db] findMaster $tie_cell]
    set index 0
    foreach pin $own_tie_pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "floorplan: no pin $pin for a tie cell" }
        set output ""
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $tie_cell} {
                set output [[$other getMTerm] getName]
            }
        }
        if {$output eq ""} { error "floorplan: $pin is not tied" }
        set tie [odb::dbInst_create $block $tie_master own_tie_$index]
        set net [odb::dbNet_create $block own_tie_${index}_out]
        $term disconnect
        $term connect $net
        [$tie findITerm $output] connect $net
        $tie setDoNotTouch 1
        incr index
    }
    puts "floorplan: $index pins tied by cells of their own"
}

# Pins on their edges, or where a pin plan puts each of them
if {[info exists pin_plan]} {
    source $pin_plan
    set tech [[ord::get_db] getTech]
    foreach {name layer x0 y0 x1 y1} $pin_plan_boxes {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} { error "floorplan: the pin plan names $name, which is no port" }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        $pin setPlacementStatus PLACED
    }
    puts "floorplan: [expr {[llength $pin_plan_boxes] / 6}] pins laid by $pin_plan"
} else {
    lassign $region_box(h1) - h1_y0 - h1_y1
    lassign $region_box(strip_north) - north_y0 - north_y1
    set_io_pin_constraint -pin_names [get_ports $pins_west] -region "left:$h1_y0-$h1_y1"
    set_io_pin_constraint -pin_names [get_ports $pins_east] -region "right:$north_y0-$north_y1"
    set_io_pin_constraint -pin_names [get_ports $pins_south] -region "bottom:$strip_x0-$core_x1"
    lassign $blocked_box(middle_gap) - middle_y0 - middle_y1
    set_io_pin_constraint -pin_names [get_ports $pins_clock] -region "right:$middle_y0-$middle_y1"
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# Cells, flops and area by unit
report_units $out/units.rpt

# Record the macros' observation taps before any repair buffers their nets
if {[info exists macro_observation] && $macro_observation} {
    source flow/macro_nets.tcl
    puts "floorplan: [record_observation_taps] observation taps recorded at the macros' inputs"
}

write_db $out/$top.odb
write_def $out/$top.def
