# Iolaus-CMPR stepping C0: settings of the region trials of run 37, kept for
# the next layout attempt and used by no make target. They give lane 1's
# coder a region of its own at H2's east end, as A0's placement puts it:
#
#   make c0-groute C0=build/cmpr_c0_trial C0_CONFIG=flow/cmpr_c0/trial_h2_east.tcl
#
# With them the tree stage's mean register arrival fell from 3.272 to 2.829 ns,
# and the first global route failed (runs/37).

source flow/cmpr_c0/config.tcl

# H2's east end, 455 um from the strip, holds the coder after its channels'
# chains: the queue, sums, splitter, code and emit registers, the input
# registers and the channels' clock gates. The chains stay in the rest of
# H2. The gates that synthesis left at the coder's own level go where most of
# their fenced neighbours are (nets of up to 16 pins counted).
set h2_east_length 455.0
set region_units [linsert $region_units [lsearch -exact $region_units {u_rice1.*}] \
    {u_rice1.g_channel*.u_gate.*} h2_east {u_rice1.g_channel*} h2]
lset region_units [expr {[lsearch -exact $region_units {u_rice1.*}] + 1}] h2_east
set region_follow_units {{u_rice1._*} {h2 h2_east}}
set region_follow_fanout 16

# Cells thinned to 40% for the global placements over the first 230 um of H2
# east of the column gap, where the east macros' data pins meet the channel
set h2_pin_end_length 230.0
set h2_pin_end_density 40
