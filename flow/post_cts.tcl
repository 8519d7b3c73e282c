# Port budgets after the clock tree

# Read the SDC again now that the tree is built, so at_mean_arrival measures
# each port budget from the registers' mean clock arrival, then repair.
set ::clock_tree_built 1
read_sdc $::env(SAC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
