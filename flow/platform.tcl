# Session settings of every flow stage

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Mark the implementation flow
# The functional SDC then leaves scan_en free of case analysis.
set ::sac_flow 1

# Stop on a name that matches nothing
# OpenSTA only warns when get_ports, get_pins, get_cells, get_nets, get_clocks
# or get_lib_cells finds nothing, and a constraint on an empty list is then
# silently lost. Raise those warnings as errors.
if {[info commands ::sta::sta_warn_unchecked] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    if {[string match "* not found." $message]} {
      utl::error STA $id "$message An SDC name must match an object."
    }
    ::sta::sta_warn_unchecked $id $message
  }
}
