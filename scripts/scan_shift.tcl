# Scan chain trace

set netlist $::env(SCAN_NETLIST)
set report $::env(SCAN_REPORT)
set order_file $::env(SCAN_ORDER)
set top cmpr
set scan_in_port scan_in
set scan_out_port scan_out
set chains 8

# Kit views, where they lie
set platform $::env(FLOW_HOME)/platforms/sky130hd
set macro_views $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set macro [expr {[info exists ::env(SCAN_MACRO)] ? $::env(SCAN_MACRO) : "sky130_sram_2kbyte_1rw1r_32x512_8"}]
read_lef $macro_views/lef/$macro.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $macro_views/lib/${macro}_TT_1p8V_25C.lib

puts "scan: reading $netlist"
read_verilog $netlist
link_design $top
set block [ord::get_db_block]

# Every edge-triggered register of the netlist
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    set instance [sta::sta_to_db_inst $cell]
    if {[[$instance getMaster] isBlock]} continue
    dict set flops [$instance getName] 0
}
puts "scan: [dict size $flops] flops in the netlist"

# Buffers and inverters that a chain may pass through
set buffer_pattern {__(buf|clkbuf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
set inverter_pattern {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}

# Scan inputs and scan outputs that a net reaches, through buffers and
# inverters; each entry is {kind name parity}
proc chain_loads {net parity} {
    global buffer_pattern inverter_pattern scan_out_port
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set instance [$term getInst]
        set master [[$instance getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop [$instance getName] $parity]
            continue
        }
        if {[regexp $buffer_pattern $master]} {
            set next $parity
        } elseif {[regexp $inverter_pattern $master]} {
            set next [expr {!$parity}]
        } else {
            continue
        }
        foreach output [$instance getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[chain_loads [$output getNet] $next]
            }
        }
    }
    foreach port [$net getBTerms] {
        if {[string first "$scan_out_port\[" [$port getName]] == 0} {
            lappend found [list port [$port getName] $parity]
        }
    }
    return $found
}

# Follow each chain from its scan input to its scan output
set errors {}
set lengths {}
set parities {}
set order [open $order_file w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend errors "chain $chain: no net on $scan_in_port\[$chain\]"
        lappend lengths -1
        lappend parities 0
        continue
    }
    set net [$port getNet]
    set parity 0
    set length 0
    set state open
    set last "$scan_in_port\[$chain\]"
    while {$state eq "open"} {
        set loads [chain_loads $net $parity]
        if {[llength $loads] != 1} {
            set names [lmap load $loads { lindex $load 1 }]
            if {[llength $loads] == 0} {
                lappend errors "chain $chain: broken after $length flops, $last reaches no scan input or scan output"
            } else {
                lappend errors "chain $chain: forks after $length flops, $last reaches [join [lrange $names 0 3] {, }]"
            }
            set state broken
            break
        }
        lassign [lindex $loads 0] kind name parity
        if {$kind eq "port"} {
            if {$name ne "$scan_out_port\[$chain\]"} {
                lappend errors "chain $chain: ends on $name after $length flops"
                set state broken
            } else {
                set state closed
            }
            break
        }
        if {![dict exists $flops $name]} {
            lappend errors "chain $chain: $name has a scan input but is no register of the netlist"
            set state broken
            break
        }
        if {[dict get $flops $name] != 0} {
            lappend errors "chain $chain: $name is on chain [expr {[dict get $flops $name] - 1}] already"
            set state broken
            break
        }
        dict set flops $name [expr {$chain + 1}]
        incr length
        puts $order "$chain $length $name"
        set last $name
        set net [[[$block findInst $name] findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend errors "chain $chain: broken at $name, whose Q drives nothing"
            set state broken
            break
        }
    }
    if {$state eq "closed"} {
        puts "scan: chain $chain from $scan_in_port\[$chain\] to $scan_out_port\[$chain\], $length flops, [expr {$parity ? {inverted} : {not inverted}}]"
        lappend lengths $length
    } else {
        puts "scan: chain $chain broken after $length flops"
        lappend lengths -1
    }
    lappend parities $parity
}
close $order

# Every flop on a chain
set off {}
dict for {name chain} $flops {
    if {$chain == 0} { lappend off $name }
}
if {[llength $off]} {
    lappend errors "[llength $off] flops are on no chain, such as [join [lrange [lsort $off] 0 4] {, }]"
}

# Chains balanced within one flop
set closed [lsearch -all -inline -not -exact $lengths -1]
if {[llength $closed]} {
    set spread [expr {[tcl::mathfunc::max {*}$closed] - [tcl::mathfunc::min {*}$closed]}]
    puts "scan: chain lengths [join $lengths { }], spread $spread"
    if {$spread > 1} {
        lappend errors "chain lengths differ by $spread flops, more than one"
    }
}

# Write the lengths for the shift bench, -1 for a broken chain
set handle [open $report w]
puts $handle "# chain length inverted"
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $handle "$chain [lindex $lengths $chain] [lindex $parities $chain]"
}
puts $handle "# flops [dict size $flops] off_chain [llength $off]"
foreach error $errors {
    puts $handle "# error $error"
}
close $handle

foreach error $errors {
    puts "scan: ERROR $error"
}
if {[llength $errors]} {
    puts "scan: trace FAIL, [llength $errors] errors"
    exit 1
}
puts "scan: trace PASS, [dict size $flops] flops on $chains chains"
