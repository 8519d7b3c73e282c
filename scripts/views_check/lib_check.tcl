# Timing model read-back

set failures 0
proc result {name condition detail} {
  global failures corner
  if {[uplevel 1 [list expr $condition]]} {
    puts "views_check: PASS lib $corner $name: $detail"
  } else {
    puts "views_check: FAIL lib $corner $name: $detail"
    incr failures
  }
}
proc stop {message} {
  global corner
  puts "views_check: FAIL lib $corner: $message"
  exit 1
}

set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "?"}]
foreach name {VIEWS_LIBERTY VIEWS_DRIVER_LIBERTY VIEWS_PORTS VIEWS_WRAPPER VIEWS_FLAT VIEWS_FLAT_VIEWS VIEWS_RESULT VIEWS_TOLERANCE_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [list $::env(VIEWS_LIBERTY) $::env(VIEWS_DRIVER_LIBERTY) $::env(VIEWS_PORTS) $::env(VIEWS_WRAPPER) $::env(VIEWS_FLAT) $::env(VIEWS_FLAT_VIEWS)] {
  if {![file isfile $file]} {
    stop "missing file $file"
  }
}
set tolerance $::env(VIEWS_TOLERANCE_PS)

# Read the model and the driver's library
puts "views_check: reading $::env(VIEWS_LIBERTY)"
if {[catch {read_liberty $::env(VIEWS_LIBERTY)} message]} {
  stop "OpenSTA cannot read $::env(VIEWS_LIBERTY): $message"
}
set library [get_name [get_libs *]]
if {[llength [get_lib_cells -quiet $library/sac]] != 1} {
  stop "library $library has no cell sac"
}
read_liberty $::env(VIEWS_DRIVER_LIBERTY)
set_cmd_units -time ps -capacitance fF

# Read the port table and the flat figures
set rows {}
set channel [open $::env(VIEWS_PORTS)]
while {[gets $channel line] >= 0} {
  lappend rows [split $line \t]
}
close $channel
set flat [dict create]
set mean [dict create]
set channel [open $::env(VIEWS_FLAT)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    reference {dict set mean [lindex $fields 1] [lindex $fields 2]}
    slack {dict set flat [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 4]}
  }
}
close $channel
set arrival [dict create]
set views_flat [dict create]
set channel [open $::env(VIEWS_FLAT_VIEWS)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    arrival {dict set arrival [lindex $fields 1] [lrange $fields 3 4]}
    slack {dict set views_flat [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 4]}
  }
}
close $channel
foreach clock {clk_core clk_reg} {
  if {![dict exists $mean $clock]} {
    stop "$::env(VIEWS_FLAT) gives no mean arrival of $clock"
  }
  if {![dict exists $arrival $clock]} {
    stop "$::env(VIEWS_FLAT_VIEWS) gives no reference arrival of $clock"
  }
}

# Check the model's pins against the table
set problems {}
foreach row $rows {
  lassign $row position pin port direction clock
  set lib_pin [get_lib_pins -quiet $library/sac/$pin]
  if {[llength $lib_pin] != 1} {
    lappend problems "$pin missing"
  } elseif {[get_property $lib_pin direction] ne $direction} {
    lappend problems "$pin is [get_property $lib_pin direction], the table gives $direction"
  }
}
set pins [llength [get_lib_pins -quiet $library/sac/*]]
result "pins" {[llength $problems] == 0} \
  [expr {[llength $problems] ? "[llength $problems] problems: [lrange $problems 0 7]" : \
    "cell sac of $library, [llength $rows] signal pins with the table's directions ($pins pins with the supply)"}]

# Link the macro as a black box
read_verilog $::env(VIEWS_WRAPPER)
link_design sac_top

# Constrain the ports as the specification budgets them
# Every budget counts from the reference register's clock arrival, so it
# moves by that arrival at the macro's clock pin: the latest for the setup
# paths and the earliest for the hold paths, as the flat timing derates it.
# The clocks must be propagated: with ideal clocks OpenSTA adds the model's
# clock tree delay to every setup and hold check of the macro once more and
# takes it off every output arc, although the model's arcs already hold it.
lassign [dict get $arrival clk_core] core_early core_late
lassign [dict get $arrival clk_reg] reg_early reg_late
create_clock -name clk_core -period 891 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports res_*]
set_load 5 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

set object_ports [get_ports {obj_valid obj_start obj_end obj_tag[*] obj_data[*]}]
set_input_delay -clock clk_core -max [expr {320 + $core_late}] $object_ports
set_input_delay -clock clk_core -min [expr {0 + $core_early}] $object_ports
set result_ports [get_ports {res_valid res_error res_tag[*] res_score[*] res_trig[*]}]
set_output_delay -clock clk_core -max [expr {400 - $core_late}] $result_ports
set_output_delay -clock clk_core -min [expr {0 - $core_early}] $result_ports
set request_ports [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay -clock clk_reg -max [expr {5000 + $reg_late}] $request_ports
set_input_delay -clock clk_reg -min [expr {0 + $reg_early}] $request_ports
set response_ports [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -clock clk_reg -max [expr {5000 - $reg_late}] $response_ports
set_output_delay -clock clk_reg -min [expr {0 - $reg_early}] $response_ports

# Check the mean arrival against the model's clock tree
# The model gives only the earliest and latest register clock arrival from
# its pin, and the port budgets count from the mean, which the flat run
# measured with the clock pin's driver.
foreach clock {clk_core clk_reg} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock
  set report [sta::redirect_string_end]
  set lines [split $report \n]
  set internal [lsearch -inline $lines "*internal clock latency"]
  set total [lsearch -inline -regexp $lines {^\s*[-\d.]+\s+[-\d.]+ latency$}]
  if {[llength $internal] < 5 || [llength $total] != 3} {
    stop "the model gives no clock tree latency of $clock"
  }
  lassign $internal tree_early tree_late
  lassign $total early late
  set mean_arrival [dict get $mean $clock]
  result "$clock tree" {$mean_arrival >= $early - $tolerance && $mean_arrival <= $late + $tolerance} \
    "model $tree_early to $tree_late ps from the pin to the registers, $early to $late ps with the pin's driver,\
     flat mean arrival $mean_arrival ps (within $tolerance ps)"
}

# Find the worst slack of each port
set group_of [dict create]
foreach row $rows {
  lassign $row position pin port direction clock
  switch -glob $port {
    obj_* {dict set group_of $pin "obj_*"}
    res_* {dict set group_of $pin "res_*"}
    reg_* {dict set group_of $pin [expr {$direction eq "input" ? "reg_* in" : "reg_* out"}]}
  }
}
set worst [dict create]
foreach side {max min} check {setup hold} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    regsub {^u_sac/} $pin {} pin
    if {![dict exists $group_of $pin]} {
      continue
    }
    set slack [expr {[get_property $end slack]}]
    dict set worst $pin $check $slack
  }
}

# Check that every budgeted port is timed
set untimed {}
dict for {pin group} $group_of {
  foreach check {setup hold} {
    if {![dict exists $worst $pin $check]} {
      lappend untimed "$pin $check"
    }
  }
}
result "timed ports" {[llength $untimed] == 0} \
  [expr {[llength $untimed] ? "[llength $untimed] port checks without a path: [lrange $untimed 0 7]" : \
    "[dict size $group_of] ports of obj_*, res_* and reg_* timed for setup and hold"}]

# Compare each group with the flat run
set table [open $::env(VIEWS_RESULT) w]
foreach group {"obj_*" "res_*" "reg_* in" "reg_* out"} {
  foreach check {setup hold} {
    set slack ""
    set where ""
    dict for {pin group_name} $group_of {
      if {$group_name ne $group || ![dict exists $worst $pin $check]} {
        continue
      }
      set value [dict get $worst $pin $check]
      if {$slack eq "" || $value < $slack} {
        set slack $value
        set where $pin
      }
    }
    if {$slack eq ""} {
      result "$group $check" 0 "no path"
      continue
    }
    if {![dict exists $flat $group $check]} {
      result "$group $check" 0 "model [format %.1f $slack] ps at $where, no flat figure to compare"
      continue
    }
    lassign [dict get $flat $group $check] flat_slack flat_where
    set difference [expr {$slack - $flat_slack}]
    puts $table "$group\t$check\t[format %.1f $slack]\t$where\t$flat_slack\t$flat_where\t[format %.1f $difference]"
    result "$group $check" {$slack >= 0 && abs($difference) <= $tolerance} \
      "model [format %.1f $slack] ps at $where, flat $flat_slack ps at $flat_where, difference\
       [format %+.1f $difference] ps (at most $tolerance)"

    # Hold the flat timing of the netlist, parasitics and constraints views
    # to the sign-off run's as well
    if {![dict exists $views_flat $group $check]} {
      result "views $group $check" 0 "no flat figure of the views"
      continue
    }
    lassign [dict get $views_flat $group $check] views_slack views_where
    set views_difference [expr {$views_slack - $flat_slack}]
    result "views $group $check" {$views_slack >= 0 && abs($views_difference) <= $tolerance} \
      "flat views $views_slack ps at $views_where, flat $flat_slack ps at $flat_where, difference\
       [format %+.1f $views_difference] ps (at most $tolerance)"
  }
}
close $table

if {$failures} {
  puts "views_check: lib $corner FAILED, $failures checks failed"
  exit 1
}
puts "views_check: lib $corner PASSED"
exit 0
