# Port drivers, loads and derates

# Drive every input like a neighbouring block's port buffer
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Hold every net to 1.5 ns of transition. The line store macros' address and
# mask pins are held to this limit in place of their own 0.04 ns, which no cell
# of the library can drive.
set_max_transition 1.5 [current_design]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the line store macros twice as much, since they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*_1rw1r_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*_1rw1r_*]
