# Clock insertion delay and skew

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set layout [setting CLOCK_DEF build/cmpr/cts/cmpr.def]
set parasitics [setting CLOCK_SPEF ""]
set sdc [setting CLOCK_SDC constraints/cmpr_func.sdc]
set clock_name [setting CLOCK_NAME clk]
set limit_mode [setting CLOCK_LIMITS specification]
set report [setting CLOCK_REPORT build/ownchecks/skew/insertion.rpt]
set corner [setting CLOCK_CORNER ss_100C_1v60]
set port_reference [setting CLOCK_PORT_REFERENCE ""]
set port_window [setting CLOCK_PORT_WINDOW 0.3]
if {$limit_mode ni {specification below}} {
    puts "clock: CLOCK_LIMITS must be specification or below, not $limit_mode"
    exit 2
}
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
    puts "clock: CLOCK_CORNER must be ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95, not $corner"
    exit 2
}
if {$port_reference ne "" && ![string is double -strict $port_reference]} {
    puts "clock: CLOCK_PORT_REFERENCE must be a mean arrival in ns, not $port_reference"
    exit 2
}
if {![string is double -strict $port_window] || $port_window < 0} {
    puts "clock: CLOCK_PORT_WINDOW must be a width in ns, not $port_window"
    exit 2
}
if {![file exists $layout]} {
    puts "clock: FAIL, no layout at $layout"
    exit 1
}

# Views of the corner, where the kit keeps them. The line store macro has a
# typical view only, which stands in at every corner.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set macro_views $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macro [expr {[info exists ::env(CLOCK_MACRO)] ? $::env(CLOCK_MACRO) : "sky130_sram_2kbyte_1rw1r_32x512_8"}]
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $macro_views/lef/$macro.lef
set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $cell_library
read_liberty $macro_views/lib/${macro}_TT_1p8V_25C.lib
puts "clock: corner $corner, cells from [file tail $cell_library], line store macro from its TT view"

puts "clock: reading $layout"
read_def $layout
read_sdc $sdc
if {$parasitics ne ""} {
    puts "clock: reading $parasitics"
    if {[string first $corner [file tail $parasitics]] < 0} {
        puts "clock: note, $parasitics does not name corner $corner"
    }
    read_spef $parasitics
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "clock: wires estimated from placement"
}
set_propagated_clock [all_clocks]

# Register clock pins and the macros' clk0 pins
set clock [lindex [get_clocks -quiet $clock_name] 0]
if {$clock eq ""} {
    puts "clock: FAIL, no clock named $clock_name"
    exit 1
}

# Note a clock port that drives the registers directly
set block [ord::get_db_block]
foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
    set direct [llength [[$port getNet] getITerms]]
    if {$direct > 64} {
        puts "clock: note, [get_full_name $source] drives $direct pins directly, so the layout has no clock tree yet"
    }
}

set sinks [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    set master [get_property $instance ref_name]
    if {[string match sky130_sram_* $master]} {
        if {[get_property $pin lib_pin_name] ne "clk0"} continue
    }
    if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict set sinks [get_full_name $instance] [list $pin [get_property $pin arrival_max_rise]]
}
set count [dict size $sinks]
puts "clock: $count clock pins reached by $clock_name, [llength $unclocked] register clock pins without it"

# Port registers: the first registers of the inputs, the last of the lanes
set port_registers [dict create]
foreach {side ports} [list input [get_ports {smp_* credit* rst_n}] output [get_ports lane*]] {
    if {$side eq "input"} {
        set ends [find_timing_paths -from $ports -group_path_count 100000 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $ports -group_path_count 100000 -endpoint_path_count 1]
    }
    foreach end $ends {
        set pin [get_property $end [expr {$side eq "input" ? "endpoint" : "startpoint"}]]
        set name [get_full_name [$pin instance]]
        if {[dict exists $sinks $name]} {
            dict set port_registers $name $side
        }
    }
}

# Arrivals, latest first
set rows {}
foreach {name entry} $sinks {
    lassign $entry pin arrival
    lappend rows [list $arrival [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "# arrival_ns pin (rising edge, late, from port $clock_name)"
foreach row $rows {
    puts $handle [format "%8.3f %s" {*}$row]
}
close $handle

# Figures
set errors {}
if {$count == 0} {
    lappend errors "no register or macro clock pin is reached by $clock_name"
}
if {[llength $unclocked]} {
    lappend errors "[llength $unclocked] register clock pins without $clock_name, such as [lindex $unclocked 0]"
}
if {[dict size $port_registers] == 0} {
    lappend errors "no port register found"
}
if {$count > 0} {
    lassign [lindex $rows 0] latest latest_pin
    lassign [lindex $rows end] earliest earliest_pin
    set skew [expr {$latest - $earliest}]
    set total 0.0
    foreach row $rows { set total [expr {$total + [lindex $row 0]}] }
    set mean [expr {$total / $count}]
    set port_total 0.0
    dict for {name side} $port_registers {
        set port_total [expr {$port_total + [lindex [dict get $sinks $name] 1]}]
    }
    set port_count [dict size $port_registers]
    set inputs [llength [lsearch -all [dict values $port_registers] input]]
    set port_mean [expr {$port_count ? $port_total / $port_count : 0.0}]

    # The specification's limits, or just below the measured figures to see the check fail
    if {$limit_mode eq "specification"} {
        set max_insertion 3.5
        set max_skew 0.6
    } else {
        set max_insertion [expr {$latest - 0.001}]
        set max_skew [expr {$skew - 0.001}]
        puts "clock: limits set 1 ps below the measured figures"
    }

    # The insertion and skew limits are specified at the slow corner, so
    # elsewhere the figures are reported and left unjudged.
    set judged [expr {$corner eq "ss_100C_1v60" || $limit_mode eq "below"}]
    if {!$judged} {
        puts [format "clock: insertion limit %.3f ns and skew limit %.3f ns apply at ss_100C_1v60, not judged at %s" \
            $max_insertion $max_skew $corner]
    }

    puts [format "clock: insertion max %.3f ns at %s" $latest $latest_pin]
    puts [format "clock: insertion min %.3f ns at %s" $earliest $earliest_pin]
    puts [format "clock: skew %.3f ns, mean arrival %.3f ns over %d pins" $skew $mean $count]
    puts [format "clock: port registers %d (%d input, %d output), mean arrival %.3f ns" \
        $port_count $inputs [expr {$port_count - $inputs}] $port_mean]
    puts "clock: every pin's arrival in $report"
    if {$judged && $latest > $max_insertion} {
        lappend errors [format "insertion delay %.3f ns is above %.3f ns" $latest $max_insertion]
    }
    if {$judged && $skew > $max_skew} {
        lappend errors [format "skew %.3f ns is above %.3f ns" $skew $max_skew]
    }

    # Compare the port registers' mean arrival with the reference layout's
    if {$port_count > 0} {
        puts [format "clock: port mean %s %.3f" $corner $port_mean]
    }
    if {$port_count > 0 && $port_reference ne ""} {
        # Round to the picosecond of the logged figures to avoid a verdict that
        # the printed numbers do not show
        set difference [expr {round(([format %.3f $port_mean] - $port_reference) * 1000) / 1000.0}]
        puts [format "clock: port mean arrival %.3f ns against reference %.3f ns, difference %+.3f ns, window %.3f ns" \
            $port_mean $port_reference $difference $port_window]
        if {abs($difference) > $port_window} {
            lappend errors [format "port mean arrival %.3f ns is %+.3f ns from the reference %.3f ns, outside the %.3f ns window" \
                $port_mean $difference $port_reference $port_window]
        }
    }
}

foreach error $errors {
    puts "clock: ERROR $error"
}
if {[llength $errors]} {
    puts "clock: FAIL"
    exit 1
}
puts "clock: PASS"
