# Clock tree stage

source $::env(BLOCK_CONFIG)
source flow/corners.tcl
source flow/checks.tcl
source $::env(LAYOUT_PROCS)
source flow/report.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)
read_checked_sdc $::env(FLOW_SDC)

# Wires, layers and cells
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Keep a site free beside the tie cell and and2_0, whose npc shapes break
# npc.2 against some neighbours
set_placement_padding -masters [list $tie_cell sky130_fd_sc_hd__and2_0] -left 1 -right 1

# Keep the repairs from buffering nets against crosstalk, which no limit of
# the sign-off asks for and which costs thousands of buffers on this die
layout_no_noise_cures

# Buffer each input that reaches logic straight from its pin, as the credit
# inputs do through their reset gates; sign-off wants a buffer at every port
set block [ord::get_db_block]
set clock_ports [lmap source [get_property [all_clocks] sources] {get_full_name $source}]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || $name in $clock_ports} continue
    set bare 0
    foreach term [[$port getNet] getITerms] {
        if {![regexp {__(buf|clkbuf|inv|clkinv|clkdlybuf4s\d+|dlygate4sd\d|diode)_} [[[$term getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set bare_name [string map {[ _ ] _} $name]
        insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__buf_2 -buffer_name ${bare_name}_port -net_name ${bare_name}_port
        puts "cts: buffer put on input $name"
    }
}

# Drive every output port from a buffer of its own. Scan stitching hangs the
# next chain flop on most port flops' outputs, and sign-off wants nothing but
# the port and a buffer on a port's net.
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_2
detailed_placement

# Anneal the legal placement for wire length and room for routes before the
# tree is built on it
set started [clock seconds]
improve_placement
puts "cts: placement improved in [expr {[clock seconds] - $started}] s"

# Give every clock gate the strongest gate cell and keep the tree builder
# from resizing it. The coder gates each drive about 200 registers across a
# whole channel; with the builder's own sizing one of them stayed at
# sdlclkp_1, the whole tree was padded to that branch, and the insertion delay
# reached 3.71 ns on extracted wires.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        set_dont_touch [$inst getName]
        incr gates
    }
}
puts "cts: $gates clock gates set to sky130_fd_sc_hd__sdlclkp_4 and kept"

# Where the settings ask for it, put each clock gate of registers at the
# centre of the clock pins that it drives, so that its branch of the tree
# spreads half the registers' span each way and the tree reaches the gate
# without a detour. A macro's gate keeps its place beside the macro, and the
# step below may hang it nearer the root.
# In C0's placement lane 1's coder and queue gates sat at H2's west end,
# 1,400 um from the clock pin, with most of their registers east of them,
# and the whole tree was padded to the branch that reached them.
if {[info exists clock_gates_at_loads] && $clock_gates_at_loads} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
        set sum_x 0
        set sum_y 0
        set pins 0
        set macro 0
        foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$term isInputSignal]} continue
            if {[[[$term getInst] getMaster] isBlock]} { set macro 1 }
            set box [$term getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
            incr pins
        }
        if {$pins == 0 || $macro} continue
        $inst setLocation [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]
        incr moved
    }
    puts "cts: $moved clock gates of registers moved to the centre of the clock pins they drive"
}
detailed_placement

# Build the tree from the clock port to the registers, the clock gates and the
# macros' clk0 pins. Skew is held to half the limit, to leave room for routing
# and for the spread between corners. The strong inverters are named, since
# without them the builder kept to one buffer family and the insertion delay
# rose by a third. Only the root's nets get wider spacing, because the
# channels have no tracks to spare. The tree's own nets aim at 0.3 ns of slew
# at ss and the register pins at 0.22 ns at most: with the builder's default
# aim of about 0.16 ns everywhere the tree had 10 to 13 levels and the
# insertion delay reached 3.51 ns, and with 0.26 ns at the registers 34 of
# them broke the sign-off's 150 ps at tt after routing.
set clock_cells {}
foreach family {inv clkinv buf clkbuf} {
    foreach size {4 8 16} {
        lappend clock_cells sky130_fd_sc_hd__${family}_$size
    }
}
set tree_options {}
if {[info exists clock_tree_options]} { set tree_options $clock_tree_options }
layout_clock_tree 0.3 0.3 0.22 -buf_list $clock_cells -apply_ndr root_only {*}$tree_options
puts "cts: tree built in [expr {[clock seconds] - $started}] s"

# Hang an SRAM's clock gate on the net ahead of its leaf buffer where that
# brings the macro's clk0 nearer the registers' mean arrival: the gate then
# takes the leaf's place as the last stage to the pin. The builder counts too
# little of the gate's delay into clk0, so the macro pins arrived up to
# 0.2 ns after the registers, while one level up they came 0.25 ns before.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] > 0} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "cts: mean register clock arrival %.3f ns over %d pins" $mean_arrival [llength $arrivals]]
set macro_gates {}
foreach inst [$block getInsts] {
    if {[string match *u_macro_gate* [$inst getName]]} { lappend macro_gates $inst }
}
foreach inst $macro_gates {
    set gate_name [$inst getName]
    set clock_pin [$inst findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf ""
    foreach term [$leaf_net getITerms] {
        if {[$term isOutputSignal]} { set leaf [$term getInst] }
    }
    if {$leaf eq "" || ![regexp {__(clk)?(buf|inv)_} [[$leaf getMaster] getName] -> - kind] || $kind eq "inv"} continue
    set leaf_input ""
    foreach term [$leaf getITerms] {
        if {[$term isInputSignal]} { set leaf_input $term }
    }
    set macro_pin [get_pins [string map {u_macro_gate.u_cell u_macro} $gate_name]/clk0]
    set late [expr {[get_property $macro_pin arrival_max_rise] - $mean_arrival}]
    set leaf_delay [expr {[get_property [get_pins $gate_name/CLK] arrival_max_rise] - [get_property [get_pins [$leaf getName]/[[$leaf_input getMTerm] getName]] arrival_max_rise]}]
    puts [format "cts: %s clk0 %+.3f ns from the mean, leaf %.3f ns" $gate_name $late $leaf_delay]
    if {$late <= $leaf_delay / 2} continue
    set parent_net [$leaf_input getNet]
    set leaf_name [$leaf_net getName]
    $inst setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $parent_net
    $inst setDoNotTouch 1
    set loads 0
    foreach term [$leaf_net getITerms] {
        if {[$term isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
    puts "cts: $gate_name moved from $leaf_name to [$parent_net getName]"
}

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners before_repair

# Repair slew and load with a tenth of each slew limit in hand, since
# sign-off's extraction read the scan enable's nets 4% slower than the flow's;
# the repair takes in the nets held by case analysis.
# Then repair setup at the slow corner and hold at the fast one.
layout_repair_design -slew_margin 10
layout_keep_registers
repair_timing -setup -setup_margin 0.5
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect
check_supplies
check_constraints
puts "cts: repaired at [expr {[clock seconds] - $started}] s"

write_db $out/$top.odb
write_def $out/$top.def
report_units $out/units.rpt

# Timing and the tree
estimate_parasitics -placement
report_stage cts
report_corners cts
report_clock_skew -digits 3 > $out/clock_skew.rpt
report_ports a0
