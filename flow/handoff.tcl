# Hand-off abstract and checks

source $::env(BLOCK_CONFIG)
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set run $out/run
set final [file dirname $::env(STAGE_IN)]
set corner_names {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set started [clock seconds]

# Routing layers from the lowest to the highest signal layer
proc signal_layer_names {tech} {
    lassign [split $::signal_layers -] low high
    set low [[$tech findLayer $low] getRoutingLevel]
    set high [[$tech findLayer $high] getRoutingLevel]
    set names {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
            lappend names [$layer getName]
        }
    }
    return $names
}

# Pieces of rectangle {x0 y0 x1 y1} that lie outside rectangle cut
proc subtract_rect {rect cut} {
    lassign $rect x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        return [list $rect]
    }
    set pieces {}
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    set low [expr {max($y0, $cy0)}]
    set high [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
    return $pieces
}

# Read a whole file
# Shapes of a net's routes on any layer that overlap a window, as
# {layer x0 y0 x1 y1} in database units, via pads included
proc net_shapes_in {net window} {
    lassign $window wx0 wy0 wx1 wy1
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set found {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set pieces {}
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} continue
            set origin [$via getBBox]
            set dx [expr {[$shape xMin] - [$origin xMin]}]
            set dy [expr {[$shape yMin] - [$origin yMin]}]
            foreach box [$via getBoxes] {
                lappend pieces [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
        } else {
            lappend pieces [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach piece $pieces {
            lassign $piece layer x0 y0 x1 y1
            if {$x1 <= $wx0 || $x0 >= $wx1 || $y1 <= $wy0 || $y0 >= $wy1} continue
            lappend found [list [$layer getName] [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] \
                [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
        }
    }
    return $found
}

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# Copy an SDC into an open file, with the files that it sources from
# constraints/ put in place and every set_driving_cell line left out; returns
# the number left out
proc copy_without_drivers {file handle} {
    set dropped 0
    foreach line [split [read_text $file] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            puts $handle "# $inner"
            incr dropped [copy_without_drivers $inner $handle]
        } elseif {[regexp {^\s*set_driving_cell\M} $line]} {
            if {[string index [string trimright $line] end] eq "\\"} {
                error "handoff: $file continues a set_driving_cell line, which this copy can't drop"
            }
            incr dropped
        } else {
            puts $handle $line
        }
    }
    return $dropped
}

if {$::env(HANDOFF_STEP) eq "views"} {
    read_db $::env(STAGE_IN)
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]

    # Write the abstract, whose obstructions are trimmed below
    write_abstract_lef $run/abstract.lef
    set lines [split [read_text $run/abstract.lef] \n]
    if {![regexp {DATABASE MICRONS (\d+)} [join $lines \n] -> lef_units] || $lef_units != $dbu} {
        error "handoff: $run/abstract.lef is not in $dbu units per micron"
    }
    set begin [lsearch -regexp $lines {^\s*OBS\s*$}]
    set end [lsearch -start $begin -regexp $lines {^\s*END\s*$}]
    if {$begin < 0 || $end < 0} {
        error "handoff: $run/abstract.lef has no obstruction section"
    }

    # Read the obstructions by layer
    set obstructions [dict create]
    foreach line [lrange $lines $begin+1 $end-1] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            dict lappend obstructions $layer
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            dict lappend obstructions $layer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        } else {
            error "handoff: can't read obstruction line '$line'"
        }
    }

    # Keep obstructions on the signal layers only. Those on the wells and li1
    # are left out, and so is the one over met5, so that the top's straps can
    # cross the block's and join them.
    set kept [signal_layer_names $tech]
    dict for {layer rects} $obstructions {
        if {$layer ni $kept} {
            puts "handoff: [llength $rects] obstructions on $layer left out"
            dict unset obstructions $layer
        }
    }

    # Clear the obstructions from each signal pin by the layer's spacing. The
    # writer covers the pin's own wire up to the pin, and a top route that ends
    # on the pin can then break the spacing to that cover. Within the spacing
    # of a pin the block holds no metal of another net, so the cut exposes none.
    set cuts 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                set name [$layer getName]
                if {![dict exists $obstructions $name]} continue
                set space [$layer getSpacing]
                set cut [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                    [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
                set rects {}
                foreach rect [dict get $obstructions $name] {
                    lappend rects {*}[subtract_rect $rect $cut]
                }
                dict set obstructions $name $rects
                incr cuts
            }
        }
    }
    puts "handoff: obstructions cleared around $cuts pin shapes"

    # Describe the metal near each pin exactly. The writer's obstructions
    # cover whole areas, and a top route that drops a via into a pin met them
    # on the layers below and above it. Within a micron of each pin, the
    # obstructions become the routes of the other nets and the grid, and the
    # pin's port takes in the routes of its own net.
    set window_margin [expr {round(1.0 * $dbu)}]
    set die_box [$block getDieArea]
    set windows {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend windows [$term getName] [$term getNet] [list \
                    [expr {max([$box xMin] - $window_margin, [$die_box xMin])}] \
                    [expr {max([$box yMin] - $window_margin, [$die_box yMin])}] \
                    [expr {min([$box xMax] + $window_margin, [$die_box xMax])}] \
                    [expr {min([$box yMax] + $window_margin, [$die_box yMax])}]]
            }
        }
    }
    # Gather the routes within a few microns of the die's edges once
    set band [expr {round(3.0 * $dbu)}]
    set whole [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
    set edge_metal {}
    foreach net [$block getNets] {
        set pieces {}
        if {[$net getSigType] in {POWER GROUND}} {
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia]} continue
                    lappend pieces [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        } else {
            set pieces [net_shapes_in $net $whole]
        }
        foreach piece $pieces {
            lassign $piece name x0 y0 x1 y1
            if {$x0 < [$die_box xMin] + $band || $x1 > [$die_box xMax] - $band
                || $y0 < [$die_box yMin] + $band || $y1 > [$die_box yMax] - $band} {
                lappend edge_metal $net $piece
            }
        }
    }

    # A route of a pin's net inside any window belongs to that pin's port
    set net_pins [dict create]
    foreach {pin_name pin_net window} $windows {
        dict set net_pins $pin_net $pin_name
    }

    set extra_ports [dict create]
    set kept_metal [dict create]
    foreach {pin_name pin_net window} $windows {
        foreach layer [dict keys $obstructions] {
            set rects {}
            foreach rect [dict get $obstructions $layer] {
                lappend rects {*}[subtract_rect $rect $window]
            }
            dict set obstructions $layer $rects
        }
        lassign $window wx0 wy0 wx1 wy1
        foreach {net piece} $edge_metal {
            lassign $piece name x0 y0 x1 y1
            if {$x1 <= $wx0 || $x0 >= $wx1 || $y1 <= $wy0 || $y0 >= $wy1} continue
            set clipped [list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
            if {[dict exists $net_pins $net]} {
                dict lappend extra_ports [dict get $net_pins $net] [list $name {*}$clipped]
            } else {
                dict lappend kept_metal $name $clipped
            }
        }
    }

    # Clear the covers outside the windows from the ports' new shapes by each
    # layer's spacing; where a route leaves a window, the cover beyond it is
    # that same route
    dict for {pin_name pieces} $extra_ports {
        foreach piece $pieces {
            lassign $piece name x0 y0 x1 y1
            if {![dict exists $obstructions $name]} continue
            set space [[$tech findLayer $name] getSpacing]
            set cut [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
            set rects {}
            foreach rect [dict get $obstructions $name] {
                lappend rects {*}[subtract_rect $rect $cut]
            }
            dict set obstructions $name $rects
        }
    }
    dict for {name rects} $kept_metal {
        if {[dict exists $obstructions $name]} {
            dict set obstructions $name [concat [dict get $obstructions $name] $rects]
        }
    }
    puts "handoff: metal near [expr {[llength $windows] / 3}] pin shapes described exactly,\
        [dict size $extra_ports] pins given their own routes, [llength [concat {*}[dict values $kept_metal]]] shapes of other nets kept"

    # Add those shapes to the ports of the pins
    set pin_name ""
    set in_port 0
    set with_ports {}
    foreach line [lrange $lines 0 $begin-1] {
        if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin_name]} {
            set in_port 0
        } elseif {[regexp {^\s*PORT\s*$} $line]} {
            set in_port 1
        } elseif {$in_port && [regexp {^\s*END\s*$} $line]} {
            set in_port 0
            if {[dict exists $extra_ports $pin_name]} {
                foreach piece [dict get $extra_ports $pin_name] {
                    lassign $piece name x0 y0 x1 y1
                    lappend with_ports "      LAYER $name ;"
                    lappend with_ports "        RECT  [join [lmap value [list $x0 $y0 $x1 $y1] { format %.3f [expr {$value / double($dbu)}] }]] ;"
                }
                dict unset extra_ports $pin_name
            }
        }
        lappend with_ports $line
    }
    if {[dict size $extra_ports]} {
        error "handoff: no port found in $run/abstract.lef for [dict keys $extra_ports]"
    }
    set lines [concat $with_ports [lrange $lines $begin end]]
    set end [expr {$end + [llength $with_ports] - $begin}]
    set begin [llength $with_ports]

    # Write the abstract with the new obstructions
    set obstruction_lines {}
    dict for {layer rects} $obstructions {
        lappend obstruction_lines "    LAYER $layer ;"
        foreach rect $rects {
            lappend obstruction_lines "     RECT [join [lmap value $rect { format %.3f [expr {$value / double($dbu)}] }]] ;"
        }
        puts "handoff: [llength $rects] obstructions on $layer"
    }
    set handle [open $out/$top.lef w]
    puts -nonewline $handle [join [concat [lrange $lines 0 $begin] $obstruction_lines [lrange $lines $end end]] \n]
    close $handle
    puts "handoff: abstract written to $out/$top.lef"

    # Record the grid's straps on the top layer, which the abstract must show
    # as supply pins exactly
    set die [$block getDieArea]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $top_strap_layer} continue
                lappend straps "[$net getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]"
            }
        }
    }
    set handle [open $run/straps.txt w]
    puts $handle [join [lsort $straps] \n]
    close $handle
    puts "handoff: [llength $straps] straps on $top_strap_layer recorded"

    # Copy the func constraints for the timing models without their driving
    # cells, which would be counted into each arc of a model
    set copy $run/${top}_func_models.sdc
    set handle [open $copy w]
    set dropped [copy_without_drivers $::env(FLOW_SDC) $handle]
    close $handle
    if {[regexp -line {^[^#]*set_driving_cell} [read_text $copy]]} {
        error "handoff: $copy still names set_driving_cell"
    }
    puts "handoff: $dropped set_driving_cell lines left out of $copy"
    puts "handoff: views done in [expr {[clock seconds] - $started}] s"
} else {
    set faults {}

    # Read the timing models back, each at its own corner
    define_corners {*}$corner_names
    foreach corner $corner_names {
        read_liberty -corner $corner $out/${top}_$corner.lib
        if {[llength [get_lib_cells -quiet ${top}_$corner/$top]] != 1} {
            lappend faults "$out/${top}_$corner.lib holds no cell $top in library ${top}_$corner"
        }
    }

    # Read the abstract back with the kit's technology and cells only
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $out/$top.lef
    set db [ord::get_db]
    set tech [$db getTech]
    set master [$db findMaster $top]
    if {$master eq "NULL"} {
        error "handoff: $out/$top.lef holds no macro $top"
    }
    set dbu [$tech getDbUnitsPerMicron]
    puts "handoff: $out/$top.lef read back, [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"

    # Compare the abstract's size with the final die
    set def [open $final/$top.def]
    set die ""
    while {[gets $def line] >= 0} {
        regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
        if {[regexp {^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
            set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
            break
        }
    }
    close $def
    if {$die eq ""} {
        error "handoff: $final/$top.def gives no die area"
    }
    set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    puts [format "handoff: abstract %.3f x %.3f um, die %.3f x %.3f um" {*}$size {*}$die]
    foreach have $size want $die {
        if {abs($have - $want) > 0.5 / $dbu} {
            lappend faults [format "abstract size %.3f x %.3f um differs from the die, %.3f x %.3f um" {*}$size {*}$die]
            break
        }
    }

    # Allow obstructions on the signal layers only, and none within the
    # layer's spacing of a signal pin
    set kept [signal_layer_names $tech]
    set layers [dict create]
    foreach box [$master getObstructions] {
        dict incr layers [[$box getTechLayer] getName]
    }
    puts "handoff: obstructions by layer: $layers"
    dict for {layer count} $layers {
        if {$layer ni $kept} {
            lappend faults "$count obstructions on $layer, outside $kept"
        }
    }
    set signal_pins {}
    set crowded 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        lappend signal_pins [$term getName]
        foreach pin [$term getMPins] {
            foreach shape [$pin getGeometry] {
                set layer [$shape getTechLayer]
                set space [$layer getSpacing]
                foreach box [$master getObstructions] {
                    if {[$box getTechLayer] ne $layer} continue
                    if {[$box xMin] < [$shape xMax] + $space && [$shape xMin] - $space < [$box xMax]
                        && [$box yMin] < [$shape yMax] + $space && [$shape yMin] - $space < [$box yMax]} {
                        incr crowded
                        if {$crowded <= 5} {
                            lappend faults "an obstruction on [$layer getName] lies within [expr {$space / double($dbu)}] um of pin [$term getName]"
                        }
                    }
                }
            }
        }
    }
    puts "handoff: [llength $signal_pins] signal pins, $crowded obstructions too near them"

    # Compare the supply pins with the grid's straps on the top layer
    set shapes {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne $top_strap_layer} {
                    lappend faults "supply pin [$term getName] has a shape on $layer"
                    continue
                }
                lappend shapes "[$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    set straps [split [string trim [read_text $run/straps.txt]] \n]
    puts "handoff: [llength $shapes] supply pin shapes on $top_strap_layer, [llength $straps] straps in the layout"
    if {[lsort $shapes] ne $straps} {
        lappend faults "the supply pins on $top_strap_layer differ from the grid's straps"
    }

    # Compare each model's ports with the abstract's signal pins
    foreach corner $corner_names {
        set ports [lmap port [get_lib_pins -quiet ${top}_$corner/$top/*] { get_name $port }]
        if {[lsort $ports] ne [lsort $signal_pins]} {
            lappend faults "the ports of ${top}_$corner.lib differ from the abstract's signal pins"
        }
    }

    # Write a top that joins every signal pin to a port of its own
    set directions [dict create]
    set bits [dict create]
    foreach name $signal_pins {
        set direction [expr {[[$master findMTerm $name] getIoType] eq "OUTPUT" ? "output" : "input"}]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            set name $bus
            dict lappend bits $name $bit
        }
        dict set directions $name $direction
    }
    set handle [open $run/pin_access_top.v w]
    puts $handle "module pin_access_top ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $bits $name]} {
            set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
        }
        puts $handle "  $direction $range$name;"
    }
    puts $handle "  $top u_block ([join [lmap name [dict keys $directions] { string cat . $name ( $name ) }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $run/pin_access_top.v
    link_design pin_access_top

    # Place the block 92 um and 68 um from the die's corner, whole numbers of
    # the site and of each signal layer's pitch across its tracks, so that the
    # block's pins stay on the top's tracks
    set margin_x 92.0
    set margin_y 68.0
    set width [expr {[lindex $size 0] + 2 * $margin_x}]
    set height [expr {[lindex $size 1] + 2 * $margin_y}]
    initialize_floorplan -die_area [list 0 0 $width $height] \
        -core_area [list 10 10 [expr {$width - 10}] [expr {$height - 10}]] -site $site
    source $platform/make_tracks.tcl
    set instance [[ord::get_db_block] findInst u_block]
    $instance setOrigin [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
    $instance setPlacementStatus FIRM

    # Count the block's pins that the top joins
    set joined 0
    foreach term [$instance getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} { incr joined }
    }
    if {$joined != [llength $signal_pins]} {
        lappend faults "the routing test joins $joined of the block's [llength $signal_pins] signal pins"
    }

    # Route the top and count the router's markers
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
    set_routing_layers -signal $signal_layers
    global_route
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $run/pin_access_drc.rpt -verbose 0
    set text [read_text $run/pin_access_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} $text]
    if {$markers == 0 && [string trim $text] ne ""} {
        error "handoff: $run/pin_access_drc.rpt holds markers in a form that this script can't count"
    }
    puts "handoff: $joined block pins joined to ports of a test top and routed with $markers router markers"
    if {$markers} {
        lappend faults "routes to the block's pins leave $markers router markers ($run/pin_access_drc.rpt)"
    }

    # Read each model's clock-to-lane arcs at their tables' first entry
    set arcs [dict create]
    foreach corner $corner_names {
        set pin ""
        set type ""
        set related ""
        set table ""
        foreach line [split [read_text $out/${top}_$corner.lib] \n] {
            if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
            if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
                set type ""
                set related ""
            }
            regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
            regexp {^\s*related_pin\s*:\s*"?(\w+)"?} $line -> related
            if {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table]} continue
            if {$table ne "" && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
                if {[string match lane* $pin] && $type eq "rising_edge" && $related eq "clk"} {
                    dict lappend arcs [list $corner $pin $table] $value
                }
                set table ""
            }
        }
    }
    set lane_pins [lsearch -all -inline $signal_pins lane*]
    if {![llength $lane_pins]} {
        lappend faults "the abstract has no lane pins"
    }
    foreach corner $corner_names {
        set late {}
        foreach pin $lane_pins {
            foreach table {cell_rise cell_fall} {
                if {![dict exists $arcs [list $corner $pin $table]]} {
                    lappend faults "${top}_$corner.lib has no $table arc from clk to $pin"
                    continue
                }
                lappend late [tcl::mathfunc::max {*}[dict get $arcs [list $corner $pin $table]]]
            }
        }
        if {[llength $late]} {
            puts [format "handoff: %s clk to lanes %.3f to %.3f ns over %d tables" $corner \
                [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [llength $late]]
        }
    }

    # Compare the arcs between corners, slow above typical above fast, both
    # the early and the late ones
    set out_of_order 0
    set compared 0
    foreach {slower faster} [list {*}[lrange $corner_names 0 1] {*}[lrange $corner_names 1 2]] {
        foreach pin $lane_pins {
            foreach table {cell_rise cell_fall} {
                set slow_key [list $slower $pin $table]
                set fast_key [list $faster $pin $table]
                if {![dict exists $arcs $slow_key] || ![dict exists $arcs $fast_key]} continue
                foreach side {max min} {
                    set slow [tcl::mathfunc::$side {*}[dict get $arcs $slow_key]]
                    set fast [tcl::mathfunc::$side {*}[dict get $arcs $fast_key]]
                    incr compared
                    if {$slow <= $fast} {
                        incr out_of_order
                        if {$out_of_order <= 5} {
                            lappend faults "clk to $pin $table: $slower gives $slow ns, no more than $faster's $fast ns"
                        }
                    }
                }
            }
        }
    }
    puts "handoff: $out_of_order of $compared clock-to-lane comparisons out of corner order"

    if {[llength $faults]} {
        error "handoff: [llength $faults] faults in the hand-off views:\n[join $faults \n]"
    }
    puts "handoff: checks passed in [expr {[clock seconds] - $started}] s"
}
