# Constraints of both modes

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10%, because their Liberty is a typical view only.
set memory_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports res_*]
set_load 5 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# Fanout limit of the implementation
# Cap every net at 64 loads in the implementation flow, so that repair splits
# the enables of the wide registers into buffers placed among their loads.
# Run route-4 had one buffer 13 um from the 152 enable pins of a bank's write
# register, and the estimate of the flow's repair stayed under the 320 ps slew
# limit while the extracted slew reached 334 ps at SS. Every net of 64 loads
# or fewer had at most 253 ps there. Sign-off holds only the library limits.
if {[info exists ::sac_flow]} {
  set_max_fanout 64 [current_design]
}

# Reference points
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Object port
set object_ports [get_ports {obj_valid obj_start obj_end obj_tag[*] obj_data[*]}]
set_input_delay {*}$core_outside -max 320 $object_ports
set_input_delay {*}$core_outside -min 0 $object_ports

# Result port
set result_ports [get_ports {res_valid res_error res_tag[*] res_score[*] res_trig[*]}]
set_output_delay {*}$core_outside -max 400 $result_ports
set_output_delay {*}$core_outside -min 0 $result_ports

# Register port
set request_ports [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set response_ports [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 5000 $request_ports
set_input_delay {*}$reg_outside -min 0 $request_ports
set_output_delay {*}$reg_outside -max 5000 $response_ports
set_output_delay {*}$reg_outside -min 0 $response_ports

# Scan ports
# Give the scan ports 40% of their clock's period, which is 4 ns in shift.
set core_scan_budget [expr {0.4 * [get_property [get_clocks clk_core] period]}]
set reg_scan_budget [expr {0.4 * [get_property [get_clocks clk_reg] period]}]
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[8]}]

# Reset pins
set reset_pins [get_ports {rst_core_n rst_reg_n}]
set reset_synchronizers [get_cells -of_objects [get_pins {u_core_reset_sync/*/CLK u_config_reset_sync/*/CLK u_reg_reset_sync/*/CLK}]]
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside 0 [get_ports rst_reg_n]
# Bound each reset pin to its synchronizers by one core period and drop the
# hold check, because both reset pins are asynchronous.
set_max_delay -ignore_clock_latency 891 -from $reset_pins -to $reset_synchronizers
set_false_path -hold -from $reset_pins -to $reset_synchronizers

# Register port crossings
# Bound each path between the two clocks by one core period and drop its
# hold check. The clocks are asynchronous. A request crosses into the core
# side, u_config, at a synchronizer's first stage or at a field register
# that the handshake holds stable, and the acknowledge and read data cross
# back into u_regport the same way. A crossing anywhere else stays timed
# and shows as a failing path. Only registers are named, because the flow
# may remove or rename the gates.
set core_side [get_cells -of_objects [get_pins u_config/*/CLK]]
set reg_side [get_cells -of_objects [get_pins u_regport/*/CLK]]
set_max_delay -ignore_clock_latency 891 -from [get_clocks clk_reg] -to $core_side
set_false_path -hold -from [get_clocks clk_reg] -to $core_side
set_max_delay -ignore_clock_latency 891 -from [get_clocks clk_core] -to $reg_side
set_false_path -hold -from [get_clocks clk_core] -to $reg_side
