# Borax-TSE functional mode

set clk_period 909
set ring_period 10000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that hold repair also covers the
# shift paths, and times it as a core input.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# Scan enable in the flow
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core_side -max 400 [get_ports scan_en]
    set_input_delay {*}$core_side -min 0 [get_ports scan_en]
    # scan_en changes only between shift and capture, which both run at the 10 ns test clock, so give
    # its setup ten core cycles. The shift mode times it at that clock in sign-off, with a 4 ns budget.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    # Keep its hold check at the launch edge.
    set_multicycle_path -hold 9 -from [get_ports scan_en]
    # Its setup and hold to the ring's scan flops are timed by the shift mode, where both clocks
    # run in phase at the test clock. Here the ring's clock has no common period with clk.
    set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Scan chains 0 to 6 on clk, chain 7 on ring_clk
# The chains take the port budgets here too, so that their ends get hold repair in the flow.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max 400 $core_chain_inputs
set_input_delay {*}$core_side -min 0 $core_chain_inputs
set_output_delay {*}$core_side -max 400 $core_chain_outputs
set_output_delay {*}$core_side -min 0 $core_chain_outputs
set_input_delay {*}$ring_side -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_side -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[7]}]
if {[info exists ::env(SIGNOFF_MODE)]} {
    # The scan ports carry data only in shift, which holds them to their own budgets. With scan_en
    # at 0 their paths still exist, because the scan flops time SI whatever SE holds.
    set_false_path -from [get_ports {scan_in[*]}]
    # Same for the chain ends.
    set_false_path -to [get_ports {scan_out[*]}]
}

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
# clk and ring_clk are asynchronous. The configuration and status words cross as four-phase handshakes:
# each request and acknowledge level enters a two-flop synchronizer, and each held word stays stable
# from before its request rises until its acknowledge falls. Only these registers launch across.
# The flow's scan swap replaces these flops by new instances and would leave exceptions that name
# the plain ones empty, so the exceptions are set once the registers are scan flops. The swap reads
# this file again.
set ring_to_core [get_cells -quiet -filter "ref_name =~ SDFH*" {u_config_ring.cfg_hold$_* u_config_ring.status_ack$_*}]
set core_to_ring [get_cells -quiet -filter "ref_name =~ SDFH*" {u_config_ring.cfg_ack$_* u_config_ring.status_req$_* u_config_ring.status_hold[*]$_*}]
if {[llength $ring_to_core] > 0} {
    # The crossing copy of the configuration request has an asynchronous clear, so it stays out of
    # the scan swap and is taken by name.
    set ring_to_core [concat $ring_to_core [get_cells {u_config_ring.cfg_req$_*}]]
    # Levels and held words need only settle within one core period, well inside the two synchronizer edges.
    set_max_delay $clk_period -ignore_clock_latency -from $ring_to_core -to [get_clocks clk]
    # Same bound towards the ring.
    set_max_delay $clk_period -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
    # The synchronizer takes the metastability and the held word is stable when copied, so no hold check applies.
    set_false_path -hold -from $ring_to_core -to [get_clocks clk]
    # Same towards the ring.
    set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]
}

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM views are typical only, so their delays take a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
