# Slice check

source [file join [file dirname [info script]] .. flow slice_bands.tcl]

if {![info exists ::env(SLICE_ODB)] || ![file isfile $::env(SLICE_ODB)]} {
  utl::error FLW 941 "Slice check: no database at '[expr {[info exists ::env(SLICE_ODB)] ? $::env(SLICE_ODB) : {}}]' (set SLICE_ODB)"
}
puts "Slice check: reading $::env(SLICE_ODB)"
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set groups [slices::build $block]

# Check each group
# A register is out of band by the distance its box reaches past the band.
# Positions along the band must advance with the bit or lane order, and a
# register of one key may not pass the nearest register of the next key.
set problems {}
set total 0
dict for {group definition} $groups {
  set members [dict get $definition members]
  set axis [dict get $definition axis]
  set worst 0
  set outside 0
  set unplaced 0
  set spans [dict create]
  foreach member $members {
    set inst [dict get $member inst]
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    lassign [dict get $member band] x0 y0 x1 y1
    set distance [expr {max(0, $x0 - [$box xMin], [$box xMax] - $x1, $y0 - [$box yMin], [$box yMax] - $y1)}]
    if {$distance > 0} {
      incr outside
      set worst [expr {max($worst, $distance)}]
    }
    set position [slices::centre $box $axis]
    set key [dict get $member key]
    if {[dict exists $spans $key]} {
      lassign [dict get $spans $key] low high
      dict set spans $key [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
    } else {
      dict set spans $key [list $position $position]
    }
  }
  set violations 0
  set keys [lsort -integer [dict keys $spans]]
  foreach key [lrange $keys 0 end-1] next [lrange $keys 1 end] {
    lassign [dict get $spans $key] low high
    lassign [dict get $spans $next] next_low next_high
    if {[dict get $definition ascending] ? $high > $next_low : $low < $next_high} {
      incr violations
    }
  }
  set count [llength $members]
  incr total $count
  puts [format "Slice check: %-20s %5d registers (%d expected)  %3d out of band, worst %.3f um  %3d order violations  %d unplaced" \
    $group $count [dict get $definition expected] $outside [expr {double($worst) / $unit}] $violations $unplaced]
  if {!$count} {
    lappend problems "$group is empty"
  }
  set faults {}
  foreach {number text} [list $outside "out of band" $violations "order violations" $unplaced "unplaced"] {
    if {$number} {
      lappend faults "$number $text"
    }
  }
  if {[llength $faults]} {
    lappend problems "$group [join $faults {, }]"
  }
}

if {[llength $problems]} {
  utl::error FLW 942 "Slice check failed: [join $problems {; }]"
}
puts "Slice check: passed, $total registers in [dict size $groups] groups"
