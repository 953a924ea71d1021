# Hand-off timing at one corner

source $::env(BLOCK_CONFIG)
source flow/checks.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set run $::env(STAGE_OUT)/run
set tag $::env(HANDOFF_TAG)
set started [clock seconds]

# Load this corner alone. With several corners in one session, the fast
# corner's timing model takes the slow corner's delays.
read_liberty $cell_library/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $macro_lib
read_db $::env(STAGE_IN)

# Read the parasitics ahead of the constraints, as the sign-off does, since
# the port budgets count from the extracted clock arrival
read_spef [file dirname $::env(STAGE_IN)]/$top.$corner.spef
set ::clock_tree_built 1
read_checked_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Record the slack that these constraints give
set lines [list \
    [format "setup WNS %.4f ns TNS %.4f ns" [worst_slack -max] [total_negative_slack -max]] \
    [format "hold WNS %.4f ns TNS %.4f ns" [worst_slack -min] [total_negative_slack -min]]]
foreach {interface direction ports} {
    sample_bus -from {smp_valid smp_data[*]}
    credits -from {credit0 credit1}
    lanes -to {lane0_* lane1_*}
} {
    foreach delay {max min} {
        set paths [find_timing_paths $direction [get_ports $ports] -path_delay $delay -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
        lappend lines "$interface $delay slack $slack ns"
    }
}

# Count the port paths into or out of a line store macro, whose delays rest
# on its typical view at every corner
set macros [get_cells -filter "ref_name == $macro_master"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set into [llength [find_timing_paths -from [all_inputs] -to $macro_inputs -path_delay max -group_path_count 100]]
set out_of [llength [find_timing_paths -from $macros -to [all_outputs] -path_delay max -group_path_count 100]]
lappend lines "port paths into macros $into, out of macros $out_of"

# Write the record
set handle [open $run/${tag}_slack.rpt w]
puts $handle [join $lines \n]
close $handle
puts "handoff: $tag at $corner\n[join $lines \n]"

# Write the views that this session was started for
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
    write_sdc $::env(HANDOFF_SDC_OUT)
    puts "handoff: constraints written to $::env(HANDOFF_SDC_OUT)"
}
if {[info exists ::env(HANDOFF_MODEL_OUT)]} {
    write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_MODEL_OUT)
    puts "handoff: timing model written to $::env(HANDOFF_MODEL_OUT)"
}
puts "handoff: $tag done in [expr {[clock seconds] - $started}] s"
