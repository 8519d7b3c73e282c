# Trigger counter ECO on the final database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set started [clock seconds]
set_thread_count $::env(NUM_CORES)
read_db $::env(SAC_ECO1_START)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
puts "ECO: read $::env(SAC_ECO1_START), [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

# Read the constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(SAC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Escape a netlist name as the database holds it
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Test for a signal net, clock nets included
proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# List the pins of a net as one string
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [join [lsort $pins]]
}

# Remove the fillers
# Their names and places are kept, so that the fillers where no new cell
# stands go back as they were.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation] \
      [$inst getPlacementStatus]]
  }
}
remove_fillers
puts "ECO: [llength $fillers] filler cells removed"

# Record the release
# Every cell's master and placement status and every net's pins, so that
# the changed nets and cells are found by comparison at the end.
set release_cells [dict create]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}
set release_nets [dict create]
foreach net [$block getNets] {
  dict set release_nets [$net getName] [net_pins $net]
}
set signal_nets 0
foreach net [$block getNets] {
  incr signal_nets [signal_net $net]
}
puts "ECO: [dict size $release_cells] release cells, $signal_nets signal nets"

# Lock the release in place
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

# Start the incremental global route
# The guides of the routed database are loaded first, so that only the nets
# changed below get new ones. A database without guides is routed globally
# once more; detailed routing keeps the wires of every net left unchanged.
if {![grt::have_routes]} {
  puts "ECO: the start database holds no guides, global routing again"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}
global_route -start_incremental

# Measure the release before the change
# Every register data pin's setup and hold slack is kept, to be compared
# with the slack after the change.
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [format "ECO release: corner %s setup WNS %.2f ps, hold WNS %.2f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
set release_slack [dict create]
foreach pin [all_registers -data_pins] {
  dict set release_slack [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Read the changed cones
set stream [open $::env(SAC_ECO1_CONES)]
set records [lsearch -all -inline -not -glob [split [read $stream] "\n"] {#*}]
close $stream
set records [lsearch -all -inline -not -exact $records {}]
puts "ECO: [llength $records] records in $::env(SAC_ECO1_CONES)"

# Measure the setup slack at the driver of a net
proc driver_slack {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1e6
  }
  set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : 1e6}]
}

# Find the nearest copy of a signal with setup slack to spare
# Repair split many release nets with buffers, and every net behind those
# buffers carries the same signal. A new load goes on the net nearest the
# driver that has 80 ps of setup slack, or else on the one with the most,
# since the net it joins is routed again.
proc spare_copy {net} {
  upvar leaf_slack leaf_slack
  set best $net
  set best_slack [driver_slack $net]
  set nets [list $net]
  for {set depth 0} {$depth < 4 && $best_slack < 80 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^BUFx} [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend further $output
        }
      }
    }
    foreach output $further {
      set slack [driver_slack $output]
      if {$slack > $best_slack} {
        set best $output
        set best_slack $slack
      }
    }
    set nets $further
  }
  dict set leaf_slack $best $best_slack
  return $best
}

# Join the leaves to the release's nets
# The setup slack at each leaf's driver is kept for the buffering below.
set nets [dict create]
set leaf_slack [dict create]
foreach record $records {
  if {[lindex $record 0] ne "leaf"} {
    continue
  }
  lassign $record - name kind object pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $object]
    if {$bterm eq "NULL"} {
      utl::error FLW 961 "leaf port $object is not in the database"
    }
    set net [$bterm getNet]
  } else {
    set inst [$block findInst [db_name $object]]
    if {$inst eq "NULL"} {
      utl::error FLW 962 "leaf cell $object is not in the database"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [db_name "${object}_$pin"]]
      $iterm connect $net
    }
    set net [spare_copy $net]
  }
  dict set nets $name $net
}
puts "ECO: [dict size $nets] leaves joined to release nets"

# Measure the nets that feed the changed registers
# A gate left without loads whose input net has little setup slack is kept,
# so that the net keeps its pins and its wire: a release net that lost a
# load was routed again and lost up to 13 ps.
set cone_slack [dict create]
set nets_to_visit {}
foreach record $records {
  if {[lindex $record 0] eq "register" && [lindex $record 2] eq "changed"} {
    set register [$block findInst [db_name [lindex $record 1]]]
    if {$register ne "NULL"} {
      lappend nets_to_visit [[$register findITerm D] getNet]
    }
  }
}
while {[llength $nets_to_visit]} {
  set net [lindex $nets_to_visit end]
  set nets_to_visit [lrange $nets_to_visit 0 end-1]
  if {[dict exists $cone_slack [$net getName]]} {
    continue
  }
  dict set cone_slack [$net getName] [driver_slack $net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] ne "NULL"} {
    continue
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [signal_net [$iterm getNet]]} {
      lappend nets_to_visit [$iterm getNet]
    }
  }
}
puts "ECO: slack of [dict size $cone_slack] nets in the changed registers' release cones"

# Find or create a net of the copy by name
proc copy_net {name} {
  upvar nets nets
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  }
  return [dict get $nets $name]
}

# Copy the cones
set new_cells {}
foreach record $records {
  if {[lindex $record 0] ne "cell"} {
    continue
  }
  set master [$db findMaster [lindex $record 2]]
  set inst [odb::dbInst_create $block $master [db_name [lindex $record 1]]]
  foreach {pin name} [lrange $record 3 end] {
    [$inst findITerm $pin] connect [copy_net $name]
  }
  lappend new_cells $inst
}
set copied_gates [llength $new_cells]
puts "ECO: $copied_gates gates copied"

# Move the changed registers' inputs and create the new flops
# New flops are the SDFH twins of the synthesized DFFHQN flops, as in the
# floorplan's scan swap.
set old_inputs {}
set changed_registers {}
set new_flops {}
set changed_flops 0
foreach record $records {
  if {[lindex $record 0] ne "register"} {
    continue
  }
  set pins [lassign $record - name state type]
  if {$state eq "changed"} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      utl::error FLW 963 "changed register $name is not in the database"
    }
    set input [$inst findITerm D]
    lappend changed_registers $inst
    lappend old_inputs [$input getNet]
    $input disconnect
    $input connect [copy_net [dict get $pins D]]
    incr changed_flops
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $type -> drive flavor]} {
    utl::error FLW 964 "new register $name is a $type, which has no scan twin"
  }
  if {[dict get $pins CLK] ne "clk_core"} {
    utl::error FLW 965 "new register $name is clocked by [dict get $pins CLK]; only clk_core leaves are joined"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] [db_name $name]]
  [$inst findITerm D] connect [copy_net [dict get $pins D]]
  [$inst findITerm QN] connect [copy_net [dict get $pins QN]]
  lappend new_cells $inst
  lappend new_flops $inst
}
puts "ECO: $changed_flops changed registers moved to their new cones, [llength $new_flops] new scan flops"

# Remove the gates that drive nothing
# Each removed gate's input nets are checked in the next round, down to the
# registers, ports and memories.
set removed_cells 0
set removed_nets 0
set kept_cells 0
set candidates [lmap net $old_inputs {$net getName}]
while {[llength $candidates]} {
  set next {}
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    if {$driver ne ""} {
      set master [$driver getMaster]
      if {[$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH} || [$driver findITerm CLK] ne "NULL"} {
        continue
      }
      set busy 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $name} {
          set busy 1
        }
      }
      if {$busy} {
        continue
      }
      set tight 0
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [dict exists $cone_slack [$input getName]]
            && [dict get $cone_slack [$input getName]] < 50} {
          set tight 1
        }
      }
      if {$tight} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm disconnect
          }
        }
        odb::dbNet_destroy $net
        incr removed_nets
        incr kept_cells
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $driver
      incr removed_cells
    }
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
      incr removed_nets
    }
  }
  set candidates [lsort -unique $next]
}
puts "ECO: $removed_cells gates that drove nothing removed, $kept_cells kept for tight nets, $removed_nets nets removed"

# Find the centre of a cell or port
proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place the new cells at the mean of their pins
# Each net pulls a cell to the mean of its other pins. Release cells and
# ports stay where they are, and the new cells' places are taken again
# until no cell moves more than a site.
set fixed [dict create]
set movable [dict create]
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new $inst 1
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $fixed $net]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    set members {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $is_new $other_inst]} {
        lappend members $other_inst
        continue
      }
      lassign [pin_centre $other_inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [pin_centre $bterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    dict set fixed $net [list $sum_x $sum_y $count]
    dict set movable $net [lsort -unique $members]
  }
}
set places [dict create]
set mean_x 0
set mean_y 0
set anchored 0
foreach net [dict keys $fixed] {
  lassign [dict get $fixed $net] sum_x sum_y count
  if {$count} {
    set mean_x [expr {$mean_x + double($sum_x) / $count}]
    set mean_y [expr {$mean_y + double($sum_y) / $count}]
    incr anchored
  }
}
if {!$anchored} {
  utl::error FLW 966 "no new cell connects to a release cell or port"
}
foreach inst $new_cells {
  dict set places $inst [list [expr {$mean_x / $anchored}] [expr {$mean_y / $anchored}]]
}
set site [[lindex [$block getRows] 0] getSite]
set tolerance [$site getWidth]
for {set round 1} {$round <= 200} {incr round} {
  set moved 0
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set terms 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $fixed $net]} {
        continue
      }
      lassign [dict get $fixed $net] net_x net_y count
      foreach member [dict get $movable $net] {
        if {$member ne $inst} {
          lassign [dict get $places $member] x y
          set net_x [expr {$net_x + $x}]
          set net_y [expr {$net_y + $y}]
          incr count
        }
      }
      if {$count} {
        set sum_x [expr {$sum_x + $net_x / $count}]
        set sum_y [expr {$sum_y + $net_y / $count}]
        incr terms
      }
    }
    if {!$terms} {
      continue
    }
    lassign [dict get $places $inst] old_x old_y
    set x [expr {$sum_x / $terms}]
    set y [expr {$sum_y / $terms}]
    set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
    dict set places $inst [list $x $y]
  }
  if {$moved < $tolerance} {
    break
  }
}
puts [format "ECO: initial places settled after %d rounds, last move %.2f um" $round [expr {double($moved) / $units}]]

# Spread the new cells over the free rows
# The mean places pile the counters around a few points in the south
# centre, and legalization then filled every free site there. In run
# eco1-7 one 10 um tile held 1,125 new pins beside 1,472 release pins
# (2,597, where the release's busiest tile has 2,143), and detailed routing
# still had 1,855 violations after eight passes. Each 5 um tile now takes
# new cells up to a tenth of its free row area, and a cell that finds no
# room goes to the nearest tile that has it. Trials of the stage with a
# tenth, 15% and 30% gave a busiest tile of 2,180, 2,257 and 2,478 pins.
set spread_share 0.1
set tile [expr {5 * $units}]
set room [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set tile_y [expr {([$box yMin] + $height / 2) / $tile}]
  for {set tile_x [expr {[$box xMin] / $tile}]} {$tile_x * $tile < [$box xMax]} {incr tile_x} {
    set left [expr {max([$box xMin], $tile_x * $tile)}]
    set right [expr {min([$box xMax], ($tile_x + 1) * $tile)}]
    dict incr room "$tile_x $tile_y" [expr {($right - $left) * $height}]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lassign [pin_centre $inst] x y
  set key "[expr {$x / $tile}] [expr {$y / $tile}]"
  if {[dict exists $room $key]} {
    set master [$inst getMaster]
    dict incr room $key [expr {-[$master getWidth] * [$master getHeight]}]
  }
}
dict for {key area} $room {
  dict set room $key [expr {max(0.0, $spread_share * $area)}]
}
set spread 0
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set home_x [expr {int($x) / $tile}]
  set home_y [expr {int($y) / $tile}]
  set found ""
  for {set radius 0} {$radius <= 40 && $found eq ""} {incr radius} {
    set best ""
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      for {set dy -$radius} {$dy <= $radius} {incr dy} {
        if {max(abs($dx), abs($dy)) != $radius} {
          continue
        }
        set key "[expr {$home_x + $dx}] [expr {$home_y + $dy}]"
        if {![dict exists $room $key] || [dict get $room $key] < $area} {
          continue
        }
        set distance [expr {$dx * $dx + $dy * $dy}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $key]
        }
      }
    }
    if {$best ne ""} {
      set found [lindex $best 1]
    }
  }
  if {$found eq ""} {
    utl::error FLW 971 "no free row area for [$inst getName] within 200 um of its place"
  }
  dict set room $found [expr {[dict get $room $found] - $area}]
  lassign $found tile_x tile_y
  if {$tile_x != $home_x || $tile_y != $home_y} {
    set x [expr {min(max($x, $tile_x * $tile), ($tile_x + 1) * $tile - 1)}]
    set y [expr {min(max($y, $tile_y * $tile), ($tile_y + 1) * $tile - 1)}]
    dict set places $inst [list $x $y]
    incr spread
  }
}
puts [format "ECO: %d new cells moved to other tiles of 5 um, each tile filled to %.0f%% of its free rows" \
  $spread [expr {100 * $spread_share}]]
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Buffer the new loads of release nets
# A release net whose driver has less than 80 ps of setup slack, or that
# the copy reads more than twice, gets a new buffer beside its driver for
# the new loads, twelve to a buffer, so that the driver keeps about its own
# load. Unbuffered, an inverter of address_q[0] took a hundred loads and a
# slew of 519 ps, and one new load far from an inverter of beta[45] took a
# release path from 0.1 to -43 ps.
set new_loads [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $release_nets [$net getName]]} {
      dict lappend new_loads $net $iterm
    }
  }
}
set load_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set load_buffers 0

# Estimate from the placement while cells are added
# The new nets get global routes only at the end of the incremental route,
# and insert_buffer stops on them with EST-0104.
estimate_parasitics -placement

# Insert the buffers beside the drivers
dict for {net iterms} $new_loads {
  set tight [expr {[dict exists $leaf_slack $net] && [dict get $leaf_slack $net] < 80}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ([llength $iterms] <= 2 && !$tight)} {
    continue
  }
  lassign [pin_centre [$driver getInst]] x y
  for {set first 0} {$first < [llength $iterms]} {incr first 12} {
    set group [lrange $iterms $first [expr {$first + 11}]]
    set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $load_cell -load_pins $pins -buffer_name eco1_load_buffer_$load_buffers \
      -net_name eco1_load_net_$load_buffers -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set buffer [[[[lindex $group 0] getNet] getFirstOutput] getInst]
    lappend new_cells $buffer
    dict set is_new $buffer 1
    incr load_buffers
  }
}
puts "ECO: $load_buffers buffers for the new loads of [dict size $new_loads] release nets"

# Legalize the new cells alone
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set far 0
foreach inst $new_cells {
  if {![dict exists $places $inst]} {
    continue
  }
  lassign [dict get $places $inst] x y
  lassign [pin_centre $inst] placed_x placed_y
  set far [expr {max($far, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "ECO: new cells legalized, the farthest %.2f um from its initial place" [expr {double($far) / $units}]]

# Collect the release flops and the new flops' module
set module [lindex [split [[lindex $new_flops 0] getName] /] 0]
set release_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new $inst]} {
    lappend release_flops $inst
  }
}

# Order the new flops by place
# The new flops are walked in bands of 10 um that alternate in x, and the
# walk is cut into groups of 16 for the clock and scan-enable buffers.
set band [expr {10 * $units}]
set bands [dict create]
foreach inst $new_flops {
  lassign [pin_centre $inst] x y
  dict lappend bands [expr {$y / $band}] [list $x $inst]
}
set walk {}
set eastward 1
foreach key [lsort -integer [dict keys $bands]] {
  set row [lsort -integer -index 0 [dict get $bands $key]]
  if {!$eastward} {
    set row [lreverse $row]
  }
  lappend walk {*}[lmap entry $row {lindex $entry 1}]
  set eastward [expr {!$eastward}]
}
set group_size 16
set groups {}
for {set first 0} {$first < [llength $walk]} {incr first $group_size} {
  lappend groups [lrange $walk $first [expr {$first + $group_size - 1}]]
}

# Drive a group's pins from a new buffer
# The buffer stands at the group's centre, and its input joins the nearest
# candidate net that no other new buffer has taken, so each release net
# gains one pin.
proc group_buffer {group pin candidates master name} {
  upvar taken taken
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [pin_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net net_x net_y
    if {[dict exists $taken $net]} {
      continue
    }
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 967 "no free net for the $pin buffer $name"
  }
  dict set taken $best 1
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [$best getSigType]
  [$buffer findITerm Y] connect $net
  foreach inst $group {
    [$inst findITerm $pin] connect $net
  }
  return $buffer
}

# Clock the new flops through new buffers
# Each group of 16 gets a BUFx8, as the tree's leaves have, on a clk_core
# leaf that already clocks the module's flops. A leaf that took 16 flops
# itself would clock its release flops 6 to 9 ps later at SS, against 5.8 ps
# of setup slack; one buffer input delays them by well under 1 ps.
set leaves [dict create]
foreach inst $release_flops {
  if {[lindex [split [$inst getName] /] 0] ne $module} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set root [[[$driver getInst] findITerm A] getNet]
  for {set depth 0} {$depth < 16 && ![llength [$root getBTerms]]} {incr depth} {
    set root_driver [$root getFirstOutput]
    if {$root_driver eq "NULL" || [[$root_driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set root [[[$root_driver getInst] findITerm A] getNet]
  }
  if {[lsearch [lmap bterm [$root getBTerms] {$bterm getName}] clk_core] < 0} {
    continue
  }
  dict set leaves $net [concat $net [pin_centre [$driver getInst]]]
}
set taken [dict create]
set clock_buffers {}
set index 0
foreach group $groups {
  set buffer [group_buffer $group CLK [dict values $leaves] [$db findMaster BUFx8_ASAP7_75t_L] eco1_clkbuf_$index]
  lappend clock_buffers $buffer
  lappend new_cells $buffer
  dict set is_new $buffer 1
  puts "ECO: clock buffer [$buffer getName] for [llength $group] flops on [[[$buffer findITerm A] getNet] getName]"
  incr index
}

# Take the scan enable through new buffers
set enable_nets [dict create]
foreach inst $release_flops {
  set net [[$inst findITerm SE] getNet]
  if {![dict exists $enable_nets $net]} {
    dict set enable_nets $net [concat $net [pin_centre $inst]]
  }
}
set taken [dict create]
set index 0
foreach group $groups {
  set buffer [group_buffer $group SE [dict values $enable_nets] [$db findMaster BUFx4_ASAP7_75t_L] eco1_sebuf_$index]
  lappend new_cells $buffer
  dict set is_new $buffer 1
  incr index
}
puts "ECO: [llength $groups] clock buffers and [llength $groups] scan-enable buffers for [llength $new_flops] new flops"

# Follow a scan path to the next scan input
# Buffers and inverters that hold repair put on a scan path are passed.
proc next_scan_input {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

# Trace the clk_core chains
# Chain 8 is the clk_reg chain.
set chains {}
for {set index 0} {$index < 8} {incr index} {
  set chain {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set input [next_scan_input $net]] ne ""} {
    set inst [$input getInst]
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains $chain
  puts "ECO: scan chain $index holds [llength $chain] flops"
}

# Stitch the new flops in runs of 32
# Each run goes between the two neighbouring flops of a chain, of a chain
# that no other run took, with the shortest detour; either direction of
# the run may be taken. An even run keeps the chain's polarity, and runs of
# 32 keep the chains within about 3% of each other.
set run_size 32
if {$run_size % 2} {
  utl::error FLW 968 "runs of $run_size inverting flops would invert the chains"
}
set used {}
set after_flops {}
for {set first 0} {$first < [llength $walk]} {incr first $run_size} {
  set run [lrange $walk $first [expr {$first + $run_size - 1}]]
  if {[llength $run] % 2} {
    utl::error FLW 968 "a run of [llength $run] new flops would invert its chain"
  }
  set best ""
  for {set index 0} {$index < 8} {incr index} {
    if {[lsearch $used $index] >= 0} {
      continue
    }
    set chain [lindex $chains $index]
    foreach order [list $run [lreverse $run]] {
      lassign [pin_centre [lindex $order 0]] first_x first_y
      lassign [pin_centre [lindex $order end]] last_x last_y
      for {set position 0} {$position < [llength $chain] - 1} {incr position} {
        lassign [pin_centre [lindex $chain $position]] a_x a_y
        lassign [pin_centre [lindex $chain [expr {$position + 1}]]] b_x b_y
        set detour [expr {abs($a_x - $first_x) + abs($a_y - $first_y) + abs($last_x - $b_x) + abs($last_y - $b_y)
                          - abs($a_x - $b_x) - abs($a_y - $b_y)}]
        if {$best eq "" || $detour < $best} {
          set best $detour
          set best_chain $index
          set best_position $position
          set best_order $order
        }
      }
    }
  }
  set chain [lindex $chains $best_chain]
  set before [lindex $chain $best_position]
  set after [lindex $chain [expr {$best_position + 1}]]
  set input [$after findITerm SI]
  set net [$input getNet]
  $input disconnect
  foreach inst $best_order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $input connect $net
  set chain [linsert $chain [expr {$best_position + 1}] {*}$best_order]
  lset chains $best_chain $chain
  lappend used $best_chain
  lappend after_flops $after
  if {[regexp {sync.*stage_q\\?\[0\\?\]} [[lindex $chain end] getName]]} {
    utl::error FLW 969 "scan chain $best_chain would end on a synchronizer's first stage"
  }
  puts [format "ECO: %d new flops into scan chain %d between %s and %s (%.1f um detour), %d flops in the chain" \
    [llength $best_order] $best_chain [$before getName] [$after getName] [expr {double($best) / $units}] [llength $chain]]
}

# Legalize the new buffers
detailed_placement

# Route the changed nets globally
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [format "ECO before repair: corner %s setup WNS %.2f ps, hold WNS %.2f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# Keep the release out of the repair
# Release cells and the release nets whose pins did not change are marked
# do-not-touch, so repair sizes and buffers only the new cells and the nets
# they read. A do-not-touch net that a new cell reads stopped repair_timing
# with ODB-0373 as soon as it swapped or buffered that cell's pins.
set release_net_objects {}
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $release_nets $name] && [dict get $release_nets $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend release_net_objects $net
  }
}

# Measure the worst slack of the new paths
# Every new path ends at a new flop, at a changed register or at the scan
# input after the new run.
set endpoints {}
foreach inst [concat $new_flops $changed_registers] {
  lappend endpoints [get_pins "[$inst getName]/D"]
}
foreach inst [concat $new_flops $after_flops] {
  lappend endpoints [get_pins "[$inst getName]/SI"]
}
proc new_path_slack {endpoints kind} {
  set worst ""
  foreach pin $endpoints {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
puts [format "ECO new paths before repair: setup %.2f ps, hold %.2f ps" \
  [new_path_slack $endpoints max] [new_path_slack $endpoints min]]
report_checks -path_delay max -to $endpoints -fields {slew cap fanout}

# Repair setup by sizing the new cells
# repair_timing leaves do-not-touch cells alone only when it sizes: its
# buffering, cloning and pin swaps stopped with ODB-0370 on release cells.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence sizeup,vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_buffering -skip_last_gasp -verbose

# Repair hold with buffers at the new endpoints
# Each round puts one buffer before every new endpoint still under the
# release's hold margin that has the setup room for it.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
set hold_buffers 0
for {set round 1} {$round <= 6} {incr round} {
  set fixed 0
  foreach pin $endpoints {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || $hold >= $hold_margin
        || ([string is double -strict $setup] && $setup < $hold_margin + 30)} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [pin_centre [$iterm getInst]] x y
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list [expr {double($x) / $units}] \
      [expr {double($y) / $units}]] -buffer_name eco1_hold_$hold_buffers -net_name eco1_hold_net_$hold_buffers
    incr hold_buffers
    incr fixed
  }
  if {!$fixed} {
    break
  }
  estimate_parasitics -placement
}
puts "ECO: $hold_buffers hold buffers at the new endpoints"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [format "ECO after repair: corner %s setup WNS %.2f ps, hold WNS %.2f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
puts [format "ECO new paths after repair: setup %.2f ps, hold %.2f ps" \
  [new_path_slack $endpoints max] [new_path_slack $endpoints min]]
report_checks -path_delay max -to $endpoints -fields {slew cap fanout}
report_checks -path_delay min -to $endpoints
report_tns
check_placement -verbose

# Compare the release's slack
# A release endpoint counts as worse when it lost more than 1 ps and is
# under 10 ps of slack, and as new when it went below zero.
set worse 0
set violations 0
set worst_loss 0.0
dict for {name slacks} $release_slack {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach before $slacks kind {max min} {
    set now [get_property $pin slack_$kind]
    if {![string is double -strict $before] || ![string is double -strict $now]
        || abs($before) > 1e6 || abs($now) > 1e6} {
      continue
    }
    set loss [expr {$before - $now}]
    if {$loss > 1.0 && $now < 10.0} {
      incr worse
      set worst_loss [expr {max($worst_loss, $loss)}]
      if {$now < 0 && $before >= 0} {
        incr violations
        puts [format "ECO: release endpoint %s %s slack %.2f ps, was %.2f ps" $name $kind $now $before]
      }
    }
  }
}
puts [format "ECO: %d release endpoint slacks under 10 ps lost more than 1 ps, up to %.2f ps; %d new violations" \
  $worse $worst_loss $violations]

# Let the release be touched again
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net $release_net_objects {
  $net setDoNotTouch 0
}

# Count the changes
set added_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $release_cells $name]} {
    incr added_cells
  } elseif {[lindex [dict get $release_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized_cells
  }
}
set resized_new 0
foreach record $records {
  if {[lindex $record 0] eq "cell"} {
    set inst [$block findInst [db_name [lindex $record 1]]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $record 2]} {
      incr resized_new
    }
  }
}
set removed_release [expr {[dict size $release_cells] - ([llength [$block getInsts]] - $added_cells)}]

# Destroy the wires of every net whose pins changed
set rerouted {}
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $release_nets $name] && [dict get $release_nets $name] eq [net_pins $net]} {
    continue
  }
  lappend rerouted $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: wires of [llength $rerouted] nets destroyed for routing"

# Write the changed database for the routing stage
# What the routing stage needs of the release and of the change goes into a
# Tcl file beside it: the release cells' masters and places, the fillers,
# the nets to route and the counts for the report.
write_db $::env(RESULTS_DIR)/6_0_eco1.odb
set stream [open $::env(RESULTS_DIR)/6_0_eco1_state.tcl w]
puts $stream [list set release_cells $release_cells]
puts $stream [list set fillers $fillers]
puts $stream [list set rerouted_names [lmap net $rerouted {$net getName}]]
puts $stream [list set signal_nets $signal_nets]
puts $stream [list set change_seconds [expr {[clock seconds] - $started}]]
set report [list \
  "Trigger counter ECO on $::env(SAC_ECO1_START)" \
  [format "cells added: %d (%d gates and %d flops of the cones, %d load, %d clock and %d scan-enable buffers, %d hold buffers, %d by sizing repair)" \
    $added_cells $copied_gates [llength $new_flops] $load_buffers [llength $clock_buffers] [llength $groups] $hold_buffers \
    [expr {$added_cells - [llength $new_cells] - $hold_buffers}]] \
  "cells removed: $removed_release release gates that drove nothing" \
  "release gates kept without loads, for nets under 50 ps of setup slack: $kept_cells" \
  "cells resized: $resized_cells release cells, $resized_new copied cells" \
  "new scan flops: [llength $new_flops], changed registers: $changed_flops" \
  "scan chains: [join [lmap chain $chains {llength $chain}] {, }] flops, new runs in chains [join $used {, }]" \
  "new clock buffers: [llength $clock_buffers], each on its own clk_core leaf" \
  [format "release endpoints under 10 ps that lost over 1 ps: %d (up to %.2f ps), new violations: %d" \
    $worse $worst_loss $violations]]
foreach corner $::env(CORNERS) {
  lappend report [format "estimate after repair, corner %s: setup WNS %.2f ps, hold WNS %.2f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
puts $stream [list set change_report $report]
close $stream
foreach line $report {
  puts "ECO: $line"
}
