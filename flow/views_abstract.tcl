# Abstract, netlist and parasitics

set views $::env(SAC_VIEWS)

# Read the layout
read_db $::env(SAC_VIEW_ODB)

# Write the abstract
# Cover each layer that holds a shape with one obstruction, so that the top
# level routes around the macro and meets it only at its pins. The M9 straps
# stay VDD and VSS pins inside the M9 obstruction.
set abstract $views/sac.lef
write_abstract_lef -bloat_occupied_layers $abstract.raw

# Find the die and the signal layers
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_rect [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  format %g [expr {double($value) / $unit}]
}]
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set signal_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend signal_layers [$layer getName]
  }
}

# Widen the signal layers' obstructions to the die
# write_abstract_lef bloats each layer only to the extent of the macro's
# shapes, which leaves a rim of the outline open to the top level's router.
# Each signal layer therefore gets one obstruction over the whole die. The
# pins stay inside the obstruction, as write_abstract_lef writes them.
set channel [open $abstract.raw]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set output [list "# sac abstract, written by write_abstract_lef -bloat_occupied_layers and" \
  "# flow/views_abstract.tcl, which widens the obstructions on $signal_layers to the die," \
  "# from the final database of run $::env(SAC_VIEW_RUN)"]
set in_obstruction 0
set widened {}
set skip 0
foreach line $lines {
  if {!$in_obstruction} {
    lappend output $line
    set in_obstruction [regexp {^\s*OBS\s*$} $line]
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} {
    foreach layer $signal_layers {
      if {$layer ni $widened} {
        lappend output "    LAYER $layer ;" "     RECT  $die_rect ;"
        lappend widened $layer
      }
    }
    lappend output $line
    set in_obstruction 0
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend output $line
    set skip [expr {$layer in $signal_layers}]
    if {$skip} {
      lappend output "     RECT  $die_rect ;"
      lappend widened $layer
    }
  } elseif {!$skip} {
    lappend output $line
  }
}
if {[lsort -unique $widened] ne [lsort $signal_layers]} {
  error "sac.lef has no OBS section to widen on $signal_layers"
}
set channel [open $abstract w]
puts $channel [join $output \n]
close $channel
file delete $abstract.raw
puts "Views: wrote sac.lef, obstructions on $signal_layers over the die $die_rect um"

# Write the netlist without physical-only cells
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/sac.v
puts "Views: wrote sac.v"

# Extract the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file delete $views/sac.spef
write_spef $views/sac.spef
if {![file exists $views/sac.spef]} {
  error "Extraction wrote no sac.spef, as happens for a database without routing"
}
puts "Views: wrote sac.spef"
