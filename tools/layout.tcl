# Layout steps that use laypnr's own commands and options
#
# The stage scripts of flow/ are plain OpenROAD Tcl and call these procedures
# where they need more than OpenROAD's commands give. tools/tools.mk names
# this file to every stage in LAYOUT_PROCS. Each procedure says which of
# laypnr's commands or options it stands for; see `help NAME` inside laypnr.

# Buffer no nets against crosstalk, which no limit of the sign-off asks for
# and which costs thousands of buffers on this die (set_signoff_parts)
proc layout_no_noise_cures {} {
    set_signoff_parts -noise_cures 0
}

# Keep every register under its own name, one to one with the RTL, and keep
# the reset gates provable (set_opt_config -copy_registers, -keep_reset_gates)
proc layout_keep_registers {} {
    set_opt_config -copy_registers off -keep_reset_gates 1
}

# Repair slew, load and fanout, nets under case analysis included, so that
# the scan enable's tree is repaired too (repair_design -case_ports)
proc layout_repair_design {args} {
    repair_design -case_ports {*}$args
}

# Global route with routes kept on the tracks (global_route -keep_to_tracks)
proc layout_global_route {args} {
    global_route -keep_to_tracks {*}$args
}

# Clock tree with its skew bounded, since the builder otherwise spends skew
# on timing (clock_tree_synthesis -max_skew), and with a slew aim for the
# tree's own nets and a limit at the register pins (-max_slew,
# -max_sink_slew), in ns
proc layout_clock_tree {max_skew tree_slew sink_slew args} {
    clock_tree_synthesis -max_skew $max_skew -max_slew $tree_slew -max_sink_slew $sink_slew {*}$args
}

# Repair of the routed design on extracted wires, with the router routing the
# changes (repair_routed_timing). The design arguments go to the slew and load
# repair, nets under case analysis included.
proc layout_repair_routed {rules hold_margin slew_margin route_args} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin $hold_margin \
        -design_args [list -case_ports -slew_margin $slew_margin] \
        -route_args $route_args
}

# The router's design rule check of the routes as they stand, without
# routing (detailed_route -check_only)
proc layout_check_routes {report} {
    detailed_route -check_only -output_drc $report -verbose 0
}

# Opens, shorts and dangling wires of the routed design (check_wiring); returns
# their number
proc layout_check_wiring {} {
    return [check_wiring]
}

# Extraction for timing, with the result handed to the timer
# (extract_parasitics -for_timing)
proc layout_extract {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Routing layers of single nets, which the routers and the repairs keep to and
# hand on to the nets behind new buffers (set_net_routing -layers)
proc layout_net_layers {nets layers} {
    set_net_routing -layers $layers {*}$nets
}

# Setup repair that moves no placed cell, for a change order that keeps
# every other cell where it stands (repair_timing -skip_cell_moves)
proc layout_repair_setup_in_place {args} {
    repair_timing -setup -skip_cell_moves {*}$args
}
