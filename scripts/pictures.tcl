# Pictures of a layout

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(LAYOUT_DEF)
set out [file normalize $::env(OUT)]

# Image area: the whole die; without it a session with no window saves nothing
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]

# Cells and macros, without the supply grid and the metal
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 800 $out/placed.png
puts "pictures: $out/placed.png"

