# Timing model and constraints

set views $::env(SAC_VIEWS)
set corners $::env(SAC_VIEW_CORNERS)
set liberty [expr {[info exists ::env(SAC_VIEW_LIBERTY)] ? $::env(SAC_VIEW_LIBERTY) : ""}]
set constraints [expr {[info exists ::env(SAC_VIEW_CONSTRAINTS)] ? $::env(SAC_VIEW_CONSTRAINTS) : ""}]

# Keep a timing model to one corner
# With several corners loaded, write_timing_model gives every corner's model
# the delays of the first, so a fast model would hide hold misses.
if {$liberty ne "" && [llength $corners] != 1} {
  error "A timing model needs exactly one corner, not '$corners'"
}

# Take the sign-off branch of the SDC
# The flow's settings mark the implementation flow, in which the functional
# SDC leaves scan_en free. Without the mark it is held by case analysis, as
# sign-off and integration read it.
source $::env(PLATFORM_TCL)
unset ::sac_flow

# Read the libraries
if {[llength $corners] == 1} {
  foreach file $::env([string toupper $corners]_LIB_FILES) {
    read_liberty $file
  }
} else {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
}

# Derate the libraries of a timing model
# write_timing_model leaves out set_timing_derate, so a model would lack the
# on-chip variation inside the macro. The derated model is written from
# copies of the libraries whose cell_rise and cell_fall tables are scaled by
# the derates, read for the early and the late analysis. Transitions and
# timing checks stay as they are, as set_timing_derate -cell_delay leaves
# them. Net delays are not derated, which the flat timing does by 5%.
proc derate_liberty {source target factor suffix} {
  set channel [open $source rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $source]} {
    set text [zlib gunzip $text]
  }
  set text [encoding convertfrom utf-8 $text]
  set text [regsub {\mlibrary\s*\(\s*"?([^")\s]+)"?\s*\)} $text "library (\\1_$suffix)"]
  set pieces [list "/* [file tail $source] with its delay tables scaled by $factor, written by flow/views_timing.tcl */\n"]
  set position 0
  set tables 0
  foreach match [regexp -all -inline -indices {\m(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{} $text] {
    lassign $match start header_end
    set end [string first "\}" $text $header_end]
    set body [string range $text [expr {$header_end + 1}] [expr {$end - 1}]]
    if {![regexp -indices {values\s*\(([^)]*)\)} $body -> values]} {
      error "$source: delay table without values at character $start"
    }
    lassign $values values_start values_end
    set rows {}
    foreach {- row} [regexp -all -inline {"([^"]*)"} [string range $body $values_start $values_end]] {
      lappend rows "\"[join [lmap value [split $row ,] {format %.6g [expr {[string trim $value] * $factor}]}] {, }]\""
    }
    lappend pieces [string range $text $position [expr {$header_end + $values_start}]] [join $rows ", \\\n  "]
    set position [expr {$header_end + 1 + $values_end + 1}]
    incr tables
  }
  lappend pieces [string range $text $position end]
  set channel [open $target w]
  puts -nonewline $channel [join $pieces ""]
  close $channel
  return $tables
}
set derate [expr {[info exists ::env(SAC_VIEW_DERATE)] ? $::env(SAC_VIEW_DERATE) : ""}]
if {$derate ne ""} {
  if {$liberty eq "" || [llength $derate] != 2 || [llength $::env(SAC_VIEW_MEMORY_DERATE)] != 2} {
    error "Derated libraries need one timing model and two derates each, not '$derate' and '$::env(SAC_VIEW_MEMORY_DERATE)'"
  }
  set memory_cells $::env(SAC_VIEW_MEMORY_CELLS)
  set derated $::env(SAC_VIEW_DERATED_LIBS)
  file mkdir $derated
  foreach file $::env([string toupper $corners]_LIB_FILES) {
    set cells [regexp -all -inline {\mcell\s*\(\s*"?[^")\s]+} [exec zcat -f $file]]
    set memories 0
    foreach cell $cells {
      if {[regsub {^cell\s*\(\s*"?} $cell {}] in $memory_cells} {
        incr memories
      }
    }
    if {$memories > 0 && $memories != [llength $cells]} {
      error "$file mixes memories with other cells, so no one derate fits it"
    }
    lassign $derate early late
    if {$memories} {
      lassign $::env(SAC_VIEW_MEMORY_DERATE) early late
    }
    set name [file rootname [file tail [regsub {\.gz$} $file {}]]]
    set tables [derate_liberty $file $derated/${name}_early.lib $early early]
    derate_liberty $file $derated/${name}_late.lib $late late
    read_liberty -min $derated/${name}_early.lib
    read_liberty -max $derated/${name}_late.lib
    puts "Views: derated $tables delay tables of [file tail $file] by $early and $late"
  }
}

# Read the layout
read_db $::env(SAC_VIEW_ODB)

# Read the parasitics at every corner
# The extraction rules hold one corner, so the same SPEF serves slow and fast.
proc read_parasitics {corners spef} {
  if {[llength $corners] == 1} {
    read_spef $spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
}
read_parasitics $corners $views/sac.spef

# Read the constraints with the clock tree built
# The port delays then count from the register nearest the mean clock
# arrival. Read the parasitics again afterwards, because the timer keeps each
# net's reduced model from before the SDC's loads.
set ::clock_tree_built 1
read_sdc $::env(SAC_VIEW_SDC)
set_propagated_clock [all_clocks]
read_parasitics $corners $views/sac.spef

# Report drivers without parasitics
report_parasitic_annotation

# Write the timing model
if {$liberty ne "" && $derate eq ""} {
  write_timing_model -library_name [file rootname [file tail $liberty]] -cell_name sac $liberty
  puts "Views: wrote [file tail $liberty]"
}

# Write the derated timing model
# Its setup and hold constraints replace those of the model written without
# derates, whose delay arcs are kept. The chip's timing derates the delay
# arcs like those of any cell but leaves timing checks alone.
proc constraint_values {file} {
  set values [dict create]
  set table ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
      set table ""
    } elseif {[regexp {^\s*related_pin : "(.*)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {^\s*values\(.*\);$} $line]} {
      dict set values [list $pin $related $type $table] [string trim $line]
      set table ""
    }
  }
  close $channel
  return $values
}
# Sort the timing groups of each pin
# write_timing_model gives a pin's groups in an order that changes from run
# to run (rst_reg_n has a setup arc to each clock), so the groups are put in
# the order of their related pin and timing type to make the view repeat.
proc sort_timing_groups {lines} {
  set output {}
  set count [llength $lines]
  for {set index 0} {$index < $count} {} {
    if {![regexp {^(\s*)timing\(\)\s*\{\s*$} [lindex $lines $index] -> indent]} {
      lappend output [lindex $lines $index]
      incr index
      continue
    }
    set groups {}
    while {$index < $count && [regexp {^(\s*)timing\(\)\s*\{\s*$} [lindex $lines $index] -> inner]
           && $inner eq $indent} {
      set last [lsearch -start $index -exact $lines "$indent\}"]
      if {$last < 0} {
        error "A timing group without its closing brace at line [expr {$index + 1}]"
      }
      set group [lrange $lines $index $last]
      set key ""
      foreach line $group {
        if {[regexp {^\s*(related_pin|timing_type) : (.*);} $line -> field value]} {
          append key "$field=$value "
        }
      }
      lappend groups [list "$key[join $group \n]" $group]
      set index [expr {$last + 1}]
    }
    foreach group [lsort -index 0 $groups] {
      lappend output {*}[lindex $group 1]
    }
  }
  return $output
}

if {$derate ne ""} {
  set name [file rootname [file tail $liberty]]
  write_timing_model -library_name $name -cell_name sac $liberty.derated
  set derated_values [constraint_values $liberty.derated]
  set nominal_values [constraint_values $::env(SAC_VIEW_NOMINAL)]
  if {[lsort [dict keys $derated_values]] ne [lsort [dict keys $nominal_values]]} {
    error "The derated model's constraints differ in their arcs from those of $::env(SAC_VIEW_NOMINAL)"
  }
  set channel [open $::env(SAC_VIEW_NOMINAL)]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  lassign $derate early late
  lassign $::env(SAC_VIEW_MEMORY_DERATE) memory_early memory_late
  set generator "write_timing_model in flow/views_timing.tcl, setup and hold constraints\
    from a second model on libraries with delays derated by $early and $late (memories\
    $memory_early and $memory_late), nets not derated, from the final database of run\
    $::env(SAC_VIEW_RUN)"
  set output [list "/* sac timing model, $generator */"]
  set table ""
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*library\s*\(} $line]} {
      set line "library ($name) \{"
    } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
      set line "${indent}comment : \"$generator\";"
    } elseif {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
      set table ""
    } elseif {[regexp {^\s*related_pin : "(.*)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      set line "$indent[dict get $derated_values [list $pin $related $type $table]]"
      set table ""
      incr replaced
    }
    lappend output $line
  }
  set channel [open $liberty w]
  puts $channel [join [sort_timing_groups $output] \n]
  close $channel
  file delete $liberty.derated
  puts "Views: wrote [file tail $liberty], $replaced constraint tables derated"
}

# Write the resolved constraints
if {$constraints ne ""} {
  write_sdc -no_timestamp $constraints
  puts "Views: wrote [file tail $constraints]"
}
