# Scan chain stitching

set block [ord::get_db_block]
set core_chains 8
set register_chain 8

# Find the clock port behind a clock pin
# Clock gates and buffers are followed back to the port.
proc scan_clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops by clock
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_of [$inst findITerm CLK]]
  set location [$inst getLocation]
  set entry [list [lindex $location 0] [lindex $location 1] $inst]
  switch -- $clock {
    clk_core {lappend core_flops $entry}
    clk_reg {lappend register_flops $entry}
    default {utl::error FLW 920 "scan flop [$inst getName] has no clock port behind it"}
  }
}
puts "Scan stitch: [llength $core_flops] flops on clk_core, [llength $register_flops] on clk_reg"

# Order a chain by location
# The flops of a chain are split at their median x. The west half is walked
# north and the east half south, each in bands of 10 um that alternate in x,
# so the chain starts and ends at the south edge next to the scan pins.
proc scan_order {flops} {
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set by_x [lsort -integer -index 0 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {north south} {
    set bands [dict create]
    foreach entry $part {
      dict lappend bands [expr {[lindex $entry 1] / $band}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} {
      set keys [lreverse $keys]
    }
    set eastward [expr {$direction eq "north"}]
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set eastward [expr {!$eastward}]
    }
  }
  return [lmap entry $order {lindex $entry 2}]
}

# Keep a synchronizer's first stage off the end of a chain
# Its output may be metastable for a moment after a capture, so it must not
# drive a scan output directly.
proc scan_fix_end {chain} {
  set last [lindex $chain end]
  if {[regexp {sync.*stage_q\\?\[0\\?\]} [$last getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

# Split the core flops into stripes
# Each stripe takes an equal share of the flops in x order.
set chains {}
set by_x [lsort -integer -index 0 $core_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [scan_fix_end [scan_order [lrange $by_x $first $last]]]
}
lappend chains [scan_fix_end [scan_order $register_flops]]

# Connect a scan input to the net that drives it
proc scan_link {inst net} {
  set input [$inst findITerm SI]
  if {[$input getNet] ne "NULL"} {
    utl::error FLW 921 "scan input of [$inst getName] is already connected"
  }
  $input connect $net
}

# Output net of a flop
# A flop whose output drives nothing gets a new net.
proc scan_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# Stitch the chains
# Each scan output was tied low by the RTL, so its tie cell and buffer are
# removed and the port is moved to the last flop's output net.
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  foreach inst $chain {
    scan_link $inst $net
    set net [scan_output_net $inst]
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  set removed 0
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver ""
    set sinks 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set next [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    incr removed
    set old $next
  }
  $scan_out connect $net
  puts "Scan stitch: chain $index holds [llength $chain] flops ($removed tie cells removed), from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}
