# Floorplan geometry

set dbu [[ord::get_db] getDbuPerMicron]
set macro [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
foreach library [[ord::get_db] getLibs] {
    set row_site [$library findSite $site]
    if {$row_site ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

# Round up to a whole number of steps, on the manufacturing grid
proc snap_up {value step {offset 0.0}} {
    set steps [expr {ceil(($value - $offset) / $step - 1e-6)}]
    set grid $::manufacturing_grid
    expr {round(($offset + $steps * $step) / $grid) * $grid}
}

# Round to the manufacturing grid
proc on_grid {value} {
    set grid $::manufacturing_grid
    expr {round($value / $grid) * $grid}
}

# Columns, from the west, with the macros' side edges on the same grid as
# their top edges; the macro is exactly 99 grid steps wide
set core_x0 $die_margin_x
set west_x [snap_up [expr {$core_x0 + $west_gap}] $macro_grid_pitch $macro_grid_offset]
set gap_x0 [on_grid [expr {$west_x + $macro_width}]]
set east_x [snap_up [expr {$gap_x0 + $column_gap}] $macro_grid_pitch $macro_grid_offset]
set strip_x0 [on_grid [expr {$east_x + $macro_width}]]
set core_x1 [snap_up [expr {$strip_x0 + $strip_width}] $site_width $core_x0]
set die_x1 [on_grid [expr {$core_x1 + $die_margin_x}]]

# Macro rows, from the south: each top edge goes up to the next grid line
proc macro_row_bottom {lowest} {
    set top [snap_up [expr {$lowest + $::macro_height}] $::macro_grid_pitch $::macro_grid_offset]
    on_grid [expr {$top - $::macro_height}]
}
set core_y0 $die_margin_y
set row_y(1) [macro_row_bottom [expr {$core_y0 + $south_gap}]]
set row_y(2) [macro_row_bottom [expr {$row_y(1) + $macro_height + $channel_height_h1}]]
set row_y(3) [macro_row_bottom [expr {$row_y(2) + $macro_height + $middle_gap}]]
set row_y(4) [macro_row_bottom [expr {$row_y(3) + $macro_height + $channel_height_h2}]]
set core_y1 [snap_up [expr {$row_y(4) + $macro_height + $north_gap}] $row_height $core_y0]
set die_y1 [on_grid [expr {$core_y1 + $die_margin_y}]]
set column_x(west) $west_x
set column_x(east) $east_x

# Regions that units are fenced into
for {set row 1} {$row <= 4} {incr row} {
    set row_top($row) [on_grid [expr {$row_y($row) + $macro_height}]]
}
set h1_west_x1 [snap_up [expr {$core_x0 + $h1_west_length}] $site_width $core_x0]
set region_box(h1_west) [list $core_x0 $row_top(1) $h1_west_x1 $row_y(2)]
set region_box(h1) [list $h1_west_x1 $row_top(1) $strip_x0 $row_y(2)]
set pin_end_x1 [snap_up [expr {$east_x + $h1_pin_end_length}] $site_width $core_x0]
set partial_box(h1_pin_end) [list $east_x $row_top(1) $pin_end_x1 $row_y(2)]
set region_box(h2) [list $core_x0 $row_top(3) $strip_x0 $row_y(4)]
# Where the settings give a length, H2's cells are thinned east of the column
# gap as H1's are, and H2's east end is a region of its own
if {[info exists h2_pin_end_length]} {
    set h2_pin_end_x1 [snap_up [expr {$east_x + $h2_pin_end_length}] $site_width $core_x0]
    set partial_box(h2_pin_end) [list $east_x $row_top(3) $h2_pin_end_x1 $row_y(4)]
}
# H2's whole channel, which the scan path follows
set channel_box(h2) $region_box(h2)
if {[info exists h2_east_length]} {
    set h2_east_x0 [snap_up [expr {$strip_x0 - $h2_east_length}] $site_width $core_x0]
    set region_box(h2) [list $core_x0 $row_top(3) $h2_east_x0 $row_y(4)]
    set region_box(h2_east) [list $h2_east_x0 $row_top(3) $strip_x0 $row_y(4)]
}
set strip_north_y0 [snap_up [expr {$core_y1 - $strip_north_length}] $row_height $core_y0]
set region_box(strip) [list $strip_x0 $core_y0 $core_x1 $strip_north_y0]
set region_box(strip_north) [list $strip_x0 $strip_north_y0 $core_x1 $core_y1]
set region_box(west) [list $core_x0 $row_y(1) $west_x $row_top(4)]

# Areas kept free of rows and cells, besides the macros
set blocked_box(column_gap) [list $gap_x0 $core_y0 $east_x $core_y1]
set blocked_box(south_gap) [list $core_x0 $core_y0 $strip_x0 $row_y(1)]
set blocked_box(middle_gap) [list $core_x0 $row_top(2) $strip_x0 $row_y(3)]
set blocked_box(north_gap) [list $core_x0 $row_top(4) $strip_x0 $core_y1]

# Boxes that spare groups are spread over: each channel in two halves either
# side of the column gap, the strip, its north end and the west gap
set spare_box(h1_west_half) [list $core_x0 $row_top(1) $gap_x0 $row_y(2)]
set spare_box(h1_east_half) [list $east_x $row_top(1) $strip_x0 $row_y(2)]
set spare_box(h2_west_half) [list $core_x0 $row_top(3) $gap_x0 $row_y(4)]
set spare_box(h2_east_half) [list $east_x $row_top(3) $strip_x0 $row_y(4)]
set spare_box(strip) $region_box(strip)
set spare_box(strip_north) $region_box(strip_north)
set spare_box(west) $region_box(west)

# Split the boxes listed in spare_box_halves into west and east halves, for
# a box too wide for one line of groups to reach its edges
if {[info exists spare_box_halves]} {
    foreach name $spare_box_halves {
        lassign $spare_box($name) x0 y0 x1 y1
        set middle [snap_up [expr {($x0 + $x1) / 2.0}] $site_width $core_x0]
        set spare_box(${name}_west) [list $x0 $y0 $middle $y1]
        set spare_box(${name}_east) [list $middle $y0 $x1 $y1]
    }
}
