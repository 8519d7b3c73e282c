# M8 power mesh

# pdngen stops on M8 straps over the rows (PDN-0179), so the horizontal half
# of the mesh is drawn here, after pdngen, from what the grid already holds.
# Each strap lies on a rail of its own net, every third rail of each net, so
# that it covers that rail's stacks to M9 and clears the stacks of the rails
# on either side by 0.05 um. Straps end where their rail ends, at the
# memories' halos.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findVia VIA89]
set strap_width [expr {round(0.400 * $dbu)}]
set rail_pitch [expr {round(0.270 * $dbu)}]
set rail_step 3
set cut_pitch [expr {round(0.114 * $dbu)}]
set core [$block getCoreArea]

# Collect the rails and the M9 straps
set rails {}
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list $net_name [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      } elseif {$layer eq $m9} {
        lappend straps [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
if {![llength $rails] || ![llength $straps]} {
  utl::error FLW 950 "power mesh: found [llength $rails] M2 rails and [llength $straps] M9 straps"
}

# Find the existing M8 to M9 cuts
# The rail stacks already hold a row of cuts at each crossing. Their
# positions give the columns of the added rows.
array set stack_cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] ne "V8"} {
          continue
        }
        set x [expr {[$box getViaXY] ne "" ? [lindex [$box getViaXY] 0] : 0}]
        set y [lindex [$box getViaXY] 1]
        set cut_x [expr {$x + ([$shape xMin] + [$shape xMax]) / 2}]
        set cut_y [expr {$y + ([$shape yMin] + [$shape yMax]) / 2}]
        lappend stack_cuts($net_name,$cut_y) $cut_x
      }
    }
  }
}

# Draw the straps and the added cuts
set strap_count 0
set strap_length 0
set cut_count 0
set half [expr {$strap_width / 2}]
foreach rail $rails {
  lassign $rail net_name y x_min x_max
  set index [expr {round(double($y - [$core yMin]) / $rail_pitch)}]
  if {$index % $rail_step != 0} {
    continue
  }
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $m8 $x_min [expr {$y - $half}] $x_max [expr {$y + $half}] STRIPE
  incr strap_count
  incr strap_length [expr {$x_max - $x_min}]
  if {![info exists stack_cuts($net_name,$y)]} {
    continue
  }
  foreach cut_x $stack_cuts($net_name,$y) {
    if {$cut_x < $x_min || $cut_x > $x_max} {
      continue
    }
    foreach offset [list $cut_pitch [expr {-$cut_pitch}]] {
      odb::dbSBox_create $swire $v8 $cut_x [expr {$y + $offset}] STRIPE
      incr cut_count
    }
  }
}
puts [format "Power mesh: %d M8 straps, %.1f um, %d added M8-M9 cuts" \
  $strap_count [expr {double($strap_length) / $dbu}] $cut_count]

source [file join [file dirname [info script]] check_grid.tcl]
