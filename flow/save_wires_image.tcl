# Layout picture with wires

read_db $::env(SAC_IMAGE_ODB)
set block [ord::get_db_block]

# Show the wires and the supply grid
# Cells are left out, so that signal wires on M1 to M7 and the M8 and M9
# straps are seen.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true

set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]] -resolution 0.1 $::env(SAC_IMAGE)
puts "Layout picture with wires: $::env(SAC_IMAGE)"
exit
