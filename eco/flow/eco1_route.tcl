# Trigger counter ECO, detailed routing and fill

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set started [clock seconds]
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/6_0_eco1.odb
source $::env(RESULTS_DIR)/6_0_eco1_state.tcl
set block [ord::get_db_block]
set db [ord::get_db]
puts "ECO: read the changed database, [llength $rerouted_names] nets to route"

# Read the constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(SAC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Test for a signal net, clock nets included
proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
set rerouted $rerouted_names

# Route the changed nets in detail
# The router's own schedule keeps every wire that it does not have to
# route. On a window of the changed database it left no violation and
# changed 6 of 9,330 kept nets, while a first pass in rip-up mode 4 with
# repair passes in mode 0 took half as long again and changed 90.
proc route_changed_nets {round} {
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco1_drc_$round.rpt -or_seed $::env(OR_SEED) -verbose 1
  return [drt::detailed_route_num_drvs]
}

# Route again after DRT-1231
# A kept release net that reaches a flop's SE pin only on the pin's M2 shape
# (sum[15] of u_group_sum in group 3 in runs eco1-1 and eco1-3) stops the
# first pass with DRT-1231, although pin access finds the pin's access
# point. Routing that net again from its pins cured it on a cut-out window
# of the database, so its wire is destroyed and the route repeated. The
# error returns no pin name, so the pins are read from the stage's log.
set handled_pins {}
proc route_with_retries {round} {
  global rerouted handled_pins
  set log $::env(LOG_DIR)/6_0_eco1_route.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {route_changed_nets $round} result]} {
      return $result
    }
    if {![string match *DRT-1231* $result] || $attempt == 8} {
      error $result
    }
    set stream [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    set cleared 0
    foreach {line pin} $pins {
      if {$pin in $handled_pins} {
        continue
      }
      lappend handled_pins $pin
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        error "DRT-1231 on $pin, whose net has no wire to clear"
      }
      odb::dbWire_destroy [[$iterm getNet] getWire]
      lappend rerouted [[$iterm getNet] getName]
      incr cleared
      puts "ECO: DRT-1231 on $pin, the wire of [[$iterm getNet] getName] destroyed"
    }
    if {!$cleared} {
      error "DRT-1231 again on pins already cleared"
    }
  }
}

# Destroy the wires of nets whose pins changed since a list was taken
proc destroy_changed_wires {pins_before} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![signal_net $net]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
      continue
    }
    lappend names $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $names
}

# List the pins of a net as one string
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [join [lsort $pins]]
}

# Read the shapes of a net's wire
# Segments and vias as boxes on their metal layer, a via on both. Patches
# are left out.
proc wire_shapes {wire} {
  if {![info exists ::wire_decoder]} {
    set ::wire_decoder [odb::dbWireDecoder]
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set shapes {}
  set layer ""
  set point ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set point ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      if {$op == $::odb::dbWireDecoder_POINT} {
        set next [lrange [$decoder getPoint] 0 1]
      } else {
        set next [lrange [$decoder getPoint_ext] 0 1]
      }
      if {$point eq ""} {
        set point $next
      }
      lassign $point x0 y0
      lassign $next x1 y1
      lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      set point $next
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      if {$op == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lassign $point x y
      lappend shapes [list $bottom $x $y $x $y] [list $top $x $y $x $y]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  return $shapes
}

# Find the kept wires that meet a pin across a worker's edge
# The first pass cuts the die into workers of 7 global-route cells from the
# origin. Where a worker's edge crosses a pin that has M2 shapes (the D, SI
# and SE pins of the scan flops, among others), and the net's wire reaches
# the pin on the side of the edge without the pin's access point, the
# worker on that side holds a piece of the net at the pin and no access
# point, and the router stops with DRT-1231. The release wire of net35732
# is cut at x = 139.650 um, 3 nm short of the M1 access point of the SE pin
# of sum[15] in u_group_sum of group 3, and that of u_bank1/_0136_ at
# x = 227.430 um, east of the SI access point of u_bank1/read_data[13].
# Windows cut out of the changed database stopped on both pins and routed
# once these wires were cleared.
proc nets_at_worker_edges {step shift} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![signal_net $net] || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes ""
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set left [$box xMin]
      set bottom [$box yMin]
      set right [$box xMax]
      set top [$box yMax]
      set edge_x [expr {(($left - $shift) / $step + 1) * $step + $shift}]
      set edge_y [expr {(($bottom - $shift) / $step + 1) * $step + $shift}]
      if {$edge_x >= $right && $edge_y >= $top} {
        continue
      }
      set upper 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] eq "M2"} {
            set upper 1
          }
        }
      }
      set points [$iterm getPrefAccessPoints]
      if {!$upper || [llength $points] == 0} {
        continue
      }

      # place the access point on the die
      set inst [$iterm getInst]
      lassign [$inst getLocation] origin_x origin_y
      lassign [[lindex $points 0] getPoint] x y
      if {[$inst getOrient] in {MY R180}} {
        set x [expr {[[$inst getMaster] getWidth] - $x}]
      }
      if {[$inst getOrient] in {MX R180}} {
        set y [expr {[[$inst getMaster] getHeight] - $y}]
      }
      set x [expr {$origin_x + $x}]
      set y [expr {$origin_y + $y}]

      # take the part of the pin across the edge from the access point
      set parts {}
      if {$edge_x < $right} {
        lappend parts [expr {$x > $edge_x ? [list $left $bottom $edge_x $top] : [list $edge_x $bottom $right $top]}]
      }
      if {$edge_y < $top} {
        lappend parts [expr {$y > $edge_y ? [list $left $bottom $right $edge_y] : [list $left $edge_y $right $top]}]
      }
      if {$shapes eq ""} {
        set shapes [wire_shapes [$net getWire]]
      }
      set hit 0
      foreach part $parts {
        lassign $part part_left part_bottom part_right part_top
        foreach shape $shapes {
          lassign $shape layer shape_left shape_bottom shape_right shape_top
          if {$shape_left <= $part_right && $shape_right >= $part_left
              && $shape_bottom <= $part_top && $shape_top >= $part_bottom} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
      if {$hit} {
        lappend found [list $net "[$inst getName]/[[$iterm getMTerm] getName]"]
        break
      }
    }
  }
  return $found
}

# Clear the kept wires at the workers' edges
# The router's first three iterations sweep the whole die with workers
# shifted by 0, 2 and 5 global-route cells. In run eco1-8 the second shift
# stopped on the D pin of u_layernorm/gain_product_q[3][17], whose kept
# wire crosses such an edge; the three grids take 1,221 wires there.
set_thread_count $::env(NUM_CORES)
pin_access
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set worker_step [expr {7 * $gcell}]
set edge_count 0
foreach offset {0 -2 -5} {
  set edge_nets [nets_at_worker_edges $worker_step [expr {$offset * $gcell}]]
  foreach item $edge_nets {
    lassign $item net pin
    puts "ECO: wire of [$net getName] cleared at $pin"
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
  }
  puts "ECO: [llength $edge_nets] kept wires cleared at the edges of workers of [expr {$worker_step / 1000.0}] um shifted by $offset cells"
  incr edge_count [llength $edge_nets]
}
puts "ECO: $edge_count kept wires cleared at worker edges"

set route_violations [route_with_retries 1]
puts "ECO: $route_violations violations left by detailed routing"

# Repair antennas with diodes
# Each diode joins a routed net, so that net alone is routed again.
set antenna_violations [check_antennas]
set antenna_before $antenna_violations
for {set round 2} {$round <= 4 && $antenna_violations > 0} {incr round} {
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  repair_antennas -diode_only
  set diode_nets [destroy_changed_wires $pins_before]
  lappend rerouted {*}$diode_nets
  puts "ECO: diodes on [llength $diode_nets] nets"
  set route_violations [route_with_retries $round]
  set antenna_violations [check_antennas]
}
puts "ECO: antenna violations $antenna_before before repair, $antenna_violations after"
puts "ECO: $route_violations violations left by detailed routing and antenna repair"

# Put the release's fillers back where no new cell stands
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $release_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach filler $fillers {
  lassign $filler name master orient location status
  set master [$db findMaster $master]
  lassign $location x y
  set x_max [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
}
set fillers_removed [expr {[llength $fillers] - $restored}]
puts "ECO: $restored release fillers put back, $fillers_removed gave way to new cells"

# Fill the rest and connect the supplies
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Give the release back its placement status
# The release stays locked through antenna repair, whose legalization would
# move it otherwise.
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $release_cells $name] 1]
    if {[$inst getLocation] ne [lindex [dict get $release_cells $name] 2]} {
      incr moved_cells
    }
  }
}
if {$moved_cells} {
  utl::error FLW 970 "$moved_cells release cells moved"
}

# Write the fill stage's result of the variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Report the change
set rerouted [lsort -unique $rerouted]
set seconds [expr {[clock seconds] - $started}]
set report [linsert $change_report end \
  "release fillers under new cells: $fillers_removed" \
  "release cells moved: $moved_cells" \
  [format "nets rerouted: %d of %d signal nets (%.2f%%)" [llength $rerouted] $signal_nets \
    [expr {100.0 * [llength $rerouted] / $signal_nets}]] \
  "detailed route violations: $route_violations, antenna violations $antenna_before before repair and $antenna_violations after" \
  [format "run time: change %d min %d s, routing %d min %d s" [expr {$change_seconds / 60}] [expr {$change_seconds % 60}] \
    [expr {$seconds / 60}] [expr {$seconds % 60}]]]
set stream [open $::env(RESULTS_DIR)/6_0_eco1_report.txt w]
puts $stream [join $report "\n"]
close $stream
foreach line $report {
  puts "ECO: $line"
}
