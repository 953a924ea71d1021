# Stage reports

# Write the timing and size figures of a stage to OUT/NAME_*.rpt and the log
proc report_stage {name} {
    set out $::out
    report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
        -digits 3 > $out/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -digits 3 > $out/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${name}_limits.rpt
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns [worst_slack -min]
    set line [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, standard cells %.0f um2" \
        $name $setup_wns $setup_tns $hold_wns [standard_cell_area]]
    puts $line
    set handle [open $out/${name}_summary.rpt w]
    puts $handle $line
    close $handle
}

# Write the cells, flops and area of each unit to FILE, the top level's cells
# as "top"; taps and macros are counted apart
proc report_units {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set units [dict create]
    set taps 0
    set macros 0
    set macro_area 0.0
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            continue
        }
        set name [string map {\\ {}} [$instance getName]]
        set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
        if {![dict exists $units $unit]} {
            dict set units $unit {cells 0 flops 0 area 0.0}
        }
        set figures [dict get $units $unit]
        dict incr figures cells
        dict incr figures flops [expr {[$master isSequential] && ![string match *clkp* [$master getName]]}]
        dict set figures area [expr {[dict get $figures area] + $area}]
        dict set units $unit $figures
    }
    set handle [open $file w]
    puts $handle [format "%-14s %8s %8s %12s" unit cells flops area_um2]
    set total_cells 0
    set total_flops 0
    set total_area 0.0
    foreach unit [lsort [dict keys $units]] {
        set figures [dict get $units $unit]
        puts $handle [format "%-14s %8d %8d %12.1f" $unit [dict get $figures cells] \
            [dict get $figures flops] [dict get $figures area]]
        incr total_cells [dict get $figures cells]
        incr total_flops [dict get $figures flops]
        set total_area [expr {$total_area + [dict get $figures area]}]
    }
    puts $handle [format "%-14s %8d %8d %12.1f" total $total_cells $total_flops $total_area]
    puts $handle [format "%-14s %8d %8s %12.1f" macros $macros - $macro_area]
    puts $handle [format "%-14s %8d" taps $taps]
    close $handle
    puts [format "units: %d standard cells, %d flops, %.0f um2 of standard cells" $total_cells $total_flops $total_area]
}

# Area of the standard cells in um2, taps left out
proc standard_cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    return $area
}

# Write the router's final congestion table and overflow from its log to FILE
proc report_congestion {log file} {
    set start [string first "Final congestion report" $log]
    if {$start < 0} { error "congestion: the router printed no congestion table" }
    set table [lrange [split [string range $log $start end] \n] 0 10]
    set total [lsearch -inline -regexp $table {^Total}]
    if {![regexp {(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $total -> horizontal vertical overflow]} {
        error "congestion: no total in the congestion table"
    }
    set handle [open $file w]
    puts $handle [join $table \n]
    puts $handle "overflow $overflow"
    close $handle
    puts "congestion: overflow on $overflow gcell edges"
}

# Write the worst setup slack of each port interface to OUT/NAME_ports.rpt and the log
proc report_ports {name} {
    set interfaces {
        sample_bus {-from {smp_valid smp_data[*]}}
        credits {-from {credit0 credit1}}
        lanes {-to {lane0_* lane1_*}}
    }
    set lines {}
    foreach {interface selection} $interfaces {
        lassign $selection direction ports
        set paths [find_timing_paths $direction [get_ports $ports] -path_delay max -group_path_count 1]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        lappend lines [format "%s: %s worst setup slack %s ns" $name $interface $slack]
    }
    set handle [open $::out/${name}_ports.rpt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
}
