# After the clock tree

# Join each memory clock gate to the register tree
# Each gate is joined to the net three buffer levels above the register leaf
# nearest to it, so the memory is clocked before its read and write
# registers. That covers most of the memories' 50 ps hold time on their
# inputs and costs nothing on paths that have a whole cycle beside the pins.
# Two levels above the leaf, the memories were clocked only 5 to 17 ps before
# their registers at FF, and 1,163 of the 1,829 hold buffers of run cts-8
# went on memory inputs.
set levels_above_leaf 3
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
  set parent $nearest
  for {set level 1} {$level < $levels_above_leaf} {incr level} {
    set tap [[$parent findITerm A] getNet]
    set driver ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set parent $driver
  }
  set tap [[$parent findITerm A] getNet]
  [$gate findITerm CLK] connect $tap
  puts [format "Clock tree: %s on %s, %d levels above the leaf %s %.1f um away" [$gate getName] [$tap getName] \
    $level [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# Size up the drivers of distant clock-gate enables
# The tree builder moves the clock gates, and no design repair follows. In
# run route-2 the lane gates 0 and 1 ended 80 to 95 um from the INVx1 that
# drives their shared enable, which read 0.327 ns of slew at SS against the
# 0.32 ns limit. An INVx3 brought it to 0.127 ns.
set enable_reach [expr {40 * [$block getDbUnitsPerMicron]}]
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm ENA] getNet]
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < $enable_reach} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  if {![regexp {^(INV|BUF)x[0-9p]+_ASAP7_75t_[A-Z]+$} $master -> function]} {
    continue
  }
  set stronger [$db findMaster ${function}x3_ASAP7_75t_L]
  if {$function eq "BUF"} {
    set stronger [$db findMaster BUFx4_ASAP7_75t_L]
  }
  $driver_inst swapMaster $stronger
  puts [format "Clock gate enable: %s drives %s over %.1f um, %s now %s" [$driver_inst getName] [$net getName] \
    [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}] $master [$stronger getName]]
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
