# Iolaus-CMPR stepping C0 settings

# A0's outline, macros, regions, power grid, scan and spares
source flow/cmpr/config.tcl

# No metal stepping is planned, so no pin needs a tie cell of its own
unset own_tie_pins

# Pins at B0's places: lanes and credits on the north edge over the strip
set pin_plan flow/cmpr_100/pins.tcl
set pins_east {}
set pins_north {lane0_* lane1_* credit0 credit1}

# Fence the sample bus's input gates with its port registers
set region_input_cones {h1_west {smp_valid smp_data*}}

# C0's constraints are its only port budgets
unset b0_budget_sdc

# The die must be A0's to the database unit, so that C0 takes A0's slot
set die_expected {1634.38 2205.92}

# Regions as A0's, with lane 1's residual chain of channel 15 and its gate
# moved from H2 into the strip's north end, which meets H2's east end. The
# wrappers' compare and observation logic would otherwise start H2 near
# 50.7%, over its 50% limit. In the strip below the north end the chain's
# 200 outputs crossed the framer's corner into H2 and overflowed 1,551
# gcell edges at the first global route (physical notes).
set region_units [linsert $region_units [lsearch -exact $region_units {u_rice1.*}] \
    {u_rice1.g_channel\[15\].*} strip_north]

# Move each macro input's observation tap onto its pin buffer's output when
# the buffer goes in, so that the observation flops cover the buffer
set macro_observation 1

# Synthesis takes about a hundred of the framer's gates to the top, with no
# unit in their names; fence each with the one region it connects to. Left
# free, one sat between the framer's records and a lane register and read
# -3.195 ns at the first global route.
set region_follow_top 1

# Each clock gate of registers goes to the centre of the clock pins that it
# drives before the tree is built. At the placer's places lane 1's coder and
# queue gates lay at H2's west end, and the tree's insertion delay and port
# arrival missed their targets (runs 35 and 37).
set clock_gates_at_loads 1

# Let a leaf of the tree gather registers over up to 400 um. With the
# builder's own span the line-rate repair's placement took 1,203 leaves of
# a few registers each (run 37: 908) and 13 levels, and the insertion delay
# reached 3.935 ns; spans of 200, 400 and 800 um gave 3.527, 3.482 and
# 3.900 ns (run 39)
set clock_tree_options {-sink_clustering_max_diameter 400}
