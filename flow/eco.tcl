# Engineering change on the routed database
#
# Reads the routed database with its fill cells (5_3_fillcell.odb),
# extracts it with the platform's extraction rules at both corners and
# repairs what detailed routing left:
# - setup and hold misses (slack below SAC_ECO_SETUP_MARGIN and
#   SAC_ECO_HOLD_MARGIN, in ps, 5 and 0 by default): repair_timing at both
#   corners, setup with threshold-flavour swaps first, then only the new and
#   resized cells are legalised;
# - with SAC_ECO_DRC=1, the nets named in the detailed router's report.
# A change of flavour swaps alone is applied to the routed database and keeps
# every wire. After any other change every signal net is routed again from
# the updated guides and fill cells go back in. The result is written as
# 5_4_eco.odb, unchanged when there is nothing to repair. Every figure before
# and after goes to the log.
#
# Incremental detailed routing did not serve: in run route-2, with eight hold
# buffers added and the wires of their 16 nets destroyed, detailed_route
# assigned tracks to every net again over the old wires and counted 2.2
# million violations at 60% of its first iteration, at 46 GB, and was
# stopped. Routing every signal net again from the guides takes as long as
# the first detailed route (about an hour at 8 threads).

set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists ::env(SAC_ECO_INPUT)]} {
  set ::env(SAC_ECO_INPUT) 5_3_fillcell.odb
}
load_design $::env(SAC_ECO_INPUT) 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
# Aim 5 ps above zero setup slack at SS
# Run eco-5 stopped at zero and left 0.036 ps at sign-off, so any later
# change to the flow would have needed its own repair.
set eco_margin_setup [expr {[info exists ::env(SAC_ECO_SETUP_MARGIN)] ? $::env(SAC_ECO_SETUP_MARGIN) : 5}]
set eco_margin_hold [expr {[info exists ::env(SAC_ECO_HOLD_MARGIN)] ? $::env(SAC_ECO_HOLD_MARGIN) : 0}]

# Constraints with the built tree
# The port budgets are measured from the registers' mean clock arrival once
# the tree exists, as after the clock tree stage.
set ::clock_tree_built 1
read_sdc $::env(SAC_SDC)
set_propagated_clock [all_clocks]

# Extraction at both corners
# extract_parasitics drops the router's patch wires from the database, so no
# database is written after an extraction: run route-2's database, written
# after one, lost them, and the sign-off run found 11,579 corner-spacing
# violations, 30,491 missing V1 enclosures in 87 of 435 windows and 13 wires
# missing from the GDS. With nothing to repair, the input is copied; after
# an edit, every signal net is routed again and the database is written
# before the second extraction.
define_process_corner -ext_model_index 0 X
proc sac_eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc sac_eco_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s: corner %s setup WNS %.2f ps, hold WNS %.2f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  report_tns
}

sac_eco_extract 5_4_eco_before
sac_eco_report before

# Routing violations of detailed routing
# Each violation's sources name the nets in it; supply nets and blockages are
# left alone.
set drc_nets {}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 941 "the detailed router's report $drc_report is missing"
}
set stream [open $drc_report]
set violations 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  }
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    # Split on blanks: as a Tcl list, the escaped bus names would lose
    # their backslashes and no longer match the database's names.
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regsub {^net:} $source {} source]} {
        continue
      }
      set net [$block findNet $source]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        if {[lsearch -exact $drc_nets $source] < 0} {
          lappend drc_nets $source
        }
      }
    }
  }
}
close $stream
puts "ECO: $violations routing violations in 5_route_drc.rpt, on [llength $drc_nets] signal nets: $drc_nets"
if {![info exists ::env(SAC_ECO_DRC)] || $::env(SAC_ECO_DRC) ne "1"} {
  puts "ECO: their nets are not routed again (SAC_ECO_DRC is not 1)"
  set drc_nets {}
}

set setup_miss 0
set hold_miss 0
foreach corner $::env(CORNERS) {
  if {[sta::worst_slack -corner $corner -max] < $eco_margin_setup} {
    set setup_miss 1
  }
  if {[sta::worst_slack -corner $corner -min] < $eco_margin_hold} {
    set hold_miss 1
  }
}
puts "ECO: setup below $eco_margin_setup ps: $setup_miss, hold below $eco_margin_hold ps: $hold_miss"

if {!$setup_miss && !$hold_miss && ![llength $drc_nets]} {
  puts "ECO: nothing to repair, the routed database is copied unchanged"
  file copy -force $::env(RESULTS_DIR)/$::env(SAC_ECO_INPUT) $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Record every cell's master and place
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {$hold_miss} {
  repair_timing -hold -hold_margin $eco_margin_hold -verbose
}
# Try threshold-flavour swaps alone before any other setup move
# A swap keeps every wire, and any other move reroutes every signal net, so
# swaps that reach zero slack but not the margin are kept as they are.
if {$setup_miss} {
  repair_timing -setup -setup_margin $eco_margin_setup -sequence vt_swap -skip_last_gasp -verbose
  set setup_left 0
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -corner $corner -max] < 0} {
      set setup_left 1
    }
  }
  puts "ECO: setup below 0 ps after flavour swaps: $setup_left"
  if {$setup_left} {
    repair_timing -setup -setup_margin $eco_margin_setup -verbose
  }
}

# Legalise the new and resized cells only
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the nets whose pins changed or moved
array set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      set touched([$net getName]) $net
    }
  }
}
foreach name $drc_nets {
  set touched($name) [$block findNet $name]
}
puts "ECO: $changed new or resized cells, [array size touched] nets changed or moved"

# Keep the wires when only threshold flavours changed
# A swap between flavours keeps the cell's footprint and pins, so no wire
# changes. The swaps are applied to the routed database in a session of its
# own, because this session's extraction dropped the router's patch wires.
set swaps {}
set reroute [llength $drc_nets]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    set reroute 1
    continue
  }
  lassign $before($name) old_master old_location
  set master [$inst getMaster]
  if {$old_master eq [$master getName] && $old_location eq [$inst getLocation]} {
    continue
  }
  set old [[ord::get_db] findMaster $old_master]
  if {$old_location ne [$inst getLocation] || [$old getWidth] != [$master getWidth]
      || [regsub {_ASAP7_75t_[A-Z]+$} $old_master {}] ne [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]} {
    set reroute 1
    continue
  }
  lappend swaps [list $name [$master getName]]
}
if {!$reroute} {
  set swap_file $::env(RESULTS_DIR)/5_4_eco_swaps.tcl
  set stream [open $swap_file w]
  puts $stream "set sac_eco_swaps [list $swaps]"
  close $stream
  foreach corner $::env(CORNERS) {
    puts [format "ECO estimate: corner %s setup WNS %.2f ps, hold WNS %.2f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  puts "ECO: [llength $swaps] flavour swaps, no wire changes; applied to $::env(SAC_ECO_INPUT) in a new session"
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $eco_dir/eco_swap.tcl >@ stdout 2>@ stderr
  exit
}
global_route -end_incremental

# Destroy every signal wire and route anew from the guides
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
puts "ECO: wires of $destroyed signal nets destroyed"


# Route, check antennas, fill
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route {*}$route_args
  check_antennas
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
sac_eco_extract 5_4_eco_after
sac_eco_report after
