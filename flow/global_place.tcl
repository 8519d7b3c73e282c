# Before global placement

# Place the sliced registers
source [file join [file dirname [info script]] slices.tcl]

# Stitch the scan chains
# The rough placement of the step before gives each flop its location.
source [file join [file dirname [info script]] scan_stitch.tcl]
