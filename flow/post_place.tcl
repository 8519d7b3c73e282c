# Setup repair after placement

# Repair setup against the placed wires, then legalize. Hold waits for the
# clock tree. The landing checks leave the repair out, since none of them
# judges slack.
estimate_parasitics -placement
if {$::env(SAC_PLACE_REPAIR)} {
  repair_timing_helper -setup
} else {
  puts "Placement: setup repair left out (SAC_PLACE_REPAIR is 0)"
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns

# Check the supply
source [file join [file dirname [info script]] check_grid.tcl]
