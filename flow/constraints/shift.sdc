# Borax-TSE scan shift and capture mode

set clk_period 10000
set ring_period 10000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]

# Ingress
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tdest s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_side -max 400 $ingress_inputs
set_input_delay {*}$core_side -min 0 $ingress_inputs
set_output_delay {*}$core_side -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_side -min 0 [get_ports s_axis_tready]

# Egress
set_input_delay {*}$core_side -max 450 [get_ports score_ready]
set_input_delay {*}$core_side -min 0 [get_ports score_ready]
set_output_delay {*}$core_side -max 450 [get_ports {score_data[*] score_valid}]
set_output_delay {*}$core_side -min 0 [get_ports {score_data[*] score_valid}]

# Configuration ring
set_input_delay {*}$ring_side -max 4000 [get_ports {ring_in[*] ring_in_frame}]
set_input_delay {*}$ring_side -min 0 [get_ports {ring_in[*] ring_in_frame}]
set_output_delay {*}$ring_side -max 4000 [get_ports {ring_out[*] ring_out_frame}]
set_output_delay {*}$ring_side -min 0 [get_ports {ring_out[*] ring_out_frame}]

# Scan chains 0 to 6 on clk
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max 4000 $core_chain_inputs
set_input_delay {*}$core_side -min 0 $core_chain_inputs
set_output_delay {*}$core_side -max 4000 $core_chain_outputs
set_output_delay {*}$core_side -min 0 $core_chain_outputs

# Scan chain 7 on ring_clk
set_input_delay {*}$ring_side -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_side -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[7]}]

# Scan enable
# scan_en switches between shift and capture, and both run at this 10 ns test clock, so it is timed
# here with the scan ports' budget. The functional mode holds it low. The tester drives clk and
# ring_clk in phase from one test clock, so the ring's scan flops take scan_en as a path to ring_clk.
set_input_delay {*}$core_side -max 4000 [get_ports scan_en]
set_input_delay {*}$core_side -min 0 [get_ports scan_en]

# Resets
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$ring_side 0 [get_ports ring_rst_n]
# rst_n is asynchronous and released through the core reset synchronizer. Bound it to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Its removal is made safe by the synchronizer, so it keeps no hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and released through the ring reset synchronizer. Bound it to one ring period.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Its removal is made safe by the synchronizer, so it keeps no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# The tester runs clk and ring_clk in phase from one test clock, so paths between them are timed
# as synchronous here, for hold as well, and no chain crosses between them. A capture pulse clocks
# both sides at once, and the clk tree arrives later than the ring_clk tree, so the paths from
# ring_clk to clk are repaired for hold in this mode. Only these registers launch across.
set ring_to_core [get_cells {u_config_ring.cfg_req$_* u_config_ring.cfg_hold$_* u_config_ring.status_ack$_*}]
set core_to_ring [get_cells {u_config_ring.cfg_ack$_* u_config_ring.status_req$_* u_config_ring.status_hold[*]$_*}]
# Levels and held words keep a bound of one clk period for setup.
set_max_delay $clk_period -ignore_clock_latency -from $ring_to_core -to [get_clocks clk]
# Same bound towards the ring.
set_max_delay $clk_period -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM views are typical only, so their delays take a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
