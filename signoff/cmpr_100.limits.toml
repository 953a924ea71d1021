# Iolaus-CMPR slice, 100 MHz grade, specification limits

kind = "block"
kit = "sky130hd"

# Planned size about 34,000 cells; held here as a ceiling of twice that
cells = 68000

[limits]
ir_drop_pct = 2.0

# Slow corner signs off setup, fast corner hold
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Main clock, functional mode, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.375]

# Main clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# Sample bus from the beamformer: A0's 5.0 ns scaled to 10 ns, plus B0's
# longer route
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 5.25]

# Lane credits from the serializer: A0's 5.6 ns scaled to 10 ns, plus B0's
# longer route
[[timing.port]]
name = ["credit*"]
modes = ["func"]
input_ns = [0.0, 5.68]

# Lanes to the serializer: A0's 5.0 ns scaled to 10 ns, plus B0's longer
# route
[[timing.port]]
name = ["lane*"]
modes = ["func"]
output_ns = [0.0, 5.25]

# Reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Neighbouring blocks' port drivers and loads
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Supply current of each line store macro for power and IR drop
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# Sustained throughput of the workload run: two samples a cycle, none lost
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

# Power on the workload at tt: 90 mW at 80 MHz with all but the SRAMs'
# 48 mW scaled by 100/80
[[goal]]
figure = "power_mw"
max = 100.0

# The slice's slot in the chip: A0's outline
[[goal]]
figure = "die_area_um2"
min = 3559000
max = 3625000
