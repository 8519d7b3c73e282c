# Scan swap and constraint check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]

# Swap the flops
# Replace each DFFHQN flop by the SDFH flop of its drive and threshold
# voltage, with its scan enable on scan_en. odb swaps only masters with equal
# pins, so each flop is recreated under its own name, before the SDC is read.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "Scan swap: $swapped flops replaced by SDFH flops, $plain plain flops left"
if {$plain} {
  utl::error FLW 910 "$plain flops have no scan twin"
}

# Count the open scan inputs
set open_scan_inputs 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    incr open_scan_inputs
  }
}

# Check the constraints
# Fail on any endpoint, port or register that the SDC leaves untimed. Scan
# inputs count as not stitched yet while they are open.
read_sdc $::env(RESULTS_DIR)/2_1_floorplan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set problems {}
set unstitched 0
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set pins [lrange $finding 1 end]
  set loose [lsearch -all -inline -not -glob $pins */SI]
  incr unstitched [expr {[llength $pins] - [llength $loose]}]
  if {[llength $loose]} {
    lappend problems "[lindex $finding 0] [lrange $loose 0 9]"
  }
}
if {$unstitched > $open_scan_inputs} {
  lappend problems "$unstitched scan inputs are untimed, but only $open_scan_inputs are open"
}
puts "Constraint check: $unstitched scan inputs not stitched yet"
if {[llength $problems]} {
  utl::error FLW 911 "check_setup: [join $problems {; }]"
}
puts "Constraint check: clean"

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
