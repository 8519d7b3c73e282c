# Slice placement

source [file join [file dirname [info script]] slice_bands.tcl]

# Widest drive of a cell
# Each register reserves the room of its widest drive, so that timing
# repair can upsize a fixed flop in place without an overlap.
proc slices::reserve_of {master} {
  variable reserves
  set name [$master getName]
  if {![info exists reserves($name)]} {
    set pattern [regsub {x[0-9p]+_} $name {x*_}]
    set reserves($name) [$master getWidth]
    foreach library [[ord::get_db] getLibs] {
      foreach other [$library getMasters] {
        if {[string match $pattern [$other getName]]} {
          set reserves($name) [expr {max($reserves($name), [$other getWidth])}]
        }
      }
    }
  }
  return $reserves($name)
}

proc slices::is_free {y x0 x1} {
  variable occupied
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
        return 0
      }
    }
  }
  return 1
}

# Place a register on the free site nearest its preferred left edge
# The rows are tried in the member's order, and the reserved width must lie
# inside both the row segment and the band.
proc slices::place {member} {
  variable segments
  variable row_ys
  variable site_width
  variable occupied
  set inst [dict get $member inst]
  set reserve [reserve_of [$inst getMaster]]
  lassign [dict get $member band] band_x0 - band_x1
  set preferred [dict get $member preferred]
  foreach row [dict get $member rows] {
    set y [lindex $row_ys $row]
    set best {}
    foreach segment [dict get $segments $y] {
      lassign $segment x0 x1 orient origin
      set low [expr {max($band_x0, $x0)}]
      set high [expr {min($band_x1, $x1) - $reserve}]
      if {$low > $high} {
        continue
      }
      set first [expr {($low - $origin + $site_width - 1) / $site_width}]
      set last [expr {($high - $origin) / $site_width}]
      set aim [expr {min(max(round(double($preferred - $origin) / $site_width), $first), $last)}]
      for {set step 0} {$aim - $step >= $first || $aim + $step <= $last} {incr step} {
        foreach site [list [expr {$aim - $step}] [expr {$aim + $step}]] {
          set x [expr {$origin + $site * $site_width}]
          if {$site < $first || $site > $last || ![is_free $y $x [expr {$x + $reserve}]]} {
            continue
          }
          if {![llength $best] || abs($x - $preferred) < abs([lindex $best 0] - $preferred)} {
            set best [list $x $orient]
          }
          break
        }
        if {[llength $best]} {
          break
        }
      }
    }
    if {[llength $best]} {
      lassign $best x orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend occupied $y [list $x [expr {$x + $reserve}]]
      return
    }
  }
  fail "no free site for [plain [$inst getName]] in its band"
}

set block [ord::get_db_block]
set groups [slices::build $block]

# Release the sliced registers
dict for {group definition} $groups {
  foreach member [dict get $definition members] {
    [dict get $member inst] setPlacementStatus NONE
  }
}

# Collect the fixed cells in the rows
set slices::occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $slices::row_height} {
      dict lappend slices::occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Place and fix each group
# Mark the registers FIRM rather than dont_touch, because CTS and scan
# stitching must still reconnect their pins, which dont_touch forbids.
set total 0
dict for {group definition} $groups {
  set members [dict get $definition members]
  if {![llength $members]} {
    slices::fail "group $group is empty"
  }
  foreach member $members {
    slices::place $member
  }
  incr total [llength $members]
  puts [format "Slices: %-20s %5d registers placed, %d expected" $group [llength $members] [dict get $definition expected]]
}
puts "Slices: $total registers fixed in [dict size $groups] groups"
