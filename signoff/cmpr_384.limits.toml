# Iolaus-CMPR slice, 384-sample derivative, specification limits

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

# Main clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# Main clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# Sample bus from the beamformer (A0 budget)
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

# Lane credits from the serializer (A0 budget)
[[timing.port]]
name = ["credit*"]
modes = ["func"]
input_ns = [0.0, 5.6]

# Lanes to the serializer (A0 budget)
[[timing.port]]
name = ["lane*"]
modes = ["func"]
output_ns = [0.0, 5.0]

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
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Sustained throughput of the workload run: two samples a cycle, none lost
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

# Power on the workload at tt, as A0's
[[goal]]
figure = "power_mw"
max = 90.0

# The derivative's own outline: about 1.3:1 at 45% starting utilization,
# with eight 1 KB macros (1,525,700 um2), about 1,070,000 um2 of open rows and
# about 210,000 um2 of halos, gaps and margins. The floorplan check holds the
# netlist to 44.5% to 46% of its own open rows.
[[goal]]
figure = "die_area_um2"
min = 2600000
max = 3000000
