# Slice bands

namespace eval slices {
  # Band settings
  # Memory and lane columns stand two flop widths apart, so that each flop's
  # enable mux and buffers fit beside it. Each band holds one spare column,
  # so that a tap cell in a row never leaves a register without room. The
  # lane registers centre at lane_centre of the way from the west to the
  # east memory bands. A port register's band reaches port_reach_um either
  # side of its pin over port_rows rows: at a 1.152 um pin pitch four rows
  # left obj_data_q[24] no site, where a tap column stands under its pin.
  variable column_sites 50
  variable lane_rows 10
  variable lane_centre 0.5
  variable port_rows 6
  variable port_reach_um 1.5
  variable logic_levels 3
  variable buffer_levels 16

  # Memory data buses
  variable wrappers {u_wmem u_bank0 u_bank1 u_dmem u_ibuf}
  variable buses {
    read  {read_data(?:_q)?}  {(?:rd_out|rdata_out)}
    write {write_data_q}      {(?:wd_in|wdata_in)}
  }

  # Lane registers, west to east, with the gap left before each
  # The multiplier fills the gap before the product, the adder the gap
  # before the accumulator.
  variable lane_families {
    weight      {weight_q}            0.0
    feature     {feature_q}           0.0
    product     {product(?:_q)?}      30.0
    accumulator {accumulator(?:_q)?}  8.0
  }

  # Port registers and the pin each one takes or drives
  # Synthesis names a register after the output port it drives, so
  # obj_tag_q appears as event_tag and reg_rdata_q as reg_rdata.
  variable port_families {
    u_input   {obj_valid_q}              obj_valid
    u_input   {obj_start_q}              obj_start
    u_input   {obj_end_q}                obj_end
    u_input   {(?:obj_tag_q|event_tag)}  obj_tag
    u_input   {obj_data_q}               obj_data
    u_score   {res_valid(?:_q)?}         res_valid
    u_score   {res_error(?:_q)?}         res_error
    u_score   {res_tag(?:_q)?}           res_tag
    u_score   {res_score(?:_q)?}         res_score
    u_score   {res_trig(?:_q)?}          res_trig
    u_regport {request(?:_q)?}           reg_req
    u_regport {request_write(?:_q)?}     reg_we
    u_regport {request_address(?:_q)?}   reg_addr
    u_regport {request_data(?:_q)?}      reg_wdata
    u_regport {reg_ack(?:_q)?}           reg_ack
    u_regport {reg_rdata(?:_q)?}         reg_rdata
  }

  variable separator {[./]}
  variable bit_index {\[(\d+)\]}
  variable tail {(?:\$\S*)?$}
}

proc slices::plain {name} {
  return [string map {\\ ""} $name]
}

proc slices::fail {message} {
  utl::error FLW 940 "Slices: $message"
}

# Read the row segments by height
proc slices::read_rows {block} {
  variable segments
  variable row_ys
  variable row_height
  variable site_width
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
  }
  if {![dict size $segments]} {
    fail "the block has no rows"
  }
  set row_ys [lsort -integer [dict keys $segments]]
}

# Find the row whose span holds a height
proc slices::row_index {y} {
  variable row_ys
  variable row_height
  set index [lsearch -sorted -integer -bisect $row_ys $y]
  if {$index < 0 || $y >= [lindex $row_ys $index] + $row_height} {
    return -1
  }
  return $index
}

proc slices::centre {box axis} {
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Follow a net forward to a pin
# Buffers and inverters cost no logic level, other cells one each. The
# search stops at flops, clock gates and memories.
proc slices::reaches {net target levels} {
  variable buffer_levels
  set frontier [list $net 0]
  set seen [dict create]
  for {set step 0} {$step <= $buffer_levels && [llength $frontier]} {incr step} {
    set next {}
    foreach {current level} $frontier {
      if {$current eq "NULL" || ([dict exists $seen $current] && [dict get $seen $current] <= $level)} {
        continue
      }
      dict set seen $current $level
      if {[lindex $target 0] eq "port"} {
        foreach bterm [$current getBTerms] {
          if {[$bterm getName] eq [lindex $target 1]} {
            return 1
          }
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[lindex $target 0] eq "pin" && [[$iterm getMTerm] getName] eq [lindex $target 2]
            && [plain [$inst getName]] eq [lindex $target 1]} {
          return 1
        }
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
          continue
        }
        set cost [expr {[regexp {^(BUF|HB|INV)} [$master getName]] ? 0 : 1}]
        if {$level + $cost > $levels} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet] [expr {$level + $cost}]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc slices::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc slices::data_pin {inst} {
  if {[$inst findITerm D] eq "NULL"} {
    fail "[plain [$inst getName]] has no D pin"
  }
  return [list pin [plain [$inst getName]] D]
}

proc slices::member {inst key band rows preferred} {
  return [dict create inst $inst key $key band $band rows $rows preferred $preferred]
}

# Build every slice group from the database
# A group holds its members, the axis along its band and the direction in
# which positions advance with the order key. A member holds its instance,
# order key, band box, placement rows and preferred left edge, in database
# units. The bands follow from the macro pins, the die pins and the rows
# alone, so a placed and a routed database give the same bands.
proc slices::build {block} {
  variable wrappers
  variable buses
  variable lane_families
  variable port_families
  variable column_sites
  variable lane_rows
  variable lane_centre
  variable port_rows
  variable port_reach_um
  variable logic_levels
  variable separator
  variable bit_index
  variable tail
  variable segments
  variable row_ys
  variable row_height
  variable site_width
  read_rows $block
  set unit [$block getDbUnitsPerMicron]
  set pitch [expr {$column_sites * $site_width}]
  set groups [dict create]

  # Sort the flops by pattern
  set memory_pattern "^([join $wrappers |])${separator}(?:([lindex $buses 1])|([lindex $buses 4]))${bit_index}${tail}"
  set lane_alternatives [join [lmap {family pattern gap} $lane_families {string cat ( $pattern )}] |]
  set lane_pattern "^u_lanes${separator}g_group${bit_index}${separator}g_lane${bit_index}${separator}u_lane${separator}(?:${lane_alternatives})${bit_index}${tail}"
  set memory_flops [dict create]
  set lane_flops {}
  set port_candidates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [plain [$inst getName]]
    if {[regexp $memory_pattern $name -> wrapper read write bit]} {
      dict lappend memory_flops "$wrapper [expr {$read ne {} ? {read} : {write}}]" [list $bit $inst]
    } elseif {[regexp $lane_pattern $name -> group element weight feature product accumulator bit]} {
      set index [lsearch -not -exact [list $weight $feature $product $accumulator] {}]
      lappend lane_flops [list $group $element [lindex $lane_families [expr {3 * $index}]] $bit $inst]
    } elseif {[regexp "^(u_input|u_score|u_regport)${separator}" $name]} {
      lappend port_candidates [list $name $inst]
    }
  }

  # Memory bands
  # Bit i stands in the row level with its pin, in a column band that starts
  # at the first row beside the macro's pin edge. Bits sharing a row fill
  # the columns outward from the macro.
  set band_limits [dict create east {} west {}]
  set ascending [dict create]
  foreach wrapper $wrappers {
    set macro [$block findInst $wrapper/u_macro]
    if {$macro eq "NULL"} {
      set macro [$block findInst $wrapper.u_macro]
    }
    if {$macro eq "NULL"} {
      fail "no memory $wrapper/u_macro"
    }
    set macro_name [plain [$macro getName]]
    set macro_box [$macro getBBox]
    foreach {bus - pin_pattern} $buses {
      set group "$wrapper $bus"
      set pins [dict create]
      foreach iterm [$macro getITerms] {
        if {[regexp "^${pin_pattern}${bit_index}\$" [[$iterm getMTerm] getName] -> bit]} {
          dict set pins $bit $iterm
        }
      }
      if {![dict size $pins]} {
        fail "$macro_name has no $bus data pins"
      }
      if {![dict exists $memory_flops $group]} {
        fail "no $bus data register matches in $wrapper"
      }
      set bits [lsort -integer [dict keys $pins]]
      set low_box [[dict get $pins [lindex $bits 0]] getBBox]
      set high_box [[dict get $pins [lindex $bits end]] getBBox]
      dict set ascending $group [expr {[centre $high_box y] >= [centre $low_box y]}]
      if {[$low_box xMin] >= [$macro_box xMax] - $site_width} {
        set facing east
      } elseif {[$low_box xMax] <= [$macro_box xMin] + $site_width} {
        set facing west
      } else {
        fail "$macro_name has its $bus data pins on neither side edge"
      }
      set per_row [dict create]
      set placed {}
      foreach pair [lsort -integer -index 0 [dict get $memory_flops $group]] {
        lassign $pair bit inst
        if {![dict exists $pins $bit]} {
          fail "[plain [$inst getName]] has no pin $bit on $macro_name"
        }
        set iterm [dict get $pins $bit]
        set pin_name [[$iterm getMTerm] getName]
        set row [row_index [centre [$iterm getBBox] y]]
        if {$row < 0} {
          fail "no row is level with $macro_name pin $pin_name"
        }
        if {$bus eq "read"} {
          set wired [reaches [$iterm getNet] [data_pin $inst] $logic_levels]
        } else {
          set wired [reaches [output_net $inst] [list pin $macro_name $pin_name] 0]
        }
        if {!$wired} {
          fail "[plain [$inst getName]] is not wired to $macro_name pin $pin_name"
        }
        dict incr per_row $row
        lappend placed [list $bit $inst $row [expr {[dict get $per_row $row] - 1}]]
      }
      set columns [expr {[tcl::mathfunc::max {*}[dict values $per_row]] + 1}]

      # Find the first row start beside the pin edge
      set edges {}
      foreach row [dict keys $per_row] {
        foreach segment [dict get $segments [lindex $row_ys $row]] {
          lassign $segment x0 x1
          if {$facing eq "east" && $x0 >= [$macro_box xMax]} {
            lappend edges $x0
          } elseif {$facing eq "west" && $x1 <= [$macro_box xMin]} {
            lappend edges $x1
          }
        }
      }
      if {![llength $edges]} {
        fail "no rows beside the pin edge of $macro_name"
      }
      if {$facing eq "east"} {
        set band_x0 [tcl::mathfunc::min {*}$edges]
        set band_x1 [expr {$band_x0 + $columns * $pitch}]
        dict lappend band_limits east $band_x1
      } else {
        set band_x1 [tcl::mathfunc::max {*}$edges]
        set band_x0 [expr {$band_x1 - $columns * $pitch}]
        dict lappend band_limits west $band_x0
      }
      set members {}
      foreach entry $placed {
        lassign $entry bit inst row column
        set y0 [lindex $row_ys $row]
        set preferred [expr {$facing eq "east" ? $band_x0 + $column * $pitch : $band_x1 - $column * $pitch}]
        lappend members [member $inst $bit [list $band_x0 $y0 $band_x1 [expr {$y0 + $row_height}]] \
          [list $row] $preferred]
      }
      dict set groups $group [dict create axis y ascending [dict get $ascending $group] \
        members $members expected [dict size $pins]]
    }
  }

  # Lane bands
  # The lanes stack in lane order between the west and the east memory
  # bands, centred on the bank column. Lane l takes byte l of each bank
  # word, so lane 0 stands at the end of the stack where the banks' bit 0
  # lies and the bytes reach their lanes without crossing.
  if {![llength $lane_flops]} {
    fail "no lane register matches"
  }
  if {![llength [dict get $band_limits east]] || ![llength [dict get $band_limits west]]} {
    fail "the lanes need memory bands on both sides"
  }
  set group_size [expr {[tcl::mathfunc::max {*}[lmap flop $lane_flops {lindex $flop 1}]] + 1}]
  set lanes [expr {([tcl::mathfunc::max {*}[lmap flop $lane_flops {lindex $flop 0}]] + 1) * $group_size}]
  set bank_boxes [lmap name {u_bank0 u_bank1} {[$block findInst $name/u_macro] getBBox}]
  set bank_y0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMin}]]
  set bank_y1 [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMax}]]
  set stack [expr {$lanes * $lane_rows}]
  set first_row [row_index [expr {($bank_y0 + $bank_y1 - $stack * $row_height) / 2}]]
  if {$first_row < 0 || $first_row + $stack > [llength $row_ys]} {
    fail "$lanes lanes of $lane_rows rows do not fit beside the banks"
  }
  set upward [dict get $ascending "u_bank0 read"]
  set west [tcl::mathfunc::max {*}[dict get $band_limits east]]
  set east [tcl::mathfunc::min {*}[dict get $band_limits west]]
  set widths [dict create]
  foreach flop $lane_flops {
    lassign $flop group element family bit
    if {![dict exists $widths $family] || [dict get $widths $family] <= $bit} {
      dict set widths $family [expr {$bit + 1}]
    }
  }
  set offsets [dict create]
  set width 0
  foreach {family pattern gap_um} $lane_families {
    if {![dict exists $widths $family]} {
      fail "no lane $family register matches"
    }
    incr width [expr {round($gap_um * $unit / $site_width) * $site_width}]
    dict set offsets $family $width
    incr width [expr {(([dict get $widths $family] + $lane_rows - 1) / $lane_rows + 1) * $pitch}]
  }
  set block_x0 [expr {round($west + $lane_centre * ($east - $west) - $width / 2) / $site_width * $site_width}]
  if {$block_x0 < $west || $block_x0 + $width > $east} {
    fail "the lane registers need [expr {double($width) / $unit}] um between the memory bands"
  }
  foreach {family pattern gap_um} $lane_families {
    set columns [expr {([dict get $widths $family] + $lane_rows - 1) / $lane_rows + 1}]
    set family_x0 [expr {$block_x0 + [dict get $offsets $family]}]
    set members {}
    foreach flop [lsearch -all -inline -exact -index 2 $lane_flops $family] {
      lassign $flop group element - bit inst
      set lane [expr {$group * $group_size + $element}]
      set base [expr {$first_row + ($upward ? $lane : $lanes - 1 - $lane) * $lane_rows}]
      set offset [expr {$bit % $lane_rows}]
      set row [expr {$base + ($upward ? $offset : $lane_rows - 1 - $offset)}]
      set y0 [lindex $row_ys $base]
      set y1 [expr {[lindex $row_ys [expr {$base + $lane_rows - 1}]] + $row_height}]
      set family_x1 [expr {$family_x0 + $columns * $pitch}]
      lappend members [member $inst $lane [list $family_x0 $y0 $family_x1 $y1] \
        [list $row] [expr {$family_x0 + ($bit / $lane_rows) * $pitch}]]
    }
    dict set groups "lanes $family" [dict create axis y ascending $upward \
      members $members expected [expr {$lanes * [dict get $widths $family]}]]
  }

  # Port bands
  # Each register stands in the lowest rows with its centre at its pin's x.
  # Neighbours take turns over the rows, because the pins are closer than a
  # flop is wide.
  set die [$block getDieArea]
  set pin_order {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} {
      lappend pin_order [list [$bterm getName] [centre $box x]]
    }
  }
  set pin_order [lsort -integer -index 1 $pin_order]
  set reach [expr {round($port_reach_um * $unit)}]
  set port_y0 [lindex $row_ys 0]
  set port_y1 [expr {[lindex $row_ys [expr {$port_rows - 1}]] + $row_height}]
  set port_members [dict create]
  set port_pins [dict create]
  foreach {hierarchy pattern port} $port_families {
    dict incr port_pins $hierarchy [llength [lsearch -all -regexp -index 0 $pin_order "^${port}(?:${bit_index})?\$"]]
    set found 0
    foreach candidate $port_candidates {
      lassign $candidate name inst
      if {![regexp "^${hierarchy}${separator}${pattern}(?:${bit_index})?${tail}" $name -> bit]} {
        continue
      }
      incr found
      set pin [expr {$bit eq {} ? $port : "$port\[$bit\]"}]
      set index [lsearch -exact -index 0 $pin_order $pin]
      if {$index < 0} {
        fail "$name has no pin $pin on the south edge"
      }
      set bterm [$block findBTerm $pin]
      if {[$bterm getIoType] eq "INPUT"} {
        set wired [reaches [$bterm getNet] [data_pin $inst] $logic_levels]
      } else {
        set wired [reaches [output_net $inst] [list port $pin] 0]
      }
      if {!$wired} {
        fail "$name is not wired to pin $pin"
      }
      set x [lindex $pin_order $index 1]
      set rows {}
      for {set row 0} {$row < $port_rows} {incr row} {
        lappend rows [expr {($index + $row) % $port_rows}]
      }
      dict lappend port_members $hierarchy [member $inst $index \
        [list [expr {$x - $reach}] $port_y0 [expr {$x + $reach}] $port_y1] \
        $rows [expr {$x - [[$inst getMaster] getWidth] / 2}]]
    }
    if {!$found} {
      fail "no $hierarchy register matches $pattern"
    }
  }
  foreach hierarchy [dict keys $port_members] {
    dict set groups "ports $hierarchy" [dict create axis x ascending 1 \
      members [dict get $port_members $hierarchy] expected [dict get $port_pins $hierarchy]]
  }
  return $groups
}
