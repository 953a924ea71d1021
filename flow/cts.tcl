# Clock tree stage

source $::env(BLOCK_CONFIG)
source flow/corners.tcl
source flow/checks.tcl
source flow/report.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)
read_checked_sdc $::env(FLOW_SDC)

# Wires, layers and cells
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1

# Keep the repairs from buffering nets against crosstalk, which no limit of
# the sign-off asks for and which costs thousands of buffers on this die
set_signoff_parts -noise_cures 0

# Build the tree from the clock port to the registers, the clock gates and the
# macros' clk0 pins. Skew is held to half the limit, to leave room for routing
# and for the spread between corners.
set started [clock seconds]
clock_tree_synthesis -max_skew 0.3
puts "cts: tree built in [expr {[clock seconds] - $started}] s"

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners before_repair

# Repair slew and load, then setup at the slow corner and hold at the fast one
repair_design
set_opt_config -copy_registers off -keep_reset_gates 1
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
