# Power grid check

# Give M8 and M9 the extraction rules' resistance, because the platform has
# none and the grid analysis stops without it (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check each supply net
# While any cell is unplaced, only the straps, rails and memories are held.
# Once every cell is placed, each must reach the grid too.
global_connect
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set grid_stage [expr {$unplaced ? "floorplan" : "placed"}]
foreach net {VDD VSS} {
  if {$grid_stage eq "floorplan"} {
    check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
  } else {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
  }
  puts "Grid check: $net connected ($grid_stage)"
}
