# Iolaus-CMPR functional mode at the B0 port budgets

source constraints/cmpr_func.sdc

# Sample bus, which keeps its pins in B0
set_input_delay {*}$outside -max 6.25 [get_ports {smp_valid smp_data[*]}]

# Lanes and credits, timed at their A0 pins
set_input_delay {*}$outside -max 6.8 [get_ports {credit0 credit1}]
set_output_delay {*}$outside -max 6.25 [get_ports {lane0_* lane1_*}]
