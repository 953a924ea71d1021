# Change order steps that use laypnr's own options

# Detailed route of a metal-only change with every other net held as special
# wiring, without the router's own antenna cure, which may hop layers or add
# cells (detailed_route -skip_antennas)
proc layout_route_held {args} {
    detailed_route -skip_antennas {*}$args
}
