# Power grid stage

source $::env(BLOCK_CONFIG)
source flow/libraries.tcl
source flow/checks.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)

# Tap cells in the rows left by the floorplan
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Supply pins of cells and macros
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern [format {^%s$} [lindex $macro_power_pins 0]]
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern [format {^%s$} [lindex $macro_power_pins 1]]
global_connect
check_supplies

# Rails, met4 straps over the cell rows, and met5 straps over the whole block
# as its supply pins
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $core_strap_layer -width $core_strap_width \
    -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers [list $rail_layer $core_strap_layer]
add_pdn_connect -grid core -layers [list $core_strap_layer $top_strap_layer]

# Join each macro's met4 ring where the met5 straps cross it
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers [list $core_strap_layer $top_strap_layer]
pdngen

check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

write_db $out/$top.odb
write_def $out/$top.def
