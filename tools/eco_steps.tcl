# Change order steps that use laypnr's own options

# Detailed route for a metal-only change. The router's own antenna cure may
# put in repeaters or diodes, so it is held to metal bridges, which add no
# cell (detailed_route -bridge_antennas).
proc layout_route_metal_only {args} {
    detailed_route -bridge_antennas {*}$args
}
