# Iolaus-CMPR 100 MHz grade settings

# A0's outline, macros, regions, power grid, scan and spares
source flow/cmpr/config.tcl

# No metal stepping is planned, so no pin needs a tie cell of its own
unset own_tie_pins

# The clock tree is built with the builder's own cluster span
unset clock_tree_options

# Drive the 700 um net from the strip to H1's slew buffer with buf_4: with
# buf_2 the sign-off read 1.54 ns of slew (limit 1.5) and 202.2 fF (limit
# 198.7) at ss on run 39's layout, where the flow's extraction saw neither
set final_resize {load_slew23389 sky130_fd_sc_hd__buf_4}

# Pins at B0's places: lanes and credits on the north edge over the strip
set pin_plan flow/cmpr_100/pins.tcl
set pins_east {}
set pins_north {lane0_* lane1_* credit0 credit1}

# Fence the sample bus's input gates with its port registers. By name they
# fall into the strip, so A0's sample bus ran to the strip and back.
set region_input_cones {h1_west {smp_valid smp_data*}}

# The grade's constraints are its only port budgets
unset b0_budget_sdc

# The outline is A0's, so the starting utilization is measured, not set
unset utilization_target utilization_min utilization_max

# Let the channels start two points denser than A0's. The coders synthesized
# at 10 ns are larger and the channel heights are A0's, so H2 starts at
# 50.7%; it still routes with no global route overflow.
set region_density_limit 0.52
