# Bump feed points

# Write the [power] sources of the sign-off configuration for the bump
# array of the integration notes. Each bump is a 16 um pad on a 50 um grid
# centred on the die, VDD where column plus row is even and VSS where it is
# odd. The array holds as many columns and rows as keep every pad on the
# die. The grid is fed at every M9 strap of the bump's net under its pad.
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0
set pad 16.0

# Find the M9 straps of each net
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
          [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
      }
    }
  }
  if {![llength $straps($name)]} {
    utl::error FLW 940 "$name has no M9 straps"
  }
}

# Place the bumps and collect the feed points under each pad
set width [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]
set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($height - $pad) / $pitch)) + 1}]
puts [format "bump array: %d columns, %d rows on a %.2f by %.2f um die" $columns $rows $width $height]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]
foreach name {VDD VSS} {
  set points($name) {}
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set found 0
    foreach strap $straps($name) {
      lassign $strap strap_x bottom top
      if {abs($strap_x - $x) <= $pad / 2 && $y >= $bottom && $y <= $top} {
        lappend points($name) [format {["M9", %.3f, %.3f]} $strap_x $y]
        incr found
      }
    }
    puts [format "bump %s at (%.2f, %.2f): %d straps" $name $x $y $found]
    if {!$found} {
      utl::error FLW 941 "bump $name at ($x, $y) meets no strap"
    }
  }
}

# Write the configuration lines
set out [open $::env(BUMP_TOML) w]
foreach name {VDD VSS} {
  puts $out "sources.$name = \[\n  [join $points($name) ",\n  "],\n\]"
}
close $out
