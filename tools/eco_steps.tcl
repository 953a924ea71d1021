# Change order steps that use laypnr's own options

# Detailed route of a metal-only change with every other net held as special
# wiring, without the router's own antenna cure, which may hop layers or add
# cells (detailed_route -skip_antennas)
proc layout_route_held {args} {
    detailed_route -skip_antennas {*}$args
}

# Detailed route that cures antenna violations with metal bridges alone and
# adds no cell (detailed_route -bridge_antennas)
proc layout_route_bridged {args} {
    detailed_route -bridge_antennas {*}$args
}
