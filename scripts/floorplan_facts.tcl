# Floorplan facts for check_floorplan.py

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out [open $::env(CHECK_FACTS) w]

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box {rect} {
  return "\[[$rect xMin], [$rect yMin], [$rect xMax], [$rect yMax]\]"
}

# Follow a net back through buffers, inverters and clock gates to a port
# or to the flop that drives it.
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return "port:[$bterm getName]"
        }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return "flop:[$inst getName]"
    }
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return "cell:[$inst getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set units [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
puts $out "\{\"units\": $units,"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"
puts $out "\"routing_layers\": \[[quote [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]], [quote [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]\],"

# Rows
puts $out "\"rows\": \[[join [lmap row [$block getRows] {box [$row getBBox]}] {, }]\],"

# Instances
puts "floorplan_facts: instances"
set macros {}
set cells {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getType] eq "BLOCK"} {
    set pin_sum 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        set pin_box [$iterm getBBox]
        set pin_sum [expr {$pin_sum + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr pin_count
      }
    }
    lappend macros "\{\"name\": [quote $name], \"master\": [quote [$master getName]], \"box\": [box [$inst getBBox]], \"orient\": [quote [$inst getOrient]], \"status\": [quote [$inst getPlacementStatus]], \"pin_x\": [expr {$pin_sum / max($pin_count, 1)}]\}"
    continue
  }
  lappend cells "\[[quote [$master getName]], [quote [$master getType]], [box [$inst getBBox]], [expr {[$inst isPlaced] ? 1 : 0}]\]"
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    set facts "\"name\": [quote $name], \"master\": [quote [$master getName]]"
    foreach pin {SE SI} {
      set iterm [$inst findITerm $pin]
      set source [expr {$iterm eq "NULL" ? "" : [source_of [$iterm getNet]]}]
      append facts ", \"[string tolower $pin]_from\": [quote $source]"
    }
    append facts ", \"clock\": [quote [source_of [[$inst findITerm CLK] getNet]]]"
    lappend flops "\{$facts\}"
  }
}
puts $out "\"macros\": \[[join $macros ",\n"]\],"
puts $out "\"cells\": \[[join $cells ",\n"]\],"
puts $out "\"flops\": \[[join $flops ",\n"]\],"

# Pins
puts "floorplan_facts: pins"
set pins {}
foreach bterm [$block getBTerms] {
  set layers {}
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend layers [quote [[$pin_box getTechLayer] getName]]
      lappend boxes [box $pin_box]
    }
  }
  set status [expr {[llength [$bterm getBPins]] ? [[lindex [$bterm getBPins] 0] getPlacementStatus] : "NONE"}]
  set source [expr {[$bterm getIoType] eq "OUTPUT" ? [source_of [$bterm getNet]] : ""}]
  lappend pins "\{\"name\": [quote [$bterm getName]], \"direction\": [quote [$bterm getIoType]], \"status\": [quote $status], \"layers\": \[[join $layers {, }]\], \"boxes\": \[[join $boxes {, }]\], \"from\": [quote $source]\}"
}
puts $out "\"pins\": \[[join $pins ",\n"]\],"

# Wiring layers
puts "floorplan_facts: wiring"
# Shapes up to a micron long are the pads of via stacks, longer ones are
# straps.
set straps {}
set pads {}
set signal {}
foreach net [$block getNets] {
  set kind [$net getSigType]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {max([$wire getDX], [$wire getDY]) > $units} {
        dict set straps [[$wire getTechLayer] getName] 1
      } else {
        dict set pads [[$wire getTechLayer] getName] 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $kind ni {POWER GROUND}} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set signal [$layer getName] 1
      }
    }
  }
}
puts $out "\"supply_layers\": \[[join [lmap layer [dict keys $straps] {quote $layer}] {, }]\],"
puts $out "\"supply_pad_layers\": \[[join [lmap layer [dict keys $pads] {quote $layer}] {, }]\],"
puts $out "\"signal_layers\": \[[join [lmap layer [dict keys $signal] {quote $layer}] {, }]\]\}"
close $out
puts "floorplan_facts: wrote $::env(CHECK_FACTS)"
