# Functional mode

# Clocks
create_clock -name clk_core -period 891 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

# Test controls
# Hold scan_en low: in functional operation every scan flop takes its data
# input and every clock gate follows its enable.
if {![info exists ::sac_flow]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Leave scan_en free in the implementation flow, so that its fanout gets a
  # buffer tree and the shift paths into the scan inputs get hold repair.
  # Bound it by one shift period, the time it has to settle between shift and
  # capture, and drop its hold check. Neither mode's sign-off times it,
  # because both hold it constant.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

source constraints/sac_common.sdc
