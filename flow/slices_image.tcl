# Slice picture

source [file join [file dirname [info script]] slice_bands.tcl]

read_db $::env(SAC_IMAGE_ODB)
set block [ord::get_db_block]
set groups [slices::build $block]

# Show cells and memories only
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# Colour the registers by kind
# Highlight groups 0 to 4 take the memory read and write registers, the lane
# operands, products and accumulators, then the port registers.
dict for {group definition} $groups {
  switch -glob -- $group {
    "* read" {set colour 0}
    "* write" {set colour 1}
    "lanes weight" - "lanes feature" {set colour 2}
    "lanes product" {set colour 3}
    "lanes accumulator" {set colour 4}
    default {set colour 5}
  }
  foreach member [dict get $definition members] {
    gui::highlight_inst [[dict get $member inst] getName] $colour
  }
}

set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]] \
  -resolution [expr {[info exists ::env(SAC_IMAGE_RESOLUTION)] ? $::env(SAC_IMAGE_RESOLUTION) : 0.05}] $::env(SAC_IMAGE)
puts "Slice picture: $::env(SAC_IMAGE)"
exit
