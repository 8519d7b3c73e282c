# Flat timing of the views

proc stop {message} {
  puts "views_check: FAIL flat views $::env(VIEWS_CORNER): $message"
  exit 1
}
foreach name {VIEWS_CORNER VIEWS_LIB_CORNER VIEWS_DIR VIEWS_FLAT VIEWS_PORTS VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set views $::env(VIEWS_DIR)
foreach file [list $views/sac.v $views/sac.spef $views/sac_func.sdc $::env(VIEWS_FLAT) $::env(VIEWS_PORTS)] {
  if {![file isfile $file]} {
    stop "missing file $file"
  }
}
file delete $::env(VIEWS_OUT)

# Read the netlist, the parasitics and the functional constraints
suppress_message STA 1212
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $file
}
foreach file $::env([string toupper $::env(VIEWS_LIB_CORNER)]_LIB_FILES) {
  read_liberty $file
}
read_verilog $views/sac.v
link_design sac
read_spef $views/sac.spef
read_sdc $views/sac_func.sdc
sta::set_analysis_type_cmd on_chip_variation
set_cmd_units -time ps -capacitance fF
report_wns
report_worst_slack -min

# Read the sign-off run's reference registers
set references [dict create]
set channel [open $::env(VIEWS_FLAT)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    dict set references [lindex $fields 1] [lindex $fields 3]
  }
}
close $channel
if {[lsort [dict keys $references]] ne {clk_core clk_reg}} {
  stop "$::env(VIEWS_FLAT) gives no reference register for both clocks"
}

# Measure each reference register's clock arrival
# A port budget counts from the reference register's clock arrival, which
# the flat timing derates: the latest arrival for the setup paths and the
# earliest for the hold paths.
set out [open $::env(VIEWS_OUT).new w]
dict for {clock pin_name} $references {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    stop "the netlist has no pin $pin_name"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $early > $late} {
    stop "no clock arrival at $pin_name (early '$early', late '$late')"
  }
  puts $out "arrival\t$clock\t$pin_name\t[format %.1f $early]\t[format %.1f $late]"
  puts "views_check: flat views $::env(VIEWS_CORNER) $clock arrival [format %.1f $early] to [format %.1f $late] ps at $pin_name"
}

# Find the worst slack of each port group
set group_of [dict create]
set channel [open $::env(VIEWS_PORTS)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] position pin port direction clock
  switch -glob $port {
    obj_* {dict set group_of $pin "obj_*"}
    res_* {dict set group_of $pin "res_*"}
    reg_* {dict set group_of $pin [expr {$direction eq "input" ? "reg_* in" : "reg_* out"}]}
  }
}
close $channel
set worst [dict create]
dict for {name group} $group_of {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    stop "the netlist has no port $name"
  }
  foreach side {max min} check {setup hold} {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || $slack > 1e20} {
      stop "port $name has no $check path"
    }
    if {![dict exists $worst $group $check] || $slack < [lindex [dict get $worst $group $check] 0]} {
      dict set worst $group $check [list $slack $name]
    }
  }
}
dict for {group checks} $worst {
  dict for {check figure} $checks {
    lassign $figure slack name
    puts $out "slack\t$group\t$check\t[format %.1f $slack]\t$name"
    puts "views_check: flat views $::env(VIEWS_CORNER) $group $check [format %.1f $slack] ps at $name"
  }
}
close $out
file rename $::env(VIEWS_OUT).new $::env(VIEWS_OUT)
exit 0
