# Timing model and constraints

set views $::env(SAC_VIEWS)
set corners $::env(SAC_VIEW_CORNERS)
set liberty [expr {[info exists ::env(SAC_VIEW_LIBERTY)] ? $::env(SAC_VIEW_LIBERTY) : ""}]
set constraints [expr {[info exists ::env(SAC_VIEW_CONSTRAINTS)] ? $::env(SAC_VIEW_CONSTRAINTS) : ""}]

# Keep a timing model to one corner
# With several corners loaded, write_timing_model gives every corner's model
# the delays of the first, so a fast model would hide hold misses.
if {$liberty ne "" && [llength $corners] != 1} {
  error "A timing model needs exactly one corner, not '$corners'"
}

# Take the sign-off branch of the SDC
# The flow's settings mark the implementation flow, in which the functional
# SDC leaves scan_en free. Without the mark it is held by case analysis, as
# sign-off and integration read it.
source $::env(PLATFORM_TCL)
unset ::sac_flow

# Read the libraries
if {[llength $corners] == 1} {
  foreach file $::env([string toupper $corners]_LIB_FILES) {
    read_liberty $file
  }
} else {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
}

# Read the layout
read_db $::env(SAC_VIEW_ODB)

# Read the parasitics at every corner
# The extraction rules hold one corner, so the same SPEF serves slow and fast.
proc read_parasitics {corners spef} {
  if {[llength $corners] == 1} {
    read_spef $spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
}
read_parasitics $corners $views/sac.spef

# Read the constraints with the clock tree built
# The port delays then count from the register nearest the mean clock
# arrival. Read the parasitics again afterwards, because the timer keeps each
# net's reduced model from before the SDC's loads.
set ::clock_tree_built 1
read_sdc $::env(SAC_VIEW_SDC)
set_propagated_clock [all_clocks]
read_parasitics $corners $views/sac.spef

# Report drivers without parasitics
report_parasitic_annotation

# Write the timing model
if {$liberty ne ""} {
  write_timing_model -library_name [file rootname [file tail $liberty]] -cell_name sac $liberty
  puts "Views: wrote [file tail $liberty]"
}

# Write the resolved constraints
if {$constraints ne ""} {
  write_sdc -no_timestamp $constraints
  puts "Views: wrote [file tail $constraints]"
}
