# Core utilization

proc fail {message} {
  puts "utilization: FAIL $message"
  exit 1
}

# Read the arguments
if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  fail "no database, set ODB"
}
set odb $::env(ODB)
set lower 0.0
set upper 54.0
if {[info exists ::env(UTIL_MIN_PCT)] && $::env(UTIL_MIN_PCT) ne ""} {
  set lower $::env(UTIL_MIN_PCT)
}
if {[info exists ::env(UTIL_MAX_PCT)] && $::env(UTIL_MAX_PCT) ne ""} {
  set upper $::env(UTIL_MAX_PCT)
}
foreach bound [list $lower $upper] {
  if {![string is double -strict $bound]} {
    fail "utilization bound is not a number: $bound"
  }
}
if {![file isfile $odb]} {
  fail "missing database $odb"
}

puts "utilization: reading $odb"
if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}
set micron [$block getDbUnitsPerMicron]
set square [expr {double($micron) * $micron}]

# Sum the areas by kind
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set left_out_area 0.0
set cells 0
set taps 0
set macros 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $square}]
  if {[string match BLOCK* $type]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {![string match CORE* $type] && ![string match ENDCAP* $type]} {
    fail "[$inst getName] has master $name of class $type, which is neither a standard cell nor a macro"
  } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    set left_out_area [expr {$left_out_area + $area}]
    incr left_out
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $square}]
if {$core_area <= 0.0} {
  fail "$odb has no core area"
}
if {$cells == 0 && $macros == 0} {
  fail "no standard cells or macros in $odb"
}

# Report and judge
set used [expr {$cell_area + $tap_area + $macro_area}]
set percent [expr {100.0 * $used / $core_area}]
puts [format "utilization: standard cells %8.1f um2 (%d)" $cell_area $cells]
puts [format "utilization: taps           %8.1f um2 (%d)" $tap_area $taps]
puts [format "utilization: macros         %8.1f um2 (%d)" $macro_area $macros]
puts [format "utilization: left out       %8.1f um2 (%d filler and decap)" $left_out_area $left_out]
puts [format "utilization: core           %8.1f um2 (%.2f by %.2f um)" $core_area \
  [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}]]
puts [format "utilization: %.2f%% (range %.1f%% to %.1f%%)" $percent $lower $upper]
if {$percent < $lower || $percent > $upper} {
  fail [format "utilization %.2f%% outside %.1f%% to %.1f%%" $percent $lower $upper]
}
puts "utilization: PASS"
