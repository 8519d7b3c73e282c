# Abstract, netlist and parasitics

set views $::env(SAC_VIEWS)

# Read the layout
read_db $::env(SAC_VIEW_ODB)

# Write the abstract
# Cover each layer that holds a shape with one obstruction, so that the top
# level routes around the macro and meets it only at its pins. The M9 straps
# stay VDD and VSS pins inside the M9 obstruction.
write_abstract_lef -bloat_occupied_layers $views/sac.lef
puts "Views: wrote sac.lef"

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
