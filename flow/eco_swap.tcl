# Flavour swaps on the routed database

read_db $::env(RESULTS_DIR)/$::env(SAC_ECO_INPUT)
source $::env(RESULTS_DIR)/5_4_eco_swaps.tcl
set block [ord::get_db_block]
foreach swap $sac_eco_swaps {
  lassign $swap name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 945 "flavour swap of $name to $master_name: cell or master not found"
  }
  puts "ECO swap: $name [[$inst getMaster] getName] -> $master_name"
  $inst swapMaster $master
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "ECO: [llength $sac_eco_swaps] flavour swaps written to 5_4_eco.odb"
