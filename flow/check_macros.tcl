# Macro legality

# Hold every memory inside the core, on the manufacturing grid, clear of the
# others, fixed, and with its pin edge facing the core's centre.
set block [ord::get_db_block]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set problems {}
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getType]}] BLOCK]
foreach pair $macros {
  set inst [lindex $pair 0]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  set pin_sum 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      set pin_box [$iterm getBBox]
      incr pin_sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr pin_count
    }
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_side [expr {$pin_sum / max($pin_count, 1) < $middle ? "west" : "east"}]
  set towards [expr {$middle < $centre ? "east" : "west"}]
  if {$pin_side ne $towards} {
    lappend problems "$name has its pins on the $pin_side edge, away from the core's centre"
  }
  foreach other $macros {
    set other [lindex $other 0]
    if {$other eq $inst} break
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
puts "Macro check: [llength $macros] memories"
if {[llength $problems]} {
  utl::error FLW 912 "illegal macros: [join $problems {; }]"
}
