# Layout picture

read_db $::env(SAC_IMAGE_ODB)
set block [ord::get_db_block]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true

# Color the main blocks
set groups {u_lanes 0 u_softmax 1 u_layernorm 2 u_score 3 u_sequencer 4 u_config 5 u_regport 5 u_input 6 u_wmem 7 u_bank0 7 u_bank1 7 u_dmem 7 u_ibuf 7}
foreach inst [$block getInsts] {
  set top [lindex [split [$inst getName] /] 0]
  if {[dict exists $groups $top] && [[$inst getMaster] getType] ne "BLOCK"} {
    gui::highlight_inst [$inst getName] [dict get $groups $top]
  }
}

set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]] -resolution 0.1 $::env(SAC_IMAGE)
puts "Layout picture: $::env(SAC_IMAGE)"
exit
