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

# Keep each added cut inside an M9 strap of its net
# A cut beyond a strap's end leaves its 40 nm M9 pad alone, under the M9
# minimum area (run route-4: 8 M9.A.1 markers at the core's south edge).
proc inside_strap {straps net_name x y} {
  set half 20
  foreach strap $straps {
    lassign $strap strap_net x_min x_max y_min y_max
    if {$strap_net eq $net_name && $x - $half >= $x_min && $x + $half <= $x_max
        && $y - $half >= $y_min && $y + $half <= $y_max} {
      return 1
    }
  }
  return 0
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
      if {[inside_strap $straps $net_name $cut_x [expr {$y + $offset}]]} {
        odb::dbSBox_create $swire $v8 $cut_x [expr {$y + $offset}] STRIPE
        incr cut_count
      }
    }
  }
}
puts [format "Power mesh: %d M8 straps, %.1f um, %d added M8-M9 cuts" \
  $strap_count [expr {double($strap_length) / $dbu}] $cut_count]

# Clear the memories' pin edges
# A strap that overlaps a memory's signal pin edge by more than a cut gets
# stacks on the supply pins right beside the signal pins, and their M5 to M7
# pads cut the signal pins off: in run route-3, with 1.2 um straps, the VSS
# strap at x 34.96 to 36.16 over the east edge of u_wmem and u_dmem left 12
# of their pins without a path (DRT-0255). Remove every stack within 1 um of
# a memory's signal pins.
set edge_clearance [expr {round(1.0 * $dbu)}]
set removed_stacks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_x_min ""
  set pin_x_max ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {$pin_x_min eq "" || [$pin_box xMin] < $pin_x_min} {
      set pin_x_min [$pin_box xMin]
    }
    if {$pin_x_max eq "" || [$pin_box xMax] > $pin_x_max} {
      set pin_x_max [$pin_box xMax]
    }
  }
  set box [$inst getBBox]
  set x_low [expr {$pin_x_min - $edge_clearance}]
  set x_high [expr {$pin_x_max + $edge_clearance}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach via_box [$swire getWires] {
        if {[$via_box xMax] < $x_low || [$via_box xMin] > $x_high || [$via_box yMin] < [$box yMin] || [$via_box yMax] > [$box yMax]} {
          continue
        }
        # Take the stack's vias and the pads that pdngen adds between them
        if {[$via_box isVia]} {
          set via [expr {[$via_box getTechVia] ne "NULL" ? [$via_box getTechVia] : [$via_box getBlockVia]}]
          if {[regexp {^(VIA45|via5_6|via6_7|via7_8|via8_9)} [$via getName]]} {
            odb::dbSBox_destroy $via_box
            incr removed_stacks
          }
        } elseif {[[$via_box getTechLayer] getName] in {M5 M6 M7 M8}} {
          odb::dbSBox_destroy $via_box
          incr removed_stacks
        }
      }
    }
  }
}
puts "Power mesh: $removed_stacks memory stack shapes removed beside the signal pins"

# Tie the straps over each memory
# A narrow memory has one strap of a net over it (u_ibuf), which would carry
# all of the memory's current along M9 to the mesh. An M8 strap on every
# second supply pin of each net joins it to the straps over the memory and to
# the first strap in the halo on either side. The pins are found from the
# memory grid's M4 stacks. The pins of the two nets stand 0.384 um apart, so
# these straps are 0.3 um wide and keep 0.084 um from each other. Straps stop
# 0.1 um inside the halo, short of the row straps.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set memory_half [expr {round(0.300 * $dbu) / 2}]
set end_gap [expr {round(0.100 * $dbu)}]
set memory_straps 0
set memory_cuts 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] - $halo + $end_gap}]
  set x_max [expr {[$box xMax] + $halo - $end_gap}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pins {}
    foreach swire [$net getSWires] {
      foreach via_box [$swire getWires] {
        if {![$via_box isVia]} {
          continue
        }
        set via [expr {[$via_box getTechVia] ne "NULL" ? [$via_box getTechVia] : [$via_box getBlockVia]}]
        if {![string match VIA45* [$via getName]]} {
          continue
        }
        lassign [$via_box getViaXY] x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] && [lsearch $pins $y] < 0} {
          lappend pins $y
        }
      }
    }
    set pins [lsort -integer $pins]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach {y skipped} $pins {
      odb::dbSBox_create $swire $m8 $x_min [expr {$y - $memory_half}] $x_max [expr {$y + $memory_half}] STRIPE
      incr memory_straps
      # Add cuts where the strap crosses a strap of its net outside the memory
      foreach strap $straps {
        lassign $strap strap_net strap_x_min strap_x_max strap_y_min strap_y_max
        if {$strap_net ne $net_name || $y < $strap_y_min || $y > $strap_y_max} {
          continue
        }
        set left [expr {max($strap_x_min, $x_min)}]
        set right [expr {min($strap_x_max, $x_max)}]
        if {$right - $left < $cut_pitch || ($left > [$box xMin] && $right < [$box xMax])} {
          continue
        }
        if {$left >= [$box xMin] && $left < [$box xMax]} {
          set left [$box xMax]
        }
        if {$right > [$box xMin] && $right <= [$box xMax]} {
          set right [$box xMin]
        }
        for {set cut_x [expr {$left + $cut_pitch / 2}]} {$cut_x < $right - $cut_pitch / 4} {incr cut_x $cut_pitch} {
          foreach offset [list [expr {-$cut_pitch / 2}] [expr {$cut_pitch / 2}]] {
            odb::dbSBox_create $swire $v8 $cut_x [expr {$y + $offset}] STRIPE
            incr memory_cuts
          }
        }
      }
    }
  }
}
puts "Power mesh: $memory_straps M8 straps over the memories, $memory_cuts M8-M9 cuts in their halos"

source [file join [file dirname [info script]] check_grid.tcl]
