# After the clock tree

# Join each memory clock gate to the register tree
# Each gate is joined to the net two buffer levels above the register leaf
# nearest to it, so the memory is clocked before its read and write
# registers. That covers most of the memories' 50 ps hold time on their
# inputs and costs nothing on paths that have a whole cycle beside the pins.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_core_regs [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 931 "the register tree of clk_core has no leaf buffers"
}
foreach entry $::sac_memory_gates {
  set gate [$block findInst [lindex $entry 0]]
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set tap [[$nearest findITerm A] getNet]
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [$iterm getInst]
    }
  }
  set tap [[$parent findITerm A] getNet]
  [$gate findITerm CLK] connect $tap
  puts [format "Clock tree: %s on %s, above the leaf %s %.1f um away" [$gate getName] [$tap getName] \
    [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# Read the SDC again
# With the tree built, at_mean_arrival measures each port budget from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SAC_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Report the tree
foreach memory {u_ibuf u_wmem u_bank0 u_bank1 u_dmem} {
  report_checks -path_delay min -to [get_pins $memory/u_macro/*] -format full_clock_expanded
}
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
