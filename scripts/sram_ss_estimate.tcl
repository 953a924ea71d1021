# Line store paths at the slow corner

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "sram: FAIL, $message"
    exit 1
}

set layout [setting SRAM_LAYOUT build/cmpr/final/cmpr.def]
set slow_spef [setting SRAM_SLOW_SPEF build/cmpr/final/cmpr.ss_100C_1v60.spef]
set typical_spef [setting SRAM_TYPICAL_SPEF build/cmpr/final/cmpr.tt_025C_1v80.spef]
set kit [setting SRAM_KIT build/cmpr/kit]
set sdc [setting SRAM_SDC constraints/cmpr_func.sdc]
set out [setting SRAM_OUT build/sram_estimate]

set macro [setting SRAM_MACRO sky130_sram_2kbyte_1rw1r_32x512_8]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cell_libraries/sky130_fd_sc_hd__ss_100C_1v60.lib
set typical_lib $cell_libraries/sky130_fd_sc_hd__tt_025C_1v80.lib

# Check the inputs
foreach file [list $layout $slow_spef $typical_spef $sdc $kit/$macro.lef $kit/$macro.lib $slow_lib $typical_lib] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}
file mkdir $out

# Library ratio

# Return the cell_rise and cell_fall tables of the named cells in FILE as
# {cell {"related_pin edge" {slews loads values} ...}}, in the file's order
proc delay_tables {file cells} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set found {}
    foreach cell $cells {
        set start [string first "\n    cell (\"sky130_fd_sc_hd__$cell\")" $text]
        if {$start < 0} {
            error "sky130_fd_sc_hd__$cell is not in $file"
        }
        set end [string first "\n    cell (" $text [expr {$start + 1}]]
        set body [string range $text $start [expr {$end < 0 ? [string length $text] : $end}]]
        set tables {}
        foreach group [lrange [split [string map [list "timing () \{" \x01] $body] \x01] 1 end] {
            if {![regexp {related_pin : "([^"]+)"} $group -> related]} continue
            set pattern {cell_(rise|fall) \("[^"]+"\) \{\s*index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);\s*values\(([^;]+)\);}
            foreach {- edge slews loads values} [regexp -all -inline $pattern $group] {
                set rows [lmap row [regexp -all -inline {"[^"]+"} $values] { numbers [string trim $row \"] }]
                lappend tables "$related $edge" [list [numbers $slews] [numbers $loads] $rows]
            }
        }
        if {![llength $tables]} {
            error "sky130_fd_sc_hd__$cell has no delay table in $file"
        }
        dict set found $cell $tables
    }
    return $found
}

proc numbers {text} {
    lmap word [split $text ,] { expr {double([string trim $word])} }
}

# Interpolate a table between its nearest points, as the timer does
proc table_value {table slew load} {
    lassign $table slews loads rows
    lassign [bracket $slews $slew] i u
    lassign [bracket $loads $load] j v
    set a [lindex $rows $i $j]
    set b [lindex $rows $i [expr {$j + 1}]]
    set c [lindex $rows [expr {$i + 1}] $j]
    set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
    expr {(1 - $u) * (1 - $v) * $a + (1 - $u) * $v * $b + $u * (1 - $v) * $c + $u * $v * $d}
}

proc bracket {axis x} {
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last && [lindex $axis [expr {$i + 1}]] < $x} {incr i} {}
    set low [lindex $axis $i]
    set high [lindex $axis [expr {$i + 1}]]
    list $i [expr {($x - $low) / ($high - $low)}]
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $sorted $middle]
    }
    expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}
}

# Compare ss with tt delay of each arc at the same input slew and load, over
# buffers, inverters, the design's common gates and the flops' clock-to-output
set sample_cells {
    inv_1 inv_2 inv_4 clkinv_2 buf_1 buf_2 buf_4 buf_6 buf_8 buf_12 clkbuf_4 clkbuf_16
    nand2_1 nand3_1 nor2_1 a21oi_1 o21ai_0 a22o_1 a22oi_1 a222oi_1 o22ai_1 xor2_1 xnor2_1 mux2_1 fa_1
    dfxtp_1 sdfxtp_1 sdfxtp_2 sedfxtp_1 sedfxtp_2
}
set sample_slews {0.05 0.2 0.5}
set sample_loads {0.002 0.01 0.03}
puts "sram: reading delay tables of [llength $sample_cells] cells at ss and tt"
if {[catch {
    set slow_tables [delay_tables $slow_lib $sample_cells]
    set typical_tables [delay_tables $typical_lib $sample_cells]
} message]} {
    fail "library ratio: $message"
}
set library_ratios {}
set cell_medians {}
foreach cell $sample_cells {
    set slow [dict get $slow_tables $cell]
    set typical [dict get $typical_tables $cell]
    if {[llength $slow] != [llength $typical]} {
        fail "library ratio: $cell has [expr {[llength $slow] / 2}] tables at ss and [expr {[llength $typical] / 2}] at tt"
    }
    set ratios {}
    foreach {key slow_table} $slow {key_typical typical_table} $typical {
        if {$key ne $key_typical} {
            fail "library ratio: $cell lists $key at ss where tt lists $key_typical"
        }
        foreach slew $sample_slews {
            foreach load $sample_loads {
                lappend ratios [expr {[table_value $slow_table $slew $load] / [table_value $typical_table $slew $load]}]
            }
        }
    }
    lappend library_ratios {*}$ratios
    lappend cell_medians $cell [median $ratios] [tcl::mathfunc::max {*}$ratios]
}
set library_median [median $library_ratios]
set library_max [tcl::mathfunc::max {*}$library_ratios]
set library_min [tcl::mathfunc::min {*}$library_ratios]
puts [format "sram: library ratio ss/tt over %d samples: median %.3f, min %.3f, max %.3f" \
    [llength $library_ratios] $library_median $library_min $library_max]

# Read the layout with ss and tt libraries
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/$macro.lef
define_corners ss tt
read_liberty -corner ss $slow_lib
read_liberty -corner ss $kit/$macro.lib
read_liberty -corner tt $typical_lib
read_liberty -corner tt $kit/$macro.lib

puts "sram: reading $layout"
if {[catch {
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        read_def $layout
    }
} message]} {
    fail "can't read $layout: $message"
}

# Read the constraints after the tree, as the final stage does
set ::clock_tree_built 1
puts "sram: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
    fail "can't read $sdc: $message"
}
set_propagated_clock [all_clocks]

# Return the name map at the head of a SPEF file
proc spef_names {file} {
    set handle [open $file]
    set names {}
    while {[gets $handle line] >= 0 && ![string match {\*PORTS*} $line] && ![string match {\*D_NET*} $line]} {
        if {[string match {\*[0-9]*} $line]} {
            lappend names $line
        }
    }
    close $handle
    return $names
}

# Compare the two extractions' net names. The timer's annotation report
# covers one corner only, so a typical SPEF from another layout would pass
# unseen.
if {[spef_names $slow_spef] ne [spef_names $typical_spef]} {
    fail "$slow_spef and $typical_spef do not name the same nets"
}

# Read each corner's extraction
puts "sram: reading $slow_spef and $typical_spef"
foreach {corner file} [list ss $slow_spef tt $typical_spef] {
    if {[catch {read_spef -corner $corner $file} message]} {
        fail "can't read $file: $message"
    }
}

# Require parasitics on every driver with a load. Unloaded outputs (spare
# macro ports, carry-outs) and tie cells have no extracted wire, so they are
# left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> unannotated names partial]} {
    fail "no parasitic annotation report"
}
set missing {}
foreach name [split [string trim $names] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin] || [string match *conb* [get_property [$pin instance] ref_name]]} continue
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing [get_full_name $pin]
    }
}
puts "sram: $unannotated drivers without parasitics, [llength $missing] of them loaded, $partial partly annotated"
if {[llength $missing] || $partial} {
    fail "[llength $missing] loaded drivers without parasitics and $partial partly annotated"
}

# Find the macros and their port 0 pins
set macros [get_cells * -quiet -filter "ref_name == $macro"]
if {![llength $macros]} {
    fail "no instance of $macro in $layout"
}
puts "sram: [llength $macros] instances of $macro"
set macro_cells [get_lib_cells */$macro]

proc macro_pins {pattern} {
    get_pins -quiet -of_objects $::macros -filter "lib_pin_name =~ $pattern"
}
set read_from [macro_pins clk0]
set write_groups [list din0 [macro_pins din0*] addr0 [macro_pins addr0*] wmask0 [macro_pins wmask0*] \
    csb0 [macro_pins csb0] web0 [macro_pins web0]]

# Design ratio

# Return the ss and tt delay in ns of the slowest arc between two pins with
# the given transitions, or nothing where none matches
proc arc_pair {from to from_edge to_edge role} {
    set slow_index [expr {2 * [lsearch -exact [sta::scenes] ss] + 1}]
    set typical_index [expr {2 * [lsearch -exact [sta::scenes] tt] + 1}]
    set pair {}
    foreach edge [get_timing_edges -from $from -to $to] {
        if {$role ne "" && [$edge role] ne $role} continue
        foreach arc [$edge timing_arcs] {
            if {$from_edge ne "" && [$arc from_edge_name] ne $from_edge} continue
            if {[$arc to_edge_name] ne $to_edge} continue
            set delays [$edge arc_delays $arc]
            set slow [expr {[lindex $delays $slow_index] * 1e9}]
            if {![llength $pair] || $slow > [lindex $pair 0]} {
                set pair [list $slow [expr {[lindex $delays $typical_index] * 1e9}]]
            }
        }
    }
    return $pair
}

proc point_edge {point} {
    expr {[string index [lindex [$point tag] 2] 0] eq "^" ? "rise" : "fall"}
}

# Return {key {cell ss tt derated}} for each standard-cell stage on the
# paths: the launching flop's clock-to-output and every gate after it
proc path_stages {path_ends} {
    set stages {}
    foreach path_end $path_ends {
        set previous {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set edge [point_edge $point]
            set arrival [get_property $point arrival]
            set instance [$pin instance]
            set cell [get_property $instance ref_name]
            set pair {}
            set derated ""
            if {$cell ne $::macro && [get_property $pin direction] eq "output"} {
                if {[llength $previous] && [[lindex $previous 0] instance] eq $instance} {
                    set pair [arc_pair [lindex $previous 0] $pin [lindex $previous 1] $edge ""]
                    set derated [expr {$arrival - [lindex $previous 2]}]
                } elseif {![llength $previous]} {
                    set clock_pin [get_pins -quiet -of_objects $instance -filter "lib_pin_name == CLK"]
                    if {[llength $clock_pin]} {
                        set pair [arc_pair $clock_pin $pin rise $edge "Reg Clk to Q"]
                    }
                }
            }
            if {[llength $pair]} {
                dict set stages "[get_full_name $pin] $edge" [list $cell {*}$pair $derated]
            }
            set previous [list $pin $edge $arrival]
        }
    }
    return $stages
}

puts "sram: measuring the standard-cell stages of the macro paths at ss and tt"
set write_pins {}
foreach {group pins} $write_groups {
    lappend write_pins {*}$pins
}

# Take the stages of each search before the next one, which frees its paths
set read_ends [find_timing_paths -scene ss -path_delay max -from $read_from -group_path_count 50 -endpoint_path_count 1]
if {![llength $read_ends]} {
    fail "no timed path from the macros' clk0 pins"
}
set stages [path_stages $read_ends]
set write_ends [find_timing_paths -scene ss -path_delay max -to $write_pins -group_path_count 50 -endpoint_path_count 1]
if {![llength $write_ends]} {
    fail "no timed path to the macros' port 0 inputs"
}
set stages [dict merge $stages [path_stages $write_ends]]
if {![dict size $stages]} {
    fail "no standard-cell stage found on the macro paths"
}

# Compare each stage's path delay with its ss arc delay. They must differ by
# the SDC's 5% derate, or the arc delays were taken from the wrong corner.
set design_ratios {}
set design_cells {}
dict for {key stage} $stages {
    lassign $stage cell slow typical derated
    lappend design_ratios [expr {$slow / $typical}]
    dict lappend design_cells $cell [expr {$slow / $typical}]
    if {$derated ne "" && $slow > 0.01 && abs($derated / $slow - 1.05) > 0.005} {
        fail [format "stage %s: path delay %.4f ns against ss arc delay %.4f ns, not the 5%% derate" $key $derated $slow]
    }
}
set design_median [median $design_ratios]
set design_max [tcl::mathfunc::max {*}$design_ratios]
set design_min [tcl::mathfunc::min {*}$design_ratios]
puts [format "sram: design ratio ss/tt over %d stages: median %.3f, min %.3f, max %.3f" \
    [dict size $stages] $design_median $design_min $design_max]
if {$design_min < 1.0} {
    fail [format "a stage is faster at ss than at tt (ratio %.3f), so the two extractions do not match" $design_min]
}

# Take the larger median, rounded up to 0.01, as the macro's late derate, and
# the larger maximum as a bound. The design figure also holds the max RC
# extraction against the nominal one, so it errs on the slow side.
set derate [expr {ceil(100 * max($library_median, $design_median)) / 100.0}]
set bound [expr {ceil(100 * max($library_max, $design_max)) / 100.0}]
set derate_source [expr {$library_median >= $design_median ? "library" : "design"}]
puts [format "sram: macro late derate %.2f from the %s median, bound %.2f" $derate $derate_source $bound]

# Slack by case

# Time each case at ss. A case sets the macro's late cell delay derate and
# the late derate of its setup checks. The SDC's 5% on everything else and
# the macro's early 0.90 stay as they are.
set flow_derate 1.10
set cases [list \
    flow [list $flow_derate 1.0 [format "flow, delay x%.2f" $flow_derate]] \
    estimate [list $derate 1.0 [format "delay x%.2f" $derate]] \
    checks [list $derate $derate [format "delay and setup x%.2f" $derate]] \
    bound [list $bound $bound [format "delay and setup x%.2f" $bound]]]

proc apply_case {delay check} {
    set_timing_derate -late -cell_delay $delay $::macro_cells
    set_timing_derate -late -cell_check $check $::macro_cells
}

# Return {slack startpoint endpoint} of the worst path, or nothing
proc worst {side args} {
    set ends [find_timing_paths -scene ss -path_delay $side -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set path_end [lindex $ends 0]
    list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]
}

set groups [list read [list -from $read_from]]
foreach {group pins} $write_groups {
    if {[llength $pins]} {
        lappend groups $group [list -to $pins]
    } else {
        lappend groups $group {}
    }
}
set results {}
dict for {case setting} $cases {
    apply_case {*}[lrange $setting 0 1]
    foreach {group selection} $groups {
        set entry {}
        if {[llength $selection]} {
            set entry [worst max {*}$selection]
        }
        dict set results $case $group $entry
    }
}

# Check that the derate reached the macros timed at ss: from the flow's
# derate to the estimate, the worst read path must lose exactly the change
# times the macro's own arc delay
apply_case $derate 1.0
set path_end [lindex [find_timing_paths -scene ss -path_delay max -from $read_from -group_path_count 1] 0]
set first [lindex [get_property $path_end points] 0]
set dout [get_property $first pin]
set endpoint [get_property $path_end endpoint]
set estimate_slack [get_property $path_end slack]
set clock_pin [get_pins -of_objects [$dout instance] -filter "lib_pin_name == clk0"]
set pair [arc_pair $clock_pin $dout "" [point_edge $first] ""]
if {![llength $pair]} {
    fail "no clk0 to dout0 arc at [get_full_name $dout]"
}
apply_case $flow_derate 1.0
set flow_slack [lindex [worst max -from $read_from -to $endpoint] 0]
set expected [expr {($derate - $flow_derate) * [lindex $pair 0]}]
set seen [expr {$flow_slack - $estimate_slack}]
if {abs($seen - $expected) > 0.001} {
    fail [format "the read slack moved %.4f ns where the derate should move it %.4f ns" $seen $expected]
}
puts [format "sram: clk0 to dout0 %.3f ns at ss before derating; x%.2f in place of x%.2f costs the read path %.3f ns" \
    [lindex $pair 0] $derate $flow_derate $seen]

# Time hold at ss with the estimate. The fast corner's hold is the flow's and
# is not timed here.
apply_case $derate 1.0
set holds {}
foreach {group selection} $groups {
    set entry {}
    if {[llength $selection]} {
        set entry [worst min {*}$selection]
    }
    dict set holds $group $entry
}

# Clock limits of the macro

# Read the clk0 pulse width and period limits from the macro's Liberty view.
# They are typical figures like its arcs, so they are derated below.
set handle [open $kit/$macro.lib]
set text [read $handle]
close $handle
if {![regexp -indices {\n\s*pin\s*\(\s*"?clk0"?\s*\)\s*\{} $text opening]} {
    fail "no clk0 pin in $kit/$macro.lib"
}
set depth 0
foreach brace [regexp -all -inline -indices -start [lindex $opening 1] {[{}]} $text] {
    set at [lindex $brace 0]
    incr depth [expr {[string index $text $at] eq "\{" ? 1 : -1}]
    if {!$depth} break
}
set clock_body [string range $text [lindex $opening 1] $at]
set clock_limits {}
foreach group [lrange [split [regsub -all {\mtiming\s*\(\s*\)\s*\{} $clock_body \x01] \x01] 1 end] {
    if {![regexp {timing_type\s*:\s*"?(\w+)"?} $group -> type]} continue
    foreach edge {rise fall} {
        set pattern [string map [list EDGE $edge] {EDGE_constraint\s*\([^)]*\)\s*\{[^\}]*values\s*\(([^)]*)\)}]
        if {[regexp $pattern $group -> values]} {
            set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values]
            if {[llength $numbers]} {
                dict set clock_limits $type $edge [tcl::mathfunc::max {*}$numbers]
            }
        }
    }
}
foreach {type edge label} {min_pulse_width rise "pulse width high" min_pulse_width fall "pulse width low" \
    minimum_period rise "minimum period" minimum_period fall "minimum period"} {
    if {![dict exists $clock_limits $type $edge]} {
        fail "no $label ($type ${edge}_constraint) on clk0 in $kit/$macro.lib"
    }
}
set limit_high [dict get $clock_limits min_pulse_width rise]
set limit_low [dict get $clock_limits min_pulse_width fall]
set limit_period [expr {max([dict get $clock_limits minimum_period rise], [dict get $clock_limits minimum_period fall])}]
puts [format "sram: clk0 limits of %s at tt: pulse width high %.3f ns, low %.3f ns, period %.3f ns" \
    $macro $limit_high $limit_low $limit_period]

# Clock at the macro pins

# Measure the high and low time of each clock at every clk0 pin from its
# rise and fall arrivals at ss. Both edges take the same cells, so early is
# compared with early and late with late, and the smaller difference is kept.
# That leaves out the reconvergence pessimism, as the timer's own check does.
puts "sram: measuring clk0 rise and fall arrivals at ss on [llength $read_from] macros"
set clock_pins {}
set clock_periods {}
foreach pin $read_from {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -scene ss -digits 6 $pin]
    set arrivals {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} [string trim $line] -> clock mark rise_early rise_late fall_early fall_late]} continue
        if {$mark eq "^"} {
            dict set arrivals $clock rise [list $rise_early $rise_late]
        } else {
            dict set arrivals $clock fall [list $fall_early $fall_late]
        }
    }
    if {![dict size $arrivals]} {
        fail "no clock arrival at $name"
    }
    dict for {clock edges} $arrivals {
        foreach edge {rise fall} {
            if {![dict exists $edges $edge] || ![string is double -strict [lindex [dict get $edges $edge] 0]]
                || ![string is double -strict [lindex [dict get $edges $edge] 1]]} {
                fail "no $edge arrival of clock $clock at $name"
            }
        }
        set period [get_property [get_clocks $clock] period]
        if {![string is double -strict $period] || $period <= 0} {
            fail "no period for clock $clock in $sdc"
        }
        dict set clock_periods $clock $period
        lassign [dict get $edges rise] rise_early rise_late
        lassign [dict get $edges fall] fall_early fall_late
        set high [expr {min($fall_early - $rise_early, $fall_late - $rise_late)}]
        set low [expr {$period + min($rise_early - $fall_early, $rise_late - $fall_late)}]
        dict set clock_pins $name $clock [list $rise_early $rise_late $fall_early $fall_late $high $low]
    }
}

# Compare the figures with the timer's own pulse width and period checks,
# which also read the limits from the macro's view
foreach pin $read_from {
    set name [get_full_name $pin]
    set net [get_nets -of_objects $pin]
    set checks {}
    foreach type {-min_pulse_width -min_period} {
        with_output_to_variable text [list report_check_types $type -net $net -scenes ss -digits 6 -no_line_splits -max_count 10]
        foreach line [split $text \n] {
            set words [regexp -all -inline {\S+} $line]
            if {[lindex $words 0] ne $name} continue
            if {$type eq "-min_period"} {
                dict set checks period [lrange $words 1 2]
            } elseif {[lindex $words 1] in {(high) (low)}} {
                dict set checks [string trim [lindex $words 1] ()] [lrange $words 2 3]
            }
        }
    }
    set measured [dict values [dict get $clock_pins $name]]
    set high [tcl::mathfunc::min {*}[lmap entry $measured { lindex $entry 4 }]]
    set low [tcl::mathfunc::min {*}[lmap entry $measured { lindex $entry 5 }]]
    foreach {side limit own} [list high $limit_high $high low $limit_low $low] {
        if {![dict exists $checks $side]} {
            fail "no $side pulse width check from the timer at $name"
        }
        lassign [dict get $checks $side] required actual
        if {abs($required - $limit) > 0.0005 || abs($actual - $own) > 0.0005} {
            fail [format "%s %s pulse width: the timer has %.4f ns against %.4f ns required, this script %.4f ns against %.4f ns" \
                $name $side $actual $required $own $limit]
        }
    }
    if {![dict exists $checks period]} {
        fail "no minimum period check from the timer at $name"
    }
    lassign [dict get $checks period] period required
    if {abs($required - $limit_period) > 0.0005} {
        fail [format "%s minimum period: the timer has %.4f ns, the view %.4f ns" $name $required $limit_period]
    }
}

# Keep the worst high and low time over the macros and clocks
set worst_high {}
set worst_low {}
dict for {name clocks} $clock_pins {
    dict for {clock entry} $clocks {
        lassign $entry - - - - high low
        if {![llength $worst_high] || $high < [lindex $worst_high 0]} {
            set worst_high [list $high $name $clock]
        }
        if {![llength $worst_low] || $low < [lindex $worst_low 0]} {
            set worst_low [list $low $name $clock]
        }
    }
}
set worst_period [tcl::mathfunc::min {*}[dict values $clock_periods]]
puts [format "sram: clock %s at clk0, period %.3f ns: worst high %.3f ns (%s), worst low %.3f ns (%s)" \
    [join [dict keys $clock_periods] ", "] $worst_period [lindex $worst_high 0] [lindex $worst_high 1] \
    [lindex $worst_low 0] [lindex $worst_low 1]]

# Derate the limits like the read arc, by the estimate and by the bound
set clock_cases [list estimate $derate bound $bound]
set clock_slacks {}
foreach {case factor} $clock_cases {
    dict set clock_slacks $case [list \
        [expr {[lindex $worst_high 0] - $factor * $limit_high}] \
        [expr {[lindex $worst_low 0] - $factor * $limit_low}] \
        [expr {$worst_period - $factor * $limit_period}]]
}

# Write the summary
set report $out/sram_ss_estimate.rpt
set handle [open $report w]
puts $handle "# Line store paths at ss_100C_1v60, macro derated by the cells' ss/tt ratio (estimate)"
puts $handle "layout $layout"
puts $handle "parasitics $slow_spef (ss), $typical_spef (tt)"
puts $handle "macro views $kit/$macro.lib, $kit/$macro.lef"
puts $handle "constraints $sdc"
puts $handle ""
puts $handle "## Ratio of ss to tt delay"
puts $handle [format "library: %d samples (%d cells, input slews %s ns, loads %s pF, rise and fall), median %.3f, min %.3f, max %.3f" \
    [llength $library_ratios] [llength $sample_cells] [join $sample_slews /] [join $sample_loads /] \
    $library_median $library_min $library_max]
puts $handle [format "design: %d stages of the worst 50 read and 50 write paths, median %.3f, min %.3f, max %.3f" \
    [dict size $stages] $design_median $design_min $design_max]
puts $handle [format "macro late derate %.2f (larger median, the %s's), bound %.2f (larger max)" $derate $derate_source $bound]
puts $handle [format "clk0 to dout0 at ss before derating %.3f ns, read path cost of x%.2f over x%.2f %.3f ns" \
    [lindex $pair 0] $derate $flow_derate $seen]
puts $handle ""
puts $handle [format "%-14s %8s %8s" "library cell" median max]
foreach {cell middle top} $cell_medians {
    puts $handle [format "%-14s %8.3f %8.3f" $cell $middle $top]
}
puts $handle ""
puts $handle [format "%-24s %6s %8s %8s" "design cell" stages median max]
foreach cell [lsort [dict keys $design_cells]] {
    set ratios [dict get $design_cells $cell]
    puts $handle [format "%-24s %6d %8.3f %8.3f" $cell [llength $ratios] [median $ratios] [tcl::mathfunc::max {*}$ratios]]
}
puts $handle ""
puts $handle "## Worst setup slack at ss, ns"
set header [format "%-8s" group]
dict for {case setting} $cases {
    append header [format "%26s" [lindex $setting 2]]
}
puts $handle $header
foreach {group selection} $groups {
    set row [format "%-8s" $group]
    dict for {case setting} $cases {
        set entry [dict get $results $case $group]
        append row [format "%26s" [expr {[llength $entry] ? [format %.3f [lindex $entry 0]] : "no path"}]]
    }
    puts $handle $row
}
puts $handle ""
puts $handle "## Worst paths with [lindex [dict get $cases estimate] 2], setup and hold at ss"
foreach {group selection} $groups {
    set entry [dict get $results estimate $group]
    if {![llength $entry]} {
        set pin [lindex [dict get $write_groups $group] 0]
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set ties [lsort -unique [lmap driver $drivers { get_property [$driver instance] ref_name }]]
        puts $handle [format "%-8s no timed path, driven by %s" $group [expr {[llength $ties] ? [join $ties ", "] : "nothing"}]]
        continue
    }
    lassign $entry slack start end
    puts $handle [format "%-8s setup %7s ns  %s -> %s" $group [format %.3f $slack] $start $end]
    set hold [dict get $holds $group]
    if {[llength $hold]} {
        lassign $hold slack start end
        puts $handle [format "%-8s hold  %7s ns  %s -> %s" "" [format %.3f $slack] $start $end]
    }
}
puts $handle ""
puts $handle "## Clock at the macros' clk0 pins at ss, ns"
dict for {clock period} $clock_periods {
    set waveform [lmap edge [[get_clocks $clock] waveform] { format %.3f [sta::time_sta_ui $edge] }]
    puts $handle [format "clock %s, period %.3f, waveform %s" $clock $period [join $waveform " "]]
}
puts $handle [format "clk0 limits at tt: pulse width high %.3f, low %.3f, minimum period %.3f" $limit_high $limit_low $limit_period]
puts $handle ""
puts $handle [format "%-46s %-6s %10s %10s %10s %10s %8s %8s" macro clock "rise early" "rise late" "fall early" "fall late" high low]
dict for {name clocks} $clock_pins {
    dict for {clock entry} $clocks {
        puts $handle [format "%-46s %-6s %10.3f %10.3f %10.3f %10.3f %8.3f %8.3f" $name $clock {*}$entry]
    }
}
puts $handle ""
set header [format "%-10s %9s %8s" check measured tt]
foreach {case factor} $clock_cases {
    append header [format " %8s %8s" [format x%.2f $factor] slack]
}
puts $handle $header
foreach {check measured limit} [list "high time" [lindex $worst_high 0] $limit_high \
    "low time" [lindex $worst_low 0] $limit_low period $worst_period $limit_period] index {0 1 2} {
    set row [format "%-10s %9.3f %8.3f" $check $measured $limit]
    foreach {case factor} $clock_cases {
        append row [format " %8.3f %8.3f" [expr {$factor * $limit}] [lindex [dict get $clock_slacks $case] $index]]
    }
    puts $handle $row
}
puts $handle [format "worst high time at %s, worst low time at %s" [lindex $worst_high 1] [lindex $worst_low 1]]
puts $handle [format "The x%.2f figures are an open item and are not judged." $bound]
close $handle

# Write the worst read and write paths in full
set paths $out/sram_ss_paths.rpt
apply_case $derate 1.0
report_checks -scene ss -path_delay max -from $read_from -fields {slew capacitance} -digits 3 > $paths
report_checks -scene ss -path_delay max -to $write_pins -fields {slew capacitance} -digits 3 >> $paths
report_checks -scene ss -path_delay min -from $read_from -digits 3 >> $paths
report_checks -scene ss -path_delay min -to $write_pins -digits 3 >> $paths

# Print the worst read and write slack of each case
set failures {}
dict for {case setting} $cases {
    set read_entry [dict get $results $case read]
    set write_entry {}
    foreach {group pins} $write_groups {
        set entry [dict get $results $case $group]
        if {[llength $entry] && (![llength $write_entry] || [lindex $entry 0] < [lindex $write_entry 0])} {
            set write_entry [concat $entry $group]
        }
    }
    puts [format "sram: %-24s worst read slack %.3f ns, worst write slack %.3f ns (%s)" \
        [lindex $setting 2] [lindex $read_entry 0] [lindex $write_entry 0] [lindex $write_entry 3]]
    if {$case eq "estimate" && ([lindex $read_entry 0] < 0 || [lindex $write_entry 0] < 0)} {
        lappend failures "a macro path misses setup at ss with the estimated derate"
    }
}

# Print the clk0 slack of each derate
foreach {case factor} $clock_cases {
    lassign [dict get $clock_slacks $case] high_slack low_slack period_slack
    puts [format "sram: %-24s high time slack %.3f ns, low time slack %.3f ns, period slack %.3f ns%s" \
        [format "clk0 limits x%.2f" $factor] $high_slack $low_slack $period_slack \
        [expr {$case eq "bound" ? " (open item, not judged)" : ""}]]
}
lassign [dict get $clock_slacks estimate] high_slack low_slack period_slack
foreach {check slack measured limit where} [list "high time" $high_slack [lindex $worst_high 0] $limit_high [lindex $worst_high 1] \
    "low time" $low_slack [lindex $worst_low 0] $limit_low [lindex $worst_low 1]] {
    if {$slack < 0} {
        lappend failures [format "clk0 %s %.3f ns at %s is short of the minimum pulse width x%.2f (%.3f ns)" \
            $check $measured $where $derate [expr {$derate * $limit}]]
    }
}
if {$period_slack < 0} {
    lappend failures [format "clock period %.3f ns is short of the clk0 minimum period x%.2f (%.3f ns)" \
        $worst_period $derate [expr {$derate * $limit_period}]]
}

puts "sram: report in $report, paths in $paths"
foreach message $failures {
    puts "sram: FAIL, $message"
}
if {[llength $failures]} {
    exit 1
}
puts "sram: PASS, as an estimate"
