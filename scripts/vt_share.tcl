# SLVT share of the standard cells

proc fail {message} {
  puts "vt_share: FAIL $message"
  exit 1
}

# Read the arguments
if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  fail "no database, set ODB"
}
set odb $::env(ODB)
set limit 32.0
if {[info exists ::env(SLVT_MAX_PCT)] && $::env(SLVT_MAX_PCT) ne ""} {
  set limit $::env(SLVT_MAX_PCT)
}
if {![string is double -strict $limit]} {
  fail "SLVT_MAX_PCT is not a number: $limit"
}
if {![file isfile $odb]} {
  fail "missing database $odb"
}

puts "vt_share: reading $odb"
if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}

# Count the standard cells by threshold voltage
# Filler and decap are CORE SPACER in ASAP7 and are left out, taps and ties
# stay in, as in the utilization.
set cells 0
set slvt 0
array set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    continue
  }
  if {![string match CORE* $type] && ![string match ENDCAP* $type]} {
    fail "[$inst getName] has master $name of class $type, which is neither a standard cell nor a macro"
  }
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {![regexp {_([A-Z]+)$} $name -> flavour]} {
    set flavour other
  }
  incr flavours($flavour)
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "no standard cells in $odb"
}

# Report and judge
foreach flavour [lsort [array names flavours]] {
  puts [format "vt_share: %-5s %7d cells" $flavour $flavours($flavour)]
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "vt_share: %d of %d standard cells SLVT, %.2f%% (at most %.1f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
  fail [format "SLVT share %.2f%% above %.1f%%" $share $limit]
}
puts "vt_share: PASS"
