# Libraries at three corners

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef

# Setup is signed off at the slow corner and hold at the fast one. The line
# store macro has a typical view only, which stands in at every corner.
set corners [dict create]
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    dict set corners $corner $cell_library/lib/sky130_fd_sc_hd__$corner.lib
}
define_corners {*}[dict keys $corners]
dict for {corner library} $corners {
    read_liberty -corner $corner $library
    read_liberty -corner $corner $macro_lib
}

set_thread_count $::env(THREADS)

# Write setup and hold WNS and TNS at each corner to OUT/NAME_corners.rpt and the log
proc report_corners {name} {
    set lines {}
    foreach corner [dict keys $::corners] {
        lappend lines [format "%s: %-13s setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %9.3f ns" \
            $name $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    set handle [open $::out/${name}_corners.rpt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
}
