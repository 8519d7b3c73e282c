# Setup repair after placement

# Repair setup against the placed wires, then legalize. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns

# Check the supply
source [file join [file dirname [info script]] check_grid.tcl]
