# Iolaus-CMPR scan shift

# Shift clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan_en high: every flop shifts, every clock gate is open and the line
# store macros are deselected
set_case_analysis 1 [get_ports scan_en]

source constraints/cmpr_electrical.sdc

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
set_input_delay {*}$outside -max 10.0 [get_ports {smp_valid smp_data[*] credit0 credit1 rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_valid smp_data[*] credit0 credit1 rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
