# Stepping A1: credit overflow flags

# Spares nearest a point, among the free ones of a kind
proc nearest_free {cell x y {skip {}}} {
    set best ""
    set best_distance inf
    foreach inst [free_spares $cell] {
        set group [join [lrange [split [$inst getName] _] 0 1] _]
        if {$group in $skip} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx / double($::dbu) - $x) + abs($sy / double($::dbu) - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "metal: no free spare $cell" }
    return [$best getName]
}

proc registers_centre {pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x / double($::dbu)}]
        set sum_y [expr {$sum_y + $y / double($::dbu)}]
        incr count
    }
    if {$count == 0} { error "metal: no register matches $pattern" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Each lane's flag takes an enable spare flop near its credit counter, and
# the gates of that flop's group. Lane 1 takes the free flop nearest its
# counter. Lane 0 takes group 41, one of the two groups placed at the
# counters, since the router left markers among the counter's own wires
# around group 28, the nearest one.
set group(0) spare_41
set group(1) [join [lrange [split [nearest_free sedfxtp_1 {*}[registers_centre "u_framer.credits\\\[1\\\]*"]] _] 0 1] _]
set groups [list $group(0) $group(1)]
foreach lane {0 1} {
    if {[lsearch -exact [lmap inst [free_spares sedfxtp_1] {$inst getName}] $group($lane)_sedfxtp_1_0] < 0} {
        error "metal: $group($lane) has no free enable flop"
    }
    puts "metal: lane $lane flag in $group($lane)"
}

# Flags held while the slice is out of reset and CLEAR_COUNTERS is low,
# from a free NOR gate of another group midway between the lanes' groups
lassign [[$block findInst $group(0)_sedfxtp_1_0] getLocation] x0 y0
lassign [[$block findInst $group(1)_sedfxtp_1_0] getLocation] x1 y1
set x [expr {($x0 + $x1) / 2.0 / $dbu}]
set y [expr {($y0 + $y1) / 2.0 / $dbu}]
set keep_gate [nearest_free nor2_2 $x $y $groups]
set keep_group [join [lrange [split $keep_gate _] 0 1] _]
lassign [[$block findInst $keep_gate] getLocation] kx ky
set reset_low [copy_near reset_n false [expr {$kx / double($dbu)}] [expr {$ky / double($dbu)}]]
spare_drive $keep_gate Y a1_flags_kept
spare_connect $keep_gate A $reset_low

# The clear register lies about 420 um from the keep gate and already drives
# its counters, so a free spare buffer beside it takes the clear there and
# drives the long wire. A diode of the keep gate's group joins that wire at
# the gate, where its met3 would break the side-area ratio.
set clear [register_net u_regs.clear_counters Q]
lassign [[register_inst u_regs.clear_counters] getLocation] cx cy
set clear_buffer [nearest_free buf_4 [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $groups]
spare_drive $clear_buffer X a1_clear_far
spare_connect $clear_buffer A $clear
spare_connect $keep_gate B a1_clear_far
spare_diode ${keep_group}_diode_2_0 a1_clear_far

# Per lane: load the flag with 1 when a credit meets a count of 8 and no
# send, and with 0 while the flags are not kept. The pairing trial builds
# lane 1 alone.
if {![info exists a1_lanes]} { set a1_lanes {0 1} }
foreach lane $a1_lanes {
    set g $group($lane)
    set count {}
    foreach bit {0 1 2 3} {
        lappend count [register_net "u_framer.credits\[$lane\]\[$bit\]" Q]
    }
    set credit [register_net "u_framer.credit_port\[$lane\]" Q]
    set sending [register_net "u_framer.lane_valid\[$lane\]" D]

    # Counter bits 2 and 1 low
    spare_drive ${g}_nor2_2_0 Y a1_lane${lane}_count_low
    spare_connect ${g}_nor2_2_0 A [lindex $count 2]
    spare_connect ${g}_nor2_2_0 B [lindex $count 1]

    # Counter bit 0 low and no send
    spare_drive ${g}_nor2_2_1 Y a1_lane${lane}_idle
    spare_connect ${g}_nor2_2_1 A [lindex $count 0]
    spare_connect ${g}_nor2_2_1 B $sending

    # Credit at counter bit 3, inverted
    spare_drive ${g}_nand2_2_0 Y a1_lane${lane}_credit_top_n
    spare_connect ${g}_nand2_2_0 A [lindex $count 3]
    spare_connect ${g}_nand2_2_0 B $credit

    # Rest of the count of 8 and no send, inverted
    spare_drive ${g}_nand2_2_1 Y a1_lane${lane}_rest_n
    spare_connect ${g}_nand2_2_1 A a1_lane${lane}_count_low
    spare_connect ${g}_nand2_2_1 B a1_lane${lane}_idle

    # Flag load enable
    spare_drive ${g}_o21ai_2_0 Y a1_lane${lane}_flag_load
    spare_connect ${g}_o21ai_2_0 A1 a1_lane${lane}_credit_top_n
    spare_connect ${g}_o21ai_2_0 A2 a1_lane${lane}_rest_n
    spare_connect ${g}_o21ai_2_0 B1 a1_flags_kept

    # Flag flop, and the status snapshot bit that takes it. The flop's
    # output is its scan chain's link, and the snapshot bit lies 300 to
    # 450 um away, so the group's buffer drives that wire.
    spare_connect ${g}_sedfxtp_1_0 D a1_flags_kept
    spare_connect ${g}_sedfxtp_1_0 DE a1_lane${lane}_flag_load
    set flag [[[[$block findInst ${g}_sedfxtp_1_0] findITerm Q] getNet] getName]
    spare_drive ${g}_buf_4_0 X a1_lane${lane}_flag
    spare_connect ${g}_buf_4_0 A $flag
    pin_move [[register_inst "u_framer.snapshot\[3\]\[$lane\]"] getName] D a1_lane${lane}_flag
}
