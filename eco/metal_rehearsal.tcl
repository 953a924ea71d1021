# Metal-only rehearsal

source flow/geometry.tcl

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# Find the long nets that a spare buffer can split: one cell driver, two
# loads or more, no port, macro, clock cell, clock or scan enable pin, or
# held cell, and slack at the driver to pay for the buffer
set min_length 400.0
set min_setup 1.0
set min_hold 0.1
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
    if {$length < $min_length} continue
    set driver NULL
    set loads {}
    set usable 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch] || [string match *clk* [$master getName]]
                || [[$iterm getMTerm] getName] in {CLK GATE SCE}} {
            set usable 0
            break
        }
        if {[$iterm isOutputSignal]} {
            if {$driver ne "NULL"} { set usable 0 }
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {!$usable || $driver eq "NULL" || [llength $loads] < 2} continue
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[get_property $pin slack_max] < $min_setup || [get_property $pin slack_min] < $min_hold} continue
    lappend candidates [list $net $length $driver $loads]
}
puts "metal: [llength $candidates] nets of $min_length um or more can take a buffer"

# Put a free spare buffer of each region into its longest candidate net,
# driving the loads within reach of it, where the driver is far away
set reach 80.0
set span 250.0
set used_nets {}
set far_nets {}
set buffers [free_spares buf_4]
foreach region {h1 h2 strip strip_north} {
    set best {}
    set best_length 0.0
    foreach buffer $buffers {
        lassign [centre $buffer] bx by
        if {![inside $bx $by $region_box($region)]} continue
        foreach candidate $candidates {
            lassign $candidate net length driver loads
            if {$length <= $best_length || [$net getName] in $used_nets} continue
            lassign [centre [$driver getInst]] x y
            if {abs($x - $bx) + abs($y - $by) < $span} continue
            set near {}
            foreach iterm $loads {
                lassign [centre [$iterm getInst]] x y
                if {abs($x - $bx) + abs($y - $by) <= $reach} {
                    lappend near [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                }
            }
            if {[llength $near] == 0} continue
            set best [list $buffer $net $near]
            set best_length $length
        }
    }
    if {$best eq ""} { error "metal: no long net passes a free buffer in $region" }
    lassign $best buffer net near
    puts [format "metal: %s, %s on %s (%.0f um, %d pins), %d loads within %.0f um" $region \
        [$buffer getName] [$net getName] $best_length [llength [$net getITerms]] [llength $near] $reach]
    spare_insert [$buffer getName] [$net getName] $near metal_${region}_far
    lappend used_nets [$net getName] metal_${region}_far
    lappend far_nets $region metal_${region}_far $buffer
}

# Put a spare diode of the same group on H1's new far net, whether or not
# the router reports an antenna there, so that a diode added in metal is
# routed and signed off
lassign [lrange $far_nets 0 2] - diode_net buffer
set group [string range [$buffer getName] 0 [string length ${spare_prefix}NN]]
set diode ""
foreach spare [free_spares diode_2] {
    if {[string match ${group}* [$spare getName]]} { set diode $spare; break }
}
if {$diode eq ""} { error "metal: no free spare diode in [string trimright $group _]" }
puts "metal: diode [$diode getName] on $diode_net"
spare_diode [$diode getName] $diode_net

# Put a free spare delay cell before the data pin of a nearby register whose
# path from another register keeps 2 ns of setup slack at ss, enough for the
# cell's 1 ns and its wire
set min_slack 2.0
set radius 40.0
set flops {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    if {[$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    lappend flops $inst [centre $inst]
}
set best {}
set best_distance $radius
foreach delay [free_spares dlygate4sd3_1] {
    lassign [centre $delay] cx cy
    foreach {flop place} $flops {
        lassign $place x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance >= $best_distance} continue
        set net [[$flop findITerm D] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [$net getName] in $used_nets} continue
        set pin [get_pins [$flop getName]/D]
        set path [lindex [find_timing_paths -to $pin -path_delay max -scenes ss_100C_1v60 -group_path_count 1] 0]
        if {$path eq "" || [get_property $path slack] < $min_slack} continue
        set launch [get_full_name [get_property $path startpoint]]
        set source [$block findInst [string range $launch 0 [expr {[string last / $launch] - 1}]]]
        if {$source eq "NULL" || ![[$source getMaster] isSequential]} continue
        set best [list $delay $flop $net [get_property $path slack] $launch]
        set best_distance $distance
    }
}
if {$best eq ""} { error "metal: no register path with $min_slack ns of setup slack near a free delay cell" }
lassign $best delay flop net slack launch
puts [format "metal: delay cell %s before %s/D (%.3f ns of setup slack at ss from %s), %.1f um away" \
    [$delay getName] [$flop getName] $slack $launch $best_distance]
spare_insert [$delay getName] [$net getName] [list [list [$flop getName] D]] metal_delayed
