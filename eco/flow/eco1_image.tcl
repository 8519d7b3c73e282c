# ECO layout picture

read_db $::env(SAC_IMAGE_ODB)
source $::env(SAC_IMAGE_STATE)
set block [ord::get_db_block]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true

# Mark the cells that the ECO added
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [dict exists $release_cells [$inst getName]]} {
    continue
  }
  gui::highlight_inst [$inst getName] 1
  incr added
}
puts "ECO picture: $added added cells marked"

set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]] -resolution 0.1 $::env(SAC_IMAGE)
puts "ECO picture: $::env(SAC_IMAGE)"
exit
