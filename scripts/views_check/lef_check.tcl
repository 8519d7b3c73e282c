# Abstract read-back

set failures 0
proc result {name condition detail} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "views_check: PASS lef $name: $detail"
  } else {
    puts "views_check: FAIL lef $name: $detail"
    incr failures
  }
}
proc stop {message} {
  puts "views_check: FAIL lef: $message"
  exit 1
}

foreach name {VIEWS_TECH_LEF VIEWS_LEF VIEWS_PORTS VIEWS_FACTS VIEWS_GRID_UM VIEWS_PIN_LAYER VIEWS_SUPPLY_LAYERS VIEWS_OBS_LAYERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [list $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEF) $::env(VIEWS_PORTS)] {
  if {![file isfile $file]} {
    stop "missing file $file"
  }
}
set grid $::env(VIEWS_GRID_UM)
set pin_layer $::env(VIEWS_PIN_LAYER)
set supply_layers $::env(VIEWS_SUPPLY_LAYERS)
set obs_layers $::env(VIEWS_OBS_LAYERS)

# Read the abstract
puts "views_check: reading $::env(VIEWS_LEF)"
read_lef $::env(VIEWS_TECH_LEF)
if {[catch {read_lef $::env(VIEWS_LEF)} message]} {
  stop "OpenROAD cannot read $::env(VIEWS_LEF): $message"
}
set master [[ord::get_db] findMaster sac]
if {$master eq "NULL"} {
  stop "$::env(VIEWS_LEF) has no macro sac"
}
set unit [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
proc um {value} {
  global unit
  return [format %.3f [expr {$value / $unit}]]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Check the outline
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set origin [$master getOrigin]
puts "views_check: lef outline: class [$master getType], SIZE $width BY $height um, ORIGIN $origin, [format %.1f [expr {$width * $height}]] um2"
result "class" {[$master getType] eq "BLOCK"} "CLASS [$master getType] (BLOCK expected)"
set facts [open $::env(VIEWS_FACTS) w]
puts $facts "outline\t$width\t$height"
if {[info exists ::env(VIEWS_DIE_AREA)] && $::env(VIEWS_DIE_AREA) ne ""} {
  lassign $::env(VIEWS_DIE_AREA) x1 y1 x2 y2
  set die_width [format %.3f [expr {$x2 - $x1}]]
  set die_height [format %.3f [expr {$y2 - $y1}]]
  result "outline" {abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005} \
    "$width x $height um, the build's floorplan gives $die_width x $die_height um"
} else {
  result "outline" 0 "no floorplan die area to compare with (VIEWS_DIE_AREA)"
}
set area [expr {$width * $height}]
if {[info exists ::env(VIEWS_DIE_AREA_MAX)] && $::env(VIEWS_DIE_AREA_MAX) ne ""} {
  result "die area" {$area <= $::env(VIEWS_DIE_AREA_MAX)} \
    "[format %.1f $area] um2 (at most $::env(VIEWS_DIE_AREA_MAX) um2)"
} else {
  result "die area" 0 "[format %.1f $area] um2, no die area limit to compare with (VIEWS_DIE_AREA_MAX)"
}
set off [expr {$width - 2.0 * $height}]
result "aspect" {abs($off) <= $grid + 0.0005} \
  "width $width um against twice the height [format %.3f [expr {2.0 * $height}]] um, off by [format %.3f $off] um (at most $grid um)"

# Read the port table
set rows {}
set channel [open $::env(VIEWS_PORTS)]
while {[gets $channel line] >= 0} {
  lappend rows [split $line \t]
}
close $channel

# Collect the signal pins
set signal_pins [dict create]
set supply_pins [dict create]
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[box_um $box]]
    }
  }
  set record [list [$mterm getIoType] [$mterm getSigType] $boxes]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins [$mterm getName] $record
  } else {
    dict set signal_pins [$mterm getName] $record
  }
  foreach entry $boxes {
    puts $facts "pin\t[$mterm getName]\t[join $entry \t]"
  }
}
close $facts

# Check each pin against the table
set problems {}
set centres {}
foreach row $rows {
  lassign $row position pin port direction clock
  if {![dict exists $signal_pins $pin]} {
    lappend problems "$pin missing"
    continue
  }
  lassign [dict get $signal_pins $pin] io_type sig_type boxes
  if {$io_type ne [string toupper $direction]} {
    lappend problems "$pin is $io_type, the table gives $direction"
  }
  if {[llength $boxes] == 0} {
    lappend problems "$pin has no shape"
    continue
  }
  set xs {}
  foreach entry $boxes {
    lassign $entry layer x1 y1 x2 y2
    if {$layer ne $pin_layer} {
      lappend problems "$pin on $layer"
    }
    if {$y1 != 0.0} {
      lappend problems "$pin at y = $y1 um, off the south edge"
    }
    lappend xs [expr {($x1 + $x2) / 2.0}]
  }
  lappend centres [list $position $pin [tcl::mathfunc::min {*}$xs]]
}
foreach pin [lsort [dict keys $signal_pins]] {
  if {[lsearch -exact -index 1 $rows $pin] < 0} {
    lappend problems "$pin is not in the Ports table"
  }
}
result "pins" {[llength $problems] == 0} \
  [expr {[llength $problems] ? "[llength $problems] problems: [lrange $problems 0 7]" : \
    "[dict size $signal_pins] signal pins, each with its direction, on $pin_layer, on the south edge"}]

# Check the order west to east
set disorder {}
set pitches {}
for {set index 1} {$index < [llength $centres]} {incr index} {
  lassign [lindex $centres $index-1] - west west_x
  lassign [lindex $centres $index] position pin x
  if {$x <= $west_x} {
    lappend disorder "$pin (position $position) at x = $x um is not east of $west (x = $west_x um)"
  }
  lappend pitches [expr {$x - $west_x}]
}
if {[llength $centres] > 1} {
  puts "views_check: lef pins: [lindex $centres 0 1] at x = [format %.3f [lindex $centres 0 2]] um to\
    [lindex $centres end 1] at x = [format %.3f [lindex $centres end 2]] um, pitch\
    [format %.3f [tcl::mathfunc::min {*}$pitches]] to [format %.3f [tcl::mathfunc::max {*}$pitches]] um"
}
result "pin order" {[llength $disorder] == 0 && [llength $centres] == [llength $rows]} \
  [expr {[llength $disorder] ? "[llength $disorder] out of order: [lrange $disorder 0 3]" : \
    "[llength $centres] of [llength $rows] pins west to east in the Ports table's order"}]

# Check the supply pins
foreach {net use} {VDD POWER VSS GROUND} {
  if {![dict exists $supply_pins $net]} {
    result "supply $net" 0 "no $net pin with USE $use"
    continue
  }
  lassign [dict get $supply_pins $net] io_type sig_type boxes
  set layers [lsort -unique [lmap entry $boxes {lindex $entry 0}]]
  set wrong {}
  foreach layer $layers {
    if {$layer ni $supply_layers} {
      lappend wrong $layer
    }
  }
  set widths [lsort -unique -real [lmap entry $boxes {format %.3f [expr {[lindex $entry 3] - [lindex $entry 1]}]}]]
  set lefts [lsort -real [lmap entry $boxes {lindex $entry 1}]]
  set first [format %.3f [expr {[lindex $lefts 0] + [lindex $widths 0] / 2.0}]]
  set steps [lsort -unique -real [lmap a [lrange $lefts 0 end-1] b [lrange $lefts 1 end] {format %.3f [expr {$b - $a}]}]]
  result "supply $net" {$sig_type eq $use && [llength $boxes] > 0 && [llength $wrong] == 0} \
    "USE $sig_type, [llength $boxes] shapes on $layers (allowed $supply_layers), width $widths um,\
     pitch $steps um, first centred at x = $first um"
}

# Check that the obstructions cover the outline
# The union is measured in strips between the boxes' x edges, so that several
# boxes on one layer count together.
proc uncovered {boxes width height} {
  set xs [list 0.0 $width]
  foreach box $boxes {
    foreach x [list [lindex $box 0] [lindex $box 2]] {
      if {$x > 0.0 && $x < $width} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -real -unique $xs]
  set open 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list [expr {max($y1, 0.0)}] [expr {min($y2, $height)}]]
      }
    }
    set covered 0.0
    set reach 0.0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y1 y2
      set y1 [expr {max($y1, $reach)}]
      if {$y2 > $y1} {
        set covered [expr {$covered + $y2 - $y1}]
        set reach $y2
      }
    }
    set open [expr {$open + ($right - $left) * ($height - $covered)}]
  }
  return $open
}
set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  dict lappend obstructions [$layer getName] [box_um $box]
}
puts "views_check: lef obstructions on [lsort [dict keys $obstructions]]"
foreach layer $obs_layers {
  if {![dict exists $obstructions $layer]} {
    result "obstruction $layer" 0 "no obstruction on $layer"
    continue
  }
  set boxes [dict get $obstructions $layer]
  set open [uncovered $boxes $width $height]
  set xs1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set ys1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set xs2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set ys2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  result "obstruction $layer" {$open < 1e-6} \
    "[llength $boxes] boxes within ($xs1 $ys1) ($xs2 $ys2), [format %.1f $open] um2 of the outline left open"
}

if {$failures} {
  puts "views_check: lef FAILED, $failures checks failed"
  exit 1
}
puts "views_check: lef PASSED"
exit 0
