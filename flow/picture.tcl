# Picture of the routed layout

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(LAYOUT_DEF)

# Image area: the whole die; without it a session with no window saves nothing
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]

# Signal routes, macros and cells; the met5 straps would cover the rest
gui::set_display_controls "Layers/met5" visible false
gui::set_display_controls "Layers/via4" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 1200 $::env(OUT)
puts "picture: $::env(OUT)"
