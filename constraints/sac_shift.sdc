# Scan shift mode

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

# Test controls
# Hold scan_en high: every scan flop takes its scan input and every clock
# gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/sac_common.sdc
